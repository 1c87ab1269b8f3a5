Run r39: a control-bench case for mutant 108
============================================

Release runs r36 and r37 left one mutant of sign-off's control draw alive: mutant 108, ``agg_code_q`` never reset
(``rtl/barbel_pae.sv:456``). The register is the aggressor reader's memory select. With the mutant it keeps its value across
a core reset, so a reader that last served aggressor memory 1 still fills from it after the reset. The specification now
states what a reset does to the selects (Code memory and readers), and the control bench has a case that checks it through
the ports.

A first idea, timing AXI reads of code memories 2 and 3 against the reset's release, cannot see the mutant. The earliest
code-memory read after a core reset is accepted in core cycle 4 and reaches the SRAM after the reader's refill has ended.
Every read took 12 core cycles at offsets of -4 to +12 cycles, with and without the mutant.

The new run ``+test=reset_select`` loads words 0 and 1 of memories 2 and 3 as complements of each other, starts the
aggressor on memory 3 at rate 0 so that the reader holds both words, and then starts it again at a phase that needs the
same two words. Without a reset the first ``dac_valid`` must rise at s+12 (the words are held). After a core reset, with the
aggressor stopped or running and the start at once or 200 cycles later, and after both resets together, it must rise at
s+13 to s+23 (a refill from memory 3), and every first sample must come from memory 3. The good design refills at s+14, the
mutant gives s+12 in all five cases.

Sign-off run r39, ``signoff run signoff/barbel_pae.toml --only bench,mutants -j 6`` on the working tree of commit 35727f2
with the new case (committed as c85cc4b), took 18 minutes:

.. code-block:: text

   PASS  bench        13 of 13 items passed, 185 s
   PASS  mutants      2 of 2 items passed, 1061 s
           note: all: 100.0% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   108,control,caught,barbel_pae_control_tb.test=reset_select,rtl/barbel_pae.sv:456: agg_code_q is never reset

Both draws are caught in full with both benches, 30 of 30 and 20 of 20. The design's own bench alone still leaves mutant
108, so a release run, which counts only that bench, reports it as a survivor.

The case was seen to fail on the unchanged RTL with its criterion turned round (s+12 expected after a core reset): "rst_n 0:
dac_valid rose in cycle s+14, expected s+12 with words 0 and 1 of memory 3 held", four failures. With the mutant build of
r36's draw, the run gave "rst_n 0: dac_valid rose in cycle s+12, expected a refill from memory 3, s+13 to s+23" for all five
resets, over seeds 1 to 21. These runs were made in the simulator of the sign-off command's bench build, outside sign-off.

The case catches the mutant only while two details that the specification does not fix hold: the aggressor's chip index
keeps its value through a core reset, and the code NCO restarts at phase 0, so that words 0 and 1 stay wanted. A change
of either would leave the good design passing and could let the mutant through.

A weakness seen on the way: built from the RTL with ``+verilator+rand+reset+1``, every control-bench run stops at 4 ns on
the assertion at ``rtl/acq_control.sv:349``, before the bench first asserts ``rst_n``. The assertion is disabled only while
the block's reset is low, and random start values trip it before the first reset. Sign-off builds its benches without
random start values and its mutants without assertions, so no sign-off check meets it.
