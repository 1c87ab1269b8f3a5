module store_saturation_tb #(
  parameter int LANES = 48
);

  localparam int GROUPS = LANES / 4;
  localparam int DWELLS = (2048 + LANES - 1) / LANES;
  localparam int COH = 2;
  localparam int NCOH = 3;
  localparam int SEG = 128;
  localparam int WINDOWS = 3;
  localparam int LIMIT = 8388607;
  localparam longint WATCHDOG = 600000;

  logic         clk;
  logic         rst_n;
  logic [5:0]   cfg_eshift;
  logic [15:0]  cfg_threshold;
  logic [3:0]   chain_valid;
  logic [191:0] chain_data;
  logic         tag_valid;
  logic         tag_half;
  logic [7:0]   tag_dwell;
  logic         tag_coh_first;
  logic         tag_coh_last;
  logic         tag_ncoh_first;
  logic         window_done;
  logic         acq_abort;
  logic         ps_req;
  logic [10:0]  ps_hyp;
  logic         ps_hi;
  logic         ps_done;
  logic [31:0]  ps_rdata;
  logic         result_valid;
  logic         result_pulse;
  logic [15:0]  peak_energy;
  logic [10:0]  peak_hyp;
  logic [11:0]  over_count;
  logic [31:0]  result_count;
  logic         search_busy;
  logic         finished_half;

  int unsigned seed;
  int          expect_offset;
  int          errors;
  int          model_i [2048];
  int          model_q [2048];
  int          model_n [2048];
  int          coherent_clamps;
  int          energy_clamps;
  int          noncoherent_clamps;

  partial_sum_store #(
    .LANES (LANES)
  ) dut (
    .clk            (clk),
    .scan_en        (1'b0),
    .rst_n          (rst_n),
    .cfg_eshift     (cfg_eshift),
    .cfg_threshold  (cfg_threshold),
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
    $display("FAIL store_saturation_tb: watchdog after %0d cycles", WATCHDOG);
    $fatal(1, "watchdog");
  end

  task automatic tick();
    @(posedge clk);
    #1;
  endtask

  function automatic logic [31:0] mix(input int unsigned a, input int unsigned b);
    logic [31:0] x;
    x = a * 32'h9E3779B1 + b * 32'h7F4A7C15;
    x = x ^ seed;
    x = x ^ (x >> 16);
    x = x * 32'h85EBCA6B;
    x = x ^ (x >> 13);
    x = x * 32'hC2B2AE35;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic int spread(input logic [31:0] x, input int span);
    return int'(x % (2 * span + 1)) - span;
  endfunction

  // hand-made sequences at the clamps, one hypothesis each, window 0 only
  // component 0 is I and 1 is Q, and seg numbers the segments of a dwell
  function automatic int crafted(input int h, input int seg, input int component);
    automatic int q = seg % COH;
    automatic int g = seg / COH;
    automatic int sign = component == 0 ? 1 : -1;
    case (h)
      0: return sign * (q == 0 ? LIMIT : 1);
      1: return sign * (q == 0 ? LIMIT - 7 : 7);
      2: return sign * LIMIT;
      3: return component == 0 && q == 0 ? (g == 0 ? 65535 : g == 1 ? 363 : 256) : 0;
      4: return component == 0 && q == 0 && g == 0 ? 65536 : 0;
      5: return q == 0 ? -LIMIT : 0;
      6: return q == 0 ? 8000000 : 0;
      7: return component == 0 && q == 0 && g < 2 ? 46341 : 0;
      8: return component == 0 ? (q == 0 ? -LIMIT : 8388000) : (q == 0 ? LIMIT : -5);
      default: return 0;
    endcase
  endfunction

  // dump of hypothesis h in segment seg of window w
  function automatic int dump_value(input int w, input int h, input int seg, input int component);
    automatic logic [31:0] x = mix(unsigned'(h + 4096 * w), unsigned'(seg * 2 + component));
    automatic int kind = int'(mix(unsigned'(h), unsigned'(w + 100)) % 6);
    if (w == 0 && h < 9) begin
      return crafted(h, seg, component);
    end
    case (kind)
      0: return spread(x, LIMIT);
      1: return LIMIT - int'(x % 2000);
      2: return -LIMIT + int'(x % 2000);
      3: return spread(x, 65536);
      4: return spread(x, 16384);
      default: return spread(x, 1024);
    endcase
  endfunction

  // update rules for one segment of hypothesis h
  function automatic int sat24(input longint value);
    if (value > LIMIT) begin
      coherent_clamps++;
      return LIMIT;
    end else if (value < -LIMIT) begin
      coherent_clamps++;
      return -LIMIT;
    end
    return int'(value);
  endfunction

  task automatic model_update(input int h, input int seg, input int d_i, input int d_q, input int eshift);
    automatic int q = seg % COH;
    automatic int g = seg / COH;
    automatic longint power;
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
      power = longint'(model_i[h]) * model_i[h] + longint'(model_q[h]) * model_q[h];
      energy = power >> eshift;
      if (energy > 65535) begin
        energy = 65535;
        energy_clamps++;
      end
      if (g == 0) begin
        model_n[h] = int'(energy);
      end else if (model_n[h] + energy > 65535) begin
        model_n[h] = 65535;
        noncoherent_clamps++;
      end else begin
        model_n[h] = model_n[h] + int'(energy);
      end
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
    if (!ps_done) begin
      $display("error: store read of h %0d never answered", h);
      errors++;
    end
    data = ps_rdata;
    tick();
  endtask

  task automatic run_window(input int w, input int eshift, input int threshold);
    automatic bit half = w % 2 == 0;
    automatic int wait_cycles = 0;
    automatic int best = -1;
    automatic int best_h = 0;
    automatic int over = 0;

    cfg_eshift = 6'(eshift);
    cfg_threshold = 16'(threshold);
    acq_abort = 1'b1;
    tick();
    acq_abort = 1'b0;
    repeat (8) tick();

    // bursts of every dwell, the last one followed by window_done
    for (int d = 0; d < DWELLS; d++) begin
      for (int seg = 0; seg < COH * NCOH; seg++) begin
        tag_valid = 1'b1;
        tag_half = half;
        tag_dwell = 8'(d);
        tag_coh_first = seg % COH == 0;
        tag_coh_last = seg % COH == COH - 1;
        tag_ncoh_first = seg / COH == 0;
        tick();
        tag_valid = 1'b0;
        window_done = d == DWELLS - 1 && seg == COH * NCOH - 1;
        tick();
        window_done = 1'b0;
        for (int j = 0; j < GROUPS; j++) begin
          chain_valid = 4'hF;
          for (int c = 0; c < 4; c++) begin
            automatic int h = d * LANES + 4 * j + c;
            automatic int d_i = dump_value(w, h, seg, 0);
            automatic int d_q = dump_value(w, h, seg, 1);
            chain_data[48*c +: 48] = {24'(d_q), 24'(d_i)};
            if (h < 2048) begin
              model_update(h, seg, d_i, d_q, eshift);
            end
          end
          tick();
          chain_valid = 4'h0;
          chain_data = {8{24'hA5A5A5}};
          tick();
        end
        repeat (SEG - 2 - 2 * GROUPS) tick();
      end
    end

    // search
    while (!result_pulse && wait_cycles < 5000) begin
      tick();
      wait_cycles++;
    end
    if (!result_pulse) begin
      $display("error: window %0d gave no result", w);
      errors++;
    end
    if (finished_half != half) begin
      $display("error: window %0d finished half %0d, written %0d", w, finished_half, half);
      errors++;
    end
    for (int h = 0; h < 2048; h++) begin
      if (model_n[h] > best) begin
        best = model_n[h];
        best_h = h;
      end
      over += model_n[h] > threshold;
    end
    if (peak_energy != 16'(best) || peak_hyp != 11'(best_h) || over_count != 12'(over)) begin
      $display("error: window %0d result energy %0d h %0d over %0d, expected %0d %0d %0d",
               w, peak_energy, peak_hyp, over_count, best, best_h, over);
      errors++;
    end
    repeat (4) tick();

    // every word of the finished half
    for (int h = 0; h < 2048; h++) begin
      automatic logic [31:0] low;
      automatic logic [31:0] high;
      automatic logic [63:0] expected;
      store_read(h, 1'b0, low);
      store_read(h, 1'b1, high);
      expected = {16'(model_n[h] + expect_offset), 24'(model_q[h]), 24'(model_i[h])};
      if ({high, low} !== expected) begin
        if (errors < 20) begin
          $display("error: window %0d h %0d word %h, expected %h", w, h, {high, low}, expected);
        end
        errors++;
      end
    end
  endtask

  // the clamps themselves, from the hand-made sequences of window 0
  task automatic check_crafted();
    automatic int want_i [9] = '{LIMIT, LIMIT, LIMIT, 256, 0, -LIMIT, 8000000, 0, -607};
    automatic int want_q [9] = '{-LIMIT, -LIMIT, -LIMIT, 0, 0, -LIMIT, 8000000, 0, LIMIT - 5};
    automatic int want_n [9] = '{65535, 65535, 65535, 65535, 65535, 65535, 65535, 65535, 65535};
    for (int h = 0; h < 9; h++) begin
      if (model_i[h] != want_i[h] || model_q[h] != want_q[h] || model_n[h] != want_n[h]) begin
        $display("error: hand-made case h %0d gives (%0d, %0d, %0d), derived (%0d, %0d, %0d)",
                 h, model_i[h], model_q[h], model_n[h], want_i[h], want_q[h], want_n[h]);
        errors++;
      end
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = $urandom();
    end
    if (!$value$plusargs("expect_offset=%d", expect_offset)) begin
      expect_offset = 0;
    end
    errors = 0;
    coherent_clamps = 0;
    energy_clamps = 0;
    noncoherent_clamps = 0;
    rst_n = 1'b0;
    cfg_eshift = '0;
    cfg_threshold = '0;
    chain_valid = '0;
    chain_data = '0;
    tag_valid = 1'b0;
    tag_half = 1'b0;
    tag_dwell = '0;
    tag_coh_first = 1'b0;
    tag_coh_last = 1'b0;
    tag_ncoh_first = 1'b0;
    window_done = 1'b0;
    acq_abort = 1'b0;
    ps_req = 1'b0;
    ps_hyp = '0;
    ps_hi = 1'b0;
    repeat (4) tick();
    rst_n = 1'b1;
    repeat (4) tick();

    run_window(0, 16, 40000);
    check_crafted();
    run_window(1, 30, 1000);
    run_window(2, 0, 65534);

    $display("store_saturation_tb: %0d coherent, %0d energy and %0d non-coherent clamps in the model",
             coherent_clamps, energy_clamps, noncoherent_clamps);
    if (coherent_clamps == 0 || energy_clamps == 0 || noncoherent_clamps == 0) begin
      $display("error: a clamp was never reached");
      errors++;
    end
    if (errors == 0) begin
      $display("PASS store_saturation_tb LANES=%0d seed=%0d: %0d windows, every word and result exact", LANES, seed, WINDOWS);
      $finish;
    end else begin
      $display("FAIL store_saturation_tb LANES=%0d seed=%0d: %0d errors", LANES, seed, errors);
      $fatal(1, "store_saturation_tb failed");
    end
  end

endmodule
