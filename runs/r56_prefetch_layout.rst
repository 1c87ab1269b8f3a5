Runs r56 to r59: layout and sign-off of the four-slot aggressor reader
=====================================================================

Run r56, layout
---------------

The mend of following starts (commit 4f6c21a, run r55) changes the RTL of the aggressor and its reader, so the block was
laid out again from synthesis with the committed flow, unchanged: ``make eco NUM_CORES=8`` took 7 min 11 s.

- Synthesis: 111,477 cells, 15,112 of them registers (110,567 for run r47). The aggressor's reader gains two slots of 64
  bits with their tags and clock gates, and a third word in its request.
- Global route: 5,200 tracks over capacity before repair, none after; detailed route and the ECO's own route: 0
  violations, 0 antenna violations.
- The ECO's own report: worst setup +0.06 ns and hold +0.10 ns against its margins.
- Sign-off ``--only timing`` on the layout: 8 groups pass, setup +0.079 ns, hold +0.047 ns, 66,038 timed endpoints.

Final DEF md5 a68d1ecbf3e8ef35c325dff68148fb81.

Run r57, record run
-------------------

``make signoff SIGNOFF_FLAGS=--record`` on commit d923dc1 took 127 minutes. It ended ``SIGNOFF PASS barbel_pae: 29 passed;
not applicable: frozen, rebuilt, levels, faults, record`` and ``make signoff (main): SIGNOFF PASS and every own check
passes``, with own checks ``floorplan-report``, ``clock-report``, ``unit``, ``netlist-checks``, ``views``, ``route-check``,
``gate-check`` and ``pin-check``. Sign-off wrote its figures into ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - r50 (two-slot reader)
     - r57
   * - worst setup (``func``, slow)
     - +0.018 ns, code SRAM read data to ``rdata_q[62]``
     - +0.079 ns, lane band 0 ``combination_stage[0][79]`` to ``dump[14]`` of a correlator lane
   * - worst hold (fast)
     - +0.066 ns, ``adc_data[52]`` in ``shift``
     - +0.047 ns, store ``write_data[37]`` to ``A_DIN[37]`` of a store SRAM, in both modes
   * - worst recovery (``func``, slow)
     - +1.638 ns
     - +0.433 ns, into ``u_aggressor_gen.dac_data[49]``
   * - ``clk_core`` insertion and skew, slow (own clock check)
     - 2.724 ns, 0.432 ns
     - 2.713 ns, 0.465 ns
   * - ``clk_core`` insertion and skew, fast
     - 1.178 ns, 0.190 ns
     - 1.188 ns, 0.236 ns
   * - crossings, worst skew
     - 0.174 ns
     - 0.201 ns (``clk_half`` to ``clk_core``, slow)
   * - cells (sign-off's synthesis count)
     - 110,555
     - 111,465
   * - power of the workload run, typical
     - 112.44 mW
     - 115.41 mW (clock 21.57 mW, leakage 0.092 mW)
   * - static IR drop
     - 0.27% VDD, 0.11% VSS
     - 0.23% VDD (2.81 mV), 0.15% VSS (1.84 mV)
   * - decap (``scripts/decap_report.py``)
     - 67,230 ``decap_8``, 18,012 ``decap_4``, 2.71 nF
     - 66,757 ``decap_8``, 17,844 ``decap_4``, 2.69 nF
   * - coverage, own bench alone
     - 98.5% lines, 97.1% branches
     - 98.5% lines, 97.1% branches (99.4% and 97.9% with the control and power benches)
   * - mutants
     - 30 of 30; control draw 95% by the own bench alone, 20 of 20 with the control bench
     - the same
   * - DRC, LVS
     - no marker with all 862 rules; LVS clean
     - no marker; LVS clean
   * - sign-off ``clock_latency_ns`` ('tool:' row)
     - 3.036 ns
     - 3.689 ns, the mean arrival of ``scan_clk`` at the port registers in ``shift`` at the slow corner

The power rose by 2.97 mW, 2.1 mW below the target of 117.5 mW. The power figures of the four-slot reader's slots and
the rest of the rise were not split by unit, so how much of it is the reader and how much the new placement and clock tree
is not known.

Run r58, the bench's stale-word set-up
--------------------------------------

After r57, commit ec86b08 changed only the code set-up of ``agg_start``'s stale-word starts: with four slots the slot of
word W+2 keeps word W-2 after the run up into W, so W+2 is now the inverse of W-2, not of W. In a scratch copy, a reader
whose grant leaves the old slot valid, and an aggressor that releases on the word of sample 0 alone, both failed
``agg_start`` at those starts ("DAC word 0 sample 2 (m=2) carries the inverse of chip 1100"), where the old set-up let the
starts beside word 105 pass. ``signoff run signoff/barbel_pae.toml --only lock,design,bench,coverage,mutants`` on commit ec86b08 took 18 minutes and
passed all five groups (bench 16 of 16, coverage 98.5% lines and 97.1% branches by the own bench alone, mutants 30 of 30
and 20 of 20, the control draw 95% by the own bench alone), and ``make gate-check`` gave "runs: 17 passed, 0 failed",
"gates: 131 passed, 0 failed".

Run r59, sign-off of main
-------------------------

``make signoff`` on commit 8d445ee, on r56's layout (the same final DEF), took 108 minutes, with a local ``.ci/run`` of the
same commit beside it for the first 28. It ended ``SIGNOFF PASS barbel_pae: 30 passed``, its record check holding the
figures equal to ``runs/signoff.csv``, and ``make signoff (main): SIGNOFF PASS and every own check passes``. The local CI
(a fresh clone, an empty build folder and home, ``NUM_CORES=4``) ran sign-off's ``lock``, ``design``, ``bench``,
``coverage`` and ``mutants`` and the flow through the ECO and its checks, and gave the final DEF md5
a68d1ecbf3e8ef35c325dff68148fb81 again.
