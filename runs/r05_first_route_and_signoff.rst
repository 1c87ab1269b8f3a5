r05: first routed layout and the first whole sign-off run
=========================================================

The flow at 48 lanes reached detailed routing and the GDS at commit 1a00fd1 with its working changes (clock trees, route setup
and the scan output gate), in about five minutes on 8 threads. Global routing left 23 tracks of overflow against the adjusted
capacity on 23 gcell edges, none of them short of real tracks, and detailed routing ended with no violation after five
iterations (1,299, 158, 103, 52, 18, 0). The flow's final report gave setup +0.33 ns and hold +0.02 ns.

The clock trees were built with the root mux and the dividers in the south-row channel next to the clock pin, the divider flops
on the root ahead of the core tree, and the divided trees rebuilt to the core latency. The project's clock check on the routed
layout with extracted parasitics gave:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk_core`` latency (ns)
     - ``clk_core`` skew
     - ``clk_half`` latency
     - ``clk_quarter`` latency
     - worst crossing skew
   * - slow
     - 1.40 to 1.94
     - 0.53
     - 1.84 to 1.90
     - 1.84 to 1.89
     - 0.22
   * - fast
     - 0.61 to 0.84
     - 0.23
     - 0.80 to 0.83
     - 0.80 to 0.82
     - 0.10

The whole sign-off run on that layout (run in a build folder of its own, not kept) passed lock, design, size, bench, placement,
antenna, grid, crossings, equiv, corners, macros, coverage, exceptions, constrained, clocks, sdc, lvs, power, routing, ir, rtl
and mutants. It failed these, each fixed in r06 unless stated:

.. code-block:: text

   FAIL  structure    fail latch: scan_lockup_0_0, scan_lockup_1_1
                      fail constant_output: s_axi_bresp[0], s_axi_rresp[0]
                      fail unread_input: s_axi_araddr[0], s_axi_araddr[1], s_axi_arprot[0] and 7 more
   FAIL  parasitics   1 of 130632 loaded nets have no or partial parasitics: net26691
   FAIL  electrical   fail port_buffers: 15 ports meet logic with no buffer: scan_out[10] and 14 more
   FAIL  slack        fail output_hold/shift/slow_1p08V_125C: -0.278 ns, rresp_error to s_axi_rresp[1]
                      fail hold/shift/fast_1p32V_m40C: -0.048 ns, adc_data[22] to u_sample_frontend.adc_q[22]
   FAIL  gatesim      final/test=saturate: no verdict after 20 minutes

The structure items are the lockup latches, the low bits of the AXI responses (only OKAY and SLVERR are answered) and the
address bits 1 and 0 and protection inputs that the interface ignores, now listed under ``[[allow]]`` with their reasons.
The scan outputs lost their port buffer when the scan_mode gate was added, and the stitching now puts a buffer after the gate.
The shift-mode hold misses come from the divided branches, which in shift take ``scan_clk`` without their divider and so arrive
about 0.2 ns before the core tree. The flow's repair sees only the functional clocks, so the ECO stage now times both modes at
both corners and repairs hold on the routed database. The saturation run of the bench takes about 25 minutes on the routed
netlist, so the configuration gets ``patience = 2``. Net26691 is a scan-enable branch whose wires carry a router patch.

The run was stopped in its DRC deck after 62 minutes. The finished tables found 2,328 markers of one rule, all at the
back-to-back pair of SRAM rows:

.. code-block:: text

   5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um
   774 markers at y = 971.46 um, 780 at y = 970.02 um, 774 from y = 824.12 um, x from 273.9 to 2824.4 um

The two macros of each middle column stood one row pitch (192.78 um) apart, so only 1.44 um separated them. The macro script
now keeps at least 2 um between them (a pitch of 52 rows, 196.56 um).
