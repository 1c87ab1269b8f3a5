Barbel-PAE design review
========================

Each row below is a concrete case that failed against the plan, with its severity, the fix that the plan and the specification
now carry or the reason for none, and the test or run that covers it. No requirement was relaxed by any fix.
Rows R1 to R11 were found in the plan before design work. Rows R12 to R16 were added later, with the dispositions that the
specification now gives. Rows R17 to R23 were found in the power plan of release 2.0 (specification, Power and clock gating)
before its RTL was written, by a review of that plan on the requirements and the specification alone. Rows R24 to R37 were found in the plan of release 2.1's additions (specification, Metal-only changes and Decoupling capacitance, and the regional reset copies) by a review of that plan on the requirements and the specification alone, and R38 and R39 in its first trial layouts. Rows R40 to R43 were found after release 2.1's release run, in the views, the benches and a trial metal-only change. R16 is fixed in release 1.1 only. A test that does not exist yet is marked as not yet written, and one that exists but has not passed a run is marked as not yet run.

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - ID
     - Severity
     - Failing case
     - Fix or reason for none
     - Covered by
   * - R1
     - high
     - The dividers restarted when a core-domain synchronizer released an asynchronous ``rst_n``, while the top's copies had a
       synchronizer of their own. About one reset in sixteen then left ``clk_half`` one core cycle off the fabric's copy.
       The AXI output budget fell from 8.6 ns to 0.8 ns, and event words tore.
     - The top releases ``rst_n`` synchronously to ``clk_core`` as a timed input, and the dividers restart a fixed number of
       cycles after the release (interface document, Clocks and cycle count).
     - Control testbench run ``reset_core``, which models the top's divider copies from the same ``rst_n`` and checks every
       AXI and event output against their phase (passes, commit f3a2ae6). The main bench checks the same phase in every run. Recovery and removal on the
       retimed reset in sign-off timing, both modes at every corner (check ``slack``, passes in the closing run r10).
   * - R2
     - high
     - The coherent sums of the lanes and the store were 24 bits with neither saturation nor bound.
       With 10-bit rotated samples, one code period (``SEG`` 2,048, ``COH`` 8) of a half-scale victim
       reached 2^24, which was stored as 0, so the search reported a sidelobe. Two 16-bit energies of 0x8000 wrapped to 0.
     - Every coherent add saturates at +-(2^23 - 1) and the non-coherent add at 0xFFFF. The specification (Sizes and margins)
       gives the largest ``SEG`` and ``SEG * COH`` that a full-scale input can use without saturating. With the 8-bit sample
       bus a full-scale input still reaches 2^23 in one code period, so saturation stays necessary.
     - Top-level testbench runs ``saturate`` and ``saturate_lane`` (one run ``saturate`` until commit e1230f4, passing since commit d3fd024), with a full-scale victim past every saturation bound (pass).
       Store unit bench ``store_saturation_tb``, which drives each add onto and past its clamp (passes, commit 3e47bdf).
   * - R3
     - high
     - A lone ``rst_n`` cleared the AXI slave while the fabric, with ``s_axi_aresetn`` high, still waited for RVALID or BVALID.
       After the release the slave never answered, and the bus hung.
     - Only ``s_axi_aresetn`` clears the AXI channel state. While ``rst_n`` is low the ready outputs are low, and a transfer
       accepted before is answered once after the release, with SLVERR where its core part was lost (interface document, Resets).
     - Control testbench run ``reset_core``, which asserts ``rst_n`` in each cycle of an AXI read and of an AXI write and
       checks exactly one response to each (passes, commit f3a2ae6).
   * - R4
     - medium
     - A lone ``s_axi_aresetn`` left a core-side read of the store waiting behind the search.
       Its late data was then returned for the next read, which was of a code memory.
     - ``s_axi_aresetn`` also clears the core-side request and response registers of memory accesses, and the late data of a
       dropped access is never returned (interface document, Resets).
     - Control testbench run ``reset_axi``, with ``s_axi_aresetn`` during a store read held by the search and a code-memory
       read after it (passes, commit f3a2ae6).
   * - R5
     - medium
     - At values of ``LANES`` that do not divide 2,048 (96, 160 and most others), the idle lanes of the last dwell either wrote
       hypotheses above 2,047 onto addresses 0 to 31 through a 9-bit wrap or, being gated, stopped the dump chains.
     - Only the accumulators are gated. The dump registers have gates of their own that no group enable closes, so the chains keep shifting, and the store
       discards every dump with ``h`` above 2,047.
     - Top-level testbench run ``acquire``, with the victim at ``h`` 0 to 31 and 2,016 to 2,047 (passes, commit d3fd024).
       Unit bench ``lane_store_tb`` of the acquisition control, lane array and store at ``LANES`` = 96 and 160 (passes, commit 3e47bdf).
   * - R6
     - high
     - After a dwell step lane ``l`` kept correlating against the previous dwell's code for about l/4 cycles.
       At ``SEG`` 128 this put a ghost at ``h + LANES`` at -12 dB and cost the true peak 2.5 dB.
     - The lanes accumulate nothing for the gap ``G = ceil((LANES + 3) / 4) + 16`` cycles after each replica step, and the
       segments count from the end of the gap (interface document, Acquisition).
     - Top-level testbench run ``acquire``, with the victim on the last lane of a dwell, checking that no hypothesis of the
       next dwell crosses the threshold (passes, commit d3fd024).
   * - R7
     - high
     - The pipeline repeaters of the sample bus had no matching stage on the code delay line. Lanes behind a repeater tested
       offsets four samples early, some offsets were never tested, and the hand-over started tracking 2 chips off.
     - Every stage of the sample bus has a matching stage on the code delay line and on the lane controls.
     - Lane array unit test that places a victim at every lane's offset in turn and checks the peak lane, ``lane_offset_tb`` at ``LANES`` = 48 and 128 (passes, commit 3e47bdf).
   * - R8
     - medium
     - With integrations that started on a quarter edge, the last sample was registered one cycle before a quarter edge,
       so the discriminator waited an extra cycle and the loop took 15 cycles at the DAC. The aggressor's 48-bit rate add had
       no place in the schedule.
     - An integration is the ``TINT`` samples registered after a quarter edge, so it ends on one, and the loop filter forms both
       rate words on its own clock. The schedule gives 14 cycles at the DAC (specification, Code tracking loop).
     - Figure ``bench_code_loop_latency_cycles`` of the top-level testbench run ``track``, at most 16, measured as 14 (passes, commit d3fd024).
       Unit bench ``loop_count_tb``, which counts 10 edges to the first code NCO phase at the new rate (passes, commit 3e47bdf).
   * - R9
     - medium
     - A 32-bit timestamp left no room for lock and code phase, so each event took two words with no marker on the first.
       One dropped word misaligned every later event.
     - One event is one 32-bit word (lock, code phase in half-chips, low timestamp bits), and the queue counts dropped events
       (interface document, Events).
     - Control testbench run ``events``, which overflows the event queue and decodes every word that follows (passes, commit f3a2ae6, once events were queued while ``evt_enable`` is clear).
   * - R10
     - high
     - With the dividers balanced as core sinks, the divided clocks reached their flops 0.9 to 1.3 ns after the core clock.
       Delaying the core tree to match broke both the 3.0 ns cap and the 0.6 ns crossing skew.
     - The divider flops are clocked from the root mux ahead of the core tree and outside its balancing, and each divided
       clock's path is budgeted at 2.86 ns before derate (specification, Sizes and margins).
     - Insertion-delay and crossing-skew script (``scripts/clock_report.tcl``, ``make clock-check``) on each routed layout at the slow
       and fast corners, with the extracted wires at the capacitance of sign-off's corners. The closing run r10 and its figures are in
       the run record of the clock closure (runs folder); on the r09 layout the crossings are within 0.197 ns and ``clk_core`` skew is 0.451 ns at the slow corner.
   * - R11
     - medium
     - A core of 3.0 by 1.9 mm left 3.76 mm2 for cells. The placed cells, with scan, kept registers and the clock tree, fill
       64 to 66% of that before repair, against the 62% target.
     - The core is set from the measured placed area at RTL freeze, with utilization counted outside the SRAMs and their
       halos. At the estimated 2.50 mm2 and halos of 40 um this gives about 3.26 by 2.04 mm (specification, Sizes and margins).
     - Floorplan check script in CI (``scripts/check_floorplan.tcl``) on every placed layout, which measured 61.6% on the chosen outline of 3.08 by 1.92 mm in run r04.
   * - R12
     - high
     - An asynchronous ``rst_n`` assertion that cleared the dividers directly could cut ``clk_half`` short during an AXI transfer.
     - ``rst_n`` is retimed by two flops on ``clk_core`` before it clears any logic, the dividers clear synchronously and stop
       low on a clock edge, and the AXI slave and the registers keep their state through ``rst_n`` (interface document, Resets).
     - Control testbench run ``reset_core``, with ``rst_n`` asserted in each cycle of an AXI transfer, and its divider-phase
       checks (passes, commit f3a2ae6).
   * - R13
     - high
     - There was no defined, time-exact way to take an acquired hypothesis into the tracking NCO.
     - The reference phase ``R`` runs without steps from the start of acquisition, and ``TRACK_START`` loads
       ``T = R - h * 2^32`` in one core cycle (interface document, Tracking).
     - Top-level testbench run ``track``, with the hand-over through ``use_peak`` (passes, commit d3fd024).
   * - R14
     - medium
     - Scan capture had no defined clocking.
     - Capture runs on the functional clocks, with the bypass muxes switched while all clocks are low, the divider flops
       loaded with their reset state and the reset retiming flops loaded as released. The functional mode's timing covers
       every capture path (specification, Clocks, resets and modes).
     - Capture bench of the routed netlist (``tests/netlist/scan_capture_tb.sv``, ``make netlist-capture``) with the layout's
       delays, one, two and four pulses, every flop of the 16 chains compared with the next state, at the slow and fast
       corners (passes on the r06 and r09 layouts, and in the closing run r10).
   * - R15
     - medium
     - The behaviour while ``adc_valid`` is low was not defined.
     - Every NCO, the replica and the sample pipeline advance in every core cycle, and an invalid cycle adds zero
       (interface document, Front end rotation).
     - Top-level testbench run ``dropped``, with samples dropped rather than paused (passes, commit d3fd024).
   * - R16
     - medium
     - Found while writing the control bench's ``urgent`` run: with ``ACQ_START`` and ``TRACK_START`` in one command, tracking
       loads the reference phase from before the new acquisition. With a rate of 0, an old phase of 0x1000 and a new
       ``ACQ_CODE_PHASE`` of 0x3000, ``TRACK_PHASE`` reads 0x1000, where ``TRACK_START`` alone reads 0x3000. The formula of the
       specification's Tracking timing section, with its start cycle two cycles after the command, gives the new phase.
     - Fixed in release 1.1 by the functional ECO (then ``eco/rtl.patch``, now in the sources; specification, Release 1.1): tracking loads the
       acquisition's reference register, which holds R(4(s+2)) in cycle s+2 in every alignment, less h * 2^32. Release 1.0 keeps
       the fault.
     - Main-bench run ``combined`` (then ``eco/tb.patch``, now in the locked testbench): the R16 case, eight random phases, rates and hypotheses, a stop in the same
       command and a second command eight cycles later, each against the model and the formula. It fails on the 1.0 RTL with 14
       errors, one for each combined command, and passes on the patched RTL. Unit bench ``track_load_tb`` (then ``eco/unit.patch``, now in ``tests/unit``) checks
       the loaded phase 0 to 6 cycles after ``ACQ_START``: 30 of 48 loads wrong on 1.0, all 48 right patched. Both run in the ECO's
       sign-off (run r13) and its own checks.
   * - R17
     - high
     - The plan gated the code NCOs' rate words with ``rate_we``. They load on the first core edge that sees the loop
       filter's ``clk_quarter`` valid bit rise, so the only enable that is 1 in the cycle before is that ``clk_quarter`` bit,
       which rule 3 forbids. A registered copy opens the gate one edge late: the aggressor takes the new rate from the DAC word
       of edge 15 instead of 14, tracking from sample 4(a + 15), and one of the two spare loop cycles is lost. The same rows
       gated configuration copies that capture ``clk_half`` registers, against rule 5.
     - Rule 5 rewritten: a ``clk_core`` flop at the receiving end of a crossing is gated only where its load condition is a
       ``clk_core`` register, so the rate words and every word loading in their cycle stay free. The table's last row was
       recounted without them.
     - Locked testbench runs ``track`` and ``combined`` (pass on the gated RTL, commit 9bc534a), and the reference comparison of
       ``make gate-check``, which compares every output in every cycle with the sources before gating (equal in all seven runs).
   * - R18
     - medium
     - The discriminator's enables were named only as "the integration end". The early, prompt and late sums are complete in
       one cycle only. An enable formed from the quarter-edge look-ahead without a register loads squares of sums that lack
       the last sample, and one a cycle late loads sums that hold the next integration's first sample.
     - Rule 7 ties each enable to the cycle before its loading edge. The squares load from the last-sample condition
       registered once, the sums one cycle later (table, ``discriminator``).
     - Reference comparison of ``make gate-check`` on the ``track``, ``workload`` and ``combined`` runs (equal, commit 14752d2).
   * - R19
     - medium
     - Words computed from a configuration copy, with no valid bit and read every cycle, kept their old value through a
       ``rst_n`` pulse behind a closed gate, where release 1.1 recomputed them one cycle after the reset. With
       ``CARRIER_FREQ`` not 0, the front end then rotated the stream by a wrong phase until the next ``ACQ_START``.
     - Rule 6: a gated register keeps its reset, and a register without a valid bit takes its source's asynchronous reset,
       or stays ungated. The reset paragraph names the registers without a valid bit.
     - Control testbench runs ``reset_core`` and ``reset_both`` (``rst_n`` in mid-traffic), which pass on the gated RTL in
       sign-off's mutants check; the reference comparison of the main bench's runs, which contain no mid-traffic reset.
   * - R20
     - medium
     - The planned gate check, that no register loads with its enable at 0, holds by construction behind a clock gate, so it
       could not see an enable that is 0 in a cycle where release 1.1 loads the register (both faults above pass it).
     - Every run of the gate bench is repeated on the sources before gating (the 1.1 function), and every output of the block
       must agree in every cycle (specification, Verification of the gates). Gates forced open are no reference, since a
       register whose hold a gate took over then loads in every cycle.
     - ``make gate-check``: equal outputs in all seven runs with the store's gates; seen to fail on the store's pair registers
       with their enable one cycle late (outputs differ at checkpoint 13 of ``workload``).
   * - R21
     - medium
     - The power estimate of the plan, 28 to 30 mW less the gates, does not reach the 29.4 mW that the target needs. The leaf
       tree share is at its ceiling (5,280 idle-weighted sinks at 1.5 uW), the gates cost at least 0.4 mW, and R17 returns
       up to 4 mW of the last row.
     - The estimate now counts the gates and is stated as short of the target. The groups are recounted once built, further
       groups are taken from the baseline's list where their load condition allows, and the target stays open after three
       recorded attempts if it is missed (release 2.0's own target, not a limit of the requirements).
     - Sign-off's ``power_mw`` on each layout of release 2.0 and the goal in ``signoff/barbel_pae.toml``: 116.33 mW in run r18
       and 110.17 mW in run r23, so the target is met without the further groups.
   * - R22
     - medium
     - The plan kept the lane gates in place but not the aggressor's gate, which the requirements ask for, and listed the
       aggressor's output pipeline as ungated. A designer either removes the gate, or puts new gates behind it, which makes
       two gates in one path and a branch of 3.37 ns with the derate.
     - Rule 4 names the aggressor's gate of release 1.1 with the lane gates. New gates in ``aggressor_gen`` take the free
       clock.
     - The gated-branch table of ``make clock-check`` (each gate's clock arrival and sinks; in run r21 the aggressor's gate is
       the latest branch, 2.711 ns), and the synthesis netlist's gate count (129).
   * - R23
     - low
     - Figures of the plan: the ``stored_word`` duty of 11% is that of both halves (5.4% a macro); a gate's clock leads its
       flops by its own delay and its subtree, 0.65 to 0.95 ns, not 0.3 to 0.6 ns; the gating setup budget left out the
       setup uncertainty; and a gated branch at 0.40 + 0.35 + 2.11 ns comes to 3.003 ns with the derate.
     - Figures corrected; the trunk is budgeted at 2.10 ns (2.99 ns with the derate); gate clock pins count in no domain's
       skew and are timed by the gating check.
     - ``make clock-check`` on each layout (run r21: 2.730 ns and 0.510 ns at the slow corner), and the gating checks, read in
       run r21 at +1.383 ns setup and +0.221 ns hold at worst.
   * - R24
     - high
     - A ``REVISION`` bit whose tie cell synthesis merges or removes, or that the floorplan's tie repair replaces with a new
       tie cell beside its load, leaves no pair to rewire. In the first trial floorplan of release 2.1 the tie repair
       replaced all 64 cells.
     - Synthesis keeps the 64 cells under ``set_dont_touch``, and ``flow/revision_keep.tcl`` puts them under ``dont_touch``
       before the floorplan's tie repair, which then leaves them and their loads. ``flow/revision_place.tcl`` fixes them as one
       block beside the register file.
     - The floorplan check's ``revision`` rules on every placed layout: 32 fixed pairs, each bit read from the cell of its value,
       every load within 200 um of the block (run r29: pass, 167 um); seen to fail against a source that states 0x0002_0101.
   * - R25
     - high
     - A tie cell is kept, but the read logic takes the bit as a constant and folds it away, so a later change has no gate pin
       to move. 30 of the 32 bits are 0.
     - Each bit's net is the output of a kept cell, so synthesis and repair see no constant on it. The floorplan check traces each
       bit's loads from the pair.
     - The floorplan check's ``revision`` rule (run r29: each of the 32 bits has its loads on the cell of its value). No layout
       with a rewired bit was simulated.
   * - R26
     - high
     - The plan did not say that the regional reset copies are bypassed in ``shift`` mode. A copy on a chain that shifts 0 would
       clear its region while the chains shift, and a capture pattern with a copy at 0 holds its region in reset.
     - Each copy passes through the ``scan_mode`` bypass, as the retimed reset does, and the capture sequence loads the ten
       copies with 1 (specification, Clocks, resets and modes).
     - The scan shift and scan capture runs of ``make netlist-checks``, whose capture bench now loads the copies with 1 (record
       run r36: both pass).
   * - R27
     - medium
     - Synthesis may join the eleven equal second-stage flops into one, which gives release 2.0's single reset net back.
     - Synthesis keeps every register as written (``set_keep_registers``).
     - The synthesis netlist of run r27 holds ``copies[0]`` to ``copies[9]``; sign-off timing names ``copies[2]`` as the start of
       the worst recovery path.
   * - R28
     - low
     - The code memory and store regions each span both logic bands, so a copy placed among its flops is still far from some of
       them.
     - Accepted: the worst recovery path starts at a lane band's copy, at +0.432 ns in ``func`` at the slow corner in run r27
       (release 2.0: +0.042 ns from the single reset), and no other region's path is near it.
     - Sign-off ``slack`` on every layout, where recovery counts as setup.
   * - R29
     - medium
     - The droop budget gave the block 5% and the chip 5% of the 10% below nominal and put the static IR drop beside them, so the
       worst cell could see 1.008 V. By the plan's own figures the decap holds a cycle's charge to 177 mV, not 60 mV.
     - The budget is restated inside 120 mV: 72 mV static at the limit, 24 mV each for the block's and the chip's dynamic droop.
       The bound becomes 29.9 nF, and the decap's 2.80 nF (run r35) meets 9% of it. The charge that the chip must deliver within a cycle is
       stated for integration and listed as an open weakness.
     - Specification, Decoupling capacitance; the decap count of each layout from ``scripts/decap_report.py``. No dynamic
       droop is simulated.
   * - R30
     - medium
     - A metal-only change held only by DEF comparison, with the spares exempt, would pass a diode added for an antenna, a resized
       spare, or a changed cell layout in a new kit.
     - The change's configuration keeps ``base_layers``, ``pins`` and ``outline`` with no cell exempt, antennas are mended by a
       change of layer, and ``scripts/base_layer_compare.py`` holds every layer but Metal1 to Metal5 and Via1 to Via4, and
       the cell layouts on every layer, against the release's GDS.
     - ``make base-layer-cases`` on run r36's GDS: a moved cell, an added Activ shape, a changed cell layout and a removed
       decap cell each fail, and an added Metal2 wire with a new via passes (6 of 6 as expected). Trial run r38 moved
       revision bit 0 on the final layout by metal alone, gave the same base layers, and passed sign-off's ``frozen`` (base
       layers, pins, outline), ``routing``, ``antenna``, ``lvs``, timing and DRC (the rules of a release) checks in a scratch
       configuration. No metal-only change is released.
   * - R31
     - medium
     - Editing the revision parameter in ``rtl/`` after a metal-only change would stop make from rebuilding release 2.1.
     - The new value is an ECO patch applied to a copy of the sources, as release 1.1's change was.
     - Not yet written: no metal-only change is made in release 2.1.
   * - R32
     - low
     - A register at the middle of an SRAM channel has only two modules within the 320 um reach, 18 gates and 4 flops, where a
       fix of three cones of an adder bit and a load mux needs about six modules.
     - Accepted: such a fix takes modules from 320 to 500 um away, with a buffer on the longer nets. The reach is measured on
       every layout.
     - The floorplan check's reach rule (run r27: every register within 295 um of a module).
   * - R33
     - low
     - A spare flop on a scan chain or in the clock tree: the stitching would try to trace its tied clock, and the sentence that
       every flop is on a chain contradicts the spares.
     - The stitching passes over ``spare_*``, every spare input (clock, reset and scan pins included) is on a tie of its own
       module, and the specification names the exception and how a used spare flop gets its clock.
     - The floorplan check (run r27: 14,921 of 14,921 scan flops on the chains, no spare among them, 0 modules off the plan).
   * - R34
     - low
     - The floorplan document still gave the estimated core of 3.26 by 2.04 mm, 593 um bands and 353 um end columns.
     - Figures recomputed from the outline and the SRAM size: 454 and 451 um bands, 223 um end columns, a north pin pitch of
       about 1.4 um.
     - The floorplan check on every placed layout (outline, macros, pins).
   * - R35
     - medium
     - Decap beside a cell pattern that breaks a DRC rule, at a row end or at an SRAM halo edge.
     - Decap fills every gap of four sites or more. A test layout with each decap cell beside every cell type the design uses,
       in every orientation and at row ends, gave no marker beside a decap cell (run r28).
     - Run r28; the whole layout's DRC with every rule, the extra ones included, in record run r36 (no marker).
   * - R36
     - medium
     - Equivalence and gate-level runs with unloaded cells: the spares, and the unused tie of each revision pair.
     - The spare outputs and unused ties drive nothing, and the spare flops are held at 0 by their tied reset, so no output and
       no register of the design depends on them.
     - Sign-off ``equiv``, ``gatesim`` and ``lvs`` on each layout of release 2.1 (record run r36: all pass).
   * - R37
     - medium
     - A read of ``REVISION`` in the first access after each reset, and in mid-traffic.
     - The value is a constant of the layout, and the register read path is that of every other read-only register.
     - The main bench reads it after each reset and during traffic, and checks it against the model (record run r36: bench passes).
   * - R38
     - medium
     - A spare tie net named like its tie cell (``spare_0_0_tie0``) stopped sign-off's netlist reader, so the structure check
       could not run on run r27's layout.
     - The nets are named ``spare_C_R_lowK``.
     - Sign-off ``structure`` on run r29's layout (passes, 7 of 7).
   * - R39
     - high
     - In run r29 nine registers of a store stage gate stood across the middle SRAM rows from the rest, and their subtree ran
       through a channel: the core clock's skew came to 0.781 ns at the slow corner, over the 0.6 ns limit. A first fix that
       moved every split gate's registers (427) made the core tree 0.4 ns later (run r30).
     - Registers of a gate that stand across the rows are moved to the others' band before legalization where they are at
       most a fifth of the gate's registers, and an SRAM clock pin may take up to three trim buffers (specification, Clock
       tree with gates).
     - ``make clock-check`` on each layout (run r35: 0.518 ns slow, 0.223 ns fast); not a check of the plan alone, since the
       split is a placement result that can come back with another netlist.
   * - R40
     - high
     - A fast Liberty model written with the slow corner also loaded takes the slow delays, and the top then reads the block's
       hold better than it is (1.5 ns at ``dac_valid``). The view check timed the slow model alone, so it would not see it.
     - Each corner's model and SPEF are written in a session of their own with only that corner's Liberty (this was so from
       release 1.0), and the view check times the fast model against flat timing at the fast corner too.
     - ``make views-check`` at both corners on release 2.1's views (run r40: within 9.7 and 8.6 ps); the slow model given as
       the fast one fails 31 of 32 slacks.
   * - R41
     - medium
     - Mutant 108 (``agg_code_q`` never reset) survived both benches: a reset changed only which memory the idle aggressor
       reader fills from, and no bench looked at it.
     - The specification states the readers' selects after a reset, and the control bench's run ``reset_select`` checks the
       first DAC word's timing and samples after a start that follows a core reset.
     - Sign-off ``mutants`` (run r39: caught, 20 of 20). A release counts the own bench alone, which still leaves it. The case
       relies on the aggressor's chip index and the code NCO's phase after a reset, which the specification does not fix.
   * - R42
     - low
     - Built with random start values, every control-bench run stops on the assertion at ``rtl/acq_control.sv:349`` before
       the first reset, since it is disabled only while the reset is low.
     - None in release 2.1: the assertion is RTL and the release's RTL is frozen. Sign-off builds its benches without random
       start values.
     - Not yet written.
   * - R43
     - medium
     - A metal-only change that takes the net without loads on a revision pair's unused cell for the bit's net moves every
       bit's loads off their drivers (the first trial script did so for 31 bits).
     - The bit's net is the one with loads, and ``make revision-bits`` reads the value that the pairs of a DEF give and fails
       on a bit without a driver or with two.
     - Run r38 (0x0002_0101 read back); ``make revision-bits`` fails on r36's DEF when 0x0002_0101 is expected.
