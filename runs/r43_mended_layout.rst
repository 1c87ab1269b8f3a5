Runs r43 to r47: the layout of the mended RTL
=============================================

The mends of run r42 change the RTL of the aggressor, the code readers, the front end, the event port and the acquisition
control, so the block was laid out again from synthesis. Synthesis gives 110,567 cells, 14,951 of them registers (release
2.1: 110,157 and 14,921). Every run here used the committed flow at 8 threads from an empty build folder, or redid only the
stages whose inputs had changed. Runs r43 to r46 were judged with the clock check and sign-off's ``slack``, ``electrical``
and ``corners`` checks (``signoff run ... --only slack,electrical,corners``, about 4 minutes), run r47 is the whole sign-off.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Core clock, slow corner
     - Sign-off timing
     - Result
   * - r43
     - none (the mended RTL on the flow of release 2.1)
     - 2.275 to 2.909 ns, skew 0.634 ns
     - not run
     - fails the skew limit of 0.6 ns
   * - r44
     - a leaf buffer fed across the middle SRAM rows takes a parent in its own band (``flow/cts.tcl``)
     - 2.292 to 2.725 ns, skew 0.433 ns; fast corner 0.988 to 1.178 ns, skew 0.190 ns
     - setup -0.002 ns at one endpoint, hold +0.026 ns
     - fails ``slack``
   * - r45
     - r44 with the ECO's setup margin at 0.15 ns instead of 0.05 ns
     - 2.295 to 2.726 ns, skew 0.431 ns
     - setup -0.083 ns, 13 endpoints, 0.480 ns in all
     - worse, dropped
   * - r46
     - r44 with SRAM read data buffers of drive 1 or 2 within 0.15 ns made ``sg13g2_buf_4`` in the ECO (``flow/eco.tcl``)
     - 2.292 to 2.726 ns, skew 0.434 ns; fast corner 0.988 to 1.179 ns, skew 0.191 ns
     - setup +0.003 ns, hold +0.066 ns; ``slack`` 42 of 42, ``electrical`` 19 of 19, ``corners`` 12 of 12
     - passes, taken for the record run

Run r43's six latest flops, 0.155 ns behind the next, were the tracking reader's ``chip_bits``, all on one leaf buffer in
the south band whose parent stood in the north band, so that its input wire ran through a channel between the middle SRAMs
(0.323 pF, 0.36 ns of slew at the leaf). The tree's leaf trim works on placement estimates and did not see it. After the trim,
the clock tree script now hands such a leaf to the nearest net of its parent's level in its own band, under the same gate or
root and within the fanout limit of 8. In run r44 it moved that one leaf, 161 um from its new parent, and the core clock's
latest flop came 0.18 ns earlier.

Run r44 then missed setup by 2 ps on one SRAM read path::

   u_partial_sum_store.bank[0].half[0].u_sram.u_macro/A_DOUT[17]   6.8102    9.2618
   rebuffer43954/X (sg13g2_buf_2)                         108 fF    0.3429    9.6047
   u_partial_sum_store.stored_word[17]$_DFF_P_/D         slew 0.36  0.0491   9.6539
   library setup time -0.4245                                      slack -0.0020 (VIOLATED)

The ECO's own timing gave that path over 0.10 ns, so its repair, with a margin of 0.05 ns, did not touch it. A margin of
0.15 ns for the whole repair (r45) changed many more cells and paths and left 13 endpoints failing. The ECO now sizes up only
the read data buffers of the SRAMs whose slack is under 0.15 ns in its own timing: 70 buffers in run r46. Its worst setup
path is another read of the same SRAM, at +0.003 ns, behind two inverters and a ``sg13g2_buf_1`` on the read data net, which
the rule does not size because the buffer is not on the SRAM pin's net. That margin is thin, and a change of the placement can
take it.

On the layout of run r46, ``make metal-trial`` in a scratch build rerouted the two nets of the revision bits, kept the base
layers (``base_layer_compare: SAME``) and read 0x00020101 from the tie pairs, as run r38 did on release 2.1's layout. Sign-off
was not run on that trial.

Run r47: record run
-------------------

