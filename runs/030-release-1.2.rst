======================================
Run 030: release 1.2 on commit 15bd0c7
======================================

Release 1.2 is commit 15bd0c7, tagged ``v1.2``. Run 030 cloned it into an
empty folder, beside a copy of the specification's lock, with an empty build
folder and an empty home, and ran:

#. ``make signoff``, which built releases 1.0, 1.1 and 1.2 with their views,
   ran a whole sign-off run of each configuration and the short checks and
   view checks of each (4,834 s, beside CI run 031 for its first 47 minutes);
#. ``signoff run --release`` on ``signoff/gec.toml``,
   ``signoff/gec_eco1.toml`` and ``signoff/gec_spares.toml``;
#. ``make views``, ``make eco_views``, ``make spares_views`` and
   ``make views_faults``.

.. code-block:: text

   make signoff rc=0 4834 s
   SIGNOFF PASS gec: 31 passed; not applicable: frozen, antenna, levels
   SIGNOFF PASS gec-eco1: 32 passed; not applicable: antenna, levels
   SIGNOFF PASS gec-spares: 32 passed; not applicable: antenna, levels
   signoff: every release and every check passed
   release gec rc=0 950 s SIGNOFF PASS gec: 31 passed; not applicable: frozen, antenna, levels
   release gec_eco1 rc=0 1141 s SIGNOFF PASS gec-eco1: 32 passed; not applicable: antenna, levels
   release gec_spares rc=0 1067 s SIGNOFF PASS gec-spares: 32 passed; not applicable: antenna, levels
   views rc=0, eco_views rc=0, spares_views rc=0, views_faults rc=0
   git status lines 0

The final DEFs of 1.0 and 1.1 have the SHA-256 of release run 024
(``c25826cd...`` and ``5bb25b12...``), and that of 1.2 equals the one of run
027 (``ebbcb332...``), so every figure of run 027 holds for the release. The
frozen check of ``gec-spares`` counted 756 cells added, none removed, resized
or moved, and 130 nets rerouted, the record check compared 15 figures with
``runs/signoff.csv``, and both spare faults were caught. The spare check gave
42 complete clusters of 756 cells, 26.109 um at most from a cell to its
nearest cluster, and 1.25% spare cells. The LEF of 1.2 equals
``views/gec.lef`` and the committed views of 1.2 equal the rebuilt ones.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run)
     - Release 1.1
     - Release 1.2
   * - Setup WNS, SS / FF (ps)
     - +23.8 / +180.7
     - +22.7 / +181.5
   * - Hold WNS, SS / FF (ps)
     - +30.8 / +12.2
     - +30.8 / +12.2
   * - Static drop VDD / VSS
     - 1.33% / 1.31%
     - 1.33% / 1.31%
   * - Utilization
     - 66.02%
     - 66.20% (66.02% without the spare cells)
   * - Router violations, deck markers beyond stock
     - 0, 0
     - 0, 0

Not run: a metal-only fix with the spare cells. The DRC deck ran on its
sample of 107 of 532 windows.
