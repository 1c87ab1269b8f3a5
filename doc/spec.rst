Barbel-PAE specification
========================

Barbel-PAE is the PMCW aggressor emulator block of an automotive-radar interference test set.
It finds a victim radar's phase-coded waveform in the ADC stream, tracks its code phase and chip rate,
and sends an aggressor waveform that follows it to the DAC.
The block is one flat level, ``barbel_pae``, on IHP SG13G2 at a 128 MHz core clock, with twelve 512x64 single-port SRAMs.
What is seen at the ports and registers is given in the Barbel-PAE interface document, which this specification does not repeat.

Data flow
---------

Each core cycle carries four complex samples in (8-bit I and Q, 512 MS/s) and four out (10-bit I and Q).
The victim code runs at a nominal 256 Mchip/s, two samples a chip, so one hypothesis step of half a chip is one sample,
and a 32,768-chip code lasts 16,384 core cycles.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Contents
   * - ``sample_frontend``
     - core
     - ADC input register, carrier NCO, sine and cosine table, four complex rotators, 8-bit sample bus
   * - ``lane_array``, ``corr_lane``
     - core
     - ``LANES`` lanes, sample bus repeaters with matching code delay line stages, lane-group clock gates, four dump chains
   * - ``acq_control``
     - core
     - window, dwell and segment sequencing, reference phase, acquisition replica, hypothesis tags, acquisition events
   * - ``partial_sum_store``
     - core
     - eight SRAMs as two halves of four banks, read-modify-write pipelines, energy, search, store read port
   * - ``code_tracking``
     - core
     - early, prompt and late correlators, discriminator, tracking NCO, lock detector
   * - ``loop_filter``
     - quarter
     - second-order loop filter forming the tracking and aggressor rates
   * - ``code_nco``
     - core
     - 48-bit code phase and rate with four sample phases a cycle, used by acquisition, tracking and the aggressor
   * - ``code_memory``
     - core
     - four SRAMs, a buffer of two words for each victim reader and of four for the aggressor's, chip selection, AXI access slot
   * - ``aggressor_gen``
     - core
     - own code NCO, Doppler NCO, BPSK and amplitude scaling, DAC output register, clock gate
   * - ``axi_lite_slave``, ``register_file``
     - half
     - AXI4-Lite slave, registers
   * - ``core_bridge``
     - core
     - core side of commands and memory accesses
   * - ``event_port``
     - quarter
     - event capture, 8-word queue, overflow count, timestamp, event output register
   * - ``clock_reset``
     - all
     - clock bypass muxes, dividers, reset retiming, cycle count
   * - ``sram_512x64``, ``clock_gate``, ``clock_mux``, ``sync_cell``
     -
     - wrappers around the SRAM macro and kit cells

``LANES`` is the sizing parameter, a multiple of 4 from 48 to 160. A window of 2,048 hypotheses takes ``DWELLS = ceil(2048 / LANES)`` dwells.

Sample bus
~~~~~~~~~~

The front end registers the ADC word, rotates each sample by the carrier phase (interface document, Front end rotation)
and drives the 64-bit sample bus four core cycles after the ADC port register.
The bus carries sample k at bits 16k+15..16k with I in the low byte, as at the ADC port, and a valid bit.
The carrier NCO advances every cycle. ``restart`` from ``acq_control`` is registered with ADC cycle ``S``.
On the next edge, as that word enters the angle stage, the registered restart sets the phase of its sample 0 to zero and
captures ``CARRIER_FREQ``. The word of cycle S-1 leaves the angle stage on that edge, so all four of its samples are rotated with the
previous frequency.

Lanes and dump chains
~~~~~~~~~~~~~~~~~~~~~

Each lane conditionally negates its four samples by its replica bits, adds them in a tree for I and Q,
and accumulates into 24-bit saturating registers. At a segment end it copies the accumulators into a dump register
and restarts. The dump registers form four chains (lane mod 4). Each chain shifts one word every two cycles into its store bank,
so the 128 dumps of a segment drain in 64 cycles plus the pipeline, and a segment is at least 128 cycles long.

The sample bus passes through pipeline repeaters along the array. Every repeater stage has a matching stage on the code delay line and on
the lane controls, so lane ``l`` always sees the replica exactly ``l`` samples late.
The code delay line holds the lane 0 replica of the last ``LANES + 3`` samples.
After a dwell step the lanes accumulate nothing for the gap ``G = ceil((LANES + 3) / 4) + 16`` cycles,
in which the delay line refills and the code reader fetches the new word. The extra 16 cycles cover the reader's refill and the
pipeline difference between replica and sample bus.

Lane accumulators are clocked in groups through clock gates, one gate for each group of four lanes in each logic band (two lanes).
A group is gated off when acquisition is idle, and in the last dwell when its hypotheses lie above 2,047.
Dump registers have gates of their own, opened only in the load and shift cycles of the chains and never closed by a group enable,
so the chains keep shifting in the last dwell, and the store discards every dump with ``h`` above 2,047.
Each lane selects one of the eight sign combinations of its four samples, which the array forms once at each band's input,
so a lane holds no adder tree of its own.

Partial-sum store
~~~~~~~~~~~~~~~~~

Hypothesis ``h`` lives in bank ``h mod 4`` at address ``h div 4``. Chain ``c`` feeds bank ``c``, since ``LANES`` is a multiple of 4.
Each bank is one single-port SRAM in each half, so an update takes a read slot and a later write slot of the other edge parity (seven cycles apart as built),
and a bank takes one update every two cycles. The SRAM read data goes straight into a register.
The update arithmetic is in the interface document (Acquisition).
Each bank has its own pair of 24x24 squarers, pipelined over two stages.
The first update of each hypothesis in a window writes rather than adds, so no clearing pass is needed.

After the last dwell the halves swap once the last burst is written. The finished half is then searched,
four banks in parallel, in 512 cycles plus the pipeline.
A store read from AXI waits while the search runs, and otherwise takes a free slot within 4 cycles.

Acquisition timing
~~~~~~~~~~~~~~~~~~

Times below are core cycles. Cycle ``c`` is the cycle after edge ``c``, in which ``cycle_count`` reads ``c``, and ``a`` is an ADC cycle.
The bus word of ADC cycle ``a`` is on ``bus_data`` in cycle a+4.

.. list-table::
   :header-rows: 1

   * - Event
     - Cycle
   * - ``acq_start`` pulse
     - c0
   * - configuration and ``ACQ_RATE`` captured, ``fe_restart`` and ``acq_abort`` high, ``running`` set
     - c0+1
   * - start cycle ``S`` (``start_cycle``), ADC word of ``S`` registered with ``restart``
     - c0+2
   * - front end's carrier phase cleared and ``CARRIER_FREQ`` taken, with the ADC word of ``S`` in the angle stage
     - c0+3
   * - ``R(4a)`` on ``ref_phase`` (release 1.0: a+4)
     - a
   * - acquisition NCO phase of ADC cycle ``a``, and its load at a dwell start ``a0`` with ``R(4 a0) - d LANES 2^32``
     - a+1
   * - ``chip_idx`` of ADC cycle ``a``
     - a+2
   * - ``chip_bits`` back from the reader
     - a+3
   * - ``lane_replica``, ``lane_acc_run``, ``lane_seg_end``, ``lane_group_en`` and the tags of ADC cycle ``a``
     - a+4
   * - ``window_done``, after the last tag of a window in cycle P
     - P+1
   * - ``acq_event``, after ``result_pulse`` in cycle x
     - x+1

An ``ACQ_STOP`` and an ``ACQ_START`` in the same cycle give a stop. A stop or a restart whose pulse is in cycle x removes every tag and ``window_done`` from cycle x+1 on.
A window is therefore finished when its ``window_done`` falls in cycle x or earlier, that is when its last ADC cycle is x-5 or earlier.
``running`` falls at the edge after the ``window_done`` of the last window, or at the edge after a stop.
The half to write changes at the edge after ``window_done``. ``acq_abort`` is a one-cycle pulse in the cycle after every ``ACQ_START`` and ``ACQ_STOP``,
and the store takes ``ESHIFT`` and ``THRESHOLD`` with it. A segment's energies use the ``ESHIFT`` held at its tag, and a search uses the ``THRESHOLD`` held at its ``window_done``.

In the gap of each dwell the ADC cycles a0 to a0+G-1 are not accumulated. The chip indices jump in cycle a0+2.
The first replica bit that any lane uses belongs to ADC cycle a0+G-ceil((LANES-1)/4), which is a0+17,
so its indices are presented in cycle a0+19, 17 cycles after the jump, against the 12 that the reader needs.

The lane array splits each band into sections of 8 groups (32 lanes), with one register stage on the sample path, the code line and the controls before each section.
Lane ``l`` lies in section ``s = l div 32`` and accumulates the bus word of ADC cycle ``a`` at edge a+6+s.
The code line of each band holds ``LANES + 3 + 4 (SECTIONS - 1)`` replica bits, so the lanes behind ``s`` stages see the replica ``4 s`` samples further back, as their bus is.
For ``lane_seg_end`` in cycle P, the first chain word is on ``chain_data`` with ``chain_valid`` in cycle P+2.
Word ``j`` of each chain follows in cycle P+2+2j, so a burst of ``LANES/4`` words ends in cycle P+LANES/2, well before the next segment end.

