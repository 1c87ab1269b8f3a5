Runs r17 to r23: layouts with the clock gates of release 2.0
============================================================

Both runs are ``make eco`` of the sources on main at 8 threads, followed by ``make clock-report`` on the final DEF and
``signoff run signoff/barbel_pae.toml --only slack,power,electrical``. They judge the gating plan (specification, Power
and clock gating) on a routed layout before the whole sign-off.

Run r17 (commit c18c73b) had the store's 48 new gates only, 97 in all. Run r18 had the RTL of commit 9bc534a, all 129
gates, with ``repair_design`` added to the ECO before and after its timing repair, and ``-clone_clock_gates`` in
``CTS_ARGS``, which copied no gate (the gate count of the final DEF is the netlist's, 129) and was taken out again.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r14)
     - r17, store gates
     - r18, all gates
   * - power, workload run at typical (mW)
     - 146.91
     - 129.57
     - 116.33
   * - clock power, sign-off's split (mW)
     - 28.40
     - 23.93
     - 20.53
   * - worst setup slack, slow (ns)
     - +0.082
     - +0.101
     - +0.084
   * - worst hold slack, fast (ns)
     - +0.094
     - +0.077
     - +0.100
   * - ``clk_core`` latest arrival, slow (ns)
     - 2.722
     - 3.062 (over 3.0)
     - 2.999
   * - ``clk_core`` skew, slow / fast (ns)
     - 0.451 / 0.218
     - 0.585 / 0.209
     - 0.545 / 0.228
   * - electrical
     - pass
     - 14 pins over the capacitance limit
     - ``scan_in[1]`` without a port buffer

Power. The store's gates alone took 17.3 mW off, more than the 12 mW that the baseline estimated for their flops' clock
pins, since the store's adders and the energy unit's multipliers now see new operands only with a valid word. All gates
together give 116.33 mW, 20.8% below release 1.1 and under the 117.5 mW target. The sign-off split of r18 gives 20.5 mW
of clock power, 58.0 mW sequential, 29.4 mW combinational and 8.4 mW in the SRAMs.

Insertion delay. r17 missed the 3.0 ns limit at ``u_code_memory.rdata_q[3][28]``, a free flop: the tree builder
balances the free tree to the gated branches, and the whole core tree came out 0.17 ns deeper than 1.1's (its own
estimate 2.962 to 3.230 ns against 2.765 to 2.976 ns, wire 397 mm against 308 mm). In r18 the latest branch is that of
the aggressor's setting gate, whose clock pin is reached at 1.510 ns while its 78 registers arrive at 2.870 to 2.999 ns.
The gate stood away from its registers, and its subtree is 1.4 ns long. The next run moves each gate to the middle of
its registers before the tree is built (``flow/clock_tree.tcl``).

Capacitance in r17. Fourteen ``rebuffer`` cells from the ECO's setup repair drove up to 374.1 fF against 300 fF at the
slow corner. ``repair_design`` before and after the ECO's timing repair cleared them in r18.

Port buffer in r18. The buffer that the scan stitching puts behind ``scan_in[1]`` was taken out by the placement's buffer
removal, and the port then drove the chain's first flop 1.7 mm away. In release 1.1 the same removal took ten of the
sixteen scan input buffers, and later repairs put buffers back by chance. The stitching now marks these buffers
do-not-touch (``flow/scan_stitch.tcl``).

Runs r19 to r21: the tree's depth
----------------------------------

Run r19 (the RTL of r18 with the discriminator's operand AND of commit 14752d2, and the scan input buffers kept) also
moved every gate to the mean place of its registers before the tree. The tree came out later, not earlier:

.. code-block:: text

   clk_core       13719   2.674   3.181   2.999   0.507       2.414     (r19, slow corner)
   u_code_memory.memory\[1\].u_address_gate.u_cell    9   2.776   3.121   3.131   0.009

Run r20 repeated r19 without the move (3.246 ns at the slow corner on the routed layout) and then tried the tree step
alone on r20's placement, at 4 threads, judged by the tree builder's own latency figure (CTS-0901):

.. list-table::
   :header-rows: 1

   * - Try
     - Tree builder's latency (ns)
   * - as r20 (repeaters every 800 um, ``-max_skew 0.25``)
     - 3.181 to 3.411
   * - gates of 200 registers or more moved to their registers' middle
     - 3.060 to 3.342
   * - gates over 128 registers split by place into copies, those of 64 or more moved
     - 3.236 to 3.488
   * - gates over 96 registers split
     - 3.357 to 3.617
   * - ``-max_skew 0.45``
     - 2.739 to 3.169
   * - ``-no_insertion_delay``
     - 2.325 to 3.970
   * - repeaters every 1,600 um
     - 2.640 to 2.891

The tree is balanced throughout, free and gated registers alike (3.115 and 3.114 ns mean in r20), so no single branch is
late: every path is one or two levels too deep. Its trunk had repeaters in chains of single loads every 800 um
(``clkbuf_2_0_0`` and ``clkbuf_5_0_0`` on the way to ``u_core_bridge.agg_start``, each 0.19 to 0.21 ns), which the gated
branches, tapped 0.7 to 0.8 ns earlier than their registers, then carry into every branch. Splitting gates made it
worse, as more gates need more early taps. With repeaters every 1,600 um the same placement gave 2.64 to 2.89 ns.

Run r21 (commit 4618492) is the full flow with that setting:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r14)
     - r21
   * - ``clk_core`` latest, slow / fast (ns)
     - 2.722 / 1.170
     - 2.730 / 1.168
   * - ``clk_core`` skew, slow / fast (ns)
     - 0.451 / 0.218
     - 0.510 / 0.217
   * - ``clk_core`` flops only, spread at slow (ns)
     - 0.180
     - 0.250
   * - ``clk_half``, ``clk_quarter`` skew, slow (ns)
     - 0.058, 0.024
     - 0.055, 0.087
   * - crossings, largest magnitude, slow / fast (ns)
     - 0.191 / 0.050
     - 0.203 / 0.077
   * - router's final slack, setup / hold (ns)
     - --
     - +0.167 / +0.090
   * - router DRC and antenna violations
     - 0 and 0
     - 0 and 0
   * - utilization (floorplan check)
     - 61.8%
     - 60.8%

