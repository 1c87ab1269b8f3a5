module revision_code #(
  parameter logic [31:0] VALUE = 32'd0
) (
  output logic [31:0] value
);

  // Every bit has a tie-high and a tie-low cell, and its net is wired to the one that VALUE selects.
  // A change of metal and via layers alone moves a net to the other cell, so the value can be
  // set again without new base layers.
  for (genvar i = 0; i < 32; i++) begin : tie_pair
    // verilator lint_off UNUSEDSIGNAL
    logic high;
    logic low;
    // verilator lint_on UNUSEDSIGNAL

    sg13g2_tiehi u_high (
      .L_HI (high)
    );

    sg13g2_tielo u_low (
      .L_LO (low)
    );

    assign value[i] = VALUE[i] ? high : low;
  end

endmodule