In the store, a chain word with ``chain_valid`` in cycle t is read from its bank at edge t+2 and written back at edge t+9.
Reads of a burst fall on one parity of edges and writes on the other. The halves swap at edge P+LANES/2+11, after the last write of the window.
``search_busy`` is high for 516 cycles from the cycle after the swap. The results change and ``result_pulse`` is high in the cycle after that.
A store read with ``ps_req`` in cycle x gives ``ps_done`` in cycle x+3 when no search runs.
A read that meets the swap cycle or the search is served in the ``result_pulse`` cycle, with ``ps_done`` three cycles later, from the new finished half.

Code memory and readers
~~~~~~~~~~~~~~~~~~~~~~~

Each of the four code SRAMs holds one 32,768-chip code, chip ``i`` at word ``i div 64``, bit ``i mod 64``.
Each reader (acquisition, tracking, aggressor) presents its chip indices every cycle and receives the chips one cycle later,
with a hit flag that is low while its two-word buffer does not hold them.
The buffer holds the word of the reader's lowest index and the next word, and fetches ahead when the indices move into the next word.
A jump (dwell step, tracking or aggressor start) refills the buffer in at most 12 cycles.
A reset clears each reader's memory select to 0 (victim memory 0, aggressor memory 0), and the start command of its unit
loads it from ``CTRL``. After a reset the idle readers therefore fill their buffers from memories 0 and 2, and an AXI access to
memory 1 or 3 meets no reader there.

Code tracking loop
~~~~~~~~~~~~~~~~~~

The tracking correlators integrate over ``TINT`` core cycles. An integration is the ``TINT`` bus cycles registered after a
``clk_quarter`` edge, so its last sample is registered on a quarter edge and the wait for the loop filter is fixed.
The loop filter forms both rate words on its own clock, so no 48-bit add follows the crossing back into the core.

.. list-table::
   :header-rows: 1

   * - Core edge
     - Step
   * - 0
     - quarter edge that registers the last sample of an integration
   * - 1, 2
     - squares of early and late, I^2 + Q^2 in one tree
   * - 3
     - discriminator registered, scaled and saturated
   * - 4
     - loop filter captures D on a quarter edge (core to quarter)
   * - 8
     - loop filter output, both rate words, on the next quarter edge
   * - 9
     - core captures the rates into the tracking and aggressor NCOs (quarter to core)
   * - 10
     - first phase accumulated at the new rate (48-bit add in one cycle)
   * - 11
     - first chip at the corrected rate
   * - 14
     - that chip's sample at ``dac_data``

The 16-cycle requirement is checked at the DAC port, which is stricter than at the NCO, and leaves two cycles spare.

Tracking timing
~~~~~~~~~~~~~~~

The tracking NCO runs three core cycles ahead of the sample bus. Its phase passes a half-chip register and the chip index register before the code memory returns the chips, so the prompt replica of the bus word of ADC cycle a uses T(4a).
A ``TRACK_START`` pulse in core cycle s captures the settings at edge s+1 and loads the NCO at edge s+3.
The loaded phase is T(4(s+2)) = R(4(s+2)) - h * 2^32, and ADC cycle s+2 is the first sample that counts.
The ``phase`` output is the NCO phase delayed by three registers.

R is the reference of the acquisition that holds in cycle s+2. The acquisition's reference register holds R(4c) in core cycle c
from its start cycle S on, and the NCO loads that register's value less h * 2^32 at edge s+3 (release 1.1). This covers every
alignment of the two commands:

- ``ACQ_START`` and ``TRACK_START`` in one command (c0 = s): S = s+2, and the loaded phase is ``ACQ_CODE_PHASE`` * 2^32 - h * 2^32.
- ``TRACK_START`` one to four cycles after ``ACQ_START`` (s = c0 + k): S = s+2-k, and the loaded phase is
  ``ACQ_CODE_PHASE`` * 2^32 + 4k * ``ACQ_RATE`` - h * 2^32.
- ``ACQ_STOP`` with ``ACQ_START`` in one command: a stop wins, S does not change, and tracking loads from the reference that runs on.
- ``TRACK_START`` alone, or five or more cycles after ``ACQ_START``: as before.

Release 1.0 loaded a copy of the reference taken five cycles earlier and advanced by 20 * ``ACQ_RATE`` (``ref_local`` and ``lead``),
which gives the same value only when S lies five or more cycles before s+2. In the four alignments above it loaded the reference
from before the restart (design review R16).

The correlators register the despread sum of a bus word one edge after the bus and accumulate it on the next edge, so ADC cycle a is accumulated at edge a+6.
An integration is accumulated on edges q+1 to q+TINT, where q is a quarter edge (q mod 4 = 2).
It therefore covers ADC cycles q-5 to q+TINT-6, and its first ADC cycle a0 satisfies a0 mod 4 = 1. Edge 0 of the schedule is a0 + TINT + 5.
A sample before the loaded phase, or one with the reader's hit flag low, ends the integration at the next quarter edge.
Such an integration is dropped and gives no discriminator and no lock update,
so the first integration that counts starts at the first quarter edge after the reader has refilled.

.. list-table::
   :header-rows: 1

   * - Core edge
     - Step as built
   * - 0
     - last sample accumulated, sums held for one cycle
   * - 1
     - 12-bit half products of the six sums
   * - 2
     - \|E\|^2 - \|L\|^2 and \|P\|^2
   * - 3
     - D and sat32(\|P\|^2 >>> DSHIFT) registered, ``disc_valid`` high in cycles 3 to 6
   * - 4
     - loop filter takes D, lock detector updated, tracking event raised in cycle 4
   * - 8
     - TR and AR registered, ``rate_valid`` high in cycles 8 to 11
   * - 9
     - tracking and aggressor NCO rate registers loaded
   * - 11
     - aggressor chip at the new rate
   * - 12
     - tracking chip at the new rate
   * - 14
     - DAC word whose sample 1 is the first accumulated at the new rate

A rate loaded at edge e applies to every increment from sample 0 of that NCO word.
For tracking, T(m+1) = T(m) + TR_new from m = 4(a_last + 14), where a_last is the last ADC cycle of the integration.
For the aggressor, A(m+1) = A(m) + AR_new from sample 0 of the DAC word registered at edge 14.
A stop and a start of one unit in the same cycle give a stop. ``LOCK_THRESHOLD`` is compared unsigned.
``TRACK_START`` sets TR to the base rate and AR to sat48'(base + offset) without a rate update,
so an aggressor that follows a restarted tracking loop keeps its rate until the first loop update.

Code reader timing
~~~~~~~~~~~~~~~~~~

A reader registers its fetch request one cycle after the indices. The request then passes the grant, the SRAM request register,
the SRAM access and the read data register, and the word is in the buffer five cycles after the request.
After a jump, the first cycle with the hit flag high is 8 cycles after the new indices are first presented (6 when only one word is needed).
With both victim readers and AXI competing it is at most 12.
A reader needs the word of its lowest index and the next one, the lowest index being sample 0, or late sample 0 for tracking.
Its hit flag covers the next word only where an index already lies in it, and the chips are read from the buffer whatever the flag says.
The aggressor reader has four slots and no hit flag of its own: it answers the aggressor's question whether a word and the
next are in its slots in the same cycle, and while a following start waits it fetches a third word (Aggressor timing). It
takes no request while the aggressor holds its indices back.
Each SRAM serves an AXI access that has waited two cycles first, then the acquisition reader, the tracking reader (or the aggressor reader) and a newer AXI access.
An access is granted within two cycles of its request, and the answer follows four cycles after the grant.
An AXI write clears the written word from every reader buffer and from every read still in flight, and the reader fetches it again.
A word that was in the buffer keeps its old chips there until then, with the hit flag low.
For the acquisition reader this lasts at most 12 cycles from the grant of the write, and the lanes go on reading the buffer,
so a replica that the lanes use has the hit flag high except in the 12 cycles after a write to the code memory that acquisition reads.

Aggressor timing
~~~~~~~~~~~~~~~~

The NCO phase of core cycle u leaves as the DAC word registered at edge u+5.
The stages are the chip index (u+1), the chips (u+2), BPSK on the carrier (u+3), the amplitude product (u+4) and the output register (u+5).
The Doppler NCO, index and table registers run two stages ahead so that the carrier meets the chips.
The rounding is done as dI = (AMP (s COS10) + (s > 0 ? 128 : 127)) >>> 8, which equals s ((AMP COS10 + 128) >>> 8) exactly.

An ``AGG_START`` pulse in core cycle s captures the settings at edge s+1, and the start phase is in the NCO from edge s+5.
While waiting, the NCO is reloaded every cycle and psi is held at 0.
The reader fetches nothing for the indices of cycles s+1 to s+3, which come from the NCO phases before edge s+3.
From edge s+3 the NCO holds the start phase without follow. With follow it holds a phase that differs from it only in the
step of the lead, which for edges s+3 and s+4 is taken from the tracking rate because the tracked phases are not yet current.

The words of a phase are the word of sample 0 and the next word, or the first alone while sample 0 lies in the first half of
its word, since the samples then take at least 7 cycles to reach the next word, which the reader has asked for by then.
In cycle r the aggressor asks the reader whether it holds the words of the NCO phase of cycle r, and the reader answers
from its slots in that cycle.
If r is the first cycle from s+7 on in which the reader holds the words of that phase, the word of cycle r is the first valid one,
and ``dac_valid`` first rises in cycle r+5. That is cycle s+12 when the reader already holds the words, and at most s+23 after a refill.

