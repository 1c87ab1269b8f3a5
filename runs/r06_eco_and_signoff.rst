r06: ECO stage and the whole sign-off run
=========================================

The layout of commit 07be29c adds four changes to r05: the back-to-back SRAMs 5.22 um apart, a port buffer after each
scan output gate, the ECO stage that times both modes at both corners on the routed database, and the sign-off settings
(allowed latches, constant outputs and unread inputs, feed points at the assumed 100 um chip strap pitch, patience 2).
The ECO took the worst hold slack over the four scenes from -0.55 to +0.10 ns with setup at +0.25 ns and no router violation.
The floorplan check gave 61.9% utilization. A kit DRC run of the well tables alone on the new GDS found no marker, against
2,328 NW.b1 markers in r05.

The whole sign-off run (``signoff run signoff/barbel_pae.toml``, 64 minutes on 8 jobs) gave:

.. code-block:: text

   PASS lock design size structure equiv bench placement grid antenna parasitics slack corners crossings macros
        coverage constrained exceptions clocks sdc lvs rtl power routing gatesim ir mutants drc goals
   FAIL  electrical   fail fanout/func/slow_1p08V_125C: 1 pins over; worst clkbuf_9_12__f__000772_/X 9 (at most 8)
                      fail capacitance/shift/slow_1p08V_125C: worst scan_out_buffer_8/X 696 fF (at most 600)
   ERROR record       runs/signoff.csv has no row for barbel_pae
   SIGNOFF FAIL barbel_pae (not signed off): 28 passed; failed: electrical, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst over modes and corners
     - +0.107 ns
   * - hold slack, worst over modes and corners
     - +0.060 ns
   * - power on the workload run
     - 150.1 mW
   * - static IR drop at the assumed feed points
     - 2.17 mV, 0.18%
   * - synthesized cells, logic cells
     - 112,894, 108,499
   * - mutants caught, all and control
     - 96.7%, 95.0%
   * - router violations, DRC markers
     - 0, 0

The project's own checks on the same layout: the clock script passes at the fast corner and fails at the slow corner by 1 ps
(``clk_core`` skew 0.601 ns, latency 1.21 to 1.81 ns), the scan shift run shifts all 16 chains, the four-state reset run leaves no
control output unknown, and both netlists prove equal to the RTL. Note that the sign-off figure ``clock_latency_ns`` reads 3.62 ns,
twice the own script's largest latency; the cause was not found, and the two measurements are not reconciled.

A trial layout with two more fixes (the SRAM clock pin moved up only to a buffer with fewer than 8 loads, and the scan output
gate and buffer placed at the port) was built in a scratch folder: its own clock check passed at both corners
(skew 0.576 ns) with setup +0.07 and hold +0.10 ns in the ECO's report. Those changes are not committed, since no whole
sign-off run was made on that layout. They are the next work, with the three electrical items.
