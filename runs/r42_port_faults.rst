Run r42: four faults of release 2.1 at the ports, and their tests
=================================================================

Release 2.1 was driven at its ports against the interface document and the specification, at 48 and 160 lanes, and four
faults were found in its RTL. Each is now mended, and each has a run of the main bench that fails on release 2.1's RTL and
passes on the mended RTL.

.. list-table::
   :header-rows: 1

   * - Fault
     - Cause
     - Mend
     - Run
   * - ``AGG_START`` sends chips of the wrong code word (the word two below, or the other memory's) and a start with
       ``TRACK_START`` in its command comes at s+24
     - the first word was released on a hit that covers only the word of sample 0, or that belongs to the NCO phase of
       an earlier cycle, and the reader gives the chips of a slot whatever its tag says; the follow registers mixed
       settings and tracked phases from before the capture, so the reader fetched words that the start never used
     - release only on the words of the phase released (two hit flags in the aggressor reader), no fetch for stray start
       phases, the lead's step taken from the tracking rate across a tracking load (``aggressor_gen``, ``code_reader``)
     - ``agg_start``
   * - after ``ACQ_START`` with a new ``CARRIER_FREQ``, samples 1 to 3 of ADC word S-1 turn with the new frequency
     - ``CARRIER_FREQ`` was taken one edge before the carrier phase was cleared
     - both on the same edge (``sample_frontend``)
     - ``track_restart``
   * - a lock change within one ``clk_quarter`` cycle of another is dropped and counted in ``EVT_OVERFLOW``
     - the event port held one event of each kind between ``clk_quarter`` edges
     - a second tracking slot, the most that the units can raise (``event_port``)
     - ``track_restart``
   * - a legal AXI write to the victim code word that the acquisition reader holds stops the simulation on an assertion
     - the assertion claimed that the reader's hit is never low while the lanes need it, but a write clears the word
       until the refetch
     - the assertion allows the 12 cycles of a refetch after such a write (``acq_control``)
     - ``code_write``

On release 2.1's RTL (main at ac19405), in the simulator and in sign-off's Verilator build, the three runs end as follows
(first lines of each):

.. code-block:: text

   agg_start: BENCH FAIL (19 errors)
     stopped in word 042, start at 21fb: first word at s+12, DAC word 1 sample 2 (m=6) carries the inverse of chip 1100
       (word 044 bit 0 of memory 2), 2 samples differ in all
     stopped in word 036 of memory 2 after 1 words, start on memory 3 at 1B7C: first word at s+12, DAC word 1 sample 1
       (m=5) carries the inverse of chip 0dc0 (word 037 bit 0 of memory 3), 3 samples differ in all
     first start after rst_n at 00fb, stopped in word 0: first word at s+12, DAC word 1 sample 2 (m=6) carries the
       inverse of chip 0080 (word 002 bit 0 of memory 2), 2 samples differ in all
     follow with K1 32, start 9 at b836: first word at s+17, DAC word 0 sample 0 (m=0) carries the inverse of chip 66e4
       (word 19b bit 36 of memory 2), 20 samples differ in all
     TRACK_START with AGG_START 2, h=1742 at 250d: dac_valid first high at s+24, outside s+12 to s+23
   track_restart: BENCH FAIL (11 errors)
     new CARRIER_FREQ 0: TRACK_RATE 000100011a85 after ACQ_START (S=30323, ...), the model gives 000100011ac9
     TRACK_STOP 38 cycles after TRACK_START: event words give lock 1 for a clear at s+46 ...
     EVT_OVERFLOW from 0 to 1 with the queue never full
   code_write:
     %Error: acq_control.sv:348: Assertion failed in barbel_pae_tb.dut.u_acq_control
     (the simulator goes on and exits 1 after 143 assertion failures at 48 lanes and 50 at 160, results and store exact)

Every other run of the main bench passes on both RTLs. On the mended RTL, sign-off's bench check
(``signoff run signoff/barbel_pae.toml --only lock,design,bench -j 4`` on the working tree committed as 1ad7dcf) gave
``PASS bench 16 of 16 items passed, 80 s``, with a code-loop latency of 14 cycles. ``make bench-lanes LANES=160 BENCH_TEST=code_write``
runs the case in the simulator at 160 lanes, on a copy of the sources with the top's default changed, and ends
``bench-lanes: code_write at LANES 160: PASS``. The other new runs were not run at 160 lanes through that target.

Each run needs its own mend: ``code_write`` fails with the aggressor mend alone, ``track_restart`` fails with either of its
two mends alone, and ``agg_start`` fails without the aggressor mend.

Left open or weak:

- A following start whose wait meets a loop update that moves its phase out of the words being fetched waits for the new
  words, so ``dac_valid`` can rise after s+23 (specification, Aggressor timing). On the loop of ``agg_start`` (``TINT`` 8,
  K1 32 or 41, TR jumping between 0 and 2^33-1 at each update) three starts came at s+24, and in directed runs of 120
  such starts 8 to 10 came after s+23, at most s+28. The run allows a first word after s+23 only when the model's AR
  changes during the wait, and checks every sample of those starts. No upper bound is stated or checked for them.
- A start in the command of ``TRACK_START``, or up to three cycles after it, now comes at s+16 where the reader holds
  the words (s+12 in release 2.1, which took the old loop's phase), and at most s+23.
- At the rate clamp, an AXI write that cancels the next word's fetch while the samples cross the word before it could let
  a sample reach that word before the refetch. The interface document allows the old or the new word there; no run
  drives it.
- The assertion's window of 12 cycles after a write is the refill bound of the specification. The longest miss seen was
  6 cycles.