In follow mode the phase that the NCO holds while waiting is B + L, where B is the tracked phase plus ``AGG_CODE_PHASE`` * 2^32
and the lead L is 12 steps of the tracked phase. A rate lies in [0, 2^33), so L lies in [0, 48) chips whatever loop updates
come during the wait, and the phase lies in word W of B or in word W+1. The reader has four slots (word w in slot w mod 4), and
while a following start waits it wants words W, W+1 and W+2, those of the indices first, so it holds the words of every phase that a
loop update can give. W goes with the indices: it is taken from the B that the NCO phase of the indices was formed from.
With no other request on the memory, the three words are granted in cycles s+5, s+7 and s+9 and are in their slots from s+9, s+11 and
s+13, so a following start releases by s+13 after a full refill, and ``dac_valid`` rises by s+18. An AXI access that has waited two
cycles takes the memory for one cycle first, and the slave's accesses come at least 13 cycles apart, so at most one falls among
the three grants and delays them by one cycle. An AXI write to one of the three words during the wait clears it, and the reader
fetches it again (Code reader timing).
B moves on by at most 4 chips a cycle while waiting. When it enters word W+1 the reader asks for W+3 as well, and that word is
needed only once B lies 48 chips into W+1, 12 cycles later.
After the first word the aggressor no longer reads the hit flags, since the next word is fetched while the samples cross the word before it.
``psi`` is 0 at sample 0 of that word. ``AGG_AMPLITUDE`` reaches the DAC within 3 cycles.
An ``AGG_STOP`` pulse in cycle x clears ``dac_valid`` and ``dac_data`` at edge x+1. An ``AGG_START`` while running drops ``dac_valid`` from edge s+1, as for ``AGG_STOP``, until the new first word.

Without follow, A(0) = AGG_CODE_PHASE * 2^32. With follow and tracking running, if d0 is the edge that registers the first valid word,
A(0) = T(4(d0-12)) + 12 (T(4(d0-13)) - T(4(d0-14))) + AGG_CODE_PHASE * 2^32.
This equals T(4 d0) + AGG_CODE_PHASE * 2^32, the tracked phase of the ADC word registered on the same edge, unless TR changes within samples 4(d0-14) to 4 d0.
Before a TRACK_START's load, T is the new loop's phase extrapolated back at its start rate, so A(0) = T(4 d0) + AGG_CODE_PHASE * 2^32 of the new loop.
A ``TRACK_START`` in cycle t shows in the tracked phase from edge t+6, and the NCO holds the new loop's phase from edge t+9, with the
lead's step taken from the start rate. A following start therefore holds back the reader's indices of cycles t+2 to t+9, and its first
valid word is the word of cycle t+11 or later. With ``TRACK_START`` and ``AGG_START`` in one command, ``dac_valid`` rises in cycle s+16 when the
reader already holds the words, and at most s+23 after a refill.
While waiting in follow mode, the NCO takes the loop's aggressor rate every cycle, and afterwards on each loop update.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Sinks
   * - ``clk_core``
     - port ``clk_core`` through the core bypass mux
     - 7.81 ns
     - everything not listed below, all SRAMs, the divider flops
   * - ``clk_half``
     - divide-by-2 of the muxed core clock, through its bypass mux
     - 15.62 ns
     - AXI slave and register file
   * - ``clk_quarter``
     - divide-by-4 of the muxed core clock, through its bypass mux
     - 31.24 ns
     - loop filter, event queue, timestamp
   * - ``scan_clk``
     - port ``scan_clk``, shift mode only
     - 50 ns
     - every flop through the three bypass muxes

The divider flops are clocked straight from the core bypass mux, ahead of the core tree and outside its balancing.
The divide-by-2 flop toggles every edge, and the divide-by-4 flop toggles on the edges where the divide-by-2 flop rises,
so every rising edge of ``clk_quarter`` coincides with one of ``clk_half``.
Both flops clear synchronously while the retimed reset is asserted, so each divided clock stops low on a core edge with no pulse shorter than one core cycle.

``rst_n`` passes through two retiming flops on the muxed core clock before it clears any logic.
Its release is a timed input, so the divider phase does not depend on how a synchronizer resolves.
The retimed reset clears the core and quarter domains and holds the dividers.
From release 2.1 the second retiming flop has ten copies in parallel with it, one for each region of the core, all loaded from
the first flop, so every copy changes on the same edge as the retimed reset and the reset timing below is unchanged. Each
region's logic is cleared by its own copy, which the placer puts among the flops that it clears. Synthesis keeps the copies
apart, as it keeps every register as written. In ``shift`` mode each copy is bypassed by ``rst_n``, as the retimed reset is,
so a copy on a scan chain never clears its region while the chains shift. The regions are the sample front end, the acquisition control,
each of the two lane bands, the store, the code memory, the tracking correlators, the loop filter with the event port, the
aggressor, and the bridge with the code selects. In release 2.0 one retimed reset reached every region, and its buffer chain
across the die took 6.7 ns of the 7.81 ns cycle, so its recovery check into the north lane band was the worst setup path of the
block (+0.042 ns). A copy's path from the first flop is a few long wires with ten loads, and the path from a copy to its flops
stays inside one region.
The core-domain copies of the divider state (``half_rise_next``, ``quarter_rise_next``) let core logic
hand data to the divided domains on known edges.
Crossings among the three functional clocks are timed synchronous paths.

In ``shift`` mode, ``scan_mode`` and ``scan_en`` are 1, the three bypass muxes pass ``scan_clk``, and the reset retiming is bypassed.
Every flop is an ``sg13g2_sdfrbp_1`` on one of 16 chains, the divider and retiming flops included. The spare flops of
release 2.1 (Metal-only changes) are the exception, and stay off the chains.
Clock gates take ``scan_en`` on their test input.

Scan capture is run on the functional clocks: the muxes are switched with all clocks low,
patterns load the divider flops with their reset state, and a capture is one or more ``clk_core`` pulses.

The capture sequence is as follows. Times are from the last shift edge of ``scan_clk``, with ``scan_clk`` and ``clk_core`` low.

#. The last shift leaves the divider flops and their core-domain copies (``half_q``, ``quarter_q``, ``half_copy``,
   ``quarter_copy``) at 0, their reset state, and both reset retiming flops and the ten regional copies of the second
   one at 1, the released state, so that the retimed reset does not clear the core once the bypass is off.
#. ``scan_en`` goes to 0, and at least 12.5 ns later ``scan_mode`` goes to 0. At least 25 ns later comes the first
   ``clk_core`` pulse, and the pulses follow at the functional period of 7.81 ns.
#. After the last pulse, with ``clk_core`` low, ``scan_mode`` and then ``scan_en`` go back to 1, and the chains shift out.
   Where the pulse count is not a multiple of four, ``clk_half`` or ``clk_quarter`` is still high when its mux returns
   to ``scan_clk``. The switch then gives a falling edge only, which no flop samples.

The functional mode's timing covers every capture path. With ``scan_mode`` and ``scan_en`` at 0 the netlist is in
the configuration that the ``func`` constraints hold by case analysis, and the capture pulses come from ``clk_core`` at its
functional period. Each divided clock starts from the reset state of its divider, so its first edge follows the first
``clk_core`` edge through the divider, as after a functional reset, and the crossings are timed as in function.
The first edge after the switch launches nothing that the shift did not settle: the state was loaded by ``scan_clk``
at least 37.5 ns before, more than the longest functional path. The paths from ``scan_en`` and ``scan_mode`` are held
constant in both modes and so are not timed; the sequence above gives them at least 25 ns to settle.
The capture bench of the routed netlist (``make netlist-capture``) runs this sequence with the layout's delays at the slow
and the fast corner, with one, two and four pulses, and compares every captured flop with the next state.

Unit interfaces
---------------

The top (``barbel_pae.sv``) connects the units as follows. Times are core cycles.

``clock_reset``
  ``clk_root`` is the muxed core clock. ``rst_core_n`` is the second retiming flop, or ``rst_n`` in scan mode.
  ``core_ready`` is high while the core is out of reset. ``half_rise_next`` and ``quarter_rise_next`` are high in each core cycle that
  ends with a rising edge of the divided clock. ``cycle_count`` equals ``c`` in the cycle after edge ``c``.

``register_file`` and ``core_bridge``
  A command write holds ``cmd_valid`` and ``cmd_bits`` for one ``clk_half`` cycle. The bridge samples them on the core edge
  between two ``clk_half`` edges and gives one-cycle pulses. A memory access toggles ``mem_req`` with its fields held,
  and the bridge answers by toggling ``mem_ack`` with ``mem_rdata`` and ``mem_err``. The memory part of the bridge is reset by
  ``s_axi_aresetn`` (sampled on the core clock) and answers SLVERR while ``core_ready`` is low or when it falls during the access.
  ``cm_*`` and ``ps_*`` are requests with fields held from the one-cycle ``req`` to the one-cycle ``done``.

``acq_control`` to ``lane_array``
  ``lane_replica[k]`` is the lane 0 replica bit of bus sample k in the same bus cycle. ``lane_acc_run`` is high in bus cycles inside
  a segment, ``lane_seg_end`` in the last cycle of each segment, and ``lane_group_en[g]`` enables the accumulators of lanes 4g to 4g+3.
  The lane array delays all of them with the bus.

``lane_array`` to ``partial_sum_store``
  ``chain_data[48c+47:48c]`` holds ``{Q[23:0], I[23:0]}`` of lane ``c + 4j``, j = 0 to ``LANES/4 - 1`` in order,
  one word every two cycles with ``chain_valid[c]``. The first word of a burst follows ``lane_seg_end`` by a fixed delay,
  and a burst ends before the next segment end.

``acq_control`` to ``partial_sum_store``
  ``tag_valid`` is high with ``lane_seg_end`` and carries the half to write, the dwell, and the flags ``q = 0``, ``q = COH - 1`` and ``g = 0``
  of that segment. ``window_done`` follows the last tag of a window, and ``acq_abort`` drops the window in progress.

