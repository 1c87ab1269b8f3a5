Run r52: AXI writes to the aggressor's next word at the rate clamp
==================================================================

At an aggressor rate of 2^33 - 1 the samples cross a 64-chip word in 16 core cycles, and the aggressor reader asks for the
next word w+1 as sample 0 enters word w. An AXI write to w+1 while that fetch is in flight cancels its fill, and the slot,
tagged with w+1 at the grant, keeps the data of w-1 (the same slot) until the refetch lands. Writes in close succession
could keep the refetch out until the samples reach w+1, which would then carry chips of w-1, where the interface document
(AXI transfer rules) allows the old or the new word only.

The probe is a run ``clamp_write`` added to the main bench by ``r52_clamp_write_probe.patch`` (against commit 6140883). It
reads the aggressor reader's slot, tag, grants and kills by hierarchical reference, so it is kept beside this record and
is not part of the bench. Aggressor memory 0 (code memory 2) holds word 0x0FF as the inverse of word 0x101, and the new data of 0x101 is
its old value XOR 0x5555_5555_5555_5555. Each trial starts the aggressor without follow at half-chip 2 ((w-2) 64 + x) for
x from 0 to 7, launches 1, 2, 3, 4 or 6 AXI writes to word 0x101 back to back, the first at an even cycle from 0 to 50 after
the start pulse, and classifies every DAC sample of word 0x101 as the old word's, the new word's, w-1's or none. Every other
sample is checked against the code. The runs used the simulator at LANES 48 and seed 1.

.. list-table::
   :header-rows: 1

   * - Rate
     - Trials
     - Samples neither old nor new
     - Least margin from the refetch to the first sample in w+1
   * - 2^33 - 1
     - 2,080
     - 0
     - 5 cycles
   * - 0x1_FF00_0000
     - 1,040
     - 0
     - 5 cycles
   * - over the clamp (offset 2^32), clamped
     - 1,040
     - 0
     - 5 cycles

The AXI slave serves one transfer at a time, so writes reach the SRAM 13 to 15 core cycles apart. Only a kill at E+2 or
E+3 (E the first cycle with the reader's sample 0 in w) cancelled a fetch of w+1, in 288 of the 2,080 trials at the clamp,
and the refetch was then granted at E+6 and held from E+10, five cycles before the first sample reads w+1 at E+15::

   pulse 4429, entry E = 4473, fetch of 0x101 granted at E+1, killed at E+2
   refetch granted at E+6, in the slot from E+10, first sample in 0x101 at E+15

As a control, requests forced onto the code memory's port, bypassing the slave, at fixed spacings after E gave wrong chips
at spacings of 4, 5 and 6 cycles (32, 96 and 32 of 512 trials, ``BENCH FAIL``) and none at 7. At a spacing of 5, three
writes killed the fetches granted at E+1, E+6 and E+11, the slot held w-1's data from E+15 to E+19, and DAC edge E+19
sample 2 carried a chip of w-1.

The corner therefore needs a write to reach the SRAM every 6 cycles or less, which the AXI slave cannot give. It would come
back with a slave that accepts a write while the previous response is outstanding, or with another write port to the
aggressor memories. Not run: AXI reads beside the writes, Verilator, other seeds and ``LANES``.
