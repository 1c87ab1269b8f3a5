Run r48: first DAC word of following starts
===========================================

The specification (Aggressor timing) lets the first ``dac_valid`` of an ``AGG_START`` rise after s+23 only in follow mode,
where a loop update in the wait moves the start out of the words being fetched. It was suspected that a start that follows
a steady rate near the clamp could also cross into the next word while competing requests slow the reader's first fetch.
Run ``agg_start`` with ``+follow_starts=N`` makes about N following starts in each of seven conditions. Each start is
checked as in the default run, and each condition prints a histogram of the first word's edge and its latest start.

.. list-table::
   :header-rows: 1

   * - Condition
     - Loop
     - Beside the starts
   * - ``a_clamps``
     - ``TINT`` 8, DSHIFT 4, K1 32 or 41, random input, so TR jumps between 0 and 2^33 - 1
     - nothing
   * - ``b_small_steps``
     - ``TINT`` 64 to 124 in steps of 4, DSHIFT 12, K1 8, K2 4, random input
     - nothing
   * - ``b_track_start``
     - start rate 0x1_2345_6789, zero input, ``TRACK_START`` and ``AGG_START`` in one command with ``TINT`` 64 to 124,
       and starts before that command
     - nothing
   * - ``c_steady``
     - TR at 2^33 - 1, or up to 2^28 below it, zero input, ``TINT`` 16380, so no update comes
     - nothing
   * - ``c_acquisition``
     - as ``c_steady``
     - acquisition on victim memory 0 (``ACQ_WINDOWS`` 0), which tracking also reads
   * - ``c_reads``
     - as ``c_steady``
     - AXI reads of aggressor memory 0, one presented with the command's write and more until s+31 to s+62
   * - ``c_acquisition_reads``
     - as ``c_steady``
     - both

Results
-------

``make bench-lanes LANES=48 BENCH_TEST=agg_start BENCH_ARGS=+follow_starts=1000`` on commit bb62c55 checked 7,154 starts
in 740,535 core cycles (33 s) and ended ``bench-lanes: agg_start at LANES 48: PASS``. No start had a wrong sample, and
no start came after s+23 without an AR change in the wait.

.. list-table::
   :header-rows: 1

   * - Condition
     - Starts
     - AR changed in the wait
     - Latest with AR held
     - Latest
     - After s+23
   * - ``a_clamps``
     - 1,008
     - 698
     - s+19
     - s+28
     - 61, each after an AR change
   * - ``b_small_steps``
     - 1,008
     - 120
     - s+17
     - s+17
     - 0
   * - ``b_track_start``
     - 1,019
     - 0
     - s+23
     - s+23
     - 0
   * - ``c_steady``
     - 1,000
     - 0
     - s+19
     - s+19
     - 0
   * - ``c_acquisition``
     - 1,000
     - 0
     - s+19
     - s+19
     - 0
   * - ``c_reads``
     - 1,000
     - 0
     - s+19
     - s+19
     - 0
   * - ``c_acquisition_reads``
     - 1,000
     - 0
     - s+19
     - s+19
     - 0

The histograms, with the starts after an AR change in the second column:

.. code-block:: text

   a_clamps s+12:    6,    4    s+15:  233,  146    s+16:    2,    2    s+17:  507,  293    s+18:    2,    2
            s+19:   71,   64    s+20:   47,   47    s+21:   10,   10    s+22:   67,   67    s+23:    2,    2
            s+24:   45,   45    s+26:   13,   13    s+28:    3,    3
   b_small_steps s+12:    7,    0    s+15:  295,   31    s+17:  706,   89
   b_track_start s+12:    1,    0    s+15:   84,    0    s+16:    2,    0    s+17:  267,    0    s+21:  160,    0
                 s+23:  505,    0
   c_steady s+12:    2,    0    s+14:    2,    0    s+15:   67,    0    s+17:  871,    0    s+19:   58,    0
   c_acquisition s+12:    4,    0    s+13:    1,    0    s+15:   80,    0    s+17:  864,    0    s+19:   51,    0
   c_reads s+12:    1,    0    s+15:   69,    0    s+17:  873,    0    s+19:   57,    0
   c_acquisition_reads s+12:    4,    0    s+15:   73,    0    s+17:  867,    0    s+19:   56,    0

The latest starts:

