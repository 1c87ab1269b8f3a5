module track_load_tb;

  localparam int LANES = 48;
  localparam int ROUNDS = 6;
  localparam int OLD_RUN = 60;
  localparam longint WATCHDOG = 20000;

  logic          clk;
  logic          rst_n;
  int            cycle;

  logic          acq_start;
  logic          acq_stop;
  logic          track_start;
  logic [47:0]   cfg_rate;
  logic [15:0]   cfg_code_phase;
  logic [10:0]   cfg_hyp;
  logic [59:0]   acq_chip_idx;
  logic [179:0]  track_chip_idx;
  logic [3:0]    lane_replica;
  logic          lane_acc_run;
  logic          lane_seg_end;
  logic [LANES/4-1:0] lane_group_en;
  logic          tag_valid;
  logic          tag_half;
  logic [7:0]    tag_dwell;
  logic          tag_coh_first;
  logic          tag_coh_last;
  logic          tag_ncoh_first;
  logic          window_done;
  logic          acq_abort;
  logic          acq_event;
  logic [15:0]   acq_event_phase;
  logic          fe_restart;
  logic [47:0]   ref_phase;
  logic [47:0]   acq_rate;
  logic          acq_running;
  logic [31:0]   start_cycle;
  logic          disc_valid;
  logic [31:0]   disc_value;
  logic          loop_clear;
  logic [5:0]    loop_k1;
  logic [5:0]    loop_k2;
  logic [47:0]   loop_offset;
  logic          track_running;
  logic          lock;
  logic [47:0]   phase;
  logic [47:0]   track_rate_q;
  logic          event_pulse;
  logic [15:0]   event_phase;

  int unsigned seed;
  int          errors;
  int          checked;

  // acquisitions taken so far: start cycle S, code phase and rate
  longint      starts [$];
  logic [15:0] start_phases [$];
  logic [47:0] start_rates [$];

  acq_control #(
    .LANES (LANES)
  ) u_acq (
    .clk            (clk),
    .scan_en        (1'b0),
    .rst_n          (rst_n),
    .acq_start      (acq_start),
    .acq_stop       (acq_stop),
    .cfg_acq_code   (1'b0),
    .cfg_rate       (cfg_rate),
    .cfg_code_phase (cfg_code_phase),
    .cfg_seg        (16'd128),
    .cfg_coh        (8'd1),
    .cfg_ncoh       (8'd1),
    .cfg_windows    (16'd0),
    .cycle_count    (32'(cycle)),
    .search_busy    (1'b0),
    .result_pulse   (1'b0),
    .peak_hyp       (11'd0),
    .acq_event      (acq_event),
    .acq_event_phase(acq_event_phase),
    .fe_restart     (fe_restart),
    .chip_idx       (acq_chip_idx),
    .chip_bits      (4'd0),
    .chip_hit       (1'b1),
    .code_write     (1'b0),
    .lane_replica   (lane_replica),
    .lane_acc_run   (lane_acc_run),
    .lane_seg_end   (lane_seg_end),
    .lane_group_en  (lane_group_en),
    .tag_valid      (tag_valid),
    .tag_half       (tag_half),
    .tag_dwell      (tag_dwell),
    .tag_coh_first  (tag_coh_first),
    .tag_coh_last   (tag_coh_last),
    .tag_ncoh_first (tag_ncoh_first),
    .window_done    (window_done),
    .acq_abort      (acq_abort),
    .ref_phase      (ref_phase),
    .rate_q         (acq_rate),
    .running        (acq_running),
    .start_cycle    (start_cycle)
  );

  code_tracking u_tracking (
    .clk                (clk),
    .scan_en            (1'b0),
    .rst_n              (rst_n),
    .quarter_rise_next  (cycle % 4 == 1),
    .track_start        (track_start),
    .track_stop         (1'b0),
    .cfg_tint           (16'd64),
    .cfg_dshift         (6'd16),
    .cfg_k1             (6'd8),
    .cfg_k2             (6'd2),
    .cfg_lock_threshold (32'd0),
    .cfg_agg_rate_offset(48'd0),
    .cfg_track_hyp      (cfg_hyp),
    .cfg_track_use_peak (1'b0),
    .peak_hyp           (11'd0),
    .ref_phase          (ref_phase),
    .acq_rate           (acq_rate),
    .bus_valid          (1'b1),
    .bus_data           (64'd0),
    .chip_idx           (track_chip_idx),
    .chip_bits          (12'd0),
    .chip_hit           (1'b1),
    .disc_valid         (disc_valid),
    .disc_value         (disc_value),
    .loop_clear         (loop_clear),
    .loop_k1            (loop_k1),
    .loop_k2            (loop_k2),
    .loop_offset        (loop_offset),
    .rate_valid         (1'b0),
    .track_rate         (48'd0),
    .running            (track_running),
    .lock               (lock),
    .phase              (phase),
    .rate_q             (track_rate_q),
    .event_pulse        (event_pulse),
    .event_phase        (event_phase)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  initial begin
    #(WATCHDOG * 8);
    $display("FAIL track_load_tb: watchdog after %0d cycles", WATCHDOG);
    $fatal(1, "watchdog");
  end

  // cycle c follows edge c
  always @(posedge clk) begin
    if (rst_n) cycle <= cycle + 1;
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

  // R(m) of the last acquisition with 4S <= m
  function automatic logic [47:0] reference(input longint m, output logic [47:0] rate);
    for (int i = starts.size() - 1; i >= 0; i--) begin
      if (4 * starts[i] <= m) begin
        rate = start_rates[i];
        return 48'((longint'(start_phases[i]) << 32) + (m - 4 * starts[i]) * longint'(start_rates[i]));
      end
    end
    rate = 'x;
    return 'x;
  endfunction

  // one-cycle pulses: acquisition commands in the first cycle, track_start track_after cycles later (none if negative)
  task automatic pulses(input bit start_acq, input bit stop_acq, input int track_after, output int track_cycle);
    int first;
    int last;
    @(negedge clk);
    first = cycle;
    track_cycle = first + track_after;
    last = (track_after > 0) ? track_cycle : first;
    for (int c = first; c <= last; c++) begin
      acq_start = start_acq && c == first;
      acq_stop = stop_acq && c == first;
      track_start = track_after >= 0 && c == track_cycle;
      @(negedge clk);
    end
    acq_start = 1'b0;
    acq_stop = 1'b0;
    track_start = 1'b0;
    if (start_acq && !stop_acq) begin
      starts.push_back(first + 2);
      start_phases.push_back(cfg_code_phase);
      start_rates.push_back(cfg_rate);
    end
  endtask

  // the NCO holds T(4(s+2)) = R(4(s+2)) - h 2^32 from edge s+3 and then steps by 4 TR each cycle
  task automatic check_load(input string what, input int s, input int hyp);
    logic [47:0] rate;
    logic [47:0] loaded;
    logic [47:0] seen;
    loaded = reference(4 * (longint'(s) + 2), rate) - (48'(hyp) << 32);
    while (cycle < s + 3) @(negedge clk);
    for (int x = s + 3; x < s + 8; x++) begin
      seen = u_tracking.u_nco.phase;
      if (seen !== loaded + 48'((x - s - 3) * 4) * rate) begin
        $display("error: %s: NCO phase %h in cycle %0d (pulse s=%0d), formula %h", what, seen, x, s,
                 loaded + 48'((x - s - 3) * 4) * rate);
        errors++;
        return;
      end
      @(negedge clk);
    end
    if (track_rate_q !== rate) begin
      $display("error: %s: NCO rate %h, captured ACQ_RATE %h", what, track_rate_q, rate);
      errors++;
    end
    checked++;
  endtask

  initial begin
    int track_cycle;
    int hyp;
    string what;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = $urandom();
    end
    errors = 0;
    checked = 0;
    cycle = 0;
    acq_start = 1'b0;
    acq_stop = 1'b0;
    track_start = 1'b0;
    cfg_rate = 48'h1_0000_0000;
    cfg_code_phase = '0;
    cfg_hyp = '0;
    rst_n = 1'b0;
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // track_start 0 to 6 cycles after acq_start, then acq_start with acq_stop and track_start in one cycle
    for (int round = 0; round < ROUNDS; round++) begin
      for (int after = 0; after <= 7; after++) begin
        logic [31:0] draw [6];
        foreach (draw[i]) draw[i] = mix(unsigned'((round * 8 + after) * 6 + i));
        cfg_code_phase = draw[0][15:0];
        cfg_rate = {15'd0, draw[1][0], draw[2]};
        pulses(1'b1, 1'b0, -1, track_cycle);
        repeat (OLD_RUN) @(negedge clk);

        cfg_code_phase = draw[0][31:16];
        cfg_rate = {15'd0, draw[3][0], draw[4]};
        hyp = int'(draw[5][10:0]);
        cfg_hyp = 11'(hyp);
        if (after < 7) begin
          what = $sformatf("round %0d, track_start %0d after acq_start", round, after);
          pulses(1'b1, 1'b0, after, track_cycle);
        end else begin
          what = $sformatf("round %0d, acq_start, acq_stop and track_start together", round);
          pulses(1'b1, 1'b1, 0, track_cycle);
        end
        check_load(what, track_cycle, hyp);
      end
    end

    if (errors == 0) begin
      $display("PASS track_load_tb seed=%0d: %0d loads match the tracking timing formula", seed, checked);
      $finish;
    end else begin
      $display("FAIL track_load_tb seed=%0d: %0d errors in %0d loads", seed, errors, ROUNDS * 8);
      $fatal(1, "track_load_tb failed");
    end
  end

endmodule
