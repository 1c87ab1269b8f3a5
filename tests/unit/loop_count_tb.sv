module loop_count_tb;

  localparam logic [47:0] RATE = 48'h1_0000_3039;
  localparam logic [15:0] CODE_PHASE = 16'h0100;
  localparam int HYP = 5;
  localparam logic [47:0] OFFSET = 48'h1_0000_0000;
  localparam int AMPLITUDE = 100;
  localparam int START = 41;
  localparam int UPDATES = 6;
  localparam longint WATCHDOG = 20000;

  logic         clk_core;
  logic         rst_n;
  logic         clk_root;
  logic         clk_half;
  logic         clk_quarter;
  logic         rst_core_n;
  logic         core_ready;
  logic         half_rise_next;
  logic         quarter_rise_next;
  logic [31:0]  cycle_count;
  logic         quarter_gate;
  logic         clk_loop;

  logic         track_start;
  logic [47:0]  ref_phase;
  logic         bus_valid;
  logic [63:0]  bus_data;
  logic [179:0] chip_idx;
  logic [11:0]  chip_bits;
  logic         chip_hit;
  logic         disc_valid;
  logic [31:0]  disc_value;
  logic         loop_clear;
  logic [5:0]   loop_k1;
  logic [5:0]   loop_k2;
  logic [47:0]  loop_offset;
  logic         rate_valid;
  logic [47:0]  track_rate;
  logic [47:0]  agg_rate;
  logic         running;
  logic         lock;
  logic [47:0]  phase;
  logic [47:0]  rate_q;
  logic         event_pulse;
  logic [15:0]  event_phase;

  int unsigned seed;
  int          tint;
  int          expect_edge;
  int          errors;
  bit          code [32768];
  longint      integration_ends [$];
  int          counts [$];
  logic [47:0] previous_phase;
  logic [47:0] previous_rate;
  logic [47:0] phase_history [4];
  int          pending_edge;
  logic [47:0] pending_rate;
  bit          pending;

  clock_reset u_clock_reset (
    .clk_core          (clk_core),
    .scan_clk          (1'b0),
    .scan_mode         (1'b0),
    .rst_n             (rst_n),
    .clk_root          (clk_root),
    .clk_half          (clk_half),
    .clk_quarter       (clk_quarter),
    .rst_region_n      (rst_core_n),
    .core_ready        (core_ready),
    .half_rise_next    (half_rise_next),
    .quarter_rise_next (quarter_rise_next),
    .cycle_count       (cycle_count)
  );

  code_tracking u_tracking (
    .clk                (clk_root),
    .scan_en            (1'b0),
    .rst_n              (rst_core_n),
    .quarter_rise_next  (quarter_rise_next),
    .track_start        (track_start),
    .track_stop         (1'b0),
    .cfg_tint           (16'(tint)),
    .cfg_dshift         (6'd12),
    .cfg_k1             (6'd2),
    .cfg_k2             (6'd0),
    .cfg_lock_threshold (32'd0),
    .cfg_agg_rate_offset(48'd0),
    .cfg_track_hyp      (11'(HYP)),
    .cfg_track_use_peak (1'b0),
    .peak_hyp           (11'd0),
    .ref_phase          (ref_phase),
    .acq_rate           (RATE),
    .bus_valid          (bus_valid),
    .bus_data           (bus_data),
    .chip_idx           (chip_idx),
    .chip_bits          (chip_bits),
    .chip_hit           (chip_hit),
    .disc_valid         (disc_valid),
    .disc_value         (disc_value),
    .loop_clear         (loop_clear),
    .loop_k1            (loop_k1),
    .loop_k2            (loop_k2),
    .loop_offset        (loop_offset),
    .rate_valid         (rate_valid),
    .track_rate         (track_rate),
    .running            (running),
    .lock               (lock),
    .phase              (phase),
    .rate_q             (rate_q),
    .event_pulse        (event_pulse),
    .event_phase        (event_phase)
  );

  // The loop filter runs on a gated copy of the root clock, which rises with clk_quarter.
  // The divided clock comes from a flop, so in zero-delay simulation it rises after the core registers
  // have taken their new values and a core-to-quarter slip of one cycle would go unseen.
  always @(negedge clk_root) begin
    quarter_gate <= quarter_rise_next;
  end

  assign clk_loop = clk_root & quarter_gate;

  always @(posedge clk_quarter) begin
    if (rst_core_n && !quarter_gate) begin
      $display("error: clk_quarter rose at edge %0d away from the gated loop clock", cycle_count);
      errors++;
    end
  end

  loop_filter u_loop_filter (
    .clk         (clk_loop),
    .rst_n       (rst_core_n),
    .clear       (loop_clear),
    .k1          (loop_k1),
    .k2          (loop_k2),
    .base_rate   (RATE),
    .agg_offset  (loop_offset),
    .disc_valid  (disc_valid),
    .disc_value  (disc_value),
    .rate_valid  (rate_valid),
    .track_rate  (track_rate),
    .agg_rate    (agg_rate)
  );

  initial begin
    clk_core = 1'b0;
    forever #4 clk_core = ~clk_core;
  end

  initial begin
    #(WATCHDOG * 8);
    $display("FAIL loop_count_tb: watchdog after %0d cycles", WATCHDOG);
    $fatal(1, "watchdog");
  end

  function automatic logic [31:0] mix(input int unsigned value);
    logic [31:0] x;
    x = value * 32'h9E3779B1;
    x = x ^ seed;
    x = x ^ (x >> 15);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    return x;
  endfunction

  // reference phase R(m), with the acquisition start at cycle 0
  function automatic logic [47:0] reference(input longint m);
    return 48'((longint'(CODE_PHASE) << 32) + m * longint'(RATE));
  endfunction

  // code reader: chips one cycle after the indices, always held
  always_ff @(posedge clk_root or negedge rst_core_n) begin
    if (!rst_core_n) begin
      chip_bits <= '0;
      chip_hit <= 1'b0;
    end else begin
      for (int n = 0; n < 12; n++) begin
        chip_bits[n] <= code[chip_idx[15*n +: 15]];
      end
      chip_hit <= 1'b1;
    end
  end

  // start command, ref_phase R(4a) and the bus word of ADC cycle a, both in cycle a+4
  // the victim sits on the early replica, so every integration moves the rate
  always_ff @(posedge clk_root or negedge rst_core_n) begin
    if (!rst_core_n) begin
      track_start <= 1'b0;
      ref_phase <= '0;
      bus_valid <= 1'b0;
      bus_data <= '0;
    end else begin
      automatic longint a = longint'(cycle_count) + 1 - 4;
      track_start <= cycle_count + 1 == START;
      ref_phase <= reference(4 * a);
      bus_valid <= 1'b1;
      for (int k = 0; k < 4; k++) begin
        automatic logic [47:0] victim = reference(4 * a + k) - (48'(HYP) << 32) + OFFSET;
        bus_data[16*k +: 8] <= code[victim[47:33]] ? 8'(-AMPLITUDE) : 8'(AMPLITUDE);
        bus_data[16*k+8 +: 8] <= 8'd0;
      end
    end
  end

  // edge 0: the quarter edge that registers the last sample of an integration that counts
  always @(posedge clk_root) begin
    if (rst_core_n && u_tracking.dump && u_tracking.dump_clean) begin
      automatic longint now = longint'(cycle_count);
      if (now % 4 != 2) begin
        $display("error: integration ends at edge %0d, not a quarter edge", now);
        errors++;
      end
      if (integration_ends.size() > 0 && now - integration_ends[$] != tint) begin
        $display("error: integrations end at edges %0d and %0d, %0d apart", integration_ends[$], now, tint);
        errors++;
      end
      integration_ends.push_back(now);
    end
  end

  // first nco phase accumulated at a changed rate, paired in order with the integrations
  always @(posedge clk_root) begin
    if (rst_core_n) begin
      automatic logic [47:0] nco_phase = u_tracking.u_nco.phase;
      automatic logic [47:0] nco_rate = u_tracking.u_nco.rate;
      automatic longint now = longint'(cycle_count);
      if (running && !loop_clear && nco_rate != previous_rate && integration_ends.size() > counts.size()) begin
        pending = 1'b1;
        pending_rate = nco_rate;
      end else if (pending && nco_phase - previous_phase == pending_rate << 2) begin
        automatic longint first = integration_ends[counts.size()];
        counts.push_back(int'(now - first));
        $display("integration ending at edge %0d: first code nco phase at the new rate on edge %0d, count %0d",
                 first, now, now - first);
        pending = 1'b0;
      end else if (pending) begin
        $display("error: nco step %h after the rate change to %h", nco_phase - previous_phase, pending_rate);
        errors++;
        pending = 1'b0;
      end
      if (running && phase !== phase_history[2]) begin
        $display("error: phase output %h at edge %0d, nco phase three edges before %h", phase, now, phase_history[2]);
        errors++;
      end
      phase_history[2] = phase_history[1];
      phase_history[1] = phase_history[0];
      phase_history[0] = nco_phase;
      previous_phase = nco_phase;
      previous_rate = nco_rate;
    end
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = $urandom();
    end
    if (!$value$plusargs("tint=%d", tint)) begin
      tint = 64;
    end
    if (!$value$plusargs("expect_edge=%d", expect_edge)) begin
      expect_edge = 10;
    end
    errors = 0;
    pending = 1'b0;
    previous_rate = '0;
    previous_phase = '0;
    for (int i = 0; i < 4; i++) begin
      phase_history[i] = '0;
    end
    for (int i = 0; i < 32768; i++) begin
      code[i] = mix(unsigned'(i))[9];
    end

    rst_n = 1'b0;
    repeat (10) @(negedge clk_core);
    rst_n = 1'b1;

    while (counts.size() < UPDATES && longint'(cycle_count) < WATCHDOG - 100) begin
      @(negedge clk_core);
    end

    if (counts.size() < UPDATES) begin
      $display("error: %0d loop updates measured, %0d needed", counts.size(), UPDATES);
      errors++;
    end
    foreach (counts[i]) begin
      if (counts[i] != expect_edge) begin
        $display("error: update %0d took %0d core cycles to the code nco, the schedule gives %0d", i, counts[i], expect_edge);
        errors++;
      end
    end
    if (errors == 0) begin
      $display("PASS loop_count_tb TINT=%0d seed=%0d: %0d core cycles to the code nco in each of %0d updates",
               tint, seed, counts[0], counts.size());
      $finish;
    end else begin
      $display("FAIL loop_count_tb TINT=%0d seed=%0d: %0d errors", tint, seed, errors);
      $fatal(1, "loop_count_tb failed");
    end
  end

endmodule