Code readers
  ``*_chip_idx[15k+14:15k]`` is chip index k. Acquisition and aggressor indices 0 to 3 are samples 0 to 3.
  Tracking indices 0 to 3 are early, 4 to 7 prompt and 8 to 11 late, each for samples 0 to 3.
  ``*_chip_bits`` and ``*_chip_hit`` follow the indices by one cycle. The aggressor has no hit flag: ``agg_check_hit`` and
  ``agg_check_next_hit`` say in the same cycle whether the reader holds word ``agg_check_word`` and the next one. While
  ``agg_prefetch`` is high the reader also wants the third of the words from ``agg_prefetch_word`` on.
  The aggressor reader takes no request while ``agg_chip_hold`` is high. ``acq_code_write`` marks a write granted to the victim
  memory that acquisition reads, and only the acquisition's check of its hit flag uses it.

``code_tracking`` and ``loop_filter``
  ``disc_value`` is registered at core edge 3 of the schedule with ``disc_valid``, which stays high for four core cycles, so one quarter edge takes it.
  ``rate_valid`` is high for one ``clk_quarter`` cycle from edge 8 with the new ``track_rate`` and ``agg_rate``.
  Tracking, while it runs, and the aggressor take them on the first core edge that sees ``rate_valid`` rise.
  ``loop_clear`` stays high for at least four core cycles after ``TRACK_START`` and clears the integrator,
  with ``loop_k1``, ``loop_k2`` and ``loop_offset`` held from then on.
  ``phase`` is ``T`` of prompt sample 0 in the current bus cycle.

``event_port``
  ``acq_event`` and ``track_event`` are one-cycle pulses with their phase. The event port holds them on the core clock until the next
  ``clk_quarter`` edge and queues them there, acquisition first.

Control and reset timing
~~~~~~~~~~~~~~~~~~~~~~~~

Edges are counted as in the interface document (Clocks and cycle count). ``H`` is the ``clk_half`` edge that
completes the address and data handshakes of a write, or the address handshake of a read.

.. list-table::
   :header-rows: 1

   * - Edge after the release
     - Event
   * - 0
     - ``rst_n`` sampled high by the first retiming flop
   * - 1
     - retimed reset (``rst_core_n``) released after this edge, ``half_rise_next`` and ``quarter_rise_next`` high
   * - 2
     - first rising edges of ``clk_half`` and ``clk_quarter``, core and ``clk_quarter`` registers leave reset, AXI ready gate set
   * - 4
     - first edge at which an AXI transfer can be accepted

When ``rst_n`` is first sampled low at edge ``e``, the retimed reset is asserted after edge ``e + 1`` and clears the core and
``clk_quarter`` registers and the AXI ready gate at once. Both divided clocks are low from edge ``e + 2``. A rising edge of
either at ``e + 1`` is the last one, and the last high phase of ``clk_quarter`` can be one core cycle long. A transfer whose
handshake falls on edge ``e + 1`` is accepted and answered after the release. ``half_rise_next`` is high after odd edges and
``quarter_rise_next`` after edges with ``c mod 4 = 1``, and both are low while the retimed reset is asserted.
``cycle_count`` holds 1 during reset and equals ``c`` after every edge ``c`` from 1 on.

As built, ``rst_n`` must be sampled low on at least two ``clk_core`` edges, so that both divided clocks are low after edge 0.
The interface document's minimum of eight cycles leaves margin for the top's own dividers.
``s_axi_aresetn`` must be sampled low on at least one ``clk_half`` edge while ``rst_n`` is high. The AXI side has no clock while
``rst_n`` is low, so at power-up ``s_axi_aresetn`` must stay low until at least edge 2.

.. list-table::
   :header-rows: 1

   * - Access
     - Response registered at
   * - register read or write
     - ``H + 4``
   * - unmapped address, write to the store
     - ``H + 2``
   * - read presented with a write in the same cycle
     - ``B + 4``, with ``B`` the edge of the write response handshake
   * - code memory or store
     - the first ``clk_half`` edge after the core edge that ends the memory's done cycle

A register write takes effect at the edge that registers BVALID. A register read takes core status from the cycle before the
edge that registers RVALID, so CYCLE reads ``H + 3``. Note that in zero-delay simulation a ``clk_half`` register takes a core value from
after a shared edge, so there CYCLE reads ``H + 4``. ``mem_req`` toggles at ``H + 2``, and the bridge raises ``cm_req`` or
``ps_req`` for the core cycle after edge ``H + 3`` with its fields held until done. A memory access is answered OKAY when the
bridge samples its done before the retimed reset is asserted, and SLVERR with read data 0 otherwise. While the core is in reset
a new memory access is answered SLVERR at once.

The bridge samples ``s_axi_aresetn`` on ``clk_half`` edges and clears its access state on the next core edge. A request
already passed to a memory stays outstanding until its done, whose data is discarded. A later access to that memory waits for
that done, and an access to the other memory does not.

A CMD write holds ``cmd_valid`` for the ``clk_half`` cycle that starts at the edge registering BVALID. The units take the
command pulse two core edges after BVALID rises.

The event port holds up to one acquisition event and two tracking events between two ``clk_quarter`` edges, the most that
the units can raise in four core cycles. An acquisition event follows each search, so two are at least 512 cycles apart.
The lock detector changes lock only after four counted integrations in a row, and ``TRACK_START`` and ``TRACK_STOP`` clear it,
so two tracking events within four cycles are a lock set by an integration and its clear by a command.
An event raised in the cycle that ends at core edge ``k`` enters the queue at the first ``clk_quarter`` edge after ``k``, with the
TIMESTAMP count of that edge in its word. The events that enter at one edge are queued acquisition first, then tracking in the
order raised. With an empty queue, ``evt_valid`` is registered 5, 6, 7 or 8 core edges after ``k``, for ``k mod 4`` = 1, 0, 3
and 2, and the words of the other events of that edge follow one ``clk_quarter`` cycle apart. An event is dropped and counted in
``EVT_OVERFLOW`` only when it finds 8 words in the queue after the head has left. TIMESTAMP is 0 after edge 2 and counts every
``clk_quarter`` edge.

Core values that ``clk_half`` and ``clk_quarter`` registers take are held unchanged over the shared edge wherever the order of
events matters (memory answers, event hand-over, the discriminator), so zero-delay simulation and the hardware agree there.

Memories
--------

Every SRAM is the RM_IHPSG13_1P_512x64_c2_bm_bist macro (784.48 by 191.34 um), behind the ``sram_512x64`` wrapper, which ties
``A_DLY`` to 1 and the BIST inputs inactive. Its read access time at the slow corner is most of a core cycle,
so read data goes straight into a register placed near the pins with no logic between.

Sizes and margins
-----------------

The figures here are derived from the requirements and the plan at ``LANES`` = 128.
Those marked as estimates stand until the synthesized netlist and the placed layout give measured figures,
which are kept in the run records.

Area
~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - mm2
     - Basis
   * - logic after synthesis
     - 1.90
     - about 105,000 cells at 18 um2 on average, of which the lanes are about 64,000 (estimate)
   * - scan flops
     - 0.26
     - at least 16,000 flops, each 16.3 um2 larger as ``sg13g2_sdfrbp_1`` than as ``sg13g2_dfrbp_1`` (estimate)
   * - kept registers
     - 0.11
     - about 5% of the two lines above, for registers that synthesis would otherwise merge or drop (estimate)
   * - clock tree and repair buffers
     - 0.23
     - about 10% of the three lines above (estimate)
   * - placed standard cells
     - 2.50
     - sum of the four lines above (estimate)
   * - SRAMs
     - 1.80
     - 12 x 150,102.4 um2 (784.48 by 191.34 um)
   * - SRAMs with halos
     - 2.62
     - a halo of 40 um round every SRAM, 100 um channels between the macros of a row, the middle rows back to back (estimate)

A flop without a reset is mapped to ``sg13g2_dfrbpq_1`` (49.0 um2) with its reset tied off, and grows by 20.0 um2 as an ``sg13g2_sdfrbp_1``.
If most of the 16,000 flops are of that kind, the scan line becomes 0.32 mm2 and the placed area about 2.56 mm2.

The halos of the two edge rows cover 2 x 3 x 864.48 x 271.34 um2 = 1.41 mm2, and those of the middle pair, stacked at a
pitch of 196.56 um (52 rows, since at least 2 um must stay between the two macros), cover 3 x 864.48 x 467.90 um2 = 1.21 mm2.

Utilization is the placed standard-cell area over the core area less the SRAMs and their halos.
At 62% the cells need 2.50 / 0.62 = 4.03 mm2, so the core is 4.03 + 2.62 = 6.65 mm2.
At 1.6 to 1 it is sqrt(6.65 x 1.6) = 3.26 mm wide and 3.26 / 1.6 = 2.04 mm high.
With a margin of 10 um on each side the die is about 3.28 by 2.06 mm (6.76 mm2), inside the 7 mm2 of the die plan.
With the larger scan figure above the core grows to 6.75 mm2 and the die to 6.86 mm2.
This outline is an estimate for the 128-lane plan.

At the chosen 48 lanes the measured placed cell area is 2.03 mm2 (run r04), so the core is set to 3079.7 by 1920.2 um
(5.91 mm2, die 3100 by 1943 um, 6.02 mm2). The area outside the SRAMs and their halos is 3.29 mm2, and the measured utilization
is 61.6%. The outline is set again from the placed area at RTL freeze.
The placement figure of sign-off counts the SRAMs with the cells over the whole core,
so for the 6.65 mm2 core it reads (2.50 + 1.80) / 6.65 = 65%.

