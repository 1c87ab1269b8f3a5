`timescale 1ns/1ps

module reset_x_tb;

  localparam real CORE_PERIOD = 7.81;
  localparam real SCAN_PERIOD = 50.0;
  localparam int CORE_RESET_CYCLES = 8;
  localparam int AXI_RESET_HALF_CYCLES = 2;
  localparam int RUN_CYCLES = 512;

  logic         clk_core;
  logic         rst_n;
  logic         scan_clk;
  logic         s_axi_aresetn;
  logic         dac_valid;
  logic [79:0]  dac_data;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         evt_valid;
  logic [31:0]  evt_data;
  logic [15:0]  scan_out;

  int           cycle;
  bit           in_reset;
  bit           core_released;
  bit           released;
  int           errors;
  int           checks;
  int           failures [string];

  barbel_pae dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .adc_valid     (1'b0),
    .adc_data      (64'd0),
    .dac_valid     (dac_valid),
    .dac_data      (dac_data),
    .s_axi_aresetn (s_axi_aresetn),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b1),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b1),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .evt_valid     (evt_valid),
    .evt_data      (evt_data),
    .scan_clk      (scan_clk),
    .scan_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // both clocks run from time zero
  initial begin
    clk_core = 1'b0;
    forever begin
      #(CORE_PERIOD / 2) clk_core = ~clk_core;
    end
  end

  initial begin
    scan_clk = 1'b0;
    forever begin
      #(SCAN_PERIOD / 2) scan_clk = ~scan_clk;
    end
  end

  // resets at their minimum lengths
  // Edge 0 is the first core edge that samples rst_n high. The AXI reset is sampled low on the
  // clk_half edges 2 and 4, then released, since clk_half is stopped while rst_n is low.
  initial begin
    rst_n         = 1'b0;
    s_axi_aresetn = 1'b0;
    in_reset      = 1'b1;
    core_released = 1'b0;
    released      = 1'b0;
    repeat (CORE_RESET_CYCLES) begin
      @(posedge clk_core);
    end
    #1 rst_n = 1'b1;
    in_reset = 1'b0;
    core_released = 1'b1;
    repeat (2 * AXI_RESET_HALF_CYCLES + 1) begin
      @(posedge clk_core);
    end
    #1 s_axi_aresetn = 1'b1;
    released = 1'b1;
  end

  // cycle c follows edge c
  initial begin
    cycle = -CORE_RESET_CYCLES - 1;
  end

  always @(posedge clk_core) begin
    cycle <= cycle + 1;
  end

  // narrower outputs are widened with zeros
  task automatic check_known(string name, logic [79:0] value);
    checks++;
    if ($isunknown(value)) begin
      if (!failures.exists(name)) begin
        $display("cycle %0d: %s is unknown (%h)", cycle, name, value);
      end
      failures[name]++;
      errors++;
    end
  endtask

  task automatic check_value(string name, logic [79:0] value, logic [79:0] expected);
    checks++;
    if (value !== expected) begin
      if (!failures.exists(name)) begin
        $display("cycle %0d: %s is %h, not %h", cycle, name, value, expected);
      end
      failures[name]++;
      errors++;
    end
  endtask

  // In reset, from the third edge on, the core outputs are cleared and the AXI ready outputs are low.
  always @(negedge clk_core) begin
    if (in_reset && cycle >= 3 - CORE_RESET_CYCLES) begin
      check_value("dac_valid in reset", dac_valid, 0);
      check_value("dac_data in reset", dac_data, 0);
      check_value("evt_valid in reset", evt_valid, 0);
      check_value("s_axi_awready in reset", s_axi_awready, 0);
      check_value("s_axi_wready in reset", s_axi_wready, 0);
      check_value("s_axi_arready in reset", s_axi_arready, 0);
    end
  end

  // After the releases every control output is known, and dac_data is 0 while dac_valid is low.
  // The read data and the event word are defined only with their valid, so they are not judged.
  always @(negedge clk_core) begin
    if (core_released) begin
      check_known("dac_valid", dac_valid);
      check_known("evt_valid", evt_valid);
      check_known("scan_out", scan_out);
      if (dac_valid === 1'b0) begin
        check_value("dac_data with dac_valid low", dac_data, 0);
      end
    end
  end

  always @(negedge clk_core) begin
    if (released) begin
      check_known("s_axi_awready", s_axi_awready);
      check_known("s_axi_wready", s_axi_wready);
      check_known("s_axi_bvalid", s_axi_bvalid);
      check_known("s_axi_bresp", s_axi_bresp);
      check_known("s_axi_arready", s_axi_arready);
      check_known("s_axi_rvalid", s_axi_rvalid);
      check_known("s_axi_rresp", s_axi_rresp);
    end
  end

  initial begin
    wait (released);
    repeat (RUN_CYCLES) begin
      @(posedge clk_core);
    end
    @(negedge clk_core);
    #1;
    $display("after reset: dac_valid %b evt_valid %b awready %b wready %b arready %b bvalid %b rvalid %b scan_out %b",
             dac_valid, evt_valid, s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid, scan_out);
    foreach (failures[name]) begin
      $display("%s: %0d cycles failed", name, failures[name]);
    end
    if (errors != 0) begin
      $error("reset from X: %0d of %0d checks failed", errors, checks);
    end else begin
      $display("PASS reset_x_tb: %0d checks over %0d cycles after reset", checks, RUN_CYCLES);
    end
    $finish;
  end

endmodule
