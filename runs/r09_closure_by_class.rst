r07 to r09: closure by class
============================

Three layout runs took the r06 layout (commit 07be29c) towards sign-off, one class of open item at a time.
Each run rebuilt from the stage that its change touched, on 8 threads, in ``build/flow``.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Judged by
   * - r07
     - scan outputs driven from the chain's end, their gate and port buffer at the port; SRAM clock pin moves held to
       parents with fewer than 8 loads; the largest clock fanout reported by the tree stage
     - the tree stage's report (largest clock fanout 8) and the scan stitching report; not taken to sign-off
   * - r08
     - SRAM leads held to 0.20 to 0.32 ns by a small buffer where a move overshoots; a trim step for leaf nets beyond 0.08 ns
       of the flop mean
     - the clock script and a sign-off run of ``corners``, ``parasitics``, ``slack``, ``clocks`` and ``electrical`` (t08)
   * - r09
     - clock buffers left without a load taken out; the ECO repairs on its extraction scaled to sign-off's corners
       (capacitance times 1.12 at the slow corner, 0.88 at the fast one), with a setup margin of 0.05 ns
     - the clock script at sign-off's corner capacitance and the same sign-off groups (t09)

Electrical: clock fanout
------------------------

Before: ``clkbuf_9_12__f__000772_/X`` drove 9 pins in both modes at every corner (r06, sign-off ``electrical``).

Cause: the tree step that clocks each SRAM ahead of its read registers moved the SRAM clock pin one buffer up the tree, to
the parent net, without counting that net's loads.

Fix: the move is made only where the parent has fewer than 8 loads (``flow/cts.tcl``). The tree stage and the ECO report the
largest fanout of any net of the clock trees and stop above 8 (``flow/clock_fanout.tcl``).

Electrical: capacitance of the scan outputs in shift mode
---------------------------------------------------------

Before: ``scan_out_buffer_8/X`` 696 fF and ``scan_out_buffer_10/X`` 652 fF against the 600 fF of an ``sg13g2_buf_2`` (r06,
shift mode, slow corner).

Cause: the AND gate with ``scan_mode`` and the port buffer stood beside the chain's last flop, so the port buffer drove the
long wire to the port. In functional mode ``scan_mode`` holds that net constant, and the functional repair leaves it alone.

Fix: the gate and the port buffer stand at the port, and an ``sg13g2_buf_8`` (2.4 pF) beside the last flop drives the long
wire (``flow/scan_stitch.tcl``). The wire's load then rests on a cell sized for it in both modes.

.. list-table::
   :header-rows: 1

   * - Item
     - r06
     - r09
   * - largest clock fanout (flow report)
     - 9
     - 8
   * - sign-off ``electrical``, both modes, every corner
     - 2 items fail
     - pass (t09), the two pending rows removed

Setup at sign-off's slow corner
-------------------------------

Before: r08 passed the ECO's own report (+0.03 ns) but missed setup in sign-off by 0.472 ns, on 8 endpoints
(``u_code_tracking.start_load`` to ``u_code_tracking.u_nco.rate[41]``, t08).

Cause: sign-off times the slow corner with the rules' capacitance times 1.12 (its ``corners`` note), while the ECO timed
the nominal extraction. On that path a ``sg13g2_nor2_1`` with a 1.3 ns slew drives 100 fF, and the hold buffers that the ECO
had added behind it took the rest of the margin. The ECO's extraction, scaled by 1.12, reads -0.42 ns on the same endpoint.

Fix: the ECO writes its extraction, scales a copy to 1.12 for the slow scenes and to 0.88 for the fast ones
(``scripts/scale_spef.py``), and repairs on those, with a setup margin of 0.05 ns (``flow/eco.tcl``).

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r08
     - r09
   * - sign-off setup slack, worst over modes and corners
     - +0.107 ns
     - -0.472 ns
     - +0.045 ns
   * - sign-off hold slack, worst over modes and corners
     - +0.060 ns
     - +0.346 ns
     - +0.091 ns
   * - ECO report before and after, setup (its own view)
     - --
     - +0.04 / +0.03 ns (nominal)
     - -0.67 / +0.05 ns (scaled)

Clock skew and insertion delay
------------------------------

