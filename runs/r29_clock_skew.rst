Runs r29 to r33: core clock skew of release 2.1
===============================================

Run r29's layout failed ``make clock-check`` at the slow corner::

   clk_core       13729   2.152   2.933   2.524   0.781       1.939
     flops        13717   2.388   2.933   2.524   0.545
     srams           12   2.152   2.351   2.253   0.200
   FAIL clk_core skew 0.781 ns, over 0.6

The latest registers were those of one store gate, ``bank[2].u_store_bank.stage[3]``, at 2.544 to 2.933 ns, a spread of
0.389 ns inside one gated branch (0.103 ns in release 2.0). Nine of its 73 registers, the address stage, stood in the north
band, and the other 64 in the south band beside the gate, so the gate's subtree ran through a channel between the middle SRAM
rows, five buffer levels deep. The routed layout before the ECO gave the same figures, so neither the ECO nor the decap
caused it. The placer had split every store stage gate in this way, nine address-stage registers across the rows from the
rest, where release 2.0's placement had kept bank 2 in one band.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Core clock, slow corner
     - Result
   * - r29
     - none (spare nets renamed)
     - 2.152 to 2.933 ns, skew 0.781 ns
     - fails the skew limit
   * - r30
     - the registers of every gate split across the middle line moved to the larger side, 427 registers of 37 gates
     - tree mean 2.962 ns at the tree build, wire 8.86 m against 8.02 m, 8,294 overflow tracks in global routing
     - rejected before the clock check; the end columns, where both bands meet, had been counted as split
   * - r31
     - only registers between the end columns, and only where they are at most a fifth of their gate (200 registers of
       24 gates)
     - 1.977 to 2.607 ns, skew 0.630 ns; flops 0.272 ns
     - fails: the clock of ``bank[2].half[1]``'s SRAM was 0.43 ns ahead of its read registers after three tree moves and one
       trim buffer
   * - r32
     - up to three trim buffers at an SRAM clock pin
     - 2.039 to 2.554 ns, skew 0.515 ns; fast corner 0.911 to 1.134 ns, skew 0.223 ns
     - passes; sign-off's ``electrical`` failed on 4 pins, the worst ``address_stage[22]``'s scan input at 2.871 ns against
       2.507 ns, since the registers moved after the chains were stitched
   * - r33
     - the move made before the chains are stitched, so they follow it
     - 2.577 to 3.142 ns, skew 0.564 ns; the tree came out 0.44 ns later on average at its build (2.856 ns)
     - fails the insertion limit of 3.0 ns, at a lane band register
   * - r34
     - the move after the chains again, as in r32, with a repair of slew and capacitance right after it
     - 2.348 to 2.924 ns, skew 0.577 ns; fast corner 0.994 to 1.261 ns, skew 0.266 ns
     - the clock passes (0.076 ns of insertion and 0.023 ns of skew to spare at the slow corner), but sign-off's ``slack``
       fails at -0.054 ns (``stored_word[445]`` to ``over_total[11]``, 5 endpoints) and ``electrical`` on 3 slews up to
       2.671 ns and one load of 383 fF, which the ECO's repair had not seen; rejected
   * - r35
     - r32's layout again, with the ECO's slew and load repair keeping 15% of each limit in hand
     - 2.036 to 2.554 ns, skew 0.518 ns; fast corner 0.911 to 1.134 ns, skew 0.223 ns
     - passes; sign-off's ``electrical`` (19 of 19), ``slack`` (42 of 42) and ``corners`` pass; the flow's own setup figure
       +0.332 ns, hold +0.099 ns

The tree's mean latency at its build moved between 2.41 and 2.96 ns in runs r29 to r34 for small changes of the placement
(release 2.0: 2.29 ns), so one more level in the tree builder's choice costs about 0.4 ns, and the margin of run r34 is thin.
No setting of the tree builder was changed, since no run showed which of its choices gives the extra level. Runs r32 and r35
built the same tree from the same placement (2.414 ns mean at the build), as the flow repeats at a fixed thread count. The move
is in ``flow/gate_bands.tcl``, run after the placement repair, the trim in ``flow/cts.tcl``, and the margins in
``flow/eco.tcl``. Run r32 also failed the scan capture bench of ``make netlist-checks``, which wanted every flop of the
reference netlist on a chain; the spare flops are now loaded with 0, the state that their tied reset holds.
