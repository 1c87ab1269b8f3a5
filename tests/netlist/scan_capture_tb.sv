`timescale 1ns/1ps

package capture_state;

  event              load;
  event              sample;
  event              collect;
  logic              loads [string];
  logic              states [string];
  int                missing;

endpackage

// scan flop of the reference copy, written and read by instance name
// The reference runs without delays, where the divided clocks rise one divider after clk_core. Every flop
// therefore takes the value that its input had before the pulse, as the balanced clock trees give.
module capture_flop (Q, Q_N, CLK, D, RESET_B, SCD, SCE);

  output Q;
  output Q_N;
  input  CLK;
  input  D;
  input  RESET_B;
  input  SCD;
  input  SCE;

  logic  state;
  logic  next_state;
  logic  spare;
  string name;

  assign Q   = state;
  assign Q_N = ~state;

  // spare flops are on no chain, and their tied reset holds them at 0
  initial begin
    name = $sformatf("%m");
    spare = 1'b0;
    for (int index = 0; index + 7 <= name.len(); index++) begin
      if (name.substr(index, index + 6) == ".spare_") begin
        spare = 1'b1;
      end
    end
  end

  always @(capture_state::load) begin
    if (capture_state::loads.exists(name)) begin
      state = capture_state::loads[name];
    end else if (spare) begin
      state = 1'b0;
    end else begin
      state = 1'bx;
      capture_state::missing++;
    end
  end

  always @(capture_state::sample) begin
    next_state = SCE ? SCD : D;
  end

  always @(posedge CLK or negedge RESET_B) begin
    if (!RESET_B) begin
      state <= 1'b0;
    end else begin
      state <= next_state;
    end
  end

  always @(capture_state::collect) begin
    if (!spare) begin
      capture_state::states[name] = state;
    end
  end

endmodule

module scan_capture_tb;

  localparam int CHAINS = 16;
  localparam real SCAN_PERIOD = 50.0;
  localparam real CORE_PERIOD = 7.81;
  localparam int MAX_FLOPS = 1024;
  localparam int REPORTED = 4;

  // inputs held in both netlists
  localparam logic [63:0] ADC_DATA = 64'h5a3c_96e1_0f87_d2b4;
  localparam logic [15:0] AW_ADDR  = 16'h0010;
  localparam logic [31:0] W_DATA   = 32'hc35a_0ff1;
  localparam logic [15:0] AR_ADDR  = 16'h0004;

  logic                clk_core;
  logic                scan_clk;
  logic                scan_mode;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;

  int                  length [CHAINS];
  bit                  invert [CHAINS];
  int                  longest;
  string               names [CHAINS][MAX_FLOPS];
  bit                  inverted_in [CHAINS][MAX_FLOPS];
  logic                loaded [CHAINS][MAX_FLOPS];
  logic                expected [CHAINS][MAX_FLOPS];
  int                  pulses [$];
  string               prefix;

  int                  compared [CHAINS];
  int                  mismatches [CHAINS];
  int                  dont_cares [CHAINS];
  int                  unloaded [CHAINS];
  int                  reported;

  barbel_pae dut (
    .clk_core      (clk_core),
    .rst_n         (1'b1),
    .adc_valid     (1'b1),
    .adc_data      (ADC_DATA),
    .dac_valid     (),
    .dac_data      (),
    .s_axi_aresetn (1'b1),
    .s_axi_awvalid (1'b1),
    .s_axi_awready (),
    .s_axi_awaddr  (AW_ADDR),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b1),
    .s_axi_wready  (),
    .s_axi_wdata   (W_DATA),
    .s_axi_wstrb   (4'hf),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b1),
    .s_axi_arready (),
    .s_axi_araddr  (AR_ADDR),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .evt_valid     (),
    .evt_data      (),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // the same layout netlist in functional mode, its flops written directly
  barbel_pae_reference reference (
    .clk_core      (clk_core),
    .rst_n         (1'b1),
    .adc_valid     (1'b1),
    .adc_data      (ADC_DATA),
    .dac_valid     (),
    .dac_data      (),
    .s_axi_aresetn (1'b1),
    .s_axi_awvalid (1'b1),
    .s_axi_awready (),
    .s_axi_awaddr  (AW_ADDR),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b1),
    .s_axi_wready  (),
    .s_axi_wdata   (W_DATA),
    .s_axi_wstrb   (4'hf),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (),
    .s_axi_arvalid (1'b1),
    .s_axi_arready (),
    .s_axi_araddr  (AR_ADDR),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .evt_valid     (),
    .evt_data      (),
    .scan_clk      (1'b0),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      ()
  );

  // Captures need the divider flops at their reset state and the reset retiming released, its regional
  // copies included, since the retimed reset clears the whole core as soon as the muxes leave scan mode.
  function automatic int required_state(string name);
    string register_name;
    register_name = name;
    for (int index = 0; index < name.len(); index++) begin
      if (name[index] == "$") begin
        register_name = name.substr(0, index - 1);
        break;
      end
    end
    if (register_name.len() > 33 && register_name.substr(0, 32) == "u_clock_reset.u_reset_sync.copies") begin
      return 1;
    end
    case (register_name)
      "u_clock_reset.half_q", "u_clock_reset.quarter_q",
      "u_clock_reset.half_copy", "u_clock_reset.quarter_copy": return 0;
      "u_clock_reset.u_reset_sync.first_stage", "u_clock_reset.u_reset_sync.data_out": return 1;
      default: return -1;
    endcase
  endfunction

  // chain lengths, polarities and shift order
  task automatic read_chains();
    string order_name;
    string pulse_list;
    int    file;
    int    chain;
    int    position;
    int    inversions;
    string name;
    int    listed [CHAINS];
    int    required;

    longest = 0;
    for (int index = 0; index < CHAINS; index++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", index), length[index])) begin
        $fatal(1, "no +length%0d", index);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", index), invert[index])) begin
        invert[index] = 1'b0;
      end
      if (length[index] < 1 || length[index] > MAX_FLOPS) begin
        $fatal(1, "chain %0d: length %0d", index, length[index]);
      end
      if (length[index] > longest) begin
        longest = length[index];
      end
      for (int flop = 0; flop < MAX_FLOPS; flop++) begin
        names[index][flop] = "";
      end
    end

    if (!$value$plusargs("order=%s", order_name)) begin
      $fatal(1, "no +order");
    end
    file = $fopen(order_name, "r");
    if (file == 0) begin
      $fatal(1, "cannot open %s", order_name);
    end
    required = 0;
    while (!$feof(file)) begin
      int fields;
      fields = $fscanf(file, "%d %d %d %s\n", chain, position, inversions, name);
      if (fields == -1) begin
        break;
      end
      if (fields != 4) begin
        $fatal(1, "%s: unreadable line after %0d flops", order_name, listed.sum());
      end
      if (chain < 0 || chain >= CHAINS || position < 0 || position >= length[chain]) begin
        $fatal(1, "%s: %s at chain %0d position %0d is outside the chains", order_name, name, chain, position);
      end
      if (names[chain][position] != "") begin
        $fatal(1, "%s: chain %0d position %0d is listed twice", order_name, chain, position);
      end
      names[chain][position] = name;
      inverted_in[chain][position] = inversions % 2;
      listed[chain]++;
      if (required_state(name) >= 0) begin
        required++;
      end
    end
    $fclose(file);
    for (int index = 0; index < CHAINS; index++) begin
      if (listed[index] != length[index]) begin
        $fatal(1, "chain %0d: %0d flops in the order, %0d in the chain", index, listed[index], length[index]);
      end
    end
    if (required != 16) begin
      $fatal(1, "%0d of the 16 divider and reset flops found in the order", required);
    end

    if (!$value$plusargs("pulses=%s", pulse_list)) begin
      pulse_list = "1";
    end
    begin
      int count;
      count = 0;
      for (int index = 0; index <= pulse_list.len(); index++) begin
        if (index == pulse_list.len() || pulse_list[index] == ",") begin
          if (count < 1) begin
            $fatal(1, "+pulses=%s: each capture needs one or more pulses", pulse_list);
          end
          pulses.push_back(count);
          count = 0;
        end else if (pulse_list[index] >= "0" && pulse_list[index] <= "9") begin
          count = 10 * count + (pulse_list[index] - "0");
        end else begin
          $fatal(1, "+pulses=%s is not a list of counts", pulse_list);
        end
      end
    end
  endtask

  // random state, with the divider and reset flops as the captures need them
  task automatic draw_pattern();
    capture_state::loads.delete();
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        int required;
        required = required_state(names[chain][position]);
        loaded[chain][position] = required >= 0 ? required[0] : 1'($urandom_range(0, 1));
        capture_state::loads[{prefix, names[chain][position]}] = loaded[chain][position];
      end
    end
  endtask

  // Every chain takes the longest length in edges, so the first bits of a shorter chain fall out.
  // Inputs change a quarter period before the rising edge, which is also when scan_out is read.
  task automatic shift(bit load, bit unload, int capture);
    for (int edge_index = 0; edge_index < longest; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = longest - 1 - edge_index;
        if (load && position < length[chain]) begin
          scan_in[chain] = loaded[chain][position] ^ inverted_in[chain][position];
        end else begin
          scan_in[chain] = 1'b0;
        end
        position = length[chain] - 1 - edge_index;
        if (unload && position >= 0) begin
          compare(chain, position, scan_out[chain] ^ invert[chain] ^ inverted_in[chain][position], capture);
        end
      end
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 4);
    end
  endtask

  task automatic compare(int chain, int position, logic captured, int capture);
    unloaded[chain]++;
    if ($isunknown(expected[chain][position])) begin
      dont_cares[chain]++;
    end else begin
      compared[chain]++;
      if (captured !== expected[chain][position]) begin
        mismatches[chain]++;
        if (reported < REPORTED) begin
          $display("capture %0d: chain %0d position %0d (%s) captured %b, expected %b", capture, chain, position,
                   names[chain][position], captured, expected[chain][position]);
          reported++;
        end
      end
    end
  endtask

  // pulses on the functional clocks, the reference sampled just before each
  task automatic capture_pulses(int count);
    for (int pulse = 0; pulse < count; pulse++) begin
      ->capture_state::sample;
      #(CORE_PERIOD / 4);
      clk_core = 1'b1;
      #(CORE_PERIOD / 2);
      clk_core = 1'b0;
      #(CORE_PERIOD / 4);
    end
  endtask

  task automatic collect_expected(int capture);
    capture_state::states.delete();
    ->capture_state::collect;
    #1;
    if (capture_state::states.num() != capture_state::loads.num()) begin
      $fatal(1, "capture %0d: %0d reference flops, %0d in the chains", capture, capture_state::states.num(),
             capture_state::loads.num());
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int position = 0; position < length[chain]; position++) begin
        string key;
        key = {prefix, names[chain][position]};
        if (!capture_state::states.exists(key)) begin
          $fatal(1, "%s is on a chain but not in the reference", names[chain][position]);
        end
        expected[chain][position] = capture_state::states[key];
      end
    end
  endtask

  initial begin
    clk_core  = 1'b0;
    scan_clk  = 1'b0;
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_in   = '0;
    reported  = 0;
    prefix    = {$sformatf("%m"), ".reference."};
    read_chains();
    #(SCAN_PERIOD);

    draw_pattern();
    shift(1'b1, 1'b0, 0);
    for (int capture = 0; capture < pulses.size(); capture++) begin

      // functional muxes with every clock low
      #(SCAN_PERIOD / 4);
      scan_en = 1'b0;
      #(SCAN_PERIOD / 4);
      scan_mode = 1'b0;
      capture_state::missing = 0;
      ->capture_state::load;
      #(SCAN_PERIOD / 2);
      if (capture_state::missing != 0) begin
        $fatal(1, "capture %0d: %0d reference flops are on no chain", capture, capture_state::missing);
      end

      capture_pulses(pulses[capture]);
      collect_expected(capture);

      // After one to three pulses the divided clocks can still be high here. Their muxes then fall to
      // scan_clk, and a falling edge captures nothing.
      #(SCAN_PERIOD / 4);
      scan_mode = 1'b1;
      #(SCAN_PERIOD / 4);
      scan_en = 1'b1;
      #(SCAN_PERIOD / 2);

      // unload, and load the next pattern on the same edges
      if (capture + 1 < pulses.size()) begin
        draw_pattern();
      end
      shift(capture + 1 < pulses.size(), 1'b1, capture);
      $display("capture %0d: %0d pulses, %0d wrong so far", capture, pulses[capture], mismatches.sum());
    end

    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        $display("chain %0d: %0d flops, %0d compared, %0d mismatches, %0d don't care", chain, length[chain],
                 compared[chain], mismatches[chain], dont_cares[chain]);
        if (mismatches[chain] != 0 || compared[chain] == 0 || unloaded[chain] != length[chain] * pulses.size()) begin
          failed++;
        end
      end
      if (failed != 0) begin
        $error("scan capture: %0d of %0d chains fail, %0d mismatches", failed, CHAINS, mismatches.sum());
      end else begin
        $display("PASS scan_capture_tb: %0d chains, %0d captures, %0d flops compared, %0d don't care", CHAINS,
                 pulses.size(), compared.sum(), dont_cares.sum());
      end
    end
    $finish;
  end

endmodule
