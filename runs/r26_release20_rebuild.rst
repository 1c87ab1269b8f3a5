Run r26: release 2.0 rebuilt from its commit
============================================

``make release-2.0`` takes the tree of commit 1e68956 from the history into ``build/releases/2.0`` and runs its own
``make eco`` there at 8 threads, as ``make release-1.0`` and ``make release-1.1`` do for their releases. Release 2.0 builds no
earlier layout on the way, so only its own final DEF is held to the release run's. The run was made at commit b98cb42 of main,
with the release target added to ``flow/releases.mk`` in the working checkout, under ``time``:

.. code-block:: text

   $ time make release-2.0
   ...
   release 2.0 final DEF: md5 c5a361b0f6f6f5f0b3cb62e7da507efe, as released

   real	6m40.179s
   user	21m15.597s
   sys	0m56.806s

The tree was built from an empty build folder, and every stage from synthesis to the ECO ran (15:23 to 15:30). The router
reported 0 violations and the antenna check 0 net and 0 pin violations. The final DEF
``build/releases/2.0/build/flow/results/eco_final.def`` has sha256
b98be1e1741fc2a1ebcdc5b1c69d6c11c0ce1292be7b43a96d6f9ba6689562b4, that of release run r25 and of runs r23 and r24.

.. list-table::
   :header-rows: 1

   * - Final DEF of release 2.0
     - Release run r25
     - Rebuild r26
   * - md5
     - c5a361b0f6f6f5f0b3cb62e7da507efe
     - c5a361b0f6f6f5f0b3cb62e7da507efe
   * - sha256
     - b98be1e1741fc2a1ebcdc5b1c69d6c11c0ce1292be7b43a96d6f9ba6689562b4
     - b98be1e1741fc2a1ebcdc5b1c69d6c11c0ce1292be7b43a96d6f9ba6689562b4
   * - flow to the ECO's final DEF
     - about 10 minutes
     - 6 minutes 40 seconds

The GDS was not compared, since each write dates its headers. No sign-off or own check was run on the rebuilt layout, because
the sign-off targets of main do not take a release 2.0 tree. Releases 1.0 and 1.1 were not rebuilt in this run. Their targets
now share the recipe of release 2.0, and ``make -n`` shows them building the same goals and holding the same final DEFs to the
same md5 sums as before. The host was not kept free for the run.
