Own checks seen to fail
=======================

Each check that the project writes was run once on a bad input and failed, as below. The two marked as release faults are
also entries of ``signoff/barbel_pae.toml`` (``[[fault]]``, ``release = true``), which sign-off plants in a copy of the project
at a release run.

.. list-table::
   :header-rows: 1

   * - Check
     - Bad input
     - Result
   * - floorplan and scan targets (``make floorplan-report``)
     - ``MAX_ROUTING_LAYER = TopMetal1`` in a copy of ``flow/config.mk`` (release fault ``floorplan_routing_layer``)
     - "FAIL  layers: signals route up to TopMetal1", exit 2 (copy of commit 7662710 with the r09 placed DEF)
   * - insertion delay and skew (``make clock-report``)
     - a skew limit of 0.3 ns (``MAX_SKEW=0.3``; release fault ``clock_skew_limit`` lowers the default in the script)
     - "FAIL clk_core skew 0.451 ns, over 0.3", exit 1 (r09 layout, slow corner)
   * - route check (``make route-check``)
     - the routed stage's slack before the ECO, read by the first version of the check
     - "FAIL route_setup worst setup slack (ns): -0.226223" (r09)
   * - route check, router DRC of the ECO's routing (``make route-check``, ``eco_drc``)
     - a copy of the ECO's DRC report, which is empty, with one Metal1 short planted, against ``tb/pending`` and against
       a copy of it with an ``eco_drc`` row; the router's report, checked without routing, on a copy of the ECO's database
       with its 33 antenna diodes removed and one ``sg13g2_nand2_1`` moved by 0.96 um; a copy with a line of another
       format; a report cut inside a violation; a missing report
     - "FAIL    eco_drc         router DRC violations of the ECO: 1", exit 1, and with the row "pending eco_drc ...: 1",
       exit 0; "FAIL ... 166", exit 1; "cannot read 'total violations 0'", "ends inside a violation", "is missing",
       each exit 1 (release 2.1's final layout as main rebuilds it, md5 101146a394c1fce943190421419c793e)
   * - route check, antennas after the ECO (``make route-check``, ``eco_antenna``)
     - a copy of the ECO's antenna report, which is empty, with one violating net planted (``adc_data[11]``, cumulative
       area ratio 229.61 on Metal5 against 200); the report of ``check_antennas`` on the copy of the ECO's database with
       its 33 antenna diodes removed; a copy with a line of another format; a missing report
     - "FAIL    eco_antenna     nets with antenna violations after the ECO: 1", exit 1; "FAIL ... 29", exit 1;
       "cannot read 'antenna violations 0'", "is missing", each exit 1 (the same layout)
   * - equivalence of the ECO's final layout (``make equiv-layout CHECK_DEF=build/flow/results/eco_final.def``)
     - a copy of the final DEF with one gate changed, ``_097086_`` from ``sg13g2_nand2_1`` to ``sg13g2_nor2_1``
     - not equivalent, with the first difference at the write enable of ``u_partial_sum_store.bank[0].half[0].u_sram``,
       "equivalence equiv_layout: FAIL", make exit 2; the final DEF itself was then proved equivalent
   * - scan shift (``tests/netlist/scan_shift_tb.sv``)
     - a chain file that gives chain 5 one flop less (948 for 949)
     - "chain 5: edge 947 gives x", "scan shift: 1 of 16 chains do not shift", exit 1 (r10 layout netlist)
   * - scan capture (``make netlist-capture``)
     - an order file with one flop's inversion count raised (chain 5, position 400), and one with a flop left out
     - 2 mismatches and "scan_capture_tb: FAIL", exit 2; "chain 5: 948 flops in the order, 949 in the chain", exit 2 (r06 layout)
   * - four-state reset (``tests/netlist/reset_x_tb.sv``)
     - the layout netlist with the reset of ``u_aggressor_gen.dac_valid`` tied off and its input fed back from its output
     - "dac_valid: 518 cycles failed", "reset from X: 522 of 5169 checks failed", exit 1 (r10 layout netlist)
   * - view check (``make views-check``)
     - a slow model with the arcs of ``evt_data[0]`` removed; a model written without extracted wires; the LEF abstract with
       its full obstructions; a missing Liberty file; an SPEF with every 50th net removed; a garbage line in the flat slack file
     - each a FAIL line and a non-zero exit (r06 layout): 2 missing arcs; 32 slacks over the tolerance, by up to 1.3 ns;
       an obstruction on TopMetal1; a missing file; 2,632 unannotated nets; an unparsed line
   * - view check at the fast corner (``make views-check``)
     - the slow model given as the fast one (``VIEWS_CHECK_LIB_fast=build/flow/views/barbel_pae_slow.lib``), run r40's views
     - "FAIL view check: 31 of 32 slacks missing or more than 25.0 ps from the flat timing" (``dac_valid`` hold 2.736 ns in the
       model, 1.230 ns flat), exit 2
   * - size table (``scripts/size_table.py``)
     - a missing report, a corrupted line, lane cells raised by 1,200, a report cut to 5 lines
     - "missing", "cannot parse", "more than 1% from the flat run", "units without cells", each exit 1 or 2
   * - SPEF scaler (``scripts/scale_spef.py``)
     - a SPEF whose ``*D_NET`` line has no capacitance; a factor of 3
     - "cannot read '``*D_NET a``'" and "factor 3.0 outside 0.5 to 2", each exit 1
   * - watched hold ends of the functional ECO (``flow/eco_hold.tcl``, ``HOLD_MODE=check``)
     - the ECO layout before the hold buffers (run r13)
     - "eco hold: 2 of 5 watched ends have less hold slack than at the start" and "eco hold: FAIL:" with the two ends,
       exit 1
   * - hold watch list (``scripts/hold_watch.py``)
     - a folder without timing tables; a table whose slack field reads ``abc``
     - "no sta.tsv under", "slack 'abc' is no number", each exit 1
   * - Liberty comparison of the views (``scripts/compare_liberty.py``)
     - a model without pin groups
     - "compare_liberty: FAIL: ... no pin group", exit 1
   * - clock-gate bench (``make gate-check``)
     - a lane group's accumulator gate tied open (``acc_enable | (b == 0 && g == 3)``); the store's pair registers enabled
       one cycle late (``combine_stage[1]`` for ``combine_stage[0]``), each in a copy of the sources
     - "FAIL gate ... group[3].u_acc_gate: never closed", exit 1 (all seven bench runs passed); "FAIL run workload: outputs
       differ at checkpoint 13", "runs: 0 passed, 2 failed", exit 1 (release 2.0 sources with the store's gates)
   * - pin check (``make pin-check``)
     - the final DEF of run r21, whose DAC pins the placer had moved
     - "pin check: FAIL, 81 pins moved", exit 2
   * - LEF pin comparison (``scripts/compare_lef_pins.py``)
     - the LEF view of run r21 against release 1.1's
     - "FAIL pin dac_data[27] differs" and "compare_lef_pins: FAIL: 81 of 339 pins differ", exit 1
   * - pin places (``scripts/pin_places.py``)
     - release 1.0's final DEF cut to its first 2 MB
     - "pin_places: FAIL: no PINS section", exit 1
   * - power split (``scripts/power_split.py``)
     - an instance table cut in the middle of a line (line 170,912)
     - "power_split: FAIL: ... expected 6 fields, got 5", exit 1, no output written
   * - floorplan check, spares (``make floorplan-report``)
     - run r27's placed DEF with one spare cell (``spare_2_1_nand2_2_3``) changed from FIXED to PLACED
     - "FAIL  spares: 1 modules off the plan: {spare_2_1: spare_2_1_nand2_2_3 not fixed}", exit 1
   * - floorplan check, revision register (``make floorplan-report``)
     - run r27's placed DEF against a copy of ``rtl/register_file.sv`` that states 0x0002_0101
     - "FAIL  revision: ... {bit 0: loads on {low}, value wants high}", exit 1
   * - decap report (``scripts/decap_report.py``)
     - run r27's placed DEF, which holds no decap cell
     - "no decap cell in build/flow/results/3_place.def", exit 1
   * - worst paths (``scripts/worst_paths.py``)
     - a setup table of run r25 cut after its first 30 lines; a timing folder that does not exist
     - "a path without start, end or slack", exit 1; "No such file or directory", exit 1
   * - base layers of a metal-only change (``scripts/base_layer_compare.py``, ``make base-layer-cases``)
     - copies of run r36's final GDS with a ``sg13g2_nand2_1`` moved by one site, an Activ shape added at the top, a Metal1
       shape added inside ``sg13g2_inv_1``, and one ``sg13g2_decap_8`` removed; release 2.0's final GDS (run r25)
     - "DIFFER, 2 differences", "DIFFER, 1 differences" (three times), each exit 1; release 2.0 against 2.1: "instances:
       259040 only in the base layout, 260623 only in the changed layout", exit 1. The unchanged GDS and a copy with a
       Metal2 wire and a new via cell added give "SAME", exit 0
   * - revision bits of a final layout (``make revision-bits``)
     - run r36's final DEF with 0x0002_0101 expected
     - "the tie pairs give 0x00020100, 0x00020101 expected", "revision bits: FAIL", exit 1
   * - clock-gate bench, reference with the mends (``make gate-check``)
     - the reference patch without its aggressor section, so that the reference keeps release 1.1's aggressor start
       (``GATE_REFERENCE_PATCH`` set to a copy); a copy of the patch with one context line of ``code_reader`` changed
     - "FAIL run track: outputs differ at checkpoint 9", "FAIL run aggressor: outputs differ at checkpoint 8", "runs: 5
       passed, 2 failed", make exit 2 (the same hashes as run r47 against release 1.1); "1 out of 5 hunks FAILED" and
       "... does not apply to commit 4a91873...", make exit 2 before any run. These runs were made while the check ran
       release 1.1's bench alone, and then copies without the front-end or the event-port section passed all seven runs,
       since no run of that bench meets those two faults
   * - clock-gate bench, runs of the present testbench (``make gate-check``, ten runs beside release 1.1's seven)
     - copies of the reference patch without the front-end section, without the event-port section, without the aggressor
       section, and without the acquisition-check and aggressor sections (the aggressor section does not apply without the
       acquisition-check section, whose hunks it follows)
     - Without the front end: "FAIL run main_track_restart: reference: line 24: BENCH FAIL (3 errors)" ("TRACK_RATE
       000100011a85 after ACQ_START ..., the model gives 000100011ac9"), "outputs differ at checkpoint 8", "runs: 16 passed,
       1 failed", make exit 2. Without the event port: "FAIL run main_track_restart: reference: line 32: BENCH FAIL (8
       errors)" ("EVT_OVERFLOW from 0 to 1 with the queue never full"), "outputs differ at checkpoint 9", "runs: 16 passed,
       1 failed", make exit 2. Without the aggressor: "FAIL run main_agg_start: reference: line 42: BENCH FAIL (19
       errors)", "outputs differ at checkpoint 11", and ``track``, ``aggressor``, ``main_track`` and ``main_aggressor``
       differing at checkpoints 9, 8, 10 and 8, "runs: 12 passed, 5 failed", make exit 2. Without the acquisition check and
       the aggressor: the same five failures, and "gates main_code_write on the reference: simulator exit 1" from 143
       failures of the assertion in ``acq_control``, while that run's outputs and bench pass, since the section changes an
       assertion only. The unchanged patch gives "runs: 17 passed, 0 failed", "gates: 129 passed, 0 failed" in 1 min 47 s
   * - clock-gate bench, reference with the mend of following starts (``make gate-check``, run r55)
     - on commit 4f6c21a, the patch of commit 3d5c138, whose aggressor section has the two-slot reader and the registered
       hit flags, as the reference (``GATE_REFERENCE_PATCH`` set to a copy)
     - "FAIL run main_agg_start: outputs differ at checkpoint 11", with ``workload``, ``track``, ``aggressor``,
       ``main_workload``, ``main_track`` and ``main_aggressor`` differing at checkpoints 8 to 10, "runs: 10 passed, 7
       failed", make exit 2. The patch with the mend gives "runs: 17 passed, 0 failed", "gates: 131 passed, 0 failed"
   * - main bench run ``agg_start``, first word of every start by s+23 (run r55)
     - the RTL of commit 3d5c138, whose following starts can wait through a loop update for a new fetch
     - "dac_valid first high at s+24, outside s+12 to s+23" for three starts of ``follow with K1 32`` and three of
       ``tracked code`` (one at s+26), "BENCH FAIL (6 errors)"; the floor of ``tracked code`` with ``TINT`` 1024 in a
       scratch copy: "tracked code: 2 of 120 starts saw AR change in the wait, fewer than 60"

The scan shift and reset runs above were made with the simulator directly on copies in ``build/faults`` of the files that
``make netlist-checks`` builds, with the same options as its rules. The route check runs of the ECO's reports called
``scripts/route_check.py`` with the arguments of ``make route-check`` and a copied report or pending list in
``build/faults/route`` in place of the real one.
