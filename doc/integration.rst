Barbel-PAE integration
======================

``barbel_pae`` is a hard block of 3100 by 1943 um that is placed between the ADC and DAC interface blocks of the chip.
It takes one functional clock, ``clk_core``, which the top brings from the ADC interface block's sample clock,
and makes ``clk_half`` and ``clk_quarter`` itself. The top builds its own copies of the two divided clocks for the AXI fabric
and the timing controller, and these must run in phase with the block's. Port behaviour and the register map are given in the
Barbel-PAE interface document, and the internal clocking in the Barbel-PAE specification.

Release 2.1 (commit 0b9e90f), signed off by release run r37, adds a revision register, spare cells for metal-only changes
and decap cells to release 2.0. It is described in the next section, with its figures from the views of record run r36,
whose final DEF release run r37 rebuilt unchanged; the views that ``make views`` writes on main are those of the 2.1 layout.
Release 2.0 (commit 1e68956), release 1.1's function re-implemented with clock gating, was signed off by release run r25
(release notes). What release 2.0 changes for the top is in the section after it, with its figures from the views of record
run r24, whose final DEF release run r25 rebuilt unchanged (both equal run r23's). Release 1.1 (commit 90290c2), the functional ECO of release 1.0,
is the section after it, with its figures from the third record run of run r13, whose layout release run r14 rebuilt
unchanged. The other figures below are release 1.0's (commit 6ad884a): they come
from run r10 (``make signoff`` from an empty build folder), whose layout the release run r11 rebuilt unchanged and which is also
that of run r09 (the final DEFs are identical), unless a figure names another run. Where release 1.1 or 2.0 changes such a
figure, the sections on those releases or a table beside it say so.

Release 2.1: what changes for the top
-------------------------------------

Release 2.1 keeps release 2.0's function, outline, pins and SRAMs, and adds three things that a chip team needs before
tape-out (specification, Metal-only changes and Decoupling capacitance). The figures below come from the views that
``make views`` wrote in record run r36, against those of release run r25.

- ``REVISION`` at 0x084 reads 0x0002_0100 (interface document, Register map). Releases up to 2.0 read 0 there, so software
  tells release 2.1 and later from the earlier ones by this register, and ``ID`` keeps 0x8A4B_0001. A metal-only change
  counts the low byte up.
- Ports, pin shapes, layers and order and the outline are unchanged: ``scripts/compare_lef_pins.py`` finds the outline of
  3100 by 1943 um and all 339 pins equal to release 2.0's, and ``make pin-check`` holds every signal pin at its 1.0 place.
- The layout holds 80 spare modules (880 cells and 320 ties, all fixed, all inputs tied low, no output connected) and 64
  fixed tie cells of the revision register. None of them is a clock sink or on a scan chain, so the scan chains keep 16 chains
  of 932 or 933 flops and the clock-latency report is not changed by them.
- Every gap of four sites or more in the rows holds a decap cell: 70,086 ``sg13g2_decap_8`` and 17,586 ``sg13g2_decap_4``,
  2.80 nF at the typical corner. The block's own budget for the droop of one cycle's charge is 24 mV, within which the decap
  gives 67 pC of the 717 pC that the workload draws in a cycle. The chip's grid and package must deliver the rest within the
  cycle, and the chip's own supply budget must count the block's static IR drop and this charge (specification, Decoupling
  capacitance).
- The reset of each region of the core comes from its own copy of the retiming flop, released on the same edge as before, so
  the reset timing at the ports is unchanged. ``rst_n`` now loads the first retiming flop and the ten scan bypass muxes of the
  copies, so the slow Liberty model asks ``rst_n`` to arrive 0.496 ns before the clock (release 2.0: -0.919 ns). The budget of
  the integration notes, ``rst_n`` at most 3.9 ns after the clock, still holds with sign-off's margin.
- The clock-latency report gives ``clk_core`` at 2.036 to 2.554 ns (mean 2.394) at the slow corner and 0.911 to 1.134 ns
  (mean 1.069) at the fast one, against 1.897 to 2.362 (2.250) and 0.838 to 1.072 (0.986) in release 2.0; ``clk_half`` and
  ``clk_quarter`` arrive at 2.267 to 2.331 ns at the slow corner. ``scan_clk`` in shift mode arrives at 2.965 to 3.978 ns
  (2.0: 2.603 to 3.446). A top balanced to release 2.0 must be balanced again, by about 0.14 ns at the slow corner.
- The power of the workload run at the typical corner is 110.76 mW (release 2.0: 110.17 mW), of which 0.094 mW is leakage
  (0.031 mW), 0.062 mW of it in the decap cells (``doc/power_2.1.rst``, run r36). The spares and the revision cells add 0.0002 mW.
- The Liberty models differ from release 2.0's by at most 0.16 ns on the ADC, DAC, AXI and event ports
  (``scripts/compare_liberty.py``), and every port keeps its budget in both modes at every corner (sign-off ``slack`` and
  ``sdc`` in run r36).

Release 2.0: what changes for the top
-------------------------------------

Release 2.0 re-implements release 1.1's function with clock gating (specification, Power and clock gating). The figures
below are those of the 2.0 layout (runs r23 and r24, one final DEF, which release run r25 rebuilt; ``make views`` in their
build folders), against the views of release 1.1 rebuilt in its tree.

- Ports, pin shapes, layers and order, and the outline are those of 1.0 and 1.1: ``scripts/compare_lef_pins.py`` finds all
  339 pins of the LEF view equal apart from their antenna figures, which follow the new wiring. The pin script holds every
  signal pin at its 1.0 place (``flow/pin_places.tcl``), and ``make pin-check`` holds the final layout to it.
- The function, the register map and the reset behaviour are those of release 1.1; the locked testbench of 1.1 judges it.
- The clock trees hold 129 clock gates (49 in 1.1), and every gate is open while ``scan_en`` is 1. The clock-latency report
  gives ``clk_core`` at 1.897 to 2.362 ns (mean 2.250) at the slow corner and 0.838 to 1.072 ns (mean 0.986) at the fast
  one, against 2.271 to 2.722 (2.627) and 0.952 to 1.170 (1.112) in 1.1; ``clk_half`` and ``clk_quarter`` arrive at
  2.225 to 2.356 ns at the slow corner (1.1: 2.508 to 2.566). ``scan_clk`` in shift mode arrives at 2.603 to 3.446 ns
  (1.1: 3.025 to 3.977). A top balanced to release 1.1's latency must be balanced again, by about 0.38 ns at the slow corner.
- The power of the workload run at the typical corner is 110.17 mW, against 146.91 mW. The static IR drop on the same layout (sign-off ``ir``) is
  0.14% (1.65 mV) on VDD and 0.09% (1.03 mV) on VSS, against 0.15% and 0.13% in 1.1, at the same assumed strap crossings.
- The Liberty models differ from 1.1's by up to 0.54 ns, mostly as the earlier clock moves every clock-to-output figure
  earlier; every port keeps its budget in both modes at every corner (sign-off ``slack`` and ``sdc`` on runs r23 to r25).

  .. list-table:: Liberty model at the slow corner, release 1.1 and release 2.0 (ns, written by scripts/compare_liberty.py)
     :header-rows: 1

     * - Ports
       - Figure (ns)
       - 1.1, slow
       - 2.0, slow
       - Difference
     * - ``adc``
       - largest setup
       - -0.996
       - -0.799
       - +0.197
     * - ``adc``
       - largest hold
       - 1.787
       - 1.588
       - -0.199
     * - ``dac``
       - least clock-to-output
       - 2.935
       - 2.490
       - -0.445
     * - ``dac``
       - largest clock-to-output
       - 3.091
       - 2.793
       - -0.298
     * - ``axi``
       - largest setup
       - 0.377
       - 0.804
       - +0.427
     * - ``axi``
       - largest hold
       - 1.657
       - 1.402
       - -0.254
     * - ``axi``
       - least clock-to-output
       - 3.859
       - 3.529
       - -0.330
     * - ``axi``
       - largest clock-to-output
       - 4.796
       - 4.288
       - -0.508
     * - ``event``
       - least clock-to-output
       - 4.010
       - 3.467
       - -0.544
     * - ``event``
       - largest clock-to-output
       - 4.518
       - 4.169
       - -0.350
     * - ``rst_n``
       - largest setup
       - -1.081
       - -0.919
       - +0.162
     * - ``rst_n``
       - largest hold
       - 1.498
       - 1.295
       - -0.203
     * - ``scan_in``
       - largest setup
       - -0.045
       - -0.107
       - -0.062
     * - ``scan_in``
       - largest hold
       - 1.703
       - 1.622
       - -0.081
     * - ``clk_core``
       - clock tree, earliest
       - 0.217
       - 0.200
       - -0.017
     * - ``clk_core``
       - clock tree, latest
       - 2.345
       - 2.077
       - -0.268

  Each corner's model is written in a session of its own, with only that corner's Liberty loaded (``flow/views.mk``), so that
  the fast model carries the fast corner's delays: its clock-to-output figures are 42% to 46% of the slow model's (``dac``
  1.132 to 1.264 ns against 2.490 to 2.793 ns), and a hold check at the top sees the block's early outputs.

  .. list-table:: Liberty model at the fast corner, release 1.1 and release 2.0 (ns, written by scripts/compare_liberty.py)
     :header-rows: 1

     * - Ports
       - Figure (ns)
       - 1.1, fast
       - 2.0, fast
       - Difference
     * - ``adc``
       - largest setup
       - -0.454
       - -0.403
       - +0.051
     * - ``adc``
       - largest hold
       - 0.775
       - 0.696
       - -0.079
     * - ``dac``
       - least clock-to-output
       - 1.267
       - 1.132
       - -0.135
     * - ``dac``
       - largest clock-to-output
       - 1.327
       - 1.264
       - -0.064
     * - ``axi``
       - largest setup
       - 0.064
       - 0.281
       - +0.217
     * - ``axi``
       - largest hold
       - 0.755
       - 0.619
       - -0.136
     * - ``axi``
       - least clock-to-output
       - 1.688
       - 1.501
       - -0.187
     * - ``axi``
       - largest clock-to-output
       - 2.056
       - 1.833
       - -0.223
     * - ``event``
       - least clock-to-output
       - 1.758
       - 1.512
       - -0.246
     * - ``event``
       - largest clock-to-output
       - 1.965
       - 1.810
       - -0.155
     * - ``rst_n``
       - largest setup
       - -0.506
       - -0.440
       - +0.066
     * - ``rst_n``
       - largest hold
       - 0.678
       - 0.596
       - -0.082
     * - ``scan_in``
       - largest setup
       - -0.047
       - -0.017
       - +0.030
     * - ``scan_in``
       - largest hold
       - 0.725
       - 0.717
       - -0.008
     * - ``clk_core``
       - clock tree, earliest
       - 0.098
       - 0.091
       - -0.007
     * - ``clk_core``
       - clock tree, latest
       - 1.041
       - 0.914
       - -0.127

Release 1.1: what changes for the top
--------------------------------------

Release 1.1 is release 1.0 with one functional ECO (design review R16), made on the routed 1.0 database
(specification, Release 1.1). For the top:

- Ports, pin positions and layers, pin order, outline, the place of every 1.0 cell that the ECO keeps, and the clock tree are
  those of 1.0, which
  sign-off's layout comparison holds. The LEF view is the same file as 1.0's, byte for byte (views of run r13's third record run
  against those of the 1.0 layout rebuilt in the same run).
- The SDC views differ from 1.0's only in the reference register of each port budget: each budget is written against the register
  whose arrival is nearest the mean arrival of its clock, and the ECO moves the mean by about a picosecond. The budgets are the same.
- The block has 288 registers fewer (14,899 scan flops), and the scan chains are shorter (Scan chains below).
- The Liberty models differ from 1.0's by at most 1 ps in the figures of the table below, written by
  ``scripts/compare_liberty.py`` from the two sets of views (each figure at zero transition and the least load of its table).
  The ECO puts a hold buffer before ``u_sample_frontend.adc_q[38]``, which lengthens that input's path inside the block; the
  largest ADC setup and hold figures stand at other pins and move by 1 ps.

  .. list-table:: Liberty model at the slow corner, 1.0 and 1.1 (ns)
     :header-rows: 1

     * - Ports
       - Figure (ns)
       - 1.0, slow
       - 1.1, slow
       - Difference
     * - ``adc``
       - largest setup
       - -0.997
       - -0.996
       - +0.001
     * - ``adc``
       - largest hold
       - 1.788
       - 1.787
       - -0.001
     * - ``dac``
       - least clock-to-output
       - 2.935
       - 2.935
       - +0.000
     * - ``dac``
       - largest clock-to-output
       - 3.091
       - 3.091
       - +0.000
     * - ``axi``
       - largest setup
       - 0.378
       - 0.377
       - -0.000
     * - ``axi``
       - largest hold
       - 1.656
       - 1.657
       - +0.000
     * - ``axi``
       - least clock-to-output
       - 3.859
       - 3.859
       - +0.000
     * - ``axi``
       - largest clock-to-output
       - 4.796
       - 4.796
       - +0.000
     * - ``event``
       - least clock-to-output
       - 4.010
       - 4.010
       - +0.000
     * - ``event``
       - largest clock-to-output
       - 4.518
       - 4.518
       - +0.000
     * - ``rst_n``
       - largest setup
       - -1.082
       - -1.081
       - +0.001
     * - ``rst_n``
       - largest hold
       - 1.499
       - 1.498
       - -0.001
     * - ``scan_in``
       - largest setup
       - -0.045
       - -0.045
       - +0.000
     * - ``scan_in``
       - largest hold
       - 1.703
       - 1.703
       - -0.000
     * - ``clk_core``
       - clock tree, earliest
       - 0.217
       - 0.217
       - +0.000
     * - ``clk_core``
       - clock tree, latest
       - 2.346
       - 2.345
       - -0.001

  .. list-table:: Liberty model at the fast corner, 1.0 and 1.1 (ns)
     :header-rows: 1

     * - Ports
       - Figure (ns)
       - 1.0, fast
       - 1.1, fast
       - Difference
     * - ``adc``
       - largest setup
       - -0.455
       - -0.454
       - +0.000
     * - ``adc``
       - largest hold
       - 0.775
       - 0.775
       - -0.000
     * - ``dac``
       - least clock-to-output
       - 1.267
       - 1.267
       - -0.000
     * - ``dac``
       - largest clock-to-output
       - 1.327
       - 1.327
       - +0.000
     * - ``axi``
       - largest setup
       - 0.064
       - 0.064
       - -0.000
     * - ``axi``
       - largest hold
       - 0.754
       - 0.755
       - +0.000
     * - ``axi``
       - least clock-to-output
       - 1.688
       - 1.688
       - +0.000
     * - ``axi``
       - largest clock-to-output
       - 2.056
       - 2.056
       - +0.000
     * - ``event``
       - least clock-to-output
       - 1.758
       - 1.758
       - +0.000
     * - ``event``
       - largest clock-to-output
       - 1.965
       - 1.965
       - +0.000
     * - ``rst_n``
       - largest setup
       - -0.507
       - -0.506
       - +0.000
     * - ``rst_n``
       - largest hold
       - 0.679
       - 0.678
       - -0.000
     * - ``scan_in``
       - largest setup
       - -0.047
       - -0.047
       - +0.000
     * - ``scan_in``
       - largest hold
       - 0.725
       - 0.725
       - -0.000
     * - ``clk_core``
       - clock tree, earliest
       - 0.098
       - 0.098
       - +0.000
     * - ``clk_core``
       - clock tree, latest
       - 1.041
       - 1.041
       - -0.000

- Clock arrival (Clock latency below) moves by at most 4 ps of least or largest arrival at the slow corner and 1 ps at the fast
  one; ``clk_core`` reaches 288 sinks fewer. The crossing skews move by up to 24 ps and stay within -0.191 to +0.186 ns.

Views
-----

``make views`` writes the hand-off views of the released layout. At release 1.1 that is the layout of the functional ECO, and
the views go into ``build/eco1/views``, with the log of each session in ``build/eco1/views_log``; make builds release 1.0 and
applies the ECO first when either is out of date. ``make views RELEASE=1.0`` writes the views of the 1.0 layout into
``build/flow/views`` (logs in ``build/flow/views_log``), from the database and the GDS of the flow's ECO stage.
The sessions that write and check the views have a time-out of 600 s, and each must exit with status 0.
The views are read back by the view check (see below), and the clock-latency report is written last.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Corner
     - How it is written
   * - ``barbel_pae.gds``
     - the routed layout, merged with the cell and SRAM layouts
     - all
     - copied from the GDS of the ECO stage
   * - ``barbel_pae.lef``
     - outline, 337 signal pins, ``VDD`` and ``VSS`` pins on TopMetal1, obstructions over the die on Metal1 to Metal5
     - all
     - abstract of the final database, with its obstructions cut back to the signal layers
   * - ``barbel_pae.v``, ``barbel_pae_pg.v``
     - routed netlist, without and with supply pins
     - all
     - written from the final database
   * - ``barbel_pae_func.sdc``, ``barbel_pae_shift.sdc``
     - constraints of each mode
     - all
     - the project's constraints read on the extracted layout and written back by the timer, with ``scan_en`` held as in sign-off
   * - ``barbel_pae_slow.lib``, ``barbel_pae_typ.lib``, ``barbel_pae_fast.lib``
     - timing model of the block in functional mode, one clock pin
     - one each
     - one corner a session, with only that corner's cell and SRAM Liberty files loaded, and the driving cell taken off ``clk_core``
   * - ``barbel_pae_slow.spef``, ``barbel_pae_typ.spef``, ``barbel_pae_fast.spef``
     - extracted parasitics of the routed nets
     - one each
     - extracted in the same session as the Liberty model of that corner
   * - ``barbel_pae_clock_latency.rpt``
     - clock arrival at the registers and SRAMs, crossing skew and SRAM path slack
     - slow and fast
     - the clock script in ``func`` and ``shift`` mode, with the SPEF view of each corner

The corners are those of the kit's Liberty files.

.. list-table::
   :header-rows: 1

   * - Corner
     - Standard cells
     - SRAM
   * - slow
     - ``sg13g2_stdcell_slow_1p08V_125C``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C``
   * - typ
     - ``sg13g2_stdcell_typ_1p20V_25C``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C``
   * - fast
     - ``sg13g2_stdcell_fast_1p32V_m40C``
     - ``RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C``

The kit's extraction rules hold one nominal process model, so the three SPEF views carry the same wires with the same resistance
and capacitance. In run r10 they differ only in a few values of one net, in the fourth digit. Sign-off times the slow corner with
1.12 times that capacitance and the fast corner with 0.88 times it (sign-off of run r10 reports 1,376 pF of wire at slow, 1,229 pF at
typical and 1,081 pF at fast). A top that reads the SPEF views must scale them by the same factors to time the block as sign-off did.
The Liberty models are computed at the nominal capacitance of the router's extraction. The clock-latency report is timed on
OpenROAD's extraction of the same layout at the capacitance of sign-off's corners; on the clock tree the two extractions differ by up to 0.09 ns
of arrival at the slow corner.

The SDC views need no file or procedure of the project. Each port budget is written against a named reference register,
the one whose clock arrival is nearest the mean arrival of its clock at the block's registers. Both views hold ``scan_mode``
and ``scan_en`` by case analysis, and both set the 5% early and late derates and the clock uncertainties of the specification.

A layout other than the flow's is given by three overrides, as it was for the views of run r09 during the closure, with ``LAYOUT``
standing for the folder that holds it. ``ECO_DEF`` is the DEF that the clock-latency rule reads.

.. code-block:: sh

   make views BUILD=build/VIEWS_FOLDER VIEWS_ODB=LAYOUT/6_final.odb \
     VIEWS_GDS=LAYOUT/eco_final.gds ECO_DEF=LAYOUT/eco_final.def

View check
~~~~~~~~~~

The view check (``make views-check``, part of ``make views``) holds the views against the layout at the slow corner, and
the fast model and SPEF against the layout at the fast corner in sessions of their own.
It reads both SDC views back into the netlist and requires them to be written again unchanged (1,021 lines in ``func`` and
1,013 in ``shift``, runs r09 and r10). It checks that each signal pin of the LEF stands on its edge and layer, that the supply pins lie on
TopMetal1 only, that the obstructions cover Metal1 to Metal5, and that the Liberty model has the same 337 pins.
It then places the block under a small top with registers and divided clocks of its own, and times 16 ports (32 setup and hold slacks)
once through the slow model and once flat, through the routed netlist with the slow SPEF. The check fails when a slack is missing
or when the two differ by more than 25 ps. In runs r09 and r10 it passed with a worst difference of 20.4 ps, at ``adc_valid`` hold.
On the layout of release 2.1 (run r40) the worst difference was 9.7 ps at the slow corner and 8.6 ps at the fast one. A fast
model written with the slow corner loaded would give the slow delays, and the top would read the block's hold 1.5 ns better
than it is (``dac_valid``), so the fast corner is checked as well.
The model gives each port a lumped capacitance where the flat timing drives the resistance of the port net, so the two can
differ by some picoseconds on a long port net.

Ports
-----

Every data and control input has a register directly behind it, and every data and control output comes from a register,
apart from the AXI ready outputs (interface document, Ports). Pin positions are read from the LEF view of run r09, the same layout as r10, and are given
in um along the edge from the south-west corner. All pins are 0.2 by 0.72 um.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Position (um)
     - Clock
     - Budget outside the block, ``func`` (ns)
     - Budget, ``shift`` (ns)
   * - ``adc_valid``, ``adc_data[63:0]``
     - west
     - Metal3
     - y 1112.6 to 1166.3
     - ``clk_core``
     - input 3.1
     - input 20.0
   * - ``dac_valid``, ``dac_data[79:0]``
     - east
     - Metal3
     - y 1436.0 to 1886.2
     - ``clk_core``
     - output 3.5
     - output 20.0
   * - ``s_axi_*``
     - north
     - Metal2
     - x 20.6 to 201.1
     - ``clk_half``
     - input and output 7.0
     - input and output 20.0
   * - ``evt_valid``, ``evt_data[31:0]``
     - north
     - Metal2
     - x 202.1 to 232.8
     - ``clk_quarter``
     - output 15.6
     - output 20.0
   * - ``clk_core``
     - south
     - Metal2
     - x 1559.5
     - clock pin
     - --
     - --
   * - ``rst_n``
     - south
     - Metal2
     - x 232.8
     - ``clk_core``
     - input 3.9
     - input 20.0
   * - ``scan_clk``
     - south
     - Metal2
     - x 231.8
     - clock pin in ``shift``
     - --
     - --
   * - ``scan_mode``, ``scan_en``
     - south
     - Metal2
     - x 230.9 and 109.0
     - none, held by case analysis
     - --
     - --
   * - ``scan_in[15:0]``
     - south
     - Metal2
     - x 20.6 to 229.9
     - ``clk_core`` in ``func``, ``scan_clk`` in ``shift``
     - input 3.1
     - input 20.0
   * - ``scan_out[15:0]``
     - south
     - Metal2
     - x 2867.0 to 2881.4
     - ``clk_core`` in ``func``, ``scan_clk`` in ``shift``
     - output 3.1
     - output 20.0

Each budget is the maximum input or output delay outside the block, counted from the mean arrival of its clock at the block's
registers. All minimum delays are 0 ns. A port on a divided clock is timed on that clock as it stands at the boundary,
so the AXI ports are launched and captured by the top on its copy of ``clk_half``, and the event port is captured
on its copy of ``clk_quarter``. In ``func`` the scan ports carry the 3.1 ns budget against ``clk_core`` only so that they are timed
there. They have no function in that mode.

The requirements give no drive or load for the neighbouring blocks. The constraints assume that an ``sg13g2_buf_4`` drives every
input and that every output carries 10 fF, and the top must confirm both. The Liberty model leaves the driver off ``clk_core``,
because the top drives that pin from its own tree.

Clocks
------

``clk_core`` enters at x 1559.5 um on the south edge, 9.5 um east of the middle. Inside, the core bypass mux drives the core tree
and clocks the two divider flops directly, ahead of the core tree. Each divided clock passes a bypass mux before its tree.
The trees are built so that every functional clock reaches every flop and SRAM within 3.0 ns of the pin, the divider included,
which is the figure the ADC and DAC interface blocks are built to. Skew is at most 0.6 ns within each domain and between
``clk_core`` and each divided clock at the flops of every crossing.

The dividers are aligned by reset, so the top's copies of ``clk_half`` and ``clk_quarter`` must be built from the same ``rst_n``
and follow the same sequence. In the table, ``e`` is the first ``clk_core`` edge that samples ``rst_n`` low and ``c`` counts the
rising edges of ``clk_core``, with ``c = 0`` at the first edge that samples ``rst_n`` high.

.. list-table::
   :header-rows: 1

   * - Edge
     - Divided clocks
   * - ``e + 1``
     - last possible rising edge of either clock, and the last high phase of ``clk_quarter`` can be one core cycle long
   * - ``e + 2``
     - both low from this edge on, with no pulse shorter than one core cycle
   * - until ``c = 2``
     - both held low
   * - ``c = 2``
     - first rising edge of both
   * - every even ``c`` from then on
     - rising edge of ``clk_half``
   * - every ``c`` with ``c mod 4 = 2``
     - rising edge of ``clk_quarter``

Clock latency
~~~~~~~~~~~~~

The clock-latency report gives the arrival of each clock at each register and SRAM clock pin, from the ``clk_core`` pin in ``func``
and from the ``scan_clk`` pin in ``shift``. The top balances its clocks against it. Arrivals are read with the 5% late derate,
and the early column gives the least arrival with the early derate. The divider column is the arrival at the two divider flops,
which are clocked from the root mux and count for insertion delay but not for skew. Crossing skew is the launch clock pin less
the capture clock pin over all register-to-register paths between ``clk_core`` and the divided clock, in both directions,
with the late derate on both.

.. list-table:: Clock arrival in ns, runs r10 and r11, release 1.0 (build/flow/views/barbel_pae_clock_latency.rpt)
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Least
     - Mean
     - Largest
     - Early least
     - Divider
     - Crossing skew
   * - ``clk_core``
     - slow
     - 13,995
     - 2.271
     - 2.628
     - 2.722
     - 2.049
     - 0.339
     - --
   * - ``clk_half``
     - slow
     - 475
     - 2.509
     - 2.540
     - 2.563
     - 2.254
     - 0.339
     - -0.178 to +0.197
   * - ``clk_quarter``
     - slow
     - 729
     - 2.527
     - 2.537
     - 2.551
     - 2.270
     - 0.339
     - -0.191 to +0.158
   * - ``clk_core``
     - fast
     - 13,995
     - 0.952
     - 1.113
     - 1.171
     - 0.859
     - 0.134
     - --
   * - ``clk_half``
     - fast
     - 475
     - 1.116
     - 1.130
     - 1.142
     - 1.003
     - 0.134
     - -0.051 to +0.032
   * - ``clk_quarter``
     - fast
     - 729
     - 1.132
     - 1.142
     - 1.154
     - 1.018
     - 0.134
     - -0.024 to +0.025
   * - ``scan_clk``
     - slow
     - 15,199
     - 3.025
     - 3.818
     - 3.977
     - 2.726
     - 1.594
     - --
   * - ``scan_clk``
     - fast
     - 15,199
     - 1.245
     - 1.521
     - 1.601
     - 1.123
     - 0.565
     - --

Release 1.1 (run r13, third record run, ``build/eco1/views/barbel_pae_clock_latency.rpt``) gives the same figures within 4 ps,
with 288 ``clk_core`` and ``scan_clk`` sinks fewer:

.. list-table:: Clock arrival in ns, release 1.1
   :header-rows: 1

   * - Clock
     - Corner
     - Sinks
     - Least
     - Mean
     - Largest
     - Early least
     - Divider
     - Crossing skew
   * - ``clk_core``
     - slow
     - 13,707
     - 2.271
     - 2.627
     - 2.722
     - 2.049
     - 0.339
     - --
   * - ``clk_half``
     - slow
     - 475
     - 2.508
     - 2.541
     - 2.566
     - 2.254
     - 0.339
     - -0.176 to +0.186
   * - ``clk_quarter``
     - slow
     - 729
     - 2.527
     - 2.537
     - 2.551
     - 2.270
     - 0.339
     - -0.191 to +0.161
   * - ``clk_core``
     - fast
     - 13,707
     - 0.952
     - 1.112
     - 1.170
     - 0.859
     - 0.134
     - --
   * - ``clk_half``
     - fast
     - 475
     - 1.116
     - 1.130
     - 1.142
     - 1.003
     - 0.134
     - -0.050 to +0.032
   * - ``clk_quarter``
     - fast
     - 729
     - 1.132
     - 1.142
     - 1.154
     - 1.018
     - 0.134
     - -0.031 to +0.024
   * - ``scan_clk``
     - slow
     - 14,911
     - 3.025
     - 3.816
     - 3.977
     - 2.726
     - 1.594
     - --
   * - ``scan_clk``
     - fast
     - 14,911
     - 1.245
     - 1.520
     - 1.601
     - 1.123
     - 0.565
     - --

The least ``clk_core`` arrival is at an SRAM, since the SRAM clock pins are clocked ahead of their read registers.
The 12 SRAMs take ``clk_core`` at 2.271 to 2.453 ns and the flops at 2.542 to 2.722 ns at the slow corner.
The figures are timed with the extracted wires at the capacitance of sign-off's corners (1.12 times nominal at the slow corner,
0.88 at the fast one), by the same script and extraction as the clock check of ``make signoff``.
The 3.0 ns and 0.6 ns limits hold at both corners, with 0.28 ns and 0.15 ns to spare at the slow corner. They bind the
functional clocks only, and ``scan_clk`` is reported for the balancing of the test clock.

