`timescale 1ns/1ps

module barbel_pae_power_tb;
  import barbel_model_pkg::*;

  // register map
  localparam logic [15:0] REG_ID              = 16'h0000;
  localparam logic [15:0] REG_PARAMS          = 16'h0004;
  localparam logic [15:0] REG_CTRL            = 16'h0008;
  localparam logic [15:0] REG_CMD             = 16'h000C;
  localparam logic [15:0] REG_STATUS          = 16'h0010;
  localparam logic [15:0] REG_CARRIER_FREQ    = 16'h0014;
  localparam logic [15:0] REG_ACQ_RATE_LO     = 16'h0018;
  localparam logic [15:0] REG_ACQ_RATE_HI     = 16'h001C;
  localparam logic [15:0] REG_ACQ_CODE_PHASE  = 16'h0020;
  localparam logic [15:0] REG_SEG             = 16'h0024;
  localparam logic [15:0] REG_ACQ_SHAPE       = 16'h0028;
  localparam logic [15:0] REG_ACQ_WINDOWS     = 16'h002C;
  localparam logic [15:0] REG_THRESHOLD       = 16'h0030;
  localparam logic [15:0] REG_ACQ_START_CYCLE = 16'h0034;
  localparam logic [15:0] REG_PEAK_ENERGY     = 16'h0038;
  localparam logic [15:0] REG_PEAK_HYP        = 16'h003C;
  localparam logic [15:0] REG_OVER_COUNT      = 16'h0040;
  localparam logic [15:0] REG_RESULT_COUNT    = 16'h0044;
  localparam logic [15:0] REG_TINT            = 16'h0048;
  localparam logic [15:0] REG_LOOP_SHAPE      = 16'h004C;
  localparam logic [15:0] REG_TRACK_HYP       = 16'h0050;
  localparam logic [15:0] REG_LOCK_THRESHOLD  = 16'h0054;
  localparam logic [15:0] REG_TRACK_RATE_LO   = 16'h0058;
  localparam logic [15:0] REG_TRACK_RATE_HI   = 16'h005C;
  localparam logic [15:0] REG_TRACK_PHASE     = 16'h0060;
  localparam logic [15:0] REG_AGG_OFFSET_LO   = 16'h0064;
  localparam logic [15:0] REG_AGG_OFFSET_HI   = 16'h0068;
  localparam logic [15:0] REG_AGG_CODE_PHASE  = 16'h006C;
  localparam logic [15:0] REG_AGG_FREQ        = 16'h0070;
  localparam logic [15:0] REG_AGG_AMPLITUDE   = 16'h0074;
  localparam logic [15:0] REG_EVT_OVERFLOW    = 16'h0078;
  localparam logic [15:0] REG_CYCLE           = 16'h0080;
  localparam logic [15:0] STORE_BASE          = 16'h4000;
  localparam logic [15:0] CODE_BASE           = 16'h8000;

  localparam logic [31:0] CMD_ACQ_START   = 32'h01;
  localparam logic [31:0] CMD_TRACK_START = 32'h04;
  localparam logic [31:0] CMD_TRACK_STOP  = 32'h08;
  localparam logic [31:0] CMD_AGG_START   = 32'h10;
  localparam logic [31:0] CMD_AGG_STOP    = 32'h20;

  localparam int STATUS_ACQ_RUNNING   = 0;
  localparam int STATUS_RESULT_VALID  = 2;
  localparam int STATUS_TRACK_RUNNING = 3;
  localparam int STATUS_LOCK          = 4;
  localparam int STATUS_AGG_RUNNING   = 5;

  localparam logic [1:0] OKAY = 2'b00;
  localparam longint AXI_LIMIT = 4000;
  localparam longint WATCHDOG_CYCLES = 400000;

  // ports
  logic        clk_core;
  logic        rst_n;
  logic        adc_valid;
  logic [63:0] adc_data;
  logic        dac_valid;
  logic [79:0] dac_data;
  logic        s_axi_aresetn;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [15:0] s_axi_awaddr;
  logic [2:0]  s_axi_awprot;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [15:0] s_axi_araddr;
  logic [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        evt_valid;
  logic [31:0] evt_data;
  logic        scan_clk;
  logic        scan_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  barbel_pae dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .adc_valid     (adc_valid),
    .adc_data      (adc_data),
    .dac_valid     (dac_valid),
    .dac_data      (dac_data),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // verdict

  string test_name;
  int errors = 0;
  int checks = 0;
  real period_ns = 7.81;
  longint cycle = -1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40) $display("error at c=%0d: %s", cycle, message);
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  function automatic void note(string message);
    $display("c=%0d: %s", cycle, message);
  endfunction

  task automatic finish_run();
    repeat (4) @(negedge clk_core);
    $display("run %s: %0d checks, %0d errors, %0d core cycles", test_name, checks, errors, cycle);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("run %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // clocks

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    scan_clk = 1'b0;
    forever #25.0 scan_clk = ~scan_clk;
  end

  // cycle count c and the top's own copies of the divided clocks

  int low_edges = 0;
  logic half_copy = 1'b0;
  logic quarter_copy = 1'b0;
  logic quarter_rose = 1'b0;

  always @(posedge clk_core) begin
    longint c;
    logic half_next;
    logic quarter_next;
    if (rst_n) begin
      c = cycle + 1;
      cycle <= c;
      low_edges <= 0;
      half_next = (c >= 2) && (c % 2 == 0);
      quarter_next = (c >= 2) && (c % 4 == 2 || c % 4 == 3);
    end else begin
      cycle <= -1;
      low_edges <= low_edges + 1;
      half_next = (low_edges >= 2) ? 1'b0 : ~half_copy;
      quarter_next = (low_edges >= 2) ? 1'b0 : (half_copy ? quarter_copy : ~quarter_copy);
    end
    quarter_rose <= quarter_next && !quarter_copy;
    half_copy <= half_next;
    quarter_copy <= quarter_next;
  end

  // ADC stimulus

  typedef enum {ADC_ZERO, ADC_VICTIMS, ADC_TRACKED} adc_mode_t;

  adc_mode_t adc_mode = ADC_ZERO;
  adc_record adc_log = new();
  frontend_model fe = new();
  logic [63:0] noise_state = 64'h2545_F491_4F6C_DD1D;

  // victims are acquisition replicas of their hypotheses
  acq_model victim_source;
  int victim_hyp[$];
  int victim_amp_i[$];
  int victim_amp_q[$];
  int noise_amp = 0;

  // the tracked victim follows T(m) = R(m) - h 2^32 of one acquisition, and is sent only where the early and
  // late chips agree, so that the early and late sums are equal and the loop never moves
  acq_model tracked_source;
  int tracked_hyp;
  int tracked_amp;

  function automatic logic [63:0] next_random();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 7;
    noise_state ^= noise_state << 17;
    return noise_state;
  endfunction

  function automatic int noise_value();
    logic [63:0] r;
    if (noise_amp == 0) return 0;
    r = next_random();
    return int'(r % (2 * noise_amp + 1)) - noise_amp;
  endfunction

  function automatic logic [7:0] to_byte(real value);
    int rounded;
    rounded = round_half_away(value);
    if (rounded > 127) rounded = 127;
    if (rounded < -128) rounded = -128;
    return rounded[7:0];
  endfunction

  // sample k of ADC cycle c on the carrier that the front end removes
  function automatic logic [15:0] on_carrier(longint c, int k, real value_i, real value_q);
    logic [31:0] theta;
    real angle;
    logic [7:0] sample_i;
    logic [7:0] sample_q;
    theta = fe.theta(c, k);
    angle = 2.0 * PI * real'(theta) / 4294967296.0;
    sample_i = to_byte(value_i * $cos(angle) - value_q * $sin(angle) + real'(noise_value()));
    sample_q = to_byte(value_i * $sin(angle) + value_q * $cos(angle) + real'(noise_value()));
    return {sample_q, sample_i};
  endfunction

  function automatic logic [63:0] victim_word(longint c);
    logic [63:0] word;
    real sum_i;
    real sum_q;
    int sign;
    for (int k = 0; k < 4; k++) begin
      sum_i = 0.0;
      sum_q = 0.0;
      foreach (victim_hyp[v]) begin
        sign = victim_source.replica(victim_hyp[v], 4 * c + k);
        sum_i += real'(sign * victim_amp_i[v]);
        sum_q += real'(sign * victim_amp_q[v]);
      end
      word[16 * k +: 16] = on_carrier(c, k, sum_i, sum_q);
    end
    return word;
  endfunction

  function automatic phase_t tracked_phase(longint position);
    return tracked_source.reference(position) - (phase_t'(tracked_hyp) << 32);
  endfunction

  function automatic logic [63:0] tracked_word(longint c);
    logic [63:0] word;
    phase_t t;
    bit early;
    bit late;
    word = '0;
    for (int k = 0; k < 4; k++) begin
      t = tracked_phase(4 * c + k);
      early = tracked_source.code.chip_at(t + (phase_t'(1) << 32));
      late = tracked_source.code.chip_at(t - (phase_t'(1) << 32));
      if (early == late)
        word[16 * k +: 16] = on_carrier(c, k, real'(tracked_source.code.sign_at(t) * tracked_amp), 0.0);
    end
    return word;
  endfunction

  always @(negedge clk_core) begin
    longint c;
    c = cycle + 1;
    adc_valid <= 1'b1;
    case (adc_mode)
      ADC_VICTIMS: adc_data <= victim_word(c);
      ADC_TRACKED: adc_data <= tracked_word(c);
      default: adc_data <= '0;
    endcase
  end

  always @(posedge clk_core) begin
    if (rst_n) adc_log.push(adc_valid, adc_data);
  end

  // DAC and event capture, indexed by the edge that registered the word

  bit dac_valid_log[$];
  logic [79:0] dac_data_log[$];
  logic [31:0] evt_word_log[$];
  longint evt_edge_log[$];
  int evt_taken = 0;

  always @(negedge clk_core) begin
    if (cycle >= 0) begin
      dac_valid_log.push_back(dac_valid);
      dac_data_log.push_back(dac_data);
      if (dac_valid !== 1'b1 && dac_data !== '0) fail($sformatf("dac_data %h while dac_valid is low", dac_data));
      if (quarter_rose && evt_valid === 1'b1) begin
        evt_word_log.push_back(evt_data);
        evt_edge_log.push_back(cycle);
      end
    end
  end

  // AXI master on the clk_half copy: inputs change just after a rise and are judged just before the next.
  // A series puts its next address and data on the bus in the cycle after each handshake, so the slave takes
  // every transfer of the series at the first clk_half edge that it allows.

  longint last_response_edge = 0;

  task automatic to_sample_point();
    do @(negedge clk_core); while (!(cycle >= 1 && !half_copy));
  endtask

  task automatic to_drive_point();
    do @(negedge clk_core); while (!half_copy);
  endtask

  task automatic write_series(input logic [15:0] addr[$], input logic [31:0] data[$], output longint answered[$],
                              output logic [1:0] resp[$]);
    int address_count;
    int data_count;
    bit address_taken;
    bit data_taken;
    longint begun;
    answered.delete();
    resp.delete();
    to_drive_point();
    begun = cycle;
    s_axi_awaddr = addr[0];
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data[0];
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    address_count = 0;
    data_count = 0;
    while (answered.size() < addr.size()) begin
      to_sample_point();
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      if (s_axi_bvalid === 1'b1) begin
        answered.push_back(cycle + 1);
        resp.push_back(s_axi_bresp);
        last_response_edge = cycle + 1;
      end
      to_drive_point();
      if (address_taken) begin
        address_count++;
        if (address_count == addr.size()) s_axi_awvalid = 1'b0;
        else s_axi_awaddr = addr[address_count];
      end
      if (data_taken) begin
        data_count++;
        if (data_count == data.size()) s_axi_wvalid = 1'b0;
        else s_axi_wdata = data[data_count];
      end
      if (cycle - begun > AXI_LIMIT * addr.size()) begin
        fail($sformatf("AXI writes from %h: %0d of %0d answered", addr[0], answered.size(), addr.size()));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
  endtask

  task automatic read_series(input logic [15:0] addr[$], output logic [31:0] data[$], output logic [1:0] resp[$]);
    int address_count;
    bit address_taken;
    longint begun;
    data.delete();
    resp.delete();
    to_drive_point();
    begun = cycle;
    s_axi_araddr = addr[0];
    s_axi_arvalid = 1'b1;
    address_count = 0;
    while (data.size() < addr.size()) begin
      to_sample_point();
      address_taken = s_axi_arvalid && s_axi_arready === 1'b1;
      if (s_axi_rvalid === 1'b1) begin
        data.push_back(s_axi_rdata);
        resp.push_back(s_axi_rresp);
        last_response_edge = cycle + 1;
      end
      to_drive_point();
      if (address_taken) begin
        address_count++;
        if (address_count == addr.size()) s_axi_arvalid = 1'b0;
        else s_axi_araddr = addr[address_count];
      end
      if (cycle - begun > AXI_LIMIT * addr.size()) begin
        fail($sformatf("AXI reads from %h: %0d of %0d answered", addr[0], data.size(), addr.size()));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [15:0] addresses[$];
    logic [31:0] values[$];
    longint answered[$];
    logic [1:0] resp[$];
    addresses.push_back(addr);
    values.push_back(data);
    write_series(addresses, values, answered, resp);
    check(resp.size() == 1 && resp[0] === OKAY, $sformatf("write of %h to %h not answered OKAY", data, addr));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic [15:0] addresses[$];
    logic [31:0] values[$];
    logic [1:0] resp[$];
    addresses.push_back(addr);
    read_series(addresses, values, resp);
    data = values.size() == 1 ? values[0] : 'x;
    check(resp.size() == 1 && resp[0] === OKAY, $sformatf("read of %h not answered OKAY", addr));
  endtask

  task automatic expect_register(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    check(value === expected, $sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  // the command pulse is one edge after BVALID, which is registered two edges before the response handshake
  task automatic command_series(input logic [31:0] bits[$], output longint pulses[$]);
    logic [15:0] addresses[$];
    longint answered[$];
    logic [1:0] resp[$];
    foreach (bits[i]) addresses.push_back(REG_CMD);
    write_series(addresses, bits, answered, resp);
    pulses.delete();
    foreach (answered[i]) begin
      pulses.push_back(answered[i] - 1);
      check(resp[i] === OKAY, $sformatf("CMD write %0d of %h answered %b", i, bits[i], resp[i]));
    end
  endtask

  task automatic command(input logic [31:0] bits, output longint pulse);
    logic [31:0] series[$];
    longint pulses[$];
    series.push_back(bits);
    command_series(series, pulses);
    pulse = pulses.size() == 1 ? pulses[0] : -1;
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target) @(negedge clk_core);
  endtask

  // codes

  barbel_code codes[4];

  function automatic logic [15:0] code_address(int memory, int half);
    return CODE_BASE + 16'(memory * 16'h1000 + 4 * half);
  endfunction

  task automatic load_code(input int memory, input barbel_code code);
    logic [15:0] addresses[$];
    logic [31:0] values[$];
    longint answered[$];
    logic [1:0] resp[$];
    int bad;
    codes[memory] = code;
    for (int half = 0; half < 2 * CODE_WORDS; half++) begin
      addresses.push_back(code_address(memory, half));
      values.push_back(code.half_word(half));
    end
    write_series(addresses, values, answered, resp);
    bad = 0;
    foreach (resp[i]) bad += resp[i] !== OKAY;
    check(resp.size() == 2 * CODE_WORDS && bad == 0,
          $sformatf("code memory %0d: %0d of %0d writes answered, %0d not OKAY", memory, resp.size(), 2 * CODE_WORDS,
                    bad));
  endtask

  task automatic check_code(input int memory, input int step, input string what);
    logic [15:0] addresses[$];
    logic [31:0] values[$];
    logic [1:0] resp[$];
    int halves[$];
    int bad;
    for (int half = memory % step; half < 2 * CODE_WORDS; half += step) begin
      halves.push_back(half);
      addresses.push_back(code_address(memory, half));
    end
    read_series(addresses, values, resp);
    bad = 0;
    foreach (values[i]) begin
      checks++;
      if (resp[i] !== OKAY || values[i] !== codes[memory].half_word(halves[i])) begin
        bad++;
        if (bad <= 4)
          fail($sformatf("%s: code memory %0d half %0d reads %h answered %b, written %h", what, memory, halves[i],
                         values[i], resp[i], codes[memory].half_word(halves[i])));
      end
    end
    check(values.size() == halves.size() && bad == 0,
          $sformatf("%s: %0d of %0d halves of code memory %0d read, %0d differ", what, values.size(), halves.size(),
                    memory, bad));
  endtask

  // start-up

  int lanes;
  int dwells;

  task automatic reset_block();
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = '0;
    s_axi_awprot = '0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = '0;
    s_axi_wstrb = '0;
    s_axi_bready = 1'b1;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = '0;
    s_axi_arprot = '0;
    s_axi_rready = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    repeat (12) @(negedge clk_core);
    rst_n = 1'b1;
    wait_until(8);
    s_axi_aresetn = 1'b1;
    wait_until(16);
  endtask

  task automatic read_params();
    logic [31:0] value;
    expect_register(REG_ID, 32'h8A4B_0001, "ID");
    reg_read(REG_PARAMS, value);
    lanes = int'(value[7:0]);
    dwells = int'(value[15:8]);
    check(lanes >= 48 && lanes <= 160 && lanes % 4 == 0, $sformatf("PARAMS gives LANES %0d", lanes));
    check(dwells == (HYPOTHESES + lanes - 1) / lanes, $sformatf("PARAMS gives DWELLS %0d", dwells));
  endtask

  function automatic logic [31:0] ctrl_word(bit acq_code, bit track_code, bit agg_code, bit agg_follow,
                                            bit evt_enable);
    return {27'd0, evt_enable, agg_follow, agg_code, track_code, acq_code};
  endfunction

  // acquisition results and events

  task automatic start_acquisition(input acq_model model, input logic [31:0] freq, output longint pulse);
    logic [31:0] value;
    command(CMD_ACQ_START, pulse);
    reg_read(REG_ACQ_START_CYCLE, value);
    model.start = longint'(value);
    fe.restart(model.start, freq);
    check(model.start == pulse + 2, $sformatf("ACQ_START_CYCLE %0d for the pulse in cycle %0d", model.start, pulse));
  endtask

  task automatic configure_acquisition(input acq_model model, input logic [31:0] freq, input logic [31:0] ctrl);
    reg_write(REG_CTRL, ctrl);
    reg_write(REG_CARRIER_FREQ, freq);
    reg_write(REG_ACQ_RATE_LO, model.rate[31:0]);
    reg_write(REG_ACQ_RATE_HI, {16'h0, model.rate[47:32]});
    reg_write(REG_ACQ_CODE_PHASE, {16'h0, model.code_phase});
    reg_write(REG_SEG, 32'(model.seg));
    reg_write(REG_ACQ_SHAPE, {10'h0, 6'(model.eshift), 8'(model.ncoh), 8'(model.coh)});
    reg_write(REG_ACQ_WINDOWS, 32'd1);
    reg_write(REG_THRESHOLD, 32'(model.threshold));
  endtask

  task automatic wait_result(input logic [31:0] count, input longint limit);
    logic [31:0] value;
    longint begun;
    begun = cycle;
    forever begin
      reg_read(REG_RESULT_COUNT, value);
      if (value >= count) break;
      if (cycle - begun > limit) begin
        fail($sformatf("RESULT_COUNT stays %0d, waiting for %0d", value, count));
        break;
      end
      wait_cycles(500);
    end
  endtask

  task automatic check_results(input acq_model model, input logic [31:0] count, input string what);
    expect_register(REG_PEAK_ENERGY, 32'(model.peak_energy), {what, ": PEAK_ENERGY"});
    expect_register(REG_PEAK_HYP, 32'(model.peak_hyp), {what, ": PEAK_HYP"});
    expect_register(REG_OVER_COUNT, 32'(model.over_count), {what, ": OVER_COUNT"});
    expect_register(REG_RESULT_COUNT, count, {what, ": RESULT_COUNT"});
    note($sformatf("%s: peak energy %0d at h=%0d, %0d over the threshold", what, model.peak_energy, model.peak_hyp,
                   model.over_count));
  endtask

  task automatic check_store(input acq_model model, input int step, input string what);
    logic [15:0] addresses[$];
    logic [31:0] values[$];
    logic [1:0] resp[$];
    int hyps[$];
    logic [63:0] seen;
    int bad;
    for (int h = 0; h < HYPOTHESES; h++) begin
      if (h % step != 0 && (h < model.peak_hyp - 2 || h > model.peak_hyp + 2)) continue;
      hyps.push_back(h);
      addresses.push_back(STORE_BASE + 16'(8 * h));
      addresses.push_back(STORE_BASE + 16'(8 * h + 4));
    end
    read_series(addresses, values, resp);
    bad = 0;
    foreach (hyps[i]) begin
      checks++;
      seen = (2 * i + 1 < values.size()) ? {values[2 * i + 1], values[2 * i]} : 'x;
      if (seen !== model.store_word(hyps[i]) || resp[2 * i] !== OKAY || resp[2 * i + 1] !== OKAY) begin
        bad++;
        if (bad <= 6) fail($sformatf("%s: store h=%0d reads %h, model %h", what, hyps[i], seen,
                                     model.store_word(hyps[i])));
      end
    end
    if (bad > 6) fail($sformatf("%s: %0d store words differ from the model", what, bad));
  endtask

  // The word is checked as the only one in the queue, so it leaves one clk_quarter edge after the edge that queued
  // it, whose TIMESTAMP it carries. It was raised one to four cycles before that edge, and its phase is that of
  // the bus word of the raising cycle, four cycles behind its ADC cycle.
  task automatic expect_event(input string what, input bit lock, input acq_model source, input int hyp,
                              input longint limit);
    logic [31:0] word;
    longint begun;
    longint queued;
    phase_t phase;
    bit matched;
    begun = cycle;
    while (evt_word_log.size() <= evt_taken && cycle - begun < limit) @(negedge clk_core);
    if (evt_word_log.size() <= evt_taken) begin
      fail($sformatf("%s: no event word", what));
      return;
    end
    word = evt_word_log[evt_taken];
    queued = evt_edge_log[evt_taken] - 4;
    evt_taken++;
    check(queued % 4 == 2 && word[14:0] == 15'((queued - 2) / 4),
          $sformatf("%s: event %h sent at edge %0d carries TIMESTAMP %0d", what, word, queued + 4, word[14:0]));
    matched = 1'b0;
    for (longint a = queued - 9; a <= queued - 6; a++) begin
      phase = source.reference(4 * a) - (phase_t'(hyp) << 32);
      if (word[30:15] == phase[47:32]) matched = 1'b1;
    end
    phase = source.reference(4 * (queued - 9)) - (phase_t'(hyp) << 32);
    check(word[31] == lock && matched,
          $sformatf("%s: event %h with lock %0b and phase %h, expected lock %0b and a phase of ADC cycles %0d to %0d (%h first)",
                    what, word, word[31], word[30:15], lock, queued - 9, queued - 6, phase[47:32]));
    note($sformatf("%s: event %h, lock %0b, phase %h, TIMESTAMP %0d", what, word, word[31], word[30:15], word[14:0]));
  endtask

  task automatic expect_no_event(input string what);
    check(evt_word_log.size() == evt_taken,
          $sformatf("%s: %0d unexpected event words, the first %h", what, evt_word_log.size() - evt_taken,
                    evt_word_log.size() > evt_taken ? evt_word_log[evt_taken] : 32'h0));
    evt_taken = evt_word_log.size();
  endtask

  // tracking against T(m) = R(m) - h 2^32, which holds while TR stays at ACQ_RATE

  longint status_lag;

  task automatic measure_status_lag();
    logic [31:0] value;
    longint lag[2];
    for (int i = 0; i < 2; i++) begin
      reg_read(REG_CYCLE, value);
      lag[i] = last_response_edge - longint'(value);
      wait_cycles(3 + i);
    end
    check(lag[0] == lag[1], $sformatf("CYCLE reads %0d and %0d cycles before the response", lag[0], lag[1]));
    status_lag = lag[0];
  endtask

  task automatic check_tracking(input string what, input bit lock);
    logic [31:0] value;
    logic [31:0] high;
    phase_t expected;
    longint position;
    reg_read(REG_STATUS, value);
    check(value[STATUS_TRACK_RUNNING] === 1'b1 && value[STATUS_LOCK] === lock,
          $sformatf("%s: STATUS %h, expected tracking with lock %0b", what, value, lock));
    reg_read(REG_TRACK_RATE_LO, value);
    reg_read(REG_TRACK_RATE_HI, high);
    check({high, value} === {16'h0, tracked_source.rate},
          $sformatf("%s: TRACK_RATE %h, ACQ_RATE %h", what, {high[15:0], value}, tracked_source.rate));

    // TRACK_PHASE is T of prompt sample 0 of the bus word, four cycles behind its ADC cycle
    reg_read(REG_TRACK_PHASE, value);
    position = 4 * (last_response_edge - status_lag - 4);
    expected = tracked_phase(position);
    check(value === {16'h0, expected[47:32]},
          $sformatf("%s: TRACK_PHASE %h at m=%0d, T(m) gives %h", what, value, position, expected[47:32]));
  endtask

  // acquisition and tracking on victim code memory 1

  task automatic run_victim_one();
    acq_model first;
    acq_model second;
    logic [31:0] freq;
    logic [31:0] value;
    longint pulse;
    int victim;
    int decoy;
    int target;
    longint offset;
    int tracked_second;

    // different codes in the two victim memories, so that chips of the wrong memory or a stale word show
    load_code(0, barbel_code::lfsr(32'h4A3B, 1));
    load_code(1, barbel_code::lfsr(32'h1D6F, 4));
    check_code(0, 97, "after loading");
    check_code(1, 61, "after loading");

    first = new(lanes);
    first.code = codes[1];
    first.seg = 128;
    first.coh = 2;
    first.ncoh = 1;
    first.eshift = 16;
    first.threshold = 3000;
    first.code_phase = 16'h1357;
    first.rate = phase_t'(NOMINAL_RATE);
    freq = 32'h0155_0000;
    victim = 9 * lanes + 21;
    victim_source = first;
    victim_hyp = '{victim, HYPOTHESES - 315};
    victim_amp_i = '{20, 0};
    victim_amp_q = '{-12, 15};
    noise_amp = 5;
    configure_acquisition(first, freq, ctrl_word(1'b1, 1'b1, 1'b0, 1'b0, 1'b1));
    adc_mode = ADC_VICTIMS;
    start_acquisition(first, freq, pulse);
    wait_result(1, 3 * first.window_length());
    first.run_window(0, adc_log, fe);
    check(first.peak_hyp == victim, $sformatf("model peak at h=%0d, victim at %0d", first.peak_hyp, victim));
    check_results(first, 1, "memory 1");
    reg_read(REG_STATUS, value);
    check(value[STATUS_ACQ_RUNNING] === 1'b0 && value[STATUS_RESULT_VALID] === 1'b1,
          $sformatf("STATUS %h after one window", value));
    expect_event("memory 1 result", 1'b0, first, first.peak_hyp, 2000);
    check_store(first, 1, "memory 1");

    // tracking from PEAK_HYP on the same memory, with a victim that keeps E equal to L
    tracked_source = first;
    tracked_hyp = first.peak_hyp;
    tracked_amp = 40;
    noise_amp = 0;
    adc_mode = ADC_TRACKED;
    decoy = (victim + 300) % HYPOTHESES;
    reg_write(REG_TRACK_HYP, 32'h0001_0000 | 32'(decoy));
    reg_write(REG_TINT, 32'd64);
    reg_write(REG_LOOP_SHAPE, {10'h0, 6'd3, 2'b0, 6'd6, 2'b0, 6'd8});
    reg_write(REG_LOCK_THRESHOLD, 32'd20000);
    measure_status_lag();
    command(CMD_TRACK_START, pulse);
    check_tracking("TRACK_START", 1'b0);
    expect_event("lock", 1'b1, first, tracked_hyp, 40 * 64);
    check_tracking("locked", 1'b1);

    // a second acquisition on memory 1 beside tracking, with the tracked victim near hypothesis 1000
    second = new(lanes);
    second.code = codes[1];
    second.seg = 128;
    second.coh = 1;
    second.ncoh = 2;
    second.eshift = 15;
    second.threshold = 2000;
    second.rate = phase_t'(NOMINAL_RATE);
    configure_acquisition(second, freq, ctrl_word(1'b1, 1'b1, 1'b0, 1'b0, 1'b1));
    target = 1000;
    second.code_phase = 16'(int'(first.code_phase) + target - tracked_hyp + 4 * (cycle + 20 - first.start));
    reg_write(REG_ACQ_CODE_PHASE, {16'h0, second.code_phase});
    start_acquisition(second, freq, pulse);
    offset = 4 * (second.start - first.start);
    tracked_second = int'(16'(int'(second.code_phase) - int'(first.code_phase) + tracked_hyp - offset));
    note($sformatf("second acquisition at S=%0d, the tracked victim at h=%0d", second.start, tracked_second));

    // reads of memory 1 wait for free slots beside both readers, and change nothing
    check_code(1, 16, "beside both readers");
    wait_result(2, 3 * second.window_length());
    second.run_window(0, adc_log, fe);
    check(second.peak_hyp >= tracked_second - 1 && second.peak_hyp <= tracked_second + 1,
          $sformatf("model peak of the second acquisition at h=%0d, tracked victim at %0d", second.peak_hyp,
                    tracked_second));
    check_results(second, 2, "memory 1 beside tracking");
    expect_event("memory 1 result beside tracking", 1'b1, second, second.peak_hyp, 2000);
    check_store(second, 5, "memory 1 beside tracking");
    check_tracking("after the second acquisition", 1'b1);
    expect_no_event("while locked");

    // the lock clears once the victim goes, then TRACK_STOP
    adc_mode = ADC_ZERO;
    expect_event("lock cleared", 1'b0, first, tracked_hyp, 40 * 64);
    check_tracking("unlocked", 1'b0);
    command(CMD_TRACK_STOP, pulse);
    wait_cycles(64);
    reg_read(REG_STATUS, value);
    check(value[STATUS_TRACK_RUNNING] === 1'b0 && value[STATUS_LOCK] === 1'b0,
          $sformatf("STATUS %h after TRACK_STOP", value));
    expect_no_event("after TRACK_STOP");
    expect_register(REG_EVT_OVERFLOW, 32'h0, "EVT_OVERFLOW");

    // the readers left both memories as written
    check_code(1, 1, "after tracking");
    check_code(0, 13, "after tracking");
  endtask

  // aggressor stopped at several points of its start sequence and started again

  typedef struct {
    bit code;
    logic [15:0] phase;
    logic [31:0] freq;
    int amplitude;
    logic [47:0] offset;
    logic [47:0] rate;
  } agg_setting_t;

  task automatic configure_aggressor(input agg_setting_t setting);
    reg_write(REG_ACQ_RATE_LO, setting.rate[31:0]);
    reg_write(REG_ACQ_RATE_HI, {16'h0, setting.rate[47:32]});
    reg_write(REG_AGG_OFFSET_LO, setting.offset[31:0]);
    reg_write(REG_AGG_OFFSET_HI, {16'h0, setting.offset[47:32]});
    reg_write(REG_AGG_CODE_PHASE, {16'h0, setting.phase});
    reg_write(REG_AGG_FREQ, setting.freq);
    reg_write(REG_AGG_AMPLITUDE, 32'(setting.amplitude));
    reg_write(REG_CTRL, ctrl_word(1'b0, 1'b0, setting.code, 1'b0, 1'b0));
  endtask

  function automatic longint first_valid(longint from_edge, longint to_edge);
    for (longint e = from_edge; e <= to_edge && e < dac_valid_log.size(); e++) begin
      if (dac_valid_log[e]) return e;
    end
    return -1;
  endfunction

  // the words of one start from its first valid word to edge last, against the open-loop formula
  function automatic int agg_mismatches(input agg_setting_t setting, input longint first, input longint last,
                                        input string what);
    agg_model model;
    logic [79:0] word;
    logic [19:0] expected;
    int bad;
    model = new();
    model.start(codes[2 + setting.code], phase_t'({setting.phase, 32'h0}),
                agg_model::open_loop_rate(setting.rate, setting.offset), setting.freq, setting.amplitude);
    bad = 0;
    for (longint e = first; e <= last; e++) begin
      word = dac_data_log[e];
      for (int k = 0; k < 4; k++) begin
        expected = model.next_sample();
        if (!dac_valid_log[e] || word[20 * k +: 20] !== expected) begin
          bad++;
          if (bad <= 4)
            fail($sformatf("%s: DAC edge %0d sample %0d (m=%0d) valid %0b I=%0d Q=%0d, model I=%0d Q=%0d", what, e, k,
                           model.index - 1, dac_valid_log[e], tenbit_value(word[20 * k +: 10]),
                           tenbit_value(word[20 * k + 10 +: 10]), tenbit_value(expected[9:0]),
                           tenbit_value(expected[19:10])));
        end
      end
    end
    return bad;
  endfunction

  // Judges the DAC stream of a command series that begins with a start. A start in cycle s gives its first word
  // at s+12 to s+23 and holds dac_valid up to the edge of the next command's pulse, which clears it at the
  // edge after. A stop, or a start with a stop, gives nothing up to the next command.
  task automatic check_series(input string what, input agg_setting_t setting, input logic [31:0] bits[$],
                              input longint pulses[$]);
    longint s;
    longint next;
    longint first;
    string phase;
    int bad;
    for (int i = 0; i < bits.size(); i++) begin
      s = pulses[i];
      next = (i + 1 < pulses.size()) ? pulses[i + 1] : s + 80;
      first = first_valid(s + 1, next);
      if (bits[i][5]) begin
        check(first < 0, $sformatf("%s: dac_valid high at edge %0d after the stop in cycle %0d", what, first, s));
      end else begin
        check(first >= 0 || next < s + 23,
              $sformatf("%s: no DAC word from the start in cycle %0d up to edge %0d", what, s, next));
        if (first >= 0) begin
          check(first >= s + 12 && first <= s + 23,
                $sformatf("%s: dac_valid first high at edge %0d for the start in cycle %0d", what, first, s));
          bad = agg_mismatches(setting, first, next, what);
          check(bad == 0, $sformatf("%s: %0d samples of the start in cycle %0d differ from the model", what, bad, s));
          note($sformatf("%s: start in cycle %0d, first word at s+%0d, %0d words to the next command", what, s,
                         first - s, next - first + 1));
        end
      end
      if (i > 0) begin
        if (bits[i - 1][5]) phase = "after a stop";
        else if (first_valid(pulses[i - 1] + 1, s) < 0) phase = "while waiting";
        else phase = "while sending";
        note($sformatf("%s: command %h in cycle s+%0d of the one before, %s", what, bits[i], s - pulses[i - 1], phase));
      end
    end
  endtask

  task automatic agg_series(input string what, input agg_setting_t setting, input logic [31:0] bits[$],
                            input int gap);
    longint pulses[$];
    longint more[$];
    logic [31:0] stop_bits[$];
    configure_aggressor(setting);
    if (gap == 0) begin
      command_series(bits, pulses);
    end else begin
      // the first command alone, then the rest back to back after gap cycles
      command_series(bits[0:0], pulses);
      wait_cycles(gap);
      command_series(bits[1:$], more);
      pulses = {pulses, more};
    end
    wait_cycles(60);
    stop_bits = '{CMD_AGG_STOP};
    command_series(stop_bits, more);
    wait_cycles(20);
    check_series(what, setting, {bits, stop_bits}, {pulses, more});
  endtask

  task automatic run_agg_restart();
    agg_setting_t park;
    agg_setting_t far;
    agg_setting_t near;
    agg_setting_t other;
    logic [31:0] stop_start[$];
    logic [31:0] start_only[$];
    logic [31:0] start_stop_start[$];
    logic [31:0] start_twice[$];
    logic [31:0] both_then_start[$];
    logic [31:0] value;

    load_code(2, barbel_code::lfsr(32'h0C4D, 7));
    load_code(3, barbel_code::lfsr(32'h2E11, 14));
    check_code(2, 53, "after loading");
    check_code(3, 59, "after loading");

    park = '{1'b0, 16'h0000, 32'h0, 8'h80, 48'h0, 48'h1_0000_0000};
    far = '{1'b0, 16'h2E45, 32'h0123_4567, 8'hB0, 48'h0000_0020_0000, 48'h1_0000_0000};
    near = '{1'b0, 16'h2E48, 32'hF001_0000, 8'h41, 48'hFFFF_FFF0_0000, 48'h0_F000_0000};
    other = '{1'b1, 16'h7103, 32'h0480_0000, 8'hFF, 48'h0, 48'h1_2000_0000};
    stop_start = '{CMD_AGG_STOP, CMD_AGG_START};
    start_only = '{CMD_AGG_START};
    start_stop_start = '{CMD_AGG_START, CMD_AGG_STOP, CMD_AGG_START};
    start_twice = '{CMD_AGG_START, CMD_AGG_START};
    both_then_start = '{CMD_AGG_START, CMD_AGG_START | CMD_AGG_STOP, CMD_AGG_START};

    // the reader parked on words 0 and 1, so that the next starts need a refill
    agg_series("park", park, start_only, 0);

    // stopped while waiting for the refill and started again in the next write
    agg_series("stop while waiting", far, start_stop_start, 0);
    agg_series("stop while waiting, nearby phase", near, start_stop_start, 0);
    agg_series("park again", park, start_only, 0);
    agg_series("stop while waiting, other memory", other, start_stop_start, 0);

    // stopped in its first words, and while sending
    agg_series("stop in the first words", far, {start_only, stop_start}, 12);
    agg_series("stop while sending", near, {start_only, stop_start}, 120);
    agg_series("stop while sending, other memory", other, {start_only, stop_start}, 300);

    // a start while running, and a start with a stop in one command
    agg_series("start while waiting", far, start_twice, 0);
    agg_series("start while sending", other, start_twice, 40);
    agg_series("start with a stop", near, both_then_start, 60);

    reg_read(REG_STATUS, value);
    check(value[STATUS_AGG_RUNNING] === 1'b0, $sformatf("STATUS %h after the last AGG_STOP", value));
  endtask

  // run selection and watchdog

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "victim_one";
    build_tables();
    fork
      begin
        #(real'(WATCHDOG_CYCLES) * period_ns);
        fail($sformatf("watchdog after %0d core cycles in run %s", WATCHDOG_CYCLES, test_name));
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
      end
    join_none
    reset_block();
    read_params();
    case (test_name)
      "victim_one": run_victim_one();
      "agg_restart": run_agg_restart();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