.. code-block:: text

   worst a_clamps: s=34003, first word s+28, AR changed in the wait, 0 samples wrong, A(0) 3212028bf90c (word 064,
     chip 9), AR 0001ffefffff, clamps, round 13, start 11 at 3b98
   worst a_clamps with AR held: s=36937, first word s+19, AR held in the wait, 0 samples wrong, A(0) 76d503c8f4f8
     (word 0ed, chip 42), AR 0001ffefffff, clamps, round 15, start 13 at b170
   worst c_steady: s=375425, first word s+19, AR held in the wait, 0 samples wrong, A(0) 1d50fffff4cc (word 03a,
     chip 40), AR 0001ffefffff, steady rate 0001ffffffff, round 2, start 7 at 736a
   worst c_reads: s=549209, first word s+19, AR held in the wait, 0 samples wrong, A(0) c5d2ffffeeb4 (word 18b,
     chip 41), AR 0001ffefffff, steady rate 0001ffffffff, round 0, start 12 at 87bb, AXI read addresses taken at s-5
     s+17 s+31 s+45

At a steady rate near the clamp the phase crosses a word in 16 cycles, and the start waits for the next word where its
first sample lies in the second half of a word (chip 40 to 43 in the latest starts). That gives s+19 at most, four cycles
inside the bound.

Competing requests
------------------

The aggressor reader shares the SRAMs of the two aggressor memories with AXI alone, because acquisition and tracking
read the victim memories through their own arbiters. ``CTRL.acq_code`` selects a victim memory only, so acquisition can't read the
aggressor's memory, and the conditions with acquisition are a control. An AXI access takes a slot from the aggressor
reader only after waiting two cycles, and the reader never asks in two cycles in a row, since it holds its request back in
the cycle after a grant. An AXI access therefore waits at most one cycle and never delays the reader, so the reader's first
fetch keeps its uncontested 8 cycles (6 for one word).

A probe outside the repository, which reads the code memory's arbiter (the bench itself must not reach inside the
design), counted over the 2,000 starts with reads: the read presented with the command reaches the code memory at s+4,
the reader asks at s+5 and s+7, and the later reads reach it at s+18 or later. Aggressor and AXI requests met in 335
cycles, the 327 of them within 64 cycles of a start all at s+18 or later, and the aggressor was granted in each.

Checks seen to fail
-------------------

Each fault was made in a copy of ``rtl/`` and run with ``+follow_starts=300``.

.. list-table::
   :header-rows: 1

   * - Fault
     - First failing line of a steady round
   * - release only on both words held (``early`` tied to 0 in ``aggressor_gen``)
     - "steady rate 0001ffffffff, round 0, start 2 at 7e98: dac_valid first high at s+24, outside s+12 to s+23", 84 such
       starts in the four steady conditions
   * - release on the word of sample 0 alone wherever it lies (``early`` tied to 1)
     - "steady rate 0001ffffffff, round 14, start 13 at 9746: first word at s+12, DAC word 0 sample 1 (m=1) carries the
       inverse of chip 0b80 (word 02e bit 0 of memory 2), 3 samples differ in all"
   * - the tracking NCO loads ``ACQ_RATE`` - 1 at ``TRACK_START`` (``code_tracking``)
     - "steady rate 0001ffffffff, round 0: TRACK_RATE 0001fffffffe after zero input, start rate 0001ffffffff"
   * - AXI reads of a code memory answered from the other memory of its pair (``code_memory``)
     - "read of a8b0 beside a following start gives a106d0fd answered 00, expected 7cca5c51"

The first attempt read ``TRACK_RATE`` 112 + ``TINT`` cycles after the input turned to zero. At ``TINT`` 112 the update of
the first integration of zero input alone had not landed, and the fit failed ("TINT 112, round 12: 0 integration grids
give TRACK_RATE 000100011b50", 256 above the fitted loop's rate). The read now waits 104 + 2 ``TINT`` cycles, which is 120
at ``TINT`` 8 as before.

Also run and not run
--------------------

Sign-off's Verilator build of the bench, made with its command line outside sign-off, passes the twelve runs of
``design.json`` (``agg_start`` in 0.8 s, the default run's lines unchanged) and ``+follow_starts=1000`` in 13 s, with
every start and histogram line equal to the simulator's. The measurement is not among sign-off's runs, which are twelve
at most and 40 s in all, so CI does not run it. Not run: sign-off itself, other seeds, other ``LANES``, aggressor memory 1,
and AXI writes to the aggressor memory while it runs, whose chips the interface document leaves open until the refetch.

Left open: ``TRACK_START`` with ``AGG_START`` in one command gives s+23 in 505 of 1,019 starts, at the bound with no
margin. The random starts rarely leave the next word stale: with ``early`` tied to 1 only 1 of 1,200 steady starts and 2 of
308 clamps starts had wrong samples, and the default run's directed starts beside stale words fail 4 times.
