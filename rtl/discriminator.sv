module discriminator (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               square_enable,
  input  logic               sum_enable,
  input  logic [5:0]         shift,
  input  logic               load,
  input  logic signed [23:0] early_i,
  input  logic signed [23:0] early_q,
  input  logic signed [23:0] prompt_i,
  input  logic signed [23:0] prompt_q,
  input  logic signed [23:0] late_i,
  input  logic signed [23:0] late_q,
  output logic signed [31:0] disc,
  output logic [31:0]        power
);

  localparam logic signed [49:0] LIMIT = 50'sd2147483647;

  // operands in the order early i, early q, prompt i, prompt q, late i, late q
  logic signed [23:0] operand [6];
  logic [23:0]        high_high [6];
  logic [23:0]        low_low [6];
  logic signed [24:0] high_low [6];
  logic signed [49:0] square [6];
  logic signed [49:0] difference;
  logic signed [49:0] prompt_power;
  logic signed [49:0] difference_shifted;
  logic signed [49:0] power_shifted;
  logic               square_clk;
  logic               sum_clk;

  // The sums change every cycle while the squares load once an integration, so the multipliers see
  // them only in that cycle and hold still otherwise.
  assign operand[0] = early_i & {24{square_enable}};
  assign operand[1] = early_q & {24{square_enable}};
  assign operand[2] = prompt_i & {24{square_enable}};
  assign operand[3] = prompt_q & {24{square_enable}};
  assign operand[4] = late_i & {24{square_enable}};
  assign operand[5] = late_q & {24{square_enable}};

  clock_gate u_square_gate (
    .clk         (clk),
    .enable      (square_enable),
    .test_enable (scan_en),
    .gated_clk   (square_clk)
  );

  clock_gate u_sum_gate (
    .clk         (clk),
    .enable      (sum_enable),
    .test_enable (scan_en),
    .gated_clk   (sum_clk)
  );

  // squares split at bit 12, first half
  always_ff @(posedge square_clk) begin
    for (int n = 0; n < 6; n++) begin
      high_high[n] <= 24'($signed(operand[n][23:12]) * $signed(operand[n][23:12]));
      low_low[n] <= operand[n][11:0] * operand[n][11:0];
      high_low[n] <= $signed(operand[n][23:12]) * $signed({1'b0, operand[n][11:0]});
    end
  end

  // squares summed, second half
  always_comb begin
    for (int n = 0; n < 6; n++) begin
      square[n] = $signed({2'b00, high_high[n], low_low[n]}) + $signed({{12{high_low[n][24]}}, high_low[n], 13'd0});
    end
  end

  always_ff @(posedge sum_clk) begin
    difference <= square[0] + square[1] - square[4] - square[5];
    prompt_power <= square[2] + square[3];
  end

  // scaled and saturated
  assign difference_shifted = difference >>> shift;
  assign power_shifted = prompt_power >>> shift;

  always_ff @(posedge clk) begin
    if (load) begin
      disc <= difference_shifted > LIMIT ? 32'(LIMIT) : difference_shifted < -LIMIT ? 32'(-LIMIT) : difference_shifted[31:0];
      power <= power_shifted > LIMIT ? 32'(LIMIT) : power_shifted[31:0];
    end
  end

endmodule
