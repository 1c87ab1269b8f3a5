Runs
====

Each row is one run of the flow or of synthesis on the full-size design. Figures come from the run's own reports,
at the slow corner with 5% derates and the specification's uncertainty. Timing before the clock tree uses ideal clocks
and placement parasitics. Records of the runs that decided something are in this folder.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - LANES
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - r01 trial synthesis
     - 64f987e
     - 128
     - synthesis
     - -3.95 (estimate before repair)
     - --
     - --
     - --
     - --
     - 178,686 cells, 2.60 mm2 of cells
   * - r02 first placement
     - 64f987e
     - 128
     - placement
     - -2.07 (``clk_quarter``)
     - -92.7
     - not timed
     - not routed
     - not routed
     - 3.20 mm2 of cells in a 7.95 mm2 die
   * - r03 synthesis at the chosen size
     - dc2a612
     - 48
     - synthesis
     - -5.94 (estimate before repair)
     - --
     - --
     - --
     - --
     - 112,260 cells, 1.65 mm2 of cells
   * - r04 placement at the chosen size
     - 6312f2d
     - 48
     - placement
     - -0.28 (``clk_core``)
     - -0.31
     - not timed
     - not routed
     - not routed
     - 2.03 mm2 of cells in a 6.02 mm2 die, 61.6% utilization

The commit of r01 and r02 is the one whose unit files they used. The r02 run used a snapshot of the RTL taken while
the units were being written, at 128 lanes.

