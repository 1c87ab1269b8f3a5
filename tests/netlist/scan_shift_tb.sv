`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int ALTERNATING = 64;
  localparam real SCAN_PERIOD = 50.0;

  logic                clk_core;
  logic                rst_n;
  logic                scan_clk;
  logic                scan_mode;
  logic                scan_en;
  logic [CHAINS-1:0]   scan_in;
  logic [CHAINS-1:0]   scan_out;
  logic                dac_valid;
  logic [79:0]         dac_data;
  logic                s_axi_awready;
  logic                s_axi_wready;
  logic                s_axi_bvalid;
  logic [1:0]          s_axi_bresp;
  logic                s_axi_arready;
  logic                s_axi_rvalid;
  logic [31:0]         s_axi_rdata;
  logic [1:0]          s_axi_rresp;
  logic                evt_valid;
  logic [31:0]         evt_data;

  int                  length [CHAINS];
  bit                  invert [CHAINS];
  bit                  pattern [CHAINS][];
  int                  edges;
  int                  errors [CHAINS];
  int                  checked [CHAINS];
  int                  longest;
  int                  failed;

  barbel_pae dut (
    .clk_core      (clk_core),
    .rst_n         (rst_n),
    .adc_valid     (1'b0),
    .adc_data      (64'd0),
    .dac_valid     (dac_valid),
    .dac_data      (dac_data),
    .s_axi_aresetn (1'b1),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (16'd0),
    .s_axi_awprot  (3'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (16'd0),
    .s_axi_arprot  (3'd0),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (1'b0),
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

  // chain lengths and polarities as counted in the netlist
  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
        $fatal(1, "no +length%0d", chain);
      end
      if (!$value$plusargs($sformatf("invert%0d=%%d", chain), invert[chain])) begin
        invert[chain] = 1'b0;
      end
      if (length[chain] < 1) begin
        $fatal(1, "chain %0d: length %0d", chain, length[chain]);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
  end

  // alternating bits, then random ones, different on every chain
  // Every chain shifts twice the longest length and more, so more bits than it holds come out.
  initial begin
    #1;
    edges = 2 * longest + ALTERNATING;
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[edges];
      for (int bit_index = 0; bit_index < edges; bit_index++) begin
        if (bit_index < ALTERNATING) begin
          pattern[chain][bit_index] = (bit_index + chain) % 2;
        end else begin
          pattern[chain][bit_index] = $urandom_range(0, 1);
        end
      end
    end
  end

  // shift mode: the core clock stays low and the bypass muxes pass scan_clk
  initial begin
    clk_core  = 1'b0;
    rst_n     = 1'b1;
    scan_mode = 1'b1;
    scan_en   = 1'b1;
    scan_clk  = 1'b0;
    scan_in   = '0;
  end

  // Inputs change a quarter period after the rising edge and outputs are read three quarters after it,
  // away from the edges of the lockup latches, which open while their clock is low.
  initial begin
    #(SCAN_PERIOD);
    for (int edge_index = 0; edge_index < edges; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][edge_index];
      end
      #(SCAN_PERIOD / 4);
      scan_clk = 1'b1;
      #(SCAN_PERIOD / 2);
      scan_clk = 1'b0;
      #(SCAN_PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int first_out;
        first_out = edge_index - length[chain] + 1;
        if (first_out >= 0) begin
          checked[chain]++;
          if (scan_out[chain] !== (pattern[chain][first_out] ^ invert[chain])) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: edge %0d gives %b, bit %0d was %b", chain, edge_index, scan_out[chain],
                       first_out, pattern[chain][first_out] ^ invert[chain]);
            end
            errors[chain]++;
          end
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops, %0d bits checked, %0d wrong", chain, length[chain], checked[chain], errors[chain]);
      if (errors[chain] != 0 || checked[chain] <= length[chain]) begin
        failed++;
      end
    end
    if (failed != 0) begin
      $error("scan shift: %0d of %0d chains do not shift", failed, CHAINS);
    end else begin
      $display("PASS scan_shift_tb: %0d chains, longest %0d flops", CHAINS, longest);
    end
    $finish;
  end

endmodule