Timing with the Liberty model
-----------------------------

The model has one clock pin, ``clk_core``, so the arcs of the AXI ports and the event port stand against ``clk_core``
although their registers run on ``clk_half`` and ``clk_quarter``. The top must give those paths the cycles of the clock that
their registers run on, wherever it uses the model. These multicycle paths are not exceptions of the design. They restore the
periods that the single clock pin hides, and the netlist with the SDC views needs none of them.

.. list-table::
   :header-rows: 1

   * - Paths at the model
     - Setup
     - Hold
   * - inputs launched by the top on ``clk_half``
     - 2, ``-end``
     - 1, ``-end``
   * - outputs captured by the top on ``clk_half``
     - 2, ``-start``
     - 1, ``-start``
   * - outputs captured by the top on ``clk_quarter``
     - 4, ``-start``
     - 3, ``-start``

With ``top_core`` standing for the top's clock at the ``clk_core`` pin and ``top_half`` and ``top_quarter`` for its copies,
the view check applies them as follows, with its clock names replaced.

.. code-block:: tcl

   set_multicycle_path -setup -end 2 -from [get_clocks top_half] -to [get_clocks top_core]
   set_multicycle_path -hold -end 1 -from [get_clocks top_half] -to [get_clocks top_core]
   set_multicycle_path -setup -start 2 -from [get_clocks top_core] -to [get_clocks top_half]
   set_multicycle_path -hold -start 1 -from [get_clocks top_core] -to [get_clocks top_half]
   set_multicycle_path -setup -start 4 -from [get_clocks top_core] -to [get_clocks top_quarter]
   set_multicycle_path -hold -start 3 -from [get_clocks top_core] -to [get_clocks top_quarter]

