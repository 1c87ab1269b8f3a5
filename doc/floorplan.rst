Barbel-PAE floorplan
====================

The block is one flat level, ``barbel_pae``, with twelve RM_IHPSG13_1P_512x64_c2_bm_bist SRAMs in four rows of three and two
logic bands between the rows. The floorplan follows the data flow. Samples enter on the west edge and run east along both bands,
the lane dumps go north and south into the store banks that face each band, and the aggressor output leaves on the east edge.
Figures measured on the layout are kept in the run records under ``runs/``. The figures below are planned, and those marked
as estimates rest on the estimated placed area (specification, Sizes and margins).

Outline
-------

The die is 3100 by 1943 um, 1.6 to 1, with its long edges north and south, and the core is 3079.68 by 1920.24 um inside a
margin of about 10 um on each side, within the 7 mm2 that the die plan allows. The outline was set from the measured placed
area at RTL freeze of release 1.0 and has not changed since.

Every SRAM has a halo of 40 um, and the macros of a row stand 100 um apart, so the channels between them keep 20 um
outside the halos. The edge rows stand one halo in from the core edge, and the two middle rows are stacked back to back at a pitch
of 196.56 um (52 rows), so that at least 2 um stays between the two macros. The SRAM is 191.34 um high, so the rows and their
halos take 1,015 um of the core height, which leaves a south logic band of 454 um and a north one of 451 um. A row with its two channels is 3 x 784.48 + 2 x 100 = 2,553.4 um wide, which leaves two end
columns of 223 um each outside the halos.

SRAM rows
---------

Every signal pin of the macro lies on Metal2 along its lower edge, so each row is oriented with that edge facing the band it serves.
The two middle rows stand back to back.

.. list-table::
   :header-rows: 1

   * - Row, south to north
     - Orientation
     - Pin edge
     - West
     - Centre
     - East
   * - south edge
     - MX
     - north, to the south band
     - victim code 1
     - bank 2 half 1
     - bank 3 half 1
   * - middle lower
     - R0
     - south, to the south band
     - victim code 0
     - bank 2 half 0
     - bank 3 half 0
   * - middle upper
     - MX
     - north, to the north band
     - bank 0 half 0
     - bank 1 half 0
     - aggressor code 1
   * - north edge
     - R0
     - south, to the north band
     - bank 0 half 1
     - bank 1 half 1
     - aggressor code 0

Each bank therefore has its two halves on opposite sides of the band that feeds it.
The read data of every SRAM goes into a register placed within about 50 um of its pins.

Logic placement
---------------

.. list-table::
   :header-rows: 1

   * - Region
     - Units
   * - north band
     - lanes with lane mod 4 of 0 or 1 (chains 0 and 1), store pipelines of banks 0 and 1, the aggressor code reader at the east end
   * - south band
     - lanes with lane mod 4 of 2 or 3 (chains 2 and 3), store pipelines of banks 2 and 3, ``code_tracking`` and the victim code readers at the west end beside the victim codes
   * - west column, between the bands
     - ``sample_frontend``, beside the ADC pins, driving one copy of the sample bus east along each band
   * - north-west corner
     - ``axi_lite_slave``, ``register_file``, ``loop_filter``, ``event_port``, under their pins
   * - east column
     - ``aggressor_gen``, beside the aggressor codes and the DAC pins
   * - channel of the south row nearest mid-south
     - ``clock_reset`` (root mux, dividers, reset retiming)

The sample bus repeaters and the matching code delay line stages sit along each band, so the lanes of one band see the same pipeline.
A lane group (lanes 4g to 4g+3) has two lanes in each band. One clock gate for the group would send its gated clock across the
middle rows through a channel, so the gate is repeated in each band under the same enable.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Pins
   * - west
     - ``adc_valid``, ``adc_data``
     - 65
   * - east
     - ``dac_valid``, ``dac_data``
     - 81
   * - north, above the west end column, clear of the SRAMs
     - ``s_axi_*``, ``evt_valid``, ``evt_data``
     - 154
   * - south, middle
     - ``clk_core``
     - 1
   * - south, below the west end column
     - ``rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_in``
     - 20
   * - south, below the east end column
     - ``scan_out``
     - 16

The 154 north pins over the west end column of 223 um stand at a pitch of about 1.4 um.

Routing layers
--------------

Signals use Metal1 to Metal5. The macro blocks Metal1 to Metal4 over its whole area and leaves Metal5 open, and Metal5 is a
horizontal layer, so a vertical route cannot cross an SRAM. Vertical routes between the bands use the two channels of each row and
the end columns. A channel is 100 um wide, which gives about 200 vertical tracks on each of Metal2 and Metal4 at their pitch of 0.48 um.
The register file's outputs leave the north-west corner through the west end column.

Power grid
----------

The block has one supply net, ``VDD``, and one ground net, ``VSS``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - Metal1
     - horizontal
     - followpins on every cell row
   * - Metal5
     - horizontal
     - straps over the logic and across every SRAM
   * - TopMetal1
     - vertical
     - straps over the whole core, which are the block's supply pins
   * - TopMetal2
     - horizontal
     - not used, left to the chip grid

The Metal1 followpins join the TopMetal1 straps through via stacks where they cross, and the Metal5 straps join the TopMetal1
straps at every crossing. The SRAM supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are vertical Metal4 stripes, so the Metal5 straps
that cross a macro are joined to them by vias. ``VDDARRAY!`` is joined to ``VDD``. Its stripes cover only the part of the macro
from 45.5 um above the pin edge in the macro's own frame, so every SRAM must have VDD straps crossing that part.

The static drop is counted from the points where the chip's TopMetal2 straps cross the block's TopMetal1 straps, at the chip
strap pitch assumed in the integration document (Power).

Clock structure
---------------

``clk_core`` enters at mid-south and runs along the south edge to the nearest channel of the south row, where ``clock_reset`` sits.
There the core bypass mux selects ``clk_core`` or ``scan_clk`` and drives the root of the core tree.
The divider flops are clocked straight from that mux, ahead of the core tree and outside its balancing, and each divided clock
passes its own bypass mux before its tree. The divided clocks thus start only a clock-to-output and a mux behind the root.

.. list-table::
   :header-rows: 1

   * - Clock
     - Root
     - Tree
   * - ``clk_core``
     - core bypass mux
     - trunk along the south edge and up through the channels to both bands, lane clock gates in the bands, all SRAMs and every core flop
   * - ``clk_half``
     - bypass mux after the divide-by-2 flop
     - to the AXI slave and the register file in the north-west
   * - ``clk_quarter``
     - bypass mux after the divide-by-4 flop
     - to the loop filter, the event port and the timestamp in the north-west

The divided trees are built to the latency of the core tree at the flops of their crossings, not to their own minimum,
and any skew that is left is closed on the early side. The SRAM clock pins are clocked about 0.3 ns ahead of their read registers,
which the read path needs (specification, Sizes and margins).
Every functional clock reaches every flop and SRAM within 3.0 ns of the ``clk_core`` pin.
``scan_en`` gets a buffer tree of its own.

Checks
------

``scripts/check_floorplan.tcl`` (``make check-floorplan``, run by ``make ci`` and as an own check by ``make signoff``) holds
the placed layout to this floorplan: routing and pin layers, the grid's layers and straps, the outline, the place and
orientation of each SRAM, the halos, the utilization, the pin sides, scan replacement and the scan chains (traced from
``scan_in`` to ``scan_out``, their lengths, lockup latches at clock branch changes, and no chain ending on a synchronizer's
first stage). In release run r25 every rule passed on the placed layout.
