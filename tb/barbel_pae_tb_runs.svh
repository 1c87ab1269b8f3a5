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
    write_revision(32'hFFFF_FFFF, 4'hF, "while acquisition, tracking and the aggressor run");

    wait_result(1, 3 * model.window_length());
    model.run_window(0, adc_log, fe);
    check_results(model, 1);
    check_revision("between the two windows of the workload");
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

    // THRESHOLD and ESHIFT are taken at ACQ_START, so these writes must leave the window alone
    reg_write(REG_THRESHOLD, 32'hFFFF);
    reg_write(REG_ACQ_SHAPE, {10'h0, 6'(model.eshift - 4), 8'(model.ncoh), 8'(model.coh)});
    write_revision(32'hFFFF_FFFF, 4'hF, "while acquisition runs");
    stop_in_last_burst(model);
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

  // An ACQ_STOP whose pulse falls after the window_done of the last window, while the words of that window's last
  // burst are still on their way into the store. The window is finished, and the stop's acq_abort gives the store the
  // ESHIFT and THRESHOLD written while the window ran. The burst's energies must keep the ESHIFT held at its tag, and
  // the search the THRESHOLD held at its window_done, so the caller's checks of the results and of every store word
  // against the model with the ESHIFT and THRESHOLD of ACQ_START hold only then.
  // With the last ADC cycle A of the window, its last tag is in cycle A+4, its window_done in A+5, and word j of each
  // chain of the last burst in cycle A+6+2j. The stop is aimed at cycle A+12, so that words 4 and later of each chain
  // reach the store after the new ESHIFT, and its pulse must land in cycles A+5 to A+20.
  task automatic stop_in_last_burst(input acq_model model);
    longint last_adc;
    longint target;
    longint begun;
    longint latency;
    longint pulse;
    last_adc = model.start + model.window_length() - 1;
    target = last_adc + 12;
    // the latency of a register write, the same one as above, from the call to the cycle before its response, which
    // is the pulse cycle of a command written the same way
    begun = cycle;
    reg_write(REG_THRESHOLD, 32'hFFFF);
    latency = pulse_of(last_response_edge) - begun;
    if (cycle >= target - latency) fail($sformatf("cycle %0d is too late to aim ACQ_STOP at %0d", cycle, target));
    wait_until(target - latency);
    command(CMD_ACQ_STOP);
    pulse = pulse_of(last_response_edge);
    if (pulse < last_adc + 5 || pulse > last_adc + 20)
      fail($sformatf("ACQ_STOP pulse in cycle %0d, outside cycles %0d to %0d of the last burst", pulse, last_adc + 5,
                     last_adc + 20));
    else
      note($sformatf("ACQ_STOP pulse in cycle %0d, %0d cycles after the last window_done", pulse, pulse - last_adc - 5));
  endtask

  // rst_n while the queued result event is on the port: evt_valid falls and the queue is emptied
  task automatic reset_while_sending();
    logic [31:0] value;
    logic [1:0] resp;
    longint begun;
    longint words_before;
    logic [15:0] kept_address[$];
    logic [31:0] kept_value[$];

    // configuration that rst_n must keep, every field away from its reset value
    kept_address = '{REG_CARRIER_FREQ, REG_ACQ_RATE_LO, REG_ACQ_RATE_HI, REG_ACQ_CODE_PHASE, REG_SEG, REG_ACQ_SHAPE,
                     REG_ACQ_WINDOWS, REG_THRESHOLD, REG_TINT, REG_LOOP_SHAPE, REG_TRACK_HYP, REG_LOCK_THRESHOLD,
                     REG_AGG_OFFSET_LO, REG_AGG_OFFSET_HI, REG_AGG_CODE_PHASE, REG_AGG_FREQ, REG_AGG_AMPLITUDE};
    kept_value = '{32'h5A5A_C3C3, 32'h89AB_CDEF, 32'h0000_0001, 32'h0000_BEEF, 32'h0000_3579, 32'h002A_5CA3,
                   32'h0000_1234, 32'h0000_7E81, 32'h0000_1FFC, 32'h002E_1B25, 32'h0001_05A5, 32'hC0FF_EE11,
                   32'h1357_9BDF, 32'h0000_FEDC, 32'h0000_8421, 32'h7654_3210, 32'h0000_00B7};
    foreach (kept_address[i]) reg_write(kept_address[i], kept_value[i]);

    words_before = evt_words;
    reg_write(REG_CTRL, ctrl_word(1'b0, 1'b0, 1'b0, 1'b0, 1'b1));
    begun = cycle;
    while (evt_valid !== 1'b1 && cycle - begun < 200) @(negedge clk_core);
    if (evt_valid !== 1'b1) begin
      fail("no queued event word after evt_enable is set");
      return;
    end

    // A REVISION read is put on the bus while the dividers are stopped, so the slave first sees it at edge 2
    // and must take it at edge 4, the first edge at which a transfer can be accepted.
    rst_n = 1'b0;
    repeat (6) @(negedge clk_core);
    s_axi_araddr = REG_REVISION;
    s_axi_arvalid = 1'b1;
    repeat (6) @(negedge clk_core);
    rst_n = 1'b1;
    axi_read_finish(REG_REVISION, value, resp);
    if (resp !== RESP_OKAY || value !== REVISION_VALUE)
      fail($sformatf("REVISION reads %h answered %b in the first access after rst_n, model %h", value, resp, REVISION_VALUE));
    if (last_request_edge != 4)
      fail($sformatf("read held over rst_n taken at edge %0d, the first edge that can accept it is 4", last_request_edge));
    wait_until(16);
    reg_read(REG_CTRL, value);
    if (value !== ctrl_word(1'b0, 1'b0, 1'b0, 1'b0, 1'b1)) fail($sformatf("CTRL %h after rst_n alone", value));
    reg_read(REG_STATUS, value);
    if (value !== 32'h0) fail($sformatf("STATUS %h after rst_n alone", value));
    wait_cycles(64);
    if (evt_words != words_before + 1)
      fail($sformatf("%0d event words sent around rst_n, expected the one on the port", evt_words - words_before));
    foreach (kept_address[i]) begin
      reg_read(kept_address[i], value);
      if (value !== kept_value[i])
        fail($sformatf("register %h reads %h after rst_n alone, written %h", kept_address[i], value, kept_value[i]));
    end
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

  task automatic saturate_victim(output int victim);
    load_code(0, barbel_code::lfsr(32'h3C5A, 14));
    victim = (7 * lanes + 3 < HYPOTHESES) ? 7 * lanes + 3 : HYPOTHESES - 2;
    // +-127 on I and -+127 on Q rotate to +-126 each, so the lane adds 504 a cycle and clips after 16,645 cycles
    victim_hyp = '{victim};
    victim_amp_i = '{127};
    victim_amp_q = '{-127};
    uniform_victim = 1'b1;
    noise_amp = 0;
  endtask

  task automatic run_saturate();
    acq_model model;
    int victim;

    saturate_victim(victim);

    // Two segments of 8,400 sum to 16,800 cycles, 155 past the clip, while each dump stays at half scale.
    // The store coherent clamp is then seen without a lane clamp in front of it.
    saturate_window(8400, 2, 1, 28, victim, 1, phase_t'(NOMINAL_RATE), model);
    if (model.coherent_clamps == 0 || model.energy_clamps == 0)
      fail("the long window does not saturate the store coherent sum and the energy");
    if (model.lane_clamps != 0)
      fail($sformatf("the store window clips %0d lane cycles, so its coherent clamp is not seen alone", model.lane_clamps));
    if (model.store_i[victim] != SUM24_LIMIT || model.store_q[victim] != -SUM24_LIMIT || model.store_n[victim] != 16'hFFFF)
      fail("model victim word is not at full scale");

    // non-coherent sum of two clamped energies
    saturate_window(128, 1, 2, 16, victim, 2, phase_t'(NOMINAL_RATE), model);
    if (model.noncoherent_clamps == 0) fail("the short window does not saturate the non-coherent sum");
  endtask

  task automatic run_saturate_lane();
    acq_model model;
    int victim;

    saturate_victim(victim);

    // At rate 0 the input and every dwell's replica are constant, so every lane of a dwell clips with the sign
    // of that dwell's chip. The code gives both signs over the dwells, which drives each lane's clamps both ways.
    // A segment of 16,800 clips 155 cycles before its end.
    saturate_window(16800, 1, 1, 28, victim, 1, phase_t'(0), model);
    if (model.lane_clamps == 0 || model.energy_clamps == 0)
      fail("the long window does not saturate the lane and the energy");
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
    check_revision("while tracking and the aggressor run");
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

    track_standing_words();
  endtask

  // Tracking at rate 0 on chip 32 of one code word, so that every chip index stays in that word. Each bit of the word
  // number is 0 in one case and 1 in another for even and for odd words, and both victim memories are used.
  // An integration counts only while the reader holds the word, so lock is set only if the reader finds it.
  localparam int STANDING_CASES = 8;
  localparam logic [8:0] STANDING_WORD[STANDING_CASES] = '{9'h000, 9'h001, 9'h1FE, 9'h1FF, 9'h0AA, 9'h0AB, 9'h154, 9'h155};

  task automatic track_standing_words();
    logic [31:0] value;
    logic [31:0] high;
    logic [1:0] resp;
    logic [15:0] half_chip;
    longint pulse;
    longint words_before;
    int memory;
    int half;
    int locked;

    // memory 1 gets each word that it serves here and the word after it
    for (int i = 0; i < STANDING_CASES; i++) begin
      if ((i / 2) % 2 == 1) begin
        for (int n = 0; n < 4; n++) begin
          half = (2 * int'(STANDING_WORD[i]) + n) % (2 * CODE_WORDS);
          axi_write(CODE_BASE + 16'(16'h1000 + 4 * half), codes[0].half_word(half), 4'hF, resp);
          if (resp !== RESP_OKAY) fail($sformatf("code write %0d of memory 1 answered %b", half, resp));
        end
      end
    end

    reg_write(REG_CARRIER_FREQ, 32'h0);
    reg_write(REG_ACQ_RATE_LO, 32'h0);
    reg_write(REG_ACQ_RATE_HI, 32'h0);
    reg_write(REG_TRACK_HYP, 32'h0);
    reg_write(REG_LOCK_THRESHOLD, 32'h0);
    constant_word = {4{8'h00, 8'h40}};
    adc_mode = ADC_CONSTANT;

    for (int i = 0; i < STANDING_CASES; i++) begin
      string what;
      memory = (i / 2) % 2;
      half_chip = {STANDING_WORD[i], 7'h40};
      what = $sformatf("standing phase %h in word %0d of memory %0d", half_chip, STANDING_WORD[i], memory);
      reg_write(REG_CTRL, ctrl_word(1'b0, memory[0], 1'b0, 1'b1, 1'b1));
      reg_write(REG_ACQ_CODE_PHASE, {16'h0, half_chip});
      words_before = evt_words;

      // the combined command loads T = ACQ_CODE_PHASE * 2^32, which rate 0 keeps
      command(CMD_ACQ_START | CMD_TRACK_START);
      pulse = pulse_of(last_response_edge);
      command(CMD_ACQ_STOP);
      check_revision("while tracking runs");
      wait_until(pulse + 16 * TRACK_TINT);

      // early and late have equal power, so D is 0 and TR stays at ACQ_RATE
      reg_read(REG_STATUS, value);
      if (value[3] !== 1'b1 || value[4] !== 1'b1) fail($sformatf("%s: STATUS %h, lock not set", what, value));
      reg_read(REG_TRACK_PHASE, value);
      if (value !== {16'h0, half_chip}) fail($sformatf("%s: TRACK_PHASE %h", what, value));
      reg_read(REG_TRACK_RATE_LO, value);
      reg_read(REG_TRACK_RATE_HI, high);
      if (value !== 32'h0 || high !== 32'h0) fail($sformatf("%s: TRACK_RATE %h_%h, ACQ_RATE 0", what, high, value));

      command(CMD_TRACK_STOP);
      wait_cycles(48);
      reg_read(REG_STATUS, value);
      if (value[3] !== 1'b0 || value[4] !== 1'b0) fail($sformatf("%s: STATUS %h after TRACK_STOP", what, value));

      // one tracking event with lock set, carrying T[47:32]
      locked = 0;
      for (longint n = words_before; n < evt_words; n++) begin
        if (event_lock(evt_log_word[n])) begin
          locked++;
          if (event_phase(evt_log_word[n]) !== half_chip)
            fail($sformatf("%s: lock event %h carries phase %h", what, evt_log_word[n], event_phase(evt_log_word[n])));
        end
      end
      if (locked != 1) fail($sformatf("%s: %0d event words with lock set", what, locked));
    end
    adc_mode = ADC_ZERO;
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
    int write_after;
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
    cases.push_back('{1'b0, 32'h0, 8'h80, 48'h0, 16'h0000, 48'h1_0000_0000, -1, 300, 1'b0, -1});
    cases.push_back('{1'b1, 32'h0123_4567, 8'hFF, 48'h0000_3000_0000, 16'h8001, 48'h1_0000_1234, 8'h33, 400, 1'b0, -1});
    cases.push_back('{1'b0, 32'hF000_0001, 8'h01, 48'hFFFE_0000_0000, 16'hFFFF, 48'h1_0000_0000, 8'hC0, 300, 1'b0, -1});
    cases.push_back('{1'b1, 32'h8000_0000, 8'h7F, 48'h1_0000_0005, 16'h1234, 48'h1_7FFF_FFFF, 8'h00, 300, 1'b0, -1});
    cases.push_back('{1'b0, 32'h0400_0000, 8'h80, 48'hFFFF_FFFF_FC18, 16'h0002, 48'h1_0000_0000, 8'hA5, 2000, 1'b0, -1});

    // a standing phase in the middle of word 5, so the reader is left holding words 5 and 6,
    // then a start whose sample 0 is the last chip of word 5 and whose samples 1 to 3 lie in word 6
    cases.push_back('{1'b1, 32'h0200_0000, 8'h60, 48'h0, 16'h02C0, 48'h0, -1, 100, 1'b0, -1});
    cases.push_back('{1'b1, 32'h0010_0000, 8'h70, 48'h0, 16'h02FF, 48'h1_0000_0000, -1, 200, 1'b1, -1});

    // Starts whose first word pair the reader does not hold, each with a write behind the command that puts back the
    // value of the first word. The write cancels that fetch and repeats it, which the s+23 bound of a refill is taken to cover.
    for (int j = 0; j < 9; j++) begin
      logic [15:0] straddle[3];
      straddle = '{16'd1023, 16'd639, 16'd767};
      cases.push_back('{1'b0, 32'h0, 8'h80, 48'h0, straddle[j % 3], 48'h0_8000_0000, -1, 100, 1'b0, 2 * ((j + j / 3) % 3)});
    end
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
      if (cases[i].write_after >= 0) begin
        int memory;
        int word;
        int half;
        logic [1:0] resp;
        memory = 2 + cases[i].code;
        word = int'(cases[i].code_phase) / 128;
        half = 2 * word + i % 2;
        wait_cycles(cases[i].write_after);
        axi_write(CODE_BASE + 16'(memory * 16'h1000 + 4 * half), codes[memory].half_word(half), 4'hF, resp);
        if (resp !== RESP_OKAY) fail($sformatf("case %0d: code write behind AGG_START answered %b", i, resp));
        note($sformatf("case %0d: code write taken at s+%0d", i, last_request_edge - start_response + 1));
      end
      changes.delete();
      wait_cycles(80);
      if (cases[i].new_amplitude >= 0) begin
        reg_write(REG_AGG_AMPLITUDE, 32'(cases[i].new_amplitude));
        changes.push_back('{last_request_edge, last_response_edge, cases[i].new_amplitude});
      end
      wait_cycles(cases[i].cycles);
      check_revision($sformatf("while aggressor case %0d runs", i));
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

  // AXI reads of a victim memory that become urgent in the cycle the tracking reader asks for a word

  localparam int URGENT_WORD = 400;

  task automatic read_code_word(input int memory, input int word, input int high, input logic [31:0] expected,
                                input string what, output longint latency);
    logic [31:0] value;
    logic [1:0] resp;
    axi_read(CODE_BASE + 16'(memory * 16'h1000 + 8 * word + 4 * high), value, resp);
    latency = last_response_edge - last_request_edge;
    if (resp !== RESP_OKAY || value !== expected)
      fail($sformatf("%s: code memory %0d word %0d half %0d reads %h answered %b, expected %h", what, memory, word, high,
                     value, resp, expected));
  endtask

  task automatic run_urgent();
    barbel_code marked;
    logic [31:0] value;
    longint latency;
    longint idle_latency;
    longint start;
    string what;

    // +1 chips everywhere but in the word that the bench reads
    marked = new();
    marked.words[URGENT_WORD] = '1;
    load_code(0, marked);
    load_code(1, marked);
    idle_latency = 0;
    for (int i = 0; i < 4; i++) begin
      read_code_word(i / 2, URGENT_WORD, i % 2, 32'hFFFF_FFFF, "idle", latency);
      if (latency > idle_latency) idle_latency = latency;
    end

    // nominal rate, and a loop with no shift and no gain, so that any early-late difference moves TRACK_RATE
    reg_write(REG_CARRIER_FREQ, 32'h0);
    reg_write(REG_ACQ_RATE_LO, 32'h0);
    reg_write(REG_ACQ_RATE_HI, 32'h1);
    reg_write(REG_ACQ_WINDOWS, 32'h0);
    reg_write(REG_TINT, 32'(TRACK_TINT));
    reg_write(REG_LOOP_SHAPE, 32'h0);
    constant_word = {4{8'h00, 8'h40}};
    adc_mode = ADC_CONSTANT;

    // Acquisition and tracking both read victim memory v, so the collision is repeated on the arbiter of each.
    for (int v = 0; v < 2; v++) begin
      reg_write(REG_CTRL, ctrl_word(v[0], v[0], 1'b0, 1'b0, 1'b0));
      reg_write(REG_ACQ_CODE_PHASE, 32'h0800);
      command(CMD_ACQ_START);
      wait_cycles(100);

      // With the start pulse in cycle s, acquisition fetches its new words in s+5 and s+7 and tracking in s+6 and s+8.
      // A read taken at the first clk_half edge after the write response asks in s+6 and is urgent in s+8.
      // A tracking fetch granted beside it would fill the buffer with the read word and make D nonzero.
      for (int i = 0; i < 6; i++) begin
        what = $sformatf("memory %0d start %0d", v, i);
        reg_write(REG_ACQ_CODE_PHASE, 32'h1000 * (i + 1));
        reg_write(REG_TRACK_HYP, 32'(i));
        command(CMD_ACQ_START | CMD_TRACK_START);
        start = last_response_edge - 1;
        wait_cycles(2 * (i % 3));
        read_code_word(v, URGENT_WORD, i % 2, 32'hFFFF_FFFF, what, latency);
        if (latency > idle_latency + 2)
          fail($sformatf("%s: read took %0d cycles, %0d idle, taken at s+%0d", what, latency, idle_latency,
                         last_request_edge - start));
        wait_until(start + 16 * TRACK_TINT);
        reg_read(REG_STATUS, value);
        if (value[0] !== 1'b1 || value[3] !== 1'b1) fail($sformatf("%s: STATUS %h", what, value));
        reg_read(REG_TRACK_RATE_LO, value);
        if (value !== 32'h0) fail($sformatf("%s: TRACK_RATE_LO %h with equal early and late chips", what, value));
        reg_read(REG_TRACK_RATE_HI, value);
        if (value !== 32'h1) fail($sformatf("%s: TRACK_RATE_HI %h with equal early and late chips", what, value));
      end
      command(CMD_ACQ_STOP | CMD_TRACK_STOP);
      read_code_word(v, URGENT_WORD, 0, 32'hFFFF_FFFF, "after the starts", latency);
      read_code_word(v, URGENT_WORD - 1, 1, 32'h0, "after the starts", latency);
    end
    adc_mode = ADC_ZERO;
  endtask


  // aggressor starts against the words that the reader holds

  localparam logic [31:0] START_FREQ = 32'h0130_0000;
  localparam int START_AMPLITUDE = 8'h80;
  localparam logic [8:0] STALE_WORD[2] = '{9'h042, 9'h105};
  localparam logic [47:0] FOLLOW_OFFSET = 48'hFFFF_FFF0_0000;

  int agg_starts = 0;

  // what check_agg_words saw of its last start, -1 where it stopped before the figure
  longint seen_delay;
  bit seen_changed;
  int seen_bad;
  phase_t seen_phase;
  phase_t seen_rate;

  // s = 1 - 2 chip_a(A(m)) in every word from the first valid one to the last, the first at s+12 to s+23
  // (s+12 exactly where the reader holds the words); a start without a loop has A(0) = AGG_CODE_PHASE * 2^32
  task automatic check_agg_words(input string what, input longint pulse, input longint last, input int memory,
                                 input loop_model loop, input logic [15:0] code_phase, input phase_t rate, input bit held,
                                 output phase_t phase);
    longint first;
    longint low;
    logic [31:0] psi;
    logic [19:0] seen;
    logic [19:0] expected;
    bit chip;
    longint m;
    int bad;
    string first_miss;
    agg_starts++;
    phase = 'x;
    seen_delay = -1;
    seen_changed = 1'b0;
    seen_bad = -1;
    seen_phase = 'x;
    seen_rate = 'x;
    low = pulse + 1;
    while (low <= last && dac_log_valid[low]) low++;
    first = first_valid_edge(low, pulse + 40);
    if (first < 0 || first > last) begin
      fail($sformatf("%s: no dac_valid from s+2 to s+40", what));
      return;
    end
    if (low > pulse + 2) fail($sformatf("%s: dac_valid still high at s+%0d after the start", what, low - pulse - 1));
    if (first < pulse + 12 || first > pulse + 23)
      fail($sformatf("%s: dac_valid first high at s+%0d, outside s+12 to s+23", what, first - pulse));
    else if (held && first != pulse + 12)
      fail($sformatf("%s: dac_valid first high at s+%0d with the words held, expected s+12", what, first - pulse));
    phase = (loop != null) ? loop.agg_start(first, code_phase) : phase_t'(code_phase) << 32;
    seen_delay = first - pulse;
    seen_changed = loop != null && loop.rate_changed(pulse, first - 5);
    seen_phase = phase;
    seen_rate = (loop != null) ? loop.agg_rate_at(first) : rate;
    bad = 0;
    first_miss = "";
    for (longint e = first; e <= last; e++) begin
      if (!dac_log_valid[e]) begin
        fail($sformatf("%s: dac_valid low at s+%0d, before the stop", what, e - pulse));
        return;
      end
      for (int k = 0; k < 4; k++) begin
        m = 4 * (e - first) + k;
        chip = codes[memory].chip_at(phase);
        psi = 32'(m * longint'(START_FREQ));
        seen = dac_sample(e, k);
        expected = agg_model::sample_value(chip, psi, START_AMPLITUDE);
        if (seen !== expected) begin
          bad++;
          if (bad == 1)
            first_miss = $sformatf("DAC word %0d sample %0d (m=%0d) %s chip %h (word %h bit %0d of memory %0d)", e - first, k,
                                   m, seen === agg_model::sample_value(!chip, psi, START_AMPLITUDE) ?
                                   "carries the inverse of" : "does not carry", phase[47:33], phase[47:39], phase[38:33],
                                   memory);
        end
        phase = phase + ((loop != null) ? loop.agg_rate_at(e) : rate);
      end
    end
    seen_bad = bad;
    if (bad > 0)
      fail($sformatf("%s: first word at s+%0d, %s, %0d samples differ in all", what, first - pulse, first_miss, bad));
  endtask

  task automatic agg_settings(input int memory, input bit follow, input phase_t acq_rate, input logic [15:0] code_phase);
    reg_write(REG_CTRL, ctrl_word(1'b0, 1'b0, memory == 3, follow, 1'b0));
    reg_write(REG_ACQ_RATE_LO, acq_rate[31:0]);
    reg_write(REG_ACQ_RATE_HI, {16'h0, acq_rate[47:32]});
    reg_write(REG_AGG_CODE_PHASE, {16'h0, code_phase});
  endtask

  task automatic agg_run(input string what, input int memory, input logic [15:0] half_chip, input phase_t acq_rate,
                         input bit held, input int cycles);
    phase_t end_phase;
    agg_run_to(what, memory, half_chip, acq_rate, held, cycles, end_phase);
  endtask

  task automatic agg_run_to(input string what, input int memory, input logic [15:0] half_chip, input phase_t acq_rate,
                            input bit held, input int cycles, output phase_t end_phase);
    longint pulse;
    agg_settings(memory, 1'b0, acq_rate, half_chip);
    command(CMD_AGG_START);
    pulse = pulse_of(last_response_edge);
    wait_cycles(cycles);
    command(CMD_AGG_STOP);
    wait_cycles(4);
    check_agg_words(what, pulse, pulse_of(last_response_edge), memory, null, half_chip,
                    agg_model::open_loop_rate(acq_rate, FOLLOW_OFFSET), held, end_phase);
  endtask

  // rate 0 leaves the reader holding the word of half_chip and the next
  task automatic agg_park(input int memory, input logic [15:0] half_chip);
    agg_run($sformatf("park at %h on memory %0d", half_chip, memory), memory, half_chip, '0, 1'b0, 40);
  endtask

  // a run at the nominal rate from words_below words below, stopped with the reader in the middle of the given word,
  // so that the captured phase lies in another word than the held ones
  task automatic agg_park_running(input int memory, input logic [8:0] word, input int words_below);
    logic [15:0] half_chip;
    phase_t end_phase;
    half_chip = {word - 9'(words_below), 7'h40};
    agg_park(memory, half_chip);
    agg_run_to($sformatf("run from %h on memory %0d", half_chip, memory), memory, half_chip, phase_t'(NOMINAL_RATE), 1'b1,
               32 * words_below - 2, end_phase);
    if (end_phase[47:39] !== word)
      fail($sformatf("the run from %h ends in word %h, not in word %h", half_chip, end_phase[47:39], word));
  endtask

  // rst_n alone, with the logs indexed by the cycle count started again
  task automatic core_reset();
    @(negedge clk_core);
    rst_n = 1'b0;
    repeat (12) @(negedge clk_core);
    dac_log_valid.delete();
    dac_log_data.delete();
    adc_log = new();
    rst_n = 1'b1;
    wait_until(16);
  endtask

  // following starts: their checks wait for the loop that the final TRACK_RATE picks
  string follow_what[$];
  longint follow_pulse[$];
  longint follow_last[$];
  logic [15:0] follow_phase[$];
  string follow_competed[$];

  // With read_beside, a read of the aggressor memory is presented with the command's write, and the slave serves it
  // right after the write.
  task automatic follow_start(input string what, input logic [15:0] code_phase, input bit read_beside, inout bit running);
    longint pulse;
    longint response;
    longint asked;
    string competed;
    reg_write(REG_AGG_CODE_PHASE, {16'h0, code_phase});
    if (read_beside) begin
      fork
        begin
          command(CMD_AGG_START);
          response = last_response_edge;
        end
        code_read(asked);
      join
    end else begin
      command(CMD_AGG_START);
      response = last_response_edge;
    end
    pulse = pulse_of(response);
    if (running) follow_last.push_back(pulse);
    follow_what.push_back(what);
    follow_pulse.push_back(pulse);
    follow_phase.push_back(code_phase);
    competed = "";
    if (read_beside) competed = {", AXI read addresses taken at ", edge_name(asked, pulse)};
    follow_competed.push_back(competed);
    running = 1'b1;
  endtask

  function automatic string edge_name(input longint at_edge, input longint pulse);
    return (at_edge < pulse) ? $sformatf("s-%0d", pulse - at_edge) : $sformatf("s+%0d", at_edge - pulse);
  endfunction

  // a random half word of aggressor memory 0, noted by the edge that takes its address
  task automatic code_read(output longint asked);
    logic [63:0] draw;
    logic [31:0] value;
    logic [1:0] resp;
    logic [15:0] address;
    draw = next_random();
    address = CODE_BASE + 16'h2000 + 16'(4 * draw[9:0]);
    axi_read(address, value, resp);
    asked = last_request_edge;
    if (resp !== RESP_OKAY || value !== codes[2].half_word(int'(draw[9:0])))
      fail($sformatf("read of %h beside a following start gives %h answered %b, expected %h", address, value, resp,
                     codes[2].half_word(int'(draw[9:0]))));
  endtask

  task automatic follow_stop(inout bit running);
    if (running) begin
      command(CMD_AGG_STOP);
      follow_last.push_back(pulse_of(last_response_edge));
    end
    running = 1'b0;
  endtask

  // The first integration that counts starts at a quarter edge a few cycles after the load, which the
  // bench cannot see, so each candidate is run and the one whose TR fits TRACK_RATE is taken.
  task automatic fit_loop(input string what, input longint pulse, input phase_t loaded, input phase_t base,
                          input logic [47:0] rate_offset, input int dshift, input int k1, input int k2, input int tint,
                          input phase_t read_rate, output loop_model fitted);
    loop_model loop;
    int fits;
    longint first_quarter;
    fitted = null;
    fits = 0;
    first_quarter = pulse + 4 + (2 - (pulse + 4) % 4 + 4) % 4;
    for (longint q = first_quarter; q < first_quarter + 40; q += 4) begin
      loop = new(pulse, loaded, base, rate_offset, dshift, k1, k2, tint, q);
      loop.run(adc_log, fe, codes[0], cycle - 1);
      if (loop.filter.track_rate == read_rate) begin
        fits++;
        if (fitted == null) fitted = loop;
        note($sformatf("%s: integrations from edge s+%0d give TRACK_RATE %h after %0d updates", what, q - pulse, read_rate,
                       loop.integrations));
      end
    end
    if (fits != 1) begin
      fail($sformatf("%s: %0d integration grids give TRACK_RATE %h", what, fits, read_rate));
      fitted = null;
    end
  endtask

  task automatic read_track_rate(output phase_t rate);
    logic [31:0] low;
    logic [31:0] high;
    reg_read(REG_TRACK_RATE_LO, low);
    reg_read(REG_TRACK_RATE_HI, high);
    rate = {high[15:0], low};
  endtask

  // tracking from ACQ_START with TRACK_START, so that T(4S) = (ACQ_CODE_PHASE - h) * 2^32
  task automatic follow_loop_start(input logic [15:0] code_phase, input phase_t rate, input int hyp, input logic [31:0] shape,
                                   input int tint, output longint pulse, output phase_t loaded);
    reg_write(REG_ACQ_CODE_PHASE, {16'h0, code_phase});
    reg_write(REG_ACQ_RATE_LO, rate[31:0]);
    reg_write(REG_ACQ_RATE_HI, {16'h0, rate[47:32]});
    reg_write(REG_TRACK_HYP, 32'(hyp));
    reg_write(REG_LOOP_SHAPE, shape);
    reg_write(REG_TINT, 32'(tint));
    command(CMD_ACQ_START | CMD_TRACK_START);
    pulse = pulse_of(last_response_edge);
    fe.restart(pulse + 2, 32'h0);
    loaded = phase_t'(code_phase - 16'(hyp)) << 32;
    command(CMD_ACQ_STOP);
  endtask

  // aggressor starts beside the held words, first after rst_n, on the other memory, following a loop whose rate steps,
  // and with TRACK_START in the same command
  task automatic run_agg_start();
    barbel_code code;
    logic [15:0] half_chip;

    // memory 3 is the inverse of memory 2, and word w + 2 the inverse of word w - 2 where a stale word is sought
    code = barbel_code::lfsr(32'h4A21, 4);
    foreach (STALE_WORD[i]) code.words[STALE_WORD[i] + 2] = ~code.words[STALE_WORD[i] - 2];
    load_code(2, code);
    code = new();
    foreach (code.words[w]) code.words[w] = ~codes[2].words[w];
    load_code(3, code);
    load_code(0, barbel_code::lfsr(32'h0D15, 7));
    reg_write(REG_CARRIER_FREQ, 32'h0);
    reg_write(REG_AGG_FREQ, START_FREQ);
    reg_write(REG_AGG_AMPLITUDE, 32'(START_AMPLITUDE));
    reg_write(REG_AGG_OFFSET_LO, FOLLOW_OFFSET[31:0]);
    reg_write(REG_AGG_OFFSET_HI, {16'h0, FOLLOW_OFFSET[47:32]});
    reg_write(REG_LOCK_THRESHOLD, 32'hFFFF_FFFF);

    // first start after rst_n: the idle reader refills the words of its last indices (word w and the next) from
    // memory 2, and the start lies near the end of the upper one
    for (int w = 0; w < 3; w++) begin
      agg_park_running(2, 9'(w), 6);
      core_reset();
      half_chip = 16'(128 * (w + 2) - 5);
      agg_run($sformatf("first start after rst_n at %h, stopped in word %0d", half_chip, w), 2, half_chip,
              phase_t'(NOMINAL_RATE), 1'b0, 60);
    end

    // words held: the start needs the parked word and the next
    foreach (STALE_WORD[i]) begin
      agg_park(2, {STALE_WORD[i], 7'h20});
      agg_run($sformatf("held, start at %h", {STALE_WORD[i], 7'h7C}), 2, {STALE_WORD[i], 7'h7C}, phase_t'(NOMINAL_RATE),
              1'b1, 60);
    end

    // the first word in the held upper word and the second in the word after, whose slot holds the word four below
    foreach (STALE_WORD[i]) begin
      for (int j = 1; j <= 9; j++) begin
        half_chip = 16'(128 * (int'(STALE_WORD[i]) + 2) - j);
        agg_park_running(2, STALE_WORD[i], 6);
        agg_run($sformatf("stopped in word %h, start at %h", STALE_WORD[i], half_chip), 2, half_chip,
                phase_t'(NOMINAL_RATE), 1'b0, 60);
      end
    end

    // another memory: the held words belong to the memory of the stop
    for (int below = 1; below <= 6; below += 5) begin
      agg_park_running(2, 9'h036, below);
      agg_run($sformatf("stopped in word 036 of memory 2 after %0d words, start on memory 3 at 1B7C", below), 3, 16'h1B7C,
              phase_t'(NOMINAL_RATE), 1'b0, 60);
      agg_park_running(3, 9'h014, below);
      agg_run($sformatf("stopped in word 014 of memory 3 after %0d words, start on memory 2 at 0A7D", below), 2, 16'h0A7D,
              phase_t'(NOMINAL_RATE), 1'b0, 60);
    end
    agg_park(3, 16'h1B40);
    agg_run("parked on memory 3, start on memory 3 at 1B7C", 3, 16'h1B7C, phase_t'(NOMINAL_RATE), 1'b1, 60);

    // following a loop whose rate jumps between its clamps at each update, with starts at random times and phases,
    // some while running
    reg_write(REG_CTRL, ctrl_word(1'b0, 1'b0, 1'b0, 1'b1, 1'b0));
    follow_round("follow with K1 32", "", 8, 4, 32, 0, 14);
    follow_round("follow with K1 41", "", 8, 4, 41, 0, 14);
    track_with_agg_starts("", 8);
    if (follow_starts > 0) measure_follow_starts();
    tracked_code_round(120);
    note($sformatf("%0d aggressor starts checked", agg_starts));
  endtask

  // starts at random times and phases, some while running, and with reads of the aggressor memory where asked;
  // with pinned, three starts in four take pinned_phase
  task automatic follow_series(input string label, input int starts, input bit reads, input bit pinned = 1'b0,
                               input logic [15:0] pinned_phase = '0);
    logic [63:0] draw;
    logic [15:0] code_phase;
    bit running;
    follow_what.delete();
    follow_pulse.delete();
    follow_last.delete();
    follow_phase.delete();
    follow_competed.delete();
    running = 1'b0;
    wait_cycles(24);
    for (int i = 0; i < starts; i++) begin
      draw = next_random();
      wait_cycles(int'(draw[20:16]));
      code_phase = (pinned && draw[31:30] != 2'b00) ? pinned_phase : draw[15:0];
      follow_start($sformatf("%s, start %0d at %h", label, i, code_phase), code_phase, reads, running);
      if (reads) code_reads(follow_pulse[i], follow_pulse[i] + 31 + int'(draw[25:21]), int'(draw[29:27]));
      else wait_cycles(30 + int'(draw[25:21]));
      if (draw[26]) follow_stop(running);
    end
    follow_stop(running);
  endtask

  // further reads of the aggressor memory until the given edge
  task automatic code_reads(input longint pulse, input longint last_edge, input int delay);
    longint asked;
    string edges;
    wait_cycles(delay);
    edges = "";
    while (cycle < last_edge) begin
      code_read(asked);
      edges = {edges, " ", edge_name(asked, pulse)};
    end
    follow_competed[follow_competed.size() - 1] = {follow_competed[follow_competed.size() - 1], edges};
  endtask

  // A loop on random input from a random phase and hypothesis, checked against the loop that TRACK_RATE picks once
  // zero input holds it.
  task automatic follow_round(input string label, input string condition, input int tint, input int dshift, input int k1,
                              input int k2, input int starts);
    logic [63:0] draw;
    longint pulse;
    phase_t loaded;
    phase_t rate;
    phase_t read_rate;
    phase_t end_phase;
    loop_model loop;
    draw = next_random();
    rate = phase_t'(NOMINAL_RATE);
    adc_mode = ADC_RANDOM;
    follow_loop_start(draw[31:16], rate, int'(draw[10:0]), {10'h0, 6'(k2), 2'b0, 6'(k1), 2'b0, 6'(dshift)}, tint, pulse,
                      loaded);
    follow_series(label, starts, 1'b0);

    // TR holds once the update of the first integration of zero input alone has landed, up to two TINT and the
    // loop's latency after the switch
    adc_mode = ADC_ZERO;
    wait_cycles(104 + 2 * tint);
    read_track_rate(read_rate);
    command(CMD_TRACK_STOP);
    fit_loop(label, pulse, loaded, rate, FOLLOW_OFFSET, dshift, k1, k2, tint, read_rate, loop);
    if (loop != null) begin
      note($sformatf("%s: %0d updates, %0d starts", label, loop.integrations, follow_pulse.size()));
      foreach (follow_pulse[i]) begin
        check_agg_words(follow_what[i], follow_pulse[i], follow_last[i], 2, loop, follow_phase[i], '0, 1'b0, end_phase);
        if (condition != "") record_follow(condition, follow_what[i], follow_pulse[i], follow_competed[i]);
      end
    end
  endtask

  // Victim memory 0 holds the aggressor's code, which the ADC carries with noise at the tracked hypothesis, beside a
  // continuous acquisition. Most updates then throw TR to one of its clamps, so most starts wait through an AR change.
  localparam logic [15:0] TRACKED_CODE_PHASE = 16'hDBA4;
  localparam logic [31:0] TRACKED_CODE_SHAPE = 32'h0000_2104;

  // 79 of the 120 starts see AR change in the wait; fewer than 60 would leave the round without its case
  localparam int TRACKED_CODE_CHANGES = 60;

  task automatic tracked_code_round(input int starts);
    logic [63:0] draw;
    longint pulse;
    phase_t loaded;
    phase_t read_rate;
    phase_t end_phase;
    loop_model loop;
    acq_model source;
    int hyp;
    int changes;
    string label;
    label = "tracked code";
    load_code(0, codes[2]);
    reg_write(REG_CTRL, ctrl_word(1'b0, 1'b0, 1'b0, 1'b1, 1'b0));
    draw = next_random();
    hyp = int'(draw[10:0]);

    // The input must not be zero from the load on, or integration grids a whole TINT apart give the same TR. The
    // victim takes the loaded phase once the start cycle is known.
    source = new(lanes);
    source.code = codes[0];
    source.code_phase = draw[31:16];
    source.rate = phase_t'(NOMINAL_RATE);
    source.start = cycle;
    gen_acq = source;
    gen_freq = 32'h0;
    uniform_victim = 1'b0;
    victim_hyp = '{hyp};
    victim_amp_i = '{40};
    victim_amp_q = '{0};
    noise_amp = 8;
    signal_from = cycle + 1;
    adc_mode = ADC_SIGNAL;
    follow_loop_start(draw[31:16], phase_t'(NOMINAL_RATE), hyp, TRACKED_CODE_SHAPE, 8, pulse, loaded);
    source.start = pulse + 2;
    reg_write(REG_ACQ_WINDOWS, 32'h0);
    command(CMD_ACQ_START);
    follow_series(label, starts, 1'b0, 1'b1, TRACKED_CODE_PHASE);
    adc_mode = ADC_ZERO;
    noise_amp = 0;
    command(CMD_ACQ_STOP);
    reg_write(REG_ACQ_WINDOWS, 32'h1);

    wait_cycles(104 + 2 * 8);
    read_track_rate(read_rate);
    command(CMD_TRACK_STOP);
    fit_loop(label, pulse, loaded, phase_t'(NOMINAL_RATE), FOLLOW_OFFSET, 4, 33, 0, 8, read_rate, loop);
    if (loop == null) return;
    note($sformatf("%s: %0d updates, %0d starts", label, loop.integrations, follow_pulse.size()));
    changes = 0;
    foreach (follow_pulse[i]) begin
      check_agg_words(follow_what[i], follow_pulse[i], follow_last[i], 2, loop, follow_phase[i], '0, 1'b0, end_phase);
      record_follow("d_tracked_code", follow_what[i], follow_pulse[i], "");
      if (seen_changed) changes++;
    end
    report_follow("d_tracked_code");
    if (changes < TRACKED_CODE_CHANGES)
      fail($sformatf("%s: %0d of %0d starts saw AR change in the wait, fewer than %0d", label, changes,
                     follow_pulse.size(), TRACKED_CODE_CHANGES));
  endtask

  // TRACK_START and AGG_START in one command, with the aggressor stopped or running: the new loop's phase,
  // extrapolated back at its start rate, gives A(0)
  task automatic track_with_agg_starts(input string condition, input int count);
    logic [63:0] draw;
    longint pulse;
    longint next_pulse;
    longint acq_pulse;
    phase_t loaded;
    phase_t rate;
    phase_t end_phase;
    loop_model loop;
    bit running;
    int hyp;
    string what;
    rate = phase_t'(48'h1_2345_6789);
    adc_mode = ADC_ZERO;
    follow_loop_start(16'h3000, rate, 0, 32'h0004_080C, 64, pulse, loaded);
    acq_pulse = pulse;
    loop = new(pulse, loaded, rate, FOLLOW_OFFSET, 12, 8, 4, 64, pulse + 100);
    running = 1'b0;
    for (int i = 0; i < count; i++) begin
      draw = next_random();
      hyp = int'(draw[42:32]);
      reg_write(REG_TRACK_HYP, 32'(hyp));
      reg_write(REG_TINT, 32'(64 + 4 * (draw[3:0] % 16)));
      if (draw[43]) begin
        reg_write(REG_AGG_CODE_PHASE, {16'h0, draw[63:48]});
        command(CMD_AGG_START);
        pulse = pulse_of(last_response_edge);
        running = 1'b1;
      end
      reg_write(REG_AGG_CODE_PHASE, {16'h0, draw[31:16]});
      wait_cycles(40 + int'(draw[50:44]));
      command(CMD_TRACK_START | CMD_AGG_START);
      next_pulse = pulse_of(last_response_edge);
      wait_cycles(2);
      if (running) begin
        what = $sformatf("follow start %0d at %h before TRACK_START with AGG_START", i, draw[63:48]);
        check_agg_words(what, pulse, next_pulse, 2, loop, draw[63:48], '0, 1'b0, end_phase);
        if (condition != "") record_follow(condition, what, pulse, "");
      end
      loaded = (phase_t'(16'h3000 - 16'(hyp)) << 32) + phase_t'(4 * (next_pulse - acq_pulse) * longint'(rate));
      loop = new(next_pulse, loaded, rate, FOLLOW_OFFSET, 12, 8, 4, 64, next_pulse + 100);
      wait_cycles(60);
      command(CMD_AGG_STOP);
      wait_cycles(4);
      what = $sformatf("TRACK_START with AGG_START %0d, h=%0d at %h", i, hyp, draw[31:16]);
      check_agg_words(what, next_pulse, pulse_of(last_response_edge), 2, loop, draw[31:16], '0, 1'b0, end_phase);
      if (condition != "") record_follow(condition, what, next_pulse, "");
      running = 1'b0;
    end
    command(CMD_TRACK_STOP);
  endtask

  // A steady rate near the clamp: with zero input TR holds and with the longest TINT no update comes, so the starts
  // follow the loop at its start rate. Acquisition can run beside them on victim memory 0, and the aggressor memory can
  // be read over AXI, the only other requester of its SRAM.
  task automatic steady_round(input string label, input string condition, input phase_t rate, input bit acquire,
                              input bit reads, input int starts);
    logic [63:0] draw;
    longint pulse;
    phase_t loaded;
    phase_t read_rate;
    phase_t end_phase;
    loop_model loop;
    string beside;
    beside = "";
    if (acquire) beside = ", acquisition on victim memory 0";
    draw = next_random();
    adc_mode = ADC_ZERO;
    follow_loop_start(draw[31:16], rate, int'(draw[10:0]), 32'h0002_0810, 16380, pulse, loaded);
    if (acquire) begin
      reg_write(REG_ACQ_WINDOWS, 32'h0);
      command(CMD_ACQ_START);
    end
    follow_series(label, starts, reads);
    if (acquire) begin
      command(CMD_ACQ_STOP);
      reg_write(REG_ACQ_WINDOWS, 32'h1);
    end
    read_track_rate(read_rate);
    command(CMD_TRACK_STOP);
    if (read_rate !== rate) fail($sformatf("%s: TRACK_RATE %h after zero input, start rate %h", label, read_rate, rate));
    loop = new(pulse, loaded, rate, FOLLOW_OFFSET, 16, 8, 2, 16380, cycle + 1000000);
    foreach (follow_pulse[i]) begin
      check_agg_words(follow_what[i], follow_pulse[i], follow_last[i], 2, loop, follow_phase[i], '0, 1'b0, end_phase);
      record_follow(condition, follow_what[i], follow_pulse[i], {beside, follow_competed[i]});
    end
  endtask

  // following starts in bulk

  typedef struct {
    string condition;
    string what;
    longint pulse;
    longint delay;
    bit changed;
    int bad;
    phase_t phase;
    phase_t rate;
    string competed;
  } follow_record_t;

  follow_record_t follow_records[$];
  string follow_conditions[$];

  function automatic void record_follow(input string condition, input string what, input longint pulse,
                                        input string competed);
    follow_record_t record;
    record.condition = condition;
    record.what = what;
    record.pulse = pulse;
    record.delay = seen_delay;
    record.changed = seen_changed;
    record.bad = seen_bad;
    record.phase = seen_phase;
    record.rate = seen_rate;
    record.competed = competed;
    follow_records.push_back(record);
    if (follow_conditions.size() == 0 || follow_conditions[follow_conditions.size() - 1] != condition)
      follow_conditions.push_back(condition);
    note($sformatf("start %s: %s", condition, follow_details(record)));
  endfunction

  function automatic string follow_details(input follow_record_t record);
    string rate_change;
    rate_change = "held";
    if (record.changed) rate_change = "changed";
    return $sformatf("s=%0d, first word s+%0d, AR %s in the wait, %0d samples wrong, A(0) %h (word %h, chip %0d), AR %h, %s%s",
                     record.pulse, record.delay, rate_change, record.bad, record.phase, record.phase[47:39],
                     record.phase[38:33], record.rate, record.what, record.competed);
  endfunction

  function automatic void report_follow(input string condition);
    int count[64];
    int changed[64];
    int total;
    int changes;
    int wrong;
    int widest;
    int worst;
    int worst_held;
    string bar;
    string delay;
    foreach (count[d]) begin
      count[d] = 0;
      changed[d] = 0;
    end
    total = 0;
    changes = 0;
    wrong = 0;
    worst = -1;
    worst_held = -1;
    foreach (follow_records[i]) begin
      int d;
      if (follow_records[i].condition != condition) continue;
      d = (follow_records[i].delay < 0 || follow_records[i].delay > 62) ? 63 : int'(follow_records[i].delay);
      count[d]++;
      total++;
      if (follow_records[i].changed) begin
        changed[d]++;
        changes++;
      end
      if (follow_records[i].bad != 0) wrong++;
      if (worst < 0 || follow_records[i].delay > follow_records[worst].delay) worst = i;
      if (!follow_records[i].changed && (worst_held < 0 || follow_records[i].delay > follow_records[worst_held].delay))
        worst_held = i;
    end
    widest = 1;
    foreach (count[d]) if (count[d] > widest) widest = count[d];
    note($sformatf("histogram %s: %0d starts, %0d with AR changed in the wait, %0d with a wrong sample", condition, total,
                   changes, wrong));
    foreach (count[d]) begin
      if (count[d] == 0) continue;
      bar = "";
      for (int j = 0; j < (count[d] * 40 + widest - 1) / widest; j++) bar = {bar, "#"};
      delay = "none";
      if (d < 63) delay = $sformatf("s+%0d", d);
      note($sformatf("histogram %s %s: %4d, %4d after an AR change  %s", condition, delay, count[d], changed[d], bar));
    end
    if (worst >= 0) note($sformatf("worst %s: %s", condition, follow_details(follow_records[worst])));
    if (worst_held >= 0) note($sformatf("worst %s with AR held: %s", condition, follow_details(follow_records[worst_held])));
  endfunction

  // +follow_starts=N gives about N starts in each condition, in rounds of 14 or 20
  task automatic measure_follow_starts();
    logic [63:0] draw;
    phase_t rate;
    int rounds;
    string steady_names[4];
    steady_names = '{"c_steady", "c_acquisition", "c_reads", "c_acquisition_reads"};
    rounds = (follow_starts + 13) / 14;
    for (int r = 0; r < rounds; r++)
      follow_round($sformatf("clamps, round %0d", r), "a_clamps", 8, 4, (r % 2 == 0) ? 32 : 41, 0, 14);
    for (int r = 0; r < rounds; r++)
      follow_round($sformatf("TINT %0d, round %0d", 64 + 4 * (r % 16), r), "b_small_steps", 64 + 4 * (r % 16), 12, 8, 4,
                   14);
    track_with_agg_starts("b_track_start", (2 * follow_starts + 2) / 3);
    rounds = (follow_starts + 19) / 20;
    for (int c = 0; c < 4; c++) begin
      for (int r = 0; r < rounds; r++) begin
        draw = next_random();
        rate = phase_t'(RATE_LIMIT) - ((r % 2 == 0) ? '0 : phase_t'(draw[27:0]));
        steady_round($sformatf("steady rate %h, round %0d", rate, r), steady_names[c], rate, c[0], c[1], 20);
      end
    end
    foreach (follow_conditions[i]) report_follow(follow_conditions[i]);
  endtask

  // commands that meet a running tracking loop

  localparam logic [15:0] RESTART_PHASE = 16'h1234;
  localparam phase_t RESTART_RATE = phase_t'(48'h1_0001_2345);

  function automatic phase_t reference_at(longint start, logic [15:0] code_phase, phase_t rate, longint position);
    return phase_t'((longint'(code_phase) <<< 32) + (position - 4 * start) * longint'(rate));
  endfunction

  task automatic acquisition_start(input logic [31:0] freq, output longint start);
    logic [31:0] value;
    reg_write(REG_CARRIER_FREQ, freq);
    command(CMD_ACQ_START);
    start = pulse_of(last_response_edge) + 2;
    reg_read(REG_ACQ_START_CYCLE, value);
    if (longint'(value) != start) fail($sformatf("ACQ_START_CYCLE %0d, the command's pulse gives %0d", value, start));
    fe.restart(start, freq);
  endtask

  // An ACQ_START with a new CARRIER_FREQ while tracking runs on random input: word S-1 keeps the old S and F in
  // all four samples. Zero input after each part holds TR, so that TRACK_RATE is read exactly.
  task automatic restart_round(input string what, input logic [31:0] old_freq, input logic [31:0] new_freq,
                               input int hyp);
    longint old_start;
    longint start;
    longint pulse;
    phase_t loaded;
    phase_t read_rate;
    loop_model loop;
    loop_model other;
    frontend_model other_fe;

    acquisition_start(old_freq, old_start);
    reg_write(REG_TRACK_HYP, 32'(hyp));
    command(CMD_TRACK_START);
    pulse = pulse_of(last_response_edge);
    loaded = reference_at(old_start, RESTART_PHASE, RESTART_RATE, 4 * (pulse + 2)) - (phase_t'(hyp) << 32);
    adc_mode = ADC_RANDOM;
    wait_cycles(200);
    adc_mode = ADC_ZERO;
    wait_cycles(100);
    read_track_rate(read_rate);
    fit_loop(what, pulse, loaded, RESTART_RATE, '0, 13, 10, 2, 8, read_rate, loop);
    if (loop == null) return;

    adc_mode = ADC_RANDOM;
    wait_cycles(60);
    acquisition_start(new_freq, start);
    wait_cycles(60);
    adc_mode = ADC_ZERO;
    wait_cycles(100);
    read_track_rate(read_rate);

    // the same loop with word S-1 rotated as if the new acquisition had started one cycle earlier
    other_fe = new();
    foreach (fe.restart_cycle[i])
      other_fe.restart(fe.restart_cycle[i] - (fe.restart_cycle[i] == start), fe.restart_freq[i]);
    other = new(pulse, loaded, RESTART_RATE, '0, 13, 10, 2, 8, loop.first_quarter);
    loop.run(adc_log, fe, codes[0], cycle - 1);
    other.run(adc_log, other_fe, codes[0], cycle - 1);
    if (old_freq != new_freq && other.filter.track_rate == loop.filter.track_rate)
      fail($sformatf("%s: the random words do not tell the rotation of word S-1 apart", what));
    if (read_rate !== loop.filter.track_rate)
      fail($sformatf("%s: TRACK_RATE %h after ACQ_START (S=%0d, CARRIER_FREQ %h to %h), the model gives %h", what, read_rate,
                     start, old_freq, new_freq, loop.filter.track_rate));
    else
      note($sformatf("%s: TRACK_RATE %h after ACQ_START at S=%0d, %0d updates", what, read_rate, start, loop.integrations));
    command(CMD_TRACK_STOP);
  endtask

  // One tracking event for each lock change, in order. At rate 0 on a constant input, T stays at
  // (ACQ_CODE_PHASE - h) * 2^32 and lock is set after the fourth integration that counts; the clearing command
  // is swept across that update, and for TRACK_START the loop locks again before TRACK_STOP.
  task automatic lock_try(input string what, input logic [31:0] clearing, input int quarter, input int delay,
                          input logic [15:0] phase);
    logic [31:0] value;
    longint words_before;
    longint start_pulse;
    longint clear_pulse;
    int count;
    string seen;
    bit bad;
    logic [31:0] overflow;
    reg_read(REG_EVT_OVERFLOW, overflow);
    words_before = evt_words;

    // the start pulse lands on either half of the clk_quarter cycle, which moves the lock update by two cycles
    do @(negedge clk_core); while (cycle % 4 != quarter);
    command(CMD_TRACK_START);
    start_pulse = pulse_of(last_response_edge);
    wait_cycles(delay);
    command(clearing);
    clear_pulse = pulse_of(last_response_edge);
    if (clearing == CMD_TRACK_START) begin
      wait_cycles(100);
      command(CMD_TRACK_STOP);
    end
    wait_cycles(60);
    reg_read(REG_STATUS, value);
    if (value[4] !== 1'b0) fail($sformatf("%s: lock set after TRACK_STOP, STATUS %h", what, value));
    count = int'(evt_words - words_before);
    seen = "";
    bad = 1'b0;
    for (longint n = words_before; n < evt_words; n++) begin
      seen = {seen, event_lock(evt_log_word[n]) ? "1" : "0"};
      bad |= event_lock(evt_log_word[n]) != ((n - words_before) % 2 == 0);
      if (event_phase(evt_log_word[n]) !== phase)
        fail($sformatf("%s: event word %h carries phase %h, T gives %h", what, evt_log_word[n],
                       event_phase(evt_log_word[n]), phase));
      if (n > words_before && event_time(evt_log_word[n]) < event_time(evt_log_word[n - 1]))
        fail($sformatf("%s: event word %h sent after one with a later timestamp, %h", what, evt_log_word[n],
                       evt_log_word[n - 1]));
    end
    if (clearing == CMD_TRACK_START) bad |= count != 2 && count != 4;
    else bad |= count != 0 && count != 2;
    if (bad)
      fail($sformatf("%s: event words give lock %s for a clear at s+%0d, one word for each change expected (%s)", what,
                     seen, clear_pulse - start_pulse, clearing == CMD_TRACK_START ? "10 or 1010" : "none or 10"));
    reg_read(REG_EVT_OVERFLOW, value);
    if (value !== overflow)
      fail($sformatf("%s: EVT_OVERFLOW from %0d to %0d with the queue never full, clear at s+%0d", what, overflow, value,
                     clear_pulse - start_pulse));
  endtask

  // ACQ_START with a new CARRIER_FREQ while tracking runs, and TRACK_STOP or TRACK_START beside a lock change
  task automatic run_track_restart();
    int hyp;
    longint start;
    logic [63:0] draw;
    logic [15:0] half_chip;

    load_code(0, barbel_code::lfsr(32'h6B01, 14));
    load_code(1, barbel_code::lfsr(32'h00C7, 1));
    reg_write(REG_CTRL, ctrl_word(1'b1, 1'b0, 1'b0, 1'b0, 1'b0));
    reg_write(REG_ACQ_CODE_PHASE, {16'h0, RESTART_PHASE});
    reg_write(REG_ACQ_RATE_LO, RESTART_RATE[31:0]);
    reg_write(REG_ACQ_RATE_HI, {16'h0, RESTART_RATE[47:32]});
    reg_write(REG_ACQ_WINDOWS, 32'h0);
    reg_write(REG_TINT, 32'd8);
    reg_write(REG_LOOP_SHAPE, {10'h0, 6'd2, 2'b0, 6'd10, 2'b0, 6'd13});
    reg_write(REG_LOCK_THRESHOLD, 32'hFFFF_FFFF);

    // front end restarts: CARRIER_FREQ unchanged, then changed
    restart_round("same CARRIER_FREQ", 32'h0123_4567, 32'h0123_4567, 77);
    for (int i = 0; i < 3; i++) begin
      draw = next_random();
      restart_round($sformatf("new CARRIER_FREQ %0d", i), draw[31:0], draw[63:32], int'(draw[42:32]));
    end
    command(CMD_ACQ_STOP);

    // lock events: rate 0 on a constant input
    hyp = 5;
    half_chip = 16'h2A40;
    constant_word = {4{8'h00, 8'h40}};
    adc_mode = ADC_CONSTANT;
    reg_write(REG_CTRL, ctrl_word(1'b0, 1'b0, 1'b0, 1'b0, 1'b1));
    reg_write(REG_CARRIER_FREQ, 32'h0);
    reg_write(REG_ACQ_CODE_PHASE, {16'h0, half_chip});
    reg_write(REG_ACQ_RATE_LO, 32'h0);
    reg_write(REG_ACQ_RATE_HI, 32'h0);
    reg_write(REG_TRACK_HYP, 32'(hyp));
    reg_write(REG_LOCK_THRESHOLD, 32'h0);
    acquisition_start(32'h0, start);
    command(CMD_ACQ_STOP);
    for (int quarter = 0; quarter < 4; quarter += 2) begin
      for (int delay = 20; delay < 64; delay += 2) begin
        lock_try($sformatf("TRACK_STOP %0d cycles after TRACK_START", delay), CMD_TRACK_STOP, quarter, delay,
                 half_chip - 16'(hyp));
        lock_try($sformatf("TRACK_START %0d cycles after TRACK_START", delay), CMD_TRACK_START, quarter, delay,
                 half_chip - 16'(hyp));
      end
    end
    adc_mode = ADC_ZERO;
  endtask

  // AXI writes to the victim word that the acquisition reader holds, one in each dwell at a moving place, with the
  // word's own data, so that the window's results and store stay exact

  task automatic run_code_write();
    acq_model model;
    logic [31:0] value;
    logic [1:0] resp;
    int bad_words;
    bit dwell_ok[];
    longint at;
    longint ahead;
    int dwell;
    int word;
    int half;
    phase_t phase;

    load_code(0, barbel_code::lfsr(32'h3A0F, 7));
    model = new(lanes);
    model.code = codes[0];
    model.seg = 128;
    model.coh = 1;
    model.ncoh = 1;
    model.eshift = 14;
    model.threshold = 6000;
    model.code_phase = 16'h0C35;
    model.rate = phase_t'(NOMINAL_RATE);
    victim_hyp = '{lanes + 5, 1000};
    victim_amp_i = '{26, -12};
    victim_amp_q = '{-8, 22};
    noise_amp = 5;
    configure_acquisition(model, 32'h0051_0000, 1, ctrl_word(1'b0, 1'b0, 1'b0, 1'b0, 1'b0));
    adc_mode = ADC_SIGNAL;
    start_acquisition(model, 32'h0051_0000);

    // the word of lane 0's replica ten cycles after the write's handshake, which the reader holds when the write lands
    for (int d = 1; d < dwells; d++) begin
      wait_until(model.dwell_start(0, d) + (53 * d) % model.dwell_length() - 10);
      at = cycle + 4;
      ahead = at + 10;
      dwell = int'((ahead - model.start) / model.dwell_length());
      if (dwell >= dwells) break;
      phase = model.reference(4 * ahead) - (phase_t'(dwell * lanes) << 32);
      word = int'(phase[47:39]);
      half = d % 2;
      note($sformatf("dwell %0d: write of victim memory 0 word %h half %0d, lane 0's word at c+10", d, 9'(word), half));
      axi_write(CODE_BASE + 16'(8 * word + 4 * half), codes[0].half_word(2 * word + half), 4'hF, resp);
      if (resp !== RESP_OKAY) fail($sformatf("dwell %0d: write to victim word %h answered %b", d, 9'(word), resp));
      note($sformatf("dwell %0d: write taken at edge %0d, %0d cycles into dwell %0d", d, last_request_edge,
                     last_request_edge - model.dwell_start(0, dwell), dwell));
    end

    wait_result(1, 3 * model.window_length());
    adc_mode = ADC_ZERO;
    model.run_window(0, adc_log, fe);
    check_results(model, 1);
    check_store(model, 0, HYPOTHESES, bad_words, dwell_ok);
    reg_read(REG_STATUS, value);
    if (value[0] !== 1'b0 || value[2] !== 1'b1) fail($sformatf("STATUS %h after the window", value));
  endtask
