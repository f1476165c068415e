=============================================
Run 020: the ECO of release 1.1 (CODE_STALLS)
=============================================

Release 1.1 adds the CODE_STALLS counter as an ECO on the routed database of
release 1.0 (run 018). The first pass of ``make eco_layout`` on commit
c504804's flow ran every ECO stage in 80 s, synthesis of the patched RTL
included, and a whole sign-off run of ``signoff/gec_eco1.toml`` followed on
that layout. That run still had an early testbench patch, which read 0x001C
as unmapped, so bench, coverage, mutants, gatesim and record failed on it.
Every layout, timing, equivalence and deck check passed, with the frozen
check and both kinds of goals. The testbench patch was then finished, and
``--only design,bench,faults`` passed on the same layout (16 of 16 bench
items).

ECO stages
==========

.. code-block:: text

   eco cones: targets 70
   eco cones: cells 494
   eco import: 216 boundary nets found
   eco import: 132 cone cells found in the routed design
   eco import: 392 cells added, 169 removed
   eco place: new cells moved 2.71 um on average and 8.82 um at most to legal sites
   eco scan stitch: chain 1 on clk now holds 865 flops, 24 of them new
   eco route: 667 nets to route again
   eco route: 6 cells added by repair on the routed wires
   eco route: 0 violations left by the router

Synthesis of the patched RTL gave 53,950 cells against 52,291 for release
1.0, so a netlist-wide swap was out of the question. The cones of the 70
target registers (34 new, 36 changed) held 494 cells. Of these, 132 matched a
gate of the routed design with the same function on the same nets, most of
them inverters on the outputs of the 1.0 counters, and were not copied. The
four buffers of the cones were passed through, leaving 358 new gates and 34
new flops. The old read-data and write-response cones lost their loads, and
169 gates went with them.

In the first pass the new counter's carry chain had 5 ps of setup slack at SS
after routing, because the ECO's repair used the frozen flow's setting that
sizes only a few cells. Without it, with a setup margin of 20 ps and every
frozen cell and net held by dont_touch, repair sized new cells only, and the
counter path came to 28.3 ps.

The stall gate reads ``m_axis_code_tready`` at the net behind its input
buffer, the root of the net that also feeds the output slice's enables. The
sign-off worst setup path is ``m_axis_code_tready`` to
``u_output.port_data_q[53]`` in both releases, and the gate's load takes
2.1 ps from it (+25.9 to +23.8 ps). A trial that moved the gate's input to
the net behind three of the root's hold buffers, the net whose driver had the
most setup slack, made the stall bit's own path the worst at +15.8 ps, so the
ECO keeps the gate at the root.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (run 018)
     - Release 1.1 (run 020)
   * - Cells added, removed, resized, moved
     - 
     - 398, 169, 0, 0
   * - Nets rerouted
     - 
     - 898
   * - Synthesized, placed cells
     - 52,291, 59,568
     - 53,950, 59,797
   * - Setup WNS at SS, sign-off / flow
     - +25.9 / +19.2 ps
     - +23.8 / +19.2 ps
   * - Setup WNS at FF, sign-off
     - +182.6 ps
     - +180.7 ps
   * - Hold WNS at SS and FF, sign-off
     - +30.8 / +12.2 ps
     - +30.8 / +12.2 ps
   * - Utilization, routed
     - 65.96%
     - 66.02%
   * - Router DRC, deck DRC beyond stock
     - 0, 0
     - 0, 0
   * - Static drop VDD / VSS
     - 1.33% / 1.31%
     - 1.33% / 1.31%
   * - Power on the workload, TT
     - 121.68 mW
     - 121.76 mW
   * - Clock tree, clk mean insertion and skew at SS
     - 238.9 / 32.8 ps, 12,604 registers
     - 239.0 / 32.8 ps, 12,638 registers
   * - Scan chains 0 to 3
     - 841 each
     - 847, 865, 844, 842

The worst path through the new logic at SS, in the flow's extracted timing,
is the counter's carry chain from ``u_ctrl.code_stalls_q[0]`` to
``u_ctrl.code_stalls_q[31]`` at +28.3 ps (``reports/eco_setup.rpt``). The
worst hold through the new logic is +15.0 ps at FF, from
``u_core_reset.first_q`` to ``u_ctrl.code_stalls_q[28]``.

.. code-block:: text

   PASS  frozen       7 of 7 items passed
           note: placement: frozen.except allows 169 changes
           note: clock_tree: frozen.except allows 34 changes
   PASS  goals        5 of 5 items passed
           pass cells_moved: 0 (at most 0)
           pass cells_added: 398 (at most 600)
   PASS  equiv        6 of 6 items passed
   figures: cells_added=398 cells_removed=169 cells_resized=0 cells_moved=0 nets_rerouted=898
            setup_slack_ns=0.023751 hold_slack_ns=0.012163 power_mw=121.76 ir_drop_pct=1.3307

``make eco_checks`` passed on the same layout: the floorplan and scan check,
the supply points, the scan shift through all 16 chains of the ECO netlist,
the four-state reset on the patched RTL and the ECO netlist, equivalence of
the ECO netlist with the patched RTL, and the committed list of frozen
exceptions. The abstract LEF of 1.1 equals ``views/gec.lef`` byte for byte.

The picture marks the ECO's cells on the layout (``doc/eco_cells.png``).
394 of the 398 lie in the north strip above the context column, beside the
core control and the register block. The stall bit sits at the output slice
in the east.
