Runs r49 to r51: the SRAM read data chains in the ECO, and the record run
=========================================================================

Run r47 signed off main with +0.003 ns of setup at the slow corner, on a read of store SRAM ``bank[0].half[0]``. The ECO
sized up only the buffers on an SRAM read data pin's own net, and this path ran through two inverters and a buffer of
drive 1 behind that net::

   u_partial_sum_store.bank[0].half[0].u_sram.u_macro/A_DOUT[27]   6.8108    9.2627
   rebuffer49910/Y (sg13g2_inv_2)                           7 fF    0.0523    9.3150
   rebuffer49911/Y (sg13g2_inv_2)                          34 fF    0.1070    9.4221
   max_cap34858/X (sg13g2_buf_1)                           30 fF    0.2678    9.6898
   u_partial_sum_store.stored_word[27]$_DFF_P_/D          slew 0.20 0.0029    9.6927
   library setup time -0.3686                                       slack 0.0032 (MET)

The ECO (``flow/eco.tcl``) now follows each read data net through buffers and inverters up to the first other cell, and
every buffer or inverter of drive 1 or 2 on the way whose slack is under 0.15 ns in its own timing takes drive 4.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Sign-off timing
     - Result
   * - r49
     - the rule on the whole chain, in a scratch build from run r47's routed layout (ECO stage only, 8 threads)
     - setup +0.018 ns, hold +0.066 ns; ``slack`` 42 of 42, ``electrical`` 19 of 19, ``corners`` 12 of 12; route check
       0 router and 0 antenna violations, ECO's own and the routed stage's
     - 106 cells made drive 4 (70 in run r47); taken
   * - r50
     - record run, commit 3963038
     - as r49 (the same final DEF)
     - ``SIGNOFF PASS barbel_pae: 29 passed``, and all eight own checks pass

The worst setup paths of run r49 are now reads whose register stands far from its SRAM, behind one strong driver::

   u_code_memory.memory[0].u_sram.u_macro/A_DOUT[62]                6.8565    9.2865
   rebuffer31934/X (sg13g2_buf_16)                        294 fF    0.1579    9.4444
   u_code_memory.rdata_q[62]$_DFF_P_/D                    slew 0.30 0.1503    9.5947
   library setup time -0.4125                                       slack 0.0175 (MET)

   u_partial_sum_store.bank[0].half[0].u_sram.u_macro/A_DOUT[26]   6.8221    9.2723
   rebuffer36359/Y (sg13g2_inv_4)                          11 fF    0.0494    9.3217
   rebuffer36358/Y (sg13g2_inv_4)                         209 fF    0.2192    9.5410
   u_partial_sum_store.stored_word[26]$_DFF_P_/D          slew 0.37 0.0860    9.6269
   library setup time -0.4273                                       slack 0.0189 (MET)

The wire to the register and the setup time that its slew brings now take the margin. Sizing does not reach that, and the
placement of these registers was not changed, so the margin stays thin.

Run r50: record run
-------------------

Run r50 ran on commit 3963038 in the working checkout, by one command: ``make signoff SIGNOFF_FLAGS=--record``. The flow
stages up to the routed layout were those of run r47, since their inputs were unchanged, and the ECO stage was redone at 8
threads, giving the final DEF of run r49 (md5 c9b7a2dc11f5dbe1a83c4219373bce1c). The run took 104 minutes by ``time``.

.. code-block:: text

   own check floorplan-report: PASS
   own check clock-report: PASS
   own check unit: PASS
   own check netlist-checks: PASS
   own check views: PASS
   own check route-check: PASS
   own check gate-check: PASS
   own check pin-check: PASS
   PASS  slack        42 of 42 items passed, 1024 s
   PASS  lvs          10 of 10 items passed, 2282 s
   PASS  mutants      2 of 2 items passed, 5159 s
   PASS  drc          3 of 3 items passed, 6180 s
   SIGNOFF PASS barbel_pae: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff (main): SIGNOFF PASS and every own check passes

The gate check now takes release 1.1's sources with the mends ported onto them as its reference
(``tests/gates/reference_mends.patch``), and gives "runs: 7 passed, 0 failed" and "gates: 129 passed, 0 failed".

.. list-table::
   :header-rows: 1

   * - Figure
     - Run r47
     - Run r50
   * - worst setup (``func``, slow)
     - +0.003 ns, ``stored_word[27]``
     - +0.018 ns, ``u_code_memory.rdata_q[62]``
   * - worst hold (``shift``, fast)
     - +0.066 ns, ``adc_data[52]``
     - +0.066 ns, ``adc_data[52]``
   * - ``clk_core`` insertion and skew, slow
     - 2.726 ns, 0.434 ns
     - 2.724 ns, 0.432 ns
   * - ``clk_core`` insertion and skew, fast
     - 1.179 ns, 0.191 ns
     - 1.178 ns, 0.190 ns
   * - power of the workload run, typical
     - 112.46 mW
     - 112.44 mW
   * - IR drop, VDD and VSS
     - 0.27%, 0.11%
     - 0.27%, 0.11%
   * - decap cells
     - 67,242 ``sg13g2_decap_8``, 18,008 ``sg13g2_decap_4``, 2.71 nF
     - 67,230 and 18,012, 2.71 nF
   * - DRC, all 862 rules of the decks
     - no marker
     - no marker
   * - coverage, own bench alone
     - 98.5% lines, 97.1% branches
     - 98.5% lines, 97.1% branches
   * - mutants
     - 30 of 30, control 20 of 20 (19 of 20 by the own bench alone)
     - the same

Commits after 3963038 add the bench's measurement option of run r48 and change documents. On commit 5001dc4 sign-off's
``lock``, ``design``, ``bench``, ``coverage`` and ``mutants`` were run again with ``--only`` (run r51, 12 minutes) and
passed, with the same coverage and mutant figures, and ``gatesim`` on run r50's layout passed 24 of 24 (24 minutes). A local CI run of commit 5001dc4 (``.ci/run`` at 4 threads on a fresh
clone with an empty build folder and an empty home) passed in 22 minutes and gave the same final DEF (md5
c9b7a2dc11f5dbe1a83c4219373bce1c), with the ECO netlist proved equivalent to the RTL. Not run on this layout:
``make metal-trial``.
