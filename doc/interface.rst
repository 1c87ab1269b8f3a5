Barbel-PAE interface
====================

This document gives what is seen at the ports and registers of ``barbel_pae``.
It is the reference for the testbench and the reference model.
Internal structure is in the Barbel-PAE specification.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     - --
     - 128 MHz core clock, the master clock
   * - ``rst_n``
     - in
     - 1
     - ``clk_core``
     - Reset, active low, asserted at any time and released synchronously to ``clk_core``
   * - ``adc_valid``
     - in
     - 1
     - ``clk_core``
     - ADC word valid
   * - ``adc_data``
     - in
     - 64
     - ``clk_core``
     - Four complex samples, sample k at bits 16k+15..16k, I in the low byte, Q in the high byte, two's complement. Sample 0 is the earliest.
   * - ``dac_valid``
     - out
     - 1
     - ``clk_core``
     - DAC word valid
   * - ``dac_data``
     - out
     - 80
     - ``clk_core``
     - Four complex samples, sample k at bits 20k+19..20k, I in the low 10 bits, Q in the high 10 bits, two's complement. Sample 0 is the earliest.
   * - ``s_axi_aclk``
     - --
     - --
     - --
     - Not a port. The AXI4-Lite interface runs on ``clk_half``, which the top builds from the same root.
   * - ``s_axi_aresetn``
     - in
     - 1
     - ``clk_half``
     - AXI reset, active low, synchronous to ``clk_half``
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[15:0]``, ``s_axi_awprot[2:0]``
     - in, out, in, in
     -
     - ``clk_half``
     - Write address channel (``awprot`` is ignored)
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - ``clk_half``
     - Write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - ``clk_half``
     - Write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[15:0]``, ``s_axi_arprot[2:0]``
     - in, out, in, in
     -
     - ``clk_half``
     - Read address channel (``arprot`` is ignored)
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - ``clk_half``
     - Read data channel
   * - ``evt_valid``
     - out
     - 1
     - ``clk_quarter``
     - Event word valid, high for one ``clk_quarter`` cycle for each word
   * - ``evt_data``
     - out
     - 32
     - ``clk_quarter``
     - Event word
   * - ``scan_clk``
     - in
     - 1
     - --
     - 20 MHz scan shift clock
   * - ``scan_mode``
     - in
     - 1
     - held in each mode
     - 1 selects ``scan_clk`` on every clock and bypasses the dividers and reset retiming. 0 in functional operation.
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - Scan shift enable
   * - ``scan_in``
     - in
     - 16
     - ``scan_clk``
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - ``scan_clk``
     - Scan chain outputs, driven low until the chains are stitched

Every data and control input has a register directly behind it and every output comes straight from a register,
except the AXI ready outputs, which are the AND of two ``clk_half`` registers, the second of which the core reset clears (see Resets).
No AXI input reaches an AXI output without a register in between.

Clocks and cycle count
----------------------

``clk_half`` and ``clk_quarter`` are made on the block from ``clk_core``. Their rising edges coincide with rising edges of ``clk_core``,
and every rising edge of ``clk_quarter`` coincides with a rising edge of ``clk_half``.
The top builds its own copies of both from the same ``rst_n``, so the block and the top agree on their phase.

The core cycle count ``c`` numbers the rising edges of ``clk_core``.
Edge ``c = 0`` is the first rising edge at which ``rst_n`` is sampled high after a reset.
The ADC word sampled at edge ``c`` is called ADC cycle ``c``.
The divided clocks are held low from two edges after ``rst_n`` is sampled low until the release.
After the release their first rising edges are at ``c = 2``.
``clk_half`` then rises at every even ``c`` and ``clk_quarter`` at every ``c`` with ``c mod 4 = 2``.
The register ``CYCLE`` reads the core cycle count, and ``TIMESTAMP`` counts rising edges of ``clk_quarter``, 0 at ``c = 2``.
Status registers are read as they stand a few core cycles before the read response, so a read of ``CYCLE`` is exact only to within one core cycle.

