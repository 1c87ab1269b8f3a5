module clock_reset #(
  parameter int REGIONS = 1
) (
  input  logic        clk_core,
  input  logic        scan_clk,
  input  logic        scan_mode,
  input  logic        rst_n,
  output logic        clk_root,
  output logic        clk_half,
  output logic        clk_quarter,
  output logic [REGIONS-1:0] rst_region_n,
  output logic        core_ready,
  output logic        half_rise_next,
  output logic        quarter_rise_next,
  output logic [31:0] cycle_count
);

  // The retimed reset is the asynchronous reset of the core and also the synchronous
  // clear of the dividers, by design.
  // verilator lint_off SYNCASYNCNET
  logic reset_retimed;
  // verilator lint_on SYNCASYNCNET
  logic [REGIONS-1:0] region_retimed;
  logic rst_core_n;
  logic half_q;
  logic quarter_q;
  logic half_copy;
  logic quarter_copy;

  // root clock
  clock_mux u_root_mux (
    .clk0    (clk_core),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_root)
  );

  // reset retiming
  sync_cell #(
    .COPIES (REGIONS)
  ) u_reset_sync (
    .clk      (clk_root),
    .data_in  (rst_n),
    .data_out (reset_retimed),
    .copies   (region_retimed)
  );

  assign rst_core_n = scan_mode ? rst_n : reset_retimed;

  // regional resets
  // One retimed copy for each region of the core, so that no reset net has to cross the die within
  // the cycle after its flop. Every copy changes on the same edge as the retimed reset.
  assign rst_region_n = scan_mode ? {REGIONS{rst_n}} : region_retimed;

  // dividers
  // The clear is in the D logic rather than on a reset pin, so each divided clock
  // stops low on a root edge and never gives a short pulse.
  always_ff @(posedge clk_root) begin
    half_q    <= reset_retimed & ~half_q;
    quarter_q <= reset_retimed & (quarter_q ^ ~half_q);
  end

  clock_mux u_half_mux (
    .clk0    (half_q),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_half)
  );

  clock_mux u_quarter_mux (
    .clk0    (quarter_q),
    .clk1    (scan_clk),
    .select  (scan_mode),
    .clk_out (clk_quarter)
  );

  // divider state for core logic
  // A second copy of the divider, so core logic never takes the divided clock nets as data.
  always_ff @(posedge clk_root) begin
    half_copy    <= reset_retimed & ~half_copy;
    quarter_copy <= reset_retimed & (quarter_copy ^ ~half_copy);
  end

  assign half_rise_next    = reset_retimed & ~half_copy;
  assign quarter_rise_next = reset_retimed & ~half_copy & ~quarter_copy;

  assign core_ready = rst_core_n;

  // cycle count
  // The count first advances at edge 2, one edge after the retimed reset is released,
  // so it restarts from 1 to read c in the cycle after every edge c from edge 1 on.
  always_ff @(posedge clk_root or negedge rst_core_n) begin
    if (!rst_core_n) begin
      cycle_count <= 32'd1;
    end else begin
      cycle_count <= cycle_count + 32'd1;
    end
  end

endmodule
