module lane_store_tb #(
  parameter int LANES = 96
);

  localparam int GROUPS = LANES / 4;
  localparam int DWELLS = (2048 + LANES - 1) / LANES;
  localparam int GAP = (LANES + 3 + 3) / 4 + 16;
  localparam int SEG = 128;
  localparam int COH = 2;
  localparam int NCOH = 2;
  localparam int SEGMENTS = COH * NCOH;
  localparam int DWELL_CYCLES = GAP + SEGMENTS * SEG;
  localparam int WINDOWS = 2;
  localparam int START = 20;
  localparam int S = START + 2;
  localparam int ESHIFT = 10;
  localparam int THRESHOLD = 4000;
  localparam logic [15:0] CODE_PHASE = 16'h1235;
  localparam logic [47:0] RATE = 48'h1_0040_0000;
  localparam int LAST_ADC = S + WINDOWS * DWELLS * DWELL_CYCLES + 64;
  localparam int VICTIMS = 64;
  localparam longint WATCHDOG = 200000;

  logic               clk;
  logic               rst_n;
  int                 cycle;

  logic               acq_start;
  logic               bus_valid;
  logic [63:0]        bus_data;
  logic [59:0]        chip_idx;
  logic [3:0]         chip_bits;
  logic               chip_hit;
  logic [3:0]         lane_replica;
  logic               lane_acc_run;
  logic               lane_seg_end;
  logic [GROUPS-1:0]  lane_group_en;
  logic [3:0]         chain_valid;
  logic [191:0]       chain_data;
  logic               tag_valid;
  logic               tag_half;
  logic [7:0]         tag_dwell;
  logic               tag_coh_first;
  logic               tag_coh_last;
  logic               tag_ncoh_first;
  logic               window_done;
  logic               acq_abort;
  logic               ps_req;
  logic [10:0]        ps_hyp;
  logic               ps_hi;
  logic               ps_done;
  logic [31:0]        ps_rdata;
  logic               result_valid;
  logic               result_pulse;
  logic [15:0]        peak_energy;
  logic [10:0]        peak_hyp;
  logic [11:0]        over_count;
  logic [31:0]        result_count;
  logic               search_busy;
  logic               finished_half;
  logic               acq_event;
  logic [15:0]        acq_event_phase;
  logic               fe_restart;
  logic [47:0]        ref_phase;
  logic [47:0]        rate_q;
  logic               running;
  logic [31:0]        start_cycle;

  int unsigned seed;
  int          expect_offset;
  int          errors;
  bit          code [32768];
  int          victim_hyp [VICTIMS];
  int          victim_sign [VICTIMS];
  int          sample_i [LAST_ADC][4];
  int          sample_q [LAST_ADC][4];
  bit          sample_ok [LAST_ADC];

  int          model_i [2048];
  int          model_q [2048];
  int          model_n [2048];
  int          writes [2048];
  int          complete [WINDOWS];
  int          snapshot_n [WINDOWS][2048];
  int          window_half [WINDOWS];
  bit          half_known [WINDOWS];
  int          checked_writes;
  int          tags_seen;
  int          results_seen;
  int          words_seen [4];
  int          discarded;
  int          burst_dwell;

  acq_control #(
    .LANES (LANES)
  ) u_acq (
    .clk             (clk),
    .scan_en         (1'b0),
    .rst_n           (rst_n),
    .acq_start       (acq_start),
    .acq_stop        (1'b0),
    .cfg_acq_code    (1'b0),
    .cfg_rate        (RATE),
    .cfg_code_phase  (CODE_PHASE),
    .cfg_seg         (16'(SEG)),
    .cfg_coh         (8'(COH)),
    .cfg_ncoh        (8'(NCOH)),
    .cfg_windows     (16'(WINDOWS)),
    .cycle_count     (cycle),
    .search_busy     (search_busy),
    .result_pulse    (result_pulse),
    .peak_hyp        (peak_hyp),
    .acq_event       (acq_event),
    .acq_event_phase (acq_event_phase),
    .fe_restart      (fe_restart),
    .chip_idx        (chip_idx),
    .chip_bits       (chip_bits),
    .chip_hit        (chip_hit),
    .code_write      (1'b0),
    .lane_replica    (lane_replica),
    .lane_acc_run    (lane_acc_run),
    .lane_seg_end    (lane_seg_end),
    .lane_group_en   (lane_group_en),
    .tag_valid       (tag_valid),
    .tag_half        (tag_half),
    .tag_dwell       (tag_dwell),
    .tag_coh_first   (tag_coh_first),
    .tag_coh_last    (tag_coh_last),
    .tag_ncoh_first  (tag_ncoh_first),
    .window_done     (window_done),
    .acq_abort       (acq_abort),
    .ref_phase       (ref_phase),
    .rate_q          (rate_q),
    .running         (running),
    .start_cycle     (start_cycle)
  );

  lane_array #(
    .LANES (LANES)
  ) u_lanes (
    .clk         (clk),
    .rst_n       ({2{rst_n}}),
    .scan_en     (1'b0),
    .bus_valid   (bus_valid),
    .bus_data    (bus_data),
    .replica     (lane_replica),
    .acc_run     (lane_acc_run),
    .seg_end     (lane_seg_end),
    .group_en    (lane_group_en),
    .chain_valid (chain_valid),
    .chain_data  (chain_data)
  );

  partial_sum_store #(
    .LANES (LANES)
  ) u_store (
    .clk            (clk),
    .scan_en        (1'b0),
    .rst_n          (rst_n),
    .cfg_eshift     (6'(ESHIFT)),
    .cfg_threshold  (16'(THRESHOLD)),
    .chain_valid    (chain_valid),
    .chain_data     (chain_data),
    .tag_valid      (tag_valid),
    .tag_half       (tag_half),
    .tag_dwell      (tag_dwell),
    .tag_coh_first  (tag_coh_first),
    .tag_coh_last   (tag_coh_last),
    .tag_ncoh_first (tag_ncoh_first),
    .window_done    (window_done),
    .acq_abort      (acq_abort),
    .ps_req         (ps_req),
    .ps_hyp         (ps_hyp),
    .ps_hi          (ps_hi),
    .ps_done        (ps_done),
    .ps_rdata       (ps_rdata),
    .result_valid   (result_valid),
    .result_pulse   (result_pulse),
    .peak_energy    (peak_energy),
    .peak_hyp       (peak_hyp),
    .over_count     (over_count),
    .result_count   (result_count),
    .search_busy    (search_busy),
    .finished_half  (finished_half)
  );

  initial begin
    clk = 1'b0;
    forever #4 clk = ~clk;
  end

  initial begin
    #(WATCHDOG * 8);
    $display("FAIL lane_store_tb: watchdog after %0d cycles", WATCHDOG);
    $fatal(1, "watchdog");
  end

  // reference phase and victim code
  function automatic logic [47:0] reference(input longint m);
    return 48'((longint'(CODE_PHASE) << 32) + (m - 4 * S) * longint'(RATE));
  endfunction

  function automatic int chip_sign(input logic [47:0] phase);
    return code[phase[47:33]] ? -1 : 1;
  endfunction

  function automatic logic [31:0] mix(input int unsigned a, input int unsigned b);
    logic [31:0] x;
    x = a * 32'h9E3779B1 + b * 32'h7F4A7C15;
    x = x ^ seed;
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    return x;
  endfunction

  // code reader: chips one cycle after the indices, always held
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      chip_bits <= '0;
      chip_hit <= 1'b0;
    end else begin
      for (int k = 0; k < 4; k++) begin
        chip_bits[k] <= code[chip_idx[15*k +: 15]];
      end
      chip_hit <= 1'b1;
    end
  end

  // start command and the bus word of ADC cycle a in cycle a+4
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
      acq_start <= 1'b0;
      bus_valid <= 1'b0;
      bus_data <= '0;
    end else begin
      automatic int a = cycle + 1 - 4;
      cycle <= cycle + 1;
      acq_start <= cycle + 1 == START;
      if (a >= 0 && a < LAST_ADC) begin
        bus_valid <= sample_ok[a];
        for (int k = 0; k < 4; k++) begin
          bus_data[16*k +: 8] <= 8'(sample_i[a][k]);
          bus_data[16*k+8 +: 8] <= 8'(sample_q[a][k]);
        end
      end else begin
        bus_valid <= 1'b0;
        bus_data <= '0;
      end
    end
  end

  // expected dump of hypothesis h in segment seg of window w
  function automatic void expected_dump(input int w, input int h, input int seg, output int sum_i, output int sum_q);
    automatic int d = h / LANES;
    automatic int l = h % LANES;
    automatic int first = S + (w * DWELLS + d) * DWELL_CYCLES + GAP + seg * SEG;
    sum_i = 0;
    sum_q = 0;
    for (int a = first; a < first + SEG; a++) begin
      if (sample_ok[a]) begin
        for (int k = 0; k < 4; k++) begin
          automatic int r = chip_sign(reference(4 * a + k - l) - (48'(d * LANES) << 32));
          sum_i += r * sample_i[a][k];
          sum_q += r * sample_q[a][k];
        end
      end
    end
  endfunction

  function automatic int sat24(input longint value);
    return value > 8388607 ? 8388607 : value < -8388607 ? -8388607 : int'(value);
  endfunction

  task automatic model_update(input int h, input int seg, input int d_i, input int d_q);
    automatic int q = seg % COH;
    automatic int g = seg / COH;
    automatic longint energy;
    if (q == 0) begin
      model_i[h] = d_i;
      model_q[h] = d_q;
      if (g == 0) begin
        model_n[h] = 0;
      end
    end else begin
      model_i[h] = sat24(longint'(model_i[h]) + d_i);
      model_q[h] = sat24(longint'(model_q[h]) + d_q);
    end
    if (q == COH - 1) begin
      energy = (longint'(model_i[h]) * model_i[h] + longint'(model_q[h]) * model_q[h]) >> ESHIFT;
      energy = energy > 65535 ? 65535 : energy;
      model_n[h] = g == 0 ? int'(energy) : model_n[h] + energy > 65535 ? 65535 : model_n[h] + int'(energy);
    end
  endtask

  // every store write against the update rules
  for (genvar b = 0; b < 4; b++) begin : watch
    always @(posedge clk) begin
      if (rst_n && u_store.bank[b].u_store_bank.write_enable) begin
        automatic int h = 4 * int'(u_store.bank[b].u_store_bank.write_address) + b;
        automatic int w = writes[h] / SEGMENTS;
        automatic int seg = writes[h] % SEGMENTS;
        automatic int d_i;
        automatic int d_q;
        automatic logic [63:0] expected;
        if (w >= WINDOWS) begin
          $display("error: extra write of h %0d in cycle %0d", h, cycle);
          errors++;
        end else begin
          expected_dump(w, h, seg, d_i, d_q);
          model_update(h, seg, d_i, d_q);
          expected = {16'(model_n[h]), 24'(model_q[h]), 24'(model_i[h])};
          if (u_store.bank[b].u_store_bank.write_data !== expected) begin
            if (errors < 20) begin
              $display("error: window %0d h %0d segment %0d wrote %h, expected %h", w, h, seg,
                       u_store.bank[b].u_store_bank.write_data, expected);
            end
            errors++;
          end
          if (!half_known[w]) begin
            window_half[w] = u_store.burst_half;
            half_known[w] = 1'b1;
          end else if (u_store.burst_half != window_half[w]) begin
            $display("error: window %0d h %0d written to half %0d", w, h, u_store.burst_half);
            errors++;
          end
          checked_writes++;
          if (seg == SEGMENTS - 1) begin
            snapshot_n[w][h] = model_n[h];
            complete[w]++;
          end
        end
        writes[h]++;
      end
    end
  end

  // tag schedule and chain word count
  always @(posedge clk) begin
    if (rst_n && tag_valid) begin
      automatic int w = tags_seen / (DWELLS * SEGMENTS);
      automatic int d = tags_seen / SEGMENTS % DWELLS;
      automatic int seg = tags_seen % SEGMENTS;
      automatic int due = S + (w * DWELLS + d) * DWELL_CYCLES + GAP + (seg + 1) * SEG - 1 + 4;
      if (cycle != due || tag_dwell != 8'(d) || tag_coh_first != (seg % COH == 0) || tag_coh_last != (seg % COH == COH - 1)
          || tag_ncoh_first != (seg / COH == 0)) begin
        $display("error: tag %0d in cycle %0d (due %0d) dwell %0d flags %b%b%b", tags_seen, cycle, due, tag_dwell,
                 tag_coh_first, tag_coh_last, tag_ncoh_first);
        errors++;
      end
      for (int c = 0; c < 4; c++) begin
        if (tags_seen > 0 && words_seen[c] != GROUPS) begin
          $display("error: chain %0d gave %0d words in burst %0d", c, words_seen[c], tags_seen - 1);
          errors++;
        end
        words_seen[c] = 0;
      end
      burst_dwell = d;
      tags_seen++;
    end
    if (rst_n) begin
      for (int c = 0; c < 4; c++) begin
        if (chain_valid[c]) begin
          discarded += burst_dwell * LANES + 4 * words_seen[c] + c > 2047;
          words_seen[c]++;
        end
      end
    end
  end

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  task automatic check_result(input int w);
    automatic int best = -1;
    automatic int best_h = 0;
    automatic int over = 0;
    automatic longint victim_sum = 0;
    automatic longint other_sum = 0;
    automatic int other_count = 0;
    if (complete[w] != 2048) begin
      $display("error: window %0d completed %0d hypotheses before its result", w, complete[w]);
      errors++;
    end
    for (int h = 0; h < 2048; h++) begin
      if (snapshot_n[w][h] > best) begin
        best = snapshot_n[w][h];
        best_h = h;
      end
      over += snapshot_n[w][h] > THRESHOLD;
      if (h < 32 || h >= 2016) begin
        victim_sum += snapshot_n[w][h];
      end else if (h >= 40 && h < 2008) begin
        other_sum += snapshot_n[w][h];
        other_count++;
      end
    end
    $display("window %0d: peak %0d at h %0d, %0d over threshold, mean energy %0d on the victims and %0d elsewhere",
             w, peak_energy, peak_hyp, over_count, victim_sum / VICTIMS, other_sum / other_count);
    if (peak_energy != 16'(best) || peak_hyp != 11'(best_h) || over_count != 12'(over)) begin
      $display("error: window %0d result, expected peak %0d at h %0d, %0d over", w, best, best_h, over);
      errors++;
    end
    if (victim_sum / VICTIMS <= 4 * other_sum / other_count || (best_h >= 32 && best_h < 2016)) begin
      $display("error: window %0d the victims at h 0 to 31 and 2016 to 2047 do not stand out", w);
      errors++;
    end
  endtask

  task automatic store_read(input int h, input bit upper, output logic [31:0] data);
    automatic int wait_cycles = 0;
    ps_req = 1'b1;
    ps_hyp = 11'(h);
    ps_hi = upper;
    tick();
    ps_req = 1'b0;
    while (!ps_done && wait_cycles < 2000) begin
      tick();
      wait_cycles++;
    end
    data = ps_rdata;
    tick();
  endtask

  initial begin
    automatic int wait_cycles = 0;
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = $urandom();
    end
    if (!$value$plusargs("expect_offset=%d", expect_offset)) begin
      expect_offset = 0;
    end
    errors = 0;
    checked_writes = 0;
    tags_seen = 0;
    results_seen = 0;
    discarded = 0;
    burst_dwell = 0;
    ps_req = 1'b0;
    ps_hyp = '0;
    ps_hi = 1'b0;
    for (int c = 0; c < 4; c++) begin
      words_seen[c] = 0;
    end
    for (int h = 0; h < 2048; h++) begin
      writes[h] = 0;
    end
    for (int w = 0; w < WINDOWS; w++) begin
      complete[w] = 0;
      half_known[w] = 1'b0;
    end

    // code, victims at h 0 to 31 and 2016 to 2047, and the rotated samples
    for (int i = 0; i < 32768; i++) begin
      code[i] = mix(unsigned'(i), 32'd1)[9];
    end
    for (int v = 0; v < VICTIMS; v++) begin
      victim_hyp[v] = v < 32 ? v : 2016 + v - 32;
      victim_sign[v] = mix(unsigned'(v), 32'd2)[4] ? -1 : 1;
    end
    for (int a = 0; a < LAST_ADC; a++) begin
      sample_ok[a] = mix(unsigned'(a), 32'd3) % 16 != 0;
      for (int k = 0; k < 4; k++) begin
        automatic int sum_i = int'(mix(unsigned'(4 * a + k), 32'd4) % 17) - 8;
        automatic int sum_q = int'(mix(unsigned'(4 * a + k), 32'd5) % 17) - 8;
        for (int v = 0; v < VICTIMS; v++) begin
          automatic int c = chip_sign(reference(4 * a + k) - (48'(victim_hyp[v]) << 32));
          sum_i += c;
          sum_q += victim_sign[v] * c;
        end
        sample_i[a][k] = sum_i;
        sample_q[a][k] = sum_q;
      end
    end

    rst_n = 1'b0;
    repeat (4) tick();
    rst_n = 1'b1;

    // two windows, each result checked against the model as it stood at the window end
    while (results_seen < WINDOWS && wait_cycles < WATCHDOG) begin
      tick();
      wait_cycles++;
      if (cycle == START + 2 && start_cycle != 32'(S)) begin
        $display("error: start cycle %0d, expected %0d", start_cycle, S);
        errors++;
      end
      if (result_pulse) begin
        check_result(results_seen);
        results_seen++;
      end
    end
    repeat (8) tick();
    if (running) begin
      $display("error: acquisition still running after %0d windows", WINDOWS);
      errors++;
    end
    if (window_half[0] == window_half[1] || finished_half != window_half[1]) begin
      $display("error: halves %0d and %0d written, %0d finished", window_half[0], window_half[1], finished_half);
      errors++;
    end

    // the finished half word by word
    for (int h = 0; h < 2048; h++) begin
      automatic logic [31:0] low;
      automatic logic [31:0] high;
      automatic logic [63:0] expected;
      store_read(h, 1'b0, low);
      store_read(h, 1'b1, high);
      expected = {16'(model_n[h] + expect_offset), 24'(model_q[h]), 24'(model_i[h])};
      if ({high, low} !== expected) begin
        if (errors < 20) begin
          $display("error: store word of h %0d is %h, expected %h", h, {high, low}, expected);
        end
        errors++;
      end
    end

    for (int h = 0; h < 2048; h++) begin
      if (writes[h] != WINDOWS * SEGMENTS) begin
        if (errors < 20) begin
          $display("error: h %0d written %0d times, expected %0d", h, writes[h], WINDOWS * SEGMENTS);
        end
        errors++;
      end
    end
    if (discarded != WINDOWS * SEGMENTS * (DWELLS * LANES - 2048)) begin
      $display("error: %0d chain words above h 2047, expected %0d", discarded, WINDOWS * SEGMENTS * (DWELLS * LANES - 2048));
      errors++;
    end

    if (errors == 0) begin
      $display("PASS lane_store_tb LANES=%0d seed=%0d: %0d writes exact, %0d dumps above h 2047 discarded, every word read back",
               LANES, seed, checked_writes, discarded);
      $finish;
    end else begin
      $display("FAIL lane_store_tb LANES=%0d seed=%0d: %0d errors", LANES, seed, errors);
      $fatal(1, "lane_store_tb failed");
    end
  end

endmodule
