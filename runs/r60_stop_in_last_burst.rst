Runs r60 and r61: a stop in the last burst of a window
======================================================

Run r60, the main bench's ``acquire`` with the stop
---------------------------------------------------

The store takes ``ESHIFT`` and ``THRESHOLD`` with every ``acq_abort``, and the specification (Acquisition timing) has a
segment's energies use the ``ESHIFT`` held at its tag and a search the ``THRESHOLD`` held at its ``window_done``. While a
window runs the held values change at no edge, so no run of the benches could tell the ``ESHIFT`` of the tag from the one
that the store holds when each chain word arrives: the store could take ``ESHIFT`` on the chain words of a burst instead of
its tag (``rtl/partial_sum_store.sv``, line 119, ``if (tag_valid)`` made ``if (!(tag_valid))``) and pass every test.

The two can differ only where an ``acq_abort`` falls between a tag and the words of its burst. A stop or a restart whose
pulse is in cycle x removes the tags from cycle x+1 on, so the words of a window's burst reach the store only in two
cases. In the first, the stop cuts the window short: the words go into the half being written, which no read and no
search sees until a later window has written all of it, since every window writes each of the 512 addresses of that half
before the swap (``DWELLS`` dwells of ``LANES/4`` words, at least 512 in all), and the first segment of each hypothesis
writes without reading. No output can show that case; this is read from ``rtl/acq_control.sv`` and
``rtl/partial_sum_store.sv``, not run. In the second, the stop or restart falls after a window's ``window_done`` and before
its last burst is written. The window is then finished, swapped and searched, and its last burst is seen in the results
and in every store read.

Commit 334422d adds the second case to the main bench's run ``acquire``. The run already writes ``THRESHOLD`` (0xFFFF) and
``ESHIFT`` (10, against 14 at ``ACQ_START``) while its one window runs. It now aims an ``ACQ_STOP`` at cycle A+12, where A
is the window's last ADC cycle: the last tag is in cycle A+4, the ``window_done`` in A+5, and word j of each chain of the
last burst in A+6+2j. It times the command by the latency of a register write just before it, and fails unless the pulse
lands in cycles A+5 to A+20. The results and all 2,048 store words are then held to the model with the values of
``ACQ_START``, as before.

Each run below is ``make bench-lanes BENCH_TEST=acquire`` (the simulator, one thread, seed 1).

.. list-table::
   :header-rows: 1

   * - Sources
     - LANES
     - Result
   * - commit 334422d
     - 128
     - BENCH PASS; pulse 8 cycles after the last ``window_done``; peak energy 25,696 at h=2047, 5 over the threshold; 2,048
       store words, 0 differ
   * - commit 334422d
     - 48
     - BENCH PASS; pulse 7 cycles after the last ``window_done``; peak energy 21,329 at h=2047, 5 over the threshold; 2,048
       store words, 0 differ
   * - commit 334422d with line 119 of ``rtl/partial_sum_store.sv`` made ``if (!(tag_valid))`` (a scratch copy under
       ``build/``, not committed)
     - 48 (the design's)
     - BENCH FAIL, 15 errors: ``PEAK_ENERGY 65535, model 21329``, ``OVER_COUNT 8, model 5``, and 24 store words of the last
       dwell differ (from h=2024 on), their N larger and their CI and CQ equal
   * - the same faulty copy
     - 128
     - BENCH FAIL, 18 errors: ``PEAK_ENERGY 65535, model 25696``, ``PEAK_HYP 2020, model 2047``, ``OVER_COUNT 37, model 5``,
       and 116 store words of dwell 15 differ (from h=1932, lane 12, on), their N larger and their CI and CQ equal
   * - the bench of commit 334422d's parent on that faulty copy
     - 48 and 128
     - BENCH PASS at both

On commit 334422d, ``signoff run signoff/barbel_pae.toml --only lock,design,bench,coverage,mutants`` took 17 minutes at 8
jobs and passed all five groups: bench 16 of 16, coverage 98.5% lines and 97.1% branches by the own bench alone, mutants
30 of 30 and 20 of 20 (the control draw 95% by the own bench alone), the same figures as run r58. ``make gate-check``
gave "runs: 17 passed, 0 failed" and "gates: 131 passed, 0 failed"; its run ``main_acquire`` has outputs equal to the
sources before gating at 24 checkpoints, so release 1.1's store, with the mends, keeps the tag's ``ESHIFT`` through the
stop as well.

Run r61, sign-off of main
-------------------------

``make signoff`` on commit 334422d, from an empty build folder, took 165 minutes (sign-off's DRC of the extra rules alone
took over two hours), with a local ``.ci/run`` of the same commit beside it for the first 29. The flow rebuilt r56's
layout: final DEF md5 a68d1ecbf3e8ef35c325dff68148fb81. It ended ``SIGNOFF PASS barbel_pae: 30 passed; not applicable:
frozen, rebuilt, levels, faults``, its record check holding 21 of 21 figures equal to ``runs/signoff.csv``, and ``make
signoff (main): SIGNOFF PASS and every own check passes``. Its figures are those of run r57: setup +0.079 ns, hold
+0.047 ns, power 115.41 mW, coverage 98.5% lines and 97.1% branches, mutants 30 of 30 and 20 of 20.

The local CI (a fresh clone, an empty build folder, the script's own empty home, ``NUM_CORES=4``) passed in 29 minutes: sign-off's
``design``, ``bench``, ``coverage`` and ``mutants`` (``lock`` not applicable, as on any machine without the locked
limits beside the checkout), the unit benches, the floorplan check, the early sign-off, the route check and the
equivalence of the ECO's final netlist ("Verdict: EQUIVALENT"), with the same final DEF md5.
