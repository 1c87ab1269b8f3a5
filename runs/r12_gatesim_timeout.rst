Run r12: release 1.0 sign-off on a second host, and the saturation run that timed out
======================================================================================

Run r12 was ``make signoff`` from a fresh clone of commit 12c1b28 (release 1.0 sources, later documents) with an empty build
folder, on a second host of the same kind with nothing else running. Its logs were not kept in this repository; the figures
below are the ones that the run printed.

What it gave
------------

- The flow rebuilt the same layout, and every own check passed.
- Sign-off ended with ``SIGNOFF FAIL barbel_pae (not signed off): 29 passed; failed: gatesim``, with
  ``fail final/test=saturate: fails from seed2: no verdict after 20 minutes``.
- The same run, started alone from its ``.cmd`` file, printed ``BENCH PASS`` after 2,507 s of wall time. Seed 1 of it took
  2,274 s inside the sign-off run.
- Every other figure equalled r11's: setup +0.045133 ns, hold +0.090594 ns, 148.85 mW, 112,894 cells.

Release 1.0's verdict therefore depended on the host's speed. In r11 the four gate-level saturation runs on the routed netlist took
1,444 to 1,465 s each by Verilator's own wall-time line (8 sign-off jobs) and passed. r12's host took 2,274 s for seed 1, 1.57 times
as long, and one run gave no verdict within the 20 minutes that sign-off allowed at ``patience = 2``. The release record said that
the verdict repeats from a fresh clone; that held for r11's host and is not a property of the design.

Cause
-----

The main bench's run ``saturate`` took 2,329,897 core cycles. It ran three windows of 43 dwells (``LANES`` 48):

- window 1: ``SEG`` 16,660, ``COH`` 2 (lane, store coherent and energy clamps), 43 x 33,349 = 1,434,007 cycles;
- window 2: ``SEG`` 128, ``COH`` 1, ``NCOH`` 2 (non-coherent clamp);
- window 3: ``SEG`` 16,660 at rate 0 (every lane clips both ways), 43 x 16,689 = 717,627 cycles.

The specification's Saturation bounds set the floor. At ``CARRIER_FREQ`` 0 the bench's victim samples (+-127, -+127) rotate to
+-126, so a lane adds 504 a cycle and a coherent sum clips in its 16,645th cycle. A lane clamp needs one segment that long, and a
store coherent clamp needs ``SEG * COH`` that long; a window always has 43 dwells. No setting reaches a lane clamp in fewer than
43 x 16,645 cycles, so the run was split instead of shortened below that.

Fix
---

``saturate`` and the new ``saturate_lane`` (tb/barbel_pae_tb_runs.svh, design.json) share the old run's checks:

- ``saturate``: window 1 at ``SEG`` 8,400 and ``COH`` 2. A lane dump is 4,233,600, half of full scale, so no lane clips, and the
  store sum of 16,800 cycles clips 155 cycles past the bound. It checks the store coherent and energy clamps, the victim word at full
  scale, and, new, that no lane clipped, so the store clamp is seen on its own. Window 2 is unchanged.
- ``saturate_lane``: one window at rate 0 and ``SEG`` 16,800, 155 cycles past the bound (the old 16,660 was 15 past). It checks the
  lane and energy clamps, every lane clipping both ways on I and Q, and all 2,048 hypotheses over the threshold.
- Each run has its own watchdog: 1,060,000 and 967,000 cycles, 25% and 23% above the runs.

Each check of the two runs was seen to fail on a bad setting (a scratch copy that takes ``SEG`` from a plusarg): ``SEG`` 16,800 in
``saturate`` ("the store window clips 312 lane cycles"), ``SEG`` 8,000 ("does not saturate the store coherent sum and the energy",
"model victim word is not at full scale"), ``SEG`` 16,000 in ``saturate_lane`` ("does not saturate the lane and the energy",
"48 lanes do not clip both ways"), and the two watchdogs.

Model clamp notes (lane, store coherent, energy, non-coherent) from the bench's log, on the RTL:

.. list-table::
   :header-rows: 1

   * - Run and window
     - Lane
     - Store coherent
     - Energy
     - Non-coherent
     - Over threshold
   * - before, ``saturate`` window 1
     - 32
     - 6
     - 3
     - 0
     - 3
   * - before, ``saturate`` window 2
     - 0
     - 0
     - 2
     - 1
     - 3
   * - before, ``saturate`` window 3
     - 33,024
     - 0
     - 2,048
     - 0
     - 2,048
   * - after, ``saturate`` window 1
     - 0
     - 2
     - 3
     - 0
     - 3
   * - after, ``saturate`` window 2
     - 0
     - 0
     - 2
     - 1
     - 3
   * - after, ``saturate_lane``
     - 321,984
     - 0
     - 2,048
     - 0
     - 2,048

The lane figure counts clipped lane cycles: about 157 a hypothesis at ``SEG`` 16,800 against about 16 at 16,660.

Coverage (``signoff run signoff/barbel_pae.toml --only design,bench,coverage``, both benches; the own bench alone in brackets):
lines 99.344% (98.3%) before and 99.523% (98.6%) after, branches 97.775% (96.7%) before and 97.887% (97.0%) after. No point became
uncovered; the store's tie-break between equal energies is now covered. The "after" figures include the main bench's new cases for
mutants 19, 97, 102 and 108, which landed with this change.

Measured times and the time-out
-------------------------------

``signoff run signoff/barbel_pae.toml --only design,gatesim -j 8`` on the release 1.0 layout (r10's build) with the split runs,
while the functional ECO was being developed beside it (load average about 3.7 on 15 cores). Verilator's wall time of each run on the
routed netlist:

.. list-table::
   :header-rows: 1

   * - Run
     - Core cycles
     - Routed netlist, four starts (s)
   * - ``saturate``
     - 850,921
     - 454 to 457
   * - ``saturate_lane``
     - 788,841
     - 422 to 423
   * - ``workload`` (next longest)
     - 125,781
     - 68 to 69

The gate-level group passed (16 of 16 items, 743 s). ``patience`` is now 3 (signoff/barbel_pae.toml), which gives each run 1,800 s:
the slowest run uses a quarter of it here, and about two fifths on a host 1.6 times slower, such as r12's. The settings and the
measured times stand beside ``patience`` in the configuration.

Not done: a whole sign-off of release 1.0 with the split runs. The gate-level group above is the part that r12 failed; the rest of
r12 equalled r11.
