=======================================
Run 027: the spare cells of release 1.2
=======================================

Release 1.2 adds spare-cell clusters to the routed layout of release 1.1, so
that the next fix can be made in metal only. Run 027 is ``make spares_layout``
on the working tree of commit 2b0cc76, with the database of 1.1 rebuilt by
``make eco_layout`` first, then a whole sign-off run of
``signoff/gec_spares.toml`` with ``--record`` and ``make spares_checks``. The
sign-off run gave SIGNOFF PASS (31 checks, antenna and levels not applicable),
and the short checks all passed. The spare stages take about 20 s.

Spare-cell design
=================

Each cluster holds 18 cells in RVT: two INVx1, INVx2, BUFx2, BUFx4, NAND2x1,
NOR2x1, AND2x2, OR2x2, AOI21x1, OAI22x1, XOR2x2, AO22x1 and AO32x1 (the
library has no 2:1 mux), two SDFHx1 scan flops, TIEHIx1 and TIELOx1.
*gec specification*, Spare cells, gives the reason for each. The grid comes
from the rows: rows of the same extent form a region, and each region gets the
smallest grid whose farthest point lies within 26 um of a cluster, 4 um inside
the 30 um bound. Clusters whose whole reach others cover are dropped.

.. code-block:: text

   spare place: 2571 rows make 9 regions
   spare place: region 168.588 2.160 235.710 173.340: 67.1 x 171.2 um, 3 x 6 clusters, farthest point 25.5 um
   spare place: region 2.160 170.910 58.806 173.340: 56.6 x 2.4 um, too thin for a cluster
   spare place: region 2.160 173.340 275.292 182.790: 273.1 x 9.4 um, 7 x 1 clusters, farthest point 24.2 um
   spare place: 42 clusters of 45 kept, over 20909 sample points
   spare place: 756 spare cells in 42 clusters
   spare place: round 1, 5 spare cells with an input out of reach
   spare place: round 2, 0 spare cells with an input out of reach
   spare place: every spare cell within 6.7 um of its grid point
   spare tie: 1638 inputs tied in 42 clusters
   spare route: 84 tie nets to route
   spare route: 0 violations left by the router

The spare check on the final database:

.. code-block:: text

   check: pass  clusters: 42 of 42 clusters complete, 756 spare cells
   check: pass  ties: 1638 inputs tied within their cluster, 672 outputs open, 0 pins wrong
   check: pass  flop_clocks: 84 spare flops, 0 not clocked by their cluster's tie-high alone
   check: pass  distance: 59797 cells measured, 0 over 30.0 um, largest 26.109 um from _086771_ to c18, 0 unplaced
   spare check: spare share 1.25%, utilization 66.20% with spares and 66.02% without

Holding the wires of 1.1
========================

The first route of the tie nets gave 46 nets of 1.1 short local detours, as
the router moved wires out of the way of the new ones. Two ways of holding
every wire of 1.1 near the clusters were tried (``tools/README.rst`` gives
the router's messages). Copies of the nearby nets' shapes as special wiring
left 62 shorts with the held nets once they were given back. The same shapes
as obstructions first stopped the route on spare inputs with no free way in,
so the placement now moves a spare cell whose inputs have no free M2 track
and V1 site near them (5 cells in the first round, none in the second). With
that placement the obstructions took 1,500 s and left 107 violations. The
flow therefore routes the tie nets incrementally with the wires of 1.1 in
place, and the router still moves 46 of them. That is a miss against holding
every net of 1.1 as it is, and stays open.

Sign-off
========

.. code-block:: text

   PASS  frozen       8 of 8 items passed, 214 s
           note: clock_tree: frozen.except allows 84 changes
           note: netlist: frozen.except allows 756 changes
   PASS  goals        7 of 7 items passed, 0 s
   PASS  faults       2 of 2 items passed, 3 s
   PASS  equiv        6 of 6 items passed, 262 s
   PASS  ir           2 of 2 items passed, 826 s
   SIGNOFF PASS gec-spares: 31 passed; not applicable: antenna, levels, record

The frozen check keeps the ports, pins, pin order, outline, placement, clock
tree and netlist of 1.1, with ``spare_*`` as the only exception. Its figures
are 756 cells added, none removed, resized or moved, and 130 nets rerouted
(the 84 tie nets and the 46 detours). Equivalence with the synthesized
netlist and the RTL of 1.1 passed with no setting for the spare cells, and so
did the structure check.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure (sign-off run)
     - Release 1.1 (run 024)
     - Release 1.2 (run 027)
   * - Cells added to the start layout
     - 398 (169 removed)
     - 756 (none removed)
   * - Nets rerouted
     - 898
     - 130
   * - Setup WNS, SS / FF (ps)
     - +23.8 / +180.7
     - +22.7 / +181.5
   * - Hold WNS, SS / FF (ps)
     - +30.8 / +12.2
     - +30.8 / +12.2
   * - Utilization without / with spares
     - 66.02%
     - 66.02% / 66.20%
   * - Placed cells
     - 59,797
     - 60,553
   * - Router violations
     - 0
     - 0
   * - Deck markers beyond stock (sampled)
     - 0
     - 0
   * - LVS
     - clean
     - clean
   * - Static drop VDD / VSS
     - 1.33% / 1.31%
     - 1.33% / 1.31%
   * - Leakage at TT
     - 1.4882 mW
     - 1.4883 mW (spare cells 0.09 uW)
   * - Power on the workload at TT
     - 121.75 mW
     - 121.76 mW

The setup slack at SS moved by 1.04 ps although no path changed. The worst
path is ``m_axis_code_tready`` to ``u_output.port_data_q[53]`` in both
releases, and the sign-off command takes the port budgets against the clock
pin of the register whose arrival lies nearest the clock's mean. The mean SS
arrival of ``clk`` moved by 4 fs (242.084 to 242.088 ps), most likely from
the load of the new wires near the clock tree, whose cells did not change.
That made
``u_mac.g_lane[33].u_lane.accumulator_q[25]`` the reference in place of
``u_mac.g_lane[11].u_lane.result_q[3]``. Both lie within 5 fs of the mean,
but they sit on different branches of the tree, and with the 5% OCV derate
their derated latencies differ by about a picosecond (inferred from the
port budgets, which moved by the same amount in opposite directions). So the input budget of
``m_axis_code_tready`` lost 1.04 ps and the output budget of
``m_axis_code_tdata[53]`` gained the same (+181.5 to +182.5 ps). With the
place-and-route timer and the sign-off run's SS parasitics, the path has the
same slack in both databases (+26.59 ps, without the OCV derate). Hold did not
move by more than 0.1 ps.

Not checked
===========

The DRC deck ran on its sample of 107 of 532 windows, as for 1.0 and 1.1.
No metal-only fix has been made with the spare cells yet, so their use is
described in *gec integration notes*, Release 1.2, and not tried.
