Run r25: release run of release 2.0
===================================

Run r25 is the release run of commit 1e68956 (release 2.0: release 1.1's function re-implemented with clock gating). It was
made in a fresh clone of the repository (``git clone`` of main at 1e68956, nothing changed in it) with an empty build
folder, on a host with 15 cores and 47 GB and no other run beside it, by one command: ``make signoff
SIGNOFF_FLAGS=--release``. That rebuilt synthesis and every flow stage to the GDS and the ECO stage at 8 threads, ran
``signoff run signoff/barbel_pae.toml --out build/flow/signoff -j 8 --release`` in the background, and ran the project's own
checks on the final layout beside it. The sign-off inputs of 1e68956 are those of record run r24 (commit 3972bf9) and of run
r23 (commit 0c6ab95): the commits between them change documents, pictures and run records, and 1e68956 the recorded figures
in ``runs/signoff.csv``.

The run started at 11:47:17 and ended at 13:10:39 (83 minutes by ``time``): the flow to the ECO's final DEF about 10 minutes,
the sign-off command the rest. The ECO's final DEF has sha256 b98be1e1741fc2a1ebcdc5b1c69d6c11c0ce1292be7b43a96d6f9ba6689562b4,
the same as runs r23 and r24.

Output of ``make signoff`` (its check lines and last lines; the sign-off command's last line is the release verdict):

.. code-block:: text

   own check floorplan-report: PASS
   own check clock-report: PASS
   own check unit: PASS
   own check netlist-checks: PASS
   own check views: PASS
   own check route-check: PASS
   own check gate-check: PASS
   own check pin-check: PASS
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 34 s
   PASS  bench        13 of 13 items passed, 95 s
   PASS  structure    7 of 7 items passed, 107 s
   PASS  placement    3 of 3 items passed, 164 s
   PASS  grid         7 of 7 items passed, 231 s
   PASS  antenna      1 of 1 items passed, 284 s
   PASS  crossings    2 of 2 items passed, 300 s
   PASS  coverage     3 of 3 items passed, 341 s
   PASS  macros       7 of 7 items passed, 407 s
   PASS  equiv        6 of 6 items passed, 410 s
   PASS  parasitics   3 of 3 items passed, 504 s
   PASS  electrical   19 of 19 items passed, 511 s
   PASS  slack        42 of 42 items passed, 519 s
   PASS  corners      12 of 12 items passed, 523 s
   PASS  exceptions   3 of 3 items passed, 938 s
   PASS  constrained  19 of 19 items passed, 940 s
   PASS  clocks       16 of 16 items passed, 941 s
   PASS  sdc          21 of 21 items passed, 943 s
   PASS  routing      6 of 6 items passed, 2918 s
   PASS  gatesim      18 of 18 items passed, 2980 s
   PASS  lvs          10 of 10 items passed, 3010 s
   PASS  power        4 of 4 items passed, 3070 s
   PASS  drc          3 of 3 items passed, 3228 s
   PASS  mutants      2 of 2 items passed, 3310 s
   PASS  rtl          7 of 7 items passed, 3340 s
   PASS  ir           2 of 2 items passed, 3509 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 967 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS barbel_pae: 31 passed; not applicable: frozen, rebuilt, levels
   make signoff (main): SIGNOFF PASS and every own check passes

At the release, ``faults`` planted both faults of ``signoff/barbel_pae.toml`` in copies of the project, and each failed its
check: ``floorplan_routing_layer`` ("the command exited with 2 and printed 'FAIL  layers'") and ``clock_skew_limit`` ("the
command exited with 2 and printed 'FAIL clk_core skew'"). ``record`` held the run's 19 main figures to those that record run
r24 wrote into ``runs/signoff.csv``: every one equal. The DRC check ran the kit's 590 main rules with no marker; it left out
the extra rules, as it does at a release of over 10,000 cells (its note), and did not check density. Record run r24 ran all
862 rules on the same final DEF, with no marker. ``frozen``, ``rebuilt`` and ``levels`` have nothing to judge in this
configuration.

Power split
-----------

``scripts/power_split.py`` on the run's power table, activity file and layout netlist wrote ``doc/power_2.0.rst`` (the same
tables as run r23's, whose layout this is). The workload run at the typical corner draws 110.17 mW: 75.95 mW internal,
34.19 mW switching, 0.03 mW leakage. Against release 1.1 (run r15, ``doc/power_baseline_1.1.rst``):

.. list-table::
   :header-rows: 1

   * - Class (mW)
     - 2.0 (r25)
     - 1.1 (r15)
   * - flop clock part
     - 28.6
     - 48.8
   * - flop data part
     - 28.3
     - 31.4
   * - clock tree
     - 17.9
     - 28.2
   * - other logic
     - 26.4
     - 29.8
   * - SRAMs
     - 8.4
     - 8.5
   * - total
     - 110.17
     - 146.91

By unit (mW): lane bands 42.0 (1.1: 42.7), aggressor 10.4 (11.5), sample front end 9.2 (9.7), code tracking 7.3 (14.3), store
with its four banks 12.2 (25.4), code memory and readers 2.9 (6.2). 3,704 flops have a free clock (1.1: 9,089); the 5,398 flops
behind the 80 new gates see their gate closed in 94.6% of the workload's cycles.

Worst paths
-----------

The worst setup and hold path of each mode and corner, written by ``scripts/worst_paths.py`` from the run's timing folder
(``build/flow/signoff/timing``); each slack equals sign-off's figure of that mode and corner. Setup here includes recovery and
hold includes removal, as in sign-off's figures.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Check
     - Slack (ns)
     - Start
     - End (its check)
   * - ``func``
     - slow
     - setup
     - +0.0423
     - ``u_clock_reset.u_reset_sync.data_out$_DFF_P_``
     - ``u_lane_array.band[1].start_stage[1]$_DFF_PP0_`` (recovery check against rising-edge clock clk_core)
   * - ``func``
     - slow
     - hold
     - +0.2649
     - ``u_partial_sum_store.bank[1].u_store_bank.write_data[21]$_DFF_P_``
     - ``u_partial_sum_store.bank[1].half[0].u_sram.u_macro`` (rising edge-triggered flip-flop clocked by clk_core)
   * - ``func``
     - typ
     - setup
     - +2.8693
     - ``scan_in[15]``
     - ``u_lane_array.band[0].group[3].lane[0].u_corr_lane.acc_i[19]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk_core)
   * - ``func``
     - typ
     - hold
     - +0.1593
     - ``scan_in[1]``
     - ``u_loop_filter.base_offset_q[2]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk_quarter)
   * - ``func``
     - fast
     - setup
     - +3.1869
     - ``rst_n``
     - ``u_clock_reset.u_reset_sync.first_stage$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk_core)
   * - ``func``
     - fast
     - hold
     - +0.0722
     - ``scan_in[1]``
     - ``u_loop_filter.base_offset_q[2]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by clk_quarter)
   * - ``shift``
     - slow
     - setup
     - +21.1762
     - ``rst_n``
     - ``u_lane_array.band[1].start_stage[1]$_DFF_PP0_`` (recovery check against rising-edge clock scan_clk)
   * - ``shift``
     - slow
     - hold
     - +0.2649
     - ``u_partial_sum_store.bank[1].u_store_bank.write_data[21]$_DFF_P_``
     - ``u_partial_sum_store.bank[1].half[0].u_sram.u_macro`` (rising edge-triggered flip-flop clocked by scan_clk)
   * - ``shift``
     - typ
     - setup
     - +23.6032
     - ``u_event_port.timestamp[22]$_DFF_PP0_``
     - ``scan_lockup_1_1`` (negative level-sensitive latch clocked by scan_clk)
   * - ``shift``
     - typ
     - hold
     - +0.1336
     - ``adc_data[19]``
     - ``u_sample_frontend.adc_q[19]$_DFF_P_`` (rising edge-triggered flip-flop clocked by scan_clk)
   * - ``shift``
     - fast
     - setup
     - +24.0510
     - ``u_event_port.timestamp[22]$_DFF_PP0_``
     - ``scan_lockup_1_1`` (negative level-sensitive latch clocked by scan_clk)
   * - ``shift``
     - fast
     - hold
     - +0.0427
     - ``adc_data[19]``
     - ``u_sample_frontend.adc_q[19]$_DFF_P_`` (rising edge-triggered flip-flop clocked by scan_clk)