The model's setup and hold checks include the block's 5% derates, but its clock-to-output and clock-tree delays do not,
so the top applies its own derates to the model as to any cell. In a session on the run r09 views with the top's derates
taken off, the output slacks of the model still agreed with the flat timing within 6 ps, and its input slacks came out
130 to 200 ps below it.

The small top of the view check clocks its registers at the clock pin, with no tree. The block's inputs then show hold slacks
of -0.38 to -0.72 ns on the ADC ports, -0.84 to -0.86 ns on the AXI ports and -1.27 ns on ``rst_n`` (run r09, slow corner, in the model
and the flat timing alike). A top whose launching registers are clocked near the latencies of the report clears them.
Otherwise the top must repair hold on those nets.

Reset
-----

The top's reset controller asserts ``rst_n`` at any time and releases it synchronously to ``clk_core``. The release is a timed
input with a budget of 3.9 ns, and the same release must drive the top's divider copies. The block retimes ``rst_n`` by two flops
on the muxed core clock before it clears anything.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Condition
   * - ``rst_n``
     - ``clk_core``
     - 8 ``clk_core`` cycles
     - asserted at any time, released synchronously
   * - ``s_axi_aresetn``
     - ``clk_half``
     - 2 ``clk_half`` cycles
     - asserted while ``rst_n`` is high, and at power-up held low until at least edge ``c = 2``

