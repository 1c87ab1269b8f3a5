Run r14: release run of release 1.1
===================================

Run r14 is the release run of commit 90290c2 (release 1.1: release 1.0 with functional ECO 1, design review R16). It was made
in a fresh clone of the repository with an empty build folder, on a host with 15 cores and 47 GB and no other run beside it, by
one command: ``make signoff SIGNOFF_FLAGS=--release``. That rebuilt synthesis, the 1.0 flow to its GDS and its ECO, ran sign-off's
slack check on the 1.0 layout for the hold watch, applied the functional ECO to the routed 1.0 database, ran
``signoff run signoff/barbel_pae_eco1.toml --out build/eco1/signoff -j 8 --release`` in the background, and ran the project's own
checks on the ECO layout beside it. The sign-off inputs of 90290c2 are those of the record run r13 (commit 273f17f): the commits
between them change only documents, run records and two scripts that write documents' tables.

The run started at 21:48:49 and ended at 23:34:52 (106 minutes by ``time``): the 1.0 flow to its final DEF took 9 minutes, the
slack check of the 1.0 layout 8.5 minutes, the ECO 4.5 minutes, and the sign-off command 84 minutes. The own checks ended after
42 minutes of it.

Output of ``make signoff`` (its check lines and last lines; the sign-off command's last line is the release verdict):

.. code-block:: text

   own check floorplan-report: PASS
   own check clock-report: PASS
   own check unit: PASS
   own check netlist-checks: PASS
   own check views: PASS
   own check route-check: PASS
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  bench        13 of 13 items passed, 86 s
   PASS  structure    7 of 7 items passed, 122 s
   PASS  placement    3 of 3 items passed, 127 s
   PASS  grid         7 of 7 items passed, 216 s
   PASS  antenna      1 of 1 items passed, 237 s
   PASS  crossings    2 of 2 items passed, 312 s
   PASS  macros       7 of 7 items passed, 422 s
   PASS  equiv        6 of 6 items passed, 435 s
   PASS  parasitics   3 of 3 items passed, 469 s
   PASS  electrical   19 of 19 items passed, 471 s
   PASS  slack        42 of 42 items passed, 479 s
   PASS  corners      12 of 12 items passed, 485 s
   PASS  coverage     3 of 3 items passed, 725 s
   PASS  exceptions   3 of 3 items passed, 1040 s
   PASS  constrained  19 of 19 items passed, 1043 s
   PASS  clocks       16 of 16 items passed, 1044 s
   PASS  sdc          21 of 21 items passed, 1047 s
   PASS  frozen       7 of 7 items passed, 1589 s
   PASS  power        4 of 4 items passed, 2333 s
   PASS  lvs          10 of 10 items passed, 2948 s
   PASS  gatesim      18 of 18 items passed, 3018 s
   PASS  routing      6 of 6 items passed, 3502 s
   PASS  mutants      2 of 2 items passed, 3527 s
   PASS  ir           2 of 2 items passed, 3594 s
   PASS  drc          3 of 3 items passed, 3789 s
   PASS  rtl          7 of 7 items passed, 4068 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  faults       2 of 2 items passed, 958 s
   PASS  record       21 of 21 items passed, 0 s
   figures: ... synth_cells=1.1128e+05 ... power_mw=146.91 period_ns=7.81 setup_slack_ns=0.082302 hold_slack_ns=0.094109 timed_endpoints=64972 exceptions=4 excepted_endpoints=0
   SIGNOFF PASS barbel_pae_eco1: 32 passed; not applicable: rebuilt, levels
   make signoff (1.1): SIGNOFF PASS and every own check passes

``rebuilt`` is not applicable because no view is listed for it, and ``levels`` because no macro is a hardened block of the
project (the SRAMs are the kit's). The ``figures`` line is shortened here; ``report.json`` of the run holds all of them.

The rebuilt layouts
-------------------

- The 1.0 final DEF has md5 a9ebba8f603777a4fb10985ee174b0df, that of release run r11.
- The ECO's final DEF has md5 62aaac5d4267e04863e906ec4fc065bd, that of record run r13 and of its CI run.
- The ECO's GDS has another md5 than r13's, since each write dates its library and structure headers.
  ``scripts/gds_compare.py`` compared the two streams record by record with only those dates left out and found them equal
  (16,216,856 records). The same script finds the 1.0 GDS and the ECO GDS different.
- The hold watch listed the same 5 hold ends within 10 ps of the 1.0 layout's worst hold slack (0.090594 ns) as in r13.

What the release adds to a record run
-------------------------------------

At a release the sign-off command counts the design's own bench alone, without the control bench, plants its release faults and
compares the figures with ``runs/signoff.csv``:

.. list-table::
   :header-rows: 1

   * - Figure
     - r14 (release, own bench alone)
     - r11 (release 1.0, own bench alone)
   * - lines and branches covered (bars 90%)
     - 98.63% (1,651 of 1,674), 97.00% (872 of 899)
     - 98.3%, 96.7%
   * - mutants caught, all draw (bar 85%)
     - 30 of 30 (100%)
     - 29 of 30 (96.7%), survivor 19
   * - mutants caught, control draw (bar 70%)
     - 20 of 20 (100%)
     - 17 of 20 (85%), survivors 97, 102 and 108
   * - release faults ``floorplan_routing_layer``, ``clock_skew_limit``
     - both caught: exit 2 with 'FAIL  layers' and with 'FAIL clk_core skew'
     - both caught, the same way
   * - record against ``runs/signoff.csv``
     - 21 items, each equal to the figure that r13 wrote
     - 21 items within 2%

The design's own bench thus catches mutants 19, 97, 102 and 108 at the release count.

The ``drc`` check notes that at a release of over 10,000 cells it leaves out the kit's extra rules: it ran 590 KLayout rules, with
no marker. Record run r13 ran all 862 rules (the extra ones included) on a GDS equal to this run's apart from the header dates
(above), with no marker. Density was not checked, in either run (the check's note).

Gate-level run times: the slowest run on the routed netlist was ``final/test=saturate`` from seed 2, 671 s by Verilator's wall-time
line, at 8 sign-off jobs; the time-out at ``patience = 3`` is 30 minutes, so it used 37% of it (r12 gives the setting's measured
times on the slower host).

Frozen figures
--------------

Sign-off's layout comparison against the 1.0 final database (``frozen``, this run):

.. list-table::
   :header-rows: 1

   * - Figure
     - r14
     - Goal (specification, Release 1.1)
   * - ``cells_added``
     - 451
     - at most 470
   * - ``cells_removed``
     - 1,260 (288 registers and 972 gates)
     - at most 1,320
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 2,421
     - at most 2,500
   * - ``setup_slack_ns``
     - 0.082302
     - at least 0.045
   * - ``hold_slack_ns``
     - 0.094109
     - at least 0.0905

``make doc-eco-map`` draws where the ECO changed the layout (``doc/images/barbel_pae_eco1_map.png``, drawn from this run's
two final DEFs): the 451 added cells in red and the 1,260 removed cells in blue, over the 1.0 cell density. They lie in two
groups at the left of the die, between the SRAM rows, where the code tracking and acquisition control units stand: of the
removed cells that keep a unit's name, 162 are in ``u_code_tracking`` and 144 in ``u_acq_control``.

Touched paths, before and after
-------------------------------

Worst setup and hold slack into the 48 changed registers (``u_code_tracking.u_nco.phase``), from sign-off's timing tables of the
1.0 layout (the slack check of this run, ``build/eco1/start_slack``) and of the ECO layout (this run), in ns, written by
``scripts/touched_paths.py --registers 'u_code_tracking\.u_nco\.phase\[[0-9]+\].*'``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``func``, slow
     - +0.294
     - +1.090
     - +0.392
     - +0.394
   * - ``func``, typ
     - +3.098
     - +3.693
     - +0.236
     - +0.236
   * - ``func``, fast
     - +4.710
     - +5.140
     - +0.143
     - +0.136
   * - ``shift``, slow
     - +42.484
     - +43.280
     - +0.392
     - +0.394
   * - ``shift``, typ
     - +45.288
     - +45.883
     - +0.236
     - +0.236
   * - ``shift``, fast
     - +46.900
     - +47.329
     - +0.143
     - +0.136

These equal r13's. The worst hold path into them at the fast corner, +0.136 ns, is the scan hop from
``u_code_tracking.start_capture`` to ``phase[15]``/SCD that the ECO made when it closed a chain over removed registers; the worst
setup path at the slow corner runs from ``phase[2]`` to ``phase[33]`` (+1.090 ns), through the new adder.

Worst paths of each mode and corner
-----------------------------------

From this run's timing tables (``sta.tsv`` of each mode and corner; setup includes the recovery, latch and output checks that
sign-off times with it):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ns)
     - Path
     - Worst hold (ns)
     - Path
   * - ``func``, slow
     - +0.082
     - ``u_partial_sum_store.stored_word[3][1][54]`` to ``over_total[9]``
     - +0.267
     - ``bank[1].u_store_bank.write_data[34]`` to SRAM ``bank[1].half[1]`` ``A_DIN[34]``
   * - ``func``, typ
     - +2.832
     - ``scan_in[14]`` to ``bank[0].u_store_bank.dump_stage[0][4]``/SCD
     - +0.165
     - as ``func``, slow
   * - ``func``, fast
     - +3.146
     - ``rst_n`` to ``u_clock_reset.u_reset_sync.first_stage``
     - +0.094
     - ``bank[2].u_store_bank.write_address[5]`` to SRAM ``bank[2].half[0]`` ``A_ADDR[5]``
   * - ``shift``, slow
     - +21.778 (recovery)
     - ``rst_n`` to ``u_aggressor_gen.dac_data[12]`` reset
     - +0.267
     - as ``func``, slow
   * - ``shift``, typ
     - +23.746 (latch setup)
     - ``u_event_port.evt_data[14]`` to ``scan_lockup_1_1``
     - +0.163
     - ``u_register_file.cfg_seg[15]`` to ``u_acq_control.seg_last[15]``
   * - ``shift``, fast
     - +24.140 (latch setup)
     - ``u_event_port.evt_data[14]`` to ``scan_lockup_1_1``
     - +0.094
     - as ``func``, fast

Clock figures
-------------

The own clock check of this run (``make clock-report`` on the ECO layout, with the capacitance of sign-off's corners):

.. list-table::
   :header-rows: 1

   * - Clock, corner
     - Sinks
     - Arrival (ns)
     - Skew (ns)
   * - ``clk_core``, slow
     - 13,707 flops and SRAMs
     - 2.271 to 2.722
     - 0.451
   * - ``clk_core``, fast
     - 13,707
     - 0.952 to 1.170
     - 0.218
   * - ``clk_half``, slow and fast
     - 475
     - 2.508 to 2.566, 1.116 to 1.142
     - 0.058, 0.026
   * - ``clk_quarter``, slow and fast
     - 729
     - 2.527 to 2.551, 1.132 to 1.154
     - 0.024, 0.022

Crossings between ``clk_core`` and the divided clocks lie within -0.191 to +0.186 ns at the slow corner and -0.050 to +0.032 ns at
the fast corner. The check printed 'PASS insertion delay at most 3.0 ns and skew at most 0.6 ns' at both corners.

Sign-off's own clock figures of this run: ``clock_skew_ns`` 2.266 ns, ``port_skew_ns`` 0.751 ns and ``clock_latency_ns``
3.631 ns, as in r13, which says what each of them measures on this layout. The 'tool:' row of ``signoff/pending`` on
``clock_latency_ns`` was tried again with this run's sign-off command (version 1.6d): the figure is still the mean clock arrival of
the port registers of ``scan_clk`` in ``shift`` at the slow corner, not the specification's insertion delay, so the row stays and
the own clock check stands in.

CI
--

``.ci/run`` passed (exit 0) from a fresh clone of commit 6a69e96 (release commit 90290c2 with this run's documents and the
scripts of the ECO map and the GDS comparison), with an empty build folder and a scratch home, in 44 minutes. It rebuilt the 1.0
final DEF with md5 a9ebba8f603777a4fb10985ee174b0df and the ECO's with md5 62aaac5d4267e04863e906ec4fc065bd.
