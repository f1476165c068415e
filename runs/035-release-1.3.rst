======================================
Run 035: release 1.3 on commit 080de95
======================================

Release 1.3 is commit 080de95, tagged ``v1.3``. Run 035 cloned it into an
empty folder, beside a copy of the specification's lock, with an empty build
folder, and ran:

#. ``make signoff SIGNOFF_FLAGS=--release``, which built releases 1.0 to 1.3
   with their views, ran ``signoff run --release`` on each of the four
   configurations, and ran the short checks and view checks of each (6,759 s,
   beside CI run 036 for its first hour);
#. ``make views``, ``make eco_views``, ``make spares_views``,
   ``make eco2_views`` and ``make views_faults``.

Release runs 024 and 030 ran ``make signoff`` and then ``signoff run
--release`` on each configuration again. Here the sign-off runs inside
``make signoff`` are themselves the release runs, so each configuration was
signed off once, with the release bars.

.. code-block:: text

   make signoff --release rc=0 6759 s
   SIGNOFF PASS gec: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS gec-eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gec-spares: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gec-eco2: 32 passed; not applicable: antenna, levels
   eco2_lef_check: the abstract of release 1.3 equals that of release 1.0, passed
   signoff: every release and every check passed
   views rc=0, eco_views rc=0, spares_views rc=0, eco2_views rc=0, views_faults rc=0
   git status lines 0

The final DEFs of 1.0, 1.1 and 1.2 have the SHA-256 of release run 030
(``c25826cd...``, ``5bb25b12...``, ``ebbcb332...``), and that of 1.3 equals
the one of run 033 (``bd76ff19...``), so every figure of run 033 holds for
the release. The frozen check of ``gec-eco2`` kept the base layers and the
layers V7, M8, V8 and M9, and counted no cell added, removed, resized or
moved and 45 nets rerouted (frozen 12 of 12, goals 7 of 7); the record check
compared 15 figures of run 033 with ``runs/signoff.csv``; all six faults of
1.3 (480 s) and all three spare faults of 1.2 were caught. Every report
carries the release flag, and the clone's files were unchanged at the end. The LEF of 1.3 equals ``views/gec.lef`` and the
committed views of 1.3 equal the rebuilt ones.

Lines of the ``gec-eco2`` release run:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 197 s
   PASS  slack        36 of 36 items passed, 217 s
   PASS  frozen       12 of 12 items passed, 274 s
   PASS  lvs          7 of 7 items passed, 410 s
   PASS  rtl          7 of 7 items passed, 542 s
   PASS  equiv        6 of 6 items passed, 616 s
   PASS  ir           2 of 2 items passed, 872 s
   PASS  drc          3 of 3 items passed, 985 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       6 of 6 items passed, 480 s
   PASS  record       15 of 15 items passed, 0 s
   SIGNOFF PASS gec-eco2: 32 passed; not applicable: antenna, levels

CI run 034, on commit f01a8e7, failed at the early check of release 1.3: from
an empty build folder ``make eco2_layout`` made the layout of 1.3 without its
design description, which the check reads, because the fix needs no RTL. The
layout and early targets of 1.3 now also build the patched sources and their
synthesis (commit 080de95), and CI run 036 on that commit passed in 3,339 s,
beside this release run.
