======================================
Run 024: release 1.1 on commit db42b36
======================================

Release 1.1 adds CODE_STALLS as an ECO on the routed database of release
1.0 (run 020 records the ECO itself). On a clean clone of commit db42b36,
from an empty build folder:

1. ``make signoff``: synthesis and the layout of 1.0 to GDS, its views, the
   patched copies, their synthesis and the ECO flow to GDS, the views of
   1.1, a whole sign-off run of ``signoff/gec.toml`` and one of
   ``signoff/gec_eco1.toml``, and the short checks and view checks of both
   (3,343 s, beside CI run 025);
2. ``signoff run signoff/gec.toml --release`` and
   ``signoff run signoff/gec_eco1.toml --release`` (1,106 s), which allow
   nothing open;
3. ``make views``, ``make eco_views`` and ``make views_faults`` (67 s).

The first ``--release`` run of ``signoff/gec.toml`` failed on its faults
check: the disk was full, so none of the five faults' copies of the project
could be made (``No space left on device``), and the check fails rather than
skip. Old build folders outside the repository were removed and the run was
repeated on the same clone (950 s), which passed with its five faults caught. Every other step passed
at the first attempt, and the clone's files were unchanged afterwards. The
figures of both releases equal those of run 023, and the layout of 1.0 equals
that of runs 011, 016 and 018.

.. code-block:: text

   SIGNOFF PASS gec: 31 passed; not applicable: frozen, antenna, levels                (--release, repeated)
   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 169 changes
           note: clock_tree: frozen.except allows 34 changes
   PASS  goals        5 of 5 items passed
           pass cells_moved: 0 (at most 0)
           pass cells_added: 398 (at most 600)
   PASS  faults       4 of 4 items passed
   PASS  rebuilt      3 of 3 items passed
   PASS  record       15 of 15 items passed
   figures: cells_added=398 cells_removed=169 cells_resized=0 cells_moved=0 nets_rerouted=898
            setup_slack_ns=0.023751 hold_slack_ns=0.012163 power_mw=121.75 ir_drop_pct=1.3307
   SIGNOFF PASS gec-eco1: 32 passed; not applicable: antenna, levels                   (--release)
   eco_lef_check: the abstract of release 1.1 equals that of release 1.0, passed
   signoff: both releases and every check passed

.. list-table:: Release 1.1 against release 1.0
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Die, core, LEF
     - 277.452 x 184.950 um, 273.132 x 180.630 um
     - the same, LEF byte for byte
   * - Cells added, removed, resized, moved
     - 
     - 398, 169, 0, 0
   * - Nets rerouted
     - 
     - 898
   * - Utilization, routed
     - 65.96%
     - 66.02%
   * - Setup WNS at SS and FF, sign-off
     - +25.9 / +182.6 ps
     - +23.8 / +180.7 ps
   * - Hold WNS at SS and FF, sign-off
     - +30.8 / +12.2 ps
     - +30.8 / +12.2 ps
   * - Router DRC, deck DRC beyond stock
     - 0, 0 (107 of 532 windows)
     - 0, 0 (107 of 532 windows)
   * - Static drop VDD / VSS
     - 1.33% / 1.31%
     - 1.33% / 1.31%
   * - Power on the workload, TT
     - 121.68 mW
     - 121.75 mW
   * - Throughput, coverage, mutants
     - 160, 99.8% / 99.9%, 93.3% / 95.0%
     - 160, 99.8% / 99.9%, 93.3% / 95.0%
   * - Longest scan chain
     - 841
     - 865 (chain 1)

The worst setup path at SS is ``m_axis_code_tready`` to
``u_output.port_data_q[53]`` in both releases. In 1.1 it has one more gate
on its net, the stall gate, which costs it 2.1 ps. The worst path through
the new logic in the flow's extracted timing is the counter's carry chain
(+28.3 ps at SS), and the worst hold through it +15.0 ps at FF.

Not run: the DRC deck on the whole die, chip timing with the views of
either release, and scan capture. The SRAMs' timing and power rest on
typical-only views and the specification's estimates.
