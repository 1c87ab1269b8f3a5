module energy_unit (
  input  logic        square_clk,
  input  logic        power_clk,
  input  logic        energy_clk,
  input  logic [47:0] coherent,
  input  logic [5:0]  eshift,
  output logic [15:0] energy
);

  logic signed [11:0] high_i;
  logic signed [11:0] high_q;
  logic signed [12:0] low_i;
  logic signed [12:0] low_q;
  logic        [23:0] high_square;
  logic signed [25:0] mixed_product;
  logic        [24:0] low_square;
  logic        [46:0] power;
  logic        [46:0] scaled;

  // each sum split into a signed high and an unsigned low half
  assign high_i = coherent[23:12];
  assign low_i = {1'b0, coherent[11:0]};
  assign high_q = coherent[47:36];
  assign low_q = {1'b0, coherent[35:24]};

  // partial squares
  always_ff @(posedge square_clk) begin
    high_square <= 24'(high_i * high_i) + 24'(high_q * high_q);
    mixed_product <= 26'(high_i * low_i) + 26'(high_q * low_q);
    low_square <= 25'(low_i * low_i) + 25'(low_q * low_q);
  end

  // I^2 + Q^2
  always_ff @(posedge power_clk) begin
    power <= 47'({high_square, 24'd0}) + 47'($signed({mixed_product, 13'd0})) + 47'(low_square);
  end

  // scale and saturate
  assign scaled = power >> eshift;

  always_ff @(posedge energy_clk) begin
    energy <= (|scaled[46:16]) ? 16'hFFFF : scaled[15:0];
  end

endmodule