Sample formats and arithmetic
-----------------------------

Unless stated otherwise, ``>>>`` is an arithmetic shift right, widths are two's complement,
``sat_n(x)`` clamps ``x`` to ``[-(2^(n-1)-1), 2^(n-1)-1]``, and phase sums wrap modulo their width.
``round`` rounds half away from zero.

Chip mapping: chip bit 0 is +1 and chip bit 1 is -1.
A code phase ``P`` is a 48-bit number in chips with 33 fraction bits, so chip index ``P[47:33]`` and half-chip number ``P[47:32]``.
``chip_m(P)`` is bit ``P[38:33]`` of word ``P[47:39]`` of code memory ``m``.
A code rate is in chips per sample with the same scaling. The nominal rate, two samples a chip, is ``2^32``.
Rates must lie in ``[0, 2^33)``, that is below one chip per sample.

Front end rotation
------------------

The front end removes the carrier from each ADC sample ``x = I + jQ``:

::

   p  = theta[31:24]
   C  = round(127 cos(2 pi p / 256))        S = round(127 sin(2 pi p / 256))
   yI = sat8'((I*C + Q*S + 64) >>> 7)       yQ = sat8'((Q*C - I*S + 64) >>> 7)

where ``sat8'`` clamps to ``[-128, 127]``. A sample of an ADC cycle with ``adc_valid`` low is taken as zero
in every correlator, and every NCO, the code replica and the sample pipeline still advance in that cycle.

The carrier phase for sample k of ADC cycle ``a`` is ``theta = (4 (a - S) + k) F`` (32 bits),
where ``S`` is the start cycle of the acquisition (register ``ACQ_START_CYCLE``) and ``F`` is ``CARRIER_FREQ`` as captured at ``ACQ_START``.
Before the first ``ACQ_START`` after a reset, ``theta`` is 0.

Acquisition
-----------

Sizes: ``LANES`` lanes (register ``PARAMS``), ``DWELLS = ceil(2048 / LANES)`` dwells a window,
gap ``G = ceil((LANES + 3) / 4) + 16`` cycles at the start of each dwell,
and dwell length ``L = G + COH * NCOH * SEG`` cycles.
At ``ACQ_START`` the block captures ``CARRIER_FREQ``, ``ACQ_RATE``, ``ACQ_CODE_PHASE``, ``SEG``, ``ACQ_SHAPE``, ``ACQ_WINDOWS``, ``THRESHOLD``
and ``CTRL.acq_code``, and picks the start cycle ``S``, which ``ACQ_START_CYCLE`` then reads.

The reference phase at sample position ``m`` (``m = 4a + k`` for sample k of ADC cycle ``a``) is
``R(m) = ACQ_CODE_PHASE * 2^32 + (m - 4S) * ACQ_RATE``. It runs without steps from ``S`` on, also after ``ACQ_STOP``.

Window ``w`` (0, 1, ...) dwell ``d`` starts at ADC cycle ``S + (w * DWELLS + d) * L``.
Its segment ``j`` (``0 <= j < COH * NCOH``) covers the ``SEG`` ADC cycles that start ``G + j * SEG`` cycles after the dwell starts.
Hypothesis ``h = d * LANES + l`` is lane ``l`` in dwell ``d``. Its replica at sample position ``m`` is
``r_h(m) = chip_v(R(m - l) - d * LANES * 2^32)``, ``v`` being the victim code memory of ``CTRL.acq_code``.
Note that a lane is l samples late, which is l half-chips only at the nominal rate.

For each segment, lane ``l`` forms ``A := sat24(A + sum_k r_h(4a + k) y(a, k))`` over the cycles ``a`` of the segment, from ``A = 0``,
for I and Q separately, and dumps ``D = A``. Dumps of ``h > 2047`` are discarded.

