  // combined acquisition and tracking commands

  localparam logic [15:0] REG_CYCLE_COUNT = 16'h0080;
  localparam int COMBINED_RANDOM_CASES = 8;

  command_model combined_model;
  logic [15:0] combined_code_phase;
  phase_t combined_rate;
  int combined_hyp;
  longint combined_status_lag;

  task automatic combined_settings(input logic [15:0] code_phase, input phase_t rate, input int hyp);
    reg_write(REG_ACQ_CODE_PHASE, {16'h0, code_phase});
    reg_write(REG_ACQ_RATE_LO, rate[31:0]);
    reg_write(REG_ACQ_RATE_HI, {16'h0, rate[47:32]});
    reg_write(REG_TRACK_HYP, 32'(hyp));
    combined_code_phase = code_phase;
    combined_rate = rate;
    combined_hyp = hyp;
  endtask

  // the acq_start pulse is one edge after BVALID, which is registered two edges before the response handshake
  function automatic longint pulse_of(longint response_edge);
    return response_edge - 1;
  endfunction

  task automatic combined_command(input logic [31:0] bits, output longint pulse);
    command(bits);
    pulse = pulse_of(last_response_edge);
    combined_model.take(pulse, bits[5:0], combined_code_phase, combined_rate, combined_hyp);
  endtask

  // Two CMD writes with the second address and data held from the cycle after the first is accepted,
  // so the second is taken at the first clk_half edge that the slave allows.
  task automatic command_pair(input logic [31:0] first, input logic [31:0] second, output longint first_pulse,
                              output longint second_pulse);
    int address_count;
    int data_count;
    int answers;
    bit address_taken;
    bit data_taken;
    longint begun;
    longint response[2];
    to_drive_point();
    begun = cycle;
    s_axi_awaddr = REG_CMD;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = first;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    address_count = 0;
    data_count = 0;
    answers = 0;
    while (answers < 2) begin
      to_sample_point();
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      if (address_taken || data_taken) last_request_edge = cycle + 1;
      if (s_axi_bvalid === 1'b1) begin
        if (s_axi_bresp !== RESP_OKAY) fail($sformatf("CMD write %0d of a pair answered %b", answers, s_axi_bresp));
        response[answers] = cycle + 1;
        last_response_edge = cycle + 1;
        answers++;
      end
      to_drive_point();
      if (address_taken) begin
        address_count++;
        if (address_count == 2) s_axi_awvalid = 1'b0;
      end
      if (data_taken) begin
        data_count++;
        s_axi_wdata = second;
        if (data_count == 2) s_axi_wvalid = 1'b0;
      end
      if (cycle - begun > AXI_TIMEOUT) begin
        fail("CMD write pair not answered");
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    first_pulse = pulse_of(response[0]);
    second_pulse = pulse_of(response[1]);
    combined_model.take(first_pulse, first[5:0], combined_code_phase, combined_rate, combined_hyp);
    combined_model.take(second_pulse, second[5:0], combined_code_phase, combined_rate, combined_hyp);
  endtask

  // core cycle whose status a read answered at response_edge returns, from a read of CYCLE
  task automatic measure_status_lag();
    logic [31:0] value;
    longint lag[2];
    for (int i = 0; i < 2; i++) begin
      reg_read(REG_CYCLE_COUNT, value);
      lag[i] = last_response_edge - longint'(value);
      wait_cycles(3 + i);
    end
    if (lag[0] != lag[1]) fail($sformatf("CYCLE reads %0d and %0d cycles before the response", lag[0], lag[1]));
    combined_status_lag = lag[0];
    note($sformatf("status of a read is taken %0d core cycles before its response edge", combined_status_lag));
  endtask

  // T(m) of the tracking timing formula from the captured settings alone, advanced at track_rate after the load
  function automatic phase_t formula_track(logic [15:0] code_phase, phase_t rate, longint start, longint pulse, int hyp,
                                           phase_t track_rate, longint position);
    phase_t loaded;
    loaded = phase_t'((longint'(code_phase) <<< 32) + (4 * (pulse + 2) - 4 * start) * longint'(rate)) -
             (phase_t'(hyp) << 32);
    return loaded + phase_t'((position - 4 * (pulse + 2)) * longint'(track_rate));
  endfunction

  // TRACK_PHASE against the model and the formula; other is what the other reference would give
  task automatic check_loaded(input string what, input longint pulse, input logic [15:0] code_phase, input phase_t rate,
                              input longint start, input int hyp, input logic [15:0] other_phase, input phase_t other_rate,
                              input longint other_start);
    logic [31:0] value;
    logic [31:0] high;
    logic [15:0] seen;
    phase_t model_t;
    phase_t formula_t;
    phase_t other_t;
    longint position;

    reg_read(REG_STATUS, value);
    if (value[3] !== 1'b1) fail($sformatf("%s: tracking not running, STATUS %h", what, value));
    reg_read(REG_TRACK_RATE_LO, value);
    reg_read(REG_TRACK_RATE_HI, high);
    if ({high[15:0], value} !== combined_model.track_rate || {high[15:0], value} !== rate)
      fail($sformatf("%s: TRACK_RATE %h, model %h, captured ACQ_RATE %h", what, {high[15:0], value},
                     combined_model.track_rate, rate));

    // TRACK_PHASE shows the prompt sample 0 of the bus word, four cycles behind its ADC cycle
    reg_read(REG_TRACK_PHASE, value);
    seen = value[15:0];
    position = 4 * (last_response_edge - combined_status_lag - 4);
    model_t = combined_model.track(position);
    formula_t = formula_track(code_phase, rate, start, pulse, hyp, rate, position);
    other_t = formula_track(other_phase, other_rate, other_start, pulse, hyp, rate, position);
    if (model_t !== formula_t)
      fail($sformatf("%s: model T %h and formula T %h differ at m=%0d", what, model_t, formula_t, position));
    if (value[31:16] !== 16'h0 || seen !== model_t[47:32] || seen !== formula_t[47:32])
      fail($sformatf("%s: TRACK_PHASE %h at m=%0d, model %h, formula %h (the other reference gives %h)", what, value,
                     position, model_t[47:32], formula_t[47:32], other_t[47:32]));
    else
      note($sformatf("%s: TRACK_PHASE %h at m=%0d, pulse s=%0d, S=%0d, h=%0d", what, seen, position, pulse, start, hyp));
  endtask

  task automatic check_start_cycle(input string what, input longint expected);
    logic [31:0] value;
    reg_read(REG_ACQ_START_CYCLE, value);
    if (longint'(value) != expected) fail($sformatf("%s: ACQ_START_CYCLE %0d, expected %0d", what, value, expected));
  endtask

  task automatic wait_acquisition_end(input string what);
    logic [31:0] value;
    longint begun;
    begun = cycle;
    forever begin
      reg_read(REG_STATUS, value);
      if (value[0] === 1'b0) break;
      if (cycle - begun > longint'(dwells) * 400 + 4000) begin
        fail($sformatf("%s: acquisition of one window still running", what));
        break;
      end
      wait_cycles(500);
    end
  endtask

  task automatic run_combined();
    logic [31:0] value;
    longint seed;
    longint pulse;
    longint track_pulse;
    longint old_start;
    longint new_start;
    longint last_start;
    logic [15:0] old_phase;
    logic [15:0] new_phase;
    logic [15:0] last_phase;
    phase_t old_rate;
    phase_t new_rate;
    phase_t last_rate;
    int hyp;
    string what;

    // the bench's seed, moved by +seed
    if ($value$plusargs("seed=%d", seed)) noise_state ^= 64'(seed) * 64'h2545_F491_4F6C_DD1D;
    combined_model = new();
    load_code(0, barbel_code::lfsr(32'h2C3D, 7));
    reg_write(REG_CTRL, ctrl_word(1'b0, 1'b0, 1'b0, 1'b0, 1'b0));
    reg_write(REG_CARRIER_FREQ, 32'h0);
    reg_write(REG_ACQ_WINDOWS, 32'h0);
    adc_mode = ADC_ZERO;
    measure_status_lag();

    // design review R16: rate 0, old phase 0x1000, new phase 0x3000
    combined_settings(16'h1000, '0, 0);
    combined_command(CMD_ACQ_START, pulse);
    old_start = pulse + 2;
    check_start_cycle("R16 first start", old_start);
    wait_cycles(64);
    combined_command(CMD_TRACK_START, track_pulse);
    check_loaded("R16 TRACK_START alone before", track_pulse, 16'h1000, '0, old_start, 0, 16'h1000, '0, old_start);
    combined_settings(16'h3000, '0, 0);
    combined_command(CMD_ACQ_START | CMD_TRACK_START, pulse);
    new_start = pulse + 2;
    check_start_cycle("R16 combined", new_start);
    check_loaded("R16 combined", pulse, 16'h3000, '0, new_start, 0, 16'h1000, '0, old_start);
    wait_cycles(40);
    combined_command(CMD_TRACK_START, track_pulse);
    check_loaded("R16 TRACK_START alone after", track_pulse, 16'h3000, '0, new_start, 0, 16'h1000, '0, old_start);
    last_phase = 16'h3000;
    last_rate = '0;
    last_start = new_start;

    // random phases, rates and hypotheses; the old acquisition running, stopped or finished, tracking on or off
    for (int i = 0; i < COMBINED_RANDOM_CASES; i++) begin
      logic [63:0] draw;
      logic [63:0] rates;
      draw = next_random();
      rates = next_random();
      old_phase = draw[15:0];
      new_phase = draw[31:16];
      hyp = int'(draw[42:32]);
      old_rate = phase_t'(rates[32:0]);
      new_rate = phase_t'(rates[63:31]);
      what = $sformatf("random %0d", i);
      note($sformatf("%s: old %h at rate %h, new %h at rate %h, h=%0d, %s%s%s", what, old_phase, old_rate, new_phase,
                     new_rate, hyp, draw[43] ? "one window" : "continuous", draw[45] ? ", ACQ_STOP" : "",
                     draw[46] ? ", TRACK_STOP" : ""));

      // old acquisition, itself combined with a start of tracking when draw[44] is set
      reg_write(REG_ACQ_WINDOWS, 32'(draw[43]));
      combined_settings(old_phase, old_rate, (hyp + 1) % HYPOTHESES);
      combined_command(CMD_ACQ_START | (draw[44] ? CMD_TRACK_START : 32'h0), pulse);
      old_start = pulse + 2;
      check_start_cycle({what, " first start"}, old_start);
      if (draw[44])
        check_loaded({what, " first start"}, pulse, old_phase, old_rate, old_start, (hyp + 1) % HYPOTHESES, last_phase,
                     last_rate, last_start);
      if (draw[43]) wait_acquisition_end(what);
      else wait_cycles(20 + int'(draw[55:48]));
      if (draw[45]) command(CMD_ACQ_STOP);
      if (draw[46]) command(CMD_TRACK_STOP);

      combined_settings(new_phase, new_rate, hyp);
      combined_command(CMD_ACQ_START | CMD_TRACK_START, pulse);
      new_start = pulse + 2;
      check_start_cycle(what, new_start);
      check_loaded(what, pulse, new_phase, new_rate, new_start, hyp, old_phase, old_rate, old_start);
      wait_cycles(int'(draw[63:56]));
      combined_command(CMD_TRACK_START, track_pulse);
      check_loaded({what, " TRACK_START alone"}, track_pulse, new_phase, new_rate, new_start, hyp, old_phase, old_rate,
                   old_start);
      last_phase = new_phase;
      last_rate = new_rate;
      last_start = new_start;
    end

    // a stop in the same command wins, so tracking loads from the reference already running
    for (int i = 0; i < 2; i++) begin
      logic [63:0] draw;
      draw = next_random();
      old_phase = draw[15:0];
      old_rate = phase_t'(draw[47:16]) + phase_t'(64'h1_0000_0000 * i);
      new_phase = ~old_phase;
      new_rate = phase_t'(64'h1_FFFF_FFFF) - old_rate;
      hyp = int'(draw[58:48]);
      what = $sformatf("stop wins %0d", i);
      reg_write(REG_ACQ_WINDOWS, 32'h0);
      combined_settings(old_phase, old_rate, hyp);
      combined_command(CMD_ACQ_START, pulse);
      old_start = pulse + 2;
      wait_cycles(30 + 200 * i);
      if (i == 1) command(CMD_ACQ_STOP);
      combined_settings(new_phase, new_rate, hyp);
      combined_command(CMD_ACQ_START | CMD_ACQ_STOP | CMD_TRACK_START, pulse);
      check_start_cycle(what, old_start);
      reg_read(REG_STATUS, value);
      if (value[0] !== 1'b0) fail($sformatf("%s: acquisition running after ACQ_START with ACQ_STOP, STATUS %h", what, value));
      check_loaded(what, pulse, old_phase, old_rate, old_start, hyp, new_phase, new_rate, pulse + 2);
    end

    // TRACK_START in the next write, as soon as the AXI slave takes it
    begin
      logic [63:0] draw;
      draw = next_random();
      old_phase = draw[15:0];
      new_phase = draw[31:16];
      old_rate = phase_t'(draw[63:32]);
      new_rate = phase_t'(draw[63:32]) + phase_t'(64'h1_0000_0000);
      hyp = int'(draw[42:32]);
      combined_settings(old_phase, old_rate, hyp);
      combined_command(CMD_ACQ_START, pulse);
      old_start = pulse + 2;
      wait_cycles(100);
      combined_settings(new_phase, new_rate, hyp);
      command_pair(CMD_ACQ_START, CMD_TRACK_START, pulse, track_pulse);
      new_start = pulse + 2;
      note($sformatf("TRACK_START in the next write: pulse %0d core cycles after ACQ_START", track_pulse - pulse));
      if (track_pulse <= pulse) fail($sformatf("second CMD write taken %0d cycles after the first", track_pulse - pulse));
      check_start_cycle("next write", new_start);
      check_loaded("next write", track_pulse, new_phase, new_rate, new_start, hyp, old_phase, old_rate, old_start);
    end

    command(CMD_ACQ_STOP | CMD_TRACK_STOP);
  endtask
