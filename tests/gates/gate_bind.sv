// barbel_pae is resolved upward from each gate, so the core reset and scan_en reach every
// monitor without a list of instances
bind clock_gate gate_monitor u_gate_monitor (
  .clk         (clk),
  .test_enable (test_enable),
  .gated_clk   (gated_clk),
  .rst_n       (barbel_pae.u_clock_reset.rst_core_n),
  .scan_en     (barbel_pae.scan_en)
);

bind barbel_pae output_monitor u_output_monitor (.*);
