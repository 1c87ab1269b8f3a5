r10: closing run, make signoff from an empty build folder
=========================================================

Run r10 is ``make signoff SIGNOFF_FLAGS=--record`` at commit bebb192, with the build folder empty, on 8 threads for the flow and
8 jobs for the sign-off command. It rebuilt synthesis, the flow to the GDS and the ECO, ran the sign-off command with
``--record`` (which wrote ``runs/signoff.csv``), and ran the project's own checks beside it. Its final DEF is identical to
that of run r09 (same checksum), so the flow repeats exactly at 8 threads.

Output of ``make signoff`` (its last lines):

.. code-block:: text

   own check floorplan-report: PASS
   own check clock-report: PASS
   own check unit: PASS
   own check netlist-checks: PASS
   own check views: PASS
   own check route-check: PASS
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  size         2 of 2 items passed, 19 s
   PASS  bench        10 of 10 items passed, 85 s
   PASS  placement    3 of 3 items passed, 95 s
   PASS  structure    7 of 7 items passed, 107 s
   PASS  antenna      1 of 1 items passed, 153 s
   PASS  crossings    2 of 2 items passed, 168 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  grid         7 of 7 items passed, 275 s
   PASS  macros       7 of 7 items passed, 441 s
   PASS  parasitics   3 of 3 items passed, 556 s
   PASS  electrical   19 of 19 items passed, 556 s
   PASS  corners      12 of 12 items passed, 588 s
   PASS  slack        42 of 42 items passed, 588 s
   PASS  coverage     3 of 3 items passed, 826 s
   PASS  exceptions   3 of 3 items passed, 866 s
   PASS  clocks       16 of 16 items passed, 866 s
   PASS  constrained  19 of 19 items passed, 866 s
   PASS  sdc          21 of 21 items passed, 867 s
   PASS  lvs          10 of 10 items passed, 1165 s
   PASS  rtl          7 of 7 items passed, 1653 s
   PASS  power        4 of 4 items passed, 2208 s
   PASS  routing      6 of 6 items passed, 2498 s
   PASS  ir           2 of 2 items passed, 3111 s
   PASS  mutants      2 of 2 items passed, 3298 s
   PASS  gatesim      12 of 12 items passed, 3356 s
   PASS  drc          3 of 3 items passed, 4895 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS barbel_pae: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff: SIGNOFF PASS and every own check passes

Worst paths of each mode and corner (sign-off's setup and hold reports of this run):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Check
     - Start point
     - End point
     - Slack (ns)
   * - func, slow
     - setup (clk_core)
     - ``u_code_tracking.start_load$_DFF_PP0_``
     - ``u_code_tracking.u_nco.rate[41]$_DFFE_PP0P_``
     - +0.045
   * - func, slow
     - hold (clk_core)
     - ``u_partial_sum_store.bank[1].u_store_bank.write_data[34]$_DFF_P_``
     - ``u_partial_sum_store.bank[1].half[1].u_sram.u_macro``
     - +0.267
   * - func, fast
     - setup (clk_core)
     - ``rst_n``
     - ``u_clock_reset.u_reset_sync.first_stage$_DFF_P_``
     - +3.146
   * - func, fast
     - hold (clk_core)
     - ``u_code_memory.cm_rdata[26]$_DFFE_PP_``
     - ``u_partial_sum_store.stored_word[0][0][62]$_DFF_P_``
     - +0.091
   * - shift, slow
     - setup (asynchronous)
     - ``rst_n``
     - ``u_aggressor_gen.dac_data[12]$_DFF_PP0_``
     - +21.786
   * - shift, slow
     - hold (scan_clk)
     - ``u_partial_sum_store.bank[1].u_store_bank.write_data[34]$_DFF_P_``
     - ``u_partial_sum_store.bank[1].half[1].u_sram.u_macro``
     - +0.267
   * - shift, fast
     - setup (scan_clk)
     - ``u_event_port.evt_data[14]$_DFFE_PP_``
     - ``scan_lockup_1_1``
     - +24.140
   * - shift, fast
     - hold (scan_clk)
     - ``u_code_memory.cm_rdata[26]$_DFFE_PP_``
     - ``u_partial_sum_store.stored_word[0][0][62]$_DFF_P_``
     - +0.091

Own checks of this run:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - floorplan and scan targets (``make floorplan-report``)
     - passes: utilization 61.8% (2,036,091 um2 of cells in 3,292,846 um2 outside the SRAMs and halos), target 62% within 3
   * - insertion delay and skew (``make clock-report``), capacitance of sign-off's corners
     - ``clk_core`` slow: 2.271 to 2.722 ns, skew 0.451 ns (flops 0.180, SRAMs 0.182); fast: 0.952 to 1.171 ns, skew 0.219 ns;
       ``clk_half`` and ``clk_quarter`` skew at most 0.054 ns; divider 0.339 ns slow, 0.134 ns fast
   * - crossing skew
     - -0.191 to +0.197 ns slow, -0.051 to +0.032 ns fast
   * - worst SRAM read and write setup slack, slow corner
     - 0.215 ns and 0.744 ns
   * - scan shift through every chain (``make netlist-scan``)
     - 16 chains, 949 or 950 flops each, every bit through
   * - scan capture with the layout's delays (``make netlist-capture``)
     - passes at the slow and fast corners: 16 chains, 3 captures of 1, 2 and 4 pulses, 41,471 flops compared, 4,090 don't care (SRAM read registers)
   * - four-state reset (``make netlist-reset``)
     - no control output unknown after reset, synthesis and layout netlists
   * - equivalence with the RTL (``make equiv-synth``, ``make equiv-layout``)
     - equivalent, both netlists
   * - unit benches (``make unit``)
     - 7 runs pass
   * - views and view check (``make views``)
     - 32 port slacks within 25 ps of flat timing, worst 20.4 ps
   * - route check (``make route-check``)
     - router DRC 0, antenna 0, final setup +0.156 ns and hold +0.112 ns (the ECO's own report, nominal capacitance)

The views' clock-latency report of this run was first written from the router's extraction; it read 0.085 ns less at the slow
corner than the clock check. The rule now uses the clock check's extraction, and the report was written again on this layout
(figures in the integration manual).