Run r47 ran on commit 4cf10cd in the working checkout, on a host with 15 cores and 47 GB, by one command:
``make signoff SIGNOFF_FLAGS=--record``. Since the RTL had changed, every flow stage from synthesis was redone at 8 threads,
and the final DEF came out equal to run r46's (md5 9309092b33fb1ea9ee8937d653d8250f). The run took 113 minutes by ``time``,
the flow about 7 of them and the DRC decks, with the extra rules, 106 minutes from the sign-off command's start. A local CI
run of the same commit (``.ci/run`` at 4 threads on a fresh clone) shared the host for 28 minutes of it and passed (exit 0).

Output of ``make signoff`` (its check lines and last lines):

.. code-block:: text

   own check floorplan-report: PASS
   own check clock-report: PASS
   own check unit: PASS
   own check netlist-checks: PASS
   own check views: PASS
   own check route-check: PASS
   own check gate-check: FAIL
   FAIL run aggressor: outputs differ at checkpoint 8: gated samples=32768 hash=88d8b688f76764cf, reference samples=32768 hash=8d8659d443746ae4
   own check pin-check: PASS
   PASS  slack        42 of 42 items passed, 873 s
   PASS  lvs          10 of 10 items passed, 2185 s
   PASS  power        4 of 4 items passed, 2431 s
   PASS  drc          3 of 3 items passed, 6368 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS barbel_pae: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   make signoff (main): FAIL

The gate check's log gives "runs: 5 passed, 2 failed" and "gates: 129 passed, 0 failed". Its runs ``track`` and ``aggressor``
differ from the outputs of release 1.1's function, its reference for the sources before gating, at checkpoints 9 and 8.
With the front-end and event-port mends alone, before the aggressor mend, the check passed all seven runs, so the difference
is the aggressor mend's. A scratch copy of the check's output monitor that also printed each change of ``dac_valid`` and each
event word, run on both trees, showed where: in ``aggressor`` the 16 starts' first ``dac_valid`` came up to 2 cycles later or
1 cycle earlier than release 1.1's (3 the same), and in ``track`` the one start came 2 cycles earlier, while every stop and every
event word fell on the same cycle. The mend releases the first word only on the words of its phase and fetches no word for
stray start phases, so these moves are its own. The check is left as it is and listed as failing.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.1 (r37)
     - Run r47
   * - worst setup (``func``, slow)
     - +0.122 ns
     - +0.003 ns, SRAM ``bank[0].half[0]`` ``A_DOUT[27]`` to ``stored_word[27]``
   * - worst hold
     - +0.071 ns (``shift``, fast, ``adc_data[47]``)
     - +0.066 ns (``shift``, fast, ``adc_data[52]``)
   * - worst recovery
     - +1.268 ns
     - +1.635 ns
   * - ``clk_core`` insertion and skew, slow
     - 2.554 ns, 0.518 ns
     - 2.726 ns, 0.434 ns
   * - ``clk_core`` insertion and skew, fast
     - 1.134 ns, 0.223 ns
     - 1.179 ns, 0.191 ns
   * - power on the workload, typical
     - 110.76 mW
     - 112.46 mW (leakage 0.093 mW)
   * - static IR drop, VDD and VSS
     - 0.17%, 0.10%
     - 0.27% (3.26 mV), 0.11% (1.26 mV)
   * - cells (synthesis log, sign-off)
     - 110,157, 110,145
     - 110,567, 110,555
   * - DRC
     - no marker, 590 rules (r37); every rule (r36)
     - no marker, 862 rules, the extra ones included
   * - coverage, own bench alone
     - 98.5% lines, 96.6% branches
     - 98.5% lines, 97.1% branches
   * - decap
     - 70,086 and 17,586 cells, 2.80 nF
     - 67,242 and 18,008 cells, 2.71 nF

Sign-off's DRC does not check density. The own check ``route-check`` read the ECO's own DRC and antenna reports (no
violation), and ``netlist-checks`` proved the netlist of the ECO's final layout equal to the RTL. Sign-off's figure
``clock_latency_ns``, which the 'tool:' row of ``tb/pending`` explains, is 3.038 ns in this run.
