Run r38: trial metal-only change of release 2.1
===============================================

Run r38 sets the revision register of release 2.1's final layout from 0x0002_0100 to 0x0002_0101 by a change of metal
and vias alone, as the specification (Metal-only changes) plans one. It ran ``make metal-trial NUM_CORES=4`` in the working
checkout on the build of record run r36, whose final DEF (sha256 dbf5df6b17806008c777...) is also that of the release
run. The change is a trial, not a release.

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

Sign-off's checks of the layout were then run on the trial, from a scratch clone of main whose ``signoff/barbel_pae.toml``
named the trial's DEF and GDS in ``[files]`` and held it to r36's final DEF, as the specification plans a metal-only
change (not committed, since a configuration of another name needs locked limits of its own):

.. code-block:: toml

   [frozen]
   start = "build/flow/results/eco_final.def"
   keep = ["base_layers", "pins", "outline"]
   layers = ["TopMetal1", "TopMetal2"]
   reason = "trial metal-only change of the revision bits on release 2.1's layout"

``signoff run signoff/barbel_pae.toml --only frozen,routing,antenna,lvs,parasitics,slack,electrical,corners -j 6`` took 68
minutes:

.. code-block:: text

   PASS  antenna      1 of 1 items passed, 226 s
   PASS  electrical   19 of 19 items passed, 527 s
   PASS  parasitics   3 of 3 items passed, 527 s
   PASS  slack        42 of 42 items passed, 536 s
   PASS  corners      12 of 12 items passed, 539 s
   PASS  frozen       5 of 5 items passed, 909 s
   PASS  lvs          10 of 10 items passed, 2346 s
   PASS  routing      6 of 6 items passed, 4054 s
   SIGNOFF PARTIAL barbel_pae (not signed off): 8 passed; ...

``frozen`` found 0 changes in base layers, pins, outline, TopMetal1 and TopMetal2, with no cell added, removed, resized or
moved and one net rerouted. The worst setup and hold slack of each mode and corner equal release run r37's to the
picosecond.

A second run, ``--only drc -j 8`` with ``[decks] extra_rules = false`` added to the scratch configuration (the rules of a
release), took 43 minutes: ``PASS  drc  3 of 3 items passed``, 590 rules with no marker, every shape of the database in the
GDS. The extra rules and density were not checked on the trial.

Not run on the trial layout: power, the clock and constraint checks, and everything that needs the RTL with the new value
(the benches, ``equiv``, ``rtl`` and gate-level runs), since the patch that states 0x0002_0101 in a copy of the sources and
its synthesis are not written.
