r04: placement at 48 lanes
==========================

Synthesis at 48 lanes (r03) gave 112,260 cells with 15,187 registers. The core was set from that size to 3079.7 by
1920.2 um (die 3100 by 1943 um, 6.02 mm2, 1.60 to 1), which is the plan's outline. The floorplan check passes every rule:
the twelve SRAMs in their rows and orientations, no cell within the 40 um halos, pins on their edges, routing layers
Metal1 to Metal5, nothing on TopMetal2, and utilization 61.6% by the specification's definition
(2,034,053 um2 of cells in 3,302,649 um2 outside the SRAMs and halos). All 15,187 flops are scan flops on 16 chains of
949 to 950 flops.

Setup at the slow corner, with ideal clocks, placement parasitics, scan flops, clock gates, 5% derates and 0.25 ns uncertainty:

.. list-table::
   :header-rows: 1

   * - Group
     - Worst slack (ns)
     - Worst endpoint
   * - ``clk_core``
     - -0.28
     - ``u_partial_sum_store.stored_word[3][1][51]``, from the SRAM of bank 3 half 1
   * - ``clk_half``
     - +3.44
     - ``u_register_file.cfg_carrier_freq[0]`` (scan input)
   * - ``clk_quarter``
     - +1.71
     - ``u_loop_filter.agg_rate[6]``
   * - reset recovery
     - +0.50
     - ``u_partial_sum_store.burst_half``

Only two endpoints miss (TNS -0.31 ns), both SRAM reads into the store's read register. The SRAM's clock-to-output is
most of the cycle, and the plan closes these paths by clocking the SRAMs about 0.3 ns ahead of their read registers,
which only the clock tree can do. The worst slack is within the 5% of the period (-0.39 ns) that this stage allows.

Not run at this stage: hold (clocks are ideal), routing, and sign-off timing with extracted parasitics.
