module sync_cell (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  // two plain flops with no reset, so an asserting edge is retimed before it clears anything
  always_ff @(posedge clk) begin
    first_stage <= data_in;
    data_out    <= first_stage;
  end

endmodule