The store keeps for each ``h`` one 64-bit word ``{N[15:0], CQ[23:0], CI[23:0]}``. For segment ``j`` with ``q = j mod COH`` and ``g = j div COH``:

::

   q = 0       : C := D                        (N := 0 when g = 0)
   q > 0       : C := sat24(C + D)
   q = COH - 1 : E := min(0xFFFF, (CI^2 + CQ^2) >> ESHIFT)   with C as updated
                 N := E when g = 0, else min(0xFFFF, N + E)

After the last dwell of a window the two halves swap, and the finished half is searched:
``PEAK_ENERGY`` is the largest ``N``, ``PEAK_HYP`` the lowest ``h`` that holds it, and ``OVER_COUNT`` the number of ``h`` with ``N > THRESHOLD``.
These three and ``RESULT_COUNT`` (incremented) change together when the search ends, and an acquisition event is sent.
``ACQ_WINDOWS`` windows are run (0 runs until ``ACQ_STOP``).
``ACQ_STOP`` stops at once. A window that was not finished gives no result and does not swap the halves. A search that has begun completes.
An ``ACQ_START`` while acquisition runs restarts it.

Tracking
--------

``TRACK_START`` captures ``TINT``, ``LOOP_SHAPE``, ``LOCK_THRESHOLD``, ``AGG_RATE_OFFSET`` and ``CTRL.track_code``,
takes the hypothesis ``h`` (``PEAK_HYP`` of the last result when ``TRACK_HYP.use_peak`` is 1, else ``TRACK_HYP.hyp``),
and loads the tracking phase so that the prompt replica of sample position ``m0`` is taken at ``T(m0) = R(m0) - h * 2^32``.
From then ``T(m + 1) = T(m) + TR``, where the tracking rate ``TR`` starts at the captured ``ACQ_RATE`` and the loop integrator starts at 0.
The early, prompt and late replicas are ``chip(T(m) + 2^32)``, ``chip(T(m))`` and ``chip(T(m) - 2^32)``.

``R`` is the reference of the acquisition that holds when tracking starts. A command with both ``ACQ_START`` and ``TRACK_START``,
or a ``TRACK_START`` up to four core cycles after an ``ACQ_START``, starts tracking on the new acquisition's reference, so that
``T(4S) = ACQ_CODE_PHASE * 2^32 - h * 2^32`` for the combined command. With ``ACQ_STOP`` in the same command as ``ACQ_START``
the stop wins, and tracking starts on the reference that runs on. Release 1.0 started the combined command on the reference
from before the new acquisition; release 1.1 corrects it. Before the first ``ACQ_START`` after ``rst_n``, ``R`` and the
captured ``ACQ_RATE`` are 0.

Each integration sums ``TINT`` core cycles of rotated samples against each replica into 24-bit saturating I and Q sums.
Integration boundaries are aligned to ``clk_quarter`` (see the specification).
For each integration:

::

   D    = sat32((|E|^2 - |L|^2) >>> DSHIFT)
   Y    = sat48(Y + (D <<< K2))
   TR   = sat48'(ACQ_RATE + Y + (D <<< K1))         sat48' clamps to [0, 2^33 - 1]
   AR   = sat48'(TR + AGG_RATE_OFFSET)
   lock : set after 4 integrations in a row with sat32(|P|^2 >>> DSHIFT) > LOCK_THRESHOLD,
          cleared after 4 in a row with it at or below LOCK_THRESHOLD

The code-loop latency, from the ``clk_quarter`` edge that registers the last sample of an integration
to the first DAC sample whose aggressor chip was accumulated at the corrected rate, is 14 core cycles (at most 16 is required).
``TRACK_STOP`` stops tracking. An update whose D the loop filter took at or before the stop's pulse cycle
(edge 4 of the schedule) still reaches a following aggressor's AR, and a later one is dropped. With the pulse in cycles 4 to 7
of the schedule, before TR is registered, the update does not reach TR: ``TRACK_RATE`` and the stopped loop's phase keep the rate
from before it. ``TRACK_START`` and ``TRACK_STOP`` clear lock and its count of four in a row. A lock change sends a tracking event.

