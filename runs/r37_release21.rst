Run r37: release run of release 2.1
===================================

Run r37 is the release run of commit 0b9e90f (release 2.1: a revision register, 80 spare-cell modules, decap in the fill,
and regional copies of the synchronized reset, on release 2.0's function). It was made in a fresh clone of the repository
(``git clone`` of main at 0b9e90f, nothing changed in it) with an empty build folder, on a host with 15 cores and 47 GB, by
one command: ``make signoff SIGNOFF_FLAGS=--release``. That rebuilt synthesis and every flow stage to the GDS and the ECO stage
at 8 threads, ran ``signoff run signoff/barbel_pae.toml --out build/flow/signoff -j 8 --release`` in the background, and ran
the project's own checks beside it. The sign-off inputs of 0b9e90f are those of record run r36 (commit eb85695): the commits
between them change documents, pictures and run records only.

The run started at 22:40 and took 135 minutes by ``time``: the flow about 10 minutes, the sign-off command the rest. From
its 45th minute a trial metal-only change (run r38) and the simulator runs of a new control-bench case shared the host, at 4
threads each, and from its 110th minute a sign-off run of the benches and mutants (run r39) at 6 jobs, none of them in the
run's folders. The ECO's final DEF has sha256 dbf5df6b17806008c777d40fe6daf251625d24877893830763fe7dd28d8037fa (md5
101146a394c1fce943190421419c793e), the same as runs r35 and r36, and its GDS equals r36's record by record, dates aside
(``scripts/gds_compare.py``).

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
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 53 s
   PASS  bench        13 of 13 items passed, 154 s
   PASS  placement    3 of 3 items passed, 154 s
   PASS  structure    7 of 7 items passed, 159 s
   PASS  coverage     3 of 3 items passed, 402 s
   PASS  crossings    2 of 2 items passed, 426 s
   PASS  grid         7 of 7 items passed, 426 s
   PASS  antenna      1 of 1 items passed, 456 s
   PASS  equiv        6 of 6 items passed, 649 s
   PASS  parasitics   3 of 3 items passed, 987 s
   PASS  electrical   19 of 19 items passed, 988 s
   PASS  slack        42 of 42 items passed, 996 s
   PASS  corners      12 of 12 items passed, 1001 s
   PASS  macros       7 of 7 items passed, 1160 s
   PASS  exceptions   3 of 3 items passed, 1821 s
   PASS  constrained  19 of 19 items passed, 1823 s
   PASS  clocks       16 of 16 items passed, 1823 s
   PASS  sdc          21 of 21 items passed, 1826 s
   PASS  lvs          10 of 10 items passed, 3246 s
   PASS  rtl          7 of 7 items passed, 3709 s
   PASS  power        4 of 4 items passed, 3756 s
   PASS  drc          3 of 3 items passed, 4149 s
   PASS  gatesim      18 of 18 items passed, 4468 s
   PASS  mutants      2 of 2 items passed, 4784 s
   PASS  ir           2 of 2 items passed, 5107 s
   PASS  routing      6 of 6 items passed, 6132 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   PASS  faults       2 of 2 items passed, 1212 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS barbel_pae: 31 passed; not applicable: frozen, rebuilt, levels
   make signoff (main): SIGNOFF PASS and every own check passes

Both release faults were planted in copies of the project and caught: ``floorplan_routing_layer`` ("FAIL  layers", exit 2)
and ``clock_skew_limit`` ("FAIL clk_core skew", exit 2). The ``record`` check held the run's 21 main figures within 2% of
``runs/signoff.csv``, which record run r36 wrote, and they are equal to r36's to the printed digits. The DRC deck ran 590
rules with no marker. At a release of over 10,000 cells sign-off leaves out the kit's extra rules, which record run r36 ran
with no marker on the same layout, and it does not check density.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (r37)
   * - cells after synthesis
     - 110,145 (sign-off's ``synth_cells``); its size check counts 104,289 against a ceiling of 210,000
   * - revision register
     - 0x0002_0100 at 0x084, from 32 tie pairs (``make revision-bits`` on the final DEF)
   * - spare cells and ties
     - 880 in 80 modules (160 ``sg13g2_inv_2``, 80 ``sg13g2_buf_2``, 160 ``sg13g2_nand2_2``, 160 ``sg13g2_nor2_2``,
       80 ``sg13g2_mux2_1``, 80 ``sg13g2_a21oi_1``, 160 ``sg13g2_sdfrbp_1``) and 320 ``sg13g2_tielo``
   * - decap cells, capacitance at typical
     - 70,086 ``sg13g2_decap_8`` and 17,586 ``sg13g2_decap_4``, 2.80 nF
   * - power of the workload run, typical corner
     - 110.76 mW (0.094 mW leakage, 17.46 mW in the clock network); goal 117.5 mW
   * - ``clk_core`` insertion delay and skew, slow corner
     - 2.554 ns, 0.518 ns (own clock check, limits 3.0 and 0.6 ns)
   * - ``clk_core`` insertion delay and skew, fast corner
     - 1.134 ns, 0.223 ns
   * - worst setup, every mode and corner
     - +0.122 ns, ``func`` at the slow corner, ``stored_word[35]`` to ``bank[0]`` ``coherent_stage[37]``
   * - worst hold, every mode and corner
     - +0.071 ns, ``adc_data[47]`` in ``shift`` at the fast corner
   * - static IR drop
     - 0.17% of VDD (2.05 mV)
   * - mutants by the own bench alone
     - 30 of 30, control draw 19 of 20 (mutant 108 survives it)

The two worst paths that release 2.0 named were read again in this run's per-endpoint slack tables
(``timing/MODE/CORNER/sta.tsv`` of the sign-off folder):

.. list-table::
   :header-rows: 1

   * - Path
     - Release 2.0 (r25)
     - Release 2.1 (r37)
   * - recovery into ``u_lane_array.band[1].start_stage[1]``, ``func``, slow corner
     - +0.042 ns, from ``u_reset_sync.data_out``, the worst setup path
     - +3.803 ns, from the regional copy ``u_reset_sync.copies[3]``
   * - hold of ``adc_data[19]`` into ``u_sample_frontend.adc_q[19]``, ``shift``, fast corner
     - +0.043 ns, the worst hold path
     - +0.097 ns
   * - worst recovery, ``func``, slow corner
     - +0.042 ns (as above)
     - +1.268 ns, ``u_reset_sync.copies[6]`` to ``u_code_tracking.u_nco.phase[9]``

The fast hand-off model was written in a session of its own, so its arcs carry fast delays: its shortest clock-to-output arc
is 1.198 ns (``dac_data[26]``), against 2.604 ns in the slow model. Sign-off's ``clock_latency_ns`` is 3.569 ns, the mean
arrival of ``scan_clk`` at port registers in ``shift`` at the slow corner. It is not the specification's insertion delay, so
the 'tool:' row of ``tb/pending`` stays, tried again with sign-off version 1.6d in this run.

Worst paths
-----------

The worst setup and hold path of each mode and corner, written by ``scripts/worst_paths.py`` from the run's timing folder.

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
     - +0.1219
     - ``u_partial_sum_store.stored_word[35]$_DFF_P_``
     - ``u_partial_sum_store.bank[0].u_store_bank.coherent_stage[37]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk_core)
   * - ``func``
     - slow
     - hold
     - +0.2582
     - ``u_partial_sum_store.bank[2].u_store_bank.write_data[35]$_DFF_P_``
     - ``u_partial_sum_store.bank[2].half[0].u_sram.u_macro`` (rising edge-triggered flip-flop clocked by clk_core)
   * - ``func``
     - typ
     - setup
     - +2.0153
     - ``rst_n``
     - ``u_clock_reset.u_reset_sync.first_stage$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk_core)
   * - ``func``
     - typ
     - hold
     - +0.1651
     - ``u_lane_array.band[0].group[0].lane[0].u_corr_lane.dump[43]$_DFF_P_``
     - ``u_lane_array.band[0].combination_stage[0][61]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk_core)
   * - ``func``
     - fast
     - setup
     - +2.5869
     - ``rst_n``
     - ``u_clock_reset.u_reset_sync.first_stage$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk_core)
   * - ``func``
     - fast
     - hold
     - +0.0829
     - ``u_acq_control.u_code_nco.rate[33]$_DFFE_PP0P_``
     - ``u_aggressor_gen.acq_rate[43]$_DFF_P_`` (rising edge-triggered flip-flop clocked by clk_core)
   * - ``shift``
     - slow
     - setup
     - +21.3166
     - ``u_loop_filter.k2_q[2]$_DFFE_PP_``
     - ``u_loop_filter.agg_rate[8]$_DFFE_PP_`` (rising edge-triggered flip-flop clocked by scan_clk)
   * - ``shift``
     - slow
     - hold
     - +0.2582
     - ``u_partial_sum_store.bank[2].u_store_bank.write_data[35]$_DFF_P_``
     - ``u_partial_sum_store.bank[2].half[0].u_sram.u_macro`` (rising edge-triggered flip-flop clocked by scan_clk)
   * - ``shift``
     - typ
     - setup
     - +23.8175
     - ``u_loop_filter.agg_rate[39]$_DFFE_PP_``
     - ``scan_lockup_1_1`` (negative level-sensitive latch clocked by scan_clk)
   * - ``shift``
     - typ
     - hold
     - +0.1651
     - ``u_lane_array.band[0].group[0].lane[0].u_corr_lane.dump[43]$_DFF_P_``
     - ``u_lane_array.band[0].combination_stage[0][61]$_DFF_P_`` (rising edge-triggered flip-flop clocked by scan_clk)
   * - ``shift``
     - fast
     - setup
     - +24.1379
     - ``u_loop_filter.agg_rate[39]$_DFFE_PP_``
     - ``scan_lockup_1_1`` (negative level-sensitive latch clocked by scan_clk)
   * - ``shift``
     - fast
     - hold
     - +0.0712
     - ``adc_data[47]``
     - ``u_sample_frontend.adc_q[47]$_DFF_P_`` (rising edge-triggered flip-flop clocked by scan_clk)

Not run in r37: the kit's extra DRC rules and density (left out by sign-off at a release), and the control and power
benches, which sign-off leaves out of a release. Mutant 108 of the control draw survived the design's own bench here. The
control bench's new run ``reset_select`` catches it (run r39, after this release's commit).
