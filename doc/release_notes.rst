Barbel-PAE release notes
========================

Barbel-PAE has been released four times. Each release is a commit of main, and its release run is
``make signoff SIGNOFF_FLAGS=--release`` in a fresh clone of that commit with an empty build folder. The run rebuilds
synthesis and every flow stage, signs the layout off at the release bars with the release faults planted, and runs every own
check of the project on it.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Release run
     - Sign-off configuration
     - Final DEF in the build folder of the release run
   * - 2.1
     - 0b9e90f
     - r37, 135 minutes
     - ``signoff/barbel_pae.toml``
     - ``build/flow/results/eco_final.def``, md5 101146a394c1fce943190421419c793e
   * - 2.0
     - 1e68956
     - r25, 83 minutes
     - ``signoff/barbel_pae.toml``
     - ``build/flow/results/eco_final.def``, md5 c5a361b0f6f6f5f0b3cb62e7da507efe
   * - 1.1
     - 90290c2
     - r14, 106 minutes
     - ``signoff/barbel_pae_eco1.toml``
     - ``build/eco1/results/eco_final.def``, md5 62aaac5d4267e04863e906ec4fc065bd
   * - 1.0
     - 6ad884a
     - r11
     - ``signoff/barbel_pae.toml`` of that commit
     - ``build/flow/results/eco_final.def``, md5 a9ebba8f603777a4fb10985ee174b0df

Release 2.1
-----------

Release 2.1 is commit 0b9e90f, and it is signed off. It keeps release 2.0's function, outline, pins and SRAMs and adds what a
chip's tape-out expects of the block: a revision register that a metal-only change can set (``REVISION`` at 0x084, 0x0002_0100,
from 32 tie-cell pairs), 80 modules of spare cells (880 cells and 320 ties), decap cells in the fill (70,086
``sg13g2_decap_8`` and 17,586 ``sg13g2_decap_4``, 2.80 nF at typical), and a copy of the retimed reset for each of ten regions
(specification, Metal-only changes, Decoupling capacitance, and Clocks, resets and modes).

Release run r37 ran ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of 0b9e90f with an empty build folder. It
rebuilt synthesis and every flow stage, signed off ``signoff/barbel_pae.toml`` at the release bars and ran every own check on
the layout. It ended with:

.. code-block:: text

   SIGNOFF PASS barbel_pae: 31 passed; not applicable: frozen, rebuilt, levels
   make signoff (main): SIGNOFF PASS and every own check passes

The layout passes in both modes at the slow, typical and fast corners. Both release faults were planted and caught, and the
figures equal those of record run r36 (``runs/signoff.csv``). The run took 135 minutes (``runs/r37_release21.rst``). Its
final DEF is that of runs r35 and r36, sha256 dbf5df6b17806008c777d40fe6daf251625d24877893830763fe7dd28d8037fa. Record run r36
on the same inputs ran the DRC decks' extra rules as well, with no marker (``runs/r36_record21.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r25)
     - Release 2.1 (r37)
   * - worst setup, ``func`` at the slow corner
     - +0.042 ns, recovery of ``u_reset_sync.data_out`` into ``band[1].start_stage[1]``
     - +0.122 ns, a store data path; that recovery check +3.803 ns, from ``u_reset_sync.copies[3]``
   * - worst hold, every mode and corner
     - +0.043 ns, ``adc_data[19]`` in ``shift`` at the fast corner
     - +0.071 ns, ``adc_data[47]`` there; ``adc_data[19]`` +0.097 ns
   * - ``clk_core`` insertion delay and skew, slow corner
     - 2.362 ns, 0.464 ns
     - 2.554 ns, 0.518 ns
   * - ``clk_core`` insertion delay and skew, fast corner
     - 1.072 ns, 0.234 ns
     - 1.134 ns, 0.223 ns
   * - power of the workload run, typical corner (goal 117.5 mW)
     - 110.17 mW, 0.031 mW leakage
     - 110.76 mW, 0.094 mW leakage
   * - static IR drop on VDD
     - 0.14%
     - 0.17%
   * - cells in the synthesis log
     - 109,453
     - 110,157

