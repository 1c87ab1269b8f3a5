Run r55: following starts through loop updates, before and after the four-slot aggressor reader
===============================================================================================

Fault
-----

While a following ``AGG_START`` waits, the NCO is reloaded every cycle with B + L, B the tracked phase plus
``AGG_CODE_PHASE`` * 2^32 and L twelve steps of the tracked phase, so a loop update moves the start phase by twelve times
the change of the step, up to 48 chips. The two-slot reader fetched only the words of the indices it was given, and the
start was released only on the words of its own phase. An update late in the wait that moved the phase into a word the
reader did not hold cost a new fetch of 6 to 8 cycles, and the first word came after s+23. The bench's
``check_agg_words`` excused such a start where AR changed during the wait, and the specification allowed it with no bound.

One start of the kind, traced in the RTL on commit 3d5c138 (``TINT`` 8, ``LOOP_SHAPE`` 0x2104, ``AGG_CODE_PHASE`` 0xDBA4):
from s+3 the NCO holds word 0x1A3, offset 8, with a lead of 47 chips; the hit flag of 0x1A3 rises at s+10, when the phase
also needs 0x1A4; an update at s+10 sets TR to 0, the lead falls to 0, and from s+12 the phase needs 0x1A2, which is
fetched again; the start is released at s+19 and ``dac_valid`` rises at s+24. Every sample had the chips of the formula.

Bench, before the mend
----------------------

Commit 2aca0fe removes the excuse from ``check_agg_words``, so every start of ``agg_start`` must give its first word at s+12
to s+23. Commit 3bf7024 adds condition ``d_tracked_code``: victim memory 0 takes the aggressor's code, the ADC carries it
with noise at the tracked hypothesis beside acquisition at ``ACQ_RATE`` 2^32, ``TINT`` 8, ``LOOP_SHAPE`` 0x2104, and 120
following starts, three in four at ``AGG_CODE_PHASE`` 0xDBA4. The round fails if fewer than 60 of its starts see AR
change in the wait (79 did on 3d5c138; with ``TINT`` 1024 in a scratch copy, 2 did, and the round failed on the floor).

On the RTL of 3d5c138, ``make bench-lanes LANES=48 BENCH_TEST=agg_start`` ended ``BENCH FAIL (6 errors)``::

  error at c=11627: follow with K1 32, start 2 at 7940: dac_valid first high at s+24, outside s+12 to s+23
  error at c=11627: follow with K1 32, start 7 at 364f: dac_valid first high at s+24, outside s+12 to s+23
  error at c=11627: follow with K1 32, start 9 at b836: dac_valid first high at s+24, outside s+12 to s+23
  error at c=39701: tracked code, start 7 at ef8b: dac_valid first high at s+26, outside s+12 to s+23
  error at c=39701: tracked code, start 25 at dba4: dac_valid first high at s+24, outside s+12 to s+23
  error at c=39701: tracked code, start 114 at dba4: dac_valid first high at s+24, outside s+12 to s+23

With ``BENCH_ARGS=+follow_starts=1000`` it gave 70 errors: 3 from the default rounds, 61 from ``a_clamps`` (45 at s+24, 13
at s+26, 3 at s+28, as in run r48) and 6 from ``d_tracked_code``. Sign-off's ``bench`` check on that tree failed
``agg_start`` alone (15 of 16 runs passed).

Mend
----

Commit 4f6c21a. L lies in [0, 48) chips, since every rate lies in [0, 2^33), so the phase of a following start lies in
word W of B or in W+1 whatever the loop does, and its words are among W, W+1 and W+2. The aggressor's reader now has four
slots (word w in slot w mod 4), and while a following start waits it wants those three words, the words of the indices
first. W reaches the reader two registers behind ``phase_base``, in step with the indices formed from it. The aggressor
asks the reader whether it holds the word of the phase of cycle r and the next, and the reader answers from its slots in
that cycle, where the two-slot reader's registered flags showed the words of the phase of cycle r-2. The victim readers
keep two slots and their function.

Bench, after the mend
---------------------

On commit 3bf7024, ``make bench-lanes LANES=48 BENCH_TEST=agg_start`` ended ``bench-lanes: agg_start at LANES 48: PASS``
(120 starts of ``d_tracked_code``, 76 of them through an AR change, the latest at s+18). With
``BENCH_ARGS=+follow_starts=1000`` it checked 7,274 starts in 765,225 core cycles (31 s) and passed, with no wrong sample
and no start after s+23.

.. list-table::
   :header-rows: 1

   * - Condition
     - Starts
     - AR changed in the wait
     - Latest, r48 (3d5c138's RTL)
     - Latest, r55
   * - ``a_clamps``
     - 1,008
     - 693
     - s+28
     - s+18 (147 starts)
   * - ``b_small_steps``
     - 1,008
     - 119
     - s+17
     - s+16
   * - ``b_track_start`` (``TRACK_START`` with ``AGG_START``)
     - 1,019
     - 0
     - s+23 (505 starts)
     - s+22 (484 starts)
   * - ``c_steady``
     - 1,000
     - 0
     - s+19
     - s+16
   * - ``c_acquisition``
     - 1,000
     - 0
     - s+19
     - s+16
   * - ``c_reads``
     - 1,000
     - 0
     - s+19
     - s+16
   * - ``c_acquisition_reads``
     - 1,000
     - 0
     - s+19
     - s+16
   * - ``d_tracked_code``
     - 120
     - 80
     - (not in r48)
     - s+18 (8 starts)

A refill now releases one cycle earlier than before, since the answer comes from the slots rather than from flags
registered after them. The ten short runs of the main bench at LANES 48 (the design's own value) passed on 4f6c21a.

Clock-gate bench
----------------

The aggressor section of ``tests/gates/reference_mends.patch`` also carries this mend onto release 1.1's sources, without
clock gates. ``make gate-check`` on 3bf7024: "runs: 17 passed, 0 failed", "gates: 131 passed, 0 failed" (the two new slot
gates among them), 1 min 45 s. On 4f6c21a with the patch of 3d5c138, whose aggressor section lacks the mend, as the
reference:
"runs: 10 passed, 7 failed" (``workload``, ``track``, ``aggressor``, ``main_agg_start``, ``main_workload``, ``main_track``
and ``main_aggressor`` differing from checkpoint 8 to 11), make exit 2.