The worst setup path, in ``func`` at the slow corner, is the recovery check of the reset synchronizer's output at
``u_lane_array.band[1].start_stage[1]``, as in run r23; neither its launch nor its capture clock passes a clock gate. The
worst hold path, ``adc_data[19]`` in ``shift`` at the fast corner, passes none either; its input delay counts from the port
budget's reference register, a lane accumulator behind one of release 1.1's gates (``u_lane_array.band[0].group[8].u_acc_gate``).
Of the twelve, only the slow-corner hold path (+0.265 ns in both modes) is launched through a new gate: the store's
``write_data[21]`` of bank 1 behind ``stage[7].u_stage_gate``, into its SRAM.

Own checks
----------

Every own check passed on the final layout of the clone: ``clk_core`` 1.897 to 2.362 ns (skew 0.464 ns) at the slow corner
and 0.838 to 1.072 ns (skew 0.234 ns) at the fast one, crossings within 0.184 ns; the floorplan and scan targets; the unit
benches; the scan shift through 16 chains, the scan capture at both corners, the four-state reset and both equivalence proofs;
the views and their check (32 slacks within 25 ps of flat timing, worst 12.2 ps); the route check (setup +0.168 ns, hold
+0.102 ns in the router's timer); the clock-gate bench (7 of 7 runs, 129 of 129 gates); every signal pin at its release 1.0
place.

Other figures
-------------

Static IR drop 0.138% (1.65 mV) on VDD and 0.086% (1.03 mV) on VSS; utilization as sign-off counts it, SRAMs included, 65.8%.
Lines and branches covered by the own bench alone: 98.47% and 96.67%. Mutants: 29 of 30 of the whole draw and 20 of 20 of the
control draw caught by the own bench alone, which is what binds at a release (96.7% and 100%, bars 85% and 70%). The one that
survived it is mutant 4, ``rtl/code_reader.sv:175``, bit 3 of the tracking reader's ``slot_tag[13]`` stuck at 1; in record run
r24 the locked control bench caught it (``barbel_pae_control_tb``, ``+test=events``). Both benches are locked in this
release, so the main bench takes no new case for it. ``clock_latency_ns`` is 3.124 ns, the mean arrival of ``scan_clk`` at
port registers in shift mode at the slow corner, so the 'tool:' row ``clock_latency_figure`` stays open.