Before: the clock script gave ``clk_core`` a skew of 0.601 ns at the slow corner (r06), 1 ps over the limit, and an insertion
delay of 1.81 ns, while sign-off's figure ``clock_latency_ns`` read 3.62 ns.

Cause of the difference: the script extracted the wires but never handed them to the timer, which then timed pin loads
only. The port net ``clk_core`` read 0.003 pF in the script and 0.048 pF in sign-off. With the extraction written and read back,
the same r06 layout gives ``clk_core`` 2.110 to 2.683 ns, a skew of 0.573 ns (nominal capacitance).
The register that sign-off's ``clock_latency_ns`` comes from is not one register: the figure is the largest, over modes and
corners, of the mean clock arrival at the registers on port paths. On r06 and r09 that is ``scan_clk`` in shift mode at the slow corner
(3.624 and 3.633 ns): ``scan_clk`` enters at x = 232 um and reaches the root mux at x = 1992 um through buffers.
For ``clk_core`` in functional mode sign-off gives a mean arrival of 2.501 ns at its port registers on r06, and the script
2.534 ns over all sinks at nominal capacitance. The figure does not measure insertion delay as the specification defines it
(the latest arrival at every flop and SRAM of the functional clocks), so a 'tool:' row in ``signoff/pending`` says so and the
script stands in.

Cause of the skew: with the wires, the SRAMs lead the flop mean by 0.2 to 0.42 ns (``u_code_memory.memory[1]``, two moves up the tree,
at 2.110 ns) while the flops spread over 0.33 ns. The SRAM read paths measured on r06 need less lead than the largest:
the worst, ``bank[3].half[0]``, has 0.225 ns of setup slack with 0.32 ns of lead, and the code-memory macros 0.43 to 0.58 ns.

Fix: the lead is set to 0.25 ns with at most 0.32 ns at the tree step, where a move that overshoots gets a small buffer in
front of that SRAM's clock pin alone (``SRAM_CLOCK_LEAD``, ``SRAM_CLOCK_LEAD_MAX``). The clock script now times at sign-off's
corner capacitance (1.12 and 0.88) and reports the flops and the SRAMs apart, with the worst SRAM read and write paths.

.. list-table::
   :header-rows: 1

   * - Figure (``clk_core``, functional mode)
     - r06, nominal
     - r09, nominal
     - r09, sign-off corner capacitance
   * - latest arrival, slow corner
     - 2.683 ns
     - 2.611 ns
     - 2.722 ns
   * - skew, slow corner (flops; SRAMs)
     - 0.573 ns (0.332; 0.212)
     - 0.428 ns (0.174; 0.170)
     - 0.451 ns (0.180; 0.182)
   * - latest arrival and skew, fast corner
     - 1.224, 0.233 ns
     - 1.220, 0.226 ns
     - 1.171, 0.219 ns
   * - crossing skew, largest magnitude, slow corner
     - 0.243 ns
     - 0.158 ns
     - 0.197 ns
   * - worst SRAM read setup slack, slow corner
     - 0.225 ns
     - 0.241 ns
     - 0.215 ns

The trim step for leaf nets beyond 0.08 ns of the flop mean found none at the tree step of r08 and r09, where the parasitics
are estimated from placement; the flop spread of r06 came from the routed wires. The spread of the flops fell from 0.33 to
0.17 ns between r06 and r08 without a change aimed at it; the cause was not traced.

Own checks seen to fail
-----------------------

- The clock script, on the r09 layout with a skew limit of 0.3 ns (``MAX_SKEW=0.3``, slow corner), printed
  "FAIL clk_core skew 0.451 ns, over 0.3" and exited 1 (also a release fault in ``signoff/barbel_pae.toml``). Its guard on the
  pin net's wire capacitance stopped a run with "FAIL the clock pin net has no extracted wire capacitance" while a first
  version of that guard read an empty report.
- The route check failed on r09 with "FAIL route_setup -0.226" while it read the routed stage's slack before the ECO.
- The floorplan check printed "FAIL  layers: signals route up to TopMetal1" on a copy of the project with the routing layer
  changed in ``flow/config.mk`` (also a release fault in ``signoff/barbel_pae.toml``).
