Runs r27 and r29: first layouts of release 2.1
==============================================

Run r27 was the first layout of release 2.1 (``make eco`` at 8 threads on commit a963884 with working changes, 7 min 39 s):
the revision register, the regional reset copies, 80 spare modules and decap in the fill. The router left 0 violations.
Sign-off's ``structure`` check could not read its netlist::

   ERROR structure    0 of 1 items passed, 40 s
       error run: yosys exited with 1: .../layout/final.v:488916: ERROR: Cannot add cell `\spare_0_0_tie0' because a
       signal with the same name was already created

``flow/spares.tcl`` had named each tie net like its tie cell. The nets are now ``spare_C_R_lowK`` (run r29, commit 898fd77).
Sign-off's ``placement``, ``electrical``, ``slack`` and ``corners`` passed on run r27.

The regional copies treat the cause of release 2.0's worst path. In 2.0 one retimed reset reached every region through a
chain of about 45 buffers, 6.7 ns of the 7.81 ns cycle, and its recovery check into the north lane band was the worst setup
path. In run r27 the worst recovery path starts at a lane band's copy, and the worst setup path is a data path in the store.

.. list-table::
   :header-rows: 1

   * - ``func``, slow corner (sign-off)
     - Release 2.0 (r25)
     - Run r27
   * - worst recovery
     - +0.042 ns, ``u_reset_sync.data_out`` to ``band[1].start_stage[1]``
     - +0.432 ns, ``u_reset_sync.copies[2]`` to ``band[0].group[10].enable_delay[0]``
   * - worst setup, recovery included
     - +0.042 ns (the recovery path above)
     - +0.065 ns, ``stored_word[28]`` to ``bank[0]`` ``coherent_stage[41]``
   * - worst hold, every mode and corner
     - +0.043 ns, ``adc_data[19]`` in ``shift``, fast
     - +0.061 ns, ``adc_data[48]`` in ``shift``, fast

The copy's path is still a chain of about 40 buffers along the band, since the band is 3 mm long and the router's repair
builds the net as a chain, but it now starts a cycle with the copy placed in its band.

Run r29 (commit 898fd77) repeated run r27 with the renamed nets. Sign-off passed ``structure`` (7 of 7, with no entry for
the spares), ``equiv``, ``lvs``, ``routing``, ``antenna``, ``grid``, ``macros``, ``ir`` (0.20%, 2.40 mV), ``crossings``,
``sdc``, ``clocks``, ``exceptions``, ``constrained``, ``slack``, ``electrical``, ``corners`` and ``parasitics`` on it, 18 checks
in all, with the spares, the unused revision ties and the decap cells in the layout. Two of the project's own checks failed:
``make clock-check`` gave a core clock skew of 0.781 ns at the slow corner (runs r29 to r33, ``runs/r29_clock_skew.rst``),
and the chain trace of ``make netlist-checks`` counted the 160 spare flops as missing from the chains, which the plan keeps
off them. The trace now counts them apart.