Known weaknesses at the release:

- The decap's 2.80 nF is 9% of the 29.9 nF that would hold a core cycle's charge within the block's droop budget of 24 mV.
  No dynamic droop was simulated.
- The core clock tree's latency moved by up to 0.55 ns between trial layouts for small changes of the placement, and the
  release keeps 0.446 ns of insertion and 0.082 ns of skew to spare at the slow corner.
- Mutant 108 of the control draw (``agg_code_q`` never reset) survived both benches of the release. The control bench's run
  ``reset_select`` on main, after the release, catches it (run r39).
- No metal-only change was made. The base-layer comparison and a trial change came after the release (run r38).
- Sign-off's DRC check did not check density, and the release run left out the extra rules, which record run r36 ran.

Release 2.0
-----------

Release 2.0 is commit 1e68956, and it is signed off. It re-implements release 1.1's function with clock gating, for less
power on the workload, in the same outline and with the same pins (specification, Power and clock gating). The sources carry
the 1.1 function, ``tb/`` and ``model/`` equal the locked testbench of release 1.1, and 80 new clock gates stand in the RTL
(129 in all).

Release run r25 ran ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone of 1e68956 with an empty build folder. It
rebuilt synthesis and every flow stage, signed off ``signoff/barbel_pae.toml`` at the release bars and ran every own check on
the layout. It ended with:

.. code-block:: text

   SIGNOFF PASS barbel_pae: 31 passed; not applicable: frozen, rebuilt, levels
   make signoff (main): SIGNOFF PASS and every own check passes

The layout passes in both modes (``func``, ``shift``) at the slow, typical and fast corners. Both release faults were planted
and caught, and the figures equal those of record run r24 (``runs/signoff.csv``). The run took 83 minutes
(``runs/r25_release20.rst``). Its final DEF is that of runs r23 and r24, with sha256
b98be1e1741fc2a1ebcdc5b1c69d6c11c0ce1292be7b43a96d6f9ba6689562b4. Record run r24 on the same inputs ran the whole sign-off
with the DRC decks' extra rules, 862 rules without a marker (``runs/r24_record20.rst``).

The pictures of release 2.0 were drawn by ``make doc-pictures`` on run r23 (commit 0c6ab95), whose final DEF record run r24
and release run r25 rebuilt unchanged, and are kept in the history at commit 1e68956. The SRAMs and pins are those of releases 1.0 and 1.1.

Results
~~~~~~~

