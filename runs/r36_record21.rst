Run r36: record run of release 2.1
==================================

Run r36 is the first whole sign-off of release 2.1 and its record run. It ran on commit eb85695 in the working checkout with
an empty build folder, on a host with 15 cores and 47 GB and no other flow beside it, by one command:
``make signoff SIGNOFF_FLAGS=--record``. That rebuilt synthesis and every flow stage to the GDS and the ECO stage at 8 threads,
ran ``signoff run signoff/barbel_pae.toml --out build/flow/signoff -j 8 --record`` in the background, and ran the project's own
checks beside it. The final DEF has sha256 dbf5df6b17806008c777..., the same as run r35's, so the flow repeated
run r35 exactly. The run started at 18:42 and took 202 minutes by ``time``: the flow about 9 minutes, the sign-off command the rest,
11,530 s of it until the DRC decks ended, the longest of the extra rules' six parts running alone for its last 40 minutes.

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
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 36 s
   PASS  structure    7 of 7 items passed, 104 s
   PASS  equiv        6 of 6 items passed, 355 s
   PASS  crossings    2 of 2 items passed, 356 s
   PASS  placement    3 of 3 items passed, 395 s
   PASS  antenna      1 of 1 items passed, 492 s
   PASS  grid         7 of 7 items passed, 750 s
   PASS  bench        13 of 13 items passed, 758 s
   PASS  coverage     3 of 3 items passed, 885 s
   PASS  parasitics   3 of 3 items passed, 994 s
   PASS  electrical   19 of 19 items passed, 997 s
   PASS  slack        42 of 42 items passed, 1003 s
   PASS  corners      12 of 12 items passed, 1006 s
   PASS  exceptions   3 of 3 items passed, 1581 s
   PASS  constrained  19 of 19 items passed, 1582 s
   PASS  clocks       16 of 16 items passed, 1582 s
   PASS  sdc          21 of 21 items passed, 1583 s
   PASS  macros       7 of 7 items passed, 1636 s
   PASS  lvs          10 of 10 items passed, 2804 s
   PASS  rtl          7 of 7 items passed, 4006 s
   PASS  power        4 of 4 items passed, 4911 s
   PASS  gatesim      18 of 18 items passed, 5187 s
   PASS  routing      6 of 6 items passed, 5311 s
   PASS  mutants      2 of 2 items passed, 6088 s
   PASS  ir           2 of 2 items passed, 6230 s
   PASS  drc          3 of 3 items passed, 11530 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS barbel_pae: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff (main): SIGNOFF PASS and every own check passes

DRC
---

This is the first run of the kit's decks on a layout with decap cells. Sign-off's ``drc`` check ran every rule of the
decks, the extra ones included, in nine parts (the main back-end deck, the front-end deck, the wells and six parts of extra
rules), and found no marker in any of them, M1.b among them. Density was not checked (its note). With run r28's test layout,
this settles the claim of release 2.0's flow settings: the kit's decap cells do not break Metal1 spacing beside any cell of
this design, and ``flow/config.mk`` now fills with them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r24, r25)
     - Release 2.1 (r36)
   * - cells after synthesis
     - 109,453
     - 110,157
   * - spare cells and ties
     - none
     - 880 and 320 in 80 modules, every register within 291 um
   * - revision register
     - none (0x084 reads 0)
     - 0x0002_0100 from 32 tie pairs, block within 167 um of its loads
   * - decap cells, capacitance at typical
     - none
     - 70,086 ``sg13g2_decap_8`` and 17,586 ``sg13g2_decap_4``, 2.80 nF
   * - power of the workload run, typical corner
     - 110.17 mW (0.031 mW leakage)
     - 110.76 mW (0.094 mW leakage, 0.062 mW of it in decap)
   * - ``clk_core`` insertion delay and skew, slow corner
     - 2.362 ns, 0.464 ns
     - 2.554 ns, 0.518 ns
   * - ``clk_core`` insertion delay and skew, fast corner
     - 1.072 ns, 0.234 ns
     - 1.134 ns, 0.223 ns
   * - worst setup, ``func`` at the slow corner
     - +0.042 ns, the recovery check of ``u_reset_sync.data_out`` into ``band[1].start_stage[1]``
     - +0.122 ns, ``stored_word[35]`` to ``bank[0]`` ``coherent_stage[37]``
   * - worst recovery, ``func`` at the slow corner
     - +0.042 ns (as above)
     - +1.268 ns, ``u_reset_sync.copies[6]`` to ``u_code_tracking.u_nco.phase[9]``
   * - worst hold, every mode and corner
     - +0.043 ns, ``adc_data[19]`` in ``shift`` at the fast corner
     - +0.071 ns, ``adc_data[47]`` in ``shift`` at the fast corner
   * - static IR drop
     - 0.14% VDD, 0.09% VSS
     - 0.17% VDD, 0.10% VSS
   * - mutants by the own bench alone
     - 29 of 30
     - 30 of 30 (control bench 19 of 20)

The two paths that release 2.0 named are both gone as worst paths. The reset's recovery checks start at the regional copies
and keep at least 1.268 ns. ``adc_data[19]`` in ``shift`` at the fast corner is no longer the worst hold path. Its port, like
every ADC input, is held by the input delay of its budget against the reference register, and the worst of them is now
``adc_data[47]`` at +0.071 ns.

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

Power by class and unit is in ``doc/power_2.1.rst``, and the decap by unit in ``doc/decap_2.1.rst``. The surviving mutant
of the control bench's draw, ``agg_code_q`` never reset, is listed in the README with the reason that no test was added.
