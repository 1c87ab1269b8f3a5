Barbel-PAE integration
======================

``barbel_pae`` is a hard block placed between the ADC and DAC interface blocks of the chip.
It takes one clock, ``clk_core``, from the ADC interface block's sample clock through the top, and makes ``clk_half`` and
``clk_quarter`` itself. The top builds its own copies of the divided clocks for the AXI fabric and the timing controller,
and these must run in phase with the block's. Port behaviour and the register map are given in the interface document.

Clocks
------

The ``clk_core`` pin stands at the middle of the south edge.
From that pin the block reaches every flop and SRAM within 3.0 ns on each functional clock, the divider included,
which is the figure the ADC and DAC interface blocks are built to. The block is delivered with a clock-latency report
that gives, for each clock at the slow and fast corners, the earliest, mean and latest arrival at the registers behind each port group.
The top balances its own clocks against that report.

.. list-table::
   :header-rows: 1

   * - Clock
     - Period (ns)
     - Made by
     - Ports timed on it
   * - ``clk_core``
     - 7.81
     - the top, from the ADC interface block's sample clock
     - ``adc_*``, ``dac_*``, ``rst_n``
   * - ``clk_half``
     - 15.625
     - the block, divide-by-2, and the top's own copy
     - ``s_axi_*``
   * - ``clk_quarter``
     - 31.25
     - the block, divide-by-4, and the top's own copy
     - ``evt_*``
   * - ``scan_clk``
     - 50
     - a test pin
     - ``scan_*``

A port on a divided clock is timed on that clock as it stands at the block's boundary.
The AXI ports are therefore launched and captured by the top on its copy of ``clk_half``, and the event port is captured on its copy
of ``clk_quarter``. Each copy must arrive at the top's registers with the latency that the report gives for the block's clock,
within the skew of 0.6 ns that the block keeps at its own crossings.

Reset
-----

The top's reset controller asserts ``rst_n`` at any time and releases it synchronously to ``clk_core``.
The release is a timed input with a budget of 3.9 ns, and the same release must drive the top's divider copies,
so that the block and the top agree on the phase of both divided clocks.
``rst_n`` must stay low for at least 8 ``clk_core`` cycles. The block retimes its assertion by two flops before it clears anything.

The top's copies must follow the same sequence as the block's dividers, with ``c`` counting the rising edges of ``clk_core``
and ``c = 0`` at the first edge that samples ``rst_n`` high.

.. list-table::
   :header-rows: 1

   * - Edge
     - Divided clocks
   * - second edge after the one that samples ``rst_n`` low
     - ``clk_half`` and ``clk_quarter`` stop low on that edge, so no pulse is shorter than a core cycle
   * - until ``c = 2``
     - both held low
   * - ``c = 2``
     - first rising edge of both
   * - every even ``c`` from then on
     - rising edge of ``clk_half``
   * - every ``c`` with ``c mod 4 = 2``
     - rising edge of ``clk_quarter``

``s_axi_aresetn`` is synchronous to ``clk_half``, lasts at least 2 ``clk_half`` cycles and is asserted while ``rst_n`` is high.
It alone clears the AXI channel state. While ``rst_n`` is low and until the dividers restart, the AXI ready outputs are low,
and a transfer accepted before ``rst_n`` fell is answered once after the release.

Ports
-----

Budgets count from the mean clock arrival at the block's port registers, at the slow corner with 5% derates.
Every port has a register directly behind it.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Clock
     - Budget outside the block
   * - ``adc_valid``, ``adc_data``
     - west
     - ``clk_core``
     - input 3.1 ns
   * - ``dac_valid``, ``dac_data``
     - east
     - ``clk_core``
     - output 3.5 ns
   * - ``s_axi_*``
     - north, west part
     - ``clk_half``
     - input and output 7.0 ns of 15.625
   * - ``evt_valid``, ``evt_data``
     - north, west part
     - ``clk_quarter``
     - output 15.6 ns of 31.25
   * - ``clk_core``, ``rst_n``
     - south, middle
     - ``clk_core``
     - reset input 3.9 ns
   * - ``scan_*``
     - south, below the end columns
     - ``scan_clk``
     - 20 ns, 40% of 50

The requirements give no drive or load for the neighbouring blocks.
The constraints assume that an ``sg13g2_buf_4`` drives every input and that every output carries 10 fF, and the top must confirm both.
In functional mode the scan ports are timed against ``clk_core`` at 3.1 ns, since ``scan_en`` low leaves them with no function there.

Power
-----

The block has one supply net, ``VDD``, and one ground net, ``VSS``. Its supply pins are the vertical TopMetal1 straps that cover the core.
TopMetal2 is not used in the block and is left to the chip grid, whose straps join the block where they cross its TopMetal1 straps.
The SRAM array supply is joined to ``VDD`` inside the block.

The chip's TopMetal2 strap pitch is assumed to be 100 um, with a ``VDD`` and a ``VSS`` strap in each pitch.
The block's static IR drop is judged with feed points where those straps cross its TopMetal1 straps.
This pitch is an assumption, and the chip plan must confirm it.

The static drop limit is 3% per rail, 32.4 mV at the slow corner. The drops of the chip grid and of the block add,
and the block takes the whole 3% because the chip plan gives it no share yet. When the chip plan sets a share,
the block's limit is tightened to it.

Scan
----

The block has two modes. In ``func`` both ``scan_mode`` and ``scan_en`` are 0.
In ``shift`` both ``scan_mode`` and ``scan_en`` are 1, every clock of the block is ``scan_clk`` through its bypass mux,
and the dividers and the reset retiming are bypassed.

.. list-table::
   :header-rows: 1

   * - Port
     - Use
   * - ``scan_clk``
     - 20 MHz shift clock
   * - ``scan_mode``
     - 1 selects ``scan_clk`` on every clock and bypasses the dividers and the reset retiming
   * - ``scan_en``
     - shift enable, also on the test input of every clock gate
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - 16 chains, driven low at ``scan_out`` until they are stitched

Every flop is a scan flop on one of the 16 chains, the divider and retiming flops included, so a chain holds about 1,000 flops (estimate).
Capture is defined on the functional clocks, with the bypass muxes switched while all clocks are low and the divider flops
loaded with their reset state. It is not yet in the constraints and has not been simulated with timing.

Views
-----

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - the routed layout
   * - LEF
     - outline, pins, TopMetal1 supply pins and routing obstructions
   * - Liberty
     - one timing view for each of the slow, typical and fast corners, each written with only its own corner loaded
   * - netlist
     - the routed Verilog netlist
   * - SPEF
     - extracted parasitics for each corner
   * - SDC
     - the constraints for ``func`` and for ``shift``
   * - clock-latency report
     - arrival of each clock at the registers of each port group, at the slow and fast corners

Status
------

The views are produced by the flow. None of them has been produced yet, so every view in the table above is pending.