The figures of release 2.0 are from release run r25 (sign-off and the own checks). Those of release 1.1 are from its release
run r14 and the power analysis of run r15. The power splits are written by ``scripts/power_split.py`` from the power and
activity output of each run (``doc/power_2.0.rst``, ``doc/power_baseline_1.1.rst``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 2.0 (r25)
     - Release 1.1 (r14, r15)
     - State
   * - power of the workload run, typical corner (release 2.0's target: at most 117.5 mW)
     - 110.17 mW (internal 75.95, switching 34.19, leakage 0.03)
     - 146.91 mW (106.42, 40.45, 0.03)
     - met, 25.0% less (sign-off ``power`` and ``goals``)
   * - power by class: flop clock part, flop data part, clock tree, other logic, SRAMs (mW)
     - 28.6, 28.3, 17.9, 26.4, 8.4
     - 48.8, 31.4, 28.2, 29.8, 8.5
     - --
   * - power by unit: lane bands, aggressor, front end, tracking, store (four banks and its own), code memory (mW)
     - 42.0, 10.4, 9.2, 7.3, 12.2, 2.9
     - 42.7, 11.5, 9.7, 14.3, 25.4, 6.2
     - --
   * - clock gates, and the flops behind the new gates with their idle share in the workload
     - 129, and 5,398 flops closed in 94.6% of the cycles
     - 49
     - met (``make gate-check``: every gate seen closed and open)
   * - free-clock flops (clock pin toggling every core cycle)
     - 3,704
     - 9,089
     - --
   * - cells after synthesis, and cell area (sign-off)
     - 109,453 and 2,088,690 um2
     - 111,284 and 2,106,790 um2
     - --
   * - area cost of the gates
     - 80 new ``sg13g2_slgcp_1`` of 30.8 um2, 2,468 um2 in all. The tree has 3,071 cells against 2,487, because each gated
       branch has a tree of its own. The cell area is still 0.86% below 1.1's, as the holds that the gates took over lost
       their multiplexers.
     - --
     - --
   * - ``clk_core`` insertion delay, slow / fast (at most 3.0 ns, divider included)
     - 2.362 / 1.072 ns
     - 2.722 / 1.170 ns
     - met (``make clock-check``)
   * - ``clk_core`` skew, slow / fast (at most 0.6 ns)
     - 0.464 / 0.234 ns
     - 0.451 / 0.218 ns
     - met
   * - largest crossing skew, slow / fast
     - 0.184 / 0.093 ns
     - 0.191 / 0.050 ns
     - met
   * - setup at 7.81 ns, slow corner, 5% OCV, both modes
     - +0.042 ns (``func``, ``u_clock_reset.u_reset_sync.data_out`` to ``u_lane_array.band[1].start_stage[1]``)
     - +0.082 ns (``func``, ``stored_word[3][1][54]`` to ``over_total[9]``)
     - met (sign-off ``slack``, both modes, three corners)
   * - hold at every corner and mode
     - +0.043 ns (``shift``, fast, ``adc_data[19]`` to ``u_sample_frontend.adc_q[19]``)
     - +0.094 ns (``func`` and ``shift``, fast, ``write_address[5]`` to SRAM ``A_ADDR[5]``)
     - met
   * - clock gating checks of the gate enables, both modes
     - setup +2.121 ns (slow), hold +0.290 ns (fast)
     - --
     - met (timed by sign-off ``slack``, and by ``scripts/gating_paths.tcl`` in run r23)
   * - port budgets ADC 3.1, DAC 3.5, AXI 7.0, event 15.6 ns
     - held in both modes at every corner
     - held
     - met (sign-off ``sdc``, ``slack``)
   * - slew, capacitance and fanout, SDC, constraints and clocks
     - within the limits, and pass
     - within, and pass
     - met (sign-off ``electrical``, ``sdc``, ``constrained``, ``clocks``)
   * - static IR drop at most 3% per rail
     - 0.14% (1.65 mV) on VDD, 0.09% (1.03 mV) on VSS
     - 0.15% (1.74 mV), 0.13% (1.57 mV)
     - met (sign-off ``ir``)
   * - LVS and DRC
     - LVS clean, no marker from the kit's decks (590 rules at the release, 862 in record run r24, density not checked)
     - clean, no marker (590 at the release, 862 in r13)
     - met
   * - utilization (floorplan check), outline and pins
     - 60.5%, 3100 by 1943 um, all 339 pins of the LEF at their 1.0 places
     - 61.8%, the same
     - met (``make check-floorplan``, ``make pin-check``)
   * - 4 samples in and out every core cycle, and code-loop latency at most 16 cycles
     - 4.0 and 4.0, 14
     - 4.0 and 4.0, 14
     - met (sign-off ``bench``)
   * - own checks: scan shift (16 chains), scan capture at both corners, four-state reset, both equivalence proofs, route
       check, views
     - pass
     - pass
     - met (``make netlist-checks``, ``make route-check``, ``make views``)
   * - coverage by the own bench alone, and mutants caught by the own bench alone
     - 98.5% lines, 96.7% branches, 29 of 30 and 20 of 20 (the three benches together caught 30 of 30 in record run r24)
     - 98.6%, 97.0%, 30 of 30, 20 of 20
     - met

Changes from release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 spent most of its power on the clock pins of flops that hold their value. In run r15, 6,929 free-clock flops
changed in fewer than 20% of the cycles (``doc/power_baseline_1.1.rst``). Release 2.0 places clock gates that open only for a
load in front of the store's pipeline stages and SRAM read registers, the code memory's address and read registers, the
readers' buffers, the discriminator's squares, and the start and configuration copies. Their enables are those that the RTL
already had or follow from a valid bit. The discriminator's multipliers have operand isolation. The design review of that
plan added rows R17 to R23. The store's gates also quiet its adders and the energy multipliers, so the saving is larger than
that of the clock pins alone.

The tree builder's trunk repeaters were set to 1,600 um, which took the gated tree from 3.25 ns back to 2.73 ns at the slow
corner (runs r17 to r21). The pins were then held at their 1.0 places (run r22), and the registers whose words load on clocks
of their own were declared packed, because sign-off's RTL reader needs that (run r23, ``runs/r17_gated_layouts.rst``).

For the top, the ports, pins, outline and LEF are unchanged. The clock arrives about 0.38 ns earlier at the slow corner, and
the Liberty models change with it (``doc/integration.rst``).

The weaknesses known at release 2.0 were these:

- Sign-off's figure ``clock_latency_ns`` (3.124 ns in r24 and r25) is the mean clock arrival at port registers of ``scan_clk``
  in shift mode, not the insertion delay of the specification, and stays a 'tool:' row of ``tb/pending``.
- Worst setup and hold slack were +0.042 ns and +0.043 ns, thinner than release 1.1's +0.082 ns and +0.094 ns. The setup
  path was the recovery check of the single retimed reset into the north lane band, which release 2.1 treats with a copy of
  the reset for each region.
- Mutant 4 of the draw (``rtl/code_reader.sv:175``, bit 3 of the tracking reader's ``slot_tag[13]`` stuck at 1) survived the
  design's own bench, 29 of 30 there (96.7%, bar 85%), and the locked control bench caught it. Release 2.1's bench catches it.
- On the sources before the packed arrays (commit fdaa093), mutants 8, 11, 90 and 96 had survived both benches and the extra
  bench ``barbel_pae_power_tb``. None of them changes a port in functional operation: 8 lets the squares load on an
  integration that is not counted, 11 holds one lane dump gate open, 90 leaves one aggressor flag set after a stop, and 96
  reloads a copy of a constant behind the same gate enable.
- Sign-off's DRC check did not check density, and the release run left out the extra rules, which record run r24 ran.

Release 1.1
-----------

Release 1.1 is commit 90290c2, and it is signed off. Release run r14 ran ``make signoff SIGNOFF_FLAGS=--release`` from a fresh
clone of 90290c2 with an empty build folder. It rebuilt release 1.0, applied the ECO, and signed off
``signoff/barbel_pae_eco1.toml`` at the release bars with every own check on the ECO layout. It ended with:

.. code-block:: text

   SIGNOFF PASS barbel_pae_eco1: 32 passed; not applicable: rebuilt, levels
   make signoff (1.1): SIGNOFF PASS and every own check passes

The layout passes in both modes (``func``, ``shift``) at the slow, typical and fast corners, with ``frozen``, ``equiv`` and
``rtl`` included. The release faults were planted and both were caught, and the figures equal those that
``runs/signoff.csv`` holds. The run took 106 minutes (``runs/r14_release11.rst``). It rebuilt the 1.0 final DEF of r11 and the
ECO's final DEF of r13 (md5 62aaac5d4267e04863e906ec4fc065bd).

Functional change
~~~~~~~~~~~~~~~~~

Release 1.1 is release 1.0 with one functional change, made as an ECO on the routed 1.0 database (design review R16). When
``ACQ_START`` and ``TRACK_START`` were set in one command, release 1.0 started tracking from the reference phase of before the
new acquisition. Release 1.1 loads the phase that the same command programs, as the specification's formula gives
(specification, Tracking timing and Release 1.1).

Release 1.0 had been handed off, so the change kept the rest of its layout. At commit 90290c2, ``rtl/`` and ``tb/`` stay at
release 1.0 and rebuild its final DEF unchanged (md5 a9ebba8f603777a4fb10985ee174b0df, r11's). The fix and its test are patches
in ``eco/`` of that commit, which make applies to a copy. Main now carries those patches in its sources.

The ECO copies the 48 changed register cones (395 gates) into the routed 1.0 database. It removes the 288 registers that the
patched RTL no longer has and 972 gates left without loads, places and repairs only the new cells, and puts a buffer before
each of the two hold ends, near the worst, that the change had slowed. Only the touched nets are rerouted (run r13). The
sessions are ``flow/eco_function.tcl`` and ``flow/eco_hold.tcl`` of commit 90290c2. Sign-off's layout comparison holds the
1.0 ports, pins, outline, placement and clock tree. The main bench's ``combined`` run and the unit bench ``track_load_tb`` fail
on 1.0 and pass on the ECO, and design review R16 is closed. Since 1.0 the main bench also splits its saturation run in two
and carries the cases that catch mutants 19, 97, 102 and 108, and ``patience`` is 3 (run r12).

The map shows where the ECO added cells (red, 451) and removed them (blue, 1,260) on the 1.0 layout, over the 1.0 cell
density, with the SRAMs in light blue. It is drawn by ``make doc-eco-map`` from the final DEFs of release run r14.

.. image:: images/barbel_pae_eco1_map.png
   :alt: map of the functional ECO: added and removed cells in two groups at the left of the die, between the SRAM rows

Results
~~~~~~~

The figures are from release run r14 (sign-off and the own checks), and the third record run of r13 gave the same. Those of
release 1.0 are from r10 and r11.

.. list-table::
   :header-rows: 1

   * - Target
     - Release 1.1 (r14, release run)
     - Release 1.0 (r10, r11)
     - State
   * - 4 samples in and out every core cycle
     - 4.0 and 4.0
     - 4.0 and 4.0
     - met (sign-off bench run workload)
   * - code-loop latency at most 16 core cycles
     - 14
     - 14
     - met
   * - R16: the combined command loads the new phase
     - ``combined`` and ``track_load_tb`` pass, and both fail on 1.0
     - open
     - met
   * - twelve SRAMs, outline 3100 by 1943 um, pins
     - unchanged (sign-off ``frozen``, LEF view identical)
     - 1,801,229 um2 of SRAM, 6.02 mm2
     - met
   * - setup at 7.81 ns, slow corner, 5% OCV, both modes
     - +0.082 ns (``func``, slow, ``stored_word[3][1][54]`` to ``over_total[9]``)
     - +0.045 ns
     - met
   * - hold at every corner and mode
     - +0.094 ns (``func`` and ``shift``, fast, ``write_address[5]`` to SRAM ``A_ADDR[5]``)
     - +0.091 ns
     - met
   * - insertion delay at most 3.0 ns, divider included
     - 2.722 ns slow, 1.170 ns fast (``clk_core``, ``make clock-check``)
     - 2.722 ns, 1.171 ns
     - met, 0.28 ns to spare
   * - skew at most 0.6 ns in each domain and at the crossings
     - ``clk_core`` 0.451 ns slow, 0.218 ns fast, crossings within 0.191 ns
     - 0.451, 0.219, within 0.197 ns
     - met, 0.15 ns to spare
   * - port budgets ADC 3.1, DAC 3.5, AXI 7.0, event 15.6 ns
     - held in both modes at every corner (sign-off ``sdc``, ``slack``)
     - held
     - met
   * - static IR drop at most 3% per rail
     - 0.15% (1.74 mV) on VDD, 0.13% (1.57 mV) on VSS
     - 0.15%, 0.13%
     - met
   * - LVS and DRC
     - LVS clean, no marker from the kit's DRC decks (density not checked)
     - clean, no DRC marker
     - met
   * - power of the workload run, typical corner (no target)
     - 146.9 mW
     - 148.9 mW
     - --
   * - slew, capacitance and fanout
     - within the limits in both modes at every corner (sign-off ``electrical``)
     - within
     - met
   * - ECO cells added, at most 470
     - 451 (sign-off ``frozen``)
     - --
     - met
   * - ECO cells removed, at most 1,320
     - 1,260 (288 registers and 972 gates, besides 388 fill cells, which the comparison does not count)
     - --
     - met
   * - ECO cells resized and moved: 0
     - 0 and 0 (sign-off ``frozen``)
     - --
     - met
   * - ECO nets rerouted, at most 2,500
     - 2,421 (sign-off ``frozen``, and the ECO sessions gave 1,049 nets new wires)
     - --
     - met

Sign-off's clock figures measure other things than the specification's insertion delay and skew, which the own clock script
gives in the table. Run r13 says what each one measures here, and r14 gave the same figures.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ECO layout
     - 1.0 layout
     - What it measures
   * - ``clock_skew_ns``
     - 2.266 ns
     - 2.266 ns
     - the spread of ``clk_core`` arrival at the slow corner over all its sinks, from the divider flops, which the root
       multiplexer clocks ahead of the tree, to the latest flop
   * - ``port_skew_ns`` (bar 1.5 ns)
     - 0.751 ns
     - 0.752 ns
     - the largest distance of a port register's clock arrival from the mean over the port registers. Its worst case is
       ``scan_clk`` in ``shift`` at the slow corner.
   * - ``clock_latency_ns``
     - 3.631 ns
     - 3.633 ns
     - that mean, which is the open 'tool:' row below

Sign-off's ``equiv`` proves the ECO's routed netlist equal to the patched synthesis. Its ``rtl`` check compares the patched
synthesis with the patched RTL, where 856 of 48,257 compare points (the aggressor's ``scaled_i`` and ``scaled_q`` products)
rest on 20,000 random cycles and are not a full proof. The own check ``make netlist-checks`` proves the routed netlist equal
to the patched RTL at the block's ports, with a checked proof certificate. Registers are not paired one to one, so the products
are proved only through the outputs that they reach, with ``scan_en`` and ``scan_mode`` held at 0, ``scan_out`` not compared,
and the RTL free to start in any state. The same check proves the synthesis netlist equal to the RTL. No check proves each
product register on its own.

The design's own bench alone, the patched bench on the patched RTL, covers 98.6% of the lines and 97.0% of the branches (r14,
and r13 gave the same). The own bench alone catches 30 of 30 mutants of the whole draw and 20 of 20 of the control draw, so
the main bench catches mutants 19, 97, 102 and 108 on its own at the release count (r14). At the 1.0 release run r11 it caught
29 of 30 and 17 of 20.

The project's own checks passed on the ECO layout: the floorplan and scan targets, insertion delay and skew at both corners
with the crossing skew, the unit benches with ``track_load_tb``, the scan shift through all 16 chains, the scan capture with
the layout's delays at both corners, the four-state reset of both netlists, both equivalence proofs, the route check, and the
views with their check. Each own check was seen to fail once on a bad input (``runs/own_checks_seen_to_fail.rst``).

Known weaknesses at the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

- At release 1.1 the pending list (``signoff/pending`` of commit 90290c2, now ``tb/pending``) held one row, a 'tool:' row.
  Sign-off's figure ``clock_latency_ns`` is the mean clock arrival at port registers of ``scan_clk`` in shift mode, not the
  insertion delay of the specification. The own clock script (``make clock-check``) stands in, with the figure in the table
  above. The row was tried again in release run r14 with sign-off version 1.6d. The figure still measures the same thing, so
  the row stayed.
- Sign-off's DRC check did not check density (its note). At the release run it also left out the kit's extra rules, as it
  does at a release of over 10,000 cells, and ran 590 rules with no marker. Record run r13 ran all 862 with no marker, on a GDS
  that ``scripts/gds_compare.py`` found equal to r14's apart from the dates in its headers.
- The worst setup slack of the ECO layout is +0.082 ns and the worst hold slack +0.094 ns (sign-off's timing tables, r13 and
  r14). The flow and the ECO repeat exactly at their pinned thread counts (8 and 4). The ECO's final DEF had md5
  62aaac5d4267e04863e906ec4fc065bd in each of its runs (r13, its CI run, and r14).
- The ECO's hold watch times the watched ends in the router's timer, which reads some picoseconds apart from sign-off. It
  keeps the slack of each end against its own start figure, not against sign-off's.

Release 1.0
-----------

Release 1.0 is commit 6ad884a. Release run r11 on that commit gave ``SIGNOFF PASS barbel_pae: 31 passed; not applicable:
frozen, rebuilt, levels`` and ``make signoff: SIGNOFF PASS and every own check passes``. That verdict was recorded on r11's
host and did not repeat on a slower one. Run r12, the same ``make signoff`` from a fresh clone of commit 12c1b28 on a second
host of the same kind, rebuilt the same layout and passed every own check and every other sign-off check. The main bench's
saturation run on the routed netlist, however, gave no verdict within its 20-minute time-out
(``runs/r12_gatesim_timeout.rst``). That run is now split in two of about 460 s each, and ``patience`` is 3.

No whole sign-off of release 1.0 has run since r12. Its slack check on the rebuilt layout in run r13 gave r11's figures (setup
+0.045133 ns, hold +0.090594 ns). The figures below are from r10 and r11, which agree.

.. list-table::
   :header-rows: 1

   * - Target (specification)
     - Measured
     - Run
     - State
   * - 4 samples in every core cycle
     - 4.0
     - r10 and r11, sign-off bench run workload
     - met
   * - 4 samples out every core cycle
     - 4.0
     - r10 and r11, sign-off bench run workload
     - met
   * - code-loop latency at most 16 core cycles
     - 14
     - r10 and r11, sign-off bench run track
     - met
   * - size: about 105,000 cells (an estimate, 65,000 at 48 lanes)
     - 112,894 cells at LANES = 48, the legal size nearest the estimate (178,686 at 128). The planned size by unit is in the
       specification (Sizes and margins).
     - r10 synthesis, r01
     - planned size corrected to the synthesis result
   * - twelve SRAMs, 1.80 mm2
     - 1,801,229 um2
     - r10 and r11
     - met
   * - utilization 62%
     - 61.8% (floorplan check), 66.5% as sign-off counts it with the SRAMs
     - r10 and r11, floorplan check
     - met
   * - outline about 1.6 to 1, inside 7 mm2
     - 3100 by 1943 um, 6.02 mm2 (goal at most 6,023,300 um2)
     - r10 and r11
     - met
   * - setup at 7.81 ns, slow corner, 5% OCV, both modes
     - +0.045 ns (``func``, slow)
     - r10 and r11, sign-off
     - met
   * - hold at every corner and mode
     - +0.091 ns (``func`` and ``shift``, fast)
     - r10 and r11, sign-off
     - met
   * - insertion delay at most 3.0 ns on each functional clock, divider included
     - 2.722 ns slow, 1.171 ns fast (``clk_core``, latest flop, ``make clock-check``)
     - r10 and r11, own script
     - met, 0.28 ns to spare
   * - skew at most 0.6 ns in each domain and at the crossings
     - ``clk_core`` 0.451 ns slow, 0.219 ns fast, crossings within 0.197 ns
     - r10 and r11, own script
     - met, 0.15 ns to spare
   * - port budgets ADC 3.1, DAC 3.5, AXI 7.0, event 15.6 ns
     - held in both modes at every corner
     - r10 and r11, sign-off sdc and slack
     - met
   * - static IR drop at most 3% per rail
     - 0.15% (1.74 mV) on VDD, 0.13% (1.57 mV) on VSS at the assumed chip strap crossings
     - r10 and r11, sign-off
     - met
   * - DRC and LVS
     - no marker from the kit's deck (862 rules), LVS clean with 263,954 instances and 148,126 nets compared
     - r10 and r11, sign-off
     - met
   * - power of the workload run, typical corner (no target)
     - 148.9 mW
     - r10 and r11, sign-off
     - --
   * - slew, capacitance and fanout
     - within Liberty's and the SDC's limits in both modes at every corner, largest clock fanout 8
     - r10 and r11, sign-off
     - met

The two benches together covered 99.3% of the lines and 97.8% of the branches at 1.0 (r10), and the design's own bench alone
98.3% and 96.7% (r11). With the own bench alone, 29 of 30 mutants of the whole draw and 17 of 20 of the control draw were
caught (r11).

Rebuilding a release
--------------------

The sources on main have moved on from every release, so a release is rebuilt from the tree of its own commit.
``make release-2.1``, ``make release-2.0``, ``make release-1.1`` and ``make release-1.0`` each take that tree from the history into
``build/releases/`` with ``git archive``, build it there with the make of the release at 8 threads, and hold each final DEF
that it builds to the md5 of the release run. The flow repeats exactly only at the thread count of the release. The 1.1 tree
builds the 1.0 layout first, so ``make release-1.1`` holds both final DEFs. Every final DEF gives one line, and a sum that
differs fails the target:

.. code-block:: text

   release 1.0 final DEF: md5 a9ebba8f603777a4fb10985ee174b0df, as released
   release 1.1 final DEF: md5 62aaac5d4267e04863e906ec4fc065bd, as released
   release 2.0 final DEF: md5 c5a361b0f6f6f5f0b3cb62e7da507efe, as released
   release 2.1 final DEF: md5 101146a394c1fce943190421419c793e, as released

A checkout without history (a shallow clone or an exported archive) holds no release commit. ``git archive`` then stops with
"not a valid object name", and no release can be rebuilt.

.. list-table::
   :header-rows: 1

   * - Target
     - Run
     - Result
   * - ``make release-1.1``
     - r16, at commit 4a91873
     - both final DEFs as released, 22 minutes for the tree's build
   * - ``make release-1.0``
     - r16, at commit 4a91873
     - final DEF as released (r11's)
   * - ``make release-2.0``
     - r26, at commit b98cb42
     - final DEF as released (r25's), 6 minutes 40 seconds
   * - ``make release-2.1``
     - r41, at commit 35727f2
     - final DEF as released (r37's), 12 minutes

Release 1.1 is signed off from this checkout by ``make signoff RELEASE=1.1``, with ``signoff/barbel_pae_eco1.toml`` on the
rebuilt tree and the tree's own checks run by the tree's make. The tree's design file and frozen table count their paths from
the tree, so ``make release-1.1-signoff-inputs`` writes copies that count from main. In run r16 this gave ``SIGNOFF PASS
barbel_pae_eco1`` with 31 checks passed and the record equal, and every own check of the tree passed. Release 1.0 is signed off
by ``make signoff RELEASE=1.0`` inside its tree, by the make of its commit with its own ``signoff/barbel_pae.toml``, where no
lock lies beside it. That has not been run.

The hand-off views of release 1.1 are built in its tree: ``make release-1.1``, then ``make views`` in
``build/releases/1.1``.
