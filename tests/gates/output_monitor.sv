`timescale 1ns/1ps

module output_monitor (
  input logic        clk_core,
  input logic        rst_n,
  input logic        dac_valid,
  input logic [79:0] dac_data,
  input logic        s_axi_awready,
  input logic        s_axi_wready,
  input logic        s_axi_bvalid,
  input logic [1:0]  s_axi_bresp,
  input logic        s_axi_arready,
  input logic        s_axi_rvalid,
  input logic [31:0] s_axi_rdata,
  input logic [1:0]  s_axi_rresp,
  input logic        evt_valid,
  input logic [31:0] evt_data,
  input logic [15:0] scan_out
);

  localparam int WIDTH = 171;
  localparam int WORDS = (2 * WIDTH + 63) / 64;
  localparam int CHECKPOINT = 4096;
  localparam longint unsigned FNV_OFFSET = 64'hcbf29ce484222325;
  localparam longint unsigned FNV_PRIME = 64'h00000100000001b3;

  logic [WIDTH-1:0] outputs;
  assign outputs = {dac_valid, dac_data, s_axi_awready, s_axi_wready, s_axi_bvalid, s_axi_bresp, s_axi_arready,
                    s_axi_rvalid, s_axi_rdata, s_axi_rresp, evt_valid, evt_data, scan_out};

  bit released = 1'b0;
  longint samples = 0;
  longint unsigned hash = FNV_OFFSET;

  // The hash takes a mask of the known bits beside the values, so that an unknown bit never
  // equals a 0 or 1 in the other run.
  function automatic void add_sample(logic [WIDTH-1:0] value);
    bit [WIDTH-1:0] known = ~(value ^ value);
    bit [WIDTH-1:0] levels = value;
    bit [64*WORDS-1:0] sample = {known, levels};
    for (int i = 0; i < WORDS; i++) begin
      hash = (hash ^ sample[64*i +: 64]) * FNV_PRIME;
    end
    samples++;
  endfunction

  // Values are taken as they were before the edge, as a flop at the ports would take them, to
  // avoid a race with the block's own output flops.
  always @(posedge clk_core) begin
    if ($sampled(rst_n) === 1'b1) released = 1'b1;
    if (released) begin
      add_sample($sampled(outputs));
      if (samples % CHECKPOINT == 0) $display("OUTPUTS checkpoint samples=%0d hash=%016h", samples, hash);
    end
  end

  final begin
    $display("OUTPUTS end samples=%0d hash=%016h", samples, hash);
  end

endmodule
