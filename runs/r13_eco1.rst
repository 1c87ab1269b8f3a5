Run r13: functional ECO 1 on the release 1.0 layout, and its record run
=========================================================================

Run r13 is the development of the functional ECO for design review R16 and the sign-off run that recorded its figures
(``make signoff SIGNOFF_FLAGS=--record``, which signs off ``signoff/barbel_pae_eco1.toml`` with every own check on the ECO layout).
The 1.0 database is rebuilt by make from the frozen sources. Its final DEF has md5 a9ebba8f603777a4fb10985ee174b0df, which is r11's:
it was rebuilt so on the first host of this run and again on a second host, from an empty build folder (twice on the second host,
once in the working checkout and once in a fresh clone of commit 85c7066 by ``.ci/run``).

The change
----------

``eco/rtl.patch`` (specification, Release 1.1): ``acq_control`` gives ``ref_phase`` from its reference register, and
``code_tracking`` loads ``{ref_phase[47:32] - h, ref_phase[31:0]}``. Synthesis of the patched copy with the release script
(``make eco1-synth``) gives 111,296 cells and 14,899 registers (release 1.0: 112,906 and 15,187) and meets the clock by 0.17 ns on
its own estimate.

The R16 checks, on 1.0 and on the ECO
-------------------------------------

- Main-bench run ``combined`` (``eco/tb.patch``): on the 1.0 RTL with the patched bench it failed with 14 errors, one for each
  combined command, the first ``R16 combined: TRACK_PHASE 00001000`` against the model's and the formula's 3000 (first host, during
  the ECO's development); on the patched RTL it passed, and it is one of the runs of the ECO's design file that passed in sign-off's
  ``bench`` check of the third record run (13 of 13 items); its ``gatesim`` check ran it on the ECO's routed netlist too
  (``run.test=combined.*.log`` in its ``gatesim/final`` folder).
- Unit bench ``track_load_tb`` (``eco/unit.patch``), loads 0 to 6 cycles after ``ACQ_START``: on a copy of the patched sources with
  ``rtl/`` of release 1.0 (``make unit UNIT_ROOT=...``, second host) it printed ``FAIL track_load_tb seed=928145094: 30 errors in 48
  loads``, the first ``round 2, track_start 3 after acq_start: NCO phase 933db5b26248 ... formula 722daa461388``; on the patched
  sources, in the third record run's own unit check, ``PASS track_load_tb seed=928145094: 48 loads match the tracking timing
  formula``.

The ECO script
--------------

``scripts/eco_cones.py`` compares the netlist of the routed 1.0 layout with the patched synthesis. A register input counts as
changed when it gives other values on 256 random words at the registers, macros and ports; only the 48 bits of
``u_code_tracking.u_nco.phase`` do. Their cones are copied gate by gate, down to nets that the layout already has with the same
structure (registers, ports, and gates of the same kinds over the same inputs), which gives 395 new gates. Registers that the
patched synthesis no longer has are removed (288).

Three tries preceded the committed form, each read at the changed paths:

- Matching nets of the synthesis netlist by value reused a deep net of another adder and put 20 levels of old logic in front of the
  new cone: -2.92 ns at the slow corner after routing.
- Matching by structure alone, with new gates placed at the mean of their neighbours, spread the subtraction chain from the
  acquisition's reference to the NCO over 600 um: -15.7 ns. The placement now takes the least wire length of the new gates alone
  (nets of 16 pins and more left out), with every start cell locked, then legalizes: +1.49 ns.
- Matching against the synthesis netlist, whose gate names the layout keeps, failed sign-off's ``equiv`` on 39 of the 48
  registers: timing repair in the 1.0 flow had rebuilt gates in place under their names, and one of them drove the complement
  of its synthesis net. The match now reads the layout's own netlist; ``equiv`` and ``rtl`` then passed.

``flow/eco_function.tcl`` then works on a copy of the 1.0 final database, in the router's session with 4 threads:

- removes the 288 registers; each one's output loads move to its scan input, so its chain closes over the gap;
- creates the 395 gates and their output nets, connects their inputs to new or existing nets found by name, and moves the 48
  register inputs to the new cones;
- removes every gate, clock buffer and diode left without a load (972), repeatedly, until none is left;
- places the new gates with every start cell locked, and checks that no start cell moved;
- repairs design rules and timing with every start cell and every untouched net marked do-not-touch (54 buffers added);
- puts back each 1.0 fill cell that no new cell covers, under its name and in its place (131,511), and fills the rest;
- destroys the wires of the 1,043 touched nets, routes them (incremental global route, then detailed route), repairs antennas,
  connects the supplies, and writes the database; the flow's report and GDS stages run on it.

Two sessions of ``flow/eco_hold.tcl`` follow on the routed result (see Hold at the watched ends below): the first buffers
each watched hold end that lost slack and routes its nets, the second reads that result afresh and fails if a watched end still
has less hold slack than on the 1.0 layout.

The session takes about a minute and a half, and each hold session about a minute. Each run of ``make eco1`` compares its list of exceptions for the layout comparison
with the committed ``signoff/barbel_pae_eco1_frozen.toml``, so a run that edits other cells fails; every run since the exceptions
were committed gave the same list. The final DEF of this run has md5 81e7c5fcf45988cbe3e18ebff7991bf6.

Hold at the watched ends
------------------------

The second record run (below) gave ``hold_slack_ns`` = 0.089781 ns, under the ECO's goal of 0.0905 ns and 0.8 ps under 1.0's
0.090594 ns. The worst hold path is the same in both: the scan hop from ``u_code_memory.cm_rdata[26]`` to the SCD pin of
``u_partial_sum_store.stored_word[0][0][62]``, ``func`` and ``shift``, fast corner. Sign-off's reports of the two layouts differ on
that path only in the load of the launching register: 25.11 fF on 1.0, 24.65 fF on the ECO, so its clock-to-output is 0.6 ps
shorter. The net's wires are the same in both DEFs; its nominal capacitance in the router's extraction fell from 18.35 to 17.84 fF,
so the loss is coupling to wires beside it that the ECO removed or routed anew. No edit touches the path, so the repair of the
touched paths could not see it.

The fix keeps every hold end near the worst from losing slack, as an ECO should give no margin away:

- ``make eco1`` runs sign-off's slack check of the 1.0 layout (``signoff run signoff/barbel_pae.toml --only slack``) and writes the
  hold ends within 10 ps of its worst hold slack (``scripts/hold_watch.py``): five ends, 0.090594 to 0.099441 ns.
- The ECO session times them on the 1.0 database before any edit, in both modes at the fast corner.
- ``flow/eco_hold.tcl`` reads the routed result in a session of its own, extracts it, and times them again. Two had lost slack:
  the ``stored_word[0][0][62]`` scan hop (0.14357 to 0.14277 ns in this timer) and the ``adc_data[38]`` input to
  ``u_sample_frontend.adc_q[38]`` (0.13849 to 0.13781 ns; sign-off of the second record run: 0.099441 to 0.097755 ns, in ``shift``).
  Each gets an ``sg13g2_buf_1`` before its pin, placed beside it with every other cell locked, in room made by taking out 29 fill
  cells, 27 of which come back; the buffers' four nets are routed anew.
- A second session of the same script reads that result afresh and fails if a watched end is still below its start slack. Here it
  gave 0.18588 and 0.17582 ns for the two ends and the others unchanged. On the layout before the buffers it failed, as it should.

The checking session is a session of its own because a trial that timed the watched ends inside the ECO session, after its
second extraction, gave the scan hop 0.1435 ns where a fresh session on the same database gives 0.1428 ns: the second reading of
the parasitics in one session is not relied on (why it differs was not found). The touched-path figures below are therefore taken from sign-off, not from that session.

Touched paths, before and after
-------------------------------

Worst setup and hold slack into the 48 changed registers (``u_code_tracking.u_nco.phase``), from sign-off's timing tables of the 1.0
layout (``signoff run signoff/barbel_pae.toml --only slack``, this run) and of the ECO layout (the third record run), in ns, written
by ``scripts/touched_paths.py``:

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - ``func``, slow
     - +0.294
     - +1.090
     - +0.392
     - +0.394
   * - ``func``, typ
     - +3.098
     - +3.693
     - +0.236
     - +0.236
   * - ``func``, fast
     - +4.710
     - +5.140
     - +0.143
     - +0.136
   * - ``shift``, slow
     - +42.484
     - +43.280
     - +0.392
     - +0.394
   * - ``shift``, typ
     - +45.288
     - +45.883
     - +0.236
     - +0.236
   * - ``shift``, fast
     - +46.900
     - +47.329
     - +0.143
     - +0.136

The worst hold path into them at the fast corner is now a scan hop that the ECO made when it closed a chain over removed registers,
``u_code_tracking.start_capture`` to the SCD pin of ``phase[15]`` (+0.136 ns), 45 ps above the block's worst hold slack. The worst
setup path into them at the slow corner runs from ``phase[2]`` to ``phase[33]`` (+1.090 ns), through the new adder.

The worst setup path of 1.0, ``u_code_tracking.start_load`` to ``u_code_tracking.u_nco.rate[41]`` (+0.045 ns), passes no changed
gate, but ``start_load`` loses the loads that the removed registers had; on the ECO layout the worst path into ``rate[41]`` starts
at ``u_code_tracking.loop_clear`` (+0.735 ns), and the worst setup path of the block is in the store (below).

Record runs
-----------

The first ``make signoff SIGNOFF_FLAGS=--record`` (commit 9f12c90) was stopped after 40 minutes. Its views check asked for the
release stages in the ECO's folder, and make re-implemented the patched RTL there and replaced the ECO layout while sign-off was
reading it. The views' rule now takes its dependency from a variable that the ECO's own checks leave empty, and a flow stage asked
for in the ECO's folder stops with a message. A second attempt at commit 7db22dc ended when its host was shut down.

The second record run (commit 85c7066, on the second host, with ``.ci/run`` in a fresh clone beside it for its first half hour)
passed every own check and every sign-off check up to ``ir``, but its hold figure, 0.089781 ns, is under the ECO's goal, so the
``goals`` check would fail; it was stopped in its DRC decks, which had run for 75 minutes, once the cause above was found. Its
figures are not recorded. The fix changed the layout by the two buffers and their nets only.

The third record run (commit 273f17f, in the clone of the second run's CI, brought to that commit; make redid only the ECO stages)
is the record run. It took 2 hours 53 minutes, of which the kit's DRC decks took most: the last of them (``extra0``) ran for
about 2 hours 30 minutes. Its make output (own checks, then the sign-off command's check lines and its last lines):

.. code-block:: text

   own check floorplan-report: PASS
   own check clock-report: PASS
   own check unit: PASS
   own check netlist-checks: PASS
   own check views: PASS
   own check route-check: PASS
   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 30 s
   PASS  structure    7 of 7 items passed, 102 s
   PASS  bench        13 of 13 items passed, 252 s
   PASS  crossings    2 of 2 items passed, 308 s
   PASS  equiv        6 of 6 items passed, 482 s
   PASS  placement    3 of 3 items passed, 588 s
   PASS  grid         7 of 7 items passed, 630 s
   PASS  antenna      1 of 1 items passed, 716 s
   PASS  parasitics   3 of 3 items passed, 982 s
   PASS  electrical   19 of 19 items passed, 984 s
   PASS  slack        42 of 42 items passed, 992 s
   PASS  corners      12 of 12 items passed, 995 s
   PASS  frozen       7 of 7 items passed, 1027 s
   PASS  macros       7 of 7 items passed, 1273 s
   PASS  exceptions   3 of 3 items passed, 1457 s
   PASS  constrained  19 of 19 items passed, 1458 s
   PASS  clocks       16 of 16 items passed, 1458 s
   PASS  sdc          21 of 21 items passed, 1459 s
   PASS  coverage     3 of 3 items passed, 1656 s
   PASS  lvs          10 of 10 items passed, 2840 s
   PASS  routing      6 of 6 items passed, 2880 s
   PASS  gatesim      18 of 18 items passed, 2985 s
   PASS  power        4 of 4 items passed, 3034 s
   PASS  rtl          7 of 7 items passed, 3464 s
   PASS  mutants      2 of 2 items passed, 3465 s
   PASS  ir           2 of 2 items passed, 3683 s
   PASS  drc          3 of 3 items passed, 10376 s
   PASS  goals        12 of 12 items passed, 0 s
   SIGNOFF PASS barbel_pae_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   make signoff (1.1): SIGNOFF PASS and every own check passes

``record`` wrote 19 figures of ``barbel_pae_eco1`` to ``runs/signoff.csv``. The ``drc`` check notes that density was not
checked. Sign-off's figures of this run (its ``report.json``):

.. list-table::
   :header-rows: 1

   * - Figure
     - ECO layout
     - Goal (specification, Release 1.1)
   * - ``cells_added``
     - 451
     - at most 470
   * - ``cells_removed``
     - 1,260
     - at most 1,320
   * - ``cells_resized``
     - 0
     - 0
   * - ``cells_moved``
     - 0
     - 0
   * - ``nets_rerouted``
     - 2,421 (the ECO sessions gave 1,049 nets new wires; the comparison also counts the nets whose wires the router moved beside them)
     - at most 2,500
   * - ``setup_slack_ns``
     - 0.082302
     - at least 0.045
   * - ``hold_slack_ns``
     - 0.094109
     - at least 0.0905
   * - ``power_mw``, ``synth_cells``
     - 146.906 mW, 111,284
     - -- (release 1.0: 148.85 mW, 112,894)
   * - ``clock_skew_ns``, ``port_skew_ns``, ``clock_latency_ns``
     - 2.266, 0.751, 3.631
     - -- (release 1.0: 2.266, 0.752, 3.633)

Worst paths of the ECO layout, from this run's timing tables (``sta.tsv`` of each mode and corner; setup includes the recovery and
latch checks that sign-off times with it):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Worst setup (ns)
     - Path
     - Worst hold (ns)
     - Path
   * - ``func``, slow
     - +0.082
     - ``u_partial_sum_store.stored_word[3][1][54]`` to ``over_total[9]``
     - +0.267
     - ``bank[1].u_store_bank.write_data[34]`` to SRAM ``bank[1].half[1]`` ``A_DIN[34]``
   * - ``func``, fast
     - +3.146
     - ``rst_n`` to ``u_clock_reset.u_reset_sync.first_stage``
     - +0.094
     - ``bank[2].u_store_bank.write_address[5]`` to SRAM ``bank[2].half[0]`` ``A_ADDR[5]``
   * - ``shift``, slow
     - +21.778 (recovery)
     - ``rst_n`` to ``u_aggressor_gen.dac_data[12]`` reset
     - +0.267
     - as ``func``, slow
   * - ``shift``, fast
     - +24.140 (latch setup)
     - ``u_event_port.evt_data[14]`` to ``scan_lockup_1_1``
     - +0.094
     - as ``func``, fast

The block's worst setup slack is thus +0.082 ns against 1.0's +0.045 ns, and its worst hold slack +0.094 ns against +0.0906 ns;
both meet the ECO's goals. The hold path of 1.0's worst, the ``stored_word[0][0][62]`` scan hop, is off the worst list
after its buffer.

Sign-off's clock figures
------------------------

Sign-off reports three clock figures of its own. None of them is the specification's insertion delay or skew, which the own clock
script (``make clock-check``) measures: the arrival at the registers and SRAMs of one functional clock domain, from its pin, with the
divider flops counted for insertion delay and left out of skew (specification, Clocks, resets and modes).

- ``clock_skew_ns`` is the spread of ``clk_core`` arrival over the sinks that sign-off lists for it (its timing table of
  ``func`` at the slow corner, rows ``sink``). On the 1.0 layout it is 2.266 ns over 13,985 sinks, and on the ECO layout 2.266 ns
  over 13,697: from the divider flop ``u_clock_reset.quarter_q`` at 0.323 ns, which the root mux clocks directly, ahead of the core
  tree, to the latest flop at 2.589 ns (``u_code_tracking.u_nco.rate[26]`` on the ECO layout). The divider flops are not in a
  domain's skew in the specification, since their output is a clock and not data of the domain; without them the spread is that
  of the own script, 0.451 ns: the flops alone spread 0.180 ns, and the SRAM clock pins, built to be clocked ahead of their read
  registers, bring the least arrival down to 2.271 ns.
  The figure has no bar in the limits.
- ``port_skew_ns`` is, over the registers on port paths of each clock, mode and corner, the largest distance of a register's
  clock arrival from their mean. On the 1.0 layout it is 0.752 ns: ``scan_clk`` in ``shift`` at the slow corner, over 2,084 port
  registers whose mean is 3.633 ns, worst at ``u_register_file.cfg_lock_threshold[16]`` (2.881 ns); none of them is over the bar
  of 1.5 ns. On the ECO layout it is 0.751 ns. Its functional items are small: 0.058 ns on ``clk_core``, 0.025 ns on
  ``clk_half`` and 0.010 ns on ``clk_quarter`` (1.0 layout, slow corner). It is a figure of the port budgets' reference, not the
  specification's skew, which counts every register of a domain.
- ``clock_latency_ns`` is that mean itself, 3.633 ns on 1.0 and 3.631 ns on the ECO layout, the largest over clocks, modes
  and corners; it stays as the 'tool:' row of ``signoff/pending``, with the own clock script standing in for the insertion delay.

The specification's insertion delay and skew are therefore the own script's figures (``make clock-check``, and the clock-latency
report of the views): on the ECO layout ``clk_core`` reaches its 13,707 flops and SRAMs at 2.271 to 2.722 ns at the slow corner
(skew 0.451 ns) and 0.952 to 1.170 ns at the fast corner (skew 0.218 ns), the divided clocks within 0.058 ns and 0.026 ns, and the
crossings within -0.191 to +0.186 ns at the slow corner; 1.0 gave 2.271 to 2.722 ns and 0.952 to 1.171 ns.

CI
--

``.ci/run`` passed (exit 0) from fresh clones twice on the second host: at commit 85c7066, before the hold watch, in 33 minutes,
and at commit 7a59181, with it, in about 40 minutes. The second rebuilt the 1.0 final DEF with md5
a9ebba8f603777a4fb10985ee174b0df and the ECO's with md5 62aaac5d4267e04863e906ec4fc065bd, the same as the record run's.