As built, ``rst_n`` needs only two edges low to stop both divided clocks, and the eight cycles leave margin for the top's
dividers. ``s_axi_aresetn`` must be held at power-up because the AXI side has no clock while ``rst_n`` is low.
After the release the retimed reset goes high after edge ``c = 1``, the divided clocks first rise at ``c = 2``,
and the first AXI transfer can be accepted at ``c = 4``. While ``rst_n`` is low and until the dividers restart, the AXI ready
outputs are low. What each reset clears and keeps is given in the interface document (Resets).

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_mode``
     - ``scan_en``
     - Clocks
     - Constraints
   * - ``func``
     - 0
     - 0
     - ``clk_core`` from the pin, ``clk_half`` and ``clk_quarter`` from the dividers
     - ``barbel_pae_func.sdc``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` at 50 ns through all three bypass muxes, with the dividers and the reset retiming bypassed
     - ``barbel_pae_shift.sdc``
   * - capture
     - 0
     - 0
     - ``clk_core`` pulses at 7.81 ns, the dividers starting from their reset state
     - timed by ``func``

The constraints hold ``scan_mode`` and ``scan_en`` by case analysis in both modes, so neither has a timed path and the top must keep
them static within a mode. Every flop is an ``sg13g2_sdfrbp_1`` on one of 16 chains, the divider and reset retiming flops included,
and every clock gate takes ``scan_en`` on its test input.

Capture runs on the functional clocks. The test controller drives this sequence, with times from the last shift edge of
``scan_clk`` and with ``scan_clk`` and ``clk_core`` low (specification, Clocks, resets and modes).

#. The last shift loads the divider flops and their core-domain copies with 0 and both reset retiming flops and the ten
   regional copies of the second one with 1, so that the core is not cleared when the bypass turns off.
#. ``scan_en`` falls, and ``scan_mode`` falls at least 12.5 ns later.
#. The first ``clk_core`` pulse comes at least 25 ns after ``scan_mode`` falls, and further pulses follow at 7.81 ns.
#. After the last pulse, with ``clk_core`` low, ``scan_mode`` and then ``scan_en`` rise, and the chains shift out.

When the pulse count is not a multiple of four, a divided clock can still be high when its mux returns to ``scan_clk``.
The switch then gives only a falling edge, which no flop samples.

Scan chains
~~~~~~~~~~~

Chain ``n`` runs from ``scan_in[n]`` to ``scan_out[n]``. The lengths below were traced on the run r09 layout, the same as r10's, and the scan shift
bench (``make netlist-scan``) shifted all 16 chains of its netlist with no wrong bit. No chain inverts between its ports.
The chains hold all 15,187 scan flops of the block.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - Lockup latches each
   * - 0, 1
     - 950
     - 1
   * - 2
     - 950
     - 0
   * - 3 to 15
     - 949
     - 0

A load of the longest chain takes 950 ``scan_clk`` cycles, 47.5 us at 20 MHz.

In release 1.1 the ECO takes 288 registers off the chains, each chain closing over the gap, so the chains hold 14,899 scan flops.
The lengths below were traced on the 1.1 layout by ``make netlist-checks`` in run r13's third record run, whose scan shift bench
shifted all 16 chains with no wrong bit and whose capture bench passed at both corners. The longest chain is still 950 flops.

.. list-table:: Scan chains, release 1.1
   :header-rows: 1

   * - Chains
     - Flops each
     - Lockup latches each
   * - 0, 1
     - 950
     - 1
   * - 2
     - 950
     - 0
   * - 3, 4, 6, 13, 15
     - 949
     - 0
   * - 5, 7, 8, 9, 10, 11, 12, 14
     - 916, 881, 823, 937, 933, 941, 925, 948
     - 0

SRAM test pins
~~~~~~~~~~~~~~

The 12 SRAMs are RM_IHPSG13_1P_512x64_c2_bm_bist macros behind the ``sram_512x64`` wrapper, which ties ``A_BIST_CLK``,
``A_BIST_EN``, ``A_BIST_MEN``, ``A_BIST_WEN`` and ``A_BIST_REN`` to 0 and ``A_BIST_ADDR``, ``A_BIST_DIN`` and ``A_BIST_BM`` to zero,
and holds ``A_DLY`` at 1. No BIST pin of a macro reaches the block's ports, and the macros are not on the scan chains.
The four code memories can be written and read back over AXI, and the finished half of the store can be read
(interface document, Register map).

Power
-----

The block has one supply net, ``VDD``, and one ground net, ``VSS``. The SRAM array supply is joined to ``VDD`` inside the block.
Its supply pins are the vertical TopMetal1 straps that cover the core, and TopMetal2 is left to the chip grid, whose straps
join the block where they cross its TopMetal1 straps.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Use
   * - Metal1
     - horizontal
     - followpins of the cell rows
   * - Metal5
     - horizontal
     - straps 2.0 um wide at a pitch of 75.6 um, and straps across every SRAM
   * - TopMetal1
     - vertical
     - the supply pins, 3.2 um wide, pitch 75.6 um
   * - TopMetal2
     - horizontal
     - not used in the block, left to the chip grid

.. list-table::
   :header-rows: 1

   * - Pin
     - Straps
     - x of the strap centres (um)
     - y (um)
   * - ``VDD``
     - 40
     - 85.68 + 75.6 k
     - 11.12 to 1931.80
   * - ``VSS``
     - 41
     - 47.88 + 75.6 k
     - 10.71 to 1932.21

The chip's TopMetal2 grid is assumed to run one ``VDD`` and one ``VSS`` strap in every 100 um, ``VDD`` at y = 25 + 100 k um
and ``VSS`` at y = 75 + 100 k um. The block's static drop is computed with ideal supplies at the points where those straps cross
its TopMetal1 straps, 800 points on ``VDD`` and 779 on ``VSS``. The pitch is an assumption, and the chip plan must confirm it.

The limit is 3% per rail, 32.4 mV at the slow corner. The drops of the chip grid and of the block add, and the block takes the
whole 3% because the chip plan gives it no share yet. When the chip plan sets a share, the block's limit is tightened to it.

.. list-table::
   :header-rows: 1

   * - Rail
     - Static drop, sign-off runs r10 and r11
   * - ``VDD``
     - 1.74 mV (0.15%)
   * - ``VSS``
     - 1.57 mV (0.13%)

Sign-off computed the drop from the power of its workload run at the typical corner (148.9 mW), so the percentages are of 1.20 V.

Not run and assumed
-------------------

- The typical Liberty and SPEF views are written but not checked, and the typical corner is not a target.
- The view check runs at the slow corner only. The fast model, which carries the hold target, is not compared with flat timing.
- The view check compares 16 of the 337 signal ports.
- No SPEF view is scaled to its corner. The three SPEFs carry the nominal capacitance, where sign-off uses 1.12 and 0.88 times it.
- The Liberty model covers ``func`` only. Shift-mode timing at the top needs the netlist, the SPEF and the ``shift`` SDC view.
- The model has no timing on 31 pins: ``scan_clk``, ``scan_mode``, ``scan_en``, ``scan_out[15:0]`` (held low by ``scan_mode``
  in ``func``), ``s_axi_araddr[1:0]``, ``s_axi_awaddr[1:0]``, ``s_axi_arprot``, ``s_axi_awprot`` (not read), and
  ``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` (always 0, since the slave answers only OKAY and SLVERR).
- The SPEF view joins the hierarchy only where a port net goes on at the top, so a top that leaves a port unconnected
  gets that net partly annotated. The view check's top joins all ports for this reason.
- ``rst_n`` stands at x 232.8 um on the south edge, beside the scan ports in the west end column, as the floorplan
  document gives (Pins). The view check holds only its edge.
- ``clk_core`` stands 9.5 um from the middle of the south edge, against the 10 um that the view check allows.
- The static drop figure rests on the assumed chip strap pitch.
- The drivers and loads at the ports are assumed and must be confirmed by the top.
- The capture bench of the routed netlist (``make netlist-capture``) runs with the delays of a nominal extraction of the layout,
  not scaled to sign-off's corners.
