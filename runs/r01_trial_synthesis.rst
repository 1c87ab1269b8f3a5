r01: trial synthesis and the choice of LANES
============================================

The first synthesis of the whole design at the planned 128 lanes gave 178,686 cells, 23,817 of them registers,
and 4.41 mm2 with the twelve SRAMs (2.60 mm2 of standard cells). The plan expects about 105,000 cells, of which the lanes
are about 64,000.

The lanes are the cause. A lane synthesizes to about 657 cells (739 with the array overhead), against about 500 in the plan,
because the library has no full adder, every adder bit costs several gates, and the 96 flops of a lane are 44% of its area.
The rest of the design (store, tracking, aggressor, front end, code memory and control) comes to about 84,000 cells.

.. list-table::
   :header-rows: 1

   * - LANES
     - Cells
     - Source
   * - 128
     - 178,686
     - whole design, this run
   * - 96
     - about 154,000
     - lane array alone (69,616) plus the rest
   * - 48
     - 112,260
     - whole design, run r03

LANES is set to 48, the legal value nearest the planned 105,000 cells. A window then takes 43 dwells.
Every size down to 48 lies above 105,000, so no legal value reaches the plan, and the miss of about 7% is listed as open.