Aggressor
---------

``AGG_START`` captures ``AGG_CODE_PHASE``, ``AGG_FREQ``, ``AGG_RATE_OFFSET``, ``CTRL.agg_code`` and ``CTRL.agg_follow``.
With ``agg_follow`` set and tracking running, the aggressor phase starts at ``A(0) = T + AGG_CODE_PHASE * 2^32``
and its rate ``AR`` follows each loop update. Tracking running means running before the command, so an ``AGG_START`` in the
command of ``TRACK_START`` does not follow a loop that was stopped, and one in the command of ``TRACK_STOP`` follows the stopped
loop, whose phase runs on at its last rate. Otherwise ``A(0) = AGG_CODE_PHASE * 2^32`` and ``AR = ACQ_RATE + AGG_RATE_OFFSET``
(``ACQ_RATE`` as written, ``sat48'`` applied), fixed until the next ``AGG_START``.
Output sample ``m`` (0 is sample 0 of the first cycle with ``dac_valid`` high):

::

   s   = 1 - 2 chip_a(A(m))                    a: aggressor memory of CTRL.agg_code
   p   = psi(m)[31:24]       psi(m) = m * AGG_FREQ (32 bits)
   dI  = s * ((AMP * round(511 cos(2 pi p / 256)) + 128) >>> 8)
   dQ  = s * ((AMP * round(511 sin(2 pi p / 256)) + 128) >>> 8)
   A(m + 1) = A(m) + AR

``AMP`` is ``AGG_AMPLITUDE``, which takes effect within 8 core cycles of its write. After ``s_axi_aresetn``, ``AMP`` is 0x80
within 8 core cycles.
``dac_valid`` stays high in every cycle from the first sample until ``AGG_STOP``, and ``dac_data`` is 0 whenever ``dac_valid`` is low.

Events
------

One event is one 32-bit word: bit 31 lock, bits 30..15 the victim code phase in half-chips, bits 14..0 the low bits of ``TIMESTAMP``
at the ``clk_quarter`` edge that puts the word into the queue.
An acquisition event carries ``(R - PEAK_HYP * 2^32)[47:32]`` and a tracking event ``T[47:32]``, both at sample position
``4(x-4)`` for an event raised in core cycle ``x``, that is sample 0 of the bus word of that cycle.
The queue holds 8 words and sends one word a ``clk_quarter`` cycle while ``CTRL.evt_enable`` is set.
Events enter the queue whatever the setting, so with ``evt_enable`` clear the queue fills and holds its words.
An event that finds the queue full is dropped and counted in ``EVT_OVERFLOW`` (saturating at 0xFFFF), so every word that is sent is a whole event.

Register map
------------

All registers are 32 bits wide. Bits not listed read 0 and ignore writes.
Write strobes apply by byte. Writes to read-only registers are ignored with OKAY.
A write of a refused value leaves the register unchanged and answers SLVERR.
A value is refused or taken as the register reads after the strobed bytes are merged.
Configuration registers are reset by ``s_axi_aresetn`` only, and keep their values through ``rst_n``.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``ID``
     - RO
     - 0x8A4B_0001
     - block identifier
   * - 0x004
     - ``PARAMS``
     - RO
     - LANES, DWELLS
     - [7:0] LANES, [15:8] DWELLS
   * - 0x008
     - ``CTRL``
     - RW
     - 0
     - [0] acq_code, [1] track_code (victim memory 0 or 1), [2] agg_code (aggressor memory 0 or 1), [3] agg_follow, [4] evt_enable
   * - 0x00C
     - ``CMD``
     - WO, reads 0
     - --
     - [0] ACQ_START, [1] ACQ_STOP, [2] TRACK_START, [3] TRACK_STOP, [4] AGG_START, [5] AGG_STOP; a 1 issues the command
   * - 0x010
     - ``STATUS``
     - RO
     - 0
     - [0] acq_running, [1] search_busy, [2] result_valid (set by the first result after ``rst_n``, cleared only by ``rst_n``),
       [3] track_running, [4] lock, [5] agg_running (set at edge s+1 of ``AGG_START``, cleared by ``AGG_STOP``), [6] finished half
   * - 0x014
     - ``CARRIER_FREQ``
     - RW
     - 0
     - [31:0] carrier frequency word, signed, per sample
   * - 0x018, 0x01C
     - ``ACQ_RATE_LO``, ``_HI``
     - RW
     - 2^32
     - 48-bit code rate, [31:0] and [15:0]
   * - 0x020
     - ``ACQ_CODE_PHASE``
     - RW
     - 0
     - [15:0] start phase in half-chips
   * - 0x024
     - ``SEG``
     - RW
     - 128
     - [15:0] segment length in core cycles, below 128 refused
   * - 0x028
     - ``ACQ_SHAPE``
     - RW
     - COH 1, NCOH 1, ESHIFT 16
     - [7:0] COH, [15:8] NCOH (0 refused in either), [21:16] ESHIFT (above 48 refused)
   * - 0x02C
     - ``ACQ_WINDOWS``
     - RW
     - 1
     - [15:0] windows to run, 0 for continuous
   * - 0x030
     - ``THRESHOLD``
     - RW
     - 0xFFFF
     - [15:0] energy threshold
   * - 0x034
     - ``ACQ_START_CYCLE``
     - RO
     - 0
     - [31:0] start cycle ``S``
   * - 0x038
     - ``PEAK_ENERGY``
     - RO
     - 0
     - [15:0]
   * - 0x03C
     - ``PEAK_HYP``
     - RO
     - 0
     - [10:0]
   * - 0x040
     - ``OVER_COUNT``
     - RO
     - 0
     - [11:0]
   * - 0x044
     - ``RESULT_COUNT``
     - RO
     - 0
     - [31:0] results since reset
   * - 0x048
     - ``TINT``
     - RW
     - 2048
     - [15:0] integration length in core cycles, a multiple of 4 from 8 to 16380, others refused
   * - 0x04C
     - ``LOOP_SHAPE``
     - RW
     - DSHIFT 16, K1 8, K2 2
     - [5:0] DSHIFT (0 to 48), [13:8] K1, [21:16] K2 (0 to 47), others refused
   * - 0x050
     - ``TRACK_HYP``
     - RW
     - 0
     - [10:0] hyp, [16] use_peak
   * - 0x054
     - ``LOCK_THRESHOLD``
     - RW
     - 0
     - [31:0]
   * - 0x058, 0x05C
     - ``TRACK_RATE_LO``, ``_HI``
     - RO
     - 0
     - tracking rate ``TR``
   * - 0x060
     - ``TRACK_PHASE``
     - RO
     - 0
     - [15:0] ``T[47:32]``
   * - 0x064, 0x068
     - ``AGG_RATE_OFFSET_LO``, ``_HI``
     - RW
     - 0
     - 48-bit signed offset
   * - 0x06C
     - ``AGG_CODE_PHASE``
     - RW
     - 0
     - [15:0] half-chips
   * - 0x070
     - ``AGG_FREQ``
     - RW
     - 0
     - [31:0] Doppler frequency word, per sample
   * - 0x074
     - ``AGG_AMPLITUDE``
     - RW
     - 0x80
     - [7:0]
   * - 0x078
     - ``EVT_OVERFLOW``
     - RO
     - 0
     - [15:0] events dropped
   * - 0x07C
     - ``TIMESTAMP``
     - RO
     - 0
     - [31:0] ``clk_quarter`` count
   * - 0x080
     - ``CYCLE``
     - RO
     - 1 in reset
     - [31:0] core cycle count
   * - 0x084
     - ``REVISION``
     - RO
     - 0x0002_0100
     - [7:0] metal revision, [15:8] minor release, [23:16] major release

``REVISION`` gives the release of the layout. Release 2.1 reads 0x0002_0100, and a change of the metal and via layers
alone counts the metal revision up. Releases 1.0, 1.1 and 2.0 read 0 here, since the address was unlisted in them, so 0 means
release 2.0 or earlier, which ``ID`` alone does not tell apart. The value is a constant: it reads the same in every cycle,
during a transfer of any other kind and in the first access after any reset, and a write to it is ignored with OKAY.

Memory windows:

.. list-table::
   :header-rows: 1

   * - Address
     - Contents
     - Access
   * - 0x0000 to 0x00FF
     - registers
     - as above; unlisted addresses read 0, writes ignored, OKAY
   * - 0x4000 to 0x7FFF
     - finished store half, word of hypothesis ``h`` at 0x4000 + 8h, bits [31:0] at +0 and [63:32] at +4
     - read only, writes answer SLVERR
   * - 0x8000 to 0xBFFF
     - code memories 0 to 3 (victim 0, victim 1, aggressor 0, aggressor 1) at 0x8000 + 0x1000 m; 64-bit word ``i`` at +8i, halves as above
     - read and write; a write is one SRAM write with the bit mask on the strobed bytes of one half
   * - anything else
     - --
     - SLVERR, reads return 0

AXI transfer rules
------------------

The slave serves one transfer at a time. Address and data of a write may come in either order or together.
When a read and a write are both presented in the same cycle, the write is served first, so the read returns the written value.
A register write takes effect before its write response. A command takes effect in the core within 4 core cycles of its write response.

Requests that meet on one resource:

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - AXI access to a code memory while code readers use it
     - The AXI access waits for a free slot (at most 8 core cycles). A reader that fetches the written word in the same slot may get the old or the new word; the order is free. A write takes the written word out of every reader buffer: the acquisition lanes and the aggressor go on with the old or the new word until the refetch, and the tracking integration in progress is dropped. Software loads codes while no unit reads them.
   * - AXI read of the store during the search
     - The read waits until the search ends and returns the newly finished half.
   * - AXI read of the store when the next window ends
     - The read returns the half that is finished when its SRAM read takes place. ``RESULT_COUNT`` and ``STATUS.finished_half`` tell which.
   * - AXI write and read of one register in the same cycle
     - Write first, the read returns the new value.
   * - Event raised with the queue full
     - The event is dropped and ``EVT_OVERFLOW`` increments. Acquisition and tracking events raised in the same core cycle are queued acquisition first.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - Clears
     - Keeps
   * - ``rst_n``
     - 8 ``clk_core`` cycles
     - the core datapath and state (acquisition, store control, tracking, aggressor, code readers), the ``clk_quarter`` domain (loop filter, event queue, timestamp, overflow count), the dividers (``clk_half`` and ``clk_quarter`` stop low), ``CYCLE``
     - configuration registers, AXI channel state, SRAM contents
   * - ``s_axi_aresetn``
     - 2 ``clk_half`` cycles, while ``rst_n`` is high
     - the AXI slave, the register file (to the reset values above), the core-side request and response registers of memory accesses
     - the read-only status and result registers, which read core state, and everything else

While ``rst_n`` is low, and until the dividers restart, the AXI ready outputs are low, so no transfer is accepted.
A transfer that was accepted before ``rst_n`` fell is answered once after the release: a register access normally,
and a memory access with OKAY if its answer reached the bridge before the core reset took effect, else with SLVERR and read data 0.
A write answered with SLVERR may or may not have reached the SRAM.
A command written before ``rst_n`` fell and not yet taken by the core may be taken once after the release or dropped, so software issues it again.
``rst_n`` assertion is retimed to ``clk_core`` before it clears any logic, and the dividers stop on a clock edge, so neither divided clock has a pulse shorter than one core cycle.
``s_axi_aresetn`` alone leaves the core running. A memory access in progress is dropped and its late data is never returned to a later read.