.. list-table:: Routed runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - r05 first route
     - 1a00fd1 with working changes
     - GDS, whole sign-off stopped in DRC
     - +0.33 (flow's final report)
     - 0
     - +0.02 (func), -0.28 (shift)
     - 23 tracks, adjusted capacity only
     - 0 router, 2,328 NW.b1 in the deck
     - 66% design area
   * - r06 ECO and whole sign-off
     - 07be29c
     - GDS after ECO, whole sign-off complete
     - +0.107 (sign-off)
     - 0
     - +0.060 (sign-off)
     - 0 in detailed routing
     - 0 router, 0 deck
     - 5.91 mm2 core, 61.9% utilization
   * - r07 scan outputs at their ports, SRAM moves within fanout
     - working changes on 3581c9d
     - routed, tree stage judged
     - not timed
     - --
     - --
     - 0
     - not run
     - --
   * - r08 SRAM lead window
     - working changes on 3581c9d
     - ECO, partial sign-off t08
     - -0.472 (sign-off)
     - -1.793
     - +0.346 (sign-off)
     - 0
     - not run
     - --
   * - r09 ECO on scaled extraction, dead clock buffers out
     - f017b3b and later, uncommitted Makefile parts
     - ECO, partial sign-off t09
     - +0.045 (sign-off)
     - 0
     - +0.091 (sign-off)
     - 0
     - not run
     - --
   * - r10 closing run, ``make signoff`` from an empty build folder
     - bebb192
     - GDS after ECO, whole sign-off with ``--record``, own checks
     - +0.045 (sign-off)
     - 0
     - +0.091 (sign-off)
     - 0
     - 0 router, 0 deck
     - 5.91 mm2 core, 61.8% utilization

   * - r11 release run of release 1.0, ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone
     - 6ad884a
     - GDS after ECO, whole sign-off at the release bars with its faults, own checks
     - +0.045 (sign-off)
     - 0
     - +0.091 (sign-off)
     - 0
     - 0 router, 0 deck
     - 5.91 mm2 core, 61.8% utilization
   * - r12 release 1.0 sign-off on a second host, ``make signoff`` from a fresh clone
     - 12c1b28
     - GDS after ECO, whole sign-off, own checks
     - +0.045 (sign-off)
     - 0
     - +0.091 (sign-off)
     - 0
     - 0 router, 0 deck
     - FAIL: ``gatesim``, the saturation run on the routed netlist out of time
   * - r13 functional ECO 1 on the 1.0 layout, third record run ``make signoff SIGNOFF_FLAGS=--record``
     - 273f17f
     - ECO on the routed 1.0 database, whole sign-off of ``barbel_pae_eco1`` with ``--record``, own checks on the ECO layout
     - +0.082 (sign-off timing table)
     - 0
     - +0.094 (sign-off timing table)
     - 0
     - 0 router, 0 deck
     - SIGNOFF PASS ``barbel_pae_eco1``, every own check; frozen: 451 added, 1,260 removed, 0 resized, 0 moved, 2,421 nets rerouted
   * - r14 release run of release 1.1, ``make signoff SIGNOFF_FLAGS=--release`` from a fresh clone
     - 90290c2
     - 1.0 rebuilt, ECO on its routed database, whole sign-off of ``barbel_pae_eco1`` at the release bars with its faults, own checks
     - +0.082 (sign-off timing table)
     - 0
     - +0.094 (sign-off timing table)
     - 0
     - 0 router, 0 deck
     - SIGNOFF PASS ``barbel_pae_eco1``, every own check; the same 1.0 and ECO DEFs as r11 and r13
   * - r15 power baseline of release 1.1, ``scripts/power_split.py`` on release run r14's power output
     - c737e3c
     - analysis, nothing built
     - --
     - --
     - --
     - --
     - --
     - 146.91 mW: flop clock part 48.8, data 31.4, clock tree 28.2, other logic 29.8, SRAMs 8.5
   * - r16 releases rebuilt from their commits, ``make release-1.1``, ``make release-1.0``, ``make signoff RELEASE=1.1``
     - 4a91873
     - both release trees to their final DEFs, whole sign-off of ``barbel_pae_eco1`` from main, the tree's own checks
     - +0.082 (sign-off timing table)
     - 0
     - +0.094 (sign-off timing table)
     - 0
     - 0 router, 0 deck
     - SIGNOFF PASS ``barbel_pae_eco1``, every own check; both final DEFs as released
   * - r17 store's clock gates, ``make eco`` and sign-off by group
     - c18c73b
     - GDS after ECO
     - +0.101 (sign-off)
     - 0
     - +0.077 (sign-off)
     - 0
     - 0 router, deck not run
     - 129.57 mW; FAIL: insertion delay 3.062 ns, 14 pins over the capacitance limit
   * - r18 all clock gates
     - 9bc534a
     - GDS after ECO
     - +0.084 (sign-off)
     - 0
     - +0.100 (sign-off)
     - 0
     - 0 router, deck not run
     - 116.33 mW; insertion 2.999 ns; FAIL: ``scan_in[1]`` without a port buffer
   * - r19 gates moved to their registers' middle
     - 14752d2 and a trial script
     - GDS after ECO
     - not read
     - --
     - not read
     - 0
     - not read
     - FAIL: insertion delay 3.181 ns
   * - r20 as r19 without the move, then trials of the tree step alone
     - 14752d2
     - GDS after ECO; seven tree trials
     - not read
     - --
     - not read
     - 0
     - not read
     - FAIL: insertion delay 3.246 ns; repeaters every 1,600 um gave 2.64 to 2.89 ns in the tree builder's estimate
   * - r21 trunk repeaters every 1,600 um
     - 4618492
     - GDS after ECO, sign-off by group, own checks
     - +0.009 (sign-off)
     - 0
     - +0.080 (sign-off)
     - 0
     - 0 router, deck not run
     - 114.56 mW; insertion 2.730 ns, skew 0.510 ns; FAIL: 81 DAC pins away from their 1.0 places
   * - r22 pins at their 1.0 places
     - 85f4167
     - GDS after ECO, sign-off by group, own checks, views
     - +0.131 (sign-off)
     - 0
     - +0.064 (sign-off)
     - 0
     - 0 router, deck not run
     - 113.78 mW; insertion 2.758 ns, skew 0.534 ns; FAIL: sign-off ``rtl`` on unpacked arrays (as on r21)
   * - r23 packed stage registers
     - 0c6ab95
     - GDS after ECO, sign-off by group (all but drc, record and faults), own checks, views
     - +0.042 (sign-off)
     - 0
     - +0.043 (sign-off)
     - 2,788 tracks at global route, cleared
     - 0 router, deck not run
     - 110.17 mW; insertion 2.362 ns, skew 0.464 ns; every sign-off check but drc (not run) passes; no whole sign-off
   * - r24 record run of release 2.0
     - 3972bf9 (r23's inputs)
     - GDS after ECO, whole sign-off with --record, own checks, views
     - +0.042 (sign-off)
     - 0
     - +0.043 (sign-off)
     - as r23 (the same DEF)
     - 0 router; 862 deck rules, no marker
     - 110.17 mW; final DEF equal to r23's; SIGNOFF PASS, 29 checks, every own check passes; figures written to signoff.csv
   * - r25 release run of release 2.0
     - 1e68956
     - fresh clone, empty build folder: GDS after ECO, sign-off with --release, own checks, views
     - +0.042 (sign-off)
     - 0
     - +0.043 (sign-off)
     - as r23 (the same DEF)
     - 0 router; 590 deck rules (release), no marker
     - 110.17 mW; SIGNOFF PASS barbel_pae, 31 checks with faults and record, every own check passes; release 2.0
   * - r26 release 2.0 rebuilt from its commit, ``make release-2.0``
     - b98cb42
     - the release tree to its final DEF
     - not timed
     - --
     - not timed
     - as r23 (the same DEF)
     - 0 router
     - final DEF as released (md5 c5a361b0f6f6f5f0b3cb62e7da507efe); no sign-off
   * - r27 first layout of release 2.1
     - a963884 with working changes
     - GDS after ECO; sign-off placement, electrical, slack, corners, structure
     - +0.065 (sign-off)
     - 0
     - +0.061 (sign-off)
     - not read
     - 0 router
     - structure could not read the netlist (a spare tie net named like its cell); worst recovery +0.432 ns (2.0: +0.042)
   * - r28 decap cells beside every cell type, test layout
     - 02cee66
     - the kit's DRC decks on two test layouts, every rule
     - --
     - --
     - --
     - --
     - 9 global density markers with decap and 9 with plain fill, none beside a decap cell
     - decap does not break Metal1 spacing on the test layout
   * - r29 spare nets renamed
     - 898fd77
     - GDS after ECO; 18 sign-off checks, own clock and netlist checks
     - +0.065 (sign-off)
     - 0
     - +0.061 (sign-off)
     - 4,897 tracks before repair
     - 0 router
     - 18 sign-off checks pass (lvs, equiv, structure among them); own clock check fails at 0.781 ns core skew
   * - r30 every split gate's registers moved
     - 0d82ef1 with working changes
     - detailed route
     - not read
     - --
     - not read
     - 8,294 tracks before repair
     - 0 router
     - 427 registers moved; tree mean 2.962 ns, wire 8.86 m; rejected
   * - r31 registers moved only where at most a fifth of their gate
     - 0d82ef1 with working changes
     - GDS after ECO, own clock check
     - +0.200 (flow)
     - --
     - +0.103 (flow)
     - 6,776 tracks before repair
     - 0 router
     - core skew 0.630 ns, an SRAM clock 0.43 ns ahead of its read registers
   * - r32 up to three SRAM trim buffers
     - 4184eb7
     - GDS after ECO; sign-off placement, structure, equiv, crossings, slack, electrical, corners, constrained, sdc
     - +0.237 (flow)
     - 0 (sign-off slack passes)
     - +0.102 (flow)
     - not read
     - 0 router
     - core skew 0.515 and 0.223 ns; electrical fails on 4 scan inputs of moved registers (2.871 ns against 2.507)
   * - r33 registers moved before the chains are stitched
     - 2c8ee30 with working changes
     - GDS after ECO, own clock check
     - +0.158 (flow)
     - --
     - +0.098 (flow)
     - 7,636 tracks before repair
     - 0 router
     - core insertion 3.142 ns, over 3.0; rejected
   * - r34 repair after the move
     - 2c8ee30 with working changes
     - GDS after ECO; sign-off slack, electrical, corners; own clock and netlist checks
     - -0.054 (sign-off)
     - -0.169
     - +0.060 (sign-off)
     - not read
     - 0 router
     - clock passes (0.577 and 0.266 ns skew); sign-off slack and electrical fail (3 slews, 1 load of 383 fF); rejected
   * - r35 the ECO's repair keeps 15% of each slew and load limit
     - c1c92ec
     - GDS after ECO; sign-off slack, electrical, corners; own clock and floorplan checks
     - +0.332 (flow), sign-off slack passes
     - 0
     - +0.099 (flow)
     - 6,776 tracks before repair (as r31)
     - 0 router
     - core skew 0.518 and 0.223 ns, insertion 2.554 and 1.134 ns; the layout of the record run of release 2.1
   * - r36 record run of release 2.1
     - eb85695
     - empty build folder: GDS after ECO, sign-off with --record, own checks, views
     - +0.122 (sign-off)
     - 0
     - +0.071 (sign-off)
     - as r35 (the same DEF)
     - 0 router; every deck rule, extra ones included, no marker
     - 110.76 mW; SIGNOFF PASS barbel_pae, 29 checks, every own check passes; figures written to signoff.csv
   * - r37 release run of release 2.1
     - 0b9e90f
     - fresh clone, empty build folder: GDS after ECO, sign-off with --release, own checks, views
     - +0.122 (sign-off)
     - 0
     - +0.071 (sign-off)
     - as r35 (the same DEF)
     - 0 router; 590 deck rules, no marker (extra rules not run at a release)
     - 110.76 mW; SIGNOFF PASS barbel_pae, 31 checks, both release faults caught, record equal; every own check passes
   * - r38 trial metal-only change: revision bit 0 moved to its high cell
     - 090e8af (its working tree)
     - r36's final layout: incremental route of 2 nets, report and GDS stages, base layers, revision bits
     - 0.33 (flow, as r36)
     - 0
     - not read
     - 2 nets rerouted
     - 0 router, 0 antenna; base layers the same as r36's; the pairs give 0x0002_0101; sign-off frozen, routing, antenna,
       lvs, timing and DRC (590 rules, no marker) pass in a scratch configuration
     - as r36
   * - r39 control-bench case reset_select for mutant 108
     - c85cc4b
     - sign-off bench and mutants only
     - not run
     - not run
     - not run
     - not run
     - not run
     - mutant 108 caught by reset_select; 30 of 30 and 20 of 20 with both benches, 95% of the control draw by the own bench alone
   * - r40 view check at the fast corner as well
     - c7f933d (its working tree)
     - views of r36's final layout (the release's DEF): view check at the slow and the fast corner
     - not read
     - not read
     - not read
     - --
     - --
     - 32 slacks each within 9.7 ps (slow) and 8.6 ps (fast) of flat timing; the slow model given as the fast one fails 31 of 32
   * - r41 make release-2.1
     - 35727f2
     - release 2.1's tree from the history, built by its own make at 8 threads to the ECO
     - as r37
     - 0
     - as r37
     - as r37
     - as r37
     - "release 2.1 final DEF: md5 101146a394c1fce943190421419c793e, as released", 12 minutes
   * - r42 main-bench runs of four faults at the ports
     - ac19405 and 1ad7dcf
     - sign-off's bench check and the simulator, release 2.1's RTL and the mended RTL
     - not run
     - not run
     - not run
     - --
     - --
     - agg_start, track_restart and code_write fail on release 2.1 (19, 11 errors, assertion stop) and pass mended; bench 16 of 16
   * - r43 first layout of the mended RTL
     - 6787b43's RTL and flow
     - empty build folder: GDS after ECO, clock check
     - +0.119 (flow)
     - 0
     - +0.102 (flow)
     - 0
     - 0 router, 0 antenna
     - 110,567 cells; core clock skew 0.634 ns at the slow corner, over the 0.6 ns limit
   * - r44 leaf across the middle SRAM rows moved
     - d3eb941's flow
     - from the clock tree: GDS after ECO, clock check, sign-off slack, electrical, corners
     - -0.002 (sign-off, 1 endpoint)
     - -0.002
     - +0.026 (sign-off)
     - 0
     - 0 router, 0 antenna
     - core clock skew 0.433 ns slow, 0.190 ns fast
   * - r45 ECO setup margin 0.15 ns
     - r44 with the margin changed
     - ECO: sign-off slack, electrical, corners
     - -0.083 (sign-off, 13 endpoints)
     - -0.480
     - +0.065 (sign-off)
     - 0
     - 0 router, 0 antenna
     - dropped
   * - r46 SRAM read data buffers sized up in the ECO
     - 4cf10cd's flow
     - ECO: sign-off slack, electrical, corners, clock check
     - +0.003 (sign-off)
     - 0
     - +0.066 (sign-off)
     - 0
     - 0 router, 0 antenna
     - 70 buffers made sg13g2_buf_4; slack 42 of 42, electrical 19 of 19, corners 12 of 12; skew 0.434 ns slow, 0.191 ns fast
   * - r47 record run of main with the mends
     - 4cf10cd
     - every stage from synthesis: GDS after ECO, sign-off with --record, own checks, views
     - +0.003 (sign-off)
     - 0
     - +0.066 (sign-off)
     - as r46 (the same DEF)
     - 0 router, 0 antenna; every deck rule, extra ones included, no marker
     - 112.46 mW; SIGNOFF PASS barbel_pae, 29 checks; own checks 7 of 8, gate-check fails 2 of 7 runs against release 1.1's function
   * - r48 first DAC word of following starts
     - 02a9802 and bb62c55
     - main bench run agg_start with +follow_starts=1000, in the simulator and in sign-off's bench build
     - not run
     - not run
     - not run
     - --
     - --
     - 7,154 starts, no wrong sample; after s+23 only after an AR change (61, up to s+28); s+19 at most at a steady rate
       near the clamp, with acquisition or AXI reads beside it or not
   * - r49 SRAM read data chains sized up in the ECO
     - 681456b's flow
     - ECO from r47's routed layout: sign-off slack, electrical, corners, route check
     - +0.018 (sign-off)
     - 0
     - +0.066 (sign-off)
     - 0
     - 0 router, 0 antenna
     - 106 buffers and inverters made drive 4; slack 42 of 42, electrical 19 of 19, corners 12 of 12
   * - r50 record run of main
     - 3963038
     - the ECO stage again, sign-off with --record, own checks, views
     - +0.018 (sign-off)
     - 0
     - +0.066 (sign-off)
     - as r49 (the same DEF)
     - 0 router, 0 antenna; every deck rule, extra ones included, no marker
     - 112.44 mW; SIGNOFF PASS barbel_pae, 29 checks; own checks 8 of 8
   * - r51 sign-off's function checks and gate-level simulation after the bench option
     - 5001dc4
     - sign-off ``--only lock,design,bench,coverage,mutants``, then ``--only gatesim``
     - --
     - --
     - --
     - --
     - --
     - 5 of 5 checks, then gatesim 24 of 24; coverage and mutants as r50
   * - r52 AXI writes to the aggressor's next word at the rate clamp
     - 6140883 with ``r52_clamp_write_probe.patch``
     - a probe run of the main bench in the simulator, not part of the bench
     - --
     - --
     - --
     - --
     - --
     - 4,160 trials through AXI, no chip but the old or new word, 5 cycles of margin; forced writes every 4 to 6 cycles give
       chips of the word two below
   * - r53 gate check with the main bench's runs
     - f43c60a
     - ``make gate-check`` alone
     - --
     - --
     - --
     - --
     - --
     - 17 runs equal to the reference, 129 gates seen closed and open, 1 min 51 s; the record of its failing copies is in
       ``own_checks_seen_to_fail.rst``
   * - r54 sign-off of main
     - 63911b5
     - ``make signoff`` on the layout of r50 (the same DEF), own checks
     - +0.018 (sign-off)
     - 0
     - +0.066 (sign-off)
     - as r50
     - 0 router, 0 antenna; every deck rule, extra ones included, no marker
     - SIGNOFF PASS barbel_pae, 30 checks, record 21 of 21 equal to ``signoff.csv``; own checks 8 of 8, the gate check with
       17 runs
   * - r55 following starts through loop updates, before and after the four-slot aggressor reader
     - 3d5c138's RTL with 3bf7024's bench; 3bf7024; 4f6c21a
     - main bench ``agg_start`` at LANES 48, with and without ``+follow_starts=1000``; ``make gate-check``
     - --
     - --
     - --
     - --
     - --
     - before: 6 starts after s+23 (70 with the option); after: 7,274 starts, none after s+23, none wrong; gate check 17
       runs, 131 gates; without the mend in its reference, 7 runs differ
   * - r56 layout of the four-slot aggressor reader
     - 4f6c21a
     - synthesis to ECO (``make eco NUM_CORES=8``, 7 min 11 s), sign-off ``--only timing``
     - +0.079 (sign-off)
     - 0
     - +0.047 (sign-off)
     - 5,200 tracks before repair
     - 0 router, 0 antenna
     - 111,477 cells in the synthesis log; ECO's own report +0.06 setup, +0.10 hold; slack 42 of 42, 8 timing groups pass
   * - r57 record run of main
     - d923dc1
     - ``make signoff SIGNOFF_FLAGS=--record`` on r56's layout (final DEF md5 a68d1ecb...), own checks
     - +0.079 (sign-off)
     - 0
     - +0.047 (sign-off)
     - as r56 (the same DEF)
     - 0 router, 0 antenna; every deck rule, extra ones included, no marker
     - 115.41 mW; SIGNOFF PASS barbel_pae, 29 checks; own checks 8 of 8, the gate check with 17 runs and 131 gates
   * - r58 sign-off's function checks after the stale-word set-up
     - ec86b08
     - sign-off ``--only lock,design,bench,coverage,mutants``; ``make gate-check``
     - --
     - --
     - --
     - --
     - --
     - lock, design, bench 16 of 16, coverage, mutants 30 of 30 and 20 of 20 pass; gate check 17 runs, 131 gates
   * - r59 sign-off of main
     - 8d445ee
     - ``make signoff`` on r56's layout (the same DEF), own checks; local ``.ci/run`` beside it
     - +0.079 (sign-off)
     - 0
     - +0.047 (sign-off)
     - as r56
     - 0 router, 0 antenna; every deck rule, extra ones included, no marker
     - SIGNOFF PASS barbel_pae, 30 checks, record equal to ``signoff.csv``; own checks 8 of 8; local CI passed in 28 min
       with the same final DEF
   * - r60 the main bench's ``acquire`` with a stop in the last burst
     - 334422d
     - main bench ``acquire`` at LANES 48 and 128, on the sources and on a faulty copy; sign-off ``--only
       lock,design,bench,coverage,mutants``; ``make gate-check``
     - --
     - --
     - --
     - --
     - --
     - passes on the sources; fails on the store taking ``ESHIFT`` on the chain words (15 errors at 48, 18 at 128); five
       groups pass, mutants 30 of 30 and 20 of 20; gate check 17 runs, 131 gates
   * - r61 sign-off of main
     - 334422d
     - ``make signoff`` from an empty build folder, own checks; local ``.ci/run`` beside it
     - +0.079 (sign-off)
     - 0
     - +0.047 (sign-off)
     - as r56 (the same DEF, rebuilt)
     - 0 router, 0 antenna; every deck rule, extra ones included, no marker
     - SIGNOFF PASS barbel_pae, 30 checks, record equal to ``signoff.csv``; own checks 8 of 8; local CI passed in 29 min
       with the same final DEF

Runs r07 to r09 are recorded in ``r09_closure_by_class.rst``, with the classes they closed, run r10 in ``r10_closing_run.rst``
run r11 in ``r11_release.rst``, run r12 in ``r12_gatesim_timeout.rst``, run r13 in ``r13_eco1.rst``, run r14 in ``r14_release11.rst``, run r15 in ``r15_power_baseline.rst``, run r16 in
``r16_releases_from_main.rst``, runs r17 to r23 in ``r17_gated_layouts.rst``, run r24 in ``r24_record20.rst``, and run r25 in ``r25_release20.rst``, run r26 in ``r26_release20_rebuild.rst``, runs r27 and r29 in ``r27_first_layout21.rst``, run r28 in ``r28_decap_neighbours.rst``, runs r29 to r35 in ``r29_clock_skew.rst``, run r36 in ``r36_record21.rst``, run r37 in ``r37_release21.rst``, run r38 in ``r38_metal_trial.rst``, run r39 in ``r39_control_reset_select.rst``, run r42 in ``r42_port_faults.rst``, runs r43 to r47 in ``r43_mended_layout.rst``, run r48 in ``r48_following_starts.rst``, runs r49 to r51 in ``r49_read_chain_eco.rst``, run r52 in ``r52_clamp_write_probe.rst``, run r55 in
``r55_follow_prefetch.rst``, runs r56 to r59 in ``r56_prefetch_layout.rst``, and runs r60 and r61 in ``r60_stop_in_last_burst.rst``. Run r40 is recorded in the integration manual (View check), and run r41 in the release notes (Rebuilding a release). The final DEFs of r09, r10 and r11 are identical, and so are the ECO's final DEFs of r13 and r14, and those of r23, r24 and r25. The own checks' runs on bad inputs are in
``own_checks_seen_to_fail.rst``.
