`timescale 1ns/1ps

module barbel_pae_tb;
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
  localparam logic [15:0] REG_REVISION        = 16'h0084;
  localparam logic [15:0] STORE_BASE          = 16'h4000;
  localparam logic [15:0] CODE_BASE           = 16'h8000;

  localparam logic [31:0] CMD_ACQ_START   = 32'h01;
  localparam logic [31:0] CMD_ACQ_STOP    = 32'h02;
  localparam logic [31:0] CMD_TRACK_START = 32'h04;
  localparam logic [31:0] CMD_TRACK_STOP  = 32'h08;
  localparam logic [31:0] CMD_AGG_START   = 32'h10;
  localparam logic [31:0] CMD_AGG_STOP    = 32'h20;

  localparam int CTRL_ACQ_CODE   = 0;
  localparam int CTRL_TRACK_CODE = 1;
  localparam int CTRL_AGG_CODE   = 2;
  localparam int CTRL_AGG_FOLLOW = 3;
  localparam int CTRL_EVT_ENABLE = 4;

  localparam logic [1:0] RESP_OKAY = 2'b00;
  localparam longint AXI_TIMEOUT = 4000;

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

  // run control and error log

  string test_name;
  int follow_starts = 0;
  int errors = 0;
  int printed_errors = 0;
  real period_ns;
  realtime edge0_time;

  function automatic void fail(string message);
    errors++;
    if (printed_errors < 40) begin
      $display("error at c=%0d: %s", cycle, message);
      printed_errors++;
    end
  endfunction

  function automatic void note(string message);
    $display("c=%0d: %s", cycle, message);
  endfunction

  function automatic void figure(string name, real value);
    $display("FIGURE %s %0.4f", name, value);
  endfunction

  function automatic real time_of_edge(longint at_edge);
    return edge0_time + real'(at_edge) * period_ns;
  endfunction

  task automatic finish_run();
    repeat (4) @(negedge clk_core);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  endtask

  // clocks

  initial begin
    period_ns = 7.81;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    scan_clk = 1'b0;
    forever #25.0 scan_clk = ~scan_clk;
  end

  // cycle count c and the top's copies of the divided clocks

  longint cycle = -1;
  int low_edges = 0;
  logic half_copy = 1'b0;
  logic quarter_copy = 1'b0;
  logic half_rose = 1'b0;
  logic quarter_rose = 1'b0;

  always @(posedge clk_core) begin
    longint c;
    logic half_next;
    logic quarter_next;
    if (rst_n) begin
      c = cycle + 1;
      if (c == 0) edge0_time = $realtime;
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
    half_rose <= half_next && !half_copy;
    quarter_rose <= quarter_next && !quarter_copy;
    half_copy <= half_next;
    quarter_copy <= quarter_next;
  end

  // ADC stimulus

  typedef enum {ADC_ZERO, ADC_SIGNAL, ADC_CONSTANT, ADC_RANDOM} adc_mode_t;

  adc_record adc_log = new();
  acq_model gen_acq;
  adc_mode_t adc_mode = ADC_ZERO;
  longint signal_from = 64'h7FFF_FFFF_FFFF_FFFF;
  logic [63:0] constant_word = '0;
  int victim_hyp[$];
  int victim_amp_i[$];
  int victim_amp_q[$];
  int noise_amp = 0;
  logic [31:0] gen_freq = '0;
  bit uniform_victim = 1'b0;
  logic [63:0] burst_word[longint];
  bit drop_enable = 1'b0;
  longint drop_from = 0;
  int drop_permille = 0;
  bit drop_burst[longint];
  logic [63:0] noise_state = 64'h9E37_79B9_7F4A_7C15;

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

  // victims are copies of the acquisition replica of their hypothesis, on the carrier
  function automatic logic [63:0] signal_word(longint c);
    logic [63:0] word;
    longint m;
    real sum_i;
    real sum_q;
    real angle;
    real c_angle;
    real s_angle;
    logic [31:0] theta;
    int sign;
    word = '0;
    for (int k = 0; k < 4; k++) begin
      m = 4 * c + k;
      sum_i = 0.0;
      sum_q = 0.0;
      foreach (victim_hyp[v]) begin
        sign = gen_acq.replica(victim_hyp[v], m);
        sum_i += real'(sign * victim_amp_i[v]);
        sum_q += real'(sign * victim_amp_q[v]);
      end
      if (uniform_victim) begin
        word[16 * k +: 8] = to_byte(sum_i);
        word[16 * k + 8 +: 8] = to_byte(sum_q);
      end else begin
        theta = 32'((m - 4 * gen_acq.start) * longint'(gen_freq));
        angle = 2.0 * PI * real'(theta) / 4294967296.0;
        c_angle = $cos(angle);
        s_angle = $sin(angle);
        word[16 * k +: 8] = to_byte(sum_i * c_angle - sum_q * s_angle + real'(noise_value()));
        word[16 * k + 8 +: 8] = to_byte(sum_i * s_angle + sum_q * c_angle + real'(noise_value()));
      end
    end
    return word;
  endfunction

  function automatic bit dropped(longint c);
    logic [63:0] hash;
    if (!drop_enable || c < drop_from) return 1'b0;
    if (drop_burst.exists(c)) return 1'b1;
    hash = (64'(c) + 64'h1234_5678) * 64'h9E37_79B9_7F4A_7C15;
    return (hash[40 +: 10] % 1000) < drop_permille;
  endfunction

  always @(negedge clk_core) begin
    longint c;
    c = cycle + 1;
    if (dropped(c)) begin
      adc_valid <= 1'b0;
      adc_data <= next_random();
    end else if (burst_word.exists(c)) begin
      adc_valid <= 1'b1;
      adc_data <= burst_word[c];
    end else if (adc_mode == ADC_SIGNAL && c >= signal_from && gen_acq != null) begin
      adc_valid <= 1'b1;
      adc_data <= signal_word(c);
    end else if (adc_mode == ADC_CONSTANT) begin
      adc_valid <= 1'b1;
      adc_data <= constant_word;
    end else if (adc_mode == ADC_RANDOM) begin
      adc_valid <= 1'b1;
      adc_data <= next_random();
    end else begin
      adc_valid <= 1'b1;
      adc_data <= '0;
    end
  end

  always @(posedge clk_core) begin
    if (rst_n) adc_log.push(adc_valid, adc_data);
  end

  // DAC capture, indexed by the edge that registered the word

  bit dac_log_valid[$];
  logic [79:0] dac_log_data[$];

  always @(negedge clk_core) begin
    if (cycle >= 0) begin
      dac_log_valid.push_back(dac_valid);
      dac_log_data.push_back(dac_data);
      if (dac_valid !== 1'b1 && dac_data !== '0) fail($sformatf("dac_data %h while dac_valid is low", dac_data));
    end
  end

  // AXI and event outputs change only on the edges of the divided clocks

  logic [40:0] axi_outputs_seen;
  logic [32:0] evt_outputs_seen;
  longint evt_words = 0;
  logic [31:0] evt_log_word[$];
  longint evt_log_edge[$];

  always @(negedge clk_core) begin
    logic [40:0] axi_now;
    logic [32:0] evt_now;
    axi_now = {s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready, s_axi_rvalid, s_axi_rdata, s_axi_rresp};
    evt_now = {evt_valid, evt_data};
    if (cycle >= 16) begin
      if (!half_rose && axi_now !== axi_outputs_seen)
        fail($sformatf("AXI outputs changed on an edge without a clk_half rise: %h to %h", axi_outputs_seen, axi_now));
      if (!quarter_rose && evt_now !== evt_outputs_seen)
        fail($sformatf("event outputs changed on an edge without a clk_quarter rise: %h to %h", evt_outputs_seen, evt_now));
      if (quarter_rose && evt_valid === 1'b1) begin
        evt_words++;
        evt_log_word.push_back(evt_data);
        evt_log_edge.push_back(cycle);
      end
    end
    axi_outputs_seen = axi_now;
    evt_outputs_seen = evt_now;
  end

  // evt_valid in reset, from the third edge that samples rst_n low

  always @(negedge clk_core) begin
    if (!rst_n && low_edges >= 3 && evt_valid !== 1'b0) fail("evt_valid high while rst_n is low");
  end

  // AXI master on the clk_half copy: inputs change just after a rise and are judged just before the next

  longint last_response_edge = 0;
  longint last_request_edge = 0;

  task automatic to_sample_point();
    do @(negedge clk_core); while (!(cycle >= 1 && !half_copy));
  endtask

  task automatic to_drive_point();
    do @(negedge clk_core); while (!half_copy);
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp);
    bit address_done;
    bit data_done;
    bit address_taken;
    bit data_taken;
    longint begun;
    resp = 2'bxx;
    to_drive_point();
    begun = cycle;
    s_axi_awaddr = addr;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    while (!(address_done && data_done)) begin
      to_sample_point();
      address_taken = s_axi_awvalid && s_axi_awready === 1'b1;
      data_taken = s_axi_wvalid && s_axi_wready === 1'b1;
      if (address_taken || data_taken) last_request_edge = cycle + 1;
      to_drive_point();
      if (address_taken) begin
        s_axi_awvalid = 1'b0;
        address_done = 1'b1;
      end
      if (data_taken) begin
        s_axi_wvalid = 1'b0;
        data_done = 1'b1;
      end
      if (cycle - begun > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h not accepted", addr));
        s_axi_awvalid = 1'b0;
        s_axi_wvalid = 1'b0;
        return;
      end
    end
    forever begin
      to_sample_point();
      if (s_axi_bvalid === 1'b1) begin
        resp = s_axi_bresp;
        last_response_edge = cycle + 1;
        return;
      end
      if (cycle - begun > AXI_TIMEOUT) begin
        fail($sformatf("AXI write to %h got no response", addr));
        return;
      end
    end
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    to_drive_point();
    s_axi_araddr = addr;
    s_axi_arvalid = 1'b1;
    axi_read_finish(addr, data, resp);
  endtask

  // completes a read whose address is already on the bus
  task automatic axi_read_finish(input logic [15:0] addr, output logic [31:0] data, output logic [1:0] resp);
    bit address_taken;
    longint begun;
    data = 'x;
    resp = 2'bxx;
    begun = cycle;
    forever begin
      to_sample_point();
      address_taken = s_axi_arready === 1'b1;
      if (address_taken) last_request_edge = cycle + 1;
      to_drive_point();
      if (address_taken) begin
        s_axi_arvalid = 1'b0;
        break;
      end
      if (cycle - begun > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h not accepted", addr));
        s_axi_arvalid = 1'b0;
        return;
      end
    end
    forever begin
      to_sample_point();
      if (s_axi_rvalid === 1'b1) begin
        data = s_axi_rdata;
        resp = s_axi_rresp;
        last_response_edge = cycle + 1;
        return;
      end
      if (cycle - begun > AXI_TIMEOUT) begin
        fail($sformatf("AXI read of %h got no data", addr));
        return;
      end
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] resp;
    axi_write(addr, data, 4'hF, resp);
    if (resp !== RESP_OKAY) fail($sformatf("write of %h to %h answered %b", data, addr, resp));
  endtask

  task automatic reg_read(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== RESP_OKAY) fail($sformatf("read of %h answered %b", addr, resp));
  endtask

  task automatic command(input logic [31:0] bits);
    reg_write(REG_CMD, bits);
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_until(input longint target);
    while (cycle < target) @(negedge clk_core);
  endtask

  // codes

  barbel_code codes[4];

  task automatic load_code(input int memory, input barbel_code code);
    logic [1:0] resp;
    logic [31:0] value;
    codes[memory] = code;
    for (int half = 0; half < 2 * CODE_WORDS; half++) begin
      axi_write(CODE_BASE + 16'(memory * 16'h1000 + 4 * half), code.half_word(half), 4'hF, resp);
      if (resp !== RESP_OKAY) fail($sformatf("code write %0d of memory %0d answered %b", half, memory, resp));
    end
    for (int probe = 0; probe < 4; probe++) begin
      int half;
      half = (probe * 331 + memory * 97) % (2 * CODE_WORDS);
      reg_read(CODE_BASE + 16'(memory * 16'h1000 + 4 * half), value);
      if (value !== code.half_word(half))
        fail($sformatf("code memory %0d half %0d reads %h, written %h", memory, half, value, code.half_word(half)));
    end
  endtask

  // every readable register that holds still after both resets
  task automatic check_reset_values();
    logic [15:0] address[$];
    logic [31:0] expected[$];
    logic [31:0] value;
    address = '{REG_CTRL, REG_CMD, REG_STATUS, REG_CARRIER_FREQ, REG_ACQ_RATE_LO, REG_ACQ_RATE_HI,
                REG_ACQ_CODE_PHASE, REG_SEG, REG_ACQ_SHAPE, REG_ACQ_WINDOWS, REG_THRESHOLD, REG_ACQ_START_CYCLE,
                REG_PEAK_ENERGY, REG_PEAK_HYP, REG_OVER_COUNT, REG_RESULT_COUNT, REG_TINT, REG_LOOP_SHAPE,
                REG_TRACK_HYP, REG_LOCK_THRESHOLD, REG_TRACK_RATE_LO, REG_TRACK_RATE_HI, REG_TRACK_PHASE,
                REG_AGG_OFFSET_LO, REG_AGG_OFFSET_HI, REG_AGG_CODE_PHASE, REG_AGG_FREQ, REG_AGG_AMPLITUDE,
                REG_EVT_OVERFLOW, REG_REVISION};
    expected = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h0, 32'h1,
                 32'h0, 32'd128, 32'h0010_0101, 32'h1, 32'hFFFF, 32'h0,
                 32'h0, 32'h0, 32'h0, 32'h0, 32'd2048, 32'h0002_0810,
                 32'h0, 32'h0, 32'h0, 32'h0, 32'h0,
                 32'h0, 32'h0, 32'h0, 32'h0, 32'h80,
                 32'h0, REVISION_VALUE};
    foreach (address[i]) begin
      reg_read(address[i], value);
      if (value !== expected[i]) fail($sformatf("register %h reads %h after reset, reset value %h", address[i], value, expected[i]));
    end
  endtask

  // release register

  task automatic check_revision(input string when);
    logic [31:0] value;
    reg_read(REG_REVISION, value);
    if (value !== REVISION_VALUE) fail($sformatf("REVISION reads %h %s, model %h", value, when, REVISION_VALUE));
  endtask

  task automatic write_revision(input logic [31:0] data, input logic [3:0] strobe, input string when);
    logic [1:0] resp;
    axi_write(REG_REVISION, data, strobe, resp);
    if (resp !== RESP_OKAY)
      fail($sformatf("write of %h with strobes %b to REVISION %s answered %b, a read-only register answers OKAY", data,
                     strobe, when, resp));
    check_revision($sformatf("after a write of %h with strobes %b %s", data, strobe, when));
  endtask

  // each byte alone, alternate bytes, all and none, with every bit the inverse of the value
  task automatic check_revision_writes();
    logic [3:0] strobes[$];
    strobes = '{4'hF, 4'h1, 4'h2, 4'h4, 4'h8, 4'h5, 4'hA, 4'h0};
    foreach (strobes[i]) write_revision(~REVISION_VALUE, strobes[i], "after reset");
    write_revision(32'h0, 4'hF, "after reset");
  endtask

  // acquisition helpers

  int lanes;
  int dwells;
  frontend_model fe = new();

  task automatic read_params();
    logic [31:0] value;
    reg_read(REG_ID, value);
    if (value !== 32'h8A4B_0001) fail($sformatf("ID reads %h", value));
    reg_read(REG_PARAMS, value);
    lanes = int'(value[7:0]);
    dwells = int'(value[15:8]);
    note($sformatf("LANES %0d DWELLS %0d", lanes, dwells));
    if (lanes < 48 || lanes > 160 || lanes % 4 != 0) fail($sformatf("PARAMS gives LANES %0d", lanes));
    if (dwells != (HYPOTHESES + lanes - 1) / lanes) fail($sformatf("PARAMS gives DWELLS %0d for LANES %0d", dwells, lanes));
  endtask

  task automatic configure_acquisition(input acq_model model, input logic [31:0] freq, input logic [31:0] windows,
                                       input logic [31:0] ctrl);
    reg_write(REG_CTRL, ctrl);
    reg_write(REG_CARRIER_FREQ, freq);
    reg_write(REG_ACQ_RATE_LO, model.rate[31:0]);
    reg_write(REG_ACQ_RATE_HI, {16'h0, model.rate[47:32]});
    reg_write(REG_ACQ_CODE_PHASE, {16'h0, model.code_phase});
    reg_write(REG_SEG, 32'(model.seg));
    reg_write(REG_ACQ_SHAPE, {10'h0, 6'(model.eshift), 8'(model.ncoh), 8'(model.coh)});
    reg_write(REG_ACQ_WINDOWS, windows);
    reg_write(REG_THRESHOLD, 32'(model.threshold));
  endtask

  // ACQ_START, then S from ACQ_START_CYCLE; the victims follow once S is known
  task automatic start_acquisition(input acq_model model, input logic [31:0] freq);
    logic [31:0] value;
    longint request;
    longint response;
    command(CMD_ACQ_START);
    request = last_request_edge;
    response = last_response_edge;
    reg_read(REG_ACQ_START_CYCLE, value);
    model.start = longint'(value);
    fe.restart(model.start, freq);
    gen_acq = model;
    gen_freq = freq;
    signal_from = cycle + 2;
    note($sformatf("acquisition starts at S=%0d, known at %0d, first segment at %0d", model.start, cycle,
                   model.segment_start(0, 0, 0)));
    if (model.start < request || model.start > response + 4)
      fail($sformatf("ACQ_START_CYCLE %0d is outside the command's edges %0d to %0d plus 4", model.start, request, response));

    // BVALID is registered at response - 2, the acq_start pulse follows one edge later and S two edges after that
    if (model.start != response + 1)
      fail($sformatf("ACQ_START_CYCLE %0d, expected %0d from the write response", model.start, response + 1));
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
      wait_cycles(limit / 64 > 2000 ? 2000 : limit / 64 + 1);
    end
  endtask

  task automatic check_results(input acq_model model, input logic [31:0] count);
    logic [31:0] value;
    reg_read(REG_PEAK_ENERGY, value);
    if (value !== 32'(model.peak_energy)) fail($sformatf("PEAK_ENERGY %0d, model %0d", value, model.peak_energy));
    reg_read(REG_PEAK_HYP, value);
    if (value !== 32'(model.peak_hyp)) fail($sformatf("PEAK_HYP %0d, model %0d", value, model.peak_hyp));
    reg_read(REG_OVER_COUNT, value);
    if (value !== 32'(model.over_count)) fail($sformatf("OVER_COUNT %0d, model %0d", value, model.over_count));
    reg_read(REG_RESULT_COUNT, value);
    if (value !== count) fail($sformatf("RESULT_COUNT %0d, expected %0d", value, count));
    note($sformatf("results: peak energy %0d at h=%0d, %0d over threshold", model.peak_energy, model.peak_hyp,
                   model.over_count));
  endtask

  // every word of the finished half against the model; returns the dwells that matched in full
  task automatic check_store(input acq_model model, input int first_hyp, input int count, output int bad_words,
                             output bit dwell_ok[]);
    logic [31:0] low;
    logic [31:0] high;
    logic [63:0] expected;
    dwell_ok = new[model.dwells];
    foreach (dwell_ok[d]) dwell_ok[d] = 1'b1;
    bad_words = 0;
    for (int h = first_hyp; h < first_hyp + count; h++) begin
      reg_read(STORE_BASE + 16'(8 * h), low);
      reg_read(STORE_BASE + 16'(8 * h + 4), high);
      expected = model.store_word(h);
      if ({high, low} !== expected) begin
        bad_words++;
        dwell_ok[h / model.lanes] = 1'b0;
        if (bad_words <= 12)
          fail($sformatf("store h=%0d reads N=%0d CQ=%0d CI=%0d, model N=%0d CQ=%0d CI=%0d", h, high[31:16],
                         $signed({high[15:0], low[31:24]}), $signed(low[23:0]), expected[63:48],
                         $signed(expected[47:24]), $signed(expected[23:0])));
      end
    end
    if (bad_words > 12) fail($sformatf("%0d store words differ from the model in all", bad_words));
    note($sformatf("store: %0d of %0d words checked, %0d differ", count, count, bad_words));
  endtask

  function automatic logic [31:0] ctrl_word(bit acq_code, bit track_code, bit agg_code, bit agg_follow, bit evt_enable);
    logic [31:0] value;
    value = '0;
    value[CTRL_ACQ_CODE] = acq_code;
    value[CTRL_TRACK_CODE] = track_code;
    value[CTRL_AGG_CODE] = agg_code;
    value[CTRL_AGG_FOLLOW] = agg_follow;
    value[CTRL_EVT_ENABLE] = evt_enable;
    return value;
  endfunction

  // open-loop aggressor against the model

  typedef struct {
    longint issue_edge;
    longint response_edge;
    int amplitude;
  } amp_change_t;

  // finds the first valid DAC word at or after from_edge
  function automatic longint first_valid_edge(longint from_edge, longint to_edge);
    for (longint e = from_edge; e <= to_edge && e < dac_log_valid.size(); e++) begin
      if (dac_log_valid[e]) return e;
    end
    return -1;
  endfunction

  function automatic logic [19:0] dac_sample(longint at_edge, int k);
    logic [79:0] word;
    word = dac_log_data[at_edge];
    return word[20 * k +: 20];
  endfunction

  // an amplitude change is accepted at any sample after its write is taken, and is required from
  // 8 cycles after its response on; each change is taken once and never undone
  task automatic check_dac_open(input agg_model model, input longint first, input longint last,
                                input amp_change_t changes[$], output longint matched, output longint switch_edge[$]);
    int amp_index;
    logic [19:0] seen;
    logic [19:0] with_old;
    logic [19:0] with_new;
    bit chip;
    logic [31:0] psi;
    int bad;
    matched = 0;
    bad = 0;
    amp_index = 0;
    switch_edge.delete();
    for (longint e = first; e <= last; e++) begin
      if (!dac_log_valid[e]) begin
        fail($sformatf("dac_valid low at edge %0d inside the aggressor run", e));
        bad++;
        if (bad > 8) return;
        continue;
      end
      for (int k = 0; k < 4; k++) begin
        seen = dac_sample(e, k);
        chip = model.code.chip_at(model.phase);
        psi = 32'(model.index * longint'(model.freq));
        with_old = agg_model::sample_value(chip, psi, model.amplitude);
        if (amp_index < changes.size() && e > changes[amp_index].issue_edge) begin
          with_new = agg_model::sample_value(chip, psi, changes[amp_index].amplitude);
          if (seen === with_new && (seen !== with_old || e > changes[amp_index].response_edge + 8)) begin
            model.amplitude = changes[amp_index].amplitude;
            switch_edge.push_back(e);
            amp_index++;
            with_old = with_new;
          end else if (e > changes[amp_index].response_edge + 8) begin
            with_old = with_new;
          end
        end
        if (seen === with_old) matched++;
        else begin
          bad++;
          if (bad <= 8)
            fail($sformatf("DAC edge %0d sample %0d (m=%0d) is I=%0d Q=%0d, model I=%0d Q=%0d", e, k, model.index,
                           tenbit_value(seen[9:0]), tenbit_value(seen[19:10]), tenbit_value(with_old[9:0]),
                           tenbit_value(with_old[19:10])));
        end
        model.phase = model.phase + model.rate;
        model.index++;
      end
    end
    if (amp_index < changes.size()) fail($sformatf("%0d amplitude changes never seen at the DAC", changes.size() - amp_index));
    if (bad > 8) fail($sformatf("%0d DAC samples differ from the model in all", bad));
  endtask

  // runs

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

    // presented at the first clk_half edge that samples s_axi_aresetn high
    check_revision("in the first access after both resets");
    wait_until(16);
  endtask

  // the budget grows with DWELLS, which only PARAMS gives
  longint watchdog_cycles = 200000;
  bit params_known = 1'b0;

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    void'($value$plusargs("follow_starts=%d", follow_starts));
    #1;
    fork
      wait (params_known);
      #(real'(watchdog_cycles) * period_ns);
    join_any
    if (params_known) begin
      case (test_name)
        "saturate": watchdog_cycles = 200000 + longint'(dwells) * 20000;
        "saturate_lane": watchdog_cycles = 150000 + longint'(dwells) * 19000;
        "workload": watchdog_cycles = 300000 + longint'(dwells) * 2400;
        "agg_start": watchdog_cycles = 200000 + longint'(dwells) * 2000 + longint'(follow_starts) * 3000;
        default: watchdog_cycles = 200000 + longint'(dwells) * 2000;
      endcase
      wait_until(watchdog_cycles);
    end
    $display("error: watchdog after %0d core cycles in run %s", watchdog_cycles, test_name);
    $display("BENCH FAIL");
    $finish;
  end

  initial begin
    build_tables();
    wait (period_ns > 0.0);
    reset_block();
    read_params();
    params_known = 1'b1;
    check_reset_values();
    check_revision_writes();
    case (test_name)
      "combined": run_combined();
      "workload": run_workload();
      "acquire": run_acquire();
      "saturate": run_saturate();
      "saturate_lane": run_saturate_lane();
      "urgent": run_urgent();
      "track": run_track();
      "aggressor": run_aggressor();
      "dropped": run_dropped();
      "agg_start": run_agg_start();
      "track_restart": run_track_restart();
      "code_write": run_code_write();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  `include "barbel_pae_tb_runs.svh"
  `include "barbel_pae_tb_combined.svh"

endmodule
