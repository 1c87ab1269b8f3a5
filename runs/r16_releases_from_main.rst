Run r16: releases 1.0 and 1.1 rebuilt and signed off from main
===============================================================

Once the sources on main carried the 1.1 function (commit 4a91873), releases 1.0 and 1.1 could no longer be built from
the working tree. ``make release-1.1`` takes the tree of commit 90290c2 from the history into ``build/releases/1.1`` and runs
its own ``make eco1`` there at 8 threads; that tree rebuilds the 1.0 layout on the way. The run was made at commit 4a91873
(the release targets are unchanged since), with nothing else running for its first 22 minutes.

.. code-block:: text

   $ make release-1.1
   ...
   release 1.0 final DEF: md5 a9ebba8f603777a4fb10985ee174b0df, as released
   release 1.1 final DEF: md5 62aaac5d4267e04863e906ec4fc065bd, as released

The tree's build took 22 minutes (02:58 to 03:20): the 1.0 flow 8 minutes, sign-off's slack check of the 1.0 layout for the
ECO's hold watch 9 minutes, and the ECO 5 minutes. Both final DEFs equal those of release run r14 (and of r11 for 1.0).

``make signoff RELEASE=1.1`` then ran ``signoff run signoff/barbel_pae_eco1.toml`` from the root of main, on the tree's
ECO layout, with the design file and frozen table that ``make release-1.1-signoff-inputs`` writes with paths from main, the
locked limits in ``signoff/`` and main's ``tb/`` (equal to the tree's patched bench, so the lock check compares them), and
the tree's own checks of the ECO layout run by the tree's make with ``flow/release_checks.mk``. It was not a release run,
so the two faults of ``barbel_pae_eco1.toml`` were not planted and the decks ran with their extra rules. Other runs of
release 2.0 work shared the host while it ran, at 6 sign-off jobs.

.. code-block:: text

   own check floorplan-report: PASS
   own check clock-report: PASS
   own check unit: PASS
   own check netlist-checks: PASS
   own check views: PASS
   own check route-check: PASS
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 6 s
   PASS  size         2 of 2 items passed, 50 s
   PASS  structure    7 of 7 items passed, 128 s
   PASS  placement    3 of 3 items passed, 217 s
   PASS  crossings    2 of 2 items passed, 451 s
   PASS  equiv        6 of 6 items passed, 461 s
   PASS  antenna      1 of 1 items passed, 622 s
   PASS  grid         7 of 7 items passed, 696 s
   PASS  bench        13 of 13 items passed, 785 s
   PASS  macros       7 of 7 items passed, 1544 s
   PASS  electrical   19 of 19 items passed, 1577 s
   PASS  parasitics   3 of 3 items passed, 1577 s
   PASS  slack        42 of 42 items passed, 1628 s
   PASS  corners      12 of 12 items passed, 1668 s
   PASS  frozen       7 of 7 items passed, 1684 s
   PASS  coverage     3 of 3 items passed, 1706 s
   PASS  exceptions   3 of 3 items passed, 3115 s
   PASS  constrained  19 of 19 items passed, 3116 s
   PASS  clocks       16 of 16 items passed, 3116 s
   PASS  sdc          21 of 21 items passed, 3116 s
   PASS  power        4 of 4 items passed, 3258 s
   PASS  lvs          10 of 10 items passed, 3677 s
   PASS  routing      6 of 6 items passed, 4426 s
   PASS  rtl          7 of 7 items passed, 4616 s
   PASS  ir           2 of 2 items passed, 6110 s
   PASS  gatesim      18 of 18 items passed, 6149 s
   PASS  mutants      2 of 2 items passed, 6928 s

.. code-block:: text

   PASS  drc          3 of 3 items passed, 11517 s
   PASS  goals        12 of 12 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS barbel_pae_eco1: 31 passed; not applicable: rebuilt, levels, faults
   make signoff (1.1): SIGNOFF PASS and every own check passes

The run took 3 hours 16 minutes (03:18 to 06:34), most of it in the decks' extra rules, which ran on one core beside the
release 2.0 work. Its figures equal those of ``runs/signoff.csv`` for ``barbel_pae_eco1`` (check ``record``): setup
+0.082302 ns, hold +0.094109 ns, power 146.91 mW.

A checkout without history cannot run any of this: ``git archive`` stops on the missing release commit, and the tree is
not made.

``make release-1.0`` builds the tree of commit 6ad884a the same way. Run at commit 4a91873's release targets later in the
same session, it ended with ``release 1.0 final DEF: md5 a9ebba8f603777a4fb10985ee174b0df, as released``. ``make signoff RELEASE=1.0`` signs off release 1.0 inside that tree with its own make, where
no lock lies beside it; it was not run either.