Planned size at 48 lanes
~~~~~~~~~~~~~~~~~~~~~~~~

The cell figures of the requirements are estimates, and ``LANES`` = 48 is the legal value nearest them, since 128 lanes
gave 178,686 cells in synthesis, past the 150,000 that sign-off fits at 130 nm.
The planned size at 48 lanes is the synthesis result by unit in the table below, which replaces the estimate.

.. include:: unit_sizes.rst

The requirements estimate about 65,000 cells at 48 lanes: about 24,000 for the lanes (64,000 x 48 / 128) and
about 41,000 for the rest. Synthesis gives 112,894, or 47,900 more, in two parts:

- Lanes, about 15,800 more. A lane takes 828 cells against the 500 of the estimate. Each ``corr_lane`` has 752 cells,
  96 of them flops (two 24-bit saturating accumulators and a 48-bit dump register), with sign selection, two saturating
  adders and the chain load and shift. ``lane_array`` adds 3,594 cells (808 flops) for the bus repeaters, the sign
  combination stages and the code delay line.
- The rest, about 32,100 more (73,138 cells against 41,000), mostly arithmetic that the estimate leaves out:
  the pipelined 24 x 24 squarer pairs of the four store banks (12,975 cells), the squares of the discriminator
  (10,297), the four complex rotators of the front end (6,908), the Doppler tables and amplitude scaling of the
  aggressor (7,600), the loop filter (4,794) and the three code readers (5,194).

Registers kept as written cost 2,582 cells (486 registers): a synthesis run with the register policy free gave
110,312 cells. Cells average 14.6 um2 against the 18 um2 assumed, so the standard-cell area, 1.65 mm2 in synthesis,
departs less than the count. No function is padded or cut to meet the estimate.

Core cycle
~~~~~~~~~~

A register-to-register path at the slow corner (1.08 V, 125 C) has the following budget.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - period of ``clk_core``
     - 7.81
   * - setup uncertainty
     - -0.25
   * - 5% early and late derate on the clock branches after their common point, about 1.5 ns each (estimate)
     - -0.15
   * - flop clock-to-output and setup (estimate)
     - -0.60
   * - logic and wire, with the 5% late derate
     - 6.81
   * - logic and wire before derate
     - 6.49

An IHP full adder takes 0.5 to 0.7 ns at this corner, so a stage could hold 9 to 13 such levels.
Stages are planned at 8 to 10 levels to leave room for wire and repair buffers.

SRAM read path
~~~~~~~~~~~~~~

The slow view of the macro, RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C, gives ``A_DOUT`` 6.42 to 6.73 ns after the rising edge of ``A_CLK``
for a rising output over its whole table, and 6.31 to 6.59 ns for a falling one.
At a clock slew of 0.107 ns and a load of 5.1 fF it reads 6.47 ns rising and 6.35 ns falling, and the budget uses 6.47 ns.

.. list-table::
   :header-rows: 1

   * - Item
     - ns
   * - period of ``clk_core``
     - 7.81
   * - SRAM clock pin ahead of its read register
     - +0.30
   * - setup uncertainty
     - -0.25
   * - derate on the clock branches after their common point (estimate)
     - -0.10
   * - read register setup (estimate)
     - -0.20
   * - clock-to-output with the 5% late derate, 6.47 x 1.05
     - -6.79
   * - wire to a register within 50 um of the pins (estimate)
     - -0.02
   * - slack
     - 0.75

Without the 0.3 ns lead the slack is 0.45 ns. In either case no logic is placed between the pins and the register.
The lead is taken from the input side, where the same view gives the address a negative setup time over its whole table (-1.27 to -0.07 ns).

