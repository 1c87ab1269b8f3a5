Run r24: record run of release 2.0
==================================

Run r24 is the first whole sign-off of release 2.0 and its record run. It ran on commit 3972bf9, whose sign-off inputs are those
of run r23 (commit 0c6ab95; the commits between change documents, pictures and run records only), in the working checkout with
an empty build folder, on a host with 15 cores and 47 GB and no other run beside it, by one command:
``make signoff SIGNOFF_FLAGS=--record``. That rebuilt synthesis and every flow stage to the GDS and the ECO stage at 8 threads,
ran ``signoff run signoff/barbel_pae.toml --out build/flow/signoff -j 8 --record`` in the background, and ran the project's own
checks beside it. The run wrote release 2.0's figures for ``barbel_pae`` into ``runs/signoff.csv`` in place of release
1.0's; the rows of ``barbel_pae_eco1`` (release 1.1) are unchanged.

The run started at 08:53:36 and took 172 minutes by ``time``: the flow to the ECO's final DEF about 10 minutes, the sign-off
command the rest, 9,834 s of it until the DRC decks ended: their parts ran side by side, one core each, from about 09:29 (the main back-end
deck 1,170 s, the front-end deck in tiles from 10:20 to 10:40, the wells 699 s, the extra rules in six parts of 929 to
8,160 s, the last ending at 11:45). The ECO's final DEF has sha256 b98be1e1741fc2a1ebcdc5b1c69d6c11c0ce1292be7b43a96d6f9ba6689562b4
(md5 c5a361b0f6f6f5f0b3cb62e7da507efe), the same as run r23's.

Output of ``make signoff`` (its check lines and last lines):

.. code-block:: text

   own check floorplan-report: PASS
   own check clock-report: PASS
   own check unit: PASS
   own check netlist-checks: PASS
   own check views: PASS
   own check route-check: PASS
   own check gate-check: PASS
   own check pin-check: PASS
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 172 s
   PASS  bench        13 of 13 items passed, 237 s
   PASS  crossings    2 of 2 items passed, 294 s
   PASS  antenna      1 of 1 items passed, 381 s
   PASS  equiv        6 of 6 items passed, 421 s
   PASS  grid         7 of 7 items passed, 483 s
   PASS  placement    3 of 3 items passed, 634 s
   PASS  parasitics   3 of 3 items passed, 642 s
   PASS  electrical   19 of 19 items passed, 644 s
   PASS  slack        42 of 42 items passed, 650 s
   PASS  corners      12 of 12 items passed, 652 s
   PASS  macros       7 of 7 items passed, 728 s
   PASS  exceptions   3 of 3 items passed, 1196 s
   PASS  constrained  19 of 19 items passed, 1197 s
   PASS  clocks       16 of 16 items passed, 1197 s
   PASS  sdc          21 of 21 items passed, 1198 s
   PASS  coverage     3 of 3 items passed, 1292 s
   PASS  lvs          10 of 10 items passed, 2052 s
   PASS  routing      6 of 6 items passed, 2171 s
   PASS  power        4 of 4 items passed, 2866 s
   PASS  rtl          7 of 7 items passed, 2963 s
   PASS  gatesim      18 of 18 items passed, 3416 s
   PASS  ir           2 of 2 items passed, 3434 s
   PASS  mutants      2 of 2 items passed, 3668 s
   PASS  drc          3 of 3 items passed, 9834 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       2 faults are planted only at a release; no [[fault]] is listed for this run
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS barbel_pae: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff (main): SIGNOFF PASS and every own check passes

``record`` is not applicable in a record run, which writes the figures instead of comparing them (its note: "19 figures were
written to runs/signoff.csv, not compared"), and ``faults`` plants its two faults only at a release. The DRC check ran 862
KLayout rules, the main decks and the extra rules, with no marker; density was not checked (its note). ``frozen``,
``rebuilt`` and ``levels`` have nothing to judge in this configuration.

Figures written to ``runs/signoff.csv``, against release 1.0's that they replace:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r24)
     - Release 1.0 (r10)
   * - power_mw
     - 110.167
     - 148.853
   * - setup_slack_ns
     - 0.042305
     - 0.045133
   * - hold_slack_ns
     - 0.042665
     - 0.090594
   * - synth_cells
     - 109,453
     - 112,894
   * - cell_area_um2
     - 2.08869e+06
     - 2.13165e+06
   * - wire_length_um
     - 7.58517e+06
     - 7.69996e+06
   * - timed_endpoints
     - 65,180
     - 66,408
   * - bench_workload_from_ns, bench_workload_to_ns
     - 228,111 and 598,070
     - 226,299 and 596,258

Worst slack by mode and corner (sign-off's timing figures, ns):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup, slow / typical / fast
     - Hold, slow / typical / fast
   * - ``func``
     - +0.042 / +2.869 / +3.187
     - +0.265 / +0.159 / +0.072
   * - ``shift``
     - +21.176 / +23.603 / +24.051
     - +0.265 / +0.134 / +0.043

Other figures of the run: power 110.17 mW at typical (internal 75.95, switching 34.19, leakage 0.03; sign-off's classes: clock
18.36, sequential 56.94, combinational 26.43, macros 8.44); static IR drop 0.138% (1.65 mV) on VDD and 0.086% (1.03 mV) on VSS;
utilization as sign-off counts it, SRAMs included, 65.8%; lines and branches covered by the own bench alone 98.5% and 96.7%;
mutants caught by the own bench alone 96.7% of the whole draw and 100% of the control draw. ``clock_latency_ns`` is 3.124 ns
and ``clock_skew_ns`` 1.941 ns: the first is still the mean arrival of ``scan_clk`` at port registers in shift mode at the
slow corner (its own figure ``clock_arrival_scan_clk_shift_slow_1p08V_125C_ns`` is the same number), so the 'tool:' row
``clock_latency_figure`` in ``tb/pending`` was tried again with this run's sign-off command (version 1.6d) and stays.

The own checks gave the figures of run r23: ``clk_core`` 1.897 to 2.362 ns (skew 0.464 ns) at the slow corner and 0.838 to
1.072 ns (skew 0.234 ns) at the fast one, crossings within 0.184 ns slow and 0.093 ns fast; the floorplan check's rules pass;
the route check's worst hold 0.102 ns; the clock-gate bench 7 of 7 runs and 129 of 129 gates; the view check 32 slacks within
25 ps of flat timing (worst 12.2 ps); every signal pin at its release 1.0 place.

Both release faults of ``signoff/barbel_pae.toml`` were planted by hand beside this run, each in a copy of the sources at
commit 3972bf9 with the run's placed and final DEFs: with the routing layer raised to TopMetal1, ``make floorplan-report``
printed "FAIL  layers: signals route up to TopMetal1" and exited 2; with the skew limit at 0.3 ns, ``make clock-report``
printed "FAIL clk_core skew 0.464 ns, over 0.3" and exited 2. Sign-off plants them itself at the release run.
