module loop_filter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,
  input  logic [5:0]  k1,
  input  logic [5:0]  k2,
  input  logic [47:0] base_rate,
  input  logic [47:0] agg_offset,
  input  logic        disc_valid,
  input  logic [31:0] disc_value,
  output logic        rate_valid,
  output logic [47:0] track_rate,
  output logic [47:0] agg_rate
);

  localparam logic signed [51:0] SHIFT_LIMIT = 52'sd1125899906842623;
  localparam logic signed [51:0] STATE_LIMIT = 52'sd140737488355327;
  localparam logic signed [51:0] RATE_LIMIT = 52'sd8589934591;

  logic               pending;
  logic signed [31:0] disc;
  logic signed [47:0] integrator;
  logic signed [79:0] gain_wide [2];
  logic signed [51:0] gain [2];
  logic signed [51:0] integrator_sum;
  logic signed [47:0] integrator_next;
  logic signed [51:0] base_gain;
  logic signed [51:0] base_offset_gain;
  logic signed [51:0] track_sum;
  logic signed [51:0] agg_sum;
  logic [47:0]        track_next;
  logic [47:0]        agg_next;
  logic [47:0]        agg_start;
  logic [5:0]         k1_q;
  logic [5:0]         k2_q;
  logic [47:0]        base_q;
  logic signed [51:0] base_offset_q;
  logic [47:0]        agg_low_q;
  logic [47:0]        agg_high_q;

  function automatic logic [47:0] rate_clamp(input logic signed [51:0] value);
    if (value < 0) begin
      return 48'd0;
    end else if (value > RATE_LIMIT) begin
      return 48'(RATE_LIMIT);
    end else begin
      return value[47:0];
    end
  endfunction

  // discriminator taken on the quarter edge after it is registered
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= disc_valid && !clear;
    end
  end

  always_ff @(posedge clk) begin
    if (disc_valid) begin
      disc <= disc_value;
    end
  end

  // loop settings on the quarter clock
  // Taken while clear is high, so the arithmetic below starts from quarter registers and has the whole quarter cycle.
  // The aggressor rate for a tracking rate clamped at either end is fixed by the offset, so it is also kept here.
  always_ff @(posedge clk) begin
    if (clear) begin
      k1_q <= k1;
      k2_q <= k2;
      base_q <= base_rate;
      base_offset_q <= $signed({4'd0, base_rate}) + 52'(signed'(agg_offset));
      agg_low_q <= rate_clamp(52'(signed'(agg_offset)));
      agg_high_q <= rate_clamp(RATE_LIMIT + 52'(signed'(agg_offset)));
    end
  end

  // shifted gains, saturated beyond any reachable sum
  assign gain_wide[0] = 80'(disc) <<< k1_q;
  assign gain_wide[1] = 80'(disc) <<< k2_q;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      gain[n] = gain_wide[n] > 80'(SHIFT_LIMIT) ? SHIFT_LIMIT : gain_wide[n] < -80'(SHIFT_LIMIT) ? -SHIFT_LIMIT : gain_wide[n][51:0];
    end
  end

  // integrator
  assign integrator_sum = 52'(integrator) + gain[1];
  assign integrator_next = integrator_sum > STATE_LIMIT ? 48'(STATE_LIMIT) : integrator_sum < -STATE_LIMIT ? 48'(-STATE_LIMIT) : integrator_sum[47:0];

  // tracking and aggressor rates
  // The proportional term is added to the base rate, with and without the offset, while the integrator is formed,
  // so both rates are one add after it.
  assign base_gain = $signed({4'd0, base_q}) + gain[0];
  assign base_offset_gain = base_offset_q + gain[0];
  assign track_sum = base_gain + 52'(integrator_next);
  assign agg_sum = base_offset_gain + 52'(integrator_next);
  assign track_next = rate_clamp(track_sum);
  assign agg_next = track_sum < 0 ? agg_low_q : track_sum > RATE_LIMIT ? agg_high_q : rate_clamp(agg_sum);

  // after a clear the rates stand at their start values
  assign agg_start = rate_clamp($signed({4'd0, base_rate}) + 52'(signed'(agg_offset)));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_valid <= 1'b0;
      integrator <= '0;
    end else if (clear) begin
      rate_valid <= 1'b0;
      integrator <= '0;
    end else begin
      rate_valid <= pending;
      if (pending) begin
        integrator <= integrator_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      track_rate <= base_rate;
      agg_rate <= agg_start;
    end else if (pending) begin
      track_rate <= track_next;
      agg_rate <= agg_next;
    end
  end

endmodule
