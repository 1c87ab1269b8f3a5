module corr_lane (
  input  logic         acc_clk,
  input  logic         dump_clk,
  input  logic [159:0] combinations,
  input  logic [3:0]   replica,
  input  logic         start,
  input  logic         seg_end,
  input  logic [47:0]  next_dump,
  output logic [47:0]  dump
);

  logic        [2:0]  pattern;
  logic        [9:0]  combination_i;
  logic        [9:0]  combination_q;
  logic signed [24:0] term_i;
  logic signed [24:0] term_q;
  logic signed [23:0] acc_i;
  logic signed [23:0] acc_q;
  logic signed [24:0] wide_i;
  logic signed [24:0] wide_q;
  logic               over_i;
  logic               under_i;
  logic               over_q;
  logic               under_q;
  logic signed [23:0] total_i;
  logic signed [23:0] total_q;

  // signs of samples 1 to 3 relative to sample 0 pick the combination
  assign pattern = {replica[0] ^ replica[3], replica[0] ^ replica[2], replica[0] ^ replica[1]};
  assign combination_i = combinations[10*pattern +: 10];
  assign combination_q = combinations[80 + 10*pattern +: 10];

  // the sign of sample 0 negates it, as inversion plus a carry
  assign term_i = {{15{combination_i[9] ^ replica[0]}}, combination_i ^ {10{replica[0]}}};
  assign term_q = {{15{combination_q[9] ^ replica[0]}}, combination_q ^ {10{replica[0]}}};

  // saturating accumulate
  assign wide_i = (start ? 25'sd0 : 25'(acc_i)) + term_i + 25'(replica[0]);
  assign wide_q = (start ? 25'sd0 : 25'(acc_q)) + term_q + 25'(replica[0]);

  assign over_i = ~wide_i[24] & wide_i[23];
  assign under_i = wide_i[24] & (~wide_i[23] | ~|wide_i[22:0]);
  assign over_q = ~wide_q[24] & wide_q[23];
  assign under_q = wide_q[24] & (~wide_q[23] | ~|wide_q[22:0]);

  assign total_i = over_i ? 24'h7FFFFF : under_i ? 24'h800001 : wide_i[23:0];
  assign total_q = over_q ? 24'h7FFFFF : under_q ? 24'h800001 : wide_q[23:0];

  always_ff @(posedge acc_clk) begin
    acc_i <= total_i;
    acc_q <= total_q;
  end

  // dump register, clocked only to load at the segment end or to shift along the chain
  always_ff @(posedge dump_clk) begin
    dump <= seg_end ? {total_q, total_i} : next_dump;
  end

endmodule
