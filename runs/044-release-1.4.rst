======================================
Run 044: release 1.4 on commit 3728d42
======================================

Release 1.4 is commit 3728d42, tagged ``v1.4``. Run 044 cloned it into an
empty folder, beside a copy of the specification's lock, with an empty build
folder, and ran:

#. ``make signoff SIGNOFF_FLAGS=--release``, which built releases 1.0 to 1.4
   with their views, ran ``signoff run --release`` on each of the five
   configurations, and ran the short checks and view checks of each, the
   power of 1.3 over the coding window, the power of 1.4 over the whole
   workload, and the lockstep check with its fault (9,720 s, beside a power
   run and the power breakdown of the working tree in its first 15 minutes);
#. ``make views``, ``make eco_views``, ``make spares_views``,
   ``make eco2_views``, ``make power_views`` and ``make views_faults``.

.. code-block:: text

   make signoff --release rc=0 9720 s
   SIGNOFF PASS gec: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS gec-eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gec-spares: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gec-eco2: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gec-power: 31 passed; not applicable: frozen, antenna, levels
   power_lef_check: the abstract of release 1.4 equals that of release 1.0, passed
   power_lockstep: 4 passed, 0 failed
   power_lockstep_fault: 0 passed, 1 failed
   signoff: every release and every check passed
   views rc=0, eco_views rc=0, spares_views rc=0, eco2_views rc=0, power_views rc=0, views_faults rc=0
   git status lines 0

The final DEFs of 1.0 to 1.3 have the SHA-256 of release run 035
(``c25826cd...``, ``5bb25b12...``, ``ebbcb332...``, ``bd76ff19...``), and
that of 1.4 (``667a3eac...``) equals the one of run 043, so every figure of
run 043 holds for the release. The view checks of 1.1 to 1.3 ran here for
the first time with the changed SDC check of 1.4, and passed. The record
check compared 16 figures with those that run 043 wrote to
``runs/signoff.csv``. The committed LEF and Liberty of 1.4 equal the rebuilt
ones, and the LEF equals ``views/gec.lef``. Every report carries the release
flag, and the clone's files were unchanged at the end.

Lines of the ``gec-power`` release run:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 243 s
   PASS  slack        36 of 36 items passed, 252 s
   PASS  lvs          7 of 7 items passed, 350 s
   PASS  rtl          7 of 7 items passed, 471 s
   PASS  power        4 of 4 items passed, 716 s
   PASS  ir           2 of 2 items passed, 973 s
   PASS  gatesim      24 of 24 items passed, 980 s
   PASS  drc          3 of 3 items passed, 1090 s
   PASS  mutants      2 of 2 items passed, 1168 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  faults       3 of 3 items passed, 253 s
   PASS  record       16 of 16 items passed, 0 s
   figures: ... power_mw=118.93 setup_slack_ns=0.020279 hold_slack_ns=0.013393 ... stdcell_power_mw=33.707
   SIGNOFF PASS gec-power: 31 passed; not applicable: frozen, antenna, levels

``make power_whole`` in the same run gave 110.90 mW over the whole workload,
as in run 043. The 1.3 against 1.4 table is in ``043-power-signoff.rst``.