The latest gated branch of r21 is the aggressor's gate (848 registers, gate at 1.082 ns, registers 2.543 to 2.711 ns).
The SRAM read path keeps 0.198 ns of setup slack at the slow corner in the clock report's timing.

Gating checks of r21, read with ``scripts/gating_paths.tcl`` on sign-off's extraction (both modes, slow and fast):

.. list-table::
   :header-rows: 1

   * - Mode and corner
     - Worst gating setup (ns)
     - Worst gating hold (ns)
   * - ``func``, slow
     - +1.383 (``u_lane_array.band[1].end_stage[1]`` to a lane dump gate)
     - +0.630 (``u_partial_sum_store.compare_stage[0]`` to ``u_compare_gate``)
   * - ``func``, fast
     - +5.220
     - +0.221 (the same path)
   * - ``shift``, slow
     - +43.573
     - +0.630
   * - ``shift``, fast
     - +47.410
     - +0.221

Sign-off's own tables on r21 (``signoff run --only slack,power,electrical,clocks,sdc,constrained``): worst setup +0.0087 ns
(``func``, slow: ``u_loop_filter.rate_valid`` to ``u_code_tracking.u_nco.rate_triple[1]``, the loop's rate word across the
``clk_quarter`` crossing, with no new gate on it), then +0.0288 ns (``u_partial_sum_store.stored_word[2][1][49]`` to
``over_total[7]``); worst hold +0.0797 ns (``func`` and ``shift``, fast: ``u_code_memory.sram_en_q[1]`` to code memory 1's
``A_MEN``). Power 114.56 mW.

