Barbel-PAE specification
========================

Barbel-PAE is the PMCW aggressor emulator block of an automotive-radar interference test set.
It finds a victim radar's phase-coded waveform in the ADC stream, tracks its code phase and chip rate,
and sends an aggressor waveform that follows it to the DAC.
The block is one flat level, ``barbel_pae``, on IHP SG13G2 at a 128 MHz core clock, with twelve 512x64 single-port SRAMs.
What is seen at the ports and registers is given in the interface document (``interface.rst``), which this specification does not repeat.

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
     - four SRAMs, a two-word prefetch buffer and chip selection for each reader, AXI access slot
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
The carrier NCO advances every cycle. ``restart`` from ``acq_control`` is registered with ADC cycle ``S``,
sets the phase of that word's sample 0 to zero and captures ``CARRIER_FREQ``.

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

Lanes are clocked in groups of four through clock gates. A group is gated off when acquisition is idle, and in the last dwell when its
hypotheses lie above 2,047. Dump registers stay on the free-running clock so that the chains keep shifting,
and the store discards every dump with ``h`` above 2,047.

Partial-sum store
~~~~~~~~~~~~~~~~~

Hypothesis ``h`` lives in bank ``h mod 4`` at address ``h div 4``. Chain ``c`` feeds bank ``c``, since ``LANES`` is a multiple of 4.
Each bank is one single-port SRAM in each half, so an update takes a read slot and a write slot two cycles apart,
and a bank takes one update every two cycles. The SRAM read data goes straight into a register.
The update arithmetic is in the interface document (Acquisition).
Each bank has its own pair of 24x24 squarers, pipelined over two stages.
The first update of each hypothesis in a window writes rather than adds, so no clearing pass is needed.

After the last dwell the halves swap once the last burst is written. The finished half is then searched,
four banks in parallel, in 512 cycles plus the pipeline.
A store read from AXI waits while the search runs, and otherwise takes a free slot within 4 cycles.

Code memory and readers
~~~~~~~~~~~~~~~~~~~~~~~

Each of the four code SRAMs holds one 32,768-chip code, chip ``i`` at word ``i div 64``, bit ``i mod 64``.
Each reader (acquisition, tracking, aggressor) presents its chip indices every cycle and receives the chips one cycle later,
with a hit flag that is low while its two-word buffer does not hold them.
The buffer holds the word of the reader's lowest index and the next word, and fetches ahead when the indices move into the next word.
A jump (dwell step, tracking or aggressor start) refills the buffer in at most 12 cycles.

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
     - 15.625 ns
     - AXI slave and register file
   * - ``clk_quarter``
     - divide-by-4 of the muxed core clock, through its bypass mux
     - 31.25 ns
     - loop filter, event queue, timestamp
   * - ``scan_clk``
     - port ``scan_clk``, shift mode only
     - 50 ns
     - every flop through the three bypass muxes

The divider flops are clocked straight from the core bypass mux, ahead of the core tree and outside its balancing.
The divide-by-2 flop toggles every edge, and the divide-by-4 flop toggles on the edges where the divide-by-2 flop rises,
so every rising edge of ``clk_quarter`` coincides with one of ``clk_half``.
Both flops clear synchronously while the retimed reset is asserted, so each divided clock stops low on a core edge with no short pulse.

``rst_n`` passes through two retiming flops on the muxed core clock before it clears any logic.
Its release is a timed input, so the divider phase does not depend on how a synchronizer resolves.
The retimed reset clears the core and quarter domains and holds the dividers.
The core-domain copies of the divider state (``half_rise_next``, ``quarter_rise_next``) let core logic
hand data to the divided domains on known edges.
Crossings among the three functional clocks are timed synchronous paths.

In ``shift`` mode, ``scan_mode`` and ``scan_en`` are 1, the three bypass muxes pass ``scan_clk``, and the reset retiming is bypassed.
Every flop is an ``sg13g2_sdfrbp_1`` on one of 16 chains, the divider and retiming flops included.
Clock gates take ``scan_en`` on their test input.

Scan capture is run on the functional clocks: the muxes are switched with all clocks low,
patterns load the divider flops with their reset state, and a capture is one or more ``clk_core`` pulses.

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
  ``*_chip_bits`` and ``*_chip_hit`` follow the indices by one cycle.

``code_tracking`` and ``loop_filter``
  ``disc_value`` is registered at core edge 3 of the schedule with ``disc_valid``, which stays high for four core cycles, so one quarter edge takes it.
  ``rate_valid`` is high for one ``clk_quarter`` cycle from edge 8 with the new ``track_rate`` and ``agg_rate``.
  Tracking and the aggressor take them on the first core edge that sees ``rate_valid`` rise.
  ``loop_clear`` stays high for at least four core cycles after ``TRACK_START`` and clears the integrator,
  with ``loop_k1``, ``loop_k2`` and ``loop_offset`` held from then on.
  ``phase`` is ``T`` of prompt sample 0 in the current bus cycle.

``event_port``
  ``acq_event`` and ``track_event`` are one-cycle pulses with their phase. The event port holds them on the core clock until the next
  ``clk_quarter`` edge and queues them there, acquisition first.

Memories
--------

Every SRAM is the RM_IHPSG13_1P_512x64_c2_bm_bist macro (784.48 by 191.34 um), behind the ``sram_512x64`` wrapper, which ties
``A_DLY`` to 1 and the BIST inputs inactive. Its read access time at the slow corner is most of a core cycle,
so read data goes straight into a register placed near the pins with no logic between.