The budget above is an estimate. On the routed layout of run r06 the read paths came out tighter: the worst,
``bank[3].half[0]`` to its read registers, had 0.225 ns of setup slack with a lead of 0.32 ns, so it needs a lead of
at least 0.1 ns to meet setup and of 0.2 ns to keep 0.1 ns in hand. The flow therefore sets the lead at the tree step to
0.25 ns (``SRAM_CLOCK_LEAD``), at most 0.32 ns (``SRAM_CLOCK_LEAD_MAX``), measured from the mean clock arrival of each SRAM's
read registers. In the closing run r10 the SRAMs take ``clk_core`` 0.18 to 0.36 ns ahead of the flops' mean arrival at the slow corner, the worst read path has
0.215 ns of setup slack and the worst write path 0.744 ns (clock script, capacitance of sign-off's slow corner).

Clock insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every functional clock reaches every flop and SRAM within 3.0 ns of the ``clk_core`` pin, the divider included.
With the 5% late derate this leaves 3.0 / 1.05 = 2.86 ns before derate.
The cell delays below are slow-corner figures at moderate load (estimate).

.. list-table::
   :header-rows: 1

   * - Segment
     - ``clk_core`` (ns)
     - ``clk_half``, ``clk_quarter`` (ns)
   * - core bypass mux (``sg13g2_mux2_2``)
     - 0.40
     - 0.40
   * - divider flop, clock to output
     -
     - 0.50
   * - bypass mux of the divided clock
     -
     - 0.40
   * - lane clock gate (``sg13g2_slgcp_1``), lanes only
     - 0.35
     -
   * - trunk, buffer levels and wire
     - 2.11
     - 1.56
   * - total before derate
     - 2.86
     - 2.86

The core tree crosses the core from mid-south and has at least 16,000 sinks at a fanout of at most 8,
so it needs at least five buffer levels below its trunk.
The divided trees are built to the core latency at their crossing flops rather than to their own minimum.

Skew is at most 0.6 ns within each domain, and between ``clk_core`` and each divided clock at the flops of every crossing.
The lead of the SRAM clock pins, 0.25 ns set and at most 0.32 ns at the tree step, counts within the core domain's 0.6 ns.
The hold uncertainty is 0.05 ns on every clock.

Margins on the routed layout of the closing run r10 (``make clock-check``, extracted wires at the capacitance of sign-off's corners):

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner (ns)
     - Fast corner (ns)
     - Limit (ns)
     - Margin at the slow corner (ns)
   * - insertion delay, latest flop or SRAM of the three functional clocks
     - 2.722
     - 1.171
     - 3.0
     - 0.278
   * - ``clk_core`` skew (flops 0.180, SRAMs 0.182 at slow)
     - 0.451
     - 0.219
     - 0.6
     - 0.149
   * - ``clk_half`` and ``clk_quarter`` skew
     - 0.054
     - 0.026
     - 0.6
     - 0.546
   * - crossing skew, largest magnitude
     - 0.197
     - 0.051
     - 0.6
     - 0.403

A rebuild of the same commit gives the same layout (runs r09 and r10 wrote the same final DEF at 8 threads), so the margins
hold for it. A change of placement can move the flop spread: it was 0.33 ns on the r06 layout against 0.18 ns here.

Ports
~~~~~

Port budgets count from the mean clock arrival at the port registers.
Every port has a register directly behind it, so the inside part of each path is one clock-to-output or one setup and the wire to the pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (ns)
     - Period (ns)
     - Inside, less the setup uncertainty (ns)
   * - ADC input
     - ``clk_core``
     - 3.1
     - 7.81
     - 4.46
   * - DAC output
     - ``clk_core``
     - 3.5
     - 7.81
     - 4.06
   * - AXI4-Lite input and output
     - ``clk_half``
     - 7.0
     - 15.625
     - 8.38
   * - event output
     - ``clk_quarter``
     - 15.6
     - 31.25
     - 15.40
   * - ``rst_n`` input
     - ``clk_core``
     - 3.9
     - 7.81
     - 3.66
   * - scan input and output
     - ``scan_clk``
     - 20.0 (40%)
     - 50
     - 29.75

Code-loop latency
~~~~~~~~~~~~~~~~~

The schedule of the tracking loop (Code tracking loop) gives 14 core cycles from the quarter edge that registers
the last sample of an integration to that chip's sample at ``dac_data``, against at most 16 required.
The 2 cycles spare are 15.62 ns. The bound spans both crossings and the squaring of the discriminator,
so it cannot be regained by pipelining, and a stage added anywhere on that path must be taken from the spare cycles.

Static IR drop
~~~~~~~~~~~~~~

The limit is 3% per rail, which at the slow corner is 0.03 x 1.08 V = 32.4 mV on ``VDD`` and on ``VSS``.
At the typical corner (1.20 V) the same 3% is 36.0 mV.
In a hierarchy the drops of the levels add, so the chip's limit is divided between them.
The chip plan gives the block no share yet, so the block takes the whole 3%, and the limit is tightened when it does.
The drop is counted from the points where the chip's TopMetal2 straps cross the block's TopMetal1 straps,
at the chip strap pitch of 100 um that the integration document assumes (Power).

Saturation bounds
~~~~~~~~~~~~~~~~~

A rotated sample is at most 128 in magnitude, so a lane adds at most 4 x 128 = 512 = 2^9 a cycle to each component.
The coherent sums saturate at 2^23 - 1 = 8,388,607, and 512 x 16,384 = 2^23, so at full scale 16,383 cycles is the longest
coherent sum that cannot saturate. In the table ``n`` is ``SEG * COH``.

.. list-table::
   :header-rows: 1

   * - Sum
     - Bound at full scale
     - No saturation when
   * - lane accumulator, one segment
     - 512 * ``SEG``
     - ``SEG`` <= 16,383
   * - store coherent sum, ``COH`` segments
     - 512 * n
     - n <= 16,383
   * - tracking sums, one integration
     - 512 * ``TINT``
     - every legal ``TINT`` (at most 16,380)
   * - energy ``E``
     - (2 * C^2) >> ``ESHIFT``, with C = min(512 * n, 2^23 - 1)
     - 2 * C^2 < 2^(16 + ``ESHIFT``)
   * - non-coherent sum ``N``
     - ``NCOH`` * ``E``
     - ``NCOH`` * ``E`` <= 65,535

The smallest ``ESHIFT`` that keeps ``N`` clear of 0xFFFF is the smallest value for which the last line holds.

.. list-table::
   :header-rows: 1

   * - ``SEG``
     - ``COH``
     - ``NCOH``
     - Smallest ``ESHIFT``
   * - 128
     - 1
     - 1
     - 18
   * - 2,048
     - 1
     - 1
     - 26
   * - 2,048
     - 8
     - 1
     - 31
   * - 16,383
     - 1
     - 1
     - 31
   * - 16,383
     - 1
     - 255
     - 39

A whole code period of coherent integration (``SEG`` 2,048 and ``COH`` 8) reaches 2^23 at full scale and clips by one count.
With the reset values (``SEG`` 128, ``COH`` 1, ``ESHIFT`` 16) a full-scale input saturates the energy.
Because C is bounded by 2^23 - 1, ``ESHIFT`` = 39 keeps ``E`` and ``N`` clear of saturation for every legal setting, inside the range of 0 to 48.

Power and clock gating
----------------------

Release 2.0 keeps the function, ports, pins and outline of release 1.1 and lowers the power of the workload run by clock gating.
Its own target is at most 117.5 mW on the workload run at the typical corner, 20% below release 1.1's 146.9 mW. This is a
target of the project, not a limit of the requirements, and every target of the requirements still holds.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

In release 1.1 the flops and their lockup latches take 80.2 mW, the clock tree about 28 mW, other logic about 30 mW and the
SRAMs 8.5 mW (release run r14, power by instance, ``runs/r15_power_baseline.rst``). Most of the flop power is the clock
pin: 6,929 flops on the free core clock change their output in fewer than 20% of the core cycles, and take 33.4 mW.
The SRAM power follows the accesses, since an idle macro edge costs 0.35 pJ, so the SRAM clock pins are not gated.

Gating rules
~~~~~~~~~~~~

#. Every gate is a ``clock_gate`` instance (``sg13g2_slgcp_1``) on ``clk_core``, with ``scan_en`` on its test input.
   Every gate is therefore open throughout scan shift, and in ``func`` mode it follows its enable alone.
#. A gate's enable is 1 in every cycle whose rising edge must load one of the registers behind it. It may be 1 in other
   cycles. Where the RTL already holds a register with the same condition (``if (load)``), the hold goes and the gate holds it.
#. An enable is the output of a ``clk_core`` register, or a small combination of such outputs. No enable comes from a port,
   from another clock or from a register behind the same gate.
#. There is at most one gate between the clock pin and any flop. No gate drives another gate. The gates of release 1.1 keep
   their place and their enables: the two gates of each lane group and the aggressor's gate (``u_clock_gate``, open from
   a start until the edge after a stop, with the aggressor's datapath and output pipeline behind it). A new gate in
   ``aggressor_gen`` therefore takes the free clock, never the aggressor gate's output. Each gate is a sink of the core
   tree, and the tree builder builds a subtree of buffers below it.
#. These stay on the free clock: registers with an asynchronous reset whose value can change in an idle cycle (valid bits,
   counters, state), the divider and reset flops, the synchronizers, and every register of ``clk_half`` and
   ``clk_quarter``. The divided trees are delayed at their roots to the core latency at the crossing flops (Clock insertion
   delay and skew), and a gate inside them would move that balance. A ``clk_core`` flop at the receiving end of a crossing
   may be gated only where its load condition is a ``clk_core`` register: the code NCOs' rate words, which load on the loop
   filter's ``clk_quarter`` valid bit in the cycle that it rises, therefore stay free, and so does every word that loads in
   that same cycle.
#. A gated register keeps the asynchronous reset that it had. A register that is read in every cycle and has no valid bit
   (a configuration copy, a rate or frequency word, or a word computed from one) takes the asynchronous reset of the
   register that it is computed from, so that a reset leaves it equal to what release 1.1 computed from the reset value.
#. An enable is tied to an exact cycle: the enable of a stage is 1 in the cycle before the edge that loads the stage, and
   that cycle is stated for each group below. A stage that loads from a gated stage opens one cycle after it.

Gated groups
~~~~~~~~~~~~

The enable duty is the share of core cycles in which the enable is 1 in release 1.1's workload run (its activity file). The
power column is that of release 1.1 by instance. Savings are given once the groups are built (``runs/``).

.. list-table::
   :header-rows: 1
   :widths: 18 32 30 10 10

   * - Unit
     - Registers behind gates
     - Enable
     - Duty
     - Flops (1.1 power)
   * - ``store_bank``, each of four banks
     - one gate for each pipeline stage: ``dump_stage[k]`` and ``address_stage[k]``, ``coherent_stage[k]`` and
       ``count_stage[k]``, the three stages of ``energy_unit``, ``write_data`` and ``write_address``
     - the valid bit of the word that the stage loads: ``word_valid`` for stage 0, ``valid_stage[k-1]`` for stage k
     - 8.6%
     - 2,524 (11.8 mW)
   * - ``partial_sum_store``
     - ``stored_word[b][p]``, the register after each SRAM
     - a read of that SRAM in the cycle before, registered from its enable and write inputs
     - 5.4% a macro (8.6% while its half is updated, at most 2.2% while it is searched)
     - 512 (2.5 mW)
   * - ``partial_sum_store``
     - search and read port: ``best_energy``, ``best_address``, ``pair_energy``, ``pair_hyp``, ``over_total``,
       ``read_address_delay``, ``compare_address``, ``ps_rdata``, the configuration copies
     - the search and read strobes that the RTL holds them with (``swap_now``, ``compare_stage``, ``ps_stage[1]``,
       ``acq_abort``, ``window_done``, ``tag_valid``)
     - 2.2% or less
     - about 300 (1.5 mW)
   * - ``code_reader``, each of three readers
     - ``slot_data[p]``, ``flight_tag[f]``
     - ``fill[p]``; the grant for ``flight_tag[0]`` and ``flight_valid[f-1]`` for the later stages
     - 3%
     - about 500 (2.5 mW)
   * - ``code_memory``
     - ``sram_addr_q[m]``, ``rdata_q[m]``, ``cm_rdata``
     - a grant to memory ``m``; a read of memory ``m`` in the cycle before; ``axi_flight[2]``
     - 6% or less
     - about 330 (1.6 mW)
   * - ``discriminator``
     - the partial squares (``high_high``, ``low_low``, ``high_low``) and the sums (``difference``, ``prompt_power``)
     - the squares load at the edge after the cycle in which the early, prompt and late sums of a counted integration are
       complete, so their enable is the last-sample condition registered once; the sums' enable is that bit one cycle later
     - 0.4%
     - about 540 (4 mW)
   * - ``aggressor_gen``, ``acq_control``, ``code_tracking``, ``partial_sum_store``
     - the aggressor's start capture and the words computed from it, and the configuration copies that a command loads
     - the ``clk_core`` command or start strobe that the RTL holds them with, and that strobe one cycle later for words
       computed from a captured word; rate words loaded by the loop filter stay free (rule 5)
     - below 1%
     - about 600 (3 mW), recounted once built

These groups hold about 5,300 flops and 27 mW in release 1.1, behind about 70 gates. With each gate closed for the idle
share of its enable, the flops' clock pins save an estimated 21 mW and the subtrees below the gates at most 7.5 mW
(5,000 idle-weighted sinks at 1.5 uW of leaf tree power each). The gates cost about 10 uW each, 0.7 mW in all, and the
free tree loses about 5,300 sinks and the buffers that served them. The estimate, 27 to 28 mW, is short of the 29.4 mW that
the target needs, so the groups are recounted once built, and further groups are taken from the baseline's list
(``runs/r15_power_baseline.rst``) where their load condition allows. These figures are estimates: the clock part of a flop's
power is fitted there, and the leaf tree figure is the tree's power divided by its sinks.

As built, release 2.0 has 129 gates, 80 more than release 1.1, and 5,174 flops moved off the free core clock:

.. list-table::
   :header-rows: 1

   * - Units
     - New gates
     - Flops behind them
   * - ``store_bank`` (four), ``energy_unit``, ``partial_sum_store``
     - 48: eight pipeline stages a bank, one read register a macro, eight for the burst tag, swap, search and read port
     - 3,500
   * - ``code_memory``, ``code_reader`` (three)
     - 24: address and read registers a macro, the AXI answer, and in each reader its request, grant, flight and slots
     - 888
   * - ``discriminator``, ``code_tracking``, ``acq_control``, ``sample_frontend``, ``aggressor_gen``
     - 8: squares, sums, tracking start copies, acquisition configuration, acquisition event, front-end frequency,
       aggressor start capture and settings
     - 1,009, of which 223 were behind the aggressor's gate before

The squares' multipliers in the discriminator also take their operands through an AND with the squares' enable, so that
they see the sums, which change every cycle, only in the cycle in which the squares load. Registers at the sending end of
a crossing (the search results that the register file reads, ``disc`` and ``power``, the loop coefficients) stay free.
The measured power is in the runs (``runs/r17_gated_layouts.rst``): 116.33 mW in run r18 and 110.17 mW in run r23, against
146.91 mW for release 1.1. Registers whose words load on clocks of their own are declared as packed arrays, since sign-off's
RTL reader takes an unpacked one for a memory with a write port on each clock, which it cannot map.

What stays ungated, and why:

- the lane accumulators, whose group gates are open in 92% of the workload's cycles, and the lane dump registers, which
  have their own gates already;
- the sample-bus stages and code delay line of the lane array and the carrier and code NCO phases, which take new values
  every cycle, and the aggressor's datapath, which stays behind the aggressor's gate of release 1.1;
- the registers listed in rule 5.

Clock tree with gates
~~~~~~~~~~~~~~~~~~~~~

Each new gate sits where the lane gates sit, on a branch of the core tree below its trunk, so every functional flop still
has at most one gate on its path and the insertion budget of Clock insertion delay and skew holds (root mux 0.40 ns,
gate 0.35 ns, trunk and buffer levels 2.10 ns, 2.85 ns before derate and 2.99 ns after it). The tree builder balances every gate's subtree to the
core latency, so the gate and its subtree replace buffer levels of the free tree rather than adding to them. The gates also
take about 5,600 sinks off the free tree, which then needs fewer buffers.
The insertion delay and skew of each gated branch are read at both corners after each tree build and on the routed layout
(``make clock-check``). The gates need the trunk's repeaters 1,600 um apart: at 800 um every branch carried one or two
levels more and the core clock reached 3.25 ns (runs r17 to r21). On run r23 the latest flop takes ``clk_core`` at 2.362 ns
and the skew is 0.464 ns at the slow corner (1.072 ns and 0.234 ns at the fast one).

A gate whose registers stand on both sides of the middle SRAM rows gets a subtree that runs through a channel. In release
2.1's run r29 the placer put the nine address-stage registers of each store stage on the far side of the rows from the rest
of their gate, and one such branch arrived 0.39 ns after the rest and gave the core clock a skew of 0.781 ns. Before
legalization the flow now moves the registers of a gate that stand across the rows, between the end columns, to the middle of
the others, where they are at most a fifth of the gate's registers (``flow/gate_bands.tcl``, 200 registers of 24 gates in
runs r31 to r35). A larger split is left as placed, since its data runs across the rows in any case. An SRAM whose clock a tree move
leaves more than 0.32 ns ahead of its read registers gets up to three small buffers in front of its clock pin, where one was
not enough in run r31. On run r35 the latest flop takes ``clk_core`` at 2.554 ns and the skew is 0.518 ns at the slow corner
(1.134 ns and 0.223 ns at the fast one). The tree builder's latency moved by up to 0.55 ns between runs r29 and r34 for small
changes of the placement, so a change of the placement must be followed by the clock check.