The LEF view of r21 (``make views``) has the outline of release 1.1 and 258 of its 339 pins at the same places, but the 81
``dac_*`` pins moved along the east edge by up to 223 um: the pin script gave that edge as a region, and the placer chose new
places for a new placement. The next run holds every signal pin at its 1.0 place (``flow/pin_places.tcl``, written by
``scripts/pin_places.py`` from release 1.0's final DEF).

Run r22: the pins at their 1.0 places
-------------------------------------

Run r22 (commit 85f4167) is r21 with every signal pin placed fixed at its place in release 1.0's final DEF, built in a
folder of its own (``make eco BUILD=build/flow_f`` at 8 threads) so that the checks still running on r21 kept their files.
``scripts/compare_lef_pins.py`` finds all 339 pins of its LEF view equal to release 1.1's in shape, layer, direction, use
and order (and fails on r21's LEF, naming 81 ``dac_*`` pins).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r14)
     - r22
   * - power, workload run at typical (mW)
     - 146.91
     - 113.78
   * - flop clock part, flop data part, clock tree, other logic, SRAMs (mW, ``scripts/power_split.py``)
     - 48.8, 31.4, 28.2, 29.8, 8.5
     - 28.7, 29.4, 19.8, 26.9, 8.4
   * - worst setup, slow (ns)
     - +0.082
     - +0.131 (``func``: ``u_register_file.cfg_carrier_freq[5]`` to ``u_sample_frontend.freq_triple[31]``)
   * - worst hold, fast (ns)
     - +0.094
     - +0.064 (``shift``: ``u_register_file.cfg_carrier_freq[3]`` to ``u_sample_frontend.freq[3]``)
   * - ``clk_core`` latest, slow / fast (ns)
     - 2.722 / 1.170
     - 2.758 / 1.187
   * - ``clk_core`` skew, slow / fast (ns)
     - 0.451 / 0.218
     - 0.534 / 0.231
   * - crossings, largest magnitude, slow / fast (ns)
     - 0.191 / 0.050
     - 0.153 / 0.106
   * - router's final slack, setup / hold (ns); router DRC and antennas
     - --
     - +0.177 / +0.101; 0 and 0
   * - utilization (floorplan check)
     - 61.8%
     - 60.8%
   * - synthesized cells; cell area
     - 111,280; 2.107 mm2
     - 109,650; 2.132 mm2 (r21's sign-off ``size``)

Sign-off by group on r22 (``signoff run signoff/barbel_pae.toml -D build=build/flow_f --only ...``): electrical,
slack (42 items, both modes, three corners), power, constrained, clocks and sdc pass. The own checks on r22 pass: the clock
check at both corners, the floorplan and scan targets, the route check, the netlist checks (scan shift through 16 chains,
scan capture at both corners, four-state reset, both equivalence proofs) and the views with their check.

Gating checks of r22 (``scripts/gating_paths.tcl`` on sign-off's extraction): worst setup +1.743 ns (``func``, slow, at
``u_code_tracking.u_start_gate``), worst hold +0.218 ns (``func`` and ``shift``, fast, at ``u_partial_sum_store.u_compare_gate``);
in ``shift`` the setup checks have 43.9 ns or more.

The clock gates cost 80 cells of ``sg13g2_slgcp_1`` and the new enable registers (12 flops), and the cell area is 1.2%
above 1.1's; the synthesis has 1,630 cells fewer, since the holds that the gates took over lost their multiplexers.

Run r23: packed stage registers
-------------------------------

Sign-off's ``rtl`` check failed on run r21 (``signoff run --only ... rtl`` on r21, the same on r22): its RTL reader took
each register array whose words load on clocks of their own (the store's pipeline stages and read registers, the code
memory's address and read registers and the readers' slots and flight tags) for a memory with one write port on each
clock, which its memory mapping leaves as ``$mem_v2``, a cell in no Liberty file. Commit 0c6ab95 declares those arrays
packed. The locked bench, the unit benches and the gate bench (outputs equal to the sources before gating) pass on it, and
the synthesis netlist differs from r22's, so run r23 is a new layout (``make eco BUILD=build/flow_g`` at 8 threads).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r14)
     - r22
     - r23
   * - power, workload run at typical (mW)
     - 146.91
     - 113.78
     - 110.17
   * - worst setup, slow (ns)
     - +0.082
     - +0.131
     - +0.042 (``func``: ``u_clock_reset.u_reset_sync.data_out`` to ``u_lane_array.band[1].start_stage[1]``)
   * - worst hold, fast (ns)
     - +0.094
     - +0.064
     - +0.043 (``shift``: ``adc_data[19]`` to ``u_sample_frontend.adc_q[19]``)
   * - ``clk_core`` latest, slow / fast (ns)
     - 2.722 / 1.170
     - 2.758 / 1.187
     - 2.362 / 1.072
   * - ``clk_core`` skew, slow / fast (ns)
     - 0.451 / 0.218
     - 0.534 / 0.231
     - 0.464 / 0.234
   * - crossings, largest magnitude, slow / fast (ns)
     - 0.191 / 0.050
     - 0.153 / 0.106
     - 0.184 / 0.093
   * - router's final slack, setup / hold (ns); router DRC and antennas
     - --
     - +0.177 / +0.101; 0 and 0
     - +0.168 / +0.102; 0 and 0
   * - global route overflow before detailed routing (tracks)
     - --
     - 485
     - 2,788
   * - utilization (floorplan check)
     - 61.8%
     - 60.8%
     - 60.5%

The tree builder's own estimate came out at 2.239 to 2.532 ns, 0.4 ns below r22's: the new netlist placed differently,
and its tree has less wire (387 mm against 418 mm). Detailed routing cleared the larger overflow.

On r23 the own checks pass: the clock check at both corners, the floorplan and scan targets, the pin check, the route
check, the netlist checks (scan shift through 16 chains, scan capture at both corners, four-state reset, both equivalence
proofs), and the views with their check; ``scripts/compare_lef_pins.py`` finds its 339 LEF pins equal to release 1.1's.
Sign-off by group on r23 (every check but ``drc``, ``record`` and ``faults``, in one run): ``SIGNOFF PARTIAL barbel_pae (not signed off): 28 passed; not run: frozen, drc, rebuilt, levels, faults, record``.
Every group that ran passed, ``rtl`` (7 of 7), ``gatesim`` (18 of 18) and ``goals`` (6 of 6, power included) among them.
Mutants: 30 of 30 and 20 of 20 caught (one proved equivalent and one set aside in each draw), 96.7% and 100% by the
design's own bench alone; coverage 99.35% of lines and 97.56% of branches. Static IR drop 0.14% (1.65 mV) on VDD and 0.09%
(1.03 mV) on VSS. 109,453 synthesized cells and 2.089 mm2 of cells, against 111,280 and 2.107 mm2 in 1.1. Gating checks
(``scripts/gating_paths.tcl``): worst setup +2.121 ns (``func``, slow, at ``u_code_memory.u_trk_reader.u_need_gate``) and
worst hold +0.290 ns (both modes, fast, at ``u_partial_sum_store.u_compare_gate``)..

