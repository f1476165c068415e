======================================
Run 048: release 1.5 on commit bf43949
======================================

Release 1.5 is commit bf43949, tagged ``v1.5``. Run 048 cloned it into an
empty folder, beside a copy of the specification's lock, with an empty build
folder, and ran:

#. ``make signoff SIGNOFF_FLAGS=--release``, which built releases 1.0 to 1.5
   with their views, ran ``signoff run --release`` on each of the six
   configurations, and ran the short checks and view checks of each, the
   power of 1.3 over the coding window, the power of 1.4 over the whole
   workload, the lockstep check with its fault and the clock-gate bench of
   1.4 and 1.5 (11,717 s, beside CI run 049 and a faults run of the
   working tree in its first 50 minutes);
#. ``make views``, ``make eco_views``, ``make spares_views``,
   ``make eco2_views``, ``make power_views``, ``make speed_views`` and
   ``make views_faults``.

.. code-block:: text

   make signoff --release rc=2 11717 s
   SIGNOFF PASS gec: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS gec-eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gec-spares: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gec-eco2: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gec-power: 31 passed; not applicable: frozen, antenna, levels
   ERROR faults       0 of 5 items passed, 342 s
           error gates_held_open: the project could not be copied: [Errno 28] No space left on device [...]
   SIGNOFF FAIL gec-1600 (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels
   signoff: failed: gec_1600
   views rc=0, eco_views rc=0, spares_views rc=0, eco2_views rc=0, power_views rc=0, speed_views rc=0, views_faults rc=0
   git status lines 0

Every short check, view check, power run, lockstep check and clock-gate
bench in ``make signoff`` passed. The only failure was the faults check of
``gec-1600``: the machine's disk filled while the command copied the
project for its faults, so no fault could be planted. The disk held the
folders of release run 044 and of CI runs 042 and 045 and the tree trials of
run 046, which were deleted (45 GB free again). ``signoff run
signoff/gec_1600.toml --release`` was then run again, whole, in the same
clone and build folder (2,716 s, beside the last checks of ``make
signoff``), and gave SIGNOFF PASS, faults 5 of 5 and record 17 of 17. So
each of the six configurations has SIGNOFF PASS with ``--release`` on a
clean clone of bf43949, but the make target as a whole ended with rc=2.

The final DEFs of 1.0 to 1.4 have the SHA-256 of release runs 035 and 044
(``c25826cd...``, ``5bb25b12...``, ``ebbcb332...``, ``bd76ff19...``,
``667a3eac...``), and that of 1.5 (``1fddb3a8...``) equals the one of run
047 and CI run 049, so every figure of run 047 holds for the release. The
committed LEF and Liberty of 1.5 equal the rebuilt ones, and the LEF equals
``views/gec.lef``. The clone's files were unchanged at the end.

Lines of the ``gec-1600`` release run:

.. code-block:: text

   PASS  bench        16 of 16 items passed
   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       5 of 5 items passed, 1601 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=132.05 period_ns=0.625 setup_slack_ns=0.013754 hold_slack_ns=0.013019 ... stdcell_energy_nj=3230.4
   SIGNOFF PASS gec-1600: 31 passed; not applicable: frozen, antenna, levels
