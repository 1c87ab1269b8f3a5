Run r38: trial metal-only change of release 2.1
===============================================

Run r38 sets the revision register of release 2.1's final layout from 0x0002_0100 to 0x0002_0101 by a change of metal
and vias alone, as the specification (Metal-only changes) plans one. It ran ``make metal-trial NUM_CORES=4`` in the working
checkout on the build of record run r36, whose final DEF (sha256 dbf5df6b17806008c777...) is also that of the release
run. The change is a trial: it is not a release, and no sign-off configuration was run on it.

``flow/metal_change.tcl`` reads the ECO stage's final database, finds the pair of bit 0, and moves the bit's net from
``tie_pair[0].u_low`` to ``tie_pair[0].u_high``. The net without loads that synthesis left on the high cell moves to the low
one, so each cell still drives one net. Every placed cell is locked, the two nets lose their wires, and an incremental
global route and a detailed route reroute them, with fill and decap left in place. The flow's report and GDS stages then
run on the result as the flow variant ``metal``. The whole target took 2 minutes at 4 threads.

.. code-block:: text

   revision bit 0: net _009593_ moved to u_register_file.u_revision.tie_pair\[0\].u_high
   metal change: 2 nets of the revision bits moved for 0x00020101
   metal change: 262624 placed cells locked, fixed cells stay fixed
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   base_layer_compare: 14 base layers in the base layout, 281191 placed cells with base layers, 204 cell layouts compared
   base_layer_compare: SAME
   revision bits: the tie pairs give 0x00020101, 0x00020101 expected
   revision bits: PASS

The final DEFs of r36 and r38 differ in 30 lines: the two nets' connections and the wires of ``_009593_``, which now runs
from the high cell on Metal2 to Metal5 to its one load. No component line differs. The flow's finish report gives the same
worst setup slack (0.33 ns) for both. ``make revision-bits`` on r36's final DEF reads 0x0002_0100 and fails when 0x0002_0101
is expected.

A first version of the script took the net of the unused cell for the bit's net, and moved all 32 bits' nets onto cells
that left their loads undriven. Its detailed route reported 31 nets with guides and no wire, which stopped the trial. A
second version restored every locked cell to PLACED, which turned the twelve SRAMs from FIXED to PLACED in the DEF. Both
were corrected before the run above, and ``make revision-bits`` now holds the pairs to a value.

Not run on the trial layout: sign-off (its ``frozen`` check against r36's layout, DRC, LVS, timing and the benches), the
equivalence of its netlist with a patched copy of the RTL, and a gate-level read of the register.