A gate's clock arrives earlier than its flops' clocks by its own delay and its subtree, about 0.65 to 0.95 ns at the slow
corner. The gates' clock pins are not registers, so they count neither in a domain's skew nor at the crossings; their
timing is the gating check. Its enable is launched by a
``clk_core`` register on the free tree or behind another gate, so the gating setup check has the period less that
difference, the setup uncertainty of 0.25 ns, the gate's setup time, the register's clock-to-output and the enable's
logic, about 6 ns for the logic, and the gating hold check gains the difference.
Sign-off times both (check ``slack``, gating items) in both modes at every corner.

Scan and reset with gates
~~~~~~~~~~~~~~~~~~~~~~~~~

In shift mode ``scan_en`` is 1, every gate is open, and the chains shift through gated and free flops alike. The chains are
stitched by placement as before, with a lockup latch where a chain passes from one clock branch to another. In capture,
``scan_en`` is 0 and each gate follows its enable, which comes from scan flops, so capture is the functional next state.
After ``rst_n`` every enable of the table is 0, so the gates are closed. Pipeline registers behind them keep their power-up
values until the first valid word, and the valid bits keep those values from every output. Registers without a valid bit
(configuration copies and the words computed from them) take their source's asynchronous reset (rule 6), so they hold
after a reset what release 1.1 held.

Verification of the gates
~~~~~~~~~~~~~~~~~~~~~~~~~

The top-level testbench judges the function unchanged. A gate that never closes changes no function, so a bench beside it
checks each gate (``make gate-check``). A monitor is bound to every gate and one to the block's outputs. Over the runs
below, every gate must be closed in some cycles and open in some, with no glitch and no unknown edge. The same runs are
repeated on the sources before gating, and every output of the block must be equal in every cycle (compared as a hash of
the outputs every 4,096 core cycles and at the end), so that an enable that is 1 one cycle late or early shows as a
difference even where the testbench's own checks would not see it. A run also fails when its testbench fails on either
side, or when the simulator ends with an error, such as a failed assertion of the RTL.

The sources before gating are release 1.1's sources (commit 4a91873) with the functional mends made after release 2.1
ported onto them without clock gates (``tests/gates/reference_mends.patch``). The patch has one section for each mend:
the front end's carrier frequency load, the event port's second tracking slot, the acquisition check after a code write
(an assertion, which changes no output), and the aggressor's start, which also carries the four-slot reader of following
starts (Aggressor timing). A gate forced open is no reference, because a
register whose hold the gate took over (rule 2) then loads in every cycle.

Two testbenches run, each with its own model and unchanged on both sides:

.. list-table::
   :header-rows: 1

   * - Testbench
     - Runs
     - Sources before gating
   * - release 1.1's top-level testbench
     - ``workload``, ``acquire``, ``track``, ``aggressor``, ``combined``, ``dropped``, ``urgent``
     - release 1.1's sources with the patch
   * - the present top-level testbench
     - ``agg_start``, ``track_restart``, ``code_write``, ``workload``, ``acquire``, ``track``, ``aggressor``, ``combined``,
       ``dropped``, ``urgent``
     - release 1.1's sources with the patch, and the present ``register_file`` and ``revision_code``

Release 1.1's testbench meets only the aggressor mends. The present testbench meets all of them: ``agg_start`` the
aggressor's, ``track_restart`` the front end's and the event port's, and ``code_write`` the acquisition check's, whose
assertion fails on a reference without it. Its two saturate runs are left out because each takes about 50 s, against
about 110 s for the whole check.

The present testbench reads ``REVISION`` after reset and after writes to it, and release 1.1 answers 0 at that address.
The reference of its runs therefore takes the present ``register_file`` in place of release 1.1's, with the
``revision_code`` that it instantiates. Compared with release 1.1's file, which the patch does not touch, the present
``register_file`` differs only by the read-only ``REVISION`` register (address 0x84, 0x0002_0100) and its
``revision_code`` instance. Writes to 0x84 are ignored and answered OKAY in both, and every other register reads and
writes as in release 1.1. ``revision_code`` holds only the 32 tie-cell pairs of that value. The added files therefore
carry no gate and no other function of the present sources into the reference.

Release 1.1: functional ECO
---------------------------

Release 1.1 is release 1.0 with one functional change, the tracking load of the combined command (Tracking timing, design review
R16), made as an ECO on the routed 1.0 database. The 1.0 sources stay as they are and rebuild the 1.0 database; ``eco/rtl.patch``
and ``eco/tb.patch`` change a copy of them in ``build/eco1/src``.

The change in the RTL:

- ``acq_control`` gives ``ref_phase`` from its reference register (``ref_early``) instead of from the end of its four-stage delay
  line; the line keeps the three stages that the acquisition event's phase reads.
- ``code_tracking`` loads its NCO with ``{ref_phase[47:32] - h, ref_phase[31:0]}``, the form that the acquisition NCO already uses
  for its dwell loads. ``ref_local``, ``lead`` and ``rate_twenty`` are no longer needed.

It is the smallest change that follows the formula in every alignment. The register that holds R(4(s+2)) in cycle s+2 exists
whatever the alignment, since S <= s+2 whenever ``ACQ_START`` comes with or before ``TRACK_START``; loading it adds no register,
renames none, and touches neither the sample path nor the store. A fix that kept the delayed copy would have to detect a restart
within the last four cycles and rebuild R from ``ACQ_CODE_PHASE`` and up to 16 * ``ACQ_RATE``: a counter, a 48-bit adder and a
multiplexer, for the same result. The change removes 288 registers (``ref_delay[3]``, the low 32 bits of ``ref_delay[0..2]``,
``ref_local``, ``lead`` and ``rate_twenty``) and changes the next state of the 48 bits of ``u_code_tracking.u_nco.phase``.

ECO targets. Synthesis of the patched copy gives 395 gates in the 48 changed cones that the layout has no equal of (the phase
adder, the subtraction of h and the load multiplexer); the repair of the changed paths adds buffers. The ECO's wires also change
the coupling of untouched nets beside them, and its removed registers the load on clock branches, so hold ends that no edit
touches can lose some picoseconds. The ends that sign-off of the 1.0 layout finds within 10 ps of its worst hold slack are
therefore watched: each one that the routed ECO leaves with less hold slack than 1.0 gave it, in the same timing session, gets one
buffer before its pin. The targets, which ``signoff/barbel_pae_eco1.toml`` holds as goals, allow about a fifth over that and no
change elsewhere:

