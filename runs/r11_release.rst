r11: release run of release 1.0
===============================

Run r11 is the release run of commit 6ad884a (release 1.0). It was made in a fresh clone of the repository with an empty
build folder, by one command: ``make signoff SIGNOFF_FLAGS=--release``. That rebuilt synthesis, the flow to the GDS and the ECO,
ran ``signoff run signoff/barbel_pae.toml --out build/flow/signoff -j 8 --release`` in the background, and ran the project's
own checks beside it. The sign-off command and ``make signoff`` were thus one run, not two in a row: a release run of the
sign-off command is a whole run (its bars, the release faults and the record included), and a second whole run would not
have ended within the working session. The final DEF is identical to those of runs r09 and r10.

The verdict held on this run's host. On a slower host (run r12, ``r12_gatesim_timeout.rst``) the same command failed ``gatesim``,
because the saturation run on the routed netlist needed 1,444 to 1,465 s here and more than its 20-minute time-out there; the
gate-level figures below are this host's.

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
   PASS  size         2 of 2 items passed, 28 s
   PASS  bench        10 of 10 items passed, 48 s
   PASS  placement    3 of 3 items passed, 70 s
   PASS  structure    7 of 7 items passed, 83 s
   PASS  grid         7 of 7 items passed, 123 s
   PASS  antenna      1 of 1 items passed, 132 s
   PASS  macros       7 of 7 items passed, 162 s
   PASS  crossings    2 of 2 items passed, 190 s
   PASS  coverage     3 of 3 items passed, 238 s
   PASS  equiv        6 of 6 items passed, 243 s
   PASS  parasitics   3 of 3 items passed, 309 s
   PASS  electrical   19 of 19 items passed, 315 s
   PASS  slack        42 of 42 items passed, 322 s
   PASS  corners      12 of 12 items passed, 322 s
   PASS  exceptions   3 of 3 items passed, 566 s
   PASS  constrained  19 of 19 items passed, 568 s
   PASS  clocks       16 of 16 items passed, 568 s
   PASS  sdc          21 of 21 items passed, 569 s
   PASS  lvs          10 of 10 items passed, 1447 s
   PASS  drc          3 of 3 items passed, 1630 s
   PASS  routing      6 of 6 items passed, 1707 s
   PASS  rtl          7 of 7 items passed, 1898 s
   PASS  power        4 of 4 items passed, 1926 s
   PASS  mutants      2 of 2 items passed, 2239 s
   PASS  ir           2 of 2 items passed, 2322 s
   PASS  gatesim      12 of 12 items passed, 2851 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 508 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS barbel_pae: 31 passed; not applicable: frozen, rebuilt, levels
   make signoff: SIGNOFF PASS and every own check passes

At a release the sign-off command counts the design's own bench alone, without the control bench. There it found:

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (both benches)
     - r11 (own bench alone)
   * - lines and branches covered
     - 99.3%, 97.8%
     - 98.3%, 96.7%
   * - mutants caught, all draw (bar 85%)
     - 29 of 30 (96.7%), survivor 19
     - 29 of 30 (96.7%), survivor 19
   * - mutants caught, control draw (bar 70%)
     - 20 of 20 (100%)
     - 17 of 20 (85%), survivors 97 (a write to ``LOCK_THRESHOLD`` lost), 102 (the aggressor reader always asks,
       caught by the control bench's ``refill`` run) and 108 (``acq_abort`` inverted in the store's threshold)
   * - release faults (``floorplan_routing_layer``, ``clock_skew_limit``)
     - not run
     - both caught: exit 2 with 'FAIL  layers' and 'FAIL clk_core skew'
   * - record against ``runs/signoff.csv``
     - written
     - 21 items within 2%

Mutants 19, 97, 102 and 108 survived in r11 because the release counts the own bench alone. With the control bench counted,
sign-off's mutants check in a local run of ``.ci/run`` at commit 8563b48 caught all four: 19 by ``urgent``, 97 by ``reset_core``,
102 by ``refill`` and 108 by ``collide``.

Main figures (sign-off report of r11): setup slack +0.045 ns (``func``, slow), hold slack +0.091 ns (``func`` and ``shift``, fast),
power 148.9 mW on the workload, static drop 0.15% (1.74 mV), 0 router violations, 0 DRC markers, LVS clean, 112,894 synthesized cells.
Clock figures of the own clock check: ``clk_core`` 2.271 to 2.722 ns, skew 0.451 ns at the slow corner, 0.952 to 1.171 ns and 0.219 ns
at the fast corner, crossings within 0.197 ns.
