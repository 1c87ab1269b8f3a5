`timescale 1ns/1ps

module barbel_pae_control_tb;

  localparam int RING = 16;

  localparam int OKAY = 0;
  localparam int SLVERR = 2;
  localparam int DROPPED = -1;
  localparam int TIMEOUT = -2;

  // register map
  localparam logic [15:0] REG_ID = 16'h0000;
  localparam logic [15:0] REG_PARAMS = 16'h0004;
  localparam logic [15:0] REG_CTRL = 16'h0008;
  localparam logic [15:0] REG_CMD = 16'h000C;
  localparam logic [15:0] REG_STATUS = 16'h0010;
  localparam logic [15:0] REG_CARRIER_FREQ = 16'h0014;
  localparam logic [15:0] REG_ACQ_RATE_LO = 16'h0018;
  localparam logic [15:0] REG_ACQ_RATE_HI = 16'h001C;
  localparam logic [15:0] REG_ACQ_CODE_PHASE = 16'h0020;
  localparam logic [15:0] REG_SEG = 16'h0024;
  localparam logic [15:0] REG_ACQ_SHAPE = 16'h0028;
  localparam logic [15:0] REG_ACQ_WINDOWS = 16'h002C;
  localparam logic [15:0] REG_THRESHOLD = 16'h0030;
  localparam logic [15:0] REG_ACQ_START_CYCLE = 16'h0034;
  localparam logic [15:0] REG_PEAK_ENERGY = 16'h0038;
  localparam logic [15:0] REG_PEAK_HYP = 16'h003C;
  localparam logic [15:0] REG_OVER_COUNT = 16'h0040;
  localparam logic [15:0] REG_RESULT_COUNT = 16'h0044;
  localparam logic [15:0] REG_TINT = 16'h0048;
  localparam logic [15:0] REG_LOOP_SHAPE = 16'h004C;
  localparam logic [15:0] REG_TRACK_HYP = 16'h0050;
  localparam logic [15:0] REG_LOCK_THRESHOLD = 16'h0054;
  localparam logic [15:0] REG_TRACK_RATE_LO = 16'h0058;
  localparam logic [15:0] REG_TRACK_RATE_HI = 16'h005C;
  localparam logic [15:0] REG_TRACK_PHASE = 16'h0060;
  localparam logic [15:0] REG_AGG_RATE_OFFSET_LO = 16'h0064;
  localparam logic [15:0] REG_AGG_RATE_OFFSET_HI = 16'h0068;
  localparam logic [15:0] REG_AGG_CODE_PHASE = 16'h006C;
  localparam logic [15:0] REG_AGG_FREQ = 16'h0070;
  localparam logic [15:0] REG_AGG_AMPLITUDE = 16'h0074;
  localparam logic [15:0] REG_EVT_OVERFLOW = 16'h0078;
  localparam logic [15:0] REG_TIMESTAMP = 16'h007C;
  localparam logic [15:0] REG_CYCLE = 16'h0080;
  localparam logic [15:0] REG_REVISION = 16'h0084;

  // command bits
  localparam logic [31:0] CMD_ACQ_START = 32'h01;
  localparam logic [31:0] CMD_ACQ_STOP = 32'h02;
  localparam logic [31:0] CMD_TRACK_START = 32'h04;
  localparam logic [31:0] CMD_TRACK_STOP = 32'h08;
  localparam logic [31:0] CMD_AGG_START = 32'h10;
  localparam logic [31:0] CMD_AGG_STOP = 32'h20;

  // status bits
  localparam int ST_ACQ_RUNNING = 0;
  localparam int ST_SEARCH_BUSY = 1;
  localparam int ST_RESULT_VALID = 2;
  localparam int ST_TRACK_RUNNING = 3;
  localparam int ST_LOCK = 4;
  localparam int ST_AGG_RUNNING = 5;
  localparam int ST_FINISHED_HALF = 6;

  // acquisition phase used by the runs, in half-chips
  localparam logic [15:0] PHASE0 = 16'h4000;

  string test_name = "";
  real period_ns = 7.81;
  real half_ns = 3.905;
  int errors = 0;
  int checks = 0;
  int wait_limit = 3000;
  bit trace = 1'b0;

  // ports
  logic        clk_core = 1'b0;
  logic        rst_n = 1'b1;
  logic        adc_valid = 1'b0;
  logic [63:0] adc_data = '0;
  logic        dac_valid;
  logic [79:0] dac_data;
  logic        s_axi_aresetn = 1'b0;
  wire         s_axi_awvalid;
  logic        s_axi_awready;
  wire  [15:0] s_axi_awaddr;
  wire  [2:0]  s_axi_awprot;
  wire         s_axi_wvalid;
  logic        s_axi_wready;
  wire  [31:0] s_axi_wdata;
  wire  [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  wire         s_axi_bready;
  logic [1:0]  s_axi_bresp;
  wire         s_axi_arvalid;
  logic        s_axi_arready;
  wire  [15:0] s_axi_araddr;
  wire  [2:0]  s_axi_arprot;
  logic        s_axi_rvalid;
  wire         s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        evt_valid;
  logic [31:0] evt_data;
  logic        scan_clk = 1'b0;
  logic        scan_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // master values, and the values shown between edges
  logic        m_awvalid = 1'b0;
  logic [15:0] m_awaddr = '0;
  logic [2:0]  m_awprot = '0;
  logic        m_wvalid = 1'b0;
  logic [31:0] m_wdata = '0;
  logic [3:0]  m_wstrb = '0;
  logic        m_bready = 1'b0;
  logic        m_arvalid = 1'b0;
  logic [15:0] m_araddr = '0;
  logic [2:0]  m_arprot = '0;
  logic        m_rready = 1'b0;
  logic        glitch_on = 1'b0;
  logic        glitch_enable = 1'b0;
  logic        g_awvalid = 1'b0;
  logic [15:0] g_awaddr = '0;
  logic [2:0]  g_awprot = '0;
  logic        g_wvalid = 1'b0;
  logic [31:0] g_wdata = '0;
  logic [3:0]  g_wstrb = '0;
  logic        g_bready = 1'b0;
  logic        g_arvalid = 1'b0;
  logic [15:0] g_araddr = '0;
  logic [2:0]  g_arprot = '0;
  logic        g_rready = 1'b0;

  assign s_axi_awvalid = glitch_on ? g_awvalid : m_awvalid;
  assign s_axi_awaddr = glitch_on ? g_awaddr : m_awaddr;
  assign s_axi_awprot = glitch_on ? g_awprot : m_awprot;
  assign s_axi_wvalid = glitch_on ? g_wvalid : m_wvalid;
  assign s_axi_wdata = glitch_on ? g_wdata : m_wdata;
  assign s_axi_wstrb = glitch_on ? g_wstrb : m_wstrb;
  assign s_axi_bready = glitch_on ? g_bready : m_bready;
  assign s_axi_arvalid = glitch_on ? g_arvalid : m_arvalid;
  assign s_axi_araddr = glitch_on ? g_araddr : m_araddr;
  assign s_axi_arprot = glitch_on ? g_arprot : m_arprot;
  assign s_axi_rready = glitch_on ? g_rready : m_rready;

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

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("BENCH FAIL t=%0.3f ns c=%0d: %s", $realtime, cur_c(), message);
    end
  endfunction

  function automatic void expect_equal(input logic [31:0] seen, input logic [31:0] expected, input string what);
    checks++;
    if (seen !== expected) begin
      fail($sformatf("%s: read 0x%08h, expected 0x%08h", what, seen, expected));
    end
  endfunction

  function automatic void expect_true(input bit condition, input string what);
    checks++;
    if (!condition) begin
      fail(what);
    end
  endfunction

  // copies of the divided clocks, built from rst_n as the top builds them
  bit          half_flag [RING];
  bit          quarter_flag [RING];
  int          edge_index = -1;
  int          core_c = -1;
  int          virt_c = -1000;
  int          low_run = 0;
  int          low_edge = -10;
  int          release_edge = 0;
  bit          phase_checks = 1'b0;
  bit          reset_window = 1'b1;
  int          evt_last_ts = -1;
  logic        clk_half_copy = 1'b0;
  logic        clk_quarter_copy = 1'b0;

  function automatic bit half_rises(input int c);
    return (c >= 2) && (c % 2 == 0);
  endfunction

  function automatic bit quarter_rises(input int c);
    return (c >= 2) && (c % 4 == 2);
  endfunction

  function automatic int cur_c();
    return edge_index - release_edge;
  endfunction

  function automatic int c_next();
    return edge_index + 1 - release_edge;
  endfunction

  function automatic int ts_of(input int c);
    if (c < 2) begin
      return 0;
    end
    return (c - 2) / 4;
  endfunction

  always @(posedge clk_core) begin
    int divider_c;
    int predicted_c;
    edge_index = edge_index + 1;
    if (!rst_n) begin
      low_run = low_run + 1;
      if (low_run == 1) begin
        low_edge = edge_index;
      end
      core_c = -1;
      if (low_run <= 2) begin
        virt_c = virt_c + 1;
        divider_c = virt_c;
      end else begin
        divider_c = -1;
      end
    end else begin
      if (low_run > 0) begin
        core_c = 0;
        release_edge = edge_index;
        phase_checks = 1'b1;
        evt_last_ts = -1;
      end else begin
        core_c = core_c + 1;
      end
      low_run = 0;
      virt_c = core_c;
      divider_c = core_c;
      if (core_c >= 2) begin
        reset_window = 1'b0;
      end
    end
    clk_half_copy = half_rises(divider_c);
    clk_quarter_copy = (divider_c >= 2) && ((divider_c % 4 == 2) || (divider_c % 4 == 3));
    if (rst_n) begin
      predicted_c = core_c + 1;
    end else if (low_run <= 1) begin
      predicted_c = virt_c + 1;
    end else begin
      predicted_c = -1;
    end
    half_flag[(edge_index + 1) % RING] = half_rises(predicted_c);
    quarter_flag[(edge_index + 1) % RING] = quarter_rises(predicted_c);
  end

  // ready outputs while the core is in reset
  always @(negedge clk_core) begin
    if (phase_checks && (low_run >= 3 || (rst_n && core_c == 0))) begin
      checks++;
      if (s_axi_awready || s_axi_wready || s_axi_arready) begin
        fail($sformatf("ready high while the core is in reset (aw %0b w %0b ar %0b)", s_axi_awready, s_axi_wready, s_axi_arready));
      end
    end
  end

  // evt_valid while the clk_quarter domain is in reset, from the edge after rst_n is first sampled low
  always @(negedge clk_core) begin
    if (phase_checks && (low_run >= 2 || (rst_n && core_c <= 2))) begin
      checks++;
      if (evt_valid !== 1'b0) begin
        fail("evt_valid high while the clk_quarter domain is in reset");
      end
    end
  end

  // outputs change only on the edges of their own clock
  function automatic void check_edge(input string what, input int kind);
    real now;
    real offset;
    int k;
    now = $realtime;
    k = $rtoi((now - half_ns) / period_ns + 0.5);
    offset = now - (half_ns + k * period_ns);
    if (k < 0 || offset > 0.0005 || offset < -0.0005) begin
      fail($sformatf("%s changed between clk_core edges", what));
      return;
    end
    if (kind == 2) begin
      if (!rst_n && k == low_edge + 1 && evt_valid === 1'b0) begin
        return;
      end
      if (!quarter_flag[k % RING]) begin
        fail($sformatf("%s changed off a clk_quarter edge", what));
      end
      return;
    end
    if (half_flag[k % RING]) begin
      return;
    end
    if (kind == 1 && reset_window) begin
      return;
    end
    fail($sformatf("%s changed off a clk_half edge", what));
  endfunction

  always @(s_axi_bvalid or s_axi_bresp or s_axi_rvalid or s_axi_rdata or s_axi_rresp) begin
    if (phase_checks) begin
      check_edge("axi response", 0);
    end
  end

  always @(s_axi_awready or s_axi_wready or s_axi_arready) begin
    if (phase_checks) begin
      check_edge("axi ready", 1);
    end
  end

  always @(evt_valid or evt_data) begin
    if (phase_checks) begin
      check_edge("event port", 2);
    end
  end

  // inputs changed between clk_half edges must never reach the slave
  always @(posedge clk_half_copy) begin
    if (glitch_enable) begin
      #(period_ns * (0.15 + 0.2 * real'($urandom_range(100)) / 100.0));
      g_awvalid = 1'($urandom);
      g_awaddr = 16'($urandom);
      g_awprot = 3'($urandom);
      g_wvalid = 1'($urandom);
      g_wdata = $urandom;
      g_wstrb = 4'($urandom);
      g_bready = 1'($urandom);
      g_arvalid = 1'($urandom);
      g_araddr = 16'($urandom);
      g_arprot = 3'($urandom);
      g_rready = 1'($urandom);
      glitch_on = 1'b1;
      #(period_ns * (0.1 + 0.9 * real'($urandom_range(100)) / 100.0));
      glitch_on = 1'b0;
    end
  end

  // adc stimulus
  int          adc_mode = 0;
  logic [7:0]  adc_i = 8'd64;
  logic [7:0]  adc_q = 8'd0;

  always @(negedge clk_core) begin
    case (adc_mode)
      1: begin
        adc_valid = 1'b1;
        adc_data = {4{adc_q, adc_i}};
      end
      2: begin
        adc_valid = 1'($urandom);
        adc_data = {$urandom, $urandom};
      end
      default: begin
        adc_valid = 1'b0;
        adc_data = {$urandom, $urandom};
      end
    endcase
  end

  // event port, sampled on the clk_quarter copy
  typedef struct {
    logic [31:0] word;
    int          n;
  } event_word_t;

  event_word_t evt_words[$];

  // the word seen just before each rising edge of the clk_quarter copy
  logic        evt_valid_seen = 1'b0;
  logic [31:0] evt_data_seen = '0;

  always @(negedge clk_core) begin
    evt_valid_seen = evt_valid;
    evt_data_seen = evt_data;
  end

  always @(posedge clk_quarter_copy) begin
    int c;
    int n;
    int ts;
    event_word_t entry;
    c = cur_c();
    n = ts_of(c);
    if (phase_checks && evt_valid_seen) begin
      ts = int'(evt_data_seen[14:0]);
      checks++;
      if ((((n - 1) - ts) & 32'h7FFF) >= 16384) begin
        fail($sformatf("event word 0x%08h carries timestamp %0d, later than its output edge %0d", evt_data_seen, ts, n - 1));
      end
      if (evt_last_ts >= 0 && (((ts - evt_last_ts) & 32'h7FFF) >= 16384)) begin
        fail($sformatf("event word 0x%08h timestamp %0d is older than the word before (%0d)", evt_data_seen, ts, evt_last_ts));
      end
      evt_last_ts = ts;
      entry.word = evt_data_seen;
      entry.n = n;
      evt_words.push_back(entry);
    end
  end

  // axi master, one step before every clk_half edge
  typedef struct {
    logic [15:0] addr;
    logic [31:0] data;
    logic [3:0]  strb;
    int          due;
  } axi_item_t;

  axi_item_t   aw_q[$];
  axi_item_t   w_q[$];
  axi_item_t   ar_q[$];
  axi_item_t   aw_cur;
  axi_item_t   w_cur;
  axi_item_t   ar_cur;
  bit          aw_on = 1'b0;
  bit          w_on = 1'b0;
  bit          ar_on = 1'b0;
  int          step_count = 0;
  event        step_event;
  int          epoch = 0;
  int          wr_issued = 0;
  int          rd_issued = 0;
  int          aw_accepts = 0;
  int          w_accepts = 0;
  int          ar_accepts = 0;
  int          aw_c_q[$];
  int          w_c_q[$];
  int          ar_c_q[$];
  int          b_resp_q[$];
  int          b_c_q[$];
  int          r_resp_q[$];
  logic [31:0] r_data_q[$];
  int          r_c_q[$];
  int          r_first_q[$];
  bit          b_busy = 1'b0;
  bit          b_stall = 1'b0;
  logic [1:0]  b_stall_resp = '0;
  int          b_hold_left = 0;
  int          b_hold_max = 0;
  int          b_hold_min = 0;
  bit          r_busy = 1'b0;
  bit          r_stall = 1'b0;
  logic [1:0]  r_stall_resp = '0;
  logic [31:0] r_stall_data = '0;
  int          r_hold_left = 0;
  int          r_hold_max = 0;
  int          r_hold_min = 0;
  int          r_first_c = 0;
  int          axi_reset_left = 1000000;
  bit          axi_low_at_edge = 1'b0;
  bit          axi_release_step = 1'b0;
  int          write_order = 0;
  int          write_lead = 2;
  int          write_turn = 0;

  function automatic int writes_accepted();
    return (aw_accepts < w_accepts) ? aw_accepts : w_accepts;
  endfunction

  function automatic void engine_clear();
    epoch++;
    aw_q.delete();
    w_q.delete();
    ar_q.delete();
    aw_on = 1'b0;
    w_on = 1'b0;
    ar_on = 1'b0;
    wr_issued = 0;
    rd_issued = 0;
    aw_accepts = 0;
    w_accepts = 0;
    ar_accepts = 0;
    aw_c_q.delete();
    w_c_q.delete();
    ar_c_q.delete();
    b_resp_q.delete();
    b_c_q.delete();
    r_resp_q.delete();
    r_data_q.delete();
    r_c_q.delete();
    r_first_q.delete();
    b_busy = 1'b0;
    b_stall = 1'b0;
    r_busy = 1'b0;
    r_stall = 1'b0;
  endfunction

  // s_axi_aresetn low from the coming clk_half edge, for the given number of edges
  function automatic void axi_reset_now(input int edges);
    s_axi_aresetn = 1'b0;
    axi_reset_left = edges - 1;
    m_awvalid = 1'b0;
    m_wvalid = 1'b0;
    m_arvalid = 1'b0;
    axi_low_at_edge = 1'b1;
    engine_clear();
  endfunction

  function automatic void engine_idle_drive();
    m_awvalid = 1'b0;
    m_wvalid = 1'b0;
    m_arvalid = 1'b0;
    m_awaddr = 16'($urandom);
    m_wdata = $urandom;
    m_wstrb = 4'($urandom);
    m_araddr = 16'($urandom);
    m_awprot = 3'($urandom);
    m_arprot = 3'($urandom);
    m_bready = 1'($urandom);
    m_rready = 1'($urandom);
  endfunction

  function automatic void engine_step();
    int c;
    c = c_next();

    // axi reset
    if (axi_low_at_edge) begin
      checks++;
      if (s_axi_bvalid || s_axi_rvalid) begin
        fail("response valid after an edge with s_axi_aresetn low");
      end
    end
    if (!s_axi_aresetn) begin
      if (axi_reset_left > 0) begin
        axi_reset_left--;
      end else begin
        s_axi_aresetn = 1'b1;
        axi_release_step = 1'b1;
      end
    end
    if (!s_axi_aresetn || axi_release_step) begin
      axi_low_at_edge = !s_axi_aresetn;
      axi_release_step = 1'b0;
      engine_idle_drive();
      return;
    end
    axi_low_at_edge = 1'b0;

    // write response
    if (b_stall && (!s_axi_bvalid || s_axi_bresp !== b_stall_resp)) begin
      fail("write response dropped or changed while bready was low");
    end
    b_stall = 1'b0;
    if (s_axi_bvalid) begin
      if (!b_busy) begin
        b_busy = 1'b1;
        b_hold_left = (b_hold_max > 0) ? int'($urandom_range(b_hold_max, b_hold_min)) : 0;
      end
      if (b_hold_left > 0) begin
        m_bready = 1'b0;
        b_hold_left--;
        b_stall = 1'b1;
        b_stall_resp = s_axi_bresp;
      end else begin
        m_bready = 1'b1;
        b_busy = 1'b0;
        if (b_resp_q.size() >= writes_accepted()) begin
          fail($sformatf("write response with no accepted write (%0d responses, %0d writes)", b_resp_q.size() + 1, writes_accepted()));
        end
        b_resp_q.push_back(int'(s_axi_bresp));
        b_c_q.push_back(c);
      end
    end else begin
      m_bready = 1'($urandom);
    end

    // read response
    if (r_stall && (!s_axi_rvalid || s_axi_rresp !== r_stall_resp || s_axi_rdata !== r_stall_data)) begin
      fail("read response dropped or changed while rready was low");
    end
    r_stall = 1'b0;
    if (s_axi_rvalid) begin
      if (!r_busy) begin
        r_busy = 1'b1;
        r_first_c = c;
        r_hold_left = (r_hold_max > 0) ? int'($urandom_range(r_hold_max, r_hold_min)) : 0;
      end
      if (r_hold_left > 0) begin
        m_rready = 1'b0;
        r_hold_left--;
        r_stall = 1'b1;
        r_stall_resp = s_axi_rresp;
        r_stall_data = s_axi_rdata;
      end else begin
        m_rready = 1'b1;
        r_busy = 1'b0;
        if (r_resp_q.size() >= ar_accepts) begin
          fail($sformatf("read response with no accepted read (%0d responses, %0d reads)", r_resp_q.size() + 1, ar_accepts));
        end
        r_resp_q.push_back(int'(s_axi_rresp));
        r_data_q.push_back(s_axi_rdata);
        r_c_q.push_back(c);
        r_first_q.push_back(r_first_c);
      end
    end else begin
      m_rready = 1'($urandom);
    end

    // write address
    if (!aw_on && aw_q.size() > 0 && aw_q[0].due <= step_count) begin
      aw_cur = aw_q.pop_front();
      aw_on = 1'b1;
    end
    m_awvalid = aw_on;
    m_awaddr = aw_on ? aw_cur.addr : 16'($urandom);
    m_awprot = 3'($urandom);
    if (aw_on && s_axi_awready) begin
      aw_on = 1'b0;
      aw_accepts++;
      aw_c_q.push_back(c);
    end

    // write data
    if (!w_on && w_q.size() > 0 && w_q[0].due <= step_count) begin
      w_cur = w_q.pop_front();
      w_on = 1'b1;
    end
    m_wvalid = w_on;
    m_wdata = w_on ? w_cur.data : $urandom;
    m_wstrb = w_on ? w_cur.strb : 4'($urandom);
    if (w_on && s_axi_wready) begin
      w_on = 1'b0;
      w_accepts++;
      w_c_q.push_back(c);
    end

    // read address
    if (!ar_on && ar_q.size() > 0 && ar_q[0].due <= step_count) begin
      ar_cur = ar_q.pop_front();
      ar_on = 1'b1;
    end
    m_arvalid = ar_on;
    m_araddr = ar_on ? ar_cur.addr : 16'($urandom);
    m_arprot = 3'($urandom);
    if (ar_on && s_axi_arready) begin
      ar_on = 1'b0;
      ar_accepts++;
      ar_c_q.push_back(c);
    end
  endfunction

  always @(negedge clk_core) begin
    if (half_flag[(edge_index + 1) % RING]) begin
      step_count++;
      engine_step();
      -> step_event;
    end
  end

  task automatic steps(input int count);
    repeat (count) @(step_event);
  endtask

  task automatic core_cycles(input int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_until_c(input int target);
    while (cur_c() < target) begin
      @(negedge clk_core);
    end
  endtask

  // transfers
  int          last_accept_c = 0;
  int          last_first_c = 0;
  int          last_done_c = 0;

  function automatic int pick_order();
    if (write_order < 3) begin
      return write_order;
    end
    write_turn++;
    return write_turn % 3;
  endfunction

  task automatic axi_write_ordered(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                   input int order, input int lead, output int resp);
    axi_item_t address;
    axi_item_t payload;
    int id;
    int start_epoch;
    int waited;
    id = wr_issued;
    wr_issued++;
    start_epoch = epoch;
    address.addr = addr;
    address.data = '0;
    address.strb = '0;
    address.due = step_count + 1 + ((order == 2) ? lead : 0);
    payload.addr = addr;
    payload.data = data;
    payload.strb = strb;
    payload.due = step_count + 1 + ((order == 1) ? lead : 0);
    aw_q.push_back(address);
    w_q.push_back(payload);
    waited = 0;
    while (epoch == start_epoch && b_resp_q.size() <= id && waited < wait_limit) begin
      @(step_event);
      waited++;
    end
    if (epoch != start_epoch) begin
      resp = DROPPED;
    end else if (b_resp_q.size() > id) begin
      resp = b_resp_q[id];
      last_accept_c = (aw_c_q[id] > w_c_q[id]) ? aw_c_q[id] : w_c_q[id];
      last_done_c = b_c_q[id];
    end else begin
      resp = TIMEOUT;
      fail($sformatf("no write response for address 0x%04h", addr));
    end
    if (trace) begin
      $display("c=%0d write 0x%04h data 0x%08h strobe %04b resp %0d", cur_c(), addr, data, strb, resp);
    end
  endtask

  task automatic axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb, output int resp);
    int lead;
    lead = (write_lead > 0) ? int'($urandom_range(write_lead, 1)) : 0;
    axi_write_ordered(addr, data, strb, pick_order(), lead, resp);
  endtask

  task automatic axi_read(input logic [15:0] addr, output logic [31:0] data, output int resp);
    axi_item_t request;
    int id;
    int start_epoch;
    int waited;
    id = rd_issued;
    rd_issued++;
    start_epoch = epoch;
    request.addr = addr;
    request.data = '0;
    request.strb = '0;
    request.due = step_count + 1;
    ar_q.push_back(request);
    waited = 0;
    while (epoch == start_epoch && r_resp_q.size() <= id && waited < wait_limit) begin
      @(step_event);
      waited++;
    end
    data = '0;
    if (epoch != start_epoch) begin
      resp = DROPPED;
    end else if (r_resp_q.size() > id) begin
      resp = r_resp_q[id];
      data = r_data_q[id];
      last_accept_c = ar_c_q[id];
      last_first_c = r_first_q[id];
      last_done_c = r_c_q[id];
    end else begin
      resp = TIMEOUT;
      fail($sformatf("no read response for address 0x%04h", addr));
    end
    if (trace) begin
      $display("c=%0d read 0x%04h data 0x%08h resp %0d", cur_c(), addr, data, resp);
    end
  endtask

  // write and read presented in the same clk_half cycle
  task automatic axi_write_read_same(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                     output int wresp, output logic [31:0] rdata, output int rresp);
    axi_item_t address;
    axi_item_t payload;
    axi_item_t request;
    int wid;
    int rid;
    int start_epoch;
    int waited;
    @(step_event);
    wid = wr_issued;
    wr_issued++;
    rid = rd_issued;
    rd_issued++;
    start_epoch = epoch;
    address.addr = addr;
    address.data = '0;
    address.strb = '0;
    address.due = step_count + 1;
    payload.addr = addr;
    payload.data = data;
    payload.strb = strb;
    payload.due = step_count + 1;
    request.addr = addr;
    request.data = '0;
    request.strb = '0;
    request.due = step_count + 1;
    aw_q.push_back(address);
    w_q.push_back(payload);
    ar_q.push_back(request);
    waited = 0;
    while (epoch == start_epoch && (b_resp_q.size() <= wid || r_resp_q.size() <= rid) && waited < wait_limit) begin
      @(step_event);
      waited++;
    end
    wresp = TIMEOUT;
    rresp = TIMEOUT;
    rdata = '0;
    if (b_resp_q.size() > wid) begin
      wresp = b_resp_q[wid];
    end
    if (r_resp_q.size() > rid) begin
      rresp = r_resp_q[rid];
      rdata = r_data_q[rid];
    end
    if (wresp == TIMEOUT || rresp == TIMEOUT) begin
      fail($sformatf("same-cycle write and read of 0x%04h got no response", addr));
    end
  endtask

  // every accepted transfer has had exactly one response
  task automatic axi_settle(input string what);
    int waited;
    waited = 0;
    while ((aw_q.size() > 0 || w_q.size() > 0 || ar_q.size() > 0 || aw_on || w_on || ar_on ||
            b_resp_q.size() < writes_accepted() || r_resp_q.size() < ar_accepts) && waited < wait_limit) begin
      @(step_event);
      waited++;
    end
    steps(4);
    checks++;
    if (aw_accepts != w_accepts || b_resp_q.size() != writes_accepted() || r_resp_q.size() != ar_accepts ||
        aw_q.size() > 0 || w_q.size() > 0 || ar_q.size() > 0) begin
      fail($sformatf("%s: %0d addresses, %0d data, %0d write responses, %0d reads, %0d read responses",
                     what, aw_accepts, w_accepts, b_resp_q.size(), ar_accepts, r_resp_q.size()));
    end
  endtask

  // register model
  logic [31:0] reg_model [64];
  int          lanes = 128;
  int          dwells = 16;
  int          gap = 49;
  int          dwell_len = 177;
  int          window_len = 2832;

  function automatic bit reg_is_rw(input logic [15:0] a);
    case (a)
      REG_CTRL, REG_CARRIER_FREQ, REG_ACQ_RATE_LO, REG_ACQ_RATE_HI, REG_ACQ_CODE_PHASE, REG_SEG,
      REG_ACQ_SHAPE, REG_ACQ_WINDOWS, REG_THRESHOLD, REG_TINT, REG_LOOP_SHAPE, REG_TRACK_HYP,
      REG_LOCK_THRESHOLD, REG_AGG_RATE_OFFSET_LO, REG_AGG_RATE_OFFSET_HI, REG_AGG_CODE_PHASE,
      REG_AGG_FREQ, REG_AGG_AMPLITUDE: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit reg_is_ro(input logic [15:0] a);
    case (a)
      REG_ID, REG_PARAMS, REG_STATUS, REG_ACQ_START_CYCLE, REG_PEAK_ENERGY, REG_PEAK_HYP, REG_OVER_COUNT,
      REG_RESULT_COUNT, REG_TRACK_RATE_LO, REG_TRACK_RATE_HI, REG_TRACK_PHASE, REG_EVT_OVERFLOW,
      REG_TIMESTAMP, REG_CYCLE, REG_REVISION: return 1'b1;
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] reg_mask(input logic [15:0] a);
    case (a)
      REG_CTRL: return 32'h0000_001F;
      REG_ACQ_RATE_HI: return 32'h0000_FFFF;
      REG_ACQ_CODE_PHASE: return 32'h0000_FFFF;
      REG_SEG: return 32'h0000_FFFF;
      REG_ACQ_SHAPE: return 32'h003F_FFFF;
      REG_ACQ_WINDOWS: return 32'h0000_FFFF;
      REG_THRESHOLD: return 32'h0000_FFFF;
      REG_TINT: return 32'h0000_FFFF;
      REG_LOOP_SHAPE: return 32'h003F_3F3F;
      REG_TRACK_HYP: return 32'h0001_07FF;
      REG_AGG_RATE_OFFSET_HI: return 32'h0000_FFFF;
      REG_AGG_CODE_PHASE: return 32'h0000_FFFF;
      REG_AGG_AMPLITUDE: return 32'h0000_00FF;
      REG_CARRIER_FREQ, REG_ACQ_RATE_LO, REG_LOCK_THRESHOLD, REG_AGG_RATE_OFFSET_LO, REG_AGG_FREQ: return 32'hFFFF_FFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] reg_reset(input logic [15:0] a);
    case (a)
      REG_ID: return 32'h8A4B_0001;
      REG_PARAMS: return 32'(((dwells & 32'hFF) << 8) | (lanes & 32'hFF));
      REG_ACQ_RATE_HI: return 32'h0000_0001;
      REG_SEG: return 32'h0000_0080;
      REG_ACQ_SHAPE: return 32'h0010_0101;
      REG_ACQ_WINDOWS: return 32'h0000_0001;
      REG_THRESHOLD: return 32'h0000_FFFF;
      REG_TINT: return 32'h0000_0800;
      REG_LOOP_SHAPE: return 32'h0002_0810;
      REG_AGG_AMPLITUDE: return 32'h0000_0080;
      REG_REVISION: return barbel_model_pkg::REVISION_VALUE;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit reg_refused(input logic [15:0] a, input logic [31:0] v);
    case (a)
      REG_SEG: return v[15:0] < 16'd128;
      REG_ACQ_SHAPE: return (v[7:0] == 8'd0) || (v[15:8] == 8'd0) || (v[21:16] > 6'd48);
      REG_TINT: return (v[1:0] != 2'd0) || (v[15:0] < 16'd8) || (v[15:0] > 16'd16380);
      REG_LOOP_SHAPE: return (v[5:0] > 6'd48) || (v[13:8] > 6'd47) || (v[21:16] > 6'd47);
      default: return 1'b0;
    endcase
  endfunction

  function automatic logic [31:0] byte_mask(input logic [3:0] strb);
    return {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
  endfunction

  function automatic void reg_model_reset();
    for (int i = 0; i < 64; i++) begin
      reg_model[i] = reg_reset(16'(i * 4));
    end
  endfunction

  function automatic bit in_register_window(input logic [15:0] a);
    return a < 16'h0100;
  endfunction

  // expected answer of a write, and the model after it
  function automatic int reg_write_model(input logic [15:0] a, input logic [31:0] d, input logic [3:0] s);
    logic [31:0] merged;
    if (a >= 16'h4000 && a < 16'h8000) begin
      return SLVERR;
    end
    if (!in_register_window(a)) begin
      return SLVERR;
    end
    if (!reg_is_rw(a)) begin
      return OKAY;
    end
    merged = (reg_model[a[7:2]] & ~byte_mask(s)) | (d & byte_mask(s));
    merged = merged & reg_mask(a);
    if (reg_refused(a, merged)) begin
      return SLVERR;
    end
    reg_model[a[7:2]] = merged;
    return OKAY;
  endfunction

  task automatic reg_write(input logic [15:0] a, input logic [31:0] d, input logic [3:0] s, input string what);
    int expected;
    int resp;
    expected = reg_write_model(a, d, s);
    axi_write(a, d, s, resp);
    checks++;
    if (resp != expected) begin
      fail($sformatf("%s: write 0x%08h strobe %04b to 0x%04h answered %0d, expected %0d", what, d, s, a, resp, expected));
    end
  endtask

  task automatic reg_set(input logic [15:0] a, input logic [31:0] d);
    reg_write(a, d, 4'hF, "setup");
  endtask

  task automatic read_expect(input logic [15:0] a, input logic [31:0] expected, input int expected_resp, input string what);
    logic [31:0] data;
    int resp;
    axi_read(a, data, resp);
    checks++;
    if (resp != expected_resp) begin
      fail($sformatf("%s: read of 0x%04h answered %0d, expected %0d", what, a, resp, expected_resp));
    end
    expect_equal(data, expected, $sformatf("%s at 0x%04h", what, a));
  endtask

  task automatic read_okay(input logic [15:0] a, output logic [31:0] data);
    int resp;
    axi_read(a, data, resp);
    checks++;
    if (resp != OKAY) begin
      fail($sformatf("read of 0x%04h answered %0d", a, resp));
    end
  endtask

  task automatic reg_check(input logic [15:0] a, input string what);
    read_expect(a, reg_model[a[7:2]], OKAY, what);
  endtask

  task automatic check_revision(input string what);
    read_expect(REG_REVISION, barbel_model_pkg::REVISION_VALUE, OKAY, what);
  endtask

  task automatic check_config_registers(input string what);
    for (int i = 0; i < 64; i++) begin
      if (reg_is_rw(16'(i * 4))) begin
        reg_check(16'(i * 4), what);
      end
    end
  endtask

  // counters read against the bench's own cycle count
  // In simulation a clk_half register sees core values of its own edge, so the bound ends at the capture edge.
  task automatic check_cycle(input string what);
    logic [31:0] value;
    int lower;
    int upper;
    read_okay(REG_CYCLE, value);
    lower = last_accept_c - 6;
    upper = last_first_c - 2;
    checks++;
    if (int'(value) < lower || int'(value) > upper) begin
      fail($sformatf("%s: CYCLE read %0d, expected %0d to %0d", what, value, lower, upper));
    end
  endtask

  task automatic check_timestamp(input string what);
    logic [31:0] value;
    int lower;
    int upper;
    read_okay(REG_TIMESTAMP, value);
    lower = ts_of(last_accept_c - 6);
    upper = ts_of(last_first_c - 2);
    checks++;
    if (int'(value) < lower || int'(value) > upper) begin
      fail($sformatf("%s: TIMESTAMP read %0d, expected %0d to %0d", what, value, lower, upper));
    end
  endtask

  task automatic check_status_cleared(input string what);
    read_expect(REG_STATUS, 32'h0, OKAY, what);
    read_expect(REG_ACQ_START_CYCLE, 32'h0, OKAY, what);
    read_expect(REG_PEAK_ENERGY, 32'h0, OKAY, what);
    read_expect(REG_PEAK_HYP, 32'h0, OKAY, what);
    read_expect(REG_OVER_COUNT, 32'h0, OKAY, what);
    read_expect(REG_RESULT_COUNT, 32'h0, OKAY, what);
    read_expect(REG_TRACK_RATE_LO, 32'h0, OKAY, what);
    read_expect(REG_TRACK_RATE_HI, 32'h0, OKAY, what);
    read_expect(REG_TRACK_PHASE, 32'h0, OKAY, what);
    read_expect(REG_EVT_OVERFLOW, 32'h0, OKAY, what);
  endtask

  // every register and unlisted word of the register window
  task automatic check_all_reset_values(input string what);
    for (int i = 0; i < 64; i++) begin
      logic [15:0] a;
      a = 16'(i * 4);
      if (a == REG_CYCLE) begin
        check_cycle(what);
      end else if (a == REG_TIMESTAMP) begin
        check_timestamp(what);
      end else begin
        read_expect(a, reg_reset(a), OKAY, what);
      end
    end
  endtask

  // code memories
  logic [63:0] cm_word [4][512];
  bit          cm_known [4][512];

  function automatic logic [15:0] cm_address(input int m, input int w, input int hi);
    return 16'(32'h8000 + m * 32'h1000 + w * 8 + hi * 4);
  endfunction

  function automatic logic [15:0] store_address(input int h, input int hi);
    return 16'(32'h4000 + h * 8 + hi * 4);
  endfunction

  function automatic void cm_model_write(input int m, input int w, input int hi, input logic [31:0] d, input logic [3:0] s);
    logic [31:0] half;
    half = (hi != 0) ? cm_word[m][w][63:32] : cm_word[m][w][31:0];
    half = (half & ~byte_mask(s)) | (d & byte_mask(s));
    if (hi != 0) begin
      cm_word[m][w][63:32] = half;
    end else begin
      cm_word[m][w][31:0] = half;
    end
  endfunction

  task automatic cm_write(input int m, input int w, input int hi, input logic [31:0] d, input logic [3:0] s, input string what);
    int resp;
    axi_write(cm_address(m, w, hi), d, s, resp);
    checks++;
    if (resp != OKAY) begin
      fail($sformatf("%s: code memory %0d word %0d half %0d write answered %0d", what, m, w, hi, resp));
      cm_known[m][w] = 1'b0;
    end else begin
      cm_model_write(m, w, hi, d, s);
    end
  endtask

  task automatic cm_load(input int m, input int w, input logic [63:0] value);
    cm_write(m, w, 0, value[31:0], 4'hF, "load");
    cm_write(m, w, 1, value[63:32], 4'hF, "load");
    cm_known[m][w] = 1'b1;
  endtask

  task automatic cm_check(input int m, input int w, input int hi, input string what);
    logic [31:0] data;
    int resp;
    axi_read(cm_address(m, w, hi), data, resp);
    checks++;
    if (resp != OKAY) begin
      fail($sformatf("%s: code memory %0d word %0d half %0d read answered %0d", what, m, w, hi, resp));
    end else if (cm_known[m][w]) begin
      expect_equal(data, (hi != 0) ? cm_word[m][w][63:32] : cm_word[m][w][31:0],
                   $sformatf("%s: code memory %0d word %0d half %0d", what, m, w, hi));
    end
  endtask

  // commands
  int          last_cmd_c = 0;
  int          last_cmd_accept_c = 0;

  task automatic command(input logic [31:0] bits, input string what);
    int resp;
    axi_write(REG_CMD, bits, 4'hF, resp);
    checks++;
    if (resp != OKAY) begin
      fail($sformatf("%s: command 0x%02h answered %0d", what, bits, resp));
    end
    last_cmd_c = last_done_c;
    last_cmd_accept_c = last_accept_c;
  endtask

  // A command takes effect within 4 core cycles of its write response. Two more clk_half cycles are allowed for the status path.
  task automatic status_after_command(output logic [31:0] status);
    wait_until_c(last_cmd_c + 4);
    steps(2);
    read_okay(REG_STATUS, status);
  endtask

  // BVALID is registered two edges before last_cmd_c, the command pulse follows one edge later and S two edges after that
  function automatic void expect_start_cycle(input int start, input string what);
    checks++;
    if (start != last_cmd_c + 1) begin
      fail($sformatf("%s: ACQ_START_CYCLE %0d, expected %0d from the write response", what, start, last_cmd_c + 1));
    end
  endfunction

  task automatic wait_results(input int count, input int limit, input string what);
    logic [31:0] value;
    int start;
    start = cur_c();
    value = 0;
    while (int'(value) < count && cur_c() - start < limit) begin
      read_okay(REG_RESULT_COUNT, value);
      if (int'(value) < count) begin
        core_cycles(32);
      end
    end
    checks++;
    if (int'(value) != count) begin
      fail($sformatf("%s: RESULT_COUNT is %0d, expected %0d", what, value, count));
    end
  endtask

  task automatic wait_search_busy(input int limit, input string what);
    logic [31:0] status;
    int start;
    start = cur_c();
    status = 0;
    while (!status[ST_SEARCH_BUSY] && cur_c() - start < limit) begin
      read_okay(REG_STATUS, status);
    end
    checks++;
    if (!status[ST_SEARCH_BUSY]) begin
      fail($sformatf("%s: the search never started", what));
    end
  endtask

  // start and sizes
  // rst_n is high for a few cycles first, so that the retimed reset falls from whatever state it started in
  task automatic start_up();
    logic [31:0] params;
    core_cycles(4);
    rst_n = 1'b0;
    reset_window = 1'b1;
    core_cycles(12);
    rst_n = 1'b1;
    axi_reset_left = 2;
    axi_low_at_edge = 1'b0;
    wait_until_c(8);
    read_okay(REG_PARAMS, params);
    lanes = int'(params[7:0]);
    dwells = int'(params[15:8]);
    checks++;
    if (lanes < 48 || lanes > 160 || lanes % 4 != 0 || dwells != (2048 + lanes - 1) / lanes || params[31:16] != 16'h0) begin
      fail($sformatf("PARAMS reads 0x%08h", params));
      lanes = 128;
      dwells = 16;
    end
    check_revision("REVISION after both resets");
    gap = (lanes + 3 + 3) / 4 + 16;
    set_dwell(128, 1, 1);
    reg_model_reset();
    for (int m = 0; m < 4; m++) begin
      for (int w = 0; w < 512; w++) begin
        cm_known[m][w] = 1'b0;
      end
    end
  endtask

  function automatic void set_dwell(input int seg, input int coh, input int ncoh);
    dwell_len = gap + coh * ncoh * seg;
    window_len = dwells * dwell_len;
  endfunction

  // acquisition set-up with a constant code phase, so every hypothesis sees one chip per dwell
  task automatic acquisition_setup(input int windows, input logic [15:0] threshold);
    reg_set(REG_ACQ_RATE_LO, 32'h0);
    reg_set(REG_ACQ_RATE_HI, 32'h0);
    reg_set(REG_ACQ_CODE_PHASE, {16'h0, PHASE0});
    reg_set(REG_CARRIER_FREQ, 32'h0);
    reg_set(REG_SEG, 32'd128);
    reg_set(REG_ACQ_SHAPE, 32'h0010_0101);
    reg_set(REG_ACQ_WINDOWS, windows);
    reg_set(REG_THRESHOLD, {16'h0, threshold});
    set_dwell(128, 1, 1);
  endtask

  // energy of a constant input, 512 samples a segment and ESHIFT 16
  function automatic int energy_of(input int amplitude);
    longint sum;
    longint e;
    sum = 512 * amplitude;
    e = (sum * sum) >> 16;
    return (e > 65535) ? 65535 : int'(e);
  endfunction

  task automatic store_hi(input int h, output int n);
    logic [31:0] data;
    read_okay(store_address(h, 1), data);
    n = int'(data[31:16]);
  endtask

  // one word of the finished half, against a constant input of the given amplitude
  task automatic check_store_word(input int h, input int amplitude, input string what);
    logic [31:0] lo;
    logic [31:0] hi;
    int ci;
    int cq;
    read_okay(store_address(h, 0), lo);
    read_okay(store_address(h, 1), hi);
    ci = int'({{8{lo[23]}}, lo[23:0]});
    cq = int'({{8{hi[15]}}, hi[15:0], lo[31:24]});
    checks++;
    if ((ci != 512 * amplitude && ci != -512 * amplitude) || cq != 0 || int'(hi[31:16]) != energy_of(amplitude)) begin
      fail($sformatf("%s: store word %0d is CI %0d CQ %0d N %0d, expected CI +-%0d CQ 0 N %0d",
                     what, h, ci, cq, hi[31:16], 512 * amplitude, energy_of(amplitude)));
    end
  endtask

  task automatic check_results(input int amplitude, input logic [15:0] threshold, input string what);
    read_expect(REG_PEAK_ENERGY, energy_of(amplitude), OKAY, what);
    read_expect(REG_PEAK_HYP, 32'h0, OKAY, what);
    read_expect(REG_OVER_COUNT, (energy_of(amplitude) > int'(threshold)) ? 2048 : 0, OKAY, what);
  endtask

  // code words read by tracking at PHASE0 and by acquisition at PHASE0 - d * LANES
  task automatic load_victim_words(input int m);
    for (int w = 110; w <= 131; w++) begin
      cm_load(m, w, 64'h0);
    end
  endtask

  // run axi
  task automatic run_axi();
    logic [31:0] data;
    int resp;
    logic [15:0] a;
    logic [15:0] unmapped [10];
    logic [31:0] value;
    logic [3:0] strb;
    start_up();
    glitch_enable = 1'b1;

    // reset values
    check_all_reset_values("reset value");
    read_expect(REG_CMD, 32'h0, OKAY, "CMD reads 0");

    // unmapped addresses
    unmapped[0] = 16'h0100;
    unmapped[1] = 16'h0108;
    unmapped[2] = 16'h1000;
    unmapped[3] = 16'h2FF8;
    unmapped[4] = 16'h3FFC;
    unmapped[5] = 16'hC000;
    unmapped[6] = 16'hC008;
    unmapped[7] = 16'hE014;
    unmapped[8] = 16'hFFFC;
    unmapped[9] = 16'h0180;
    for (int i = 0; i < 10; i++) begin
      read_expect(unmapped[i], 32'h0, SLVERR, "unmapped read");
      reg_write(unmapped[i], $urandom, 4'hF, "unmapped write");
    end
    check_config_registers("after unmapped writes");

    // store window
    reg_write(16'h4000, $urandom, 4'hF, "store write");
    reg_write(16'h4004, $urandom, 4'h3, "store write");
    reg_write(16'h5AB8, $urandom, 4'hF, "store write");
    reg_write(16'h7FFC, $urandom, 4'hF, "store write");
    axi_read(16'h4000, data, resp);
    expect_true(resp == OKAY, "store read at 0x4000 answered OKAY");
    axi_read(16'h7FFC, data, resp);
    expect_true(resp == OKAY, "store read at 0x7FFC answered OKAY");

    // read-write registers, full words in every write order
    for (int order = 0; order < 3; order++) begin
      write_order = order;
      for (int i = 0; i < 64; i++) begin
        a = 16'(i * 4);
        if (reg_is_rw(a)) begin
          reg_write(a, $urandom, 4'hF, $sformatf("order %0d", order));
          reg_check(a, $sformatf("order %0d", order));
        end
      end
    end
    write_order = 3;

    // byte strobes
    for (int i = 0; i < 64; i++) begin
      a = 16'(i * 4);
      if (reg_is_rw(a)) begin
        for (int j = 0; j < 6; j++) begin
          reg_write(a, $urandom, 4'($urandom), "strobe");
          reg_check(a, "strobe");
        end
        reg_write(a, 32'hFFFF_FFFF, 4'h0, "no strobe");
        reg_check(a, "no strobe");
      end
    end
    reg_set(REG_CTRL, 32'hFFFF_FFFF);
    reg_check(REG_CTRL, "unlisted bits");
    reg_set(REG_CTRL, 32'h0);

    // refused values
    reg_set(REG_SEG, 32'd300);
    for (int i = 0; i < 6; i++) begin
      value = (i < 5) ? 32'(i * 31) : 32'd127;
      reg_write(REG_SEG, value, 4'hF, "SEG below 128");
    end
    reg_check(REG_SEG, "SEG refused");
    reg_write(REG_SEG, 32'd128, 4'hF, "SEG 128");
    reg_write(REG_SEG, 32'h0000_0205, 4'h1, "SEG strobe low byte");
    reg_check(REG_SEG, "SEG merged by strobe");
    reg_write(REG_SEG, 32'h0000_0000, 4'h2, "SEG strobe high byte to 0");
    reg_check(REG_SEG, "SEG refused after merge");
    reg_write(REG_SEG, 32'h0000_FFFF, 4'hF, "SEG 0xFFFF");
    reg_check(REG_SEG, "SEG 0xFFFF");
    reg_set(REG_ACQ_SHAPE, 32'h0008_0302);
    reg_write(REG_ACQ_SHAPE, 32'h0010_0100, 4'hF, "COH 0");
    reg_write(REG_ACQ_SHAPE, 32'h0010_0001, 4'hF, "NCOH 0");
    reg_write(REG_ACQ_SHAPE, 32'h0031_0101, 4'hF, "ESHIFT 49");
    reg_write(REG_ACQ_SHAPE, 32'h003F_0101, 4'hF, "ESHIFT 63");
    reg_write(REG_ACQ_SHAPE, 32'h0000_0000, 4'h1, "COH 0 by strobe");
    reg_check(REG_ACQ_SHAPE, "ACQ_SHAPE refused");
    reg_write(REG_ACQ_SHAPE, 32'h0030_FFFF, 4'hF, "ESHIFT 48 COH NCOH 255");
    reg_check(REG_ACQ_SHAPE, "ACQ_SHAPE limits");
    reg_write(REG_ACQ_SHAPE, 32'h0000_0101, 4'hF, "ESHIFT 0");
    reg_check(REG_ACQ_SHAPE, "ACQ_SHAPE ESHIFT 0");
    reg_set(REG_TINT, 32'd1000);
    reg_write(REG_TINT, 32'd0, 4'hF, "TINT 0");
    reg_write(REG_TINT, 32'd4, 4'hF, "TINT 4");
    reg_write(REG_TINT, 32'd6, 4'hF, "TINT 6");
    reg_write(REG_TINT, 32'd9, 4'hF, "TINT 9");
    reg_write(REG_TINT, 32'd2049, 4'hF, "TINT 2049");
    reg_write(REG_TINT, 32'd16381, 4'hF, "TINT 16381");
    reg_write(REG_TINT, 32'd16384, 4'hF, "TINT 16384");
    reg_write(REG_TINT, 32'h0000_FFFC, 4'hF, "TINT 0xFFFC");
    reg_write(REG_TINT, 32'h0000_0001, 4'h1, "TINT odd by strobe");
    reg_check(REG_TINT, "TINT refused");
    reg_write(REG_TINT, 32'd8, 4'hF, "TINT 8");
    reg_check(REG_TINT, "TINT 8");
    reg_write(REG_TINT, 32'd16380, 4'hF, "TINT 16380");
    reg_check(REG_TINT, "TINT 16380");
    reg_set(REG_LOOP_SHAPE, 32'h0005_0607);
    reg_write(REG_LOOP_SHAPE, 32'h0002_0831, 4'hF, "DSHIFT 49");
    reg_write(REG_LOOP_SHAPE, 32'h0002_083F, 4'hF, "DSHIFT 63");
    reg_write(REG_LOOP_SHAPE, 32'h0030_0810, 4'hF, "K2 48");
    reg_write(REG_LOOP_SHAPE, 32'h003F_0810, 4'hF, "K2 63");
    reg_write(REG_LOOP_SHAPE, 32'h0002_3010, 4'hF, "K1 48");
    reg_write(REG_LOOP_SHAPE, 32'h0002_3F10, 4'hF, "K1 63");
    reg_check(REG_LOOP_SHAPE, "LOOP_SHAPE refused");
    reg_write(REG_LOOP_SHAPE, 32'h002F_2F30, 4'hF, "DSHIFT 48 K1 K2 47");
    reg_check(REG_LOOP_SHAPE, "LOOP_SHAPE limits");
    reg_write(REG_LOOP_SHAPE, 32'h0000_0000, 4'hF, "LOOP_SHAPE zeros");
    reg_check(REG_LOOP_SHAPE, "LOOP_SHAPE zeros");

    // read-only and write-only registers
    for (int i = 0; i < 64; i++) begin
      a = 16'(i * 4);
      if (a != REG_CMD && !reg_is_rw(a)) begin
        reg_write(a, 32'hFFFF_FFFF, 4'hF, "read-only write");
      end
    end
    read_expect(REG_ID, 32'h8A4B_0001, OKAY, "ID after write");
    check_revision("REVISION after write");
    for (int j = 0; j < 16; j++) begin
      reg_write(REG_REVISION, ~barbel_model_pkg::REVISION_VALUE, 4'(j), "REVISION write");
      check_revision($sformatf("REVISION after a write with strobes %04b", 4'(j)));
    end
    read_expect(REG_PARAMS, reg_reset(REG_PARAMS), OKAY, "PARAMS after write");
    read_expect(REG_STATUS, 32'h0, OKAY, "STATUS after write");
    check_status_cleared("read-only after write");
    check_cycle("CYCLE after write");
    check_timestamp("TIMESTAMP after write");
    read_expect(REG_CMD, 32'h0, OKAY, "CMD reads 0");
    command(32'hFFFF_FFC0, "unlisted command bits");
    command(CMD_ACQ_STOP | CMD_TRACK_STOP | CMD_AGG_STOP, "stops while idle");
    status_after_command(value);
    expect_equal(value, 32'h0, "STATUS after idle commands");
    for (int i = 0; i < 64; i++) begin
      a = 16'(i * 4);
      if (!reg_is_ro(a) && !reg_is_rw(a) && a != REG_CMD) begin
        read_expect(a, 32'h0, OKAY, "unlisted register after write");
      end
    end
    check_config_registers("after read-only writes");

    // code memories, both halves, full words then byte strobes
    for (int m = 0; m < 4; m++) begin
      int words [6];
      words[0] = 0;
      words[1] = 1;
      words[2] = 255;
      words[3] = 256;
      words[4] = 511;
      words[5] = int'($urandom_range(510, 2));
      foreach (words[j]) begin
        cm_load(m, words[j], {$urandom, $urandom});
      end
      foreach (words[j]) begin
        for (int k = 0; k < 3; k++) begin
          strb = 4'($urandom);
          cm_write(m, words[j], k % 2, $urandom, strb, "strobe");
        end
      end
      foreach (words[j]) begin
        cm_check(m, words[j], 0, "code memory");
        cm_check(m, words[j], 1, "code memory");
      end
    end
    for (int m = 0; m < 4; m++) begin
      cm_check(m, 0, 0, "code memory again");
      cm_check(m, 0, 1, "code memory again");
      cm_check(m, 511, 1, "code memory again");
    end

    // back-pressure on both response channels
    b_hold_max = 6;
    r_hold_max = 6;
    for (int i = 0; i < 24; i++) begin
      a = 16'(i * 4);
      if (reg_is_rw(a)) begin
        reg_write(a, $urandom, 4'($urandom), "back-pressure");
        reg_check(a, "back-pressure");
      end
      cm_write(i % 4, 255, i % 2, $urandom, 4'($urandom), "back-pressure");
      cm_check(i % 4, 255, i % 2, "back-pressure");
    end
    read_expect(16'hC000, 32'h0, SLVERR, "back-pressure unmapped");
    b_hold_max = 0;
    r_hold_max = 0;
    axi_settle("axi");
    glitch_enable = 1'b0;
  endtask

  // run collide
  task automatic run_collide();
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] status;
    int resp;
    int wresp;
    int rresp;
    int idle_latency;
    int store_latency;
    int latency;
    int start1;
    int start2;
    int h;
    int n;
    int count_before;
    int count_after;
    int half1;
    bit new_seen;
    int after_new;
    int m;
    int w;
    start_up();
    glitch_enable = 1'b1;
    load_victim_words(0);
    load_victim_words(1);
    for (int i = 0; i < 4; i++) begin
      cm_load(2, i, 64'h0);
    end
    for (int i = 300; i < 308; i++) begin
      cm_load(i % 4, i, {$urandom, $urandom});
    end

    // idle latencies
    idle_latency = 0;
    for (int i = 0; i < 8; i++) begin
      cm_check(i % 4, 300 + i, i % 2, "idle");
      latency = last_done_c - last_accept_c;
      idle_latency = (latency > idle_latency) ? latency : idle_latency;
    end
    store_latency = 0;
    for (int i = 0; i < 4; i++) begin
      axi_read(store_address(i * 500, i % 2), data, resp);
      expect_true(resp == OKAY, "idle store read");
      latency = last_done_c - last_accept_c;
      store_latency = (latency > store_latency) ? latency : store_latency;
    end

    // write and read of one register in the same cycle
    for (int i = 0; i < 8; i++) begin
      logic [15:0] a;
      logic [31:0] fresh;
      case (i % 4)
        0: a = REG_CARRIER_FREQ;
        1: a = REG_AGG_FREQ;
        2: a = REG_LOCK_THRESHOLD;
        default: a = REG_ACQ_CODE_PHASE;
      endcase
      fresh = $urandom;
      void'(reg_write_model(a, fresh, 4'hF));
      axi_write_read_same(a, fresh, 4'hF, wresp, data, rresp);
      expect_true(wresp == OKAY && rresp == OKAY, "same-cycle register write and read answered OKAY");
      expect_equal(data, reg_model[a[7:2]], "same-cycle read returns the written value");
    end
    axi_write_read_same(REG_REVISION, ~barbel_model_pkg::REVISION_VALUE, 4'hF, wresp, data, rresp);
    expect_true(wresp == OKAY && rresp == OKAY, "same-cycle REVISION write and read answered OKAY");
    expect_equal(data, barbel_model_pkg::REVISION_VALUE, "same-cycle read of REVISION ignores the write");
    for (int i = 0; i < 4; i++) begin
      logic [31:0] fresh;
      fresh = $urandom;
      cm_model_write(3, 304 + i, i % 2, fresh, 4'hF);
      axi_write_read_same(cm_address(3, 304 + i, i % 2), fresh, 4'hF, wresp, data, rresp);
      expect_true(wresp == OKAY && rresp == OKAY, "same-cycle code memory write and read answered OKAY");
      expect_equal(data, fresh, "same-cycle code memory read returns the written value");
    end
    axi_settle("same cycle");

    // code memory access while all three readers fetch at the highest rate
    reg_set(REG_ACQ_RATE_LO, 32'hFFFF_FFFF);
    reg_set(REG_ACQ_RATE_HI, 32'h0000_0001);
    reg_set(REG_CTRL, 32'h0000_0002);
    reg_set(REG_TINT, 32'd64);
    reg_set(REG_ACQ_WINDOWS, 32'd0);
    adc_mode = 2;
    command(CMD_ACQ_START | CMD_TRACK_START | CMD_AGG_START, "start all");
    status_after_command(status);
    expect_true(status[ST_ACQ_RUNNING] && status[ST_TRACK_RUNNING] && status[ST_AGG_RUNNING],
                $sformatf("STATUS 0x%02h after starting all three", status));
    for (int i = 0; i < 32; i++) begin
      m = i % 4;
      w = 300 + (i % 8);
      if (i % 3 == 0) begin
        cm_write(m, w, i % 2, $urandom, 4'($urandom), "busy readers");
      end else begin
        cm_check(m, w, i % 2, "busy readers");
      end
      latency = last_done_c - last_accept_c;
      checks++;
      if (latency > idle_latency + 10) begin
        fail($sformatf("code memory access took %0d core cycles with readers busy, idle %0d, slot wait at most 8", latency, idle_latency));
      end
    end
    check_revision("REVISION with the readers busy");
    for (int i = 0; i < 6; i++) begin
      axi_read(store_address(int'($urandom_range(2047)), i % 2), data, resp);
      expect_true(resp == OKAY, "store read during acquisition");
      latency = last_done_c - last_accept_c;
      checks++;
      if (latency > store_latency + 6) begin
        fail($sformatf("store read took %0d core cycles during acquisition, idle %0d, slot wait at most 4", latency, store_latency));
      end
    end
    command(CMD_ACQ_STOP | CMD_TRACK_STOP | CMD_AGG_STOP, "stop all");
    status_after_command(status);
    expect_equal(status & 32'h3B, 32'h0, "STATUS after stopping all three");
    read_expect(REG_RESULT_COUNT, 32'h0, OKAY, "no result from a stopped window");
    for (int i = 0; i < 8; i++) begin
      cm_check(i % 4, 300 + i, 0, "after busy readers");
      cm_check(i % 4, 300 + i, 1, "after busy readers");
    end

    // strobes on the command register
    axi_write(REG_CMD, CMD_ACQ_START | CMD_TRACK_START, 4'hE, resp);
    expect_true(resp == OKAY, "command without its byte strobe answered OKAY");
    last_cmd_c = last_done_c;
    status_after_command(status);
    expect_equal(status & 32'h39, 32'h0, "no command without its byte strobe");

    // restart, then windows of different amplitude
    adc_mode = 1;
    adc_i = 8'd64;
    reg_set(REG_CTRL, 32'h0);
    acquisition_setup(4, 16'h0FFF);
    command(CMD_ACQ_START, "first start");
    read_okay(REG_ACQ_START_CYCLE, value);
    start1 = int'(value);
    checks++;
    if (start1 < last_cmd_accept_c || start1 > last_cmd_c + 20) begin
      fail($sformatf("ACQ_START_CYCLE %0d, command accepted at %0d and answered at %0d", start1, last_cmd_accept_c, last_cmd_c));
    end
    expect_start_cycle(start1, "first start");
    status_after_command(status);
    expect_true(status[ST_ACQ_RUNNING], "acquisition running after ACQ_START");
    wait_until_c(start1 + window_len / 2);
    command(CMD_ACQ_START, "restart");
    read_okay(REG_ACQ_START_CYCLE, value);
    start2 = int'(value);
    checks++;
    if (start2 < last_cmd_accept_c || start2 > last_cmd_c + 20) begin
      fail($sformatf("ACQ_START_CYCLE %0d after the restart, command accepted at %0d and answered at %0d", start2, last_cmd_accept_c, last_cmd_c));
    end
    expect_start_cycle(start2, "restart");

    // THRESHOLD and ESHIFT are taken at ACQ_START, so these writes change none of the windows below
    reg_set(REG_THRESHOLD, 32'h0000_4000);
    reg_set(REG_ACQ_SHAPE, 32'h0012_0101);
    fork
      begin
        wait_until_c(start2 + window_len + gap / 2);
        adc_i = 8'd32;
        wait_until_c(start2 + 2 * window_len + gap / 2);
        adc_i = 8'd64;
        wait_until_c(start2 + 3 * window_len + gap / 2);
        adc_i = 8'd32;
      end
    join_none
    wait_until_c(start1 + window_len + 800);
    read_expect(REG_RESULT_COUNT, 32'h0, OKAY, "restarted window gave no result");

    // store read during the first search
    wait_until_c(start2 + window_len - 16);
    wait_search_busy(1500, "first window");
    read_okay(REG_RESULT_COUNT, value);
    expect_equal(value, 32'h0, "RESULT_COUNT while the first search runs");
    h = int'($urandom_range(2047));
    store_hi(h, n);
    checks++;
    if (n != energy_of(64)) begin
      fail($sformatf("store read during the search returned N %0d, expected the new half's %0d", n, energy_of(64)));
    end
    read_expect(REG_RESULT_COUNT, 32'h1, OKAY, "store read waited for the search");
    check_results(64, 16'h0FFF, "first window");
    check_store_word(h, 64, "first window");
    check_store_word(2047 - h, 64, "first window");
    read_okay(REG_STATUS, status);
    expect_true(status[ST_RESULT_VALID] && status[ST_ACQ_RUNNING], "result valid and acquisition running after the first window");
    half1 = int'(status[ST_FINISHED_HALF]);

    // store reads around the end of the second window
    wait_until_c(start2 + 2 * window_len - 80);
    new_seen = 1'b0;
    after_new = 0;
    while (after_new < 3 && cur_c() < start2 + 2 * window_len + 2000) begin
      read_okay(REG_RESULT_COUNT, value);
      count_before = int'(value);
      store_hi(h, n);
      read_okay(REG_RESULT_COUNT, value);
      count_after = int'(value);
      checks++;
      if (n != energy_of(64) && n != energy_of(32)) begin
        fail($sformatf("store read around the window end returned N %0d", n));
      end
      if (count_before >= 2 && n != energy_of(32)) begin
        fail($sformatf("store read after the second result returned N %0d", n));
      end
      if (n == energy_of(32) && count_after < 2) begin
        fail("store read returned the second window before its search ended");
      end
      if (new_seen && n != energy_of(32)) begin
        fail("store read returned the older half after the newer one");
      end
      if (n == energy_of(32)) begin
        new_seen = 1'b1;
        after_new++;
      end
    end
    expect_true(new_seen, "the second window's half became readable");
    read_okay(REG_STATUS, status);
    expect_true(int'(status[ST_FINISHED_HALF]) != half1, "STATUS.finished_half changed with the second result");
    check_results(32, 16'h0FFF, "second window");
    check_store_word(h, 32, "second window");

    // stop during the third search, which completes, and drop the fourth window
    wait_until_c(start2 + 3 * window_len - 16);
    wait_search_busy(1500, "third window");
    command(CMD_ACQ_STOP, "stop during the search");
    wait_results(3, 1500, "search completes after ACQ_STOP");
    read_okay(REG_STATUS, status);
    expect_true(!status[ST_ACQ_RUNNING] && !status[ST_SEARCH_BUSY], $sformatf("STATUS 0x%02h after the stopped search", status));
    expect_true(int'(status[ST_FINISHED_HALF]) == half1, "STATUS.finished_half back to the first half");
    check_results(64, 16'h0FFF, "third window");
    check_store_word(h, 64, "third window");
    wait_until_c(start2 + 4 * window_len + 800);
    read_expect(REG_RESULT_COUNT, 32'h3, OKAY, "stopped window gave no result");
    read_okay(REG_STATUS, status);
    expect_true(int'(status[ST_FINISHED_HALF]) == half1, "stopped window did not swap the halves");
    check_store_word(h, 64, "stopped window");
    axi_settle("collide");
    glitch_enable = 1'b0;
  endtask

  // one transfer with rst_n falling after the given core edge of it
  task automatic reset_during(input int kind, input int offset, input logic [15:0] addr, input logic [31:0] data,
                              output int resp, output logic [31:0] rdata);
    bit done;
    int local_resp;
    logic [31:0] local_data;
    done = 1'b0;
    local_resp = TIMEOUT;
    local_data = '0;
    @(step_event);
    fork
      begin
        if (kind == 0) begin
          axi_read(addr, local_data, local_resp);
        end else begin
          axi_write_ordered(addr, data, 4'hF, 0, 0, local_resp);
        end
        done = 1'b1;
      end
    join_none
    repeat (offset + 3) @(posedge clk_core);
    #(period_ns * (0.1 + 0.8 * real'($urandom_range(100)) / 100.0));
    rst_n = 1'b0;
    reset_window = 1'b1;
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    check_cycle("first access after rst_n");
    check_revision("REVISION after rst_n");
    while (!done) begin
      @(step_event);
    end
    resp = local_resp;
    rdata = local_data;
  endtask

  // run reset_core
  task automatic run_reset_core();
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] fresh;
    int resp;
    int read_latency;
    int write_latency;
    int okays;
    start_up();
    glitch_enable = 1'b1;
    load_victim_words(0);
    for (int w = 40; w < 48; w++) begin
      cm_load(1, w, {$urandom, $urandom});
    end

    // configuration that must survive rst_n
    for (int i = 0; i < 64; i++) begin
      logic [15:0] a;
      a = 16'(i * 4);
      if (reg_is_rw(a) && a != REG_CTRL && a != REG_ACQ_RATE_LO && a != REG_ACQ_RATE_HI &&
          a != REG_SEG && a != REG_ACQ_SHAPE && a != REG_ACQ_WINDOWS && a != REG_THRESHOLD && a != REG_ACQ_CODE_PHASE) begin
        reg_write(a, $urandom, 4'hF, "configuration");
      end
    end
    reg_set(REG_TINT, 32'd64);
    reg_set(REG_CTRL, 32'h0000_0002);
    acquisition_setup(0, 16'h3FFF);
    adc_mode = 1;
    adc_i = 8'd64;
    command(CMD_ACQ_START | CMD_TRACK_START | CMD_AGG_START, "start all");
    wait_results(1, window_len + 2000, "first window");
    read_okay(REG_STATUS, status);
    expect_true(status[ST_ACQ_RUNNING] && status[ST_TRACK_RUNNING] && status[ST_AGG_RUNNING] && status[ST_RESULT_VALID],
                $sformatf("STATUS 0x%02h before the reset", status));

    // undisturbed latencies
    cm_check(1, 40, 0, "latency");
    read_latency = last_done_c - last_accept_c;
    cm_write(1, 41, 1, $urandom, 4'hF, "latency");
    write_latency = last_done_c - last_accept_c;

    // first reset in mid-traffic: status cleared, configuration kept
    reset_during(0, 2, cm_address(1, 40, 1), 32'h0, resp, data);
    expect_true(resp == OKAY || resp == SLVERR, $sformatf("code memory read across rst_n answered %0d", resp));
    expect_equal(data, (resp == OKAY) ? cm_word[1][40][63:32] : 32'h0, "code memory read across rst_n");
    check_status_cleared("after rst_n");
    check_config_registers("kept through rst_n");
    check_timestamp("TIMESTAMP after rst_n");
    axi_settle("first rst_n");

    // rst_n in each core cycle of a code memory read
    okays = 0;
    for (int k = -1; k <= read_latency + 2; k++) begin
      int w;
      w = 42 + (k + 1) % 4;
      reset_during(0, k, cm_address(1, w, k % 2 == 0 ? 0 : 1), 32'h0, resp, data);
      checks++;
      if (resp == OKAY) begin
        okays++;
        expect_equal(data, (k % 2 == 0) ? cm_word[1][w][31:0] : cm_word[1][w][63:32], $sformatf("read with rst_n after edge %0d", k));
      end else if (resp == SLVERR) begin
        expect_equal(data, 32'h0, $sformatf("read data of a read lost to rst_n after edge %0d", k));
      end else begin
        fail($sformatf("read with rst_n after edge %0d answered %0d", k, resp));
      end
      axi_settle($sformatf("read with rst_n after edge %0d", k));
    end
    expect_true(okays > 0, "some reads across rst_n completed with OKAY");

    // rst_n in each core cycle of a code memory write
    for (int k = -1; k <= write_latency + 2; k++) begin
      int w;
      logic [63:0] old_word;
      w = 44 + (k + 1) % 4;
      old_word = cm_word[1][w];
      fresh = $urandom;
      reset_during(1, k, cm_address(1, w, 0), fresh, resp, data);
      read_okay(cm_address(1, w, 0), data);
      checks++;
      if (resp == OKAY && data != fresh) begin
        fail($sformatf("write with rst_n after edge %0d answered OKAY, but the word reads 0x%08h, not 0x%08h", k, data, fresh));
      end else if (resp == SLVERR && data != fresh && data != old_word[31:0]) begin
        fail($sformatf("write with rst_n after edge %0d answered SLVERR, and the word reads 0x%08h, neither old 0x%08h nor new 0x%08h",
                       k, data, old_word[31:0], fresh));
      end else if (resp != OKAY && resp != SLVERR) begin
        fail($sformatf("write with rst_n after edge %0d answered %0d", k, resp));
      end
      cm_word[1][w][31:0] = data;
      cm_check(1, w, 1, "other half of a write across rst_n");
      axi_settle($sformatf("write with rst_n after edge %0d", k));
    end

    // register transfers are answered normally
    for (int k = -1; k <= 4; k++) begin
      fresh = $urandom;
      void'(reg_write_model(REG_AGG_FREQ, fresh, 4'hF));
      reset_during(1, k, REG_AGG_FREQ, fresh, resp, data);
      expect_true(resp == OKAY, $sformatf("register write with rst_n after edge %0d answered %0d", k, resp));
      reg_check(REG_AGG_FREQ, "register write across rst_n");
      reset_during(0, k, REG_LOCK_THRESHOLD, 32'h0, resp, data);
      expect_true(resp == OKAY, $sformatf("register read with rst_n after edge %0d answered %0d", k, resp));
      expect_equal(data, reg_model[REG_LOCK_THRESHOLD[7:2]], "register read across rst_n");
      axi_settle($sformatf("register with rst_n after edge %0d", k));
    end

    // a command close to rst_n is taken at most once
    for (int k = 0; k < 4; k++) begin
      logic [31:0] first;
      logic [31:0] second;
      command(CMD_ACQ_START, "command before rst_n");
      repeat (k) @(posedge clk_core);
      #(period_ns * 0.3);
      rst_n = 1'b0;
      reset_window = 1'b1;
      repeat (8) @(posedge clk_core);
      @(negedge clk_core);
      rst_n = 1'b1;
      wait_until_c(12);
      read_okay(REG_STATUS, status);
      read_okay(REG_ACQ_START_CYCLE, first);
      core_cycles(40);
      read_okay(REG_ACQ_START_CYCLE, second);
      check_revision("REVISION after rst_n with a command");
      expect_equal(second, first, "a command across rst_n is taken at most once");
      checks++;
      if (!status[ST_ACQ_RUNNING] && first != 0) begin
        fail($sformatf("ACQ_START_CYCLE %0d without a running acquisition", first));
      end
      if (status[ST_ACQ_RUNNING] && int'(first) > 16) begin
        fail($sformatf("ACQ_START_CYCLE %0d for a command taken after the release", first));
      end
      command(CMD_ACQ_STOP, "stop");
    end

    check_config_registers("kept through every rst_n");
    for (int w = 40; w < 48; w++) begin
      cm_check(1, w, 0, "SRAM kept through rst_n");
      cm_check(1, w, 1, "SRAM kept through rst_n");
    end
    axi_settle("reset_core");
    glitch_enable = 1'b0;
  endtask

  task automatic after_axi_reset(input string what);
    check_cycle($sformatf("%s: CYCLE keeps counting", what));
    checks++;
    if (cur_c() < 40) begin
      fail($sformatf("%s: core cycle count restarted", what));
    end
    reg_model_reset();
    read_expect(REG_CTRL, 32'h0, OKAY, what);
    check_revision(what);
    read_expect(REG_SEG, 32'h80, OKAY, what);
    read_expect(REG_TINT, 32'h800, OKAY, what);
    axi_settle(what);
  endtask

  // run reset_axi
  task automatic run_reset_axi();
    logic [31:0] status;
    bit done;
    int local_resp;
    logic [31:0] local_data;
    int base;
    start_up();
    glitch_enable = 1'b1;
    load_victim_words(0);
    cm_load(1, 50, 64'h0123_4567_89AB_CDEF);
    cm_load(3, 7, 64'hFEDC_BA98_7654_3210);
    acquisition_setup(0, 16'h3FFF);
    reg_set(REG_CTRL, 32'h0000_0010);
    adc_mode = 1;
    adc_i = 8'd64;
    command(CMD_ACQ_START, "start");
    core_cycles(200);

    // during a write whose address was taken and whose data has not come
    done = 1'b0;
    base = aw_accepts;
    fork
      begin
        axi_write_ordered(REG_CARRIER_FREQ, 32'h1234_5678, 4'hF, 1, 6, local_resp);
        done = 1'b1;
      end
    join_none
    while (aw_accepts == base) begin
      @(step_event);
    end
    axi_reset_now(2);
    while (!done) begin
      @(step_event);
    end
    expect_true(local_resp == DROPPED, "write cut by s_axi_aresetn has no response");
    check_cycle("first access after s_axi_aresetn");
    check_revision("REVISION after s_axi_aresetn");
    reg_model_reset();
    check_all_reset_values_config("registers after s_axi_aresetn");
    read_okay(REG_STATUS, status);
    expect_true(status[ST_ACQ_RUNNING], "acquisition keeps running through s_axi_aresetn");
    reg_set(REG_CTRL, 32'h0000_0010);

    // during a held write response
    b_hold_max = 40;
    b_hold_min = 40;
    done = 1'b0;
    fork
      begin
        axi_write_ordered(cm_address(3, 7, 0), 32'h5555_AAAA, 4'hF, 0, 0, local_resp);
        done = 1'b1;
      end
    join_none
    while (!b_busy) begin
      @(step_event);
    end
    steps(2);
    axi_reset_now(2);
    b_hold_max = 0;
    b_hold_min = 0;
    while (!done) begin
      @(step_event);
    end
    expect_true(local_resp == DROPPED, "held write response dropped by s_axi_aresetn");
    cm_write(3, 7, 0, 32'h5555_AAAA, 4'hF, "rewrite");
    after_axi_reset("held write response");

    // during a held read response
    r_hold_max = 40;
    r_hold_min = 40;
    done = 1'b0;
    fork
      begin
        axi_read(cm_address(1, 50, 1), local_data, local_resp);
        done = 1'b1;
      end
    join_none
    while (!r_busy) begin
      @(step_event);
    end
    steps(3);
    axi_reset_now(2);
    r_hold_max = 0;
    r_hold_min = 0;
    while (!done) begin
      @(step_event);
    end
    expect_true(local_resp == DROPPED, "held read response dropped by s_axi_aresetn");
    cm_check(1, 50, 1, "first access after s_axi_aresetn");
    after_axi_reset("held read response");

    // in each clk_half cycle of a code memory read
    for (int k = 0; k < 6; k++) begin
      done = 1'b0;
      base = ar_accepts;
      fork
        begin
          axi_read(cm_address(1, 50, 0), local_data, local_resp);
          done = 1'b1;
        end
      join_none
      while (ar_accepts == base) begin
        @(step_event);
      end
      steps(k);
      axi_reset_now(2);
      while (!done) begin
        @(step_event);
      end
      expect_true(local_resp == DROPPED || (k > 0 && local_resp == OKAY && local_data == cm_word[1][50][31:0]),
                  $sformatf("code memory read cut after %0d clk_half cycles answered %0d data 0x%08h", k, local_resp, local_data));
      cm_check(3, 7, 1, $sformatf("code memory read after a cut read (%0d)", k));
      cm_check(1, 50, 0, $sformatf("code memory read after a cut read (%0d)", k));
      check_revision($sformatf("REVISION after a cut read (%0d)", k));
    end
    after_axi_reset("cut code memory reads");

    // a store read held by the search, then a code memory read
    wait_search_busy(window_len + 1500, "first window");
    done = 1'b0;
    base = ar_accepts;
    fork
      begin
        axi_read(store_address(17, 1), local_data, local_resp);
        done = 1'b1;
      end
    join_none
    while (ar_accepts == base) begin
      @(step_event);
    end
    steps(3);
    axi_reset_now(2);
    while (!done) begin
      @(step_event);
    end
    expect_true(local_resp == DROPPED, $sformatf("store read held by the search answered %0d after s_axi_aresetn", local_resp));
    cm_check(1, 50, 0, "code memory read after a dropped store read");
    cm_check(1, 50, 1, "code memory read after a dropped store read");
    cm_check(3, 7, 1, "code memory read after a dropped store read");
    check_revision("REVISION after a dropped store read");
    read_okay(REG_STATUS, status);
    expect_true(status[ST_ACQ_RUNNING], "acquisition keeps running");
    wait_results(1, 2000, "held search completes");
    cm_check(1, 50, 1, "code memory read after the search");
    check_store_word(17, 64, "store read after s_axi_aresetn");
    reg_model_reset();
    check_all_reset_values_config("registers after s_axi_aresetn during the search");
    check_timestamp("TIMESTAMP keeps counting");
    axi_settle("reset_axi");
    glitch_enable = 1'b0;
  endtask

  task automatic check_all_reset_values_config(input string what);
    for (int i = 0; i < 64; i++) begin
      logic [15:0] a;
      a = 16'(i * 4);
      if (reg_is_rw(a)) begin
        read_expect(a, reg_reset(a), OKAY, what);
      end
    end
    read_expect(REG_ID, 32'h8A4B_0001, OKAY, what);
    read_expect(REG_CMD, 32'h0, OKAY, what);
  endtask

  // random traffic of every kind, until asked to stop
  bit          traffic_stop = 1'b0;
  bit          traffic_commands = 1'b1;
  bit          traffic_done = 1'b0;

  task automatic random_traffic();
    logic [31:0] data;
    logic [15:0] a;
    int resp;
    int kind;
    int m;
    int w;
    int hi;
    logic [3:0] strb;
    traffic_done = 1'b0;
    while (!traffic_stop) begin
      kind = int'($urandom_range(9));
      case (kind)
        0, 1, 2: begin
          a = 16'($urandom_range(33) * 4);
          data = $urandom;
          strb = 4'($urandom);
          if (a == REG_CMD) begin
            data = data & 32'h15;
          end
          if (a == REG_ACQ_RATE_HI) begin
            data = data & 32'h1;
          end
          if (a != REG_CMD || traffic_commands) begin
            axi_write(a, data, strb, resp);
            expect_true(resp == OKAY || resp == SLVERR || resp == DROPPED, $sformatf("random register write answered %0d", resp));
          end
        end
        3: begin
          a = 16'($urandom_range(63) * 4);
          axi_read(a, data, resp);
          expect_true(resp == OKAY || resp == DROPPED, $sformatf("random register read answered %0d", resp));
          if (a == REG_REVISION && resp == OKAY) begin
            expect_equal(data, barbel_model_pkg::REVISION_VALUE, "random read of REVISION");
          end
        end
        4: begin
          if (traffic_commands) begin
            axi_write(REG_CMD, 32'($urandom_range(63)), 4'hF, resp);
          end
        end
        5, 6: begin
          m = int'($urandom_range(3));
          w = int'($urandom_range(511));
          hi = int'($urandom_range(1));
          data = $urandom;
          strb = 4'($urandom);
          axi_write(cm_address(m, w, hi), data, strb, resp);
          if (resp == OKAY) begin
            cm_model_write(m, w, hi, data, strb);
          end else begin
            cm_known[m][w] = 1'b0;
          end
        end
        7: begin
          m = int'($urandom_range(3));
          w = int'($urandom_range(511));
          hi = int'($urandom_range(1));
          axi_read(cm_address(m, w, hi), data, resp);
          if (resp == OKAY && cm_known[m][w]) begin
            expect_equal(data, (hi != 0) ? cm_word[m][w][63:32] : cm_word[m][w][31:0], "random code memory read");
          end
        end
        default: begin
          axi_read(store_address(int'($urandom_range(2047)), int'($urandom_range(1))), data, resp);
          expect_true(resp == OKAY || resp == DROPPED || resp == SLVERR, $sformatf("random store read answered %0d", resp));
        end
      endcase
    end
    traffic_done = 1'b1;
  endtask

  task automatic after_both_resets(input string what);
    logic [31:0] data;
    int resp;
    int m;
    int w;
    logic [31:0] fresh;
    reg_model_reset();
    check_all_reset_values(what);
    read_expect(16'hC000, 32'h0, SLVERR, $sformatf("%s: unmapped read", what));
    reg_write(16'h4008, 32'h1, 4'hF, $sformatf("%s: store write", what));
    reg_write(REG_STATUS, 32'hFFFF_FFFF, 4'hF, $sformatf("%s: read-only write", what));
    axi_read(store_address(3, 0), data, resp);
    expect_true(resp == OKAY, $sformatf("%s: store read answered %0d", what, resp));
    fresh = $urandom;
    reg_write(REG_AGG_FREQ, fresh, 4'hF, what);
    reg_check(REG_AGG_FREQ, what);
    command(CMD_AGG_START, what);
    status_after_command(data);
    expect_true(data[ST_AGG_RUNNING], $sformatf("%s: AGG_START taken", what));
    command(CMD_AGG_STOP, what);
    m = int'($urandom_range(3));
    w = int'($urandom_range(511));
    cm_load(m, w, {$urandom, $urandom});
    cm_check(m, w, 0, what);
    cm_check(m, w, 1, what);
    for (int i = 0; i < 6; i++) begin
      m = int'($urandom_range(3));
      for (int j = 0; j < 512; j++) begin
        w = (j * 37 + i * 101) % 512;
        if (cm_known[m][w]) begin
          break;
        end
      end
      if (cm_known[m][w]) begin
        cm_check(m, w, i % 2, $sformatf("%s: SRAM kept", what));
      end
    end
    axi_settle(what);
  endtask

  task automatic traffic_then(input int cycles);
    traffic_stop = 1'b0;
    traffic_commands = 1'b1;
    adc_mode = 2;
    fork
      random_traffic();
    join_none
    core_cycles(cycles);
    traffic_commands = 1'b0;
    core_cycles(60);
  endtask

  task automatic traffic_end();
    traffic_stop = 1'b1;
    while (!traffic_done) begin
      @(step_event);
    end
  endtask

  // run reset_both
  task automatic run_reset_both();
    start_up();
    glitch_enable = 1'b1;
    for (int i = 0; i < 16; i++) begin
      cm_load(i % 4, i * 31, {$urandom, $urandom});
    end

    // together
    traffic_then(600);
    @(step_event);
    traffic_stop = 1'b1;
    rst_n = 1'b0;
    reset_window = 1'b1;
    axi_reset_now(3);
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    traffic_end();
    after_both_resets("both resets together");

    // s_axi_aresetn first, rst_n released first
    traffic_then(500);
    @(step_event);
    traffic_stop = 1'b1;
    axi_reset_now(3);
    repeat (3) @(posedge clk_core);
    #(period_ns * 0.4);
    rst_n = 1'b0;
    reset_window = 1'b1;
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    traffic_end();
    after_both_resets("s_axi_aresetn first");

    // rst_n first, s_axi_aresetn on the last clk_half edge before the dividers stop
    traffic_then(500);
    @(step_event);
    traffic_stop = 1'b1;
    #(period_ns * 1.0);
    rst_n = 1'b0;
    reset_window = 1'b1;
    @(step_event);
    axi_reset_now(3);
    repeat (7) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    traffic_end();
    after_both_resets("rst_n first");
    glitch_enable = 1'b0;
  endtask

  // events
  int          evt_cursor = 0;

  task automatic next_event(input int limit, output logic [31:0] word, output int emitted, output bit found);
    int start;
    start = cur_c();
    found = 1'b0;
    word = '0;
    emitted = 0;
    while (evt_words.size() <= evt_cursor && cur_c() - start < limit) begin
      @(negedge clk_core);
    end
    if (evt_words.size() > evt_cursor) begin
      word = evt_words[evt_cursor].word;
      emitted = evt_words[evt_cursor].n;
      evt_cursor++;
      found = 1'b1;
    end
  endtask

  task automatic expect_event(input bit lock, input logic [15:0] phase, input int earliest_c, input int latest_c,
                              input int limit, input string what);
    logic [31:0] word;
    int emitted;
    bit found;
    int lower;
    int upper;
    next_event(limit, word, emitted, found);
    checks++;
    if (!found) begin
      fail($sformatf("%s: no event word", what));
      return;
    end
    lower = ts_of(earliest_c) & 32'h7FFF;
    upper = ts_of(latest_c) & 32'h7FFF;
    if (word[31] != lock || word[30:15] != phase || int'(word[14:0]) < lower || int'(word[14:0]) > upper) begin
      fail($sformatf("%s: event 0x%08h (lock %0b phase 0x%04h time %0d), expected lock %0b phase 0x%04h time %0d to %0d",
                     what, word, word[31], word[30:15], word[14:0], lock, phase, lower, upper));
    end
  endtask

  task automatic expect_no_event(input string what);
    checks++;
    if (evt_words.size() > evt_cursor) begin
      fail($sformatf("%s: unexpected event 0x%08h", what, evt_words[evt_cursor].word));
      evt_cursor = evt_words.size();
    end
  endtask

  // run events
  task automatic run_events();
    logic [31:0] value;
    logic [31:0] status;
    int tint;
    int change_c [16];
    int start;
    int first_emit;
    int emitted;
    bit lock;
    start_up();
    glitch_enable = 1'b1;
    tint = 16;
    load_victim_words(0);
    acquisition_setup(1, 16'h3FFF);
    reg_set(REG_TINT, tint);
    reg_set(REG_LOCK_THRESHOLD, 32'h0);
    reg_set(REG_TRACK_HYP, 32'h0);
    reg_set(REG_CTRL, 32'h0000_0010);
    adc_mode = 1;
    adc_i = 8'd64;
    evt_cursor = evt_words.size();

    // acquisition result event
    command(CMD_ACQ_START, "acquisition");
    read_okay(REG_ACQ_START_CYCLE, value);
    start = int'(value);
    expect_start_cycle(start, "acquisition event");
    wait_results(1, window_len + 2000, "acquisition event");
    check_results(64, 16'h3FFF, "acquisition event");
    expect_event(1'b0, PHASE0, start + window_len, cur_c() + 8, 200, "acquisition event");
    expect_no_event("after the acquisition event");

    // tracking lock events
    command(CMD_TRACK_START, "tracking");
    expect_event(1'b1, PHASE0, last_cmd_c + 3 * tint, last_cmd_c + 5 * tint + 64, 400, "lock set");
    read_okay(REG_STATUS, status);
    expect_true(status[ST_TRACK_RUNNING] && status[ST_LOCK], $sformatf("STATUS 0x%02h after lock", status));
    read_expect(REG_TRACK_PHASE, {16'h0, PHASE0}, OKAY, "TRACK_PHASE");
    read_expect(REG_TRACK_RATE_LO, 32'h0, OKAY, "TRACK_RATE_LO");
    read_expect(REG_TRACK_RATE_HI, 32'h0, OKAY, "TRACK_RATE_HI");
    lock = 1'b1;
    for (int i = 0; i < 2; i++) begin
      core_cycles(4 * tint);
      start = cur_c() + 1;
      adc_mode = lock ? 0 : 1;
      lock = !lock;
      expect_event(lock, PHASE0, start + 3 * tint, start + 5 * tint + 64, 8 * tint, $sformatf("lock change %0d", i));
    end
    expect_no_event("after lock changes");
    read_expect(REG_EVT_OVERFLOW, 32'h0, OKAY, "no overflow yet");

    // fill the queue with sending disabled, then overflow it
    reg_set(REG_CTRL, 32'h0);
    core_cycles(4 * tint);
    for (int i = 0; i < 11; i++) begin
      change_c[i] = cur_c() + 1;
      adc_mode = lock ? 0 : 1;
      lock = !lock;
      core_cycles(8 * tint);
    end
    core_cycles(4 * tint);
    expect_no_event("while sending is disabled");
    read_expect(REG_EVT_OVERFLOW, 32'd3, OKAY, "EVT_OVERFLOW after 11 events into 8 words");
    reg_set(REG_CTRL, 32'h0000_0010);
    core_cycles(4 * 20);
    checks++;
    if (evt_words.size() - evt_cursor != 8) begin
      fail($sformatf("%0d words left the queue after sending was enabled, expected the 8 queued while it was disabled",
                     evt_words.size() - evt_cursor));
    end
    lock = 1'b1;
    first_emit = -1;
    for (int i = 0; i < 8 && evt_words.size() > evt_cursor; i++) begin
      lock = !lock;
      expect_event(lock, PHASE0, change_c[i] + 3 * tint, change_c[i] + 5 * tint + 64, 200, $sformatf("queued event %0d", i));
      emitted = evt_words[evt_cursor - 1].n;
      if (first_emit < 0) begin
        first_emit = emitted;
      end
      checks++;
      if (emitted != first_emit + i) begin
        fail($sformatf("queued event %0d left at quarter edge %0d, expected %0d (one word a clk_quarter cycle)", i, emitted, first_emit + i));
      end
    end
    expect_no_event("after the queue drained");
    lock = (11 % 2 == 0) ? 1'b1 : 1'b0;

    // words after the overflow still decode as whole events
    for (int i = 0; i < 3; i++) begin
      core_cycles(2 * tint);
      start = cur_c() + 1;
      adc_mode = lock ? 0 : 1;
      lock = !lock;
      expect_event(lock, PHASE0, start + 3 * tint, start + 5 * tint + 64, 8 * tint, $sformatf("event after overflow %0d", i));
    end
    read_expect(REG_EVT_OVERFLOW, 32'd3, OKAY, "EVT_OVERFLOW after draining");

    // track stop clears lock and sends an event
    if (!lock) begin
      adc_mode = 1;
      lock = 1'b1;
      start = cur_c() + 1;
      expect_event(1'b1, PHASE0, start + 3 * tint, start + 5 * tint + 64, 8 * tint, "lock before TRACK_STOP");
    end
    core_cycles(2 * tint);
    command(CMD_TRACK_STOP, "tracking stop");
    expect_event(1'b0, PHASE0, last_cmd_accept_c, last_cmd_c + 32, 100, "TRACK_STOP clears lock");
    read_okay(REG_STATUS, status);
    expect_true(!status[ST_TRACK_RUNNING] && !status[ST_LOCK], $sformatf("STATUS 0x%02h after TRACK_STOP", status));
    core_cycles(6 * tint);
    expect_no_event("after TRACK_STOP");

    // rst_n while the queue sends: evt_valid falls with the retimed reset and the queued words are lost
    reg_set(REG_CTRL, 32'h0);
    adc_mode = 1;
    command(CMD_TRACK_START, "tracking before rst_n");
    for (int i = 0; i < 4; i++) begin
      core_cycles(8 * tint);
      adc_mode = 1 - adc_mode;
    end
    expect_no_event("queue filling before rst_n");
    reg_set(REG_CTRL, 32'h0000_0010);
    while (evt_words.size() < evt_cursor + 2) begin
      @(negedge clk_core);
    end
    expect_true(evt_words[evt_cursor].word[31] && !evt_words[evt_cursor + 1].word[31],
                "first two words before rst_n are lock set and lock cleared");
    evt_cursor = evt_cursor + 2;
    expect_true(evt_valid === 1'b1, "third queued word on the port when rst_n falls");
    rst_n = 1'b0;
    reset_window = 1'b1;
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    wait_until_c(12);
    read_expect(REG_EVT_OVERFLOW, 32'h0, OKAY, "EVT_OVERFLOW after rst_n");
    check_revision("REVISION after rst_n");
    read_okay(REG_STATUS, status);
    expect_true(!status[ST_TRACK_RUNNING] && !status[ST_LOCK], $sformatf("STATUS 0x%02h after rst_n", status));
    core_cycles(16 * tint);
    expect_no_event("after rst_n cleared the queue");
    axi_settle("events");
    glitch_enable = 1'b0;
  endtask

  // a command write with one code memory access queued behind it, which the slave takes once the command is answered
  task automatic command_then_access(input logic [31:0] bits, input logic [15:0] addr, input bit write,
                                     input logic [31:0] data, input int lead, output int resp, output logic [31:0] rdata);
    axi_item_t command_address;
    axi_item_t command_payload;
    axi_item_t request;
    axi_item_t payload;
    int command_id;
    int id;
    int waited;
    command_id = wr_issued;
    wr_issued++;
    command_address.addr = REG_CMD;
    command_address.data = '0;
    command_address.strb = '0;
    command_address.due = step_count + 1;
    command_payload.addr = REG_CMD;
    command_payload.data = bits;
    command_payload.strb = 4'hF;
    command_payload.due = step_count + 1;
    aw_q.push_back(command_address);
    w_q.push_back(command_payload);
    request.addr = addr;
    request.data = '0;
    request.strb = '0;
    request.due = step_count + 1 + lead;
    payload.addr = addr;
    payload.data = data;
    payload.strb = 4'hF;
    payload.due = step_count + 1 + lead;
    if (write) begin
      id = wr_issued;
      wr_issued++;
      aw_q.push_back(request);
      w_q.push_back(payload);
    end else begin
      id = rd_issued;
      rd_issued++;
      ar_q.push_back(request);
    end
    waited = 0;
    while ((b_resp_q.size() <= command_id || (write ? b_resp_q.size() <= id : r_resp_q.size() <= id)) && waited < wait_limit) begin
      @(step_event);
      waited++;
    end
    resp = TIMEOUT;
    rdata = '0;
    if (b_resp_q.size() <= command_id || (write ? b_resp_q.size() <= id : r_resp_q.size() <= id)) begin
      fail($sformatf("command 0x%02h with an access to 0x%04h behind it got no response", bits, addr));
      return;
    end
    checks++;
    if (b_resp_q[command_id] != OKAY) begin
      fail($sformatf("command 0x%02h answered %0d", bits, b_resp_q[command_id]));
    end
    last_cmd_c = b_c_q[command_id];
    last_cmd_accept_c = (aw_c_q[command_id] > w_c_q[command_id]) ? aw_c_q[command_id] : w_c_q[command_id];
    if (write) begin
      resp = b_resp_q[id];
      last_accept_c = (aw_c_q[id] > w_c_q[id]) ? aw_c_q[id] : w_c_q[id];
      last_done_c = b_c_q[id];
    end else begin
      resp = r_resp_q[id];
      rdata = r_data_q[id];
      last_accept_c = ar_c_q[id];
      last_first_c = r_first_q[id];
      last_done_c = r_c_q[id];
    end
    if (trace) begin
      $display("c=%0d command 0x%02h answered at %0d, access to 0x%04h taken at %0d and answered at %0d",
               cur_c(), bits, last_cmd_c, addr, last_accept_c, last_done_c);
    end
  endtask

  // run urgent
  localparam int READ_WORD = 400;

  task automatic run_urgent();
    logic [31:0] data;
    logic [31:0] status;
    int resp;
    int tint;
    int idle_latency;
    int latency;
    string what;
    start_up();
    glitch_enable = 1'b1;

    // both victim memories hold +1 chips everywhere but in the word that the bench reads
    for (int v = 0; v < 2; v++) begin
      for (int w = 0; w < 512; w++) begin
        cm_load(v, w, (w == READ_WORD) ? 64'hFFFF_FFFF_FFFF_FFFF : 64'h0);
      end
    end
    idle_latency = 0;
    for (int i = 0; i < 4; i++) begin
      cm_check(i / 2, READ_WORD, i % 2, "idle");
      latency = last_done_c - last_accept_c;
      idle_latency = (latency > idle_latency) ? latency : idle_latency;
    end

    // nominal rate, loop with no shift and no gain
    tint = 8;
    reg_set(REG_ACQ_RATE_LO, 32'h0);
    reg_set(REG_ACQ_RATE_HI, 32'h1);
    reg_set(REG_CARRIER_FREQ, 32'h0);
    reg_set(REG_ACQ_WINDOWS, 32'h0);
    reg_set(REG_TINT, tint);
    reg_set(REG_LOOP_SHAPE, 32'h0);
    adc_mode = 1;
    adc_i = 8'd64;
    adc_q = 8'd0;

    // Acquisition and tracking both read victim memory v, so the collision is repeated on the arbiter of each victim memory.
    for (int v = 0; v < 2; v++) begin
      reg_set(REG_CTRL, (v != 0) ? 32'h3 : 32'h0);
      reg_set(REG_ACQ_CODE_PHASE, 32'h0800);
      command(CMD_ACQ_START, "first acquisition");
      core_cycles(100);

      // With the start pulse in cycle s, acquisition fetches its two new words in s+5 and s+7 and tracking in s+6 and s+8.
      // The read is taken after the command's write response, so its request comes in s+6 and has waited two cycles in s+8.
      // A tracking fetch granted beside it would fill the buffer with the read word, and D would no longer be 0 where the phase crosses it.
      for (int i = 0; i < 6; i++) begin
        what = $sformatf("memory %0d start %0d", v, i);
        reg_set(REG_ACQ_CODE_PHASE, 32'h1000 * (i + 1));
        reg_set(REG_TRACK_HYP, 32'(i));
        command_then_access(CMD_ACQ_START | CMD_TRACK_START, cm_address(v, READ_WORD, i % 2), 1'b0, 32'h0,
                            1 + i % 3, resp, data);
        expect_true(resp == OKAY, $sformatf("%s: read behind the command answered %0d", what, resp));
        expect_equal(data, 32'hFFFF_FFFF, $sformatf("%s: read behind the command", what));
        latency = last_done_c - last_accept_c;
        checks++;
        if (latency > idle_latency + 2) begin
          fail($sformatf("%s: read took %0d core cycles, idle %0d, grant within two cycles of the request", what, latency, idle_latency));
        end
        wait_until_c(last_cmd_c + 16 * tint);
        read_okay(REG_STATUS, status);
        expect_true(status[ST_TRACK_RUNNING] && status[ST_ACQ_RUNNING], $sformatf("%s: STATUS 0x%02h", what, status));
        read_expect(REG_TRACK_RATE_LO, 32'h0, OKAY, $sformatf("%s: TRACK_RATE_LO with equal early and late chips", what));
        read_expect(REG_TRACK_RATE_HI, 32'h1, OKAY, $sformatf("%s: TRACK_RATE_HI with equal early and late chips", what));
      end
      command(CMD_ACQ_STOP | CMD_TRACK_STOP, "stop");
      cm_check(v, READ_WORD, 0, "after the starts");
      cm_check(v, READ_WORD - 1, 1, "after the starts");
    end
    axi_settle("urgent");
    glitch_enable = 1'b0;
  endtask

  // first dac word after each start
  int          dac_first_c = -1;
  logic [79:0] dac_first_data = '0;
  logic        dac_valid_before = 1'b0;

  always @(negedge clk_core) begin
    if (dac_valid && !dac_valid_before && dac_first_c < 0) begin
      dac_first_c = cur_c();
      dac_first_data = dac_data;
    end
    dac_valid_before = dac_valid;
  end

  // sample k of the first dac word, at half a half-chip a sample with AGG_FREQ 0 and AMP 0x80
  function automatic logic [19:0] first_sample(input int m, input int phase, input int k);
    int chip;
    chip = (2 * phase + k) / 4;
    return cm_word[m][chip / 64][chip % 64] ? 20'h0_0300 : 20'h0_0100;
  endfunction

  // run refill
  // The Aggressor timing section bounds the first dac_valid at s+23 after a refill. The test reads that bound as
  // holding also while an AXI write to the word being fetched cancels and repeats the fetch, with the value
  // unchanged, so that the order of the two accesses does not matter. The RTL meets it with one cycle to spare.
  task automatic run_refill();
    int phases [3];
    int resp;
    int start;
    logic [31:0] data;
    logic [63:0] word;
    int w;
    int hi;
    start_up();
    glitch_enable = 1'b1;
    for (int i = 0; i < 16; i++) begin
      cm_load(2, i, {$urandom, $urandom});
    end
    reg_set(REG_ACQ_RATE_LO, 32'h8000_0000);
    reg_set(REG_ACQ_RATE_HI, 32'h0);
    reg_set(REG_CTRL, 32'h0);

    // Each start phase straddles two words that the reader does not hold. The write behind the command is taken 3, 5 or 7
    // cycles after the start pulse and puts back the value of the first word, so it only cancels that fetch.
    phases[0] = 639;
    phases[1] = 767;
    phases[2] = 1023;
    for (int p = 0; p < 3; p++) begin
      for (int j = 0; j < 3; j++) begin
        reg_set(REG_AGG_CODE_PHASE, 32'd300);
        command(CMD_AGG_START, "park");
        core_cycles(30);
        command(CMD_AGG_STOP, "park");
        reg_set(REG_AGG_CODE_PHASE, 32'(phases[p]));
        w = phases[p] / 128;
        hi = j % 2;
        word = cm_word[2][w];
        dac_first_c = -1;
        command_then_access(CMD_AGG_START, cm_address(2, w, hi), 1'b1, (hi != 0) ? word[63:32] : word[31:0], 4 + j, resp, data);
        expect_true(resp == OKAY, $sformatf("phase %0d: write behind AGG_START answered %0d", phases[p], resp));
        start = last_cmd_c - 1;
        wait_until_c(start + 40);
        checks++;
        if (dac_first_c < start + 12 || dac_first_c > start + 23) begin
          fail($sformatf("phase %0d, write taken at s+%0d: dac_valid rose in cycle s+%0d, expected s+12 to s+23",
                         phases[p], last_accept_c - start, dac_first_c - start));
        end
        for (int k = 0; k < 4; k++) begin
          checks++;
          if (dac_first_data[20*k +: 20] !== first_sample(2, phases[p], k)) begin
            fail($sformatf("phase %0d: first dac word sample %0d is 0x%05h, expected 0x%05h", phases[p], k,
                           dac_first_data[20*k +: 20], first_sample(2, phases[p], k)));
          end
        end
        command(CMD_AGG_STOP, "stop");
      end
    end
    axi_settle("refill");
    glitch_enable = 1'b0;
  endtask

  // run reset_select
  localparam int PARK_PHASE = 40;
  localparam int SPAN_PHASE = 127;

  // A start at rate 0 on memory 3 fills the reader with words 0 and 1 of memory 3, since PARK_PHASE lies in word 0.
  // The settings of the next start are written afterwards, because rst_n keeps them.
  task automatic park_on_memory_3(input bit stop);
    reg_set(REG_CTRL, 32'h0000_0004);
    reg_set(REG_ACQ_RATE_LO, 32'h0);
    reg_set(REG_ACQ_RATE_HI, 32'h0);
    reg_set(REG_AGG_CODE_PHASE, 32'(PARK_PHASE));
    command(CMD_AGG_START, "park");
    core_cycles(40);
    if (stop) begin
      command(CMD_AGG_STOP, "park");
    end
    reg_set(REG_ACQ_RATE_LO, 32'h8000_0000);
    reg_set(REG_AGG_CODE_PHASE, 32'(SPAN_PHASE));
  endtask

  // A start at SPAN_PHASE needs words 0 and 1 of memory 3. dac_valid rises at s+12 when the reader holds both already,
  // and at s+13 to s+23 when it must refill them. A core reset sets the select back to memory 2, so the start after one refills.
  task automatic start_on_memory_3(input bit held, input string what);
    int start;
    dac_first_c = -1;
    command(CMD_AGG_START, what);
    start = last_cmd_c - 1;
    wait_until_c(start + 40);
    checks++;
    if (held && dac_first_c != start + 12) begin
      fail($sformatf("%s: dac_valid rose in cycle s+%0d, expected s+12 with words 0 and 1 of memory 3 held", what, dac_first_c - start));
    end else if (!held && (dac_first_c <= start + 12 || dac_first_c > start + 23)) begin
      fail($sformatf("%s: dac_valid rose in cycle s+%0d, expected a refill from memory 3, s+13 to s+23", what, dac_first_c - start));
    end
    for (int k = 0; k < 4; k++) begin
      checks++;
      if (dac_first_data[20*k +: 20] !== first_sample(3, SPAN_PHASE, k)) begin
        fail($sformatf("%s: first dac word sample %0d is 0x%05h, expected 0x%05h from memory 3", what, k,
                       dac_first_data[20*k +: 20], first_sample(3, SPAN_PHASE, k)));
      end
    end
    if (trace) begin
      $display("c=%0d %s: dac_valid rose in cycle s+%0d", cur_c(), what, dac_first_c - start);
    end
    command(CMD_AGG_STOP, what);
  endtask

  task automatic core_reset_then(input int cycles);
    @(posedge clk_core);
    #(period_ns * (0.1 + 0.8 * real'($urandom_range(100)) / 100.0));
    rst_n = 1'b0;
    reset_window = 1'b1;
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    core_cycles(cycles);
  endtask

  task automatic run_reset_select();
    start_up();
    glitch_enable = 1'b1;
    for (int w = 0; w < 2; w++) begin
      cm_load(2, w, {$urandom, $urandom});
      cm_load(3, w, ~cm_word[2][w]);
    end

    // no reset
    park_on_memory_3(1'b1);
    start_on_memory_3(1'b1, "no reset");

    // rst_n alone, with the aggressor stopped or running and the start early or late
    for (int i = 0; i < 4; i++) begin
      park_on_memory_3(i % 2 == 0);
      core_reset_then((i < 2) ? 0 : 200);
      start_on_memory_3(1'b0, $sformatf("rst_n %0d", i));
    end

    // both resets together
    park_on_memory_3(1'b0);
    @(step_event);
    rst_n = 1'b0;
    reset_window = 1'b1;
    axi_reset_now(3);
    repeat (8) @(posedge clk_core);
    @(negedge clk_core);
    rst_n = 1'b1;
    reg_model_reset();
    reg_set(REG_CTRL, 32'h0000_0004);
    reg_set(REG_ACQ_RATE_LO, 32'h8000_0000);
    reg_set(REG_ACQ_RATE_HI, 32'h0);
    reg_set(REG_AGG_CODE_PHASE, 32'(SPAN_PHASE));
    start_on_memory_3(1'b0, "both resets");
    axi_settle("reset_select");
    glitch_enable = 1'b0;
  endtask

  // watchdog and run selection
  initial begin
    real limit_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 7.81;
    end
    half_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    period_ns = 2.0 * half_ns;
    trace = $test$plusargs("trace");
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    for (int i = 0; i < RING; i++) begin
      half_flag[i] = 1'b0;
      quarter_flag[i] = 1'b0;
    end
    fork
      forever begin
        #(half_ns);
        clk_core = ~clk_core;
      end
    join_none
    limit_ns = 70000.0 * period_ns;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: run %s did not finish in %0.0f ns", test_name, limit_ns));
        $display("BENCH FAIL watchdog");
        $finish;
      end
    join_none
    case (test_name)
      "axi": run_axi();
      "collide": run_collide();
      "reset_core": run_reset_core();
      "reset_axi": run_reset_axi();
      "reset_both": run_reset_both();
      "events": run_events();
      "urgent": run_urgent();
      "refill": run_refill();
      "reset_select": run_reset_select();
      default: fail($sformatf("unknown run '%s'", test_name));
    endcase
    core_cycles(8);
    $display("run %s: %0d checks, %0d failures, %0d core cycles", test_name, checks, errors, edge_index);
    if (errors == 0 && checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d failures", errors);
    end
    $finish;
  end

endmodule
