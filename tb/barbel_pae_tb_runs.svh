  // sustained acquisition, tracking and aggressor together

  task automatic run_workload();
    acq_model model;
    agg_model agg;
    logic [31:0] freq;
    logic [47:0] agg_offset;
    logic [31:0] value;
    int bad_words;
    bit dwell_ok[];
    longint agg_response;
    longint dac_first;
    longint dac_last;
    longint matched;
    longint switches[$];
    amp_change_t no_changes[$];
    longint checked_first;
    longint checked_last;
    longint valid_cycles;
    bit all_dwells;
    int victim;

    load_code(0, barbel_code::lfsr(32'h1ACE, 14));
    load_code(2, barbel_code::lfsr(32'h0B0E, 1));

    model = new(lanes);
    model.code = codes[0];
    model.seg = 128;
    model.coh = 2;
    model.ncoh = 2;
    model.eshift = 18;
    model.threshold = 5000;
    model.code_phase = 16'h2345;
    model.rate = phase_t'(NOMINAL_RATE + 64'h0100_0000);
    freq = 32'h0123_4567;
    victim = (5 * lanes + 17 < HYPOTHESES) ? 5 * lanes + 17 : HYPOTHESES - 1;
    victim_hyp = '{victim, 1999};
    victim_amp_i = '{36, 0};
    victim_amp_q = '{-20, 25};
    noise_amp = 8;
    configure_acquisition(model, freq, 2, ctrl_word(1'b0, 1'b0, 1'b0, 1'b0, 1'b1));

    reg_write(REG_TRACK_HYP, 32'(victim));
    reg_write(REG_TINT, 32'd256);
    reg_write(REG_LOCK_THRESHOLD, 32'd0);
    agg_offset = -48'sh0000_1234_5678;
    reg_write(REG_AGG_OFFSET_LO, agg_offset[31:0]);
    reg_write(REG_AGG_OFFSET_HI, {16'h0, agg_offset[47:32]});
    reg_write(REG_AGG_CODE_PHASE, 32'h4321);
    reg_write(REG_AGG_FREQ, 32'h0321_0000);
    reg_write(REG_AGG_AMPLITUDE, 32'h90);

    adc_mode = ADC_SIGNAL;
    start_acquisition(model, freq);
    command(CMD_TRACK_START);
    command(CMD_AGG_START);
    agg_response = last_response_edge;
    figure("workload_from_ns", time_of_edge(model.start));

    wait_result(1, 3 * model.window_length());
    model.run_window(0, adc_log, fe);
    check_results(model, 1);
    wait_result(2, 3 * model.window_length());
    figure("workload_to_ns", time_of_edge(cycle));
    model.run_window(1, adc_log, fe);
    check_results(model, 2);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0) fail("acquisition still running after ACQ_WINDOWS windows");
    if (value[2] !== 1'b1) fail("STATUS.result_valid low after two results");
    if (value[3] !== 1'b1 || value[5] !== 1'b1) fail($sformatf("tracking or aggressor not running, STATUS %h", value));
    check_store(model, 0, HYPOTHESES, bad_words, dwell_ok);
    reg_read(REG_RESULT_COUNT, value);
    if (value !== 32'd2) fail($sformatf("RESULT_COUNT changed to %0d while the store was read", value));

    // samples proven consumed: the segments of every dwell of window 1 line up with their ADC cycles
    all_dwells = 1'b1;
    foreach (dwell_ok[d]) all_dwells &= dwell_ok[d];
    checked_first = model.segment_start(1, 0, 0);
    checked_last = model.segment_start(1, dwells - 1, model.coh * model.ncoh) - 1;
    valid_cycles = 0;
    if (all_dwells) begin
      for (longint c = checked_first; c <= checked_last; c++) valid_cycles += adc_log.valid_at(c);
    end
    figure("samples_in_per_cycle", 4.0 * real'(valid_cycles) / real'(checked_last - checked_first + 1));
    figure("samples_summed_per_cycle", all_dwells ?
           4.0 * real'(dwells) * real'(model.coh * model.ncoh * model.seg) / real'(model.window_length()) : 0.0);

    dac_first = first_valid_edge(agg_response - 8, agg_response + 64);
    dac_last = cycle - 1;
    if (dac_first < 0) begin
      fail("no DAC output after AGG_START");
      figure("samples_out_per_cycle", 0.0);
      return;
    end
    agg = new();
    agg.start(codes[2], phase_t'({16'h4321, 32'h0}), agg_model::open_loop_rate(model.rate, agg_offset),
              32'h0321_0000, 8'h90);
    check_dac_open(agg, dac_first, dac_last, no_changes, matched, switches);
    note($sformatf("DAC: %0d samples of %0d cycles match the model", matched, dac_last - dac_first + 1));
    figure("samples_out_per_cycle", real'(matched) / real'(dac_last - dac_first + 1));
    if (evt_words < 2) fail($sformatf("only %0d event words with evt_enable set", evt_words));
    note($sformatf("%0d event words sent", evt_words));
  endtask

  // victims at chosen hypotheses, window results and every store word

  task automatic run_acquire();
    acq_model model;
    logic [31:0] value;
    int bad_words;
    bit dwell_ok[];
    int next_dwell_over;
    logic [31:0] low;
    logic [31:0] high;

    load_code(0, barbel_code::lfsr(32'h2B17, 7));
    model = new(lanes);
    model.code = codes[0];
    model.seg = 128;
    model.coh = 1;
    model.ncoh = 2;
    model.eshift = 14;
    model.threshold = 6000;
    model.code_phase = 16'h0457;
    model.rate = phase_t'(NOMINAL_RATE);
    victim_hyp = '{0, 29, lanes - 1, 2020, HYPOTHESES - 1};
    victim_amp_i = '{24, 0, -20, 17, 26};
    victim_amp_q = '{0, 24, 13, -17, 5};
    noise_amp = 6;
    configure_acquisition(model, 32'h00A0_0000, 1, ctrl_word(1'b0, 1'b0, 1'b0, 1'b0, 1'b0));
    adc_mode = ADC_SIGNAL;
    start_acquisition(model, 32'h00A0_0000);
    wait_result(1, 3 * model.window_length());
    model.run_window(0, adc_log, fe);
    check_results(model, 1);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0 || value[1] !== 1'b0 || value[2] !== 1'b1)
      fail($sformatf("STATUS %h after one window", value));
    foreach (victim_hyp[v]) begin
      if (model.store_n[victim_hyp[v]] <= model.threshold)
        fail($sformatf("model energy %0d at victim h=%0d is not over the threshold", model.store_n[victim_hyp[v]],
                       victim_hyp[v]));
    end

    // no ghost of the victim on the last lane of dwell 0 in dwell 1
    next_dwell_over = 0;
    for (int h = lanes; h < 2 * lanes && h < HYPOTHESES; h++) begin
      if (model.store_n[h] > model.threshold) next_dwell_over++;
    end
    if (next_dwell_over != 0) fail($sformatf("model has %0d hypotheses of dwell 1 over the threshold", next_dwell_over));
    check_store(model, 0, HYPOTHESES, bad_words, dwell_ok);
    if (!dwell_ok[1]) fail("dwell 1 after the victim on the last lane of dwell 0 differs from the model");

    // a window cut short by ACQ_STOP gives no result and leaves the finished half alone
    reg_write(REG_ACQ_WINDOWS, 32'd0);
    adc_mode = ADC_ZERO;
    command(CMD_ACQ_START);
    wait_cycles(model.window_length() / 2);
    command(CMD_ACQ_STOP);
    wait_cycles(16);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0) fail("acquisition still running after ACQ_STOP");
    wait_cycles(model.window_length());
    reg_read(REG_RESULT_COUNT, value);
    if (value !== 32'd1) fail($sformatf("RESULT_COUNT %0d after a stopped window", value));
    for (int h = 0; h < HYPOTHESES; h += 67) begin
      reg_read(STORE_BASE + 16'(8 * h), low);
      reg_read(STORE_BASE + 16'(8 * h + 4), high);
      if ({high, low} !== model.store_word(h)) fail($sformatf("store h=%0d changed after a stopped window", h));
    end

    reset_while_sending();
  endtask

  // rst_n while the queued result event is on the port: evt_valid falls and the queue is emptied
  task automatic reset_while_sending();
    logic [31:0] value;
    longint begun;
    longint words_before;
    words_before = evt_words;
    reg_write(REG_CTRL, ctrl_word(1'b0, 1'b0, 1'b0, 1'b0, 1'b1));
    begun = cycle;
    while (evt_valid !== 1'b1 && cycle - begun < 200) @(negedge clk_core);
    if (evt_valid !== 1'b1) begin
      fail("no queued event word after evt_enable is set");
      return;
    end

    rst_n = 1'b0;
    repeat (12) @(negedge clk_core);
    rst_n = 1'b1;
    wait_until(16);
    reg_read(REG_CTRL, value);
    if (value !== ctrl_word(1'b0, 1'b0, 1'b0, 1'b0, 1'b1)) fail($sformatf("CTRL %h after rst_n alone", value));
    reg_read(REG_STATUS, value);
    if (value !== 32'h0) fail($sformatf("STATUS %h after rst_n alone", value));
    wait_cycles(64);
    if (evt_words != words_before + 1)
      fail($sformatf("%0d event words sent around rst_n, expected the one on the port", evt_words - words_before));
  endtask

  // full scale at settings past every saturation bound

  task automatic saturate_window(input int seg, input int coh, input int ncoh, input int eshift, input int victim,
                                 input logic [31:0] count, input phase_t rate, output acq_model model);
    int bad_words;
    bit dwell_ok[];
    model = new(lanes);
    model.code = codes[0];
    model.seg = seg;
    model.coh = coh;
    model.ncoh = ncoh;
    model.eshift = eshift;
    model.threshold = 16'h8000;
    model.code_phase = 16'h0000;
    model.rate = rate;
    configure_acquisition(model, 32'h0, 1, ctrl_word(1'b0, 1'b0, 1'b0, 1'b0, 1'b0));
    adc_mode = ADC_SIGNAL;
    start_acquisition(model, 32'h0);
    wait_result(count, model.window_length() + 20000);
    adc_mode = ADC_ZERO;
    model.run_window(0, adc_log, fe);
    note($sformatf("model clamps: lane %0d, store coherent %0d, energy %0d, non-coherent %0d", model.lane_clamps,
                   model.coherent_clamps, model.energy_clamps, model.noncoherent_clamps));
    check_results(model, count);
    check_store(model, 0, HYPOTHESES, bad_words, dwell_ok);
  endtask

  task automatic run_saturate();
    acq_model model;
    int victim;

    load_code(0, barbel_code::lfsr(32'h3C5A, 14));
    victim = (7 * lanes + 3 < HYPOTHESES) ? 7 * lanes + 3 : HYPOTHESES - 2;
    // +-127 on I and -+127 on Q rotate to +-126 each, so the lane adds 504 a cycle and clips after 16,645 cycles
    victim_hyp = '{victim};
    victim_amp_i = '{127};
    victim_amp_q = '{-127};
    uniform_victim = 1'b1;
    noise_amp = 0;

    // lane and store coherent sums, energy clamp
    saturate_window(16660, 2, 1, 28, victim, 1, phase_t'(NOMINAL_RATE), model);
    if (model.lane_clamps == 0 || model.coherent_clamps == 0 || model.energy_clamps == 0)
      fail("the long window does not saturate the lane, the store coherent sum and the energy");
    if (model.store_i[victim] != SUM24_LIMIT || model.store_q[victim] != -SUM24_LIMIT || model.store_n[victim] != 16'hFFFF)
      fail("model victim word is not at full scale");

    // non-coherent sum of two clamped energies
    saturate_window(128, 1, 2, 16, victim, 2, phase_t'(NOMINAL_RATE), model);
    if (model.noncoherent_clamps == 0) fail("the short window does not saturate the non-coherent sum");

    // At rate 0 the input and every dwell's replica are constant, so every lane of a dwell clips with the sign
    // of that dwell's chip. The code gives both signs over the dwells, which drives each lane's clamps both ways.
    saturate_window(16660, 1, 1, 28, victim, 3, phase_t'(0), model);
    lane_clamps_both_ways(model);
  endtask

  task automatic lane_clamps_both_ways(input acq_model model);
    int missing;
    bit low_i;
    bit high_i;
    bit low_q;
    bit high_q;
    missing = 0;
    for (int l = 0; l < lanes; l++) begin
      low_i = 1'b0;
      high_i = 1'b0;
      low_q = 1'b0;
      high_q = 1'b0;
      for (int h = l; h < HYPOTHESES; h += lanes) begin
        low_i |= model.store_i[h] == -SUM24_LIMIT;
        high_i |= model.store_i[h] == SUM24_LIMIT;
        low_q |= model.store_q[h] == -SUM24_LIMIT;
        high_q |= model.store_q[h] == SUM24_LIMIT;
      end
      if (!(low_i && high_i && low_q && high_q)) missing++;
    end
    if (missing != 0) fail($sformatf("%0d lanes do not clip both ways on I and Q in the model", missing));
  endtask

  // hand-off from acquisition and the code loop latency at the DAC

  typedef struct {
    int phase;
    int latency;
    int offset;
    int mismatches;
  } loop_fit_t;

  // four bursts at ADC cycles b, b+1, b+4 and b+5 with b mod 8 = 0: integrations of 8 cycles that start at
  // a0 mod 8 = 1 or 5 group them differently from each other and from any other boundary
  localparam int BURSTS = 4;
  localparam int BURST_OFFSET[BURSTS] = '{0, 1, 4, 5};
  localparam bit BURST_LATE[BURSTS] = '{1'b0, 1'b1, 1'b0, 1'b1};
  localparam int BURST_I[BURSTS] = '{100, 90, 0, 70};
  localparam int BURST_Q[BURSTS] = '{0, 40, 100, -50};
  localparam int TRACK_TINT = 8;

  function automatic phase_t track_phase(acq_model model, int hyp, longint position);
    return model.reference(position) - (phase_t'(hyp) << 32);
  endfunction

  function automatic int replica_sign(acq_model model, int hyp, longint position, bit late);
    phase_t t;
    t = track_phase(model, hyp, position);
    return model.code.sign_at(late ? t - (phase_t'(1) << 32) : t + (phase_t'(1) << 32));
  endfunction

  // early, prompt and late sums of the bursts inside ADC cycles first .. last, for hypothesis hyp
  function automatic void burst_sums(acq_model model, int hyp, adc_record bursts, frontend_model plain_fe,
                                     longint first_burst, longint first, longint last, inout longint sums[6]);
    for (int k = 0; k < BURSTS; k++) begin
      longint at;
      at = first_burst + BURST_OFFSET[k];
      if (at >= first && at <= last)
        track_model::cycle_sums(bursts, plain_fe, model.code, k, track_phase(model, hyp, 4 * at), model.rate, sums);
    end
  endfunction

  // first ADC cycle of the integration before the bursts, for a0 mod 8 = 1 + 4 * phase
  function automatic longint first_integration(longint first_burst, int phase);
    longint a0;
    a0 = first_burst - 40;
    return a0 - (a0 % TRACK_TINT) + 1 + 4 * phase;
  endfunction

  // discriminators of the integrations around the bursts
  function automatic void burst_discs(acq_model model, int hyp, adc_record bursts, frontend_model plain_fe,
                                      longint first_burst, int phase, int dshift, output longint discs[$],
                                      output longint ends[$]);
    track_model loop;
    loop = new();
    loop.dshift = dshift;
    discs.delete();
    ends.delete();
    for (longint a0 = first_integration(first_burst, phase); a0 < first_burst + 80; a0 += TRACK_TINT) begin
      longint sums[6];
      foreach (sums[i]) sums[i] = 0;
      burst_sums(model, hyp, bursts, plain_fe, first_burst, a0, a0 + TRACK_TINT - 1, sums);
      discs.push_back(loop.discriminator(sums[0], sums[1], sums[4], sums[5]));
      ends.push_back(a0 + TRACK_TINT + 5);
    end
  endfunction

  task automatic run_track();
    acq_model model;
    barbel_code alternate;
    adc_record bursts;
    frontend_model plain_fe;
    logic [31:0] value;
    int victim;
    int decoy;
    longint first_burst;
    longint discs[$];
    longint decoy_discs[$];
    longint ends[$];
    longint disc_max;
    int k1;
    int k2;
    longint agg_response;
    longint dac_first;
    longint dac_last;
    int start_half;
    int start_matches;
    phase_t start_expected;
    loop_fit_t fits[$];
    loop_fit_t best;
    phase_t final_rate;
    int latency;
    longint end_edge;
    longint visible_edge;

    load_code(0, barbel_code::lfsr(32'h0321, 4));
    alternate = barbel_code::alternating();
    load_code(2, alternate);

    // acquisition that finds the victim
    model = new(lanes);
    model.code = codes[0];
    model.seg = 128;
    model.coh = 1;
    model.ncoh = 1;
    model.eshift = 14;
    model.threshold = 16'hFFFF;
    model.code_phase = 16'h0100;
    model.rate = phase_t'(NOMINAL_RATE);
    victim = (3 * lanes + 45) % HYPOTHESES;
    decoy = (victim + 5) % HYPOTHESES;
    victim_hyp = '{victim};
    victim_amp_i = '{30};
    victim_amp_q = '{0};
    noise_amp = 3;
    configure_acquisition(model, 32'h0, 1, ctrl_word(1'b0, 1'b0, 1'b0, 1'b1, 1'b0));
    adc_mode = ADC_SIGNAL;
    start_acquisition(model, 32'h0);
    wait_result(1, 3 * model.window_length());
    adc_mode = ADC_ZERO;
    model.run_window(0, adc_log, fe);
    check_results(model, 1);
    if (model.peak_hyp != victim) fail($sformatf("model peak at h=%0d, victim at %0d", model.peak_hyp, victim));

    // bursts matched to the early or the late replica where the two differ
    plain_fe = new();
    first_burst = cycle + 400;
    first_burst = first_burst - first_burst % TRACK_TINT;
    forever begin
      bit usable;
      usable = 1'b1;
      for (int k = 0; k < BURSTS; k++) begin
        int agree;
        agree = 0;
        for (int j = 0; j < 4; j++) begin
          longint m;
          m = 4 * (first_burst + BURST_OFFSET[k]) + j;
          agree += replica_sign(model, victim, m, 1'b0) * replica_sign(model, victim, m, 1'b1);
        end
        if (agree > 0) usable = 1'b0;
      end
      if (usable) break;
      first_burst += TRACK_TINT;
    end
    bursts = new();
    for (int k = 0; k < BURSTS; k++) begin
      logic [63:0] word;
      for (int j = 0; j < 4; j++) begin
        int sign;
        sign = replica_sign(model, victim, 4 * (first_burst + BURST_OFFSET[k]) + j, BURST_LATE[k]);
        word[16 * j +: 8] = 8'(sign * BURST_I[k]);
        word[16 * j + 8 +: 8] = 8'(sign * BURST_Q[k]);
      end
      bursts.push(1'b1, word);
    end

    // loop gains that make each update move the aggressor by about half a chip a sample
    disc_max = 1;
    for (int phase = 0; phase < 2; phase++) begin
      burst_discs(model, victim, bursts, plain_fe, first_burst, phase, 0, discs, ends);
      burst_discs(model, decoy, bursts, plain_fe, first_burst, phase, 0, decoy_discs, ends);
      begin
        bit same;
        same = discs.size() == decoy_discs.size();
        foreach (discs[i]) if (same && discs[i] != decoy_discs[i]) same = 1'b0;
        if (same) fail("the bursts do not tell PEAK_HYP from TRACK_HYP.hyp");
      end
      foreach (discs[i]) if ((discs[i] < 0 ? -discs[i] : discs[i]) > disc_max) disc_max = discs[i] < 0 ? -discs[i] : discs[i];
    end
    k1 = 0;
    while ((disc_max << (k1 + 1)) < 64'sh8000_0000) k1++;
    k2 = k1 > 2 ? k1 - 2 : 0;
    note($sformatf("bursts at ADC cycles %0d + {0, 1, 4, 5}, |D| up to %0d, K1 %0d K2 %0d", first_burst, disc_max, k1, k2));

    // tracking from PEAK_HYP, the aggressor following it
    reg_write(REG_TINT, 32'(TRACK_TINT));
    reg_write(REG_LOOP_SHAPE, {10'h0, 6'(k2), 2'b0, 6'(k1), 2'b0, 6'd0});
    reg_write(REG_LOCK_THRESHOLD, 32'hFFFF_FFFF);
    reg_write(REG_TRACK_HYP, 32'h0001_0000 | 32'(decoy));
    reg_write(REG_AGG_OFFSET_LO, 32'h0);
    reg_write(REG_AGG_OFFSET_HI, 32'h0);
    reg_write(REG_AGG_CODE_PHASE, 32'h0011);
    reg_write(REG_AGG_FREQ, 32'h0);
    reg_write(REG_AGG_AMPLITUDE, 32'h80);
    command(CMD_TRACK_START);
    wait_cycles(16);
    command(CMD_AGG_START);
    agg_response = last_response_edge;
    for (int k = 0; k < BURSTS; k++) burst_word[first_burst + BURST_OFFSET[k]] = bursts.data[k];
    wait_until(first_burst + 400);
    reg_read(REG_TRACK_RATE_LO, value);
    final_rate[31:0] = value;
    reg_read(REG_TRACK_RATE_HI, value);
    final_rate[47:32] = value[15:0];
    reg_read(REG_STATUS, value);
    if (value[3] !== 1'b1 || value[5] !== 1'b1) fail($sformatf("tracking or aggressor not running, STATUS %h", value));

    dac_first = first_valid_edge(agg_response - 8, agg_response + 64);
    dac_last = first_burst + 380;
    if (dac_first < 0) begin
      fail("no DAC output after AGG_START");
      return;
    end
    if (first_burst - dac_first < 40) fail("the bursts come too soon after the aggressor starts");

    // half-chip of A(0) modulo 4 from the samples before any rate change, against T(4 d0) + AGG_CODE_PHASE * 2^32
    start_matches = 0;
    start_half = -1;
    for (int n = 0; n < 4; n++) begin
      bit same;
      same = 1'b1;
      for (longint m = 0; m < 4 * (first_burst - dac_first); m++) begin
        phase_t a;
        a = phase_t'(longint'(n) << 32) + phase_t'(m * NOMINAL_RATE);
        if (dac_sample(dac_first + m / 4, int'(m % 4)) !== agg_model::sample_value(alternate.chip_at(a), 32'h0, 8'h80))
          same = 1'b0;
      end
      if (same) begin
        start_matches++;
        start_half = n;
      end
    end
    if (start_matches != 1) begin
      fail($sformatf("%0d starting half-chips explain the DAC stream before the bursts", start_matches));
      return;
    end
    start_expected = track_phase(model, victim, 4 * dac_first) + (phase_t'(16'h0011) << 32);
    if (start_half != int'(start_expected[33:32]))
      fail($sformatf("A(0) is at half-chip %0d modulo 4, T(4 d0) + AGG_CODE_PHASE gives %0d", start_half,
                     start_expected[33:32]));

    // integration phase, latency and sample offset that explain the whole stream
    best.mismatches = 1 << 30;
    for (int phase = 0; phase < 2; phase++) begin
      for (int lat = 1; lat <= 40; lat++) begin
        for (int offset = 0; offset < 4; offset++) begin
          int bad;
          bad = loop_mismatches(model, victim, plain_fe, bursts, first_burst, phase, lat, offset, k1, k2, start_half,
                                dac_first, dac_last, alternate, final_rate, end_edge, visible_edge);
          if (bad < best.mismatches) best = '{phase, lat, offset, bad};
          if (bad == 0) fits.push_back('{phase, lat, offset, 0});
        end
      end
    end
    if (fits.size() == 0) begin
      fail($sformatf("no integration phase and latency explain the DAC stream; closest is a0 mod 8 = %0d, latency %0d, offset %0d with %0d samples off",
                     1 + 4 * best.phase, best.latency, best.offset, best.mismatches));
      return;
    end
    latency = fits[0].latency;
    foreach (fits[i]) begin
      if (fits[i].latency != latency) fail($sformatf("latencies %0d and %0d both explain the DAC stream", latency, fits[i].latency));
      note($sformatf("fit: integrations start at a0 mod 8 = %0d, latency %0d, first sample at the new rate is sample %0d of its word",
                     1 + 4 * fits[i].phase, fits[i].latency, fits[i].offset));
    end
    void'(loop_mismatches(model, victim, plain_fe, bursts, first_burst, fits[0].phase, fits[0].latency, fits[0].offset,
                          k1, k2, start_half, dac_first, dac_last, alternate, final_rate, end_edge, visible_edge));
    note($sformatf("first corrected integration: edge 0 at %0d, first sample at the new rate at edge %0d, first visible change at edge %0d",
                   end_edge, end_edge + latency, visible_edge));
    figure("code_loop_latency_cycles", real'(latency));
    if (latency > 16) fail($sformatf("code loop latency %0d cycles", latency));

    // TRACK_STOP, then an acquisition rate below 2^32, which zero input leaves where tracking starts it
    command(CMD_TRACK_STOP);
    wait_cycles(16);
    reg_read(REG_STATUS, value);
    if (value[3] !== 1'b0 || value[4] !== 1'b0) fail($sformatf("tracking or lock still set after TRACK_STOP, STATUS %h", value));
    reg_write(REG_ACQ_RATE_LO, 32'hC000_1234);
    reg_write(REG_ACQ_RATE_HI, 32'h0);
    command(CMD_ACQ_START);
    command(CMD_ACQ_STOP);
    command(CMD_TRACK_START);
    wait_cycles(20 * TRACK_TINT);
    reg_read(REG_TRACK_RATE_LO, value);
    final_rate[31:0] = value;
    reg_read(REG_TRACK_RATE_HI, value);
    final_rate[47:32] = value[15:0];
    if (value[31:16] !== 16'h0 || final_rate !== phase_t'(48'h0_C000_1234))
      fail($sformatf("TRACK_RATE %h with zero input from ACQ_RATE C0001234", final_rate));
    reg_read(REG_STATUS, value);
    if (value[3] !== 1'b1) fail($sformatf("tracking not running after TRACK_START, STATUS %h", value));
    command(CMD_TRACK_STOP);
    wait_cycles(16);
    reg_read(REG_STATUS, value);
    if (value[3] !== 1'b0) fail($sformatf("tracking still running after TRACK_STOP, STATUS %h", value));
  endtask

  // mismatching DAC samples for one choice of integration phase, latency and sample offset;
  // a loop model whose settled rate differs from TRACK_RATE explains nothing
  function automatic int loop_mismatches(acq_model model, int victim, frontend_model plain_fe, adc_record bursts,
                                         longint first_burst, int phase, int lat, int offset, int k1, int k2,
                                         int start_half, longint dac_first, longint dac_last, barbel_code code,
                                         phase_t read_rate, output longint end_edge, output longint visible_edge);
    track_model loop;
    longint discs[$];
    longint ends[$];
    longint switch_sample[$];
    phase_t switch_rate[$];
    phase_t rate;
    phase_t a;
    phase_t a_old;
    phase_t last_rate;
    longint samples;
    int bad;
    int next_switch;
    loop = new();
    loop.dshift = 0;
    loop.k1 = k1;
    loop.k2 = k2;
    loop.clear();
    end_edge = -1;
    visible_edge = -1;
    burst_discs(model, victim, bursts, plain_fe, first_burst, phase, 0, discs, ends);
    last_rate = loop.agg_rate;
    foreach (discs[i]) begin
      loop.step(discs[i]);
      if (loop.agg_rate != last_rate) begin
        if (end_edge < 0) end_edge = ends[i];
        switch_sample.push_back(4 * (ends[i] + lat - dac_first) + offset);
        switch_rate.push_back(loop.agg_rate);
        last_rate = loop.agg_rate;
      end
    end
    if (loop.track_rate != read_rate) return 1 << 20;

    samples = 4 * (dac_last - dac_first + 1);
    a = phase_t'(longint'(start_half) << 32);
    a_old = a;
    rate = phase_t'(NOMINAL_RATE);
    next_switch = 0;
    bad = 0;
    for (longint m = 0; m < samples; m++) begin
      logic [19:0] seen;
      if (m > 0) begin
        if (next_switch < switch_sample.size() && m == switch_sample[next_switch]) begin
          rate = switch_rate[next_switch];
          next_switch++;
        end
        a = a + rate;
        a_old = a_old + phase_t'(NOMINAL_RATE);
      end
      seen = dac_sample(dac_first + m / 4, int'(m % 4));
      if (seen !== agg_model::sample_value(code.chip_at(a), 32'h0, 8'h80)) bad++;
      if (visible_edge < 0 && seen !== agg_model::sample_value(code.chip_at(a_old), 32'h0, 8'h80))
        visible_edge = dac_first + m / 4;
    end
    return bad;
  endfunction

  // open-loop aggressor for several settings

  typedef struct {
    bit code;
    logic [31:0] freq;
    int amplitude;
    logic [47:0] offset;
    logic [15:0] code_phase;
    logic [47:0] acq_rate;
    int new_amplitude;
    int cycles;
    bit held;
  } agg_case_t;

  task automatic run_aggressor();
    agg_case_t cases[$];
    agg_model model;
    amp_change_t changes[$];
    longint switches[$];
    longint start_request;
    longint start_response;
    longint stop_request;
    longint stop_response;
    longint first;
    longint fall;
    longint matched;
    longint total_matched;
    longint total_cycles;
    int worst_amp_latency;

    load_code(2, barbel_code::lfsr(32'h0AB1, 7));
    load_code(3, barbel_code::lfsr(32'h1F00, 14));
    cases.push_back('{1'b0, 32'h0, 8'h80, 48'h0, 16'h0000, 48'h1_0000_0000, -1, 300, 1'b0});
    cases.push_back('{1'b1, 32'h0123_4567, 8'hFF, 48'h0000_3000_0000, 16'h8001, 48'h1_0000_1234, 8'h33, 400, 1'b0});
    cases.push_back('{1'b0, 32'hF000_0001, 8'h01, 48'hFFFE_0000_0000, 16'hFFFF, 48'h1_0000_0000, 8'hC0, 300, 1'b0});
    cases.push_back('{1'b1, 32'h8000_0000, 8'h7F, 48'h1_0000_0005, 16'h1234, 48'h1_7FFF_FFFF, 8'h00, 300, 1'b0});
    cases.push_back('{1'b0, 32'h0400_0000, 8'h80, 48'hFFFF_FFFF_FC18, 16'h0002, 48'h1_0000_0000, 8'hA5, 2000, 1'b0});

    // a standing phase in the middle of word 5, so the reader is left holding words 5 and 6,
    // then a start whose sample 0 is the last chip of word 5 and whose samples 1 to 3 lie in word 6
    cases.push_back('{1'b1, 32'h0200_0000, 8'h60, 48'h0, 16'h02C0, 48'h0, -1, 100, 1'b0});
    cases.push_back('{1'b1, 32'h0010_0000, 8'h70, 48'h0, 16'h02FF, 48'h1_0000_0000, -1, 200, 1'b1});
    total_matched = 0;
    total_cycles = 0;
    worst_amp_latency = -100;
    foreach (cases[i]) begin
      reg_write(REG_ACQ_RATE_LO, cases[i].acq_rate[31:0]);
      reg_write(REG_ACQ_RATE_HI, {16'h0, cases[i].acq_rate[47:32]});
      reg_write(REG_AGG_OFFSET_LO, cases[i].offset[31:0]);
      reg_write(REG_AGG_OFFSET_HI, {16'h0, cases[i].offset[47:32]});
      reg_write(REG_AGG_CODE_PHASE, {16'h0, cases[i].code_phase});
      reg_write(REG_AGG_FREQ, cases[i].freq);
      reg_write(REG_AGG_AMPLITUDE, 32'(cases[i].amplitude));
      reg_write(REG_CTRL, ctrl_word(1'b0, 1'b0, cases[i].code, 1'b0, 1'b0));
      command(CMD_AGG_START);
      start_request = last_request_edge;
      start_response = last_response_edge;
      changes.delete();
      wait_cycles(80);
      if (cases[i].new_amplitude >= 0) begin
        reg_write(REG_AGG_AMPLITUDE, 32'(cases[i].new_amplitude));
        changes.push_back('{last_request_edge, last_response_edge, cases[i].new_amplitude});
      end
      wait_cycles(cases[i].cycles);
      command(CMD_AGG_STOP);
      stop_request = last_request_edge;
      stop_response = last_response_edge;
      wait_cycles(48);

      first = first_valid_edge(start_request, start_response + 64);
      if (first < 0) begin
        fail($sformatf("case %0d: no DAC output after AGG_START", i));
        continue;
      end

      // the agg_start pulse s is one edge after BVALID, which is registered at start_response - 2
      if (first < start_response + 11 || first > start_response + 22)
        fail($sformatf("case %0d: dac_valid first high at edge %0d, outside s+12 to s+23 for s = %0d", i, first,
                       start_response - 1));
      if (cases[i].held && first != start_response + 11)
        fail($sformatf("case %0d: dac_valid first high at edge %0d with the words already held, expected s+12 = %0d", i,
                       first, start_response + 11));
      fall = -1;
      for (longint e = first; e < cycle; e++) begin
        if (!dac_log_valid[e]) begin
          fall = e;
          break;
        end
      end
      if (fall < 0 || fall > stop_response + 16) fail($sformatf("case %0d: dac_valid still high 16 cycles after AGG_STOP", i));
      if (fall >= 0 && fall <= stop_request) fail($sformatf("case %0d: dac_valid fell at %0d before AGG_STOP", i, fall));
      for (longint e = (fall < 0 ? cycle : fall); e < cycle; e++) begin
        if (dac_log_valid[e]) begin
          fail($sformatf("case %0d: dac_valid high again at %0d after AGG_STOP", i, e));
          break;
        end
      end
      if (fall < 0) fall = cycle;

      model = new();
      model.start(codes[2 + cases[i].code], phase_t'({cases[i].code_phase, 32'h0}),
                  agg_model::open_loop_rate(cases[i].acq_rate, cases[i].offset), cases[i].freq, cases[i].amplitude);
      check_dac_open(model, first, fall - 1, changes, matched, switches);
      total_matched += matched;
      total_cycles += fall - first;
      note($sformatf("case %0d: DAC from %0d to %0d (start answered at %0d), %0d samples match", i, first, fall - 1,
                     start_response, matched));
      if (switches.size() > 0) begin
        note($sformatf("case %0d: amplitude %0d reaches the DAC at edge %0d, %0d cycles after its response", i,
                       changes[0].amplitude, switches[0], switches[0] - changes[0].response_edge));
        if (switches[0] - changes[0].response_edge > worst_amp_latency)
          worst_amp_latency = int'(switches[0] - changes[0].response_edge);
      end
    end
    figure("agg_amplitude_latency_cycles", real'(worst_amp_latency));
    note($sformatf("%0d DAC samples of %0d cycles match", total_matched, total_cycles));
  endtask

  // invalid ADC cycles count as zero samples while every NCO keeps going

  task automatic run_dropped();
    acq_model model;
    acq_model paused;
    adc_record compact;
    int bad_words;
    bit dwell_ok[];
    int differ;
    int dut_like_paused;
    longint dropped_cycles;
    logic [31:0] low;
    logic [31:0] high;

    load_code(0, barbel_code::lfsr(32'h5D21, 1));
    model = new(lanes);
    model.code = codes[0];
    model.seg = 128;
    model.coh = 2;
    model.ncoh = 1;
    model.eshift = 16;
    model.threshold = 4000;
    model.code_phase = 16'h0ABC;
    model.rate = phase_t'(NOMINAL_RATE);
    victim_hyp = '{2 * lanes + 7, 1500};
    victim_amp_i = '{30, -10};
    victim_amp_q = '{10, 28};
    noise_amp = 4;
    configure_acquisition(model, 32'h0200_0000, 1, ctrl_word(1'b0, 1'b0, 1'b0, 1'b0, 1'b0));
    adc_mode = ADC_SIGNAL;
    start_acquisition(model, 32'h0200_0000);

    // single drops at 2% and one burst in every dwell
    for (int d = 0; d < dwells; d++) begin
      longint burst_start;
      burst_start = model.segment_start(0, d, d % 2) + 40 + d;
      for (int n = 0; n < 5 + d % 16; n++) drop_burst[burst_start + n] = 1'b1;
    end
    drop_from = cycle + 4;
    drop_permille = 20;
    drop_enable = 1'b1;
    wait_result(1, 3 * model.window_length());
    drop_enable = 1'b0;
    dropped_cycles = 0;
    for (longint c = model.segment_start(0, 0, 0); c < model.segment_start(0, dwells - 1, model.coh * model.ncoh); c++)
      dropped_cycles += !adc_log.valid_at(c);
    note($sformatf("%0d invalid ADC cycles inside the window", dropped_cycles));
    model.run_window(0, adc_log, fe);
    check_results(model, 1);
    check_store(model, 0, HYPOTHESES, bad_words, dwell_ok);

    // the same stream for a design that pauses must give a different store
    compact = adc_log.without_gaps(drop_from);
    paused = new(lanes);
    paused.code = model.code;
    paused.seg = model.seg;
    paused.coh = model.coh;
    paused.ncoh = model.ncoh;
    paused.eshift = model.eshift;
    paused.threshold = model.threshold;
    paused.code_phase = model.code_phase;
    paused.rate = model.rate;
    paused.start = model.start;
    paused.run_window(0, compact, fe);
    differ = 0;
    for (int h = 0; h < HYPOTHESES; h++) differ += (paused.store_word(h) != model.store_word(h));
    note($sformatf("a pausing model differs in %0d of %0d words", differ, HYPOTHESES));
    if (differ < HYPOTHESES / 2) fail("the drops do not tell a pausing design from a dropping one");
    dut_like_paused = 0;
    for (int h = 0; h < HYPOTHESES; h += 97) begin
      reg_read(STORE_BASE + 16'(8 * h), low);
      reg_read(STORE_BASE + 16'(8 * h + 4), high);
      dut_like_paused += ({high, low} === paused.store_word(h) && paused.store_word(h) != model.store_word(h));
    end
    if (dut_like_paused != 0) fail($sformatf("%0d sampled store words match the pausing model", dut_like_paused));
  endtask
