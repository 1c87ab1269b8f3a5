module aggressor_gen (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        agg_start,
  input  logic        agg_stop,
  input  logic [15:0] cfg_code_phase,
  input  logic [31:0] cfg_freq,
  input  logic [7:0]  cfg_amplitude,
  input  logic        cfg_follow,
  input  logic [47:0] cfg_acq_rate,
  input  logic [47:0] cfg_rate_offset,
  input  logic        track_start,
  input  logic        track_stop,
  input  logic        track_running,
  input  logic [47:0] track_phase,
  input  logic [47:0] track_rate,
  input  logic        rate_valid,
  input  logic [47:0] agg_rate,
  output logic [59:0] chip_idx,
  input  logic [3:0]  chip_bits,
  output logic        prefetch,
  output logic [8:0]  prefetch_word,
  output logic [8:0]  check_word,
  input  logic        check_hit,
  input  logic        check_next_hit,
  output logic        chip_hold,
  output logic        running,
  output logic        dac_valid,
  output logic [79:0] dac_data
);

  localparam logic signed [49:0] RATE_LIMIT = 50'sd8589934591;

  logic               start;
  logic               stop;
  logic               gated_clk;
  logic               capture_clk;
  logic               setting_clk;

  logic               following;
  logic [15:0]        code_phase;
  logic [31:0]        freq;
  logic [31:0]        freq_triple;
  logic [47:0]        start_rate;
  logic [47:0]        acq_rate;
  logic [47:0]        rate_offset;
  logic signed [49:0] rate_sum;
  logic [7:0]         amplitude;

  logic [47:0]        track_phase_q [2];
  logic [47:0]        track_step;
  logic [47:0]        phase_lead;
  logic [47:0]        phase_base;
  logic [2:0]         track_wait;
  logic               track_load;
  logic               settled;

  logic               waiting;
  logic [2:0]         warm;
  logic               release_now;
  logic               sending;
  logic               nco_live;
  logic               live_idx;
  logic               live_bits;
  logic               phase_ready;
  logic               index_ready;
  logic [8:0]         base_word;
  logic               early;
  logic               words_held;
  logic [4:1]         word_valid;
  logic               rate_valid_q;
  logic               rate_take;
  logic [191:0]       sample_phase;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [47:0]        nco_phase;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [47:0]        unused_rate;

  logic [31:0]        psi;
  logic [31:0]        psi_sample [4];
  logic [7:0]         sin_index [4];
  logic [7:0]         cos_index [4];
  logic [8:0]         sin_magnitude [4];
  logic [8:0]         cos_magnitude [4];
  logic [8:0]         sin_level [4];
  logic [8:0]         cos_level [4];
  logic [3:0]         sin_negative;
  logic [3:0]         cos_negative;
  logic signed [9:0]  carrier_i [4];
  logic signed [9:0]  carrier_q [4];
  logic [3:0]         chip_q;
  logic signed [17:0] product_i [4];
  logic signed [17:0] product_q [4];
  logic signed [9:0]  scaled_i [4];
  logic signed [9:0]  scaled_q [4];

  // stop wins over a start in the same cycle
  assign stop = agg_stop;
  assign start = agg_start && !agg_stop;

  // on the free clock, it opens the gate for the start edge and closes it after the stop edge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
    end else begin
      running <= start || (running && !stop);
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (agg_start || running),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  // start capture
  clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    following <= cfg_follow && track_running;
    code_phase <= cfg_code_phase;
    freq <= cfg_freq;
    acq_rate <= cfg_acq_rate;
    rate_offset <= cfg_rate_offset;
  end

  // words formed from the captured settings one edge after the capture
  // The gate opens on agg_start too, so that the words are formed again from the held settings when a reset
  // fell in the cycle after a capture.
  assign rate_sum = $signed({2'd0, acq_rate}) + 50'(signed'(rate_offset));

  clock_gate u_setting_gate (
    .clk         (clk),
    .enable      (agg_start || warm == 3'd1),
    .test_enable (scan_en),
    .gated_clk   (setting_clk)
  );

  always_ff @(posedge setting_clk) begin
    start_rate <= rate_sum < 0 ? 48'd0 : rate_sum > RATE_LIMIT ? 48'(RATE_LIMIT) : rate_sum[47:0];
    freq_triple <= freq + (freq << 1);
  end

  // amplitude, followed while running
  always_ff @(posedge gated_clk) begin
    amplitude <= cfg_amplitude;
  end

  // cycles of a tracking load, counted on the free clock since a load can begin while the aggressor is stopped
  // The tracked phase jumps at edge t+6 of a TRACK_START in cycle t, and the nco holds the new loop alone from edge t+9.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      track_wait <= '0;
    end else if (track_start && !track_stop) begin
      track_wait <= 3'd7;
    end else if (track_wait != '0) begin
      track_wait <= track_wait - 3'd1;
    end
  end

  assign track_load = (track_start && !track_stop) || track_wait != '0;
  assign settled = !(following && track_load);

  // a following start is the tracked phase 12 cycles ahead, which with the 5-cycle output pipeline lines the
  // first dac word up with the adc word registered on the same edge
  // The step between two tracked phases is false across a tracking load and right after the gate opens, so there the
  // step is taken from the tracking rate, which stays at the start rate from the load to the first loop update.
  always_ff @(posedge gated_clk) begin
    track_phase_q[0] <= track_phase;
    track_phase_q[1] <= track_phase_q[0];
    track_step <= (track_load || warm <= 3'd1) ? track_rate << 2 : track_phase_q[0] - track_phase_q[1];
    phase_lead <= following ? (track_step << 3) + (track_step << 2) : 48'd0;
    phase_base <= (following ? track_phase_q[0] : 48'd0) + {code_phase, 32'd0};
  end

  // start sequence
  // The phase that cycle r releases must lie in the words that the reader holds in that cycle. Its next word may still
  // be on the way while it lies in the first half of its word, since the samples then take at least 7 cycles to reach
  // the next word, which the reader has asked for by then.
  assign check_word = nco_phase[47:39];
  assign early = !nco_phase[38];
  assign words_held = check_hit && (check_next_hit || early);
  assign release_now = waiting && live_bits && nco_live && settled && words_held;

  // While a following start waits, a loop update moves its phase by up to 48 chips from the phase without lead, so
  // the reader also holds the third of the words from that phase on. The word goes with the nco's phase, one edge
  // behind the base and one more to the indices.
  always_ff @(posedge gated_clk) begin
    base_word <= phase_base[47:39];
    prefetch_word <= base_word;
  end

  assign prefetch = waiting && following;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      warm <= '0;
      sending <= 1'b0;
      nco_live <= 1'b0;
      live_idx <= 1'b0;
      live_bits <= 1'b0;
      phase_ready <= 1'b0;
      index_ready <= 1'b0;
    end else if (stop) begin
      waiting <= 1'b0;
      warm <= '0;
      sending <= 1'b0;
      nco_live <= 1'b0;
      live_idx <= 1'b0;
      live_bits <= 1'b0;
      phase_ready <= 1'b0;
      index_ready <= 1'b0;
    end else if (start) begin
      waiting <= 1'b1;
      warm <= 3'd1;
      sending <= 1'b0;
      nco_live <= 1'b0;
      live_idx <= 1'b0;
      live_bits <= 1'b0;
      phase_ready <= 1'b0;
      index_ready <= 1'b0;
    end else begin
      waiting <= waiting && !release_now;
      warm <= warm + 3'(warm != 3'd4);
      sending <= sending || release_now;
      nco_live <= (nco_live || (waiting && warm == 3'd4)) && settled;
      live_idx <= nco_live;
      live_bits <= live_idx;
      phase_ready <= waiting && warm >= 3'd2 && settled;
      index_ready <= phase_ready;
    end
  end

  // the reader fetches nothing for the phases that the nco holds before the start phase or across a tracking load
  assign chip_hold = waiting && !index_ready;

  // aggressor code nco, held at the start phase until the reader hits
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      rate_valid_q <= 1'b0;
    end else begin
      rate_valid_q <= rate_valid;
    end
  end

  assign rate_take = following && rate_valid && !rate_valid_q;

  code_nco u_nco (
    .clk          (gated_clk),
    .triple_clk   (gated_clk),
    .rst_n        (rst_n),
    .load         (waiting && !release_now),
    .load_phase   (phase_base + phase_lead),
    .rate_we      (waiting || rate_take),
    .rate_in      (following ? agg_rate : start_rate),
    .phase        (nco_phase),
    .sample_phase (sample_phase),
    .rate         (unused_rate)
  );

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      chip_idx[15*k +: 15] <= sample_phase[48*k+33 +: 15];
    end
  end

  // doppler nco, zero at sample 0 of the first word sent
  always_ff @(posedge gated_clk) begin
    if (waiting && !release_now) begin
      psi <= '0;
    end else begin
      psi <= psi + (freq << 2);
    end
  end

  assign psi_sample[0] = psi;
  assign psi_sample[1] = psi + freq;
  assign psi_sample[2] = psi + (freq << 1);
  assign psi_sample[3] = psi + freq_triple;

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      sin_index[k] <= psi_sample[k][31:24];
      cos_index[k] <= psi_sample[k][31:24] + 8'd64;
    end
  end

  // carrier table, half a turn stored and the sign taken from the top index bit
  generate
    for (genvar k = 0; k < 4; k++) begin : lookup
      doppler_table u_sin_table (
        .index     (sin_index[k][6:0]),
        .magnitude (sin_magnitude[k])
      );

      doppler_table u_cos_table (
        .index     (cos_index[k][6:0]),
        .magnitude (cos_magnitude[k])
      );
    end
  endgenerate

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      sin_level[k] <= sin_magnitude[k];
      cos_level[k] <= cos_magnitude[k];
      sin_negative[k] <= sin_index[k][7];
      cos_negative[k] <= cos_index[k][7];
    end
  end

  // bpsk on the carrier
  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      carrier_i[k] <= (cos_negative[k] ^ chip_bits[k]) ? -$signed({1'b0, cos_level[k]}) : $signed({1'b0, cos_level[k]});
      carrier_q[k] <= (sin_negative[k] ^ chip_bits[k]) ? -$signed({1'b0, sin_level[k]}) : $signed({1'b0, sin_level[k]});
    end
    chip_q <= chip_bits;
  end

  // amplitude, with the rounding offset mirrored for a negative chip so that the result is s times the rounded product
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      product_i[k] = $signed({1'b0, amplitude}) * carrier_i[k] + (chip_q[k] ? 18'sd127 : 18'sd128);
      product_q[k] = $signed({1'b0, amplitude}) * carrier_q[k] + (chip_q[k] ? 18'sd127 : 18'sd128);
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int k = 0; k < 4; k++) begin
      scaled_i[k] <= product_i[k][17:8];
      scaled_q[k] <= product_q[k][17:8];
    end
  end

  // word valid flags follow the nco word down the pipeline
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= '0;
    end else if (start || stop) begin
      word_valid <= '0;
    end else begin
      word_valid <= {word_valid[3:1], sending || release_now};
    end
  end

  // dac output register
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      dac_valid <= 1'b0;
      dac_data <= '0;
    end else if (start || stop || !word_valid[4]) begin
      dac_valid <= 1'b0;
      dac_data <= '0;
    end else begin
      dac_valid <= 1'b1;
      for (int k = 0; k < 4; k++) begin
        dac_data[20*k +: 10] <= scaled_i[k];
        dac_data[20*k+10 +: 10] <= scaled_q[k];
      end
    end
  end

endmodule
