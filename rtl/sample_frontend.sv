module sample_frontend (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        rst_n,
  input  logic        adc_valid,
  input  logic [63:0] adc_data,
  input  logic [31:0] carrier_freq,
  input  logic        restart,
  output logic        bus_valid,
  output logic [63:0] bus_data
);

  logic [63:0] adc_q;
  logic        adc_valid_q;
  logic        restart_q;
  logic        freq_clk;
  logic [31:0] freq;
  logic [31:0] freq_triple;
  logic [31:0] theta;
  logic [63:0] samples_theta;
  logic [63:0] samples_table;
  logic [3:0]  valid_stage;
  logic [31:0] sample_angle [4];
  logic [7:0]  cosine [4];
  logic [7:0]  sine [4];
  logic [7:0]  cosine_q [4];
  logic [7:0]  sine_q [4];
  logic signed [15:0] rotated_i [4];
  logic signed [15:0] rotated_q [4];
  logic signed [8:0]  scaled_i [4];
  logic signed [8:0]  scaled_q [4];
  logic [63:0] bus_next;

  // ADC port register
  always_ff @(posedge clk) begin
    adc_q <= adc_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      adc_valid_q <= 1'b0;
      restart_q <= 1'b0;
    end else begin
      adc_valid_q <= adc_valid;
      restart_q <= restart;
    end
  end

  // carrier frequency, taken on the edge that clears theta
  // The word before the restart is still in the angle stage on the edge that registers restart, and
  // keeps the previous frequency.
  clock_gate u_freq_gate (
    .clk         (clk),
    .enable      (restart_q),
    .test_enable (scan_en),
    .gated_clk   (freq_clk)
  );

  always_ff @(posedge freq_clk or negedge rst_n) begin
    if (!rst_n) begin
      freq <= '0;
      freq_triple <= '0;
    end else begin
      freq <= carrier_freq;
      freq_triple <= carrier_freq + (carrier_freq << 1);
    end
  end

  // carrier phase of sample 0, zero for the word taken with restart
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      theta <= '0;
    end else if (restart_q) begin
      theta <= '0;
    end else begin
      theta <= theta + (freq << 2);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_stage <= '0;
    end else begin
      valid_stage <= {valid_stage[2:0], adc_valid_q};
    end
  end

  always_ff @(posedge clk) begin
    samples_theta <= adc_q;
    samples_table <= samples_theta;
  end

  // table lookup for each sample
  assign sample_angle[0] = theta;
  assign sample_angle[1] = theta + freq;
  assign sample_angle[2] = theta + (freq << 1);
  assign sample_angle[3] = theta + freq_triple;

  for (genvar k = 0; k < 4; k++) begin : sample
    sine_table u_sine_table (
      .angle  (sample_angle[k][31:24]),
      .cosine (cosine[k]),
      .sine   (sine[k])
    );
  end

  always_ff @(posedge clk) begin
    cosine_q <= cosine;
    sine_q <= sine;
  end

  // rotation
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      rotated_i[k] <= $signed(samples_table[16*k+7 -: 8]) * $signed(cosine_q[k])
                    + $signed(samples_table[16*k+15 -: 8]) * $signed(sine_q[k]) + 16'sd64;
      rotated_q[k] <= $signed(samples_table[16*k+15 -: 8]) * $signed(cosine_q[k])
                    - $signed(samples_table[16*k+7 -: 8]) * $signed(sine_q[k]) + 16'sd64;
    end
  end

  // scale and saturate to 8 bits
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      scaled_i[k] = rotated_i[k][15:7];
      scaled_q[k] = rotated_q[k][15:7];
      bus_next[16*k +: 8] = (scaled_i[k] > 9'sd127) ? 8'h7F : (scaled_i[k] < -9'sd128) ? 8'h80 : scaled_i[k][7:0];
      bus_next[16*k+8 +: 8] = (scaled_q[k] > 9'sd127) ? 8'h7F : (scaled_q[k] < -9'sd128) ? 8'h80 : scaled_q[k][7:0];
    end
  end

  always_ff @(posedge clk) begin
    bus_data <= bus_next;
  end

  assign bus_valid = valid_stage[3];

endmodule