.. list-table::
   :header-rows: 1

   * - Figure (sign-off's ``frozen`` check)
     - Target
     - Reason
   * - cells added
     - at most 470
     - 395 cone gates, their repair buffers, and the buffers before watched hold ends
   * - cells removed
     - at most 1,320
     - the 288 registers, and the gates, clock buffers and diodes that only they and the old cones used
   * - cells resized, cells moved
     - 0
     - every start cell keeps its size and place; only the new cells are placed and repaired
   * - nets rerouted
     - at most 2,500
     - the nets of the added and removed cells, and those that the router moves beside them
   * - worst setup and hold slack
     - at least +0.045 ns and +0.0905 ns
     - release 1.0's (+0.045133 ns and +0.090594 ns): an ECO gives no margin away

Decoupling capacitance
----------------------

The workload of release 2.0 draws 110.17 mW at the typical corner (run r25), so the block takes a charge of
P / (VDD f) = 110.17 mW / (1.2 V x 128 MHz) = 717 pC from the supply in every core cycle, and switches
P / (VDD^2 f) = 598 pF. The slow corner's libraries are characterised at 1.08 V, so the cells may see at most 120 mV less than the nominal 1.2 V.
The static IR drop limit of the specification takes up to 3% on each rail, 72 mV for the two together (the block's own grid
used 3 mV of it in run r25), which leaves 48 mV for the dynamic droop of the block and of the chip. Half of that, 24 mV, is
the block's budget for the charge of one cycle. If that whole charge came from capacitance inside the block, it would need
717 pC / 24 mV = 29.9 nF. This is a bound from above, since the package and the chip's grid deliver part of the charge within
the cycle, and the logic that does not switch holds charge of its own (run r29's typical extraction gives 1.28 nF of wire, plus
the pins, on nets that mostly do not switch in a given cycle). Neither share is modelled here.

The fill stage puts ``sg13g2_decap_8`` and ``sg13g2_decap_4`` into every gap of four sites or more, and ``sg13g2_fill_2``
and ``sg13g2_fill_1`` into the rest. The kit's transistor models give 35.46 fF and 17.92 fF for the two cells at the typical corner
(33.77 fF and 17.07 fF at the slow one), from ``scripts/decap_capacitance.py``, which simulates the kit's own cell netlists in
ngspice. These figures are gate capacitance alone, without the n-well junction. Run r35's layout holds 70,086 ``sg13g2_decap_8``
and 17,586 ``sg13g2_decap_4``, 2.80 nF at the typical corner, 9% of the bound. Within the block's 24 mV they give
2.80 nF x 24 mV = 67 pC of a cycle's 717 pC, so the chip's grid and package must deliver the other 650 pC within the cycle, or
the idle logic must hold part of it, and the integration manual states this for the chip's own budget. Fill cells take the rest
of the free sites, so more decap would need a lower utilization than the specification's 62%.

The decap lies where the rows are free, which is not in proportion to the switching. ``scripts/decap_report.py`` gives each
decap cell to the unit of the nearest register or clock cell (``doc/decap_2.1.rst``). Against the power of release 2.0's
workload (``doc/power_2.0.rst``), the lane bands draw 38% of the power and hold 30% of the decap, the store 11% and 20%,
and the clock tree with its gates 16% and 17% (run r35). The lane bands are the densest logic of the block, so their decap is the
thinnest per unit of power.

Release 2.0 filled with plain filler on the strength of a note that the kit's decap cells break Metal1 spacing. No run had
shown it. Release 2.1 tested the claim twice: once on a test layout that abuts each decap cell on both sides, above and below
every cell type that the design uses, in every orientation and at row ends (``scripts/decap_neighbours.py``), where the kit's
decks found no marker beside a decap cell, and once on the whole layout in record run r36, whose DRC ran every rule of the kit's decks, the
extra ones included, and found no marker.

Metal-only changes
------------------

Release 2.1 prepares the layout for a fix after the base layers are made. A metal-only change may alter Metal1 outside the
cell layouts, Via1 to Via4, Metal2 to Metal5, and the nets on them. Every layer up to and including Cont, the cell layouts and
the power grid on Metal5 and TopMetal1 stay as they are. No metal-only change is made in release 2.1.

Revision register
~~~~~~~~~~~~~~~~~

``REVISION`` (interface document, Register map) reads 32 bits that come from 32 pairs of tie cells in ``rtl/revision_code.sv``,
one ``sg13g2_tiehi`` and one ``sg13g2_tielo`` for each bit. The RTL gives the value as a parameter of the register file
(0x0002_0100 in release 2.1), and each bit's net is wired to the cell of its value, so synthesis, equivalence, the testbench and
the model agree on it. Synthesis keeps all 64 cells under ``set_dont_touch``, and the floorplan stage keeps them under
``dont_touch`` before its tie repair, which would otherwise give each load a new tie cell and drop the pairs
(``flow/revision_keep.tcl``). Before detailed placement the 64 cells are placed as one fixed block of 16 by 4 cells at the
middle of the read logic that they feed, beside the register file (``flow/revision_place.tcl``), the pair of bit ``i`` side by
side.

Each bit's net has one driver, the cell of its value, and its loads in the read logic, so the read value follows the net.
A metal-only change sets a new value by moving each changed bit's net from one cell of its pair to the other, in Metal1 to
Metal2 inside the block. The metal revision field counts such changes. Like any change to a frozen release, it is an ECO:
the parameter's new value is a patch that make applies to a copy of the sources, so that the equivalence and the benches of
the change agree with its layout while the release's own sources still rebuild the release. The floorplan check holds the
pairs to the value in the RTL, bit by bit, and the block to within 200 um of every load (167 um in run r35).

Spare cells
~~~~~~~~~~~

The spares are sized from the fixes that a metal-only change must carry. Release 1.1's functional change took 48 register
cones of about 8 gates each (451 added cells), which needs new base layers in any case. A metal-only fix is normally a few
cones, so a region of the core should offer about 24 gates and a few flops within reach. The spares come in modules of 11
cells, placed on a regular grid over the standard-cell rows:

.. list-table::
   :header-rows: 1

   * - Cell
     - In a module
     - Use
   * - ``sg13g2_inv_2``
     - 2
     - inversion, polarity fixes
   * - ``sg13g2_buf_2``
     - 1
     - delay or drive on a rerouted net
   * - ``sg13g2_nand2_2``, ``sg13g2_nor2_2``
     - 2 each
     - small cones, enables and masks
   * - ``sg13g2_mux2_1``
     - 1
     - a choice between two values
   * - ``sg13g2_a21oi_1``
     - 1
     - an AND-OR term
   * - ``sg13g2_sdfrbp_1``
     - 2
     - a pipeline stage or state bit, with reset
   * - ``sg13g2_tielo``
     - 4
     - ties for the module's 27 inputs, at most 8 pins each

The grid has 12 columns and 10 rows over the core, at a pitch of 256.6 um by 192.0 um, with one module at each grid point
whose two rows clear the SRAMs and their halos. 80 of the 120 points do, so the layout holds 880 spare cells and 320 ties,
1.1% of the standard cells. A module is about 38 um wide, with its logic cells and ties in one row and its flops in the row
above. The planned reach is 320 um: every register of the design lies within 320 um of a module's centre, and the floorplan
check measures it on every placed layout (291 um in run r35).

Every spare is an instance named ``spare_C_R_CELL_N`` (grid column ``C``, row ``R``), and its ties ``spare_C_R_tieK``. The modules
are placed and fixed after the macros and before global placement (``flow/spares.tcl``), so the logic is placed around them.
Every input is tied low through the module's own ties, the outputs are left open, and each flop's clock, data, scan and
reset pins are tied, so it holds 0 and is no clock sink. The scan stitching passes over the spare flops, so they are on no
chain, and the clock tree does not reach them.

A metal-only fix takes the module nearest to the logic that it changes. Each used input is cut from its tie and wired to its
new driver, and each used output is wired to its loads. The tie cells stay in place, with fewer loads. A used spare flop takes its clock from the nearest leaf net of its domain, and the change is then checked for clock slew,
skew and hold like any other.

The sign-off configuration of such a change starts from release 2.1's final layout and keeps ``base_layers``, ``pins`` and
``outline`` under sign-off's ``frozen`` check, so no cell may be added, removed, resized or moved, fill and decap included.
No cell is exempt, and an antenna on a rewired net is mended by a change of layer, never by a diode. The check compares the
layouts as DEF, so the kit's cell layouts must be those of release 2.1, and the two GDS streams are also compared by
``scripts/base_layer_compare.py``. It holds every layer other than Metal1 to Metal5 and Via1 to Via4 at the top and in every
placed cell that reaches those layers, and every layer inside the cell layouts, through the hierarchy rather than by a flat
XOR. The grid on Metal5 is held by the DEF comparison alone.

``make metal-trial`` makes such a change on the final layout, in a flow variant of its own (``flow/metal_change.tcl``).
It sets the revision bits to ``METAL_REVISION`` (0x0002_0101 by default) by moving each changed bit's net to the other cell
of its pair, and the net without loads that synthesis left on that cell to the first one. Every placed cell is locked, and
only the moved nets are routed again. The flow's report and GDS stages then run on it, ``scripts/base_layer_compare.py``
holds its GDS to the release's, and ``make revision-bits`` reads the value that the pairs of a final DEF give.

RTL freeze
----------

The RTL of release 1.0 was frozen at commit f3a2ae6, the state on which the first routed layout and the first whole sign-off
run were made, and release 1.1 kept it, with its change made as a patch and an ECO on the 1.0 layout.
The freeze ended for release 2.0, a re-implementation that reduces power by clock gating: ``rtl/``, ``tb/``, ``model/``
and ``tests/unit/`` took release 1.1's patches, so the sources carry the 1.1 function, and the layout is built anew.
Release 2.0's RTL froze at commit 0c6ab95, the last change to ``rtl/``, on which runs r23 to r25 were made (record run r24
and release run r25 rebuilt r23's final DEF). A change to ``rtl/`` after it is a new release, with a reason from a report, a
review row or a failing test, recorded in ``runs/``.
Release 2.1's RTL froze at commit f30270e, the last change to ``rtl/`` before its record run r36 and release run r37.
Every release is rebuilt from its commit (``make release-1.0``, ``make release-1.1``, ``make release-2.0``, ``make release-2.1``).
