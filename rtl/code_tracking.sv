module code_tracking (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         quarter_rise_next,
  input  logic         track_start,
  input  logic         track_stop,
  input  logic [15:0]  cfg_tint,
  input  logic [5:0]   cfg_dshift,
  input  logic [5:0]   cfg_k1,
  input  logic [5:0]   cfg_k2,
  input  logic [31:0]  cfg_lock_threshold,
  input  logic [47:0]  cfg_agg_rate_offset,
  input  logic [10:0]  cfg_track_hyp,
  input  logic         cfg_track_use_peak,
  input  logic [10:0]  peak_hyp,
  input  logic [47:0]  ref_phase,
  input  logic [47:0]  acq_rate,
  input  logic         bus_valid,
  input  logic [63:0]  bus_data,
  output logic [179:0] chip_idx,
  input  logic [11:0]  chip_bits,
  input  logic         chip_hit,
  output logic         disc_valid,
  output logic [31:0]  disc_value,
  output logic         loop_clear,
  output logic [5:0]   loop_k1,
  output logic [5:0]   loop_k2,
  output logic [47:0]  loop_offset,
  input  logic         rate_valid,
  input  logic [47:0]  track_rate,
  output logic         running,
  output logic         lock,
  output logic [47:0]  phase,
  output logic [47:0]  rate_q,
  output logic         event_pulse,
  output logic [15:0]  event_phase
);

  logic         start;
  logic         stop;
  logic         start_clk;
  logic         start_capture;
  logic         start_load;
  logic [10:0]  hyp;
  logic [13:0]  quarters_last;
  logic [5:0]   dshift;
  logic [31:0]  lock_threshold;
  logic [2:0]   clear_count;

  logic         nco_live;
  logic         live_half;
  logic         live_idx;
  logic         live_bits;
  logic         sample_ok;
  logic         rate_valid_q;
  logic         rate_take;
  logic [47:0]  nco_phase;
  logic [191:0] sample_phase;
  logic [15:0]  half_chip [4];
  logic [47:0]  phase_delay [2];

  logic [13:0]  quarter_count;
  logic         clean;
  logic         clean_next;
  logic         boundary;
  logic         dump;
  logic         dump_clean;
  logic         stage1_valid;
  logic         stage2_valid;
  logic         stage3_valid;
  logic [1:0]   disc_hold;

  logic signed [23:0] early_i;
  logic signed [23:0] early_q;
  logic signed [23:0] prompt_i;
  logic signed [23:0] prompt_q;
  logic signed [23:0] late_i;
  logic signed [23:0] late_q;
  logic [31:0]  prompt_power;
  logic         above;
  logic         lock_next;
  logic [1:0]   lock_count;

  // stop wins over a start in the same cycle
  assign stop = track_stop;
  assign start = track_start && !track_stop;

  // start capture
  clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    hyp <= cfg_track_use_peak ? peak_hyp : cfg_track_hyp;
    quarters_last <= 14'((cfg_tint - 16'd4) >> 2);
    dshift <= cfg_dshift;
    lock_threshold <= cfg_lock_threshold;
  end

  // the loop filter reads these on clk_quarter, so they stay on the free clock
  always_ff @(posedge clk) begin
    if (start) begin
      loop_k1 <= cfg_k1;
      loop_k2 <= cfg_k2;
      loop_offset <= cfg_agg_rate_offset;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      start_capture <= 1'b0;
      start_load <= 1'b0;
      nco_live <= 1'b0;
      loop_clear <= 1'b0;
      clear_count <= '0;
    end else begin
      running <= start || (running && !stop);
      start_capture <= start;
      start_load <= start_capture && !stop;
      nco_live <= !start && !stop && (nco_live || start_load);
      loop_clear <= start || clear_count != '0;
      clear_count <= start ? 3'd7 : clear_count - 3'(clear_count != '0);
    end
  end

  // tracking nco
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_valid_q <= 1'b0;
    end else begin
      rate_valid_q <= rate_valid;
    end
  end

  assign rate_take = rate_valid && !rate_valid_q && running && !loop_clear;

  code_nco u_nco (
    .clk          (clk),
    .triple_clk   (clk),
    .rst_n        (rst_n),
    .load         (start_load),
    .load_phase   ({ref_phase[47:32] - {5'd0, hyp}, ref_phase[31:0]}),
    .rate_we      (start_load || rate_take),
    .rate_in      (start_load ? acq_rate : track_rate),
    .phase        (nco_phase),
    .sample_phase (sample_phase),
    .rate         (rate_q)
  );

  // chip indices
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      half_chip[k] <= sample_phase[48*k+32 +: 16];
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      chip_idx[15*k +: 15] <= half_chip[k][15:1] + 15'(half_chip[k][0]);
      chip_idx[15*(k+4) +: 15] <= half_chip[k][15:1];
      chip_idx[15*(k+8) +: 15] <= half_chip[k][15:1] - 15'(!half_chip[k][0]);
    end
  end

  // prompt phase of the bus word
  always_ff @(posedge clk) begin
    phase_delay[0] <= nco_phase;
    phase_delay[1] <= phase_delay[0];
    phase <= phase_delay[1];
  end

  assign event_phase = phase[47:32];

  // samples count only from the loaded phase on and while the reader hits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live_half <= 1'b0;
      live_idx <= 1'b0;
      live_bits <= 1'b0;
      sample_ok <= 1'b0;
    end else if (start || stop) begin
      live_half <= 1'b0;
      live_idx <= 1'b0;
      live_bits <= 1'b0;
      sample_ok <= 1'b0;
    end else begin
      live_half <= nco_live;
      live_idx <= live_half;
      live_bits <= live_idx;
      sample_ok <= live_bits && chip_hit;
    end
  end

  // early, prompt and late correlators
  correlator u_early (
    .clk       (clk),
    .bus_valid (bus_valid),
    .bus_data  (bus_data),
    .chips     (chip_bits[3:0]),
    .restart   (dump),
    .sum_i     (early_i),
    .sum_q     (early_q)
  );

  correlator u_prompt (
    .clk       (clk),
    .bus_valid (bus_valid),
    .bus_data  (bus_data),
    .chips     (chip_bits[7:4]),
    .restart   (dump),
    .sum_i     (prompt_i),
    .sum_q     (prompt_q)
  );

  correlator u_late (
    .clk       (clk),
    .bus_valid (bus_valid),
    .bus_data  (bus_data),
    .chips     (chip_bits[11:8]),
    .restart   (dump),
    .sum_i     (late_i),
    .sum_q     (late_q)
  );

  // integrations end on quarter edges, and one with a missed sample ends at the next quarter edge and is dropped
  assign clean_next = (dump || clean) && sample_ok;
  assign boundary = quarter_rise_next && (quarter_count == quarters_last || !clean_next);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quarter_count <= '0;
      clean <= 1'b0;
      dump <= 1'b0;
      dump_clean <= 1'b0;
    end else begin
      if (boundary) begin
        quarter_count <= '0;
      end else if (quarter_rise_next) begin
        quarter_count <= quarter_count + 14'd1;
      end
      clean <= clean_next && !start && !stop;
      dump <= boundary;
      dump_clean <= clean_next && !start && !stop;
    end
  end

  // discriminator and prompt power
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else if (start || stop) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= dump && dump_clean;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  discriminator u_discriminator (
    .clk           (clk),
    .scan_en       (scan_en),
    .square_enable (dump && dump_clean),
    .sum_enable    (stage1_valid),
    .shift         (dshift),
    .load          (stage2_valid),
    .early_i       (early_i),
    .early_q       (early_q),
    .prompt_i      (prompt_i),
    .prompt_q      (prompt_q),
    .late_i        (late_i),
    .late_q        (late_q),
    .disc          (disc_value),
    .power         (prompt_power)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disc_valid <= 1'b0;
      disc_hold <= '0;
    end else if (start || stop) begin
      disc_valid <= 1'b0;
      disc_hold <= '0;
    end else if (stage2_valid) begin
      disc_valid <= 1'b1;
      disc_hold <= 2'd3;
    end else if (disc_hold != '0) begin
      disc_hold <= disc_hold - 2'd1;
    end else begin
      disc_valid <= 1'b0;
    end
  end

  // lock after four integrations in a row on the other side of the threshold
  assign above = prompt_power > lock_threshold;

  always_comb begin
    lock_next = lock;
    if (start || stop) begin
      lock_next = 1'b0;
    end else if (stage3_valid && above != lock && lock_count == 2'd3) begin
      lock_next = !lock;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lock <= 1'b0;
      lock_count <= '0;
      event_pulse <= 1'b0;
    end else begin
      lock <= lock_next;
      event_pulse <= lock_next != lock;
      if (start || stop || lock_next != lock) begin
        lock_count <= '0;
      end else if (stage3_valid) begin
        lock_count <= above != lock ? lock_count + 2'd1 : 2'd0;
      end
    end
  end

endmodule
