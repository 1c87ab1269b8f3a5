Run r28: decap cells beside every cell type
===========================================

Release 2.0 filled with plain filler because ``flow/config.mk`` said that the kit's decap cells break Metal1 spacing. No run
had recorded a marker, rule or cell pair for it. Run r28 tested the claim on a test layout before the decap cells went into
the fill stage of release 2.1.

``scripts/decap_neighbours.py build`` wrote two test layouts from the kit's cell layouts, read at run time. In the first,
``sg13g2_decap_4`` and ``sg13g2_decap_8`` stand abutted on both sides of each of the 61 cell types of run r27's final DEF and of
the two decap cells themselves, in rows of 3.78 um on 0.48 um sites with the Metal1 rails of ``flow/pdn.tcl``, in N and FS rows,
with both orientations of the cell and of the decap, and with decap tiled over the rows above and below. That makes 1,008
blocks, and 16 more hold a lone decap cell at a row end and at the edge of a halo. The second layout, the control, has plain
fill cells in place of the decap cells. The kit's KLayout deck ran every rule on both, the extra ones and the antenna rules
included (``run_drc.py --mp=6 --density_thr=1 --antenna``, 294 s and 400 s).

.. list-table::
   :header-rows: 1

   * - Rule
     - With decap
     - With fill
   * - AFil.g, minimum global Activ density 35%
     - 1
     - 1
   * - GFil.g, minimum global GatPoly density 15%
     - 1
     - 1
   * - M1.j to M5.j, minimum global MetalN density 35%
     - 5
     - 5
   * - TM1.c and TM2.c, minimum global TopMetalN density 25%
     - 2
     - 2
   * - any other rule
     - 0
     - 0

The nine markers in each layout are the global density rules, which a small layout without metal fill fails. None lies in a
block, and no rule marks a decap cell beside any neighbour, at a row end or at a halo edge. The closest Metal1 to the cell edge
between the rails is 0.13 um in ``sg13g2_decap_4`` and 0.155 um in ``sg13g2_decap_8``, and 0.105 um in any cell that the
design uses (``sg13g2_and2_1``), so two neighbours' Metal1 stand at least 0.235 um apart, above M1.b (0.18 um) and M1.e
(0.22 um). The decap cells' LEF Metal1 equals their layout's, so the router sees the same shapes.

The test was seen to fail on a bad input: two Metal1 boxes put 0.10 um from a rail end gave two M1.b markers, each reported in
its own block. The test does not cover cells that the design does not use, metal fill or the whole layout. The whole layout
with decap is checked by every rule in the record run of release 2.1.

``scripts/decap_capacitance.py`` simulates the kit's cell netlists with its transistor models in ngspice:

.. list-table::
   :header-rows: 1

   * - Cell
     - Typical, 1.2 V, 27 C (fF)
     - Slow, 1.08 V, 125 C (fF)
   * - ``sg13g2_decap_4``
     - 17.92
     - 17.07
   * - ``sg13g2_decap_8``
     - 35.46
     - 33.77

A hand estimate from the devices' gate areas and the models' oxide thickness (2.24 nm and 1.97 nm) gives 24.0 fF and
48.0 fF, so the simulated figures are 0.75 of it, as expected once inversion and poly depletion are counted. The figures are
gate capacitance alone, since the cell netlists hold no well junction.
