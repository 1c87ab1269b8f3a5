module correlator (
  input  logic               clk,
  input  logic               bus_valid,
  input  logic [63:0]        bus_data,
  input  logic [3:0]         chips,
  input  logic               restart,
  output logic signed [23:0] sum_i,
  output logic signed [23:0] sum_q
);

  localparam logic signed [24:0] LIMIT = 25'sd8388607;

  logic signed [10:0] term_i;
  logic signed [10:0] term_q;
  logic signed [10:0] next_i;
  logic signed [10:0] next_q;
  logic signed [24:0] total_i;
  logic signed [24:0] total_q;

  // despread the four samples
  always_comb begin
    next_i = '0;
    next_q = '0;
    for (int k = 0; k < 4; k++) begin
      logic signed [10:0] sample_i;
      logic signed [10:0] sample_q;
      sample_i = 11'(signed'(bus_data[16*k +: 8]));
      sample_q = 11'(signed'(bus_data[16*k+8 +: 8]));
      if (chips[k]) begin
        next_i = next_i - sample_i;
        next_q = next_q - sample_q;
      end else begin
        next_i = next_i + sample_i;
        next_q = next_q + sample_q;
      end
    end
    if (!bus_valid) begin
      next_i = '0;
      next_q = '0;
    end
  end

  always_ff @(posedge clk) begin
    term_i <= next_i;
    term_q <= next_q;
  end

  // saturating accumulation
  assign total_i = 25'(sum_i) + 25'(term_i);
  assign total_q = 25'(sum_q) + 25'(term_q);

  always_ff @(posedge clk) begin
    if (restart) begin
      sum_i <= 24'(term_i);
      sum_q <= 24'(term_q);
    end else begin
      sum_i <= total_i > LIMIT ? 24'(LIMIT) : total_i < -LIMIT ? 24'(-LIMIT) : total_i[23:0];
      sum_q <= total_q > LIMIT ? 24'(LIMIT) : total_q < -LIMIT ? 24'(-LIMIT) : total_q[23:0];
    end
  end

endmodule
