=======================================
Run 033: the metal fix of release 1.3
=======================================

Release 1.3 adds CTRL.FREEZE by rewiring spare cells of release 1.2 in metal
only. Run 033 is ``make eco2_layout`` on the working tree of commit 173c16a,
with the databases of 1.0 to 1.2 rebuilt by ``make`` first, then a whole
sign-off run of ``signoff/gec_eco2.toml`` with ``--record``, a run of its
faults alone, ``make eco2_checks`` and ``make eco2_early``. The record run
passed every check but the faults, whose one failure was a fault script that
the slew repair had outdated (below). The faults run alone then caught 6 of
6, and the short checks and the early check passed. The fix's stages take
about 50 s.

The final DEFs of 1.0, 1.1 and 1.2 rebuilt in this run have the SHA-256 of
release run 030 (``c25826cd...``, ``5bb25b12...``, ``ebbcb332...``), with the
ECO's scan tracing moved into ``flow/eco/queries.tcl``. The final DEF of 1.3
is ``bd76ff19...``.

Spares used
===========

.. code-block:: text

   eco2 find: u_ctrl.node_byte_count_q[1] is held at 0 by a tie cell and needs no gate
   eco2 find: write data bit 1 is _043923_ already
   eco2 find: 13 spare cells planned, 8 pins of release 1.2 to move
   eco2 scan: spare_c08_flop_a into chain 15 (459 flops, the shortest on axil_clk within reach) after u_regs.bresp_q[1]$_DFFE_PP_, 4.1 um away
   eco2 clock: spare_c08_flop_a on clknet_leaf_3_axil_clk, 39 pins, beside u_regs.bresp_q[1]$_DFFE_PP_ 4.1 um away
   eco2 repair: eco2_freeze_n slew 598.6 ps, 7 loads behind spare_c15_buf_strong, now 172.8 ps
   eco2 route: 42 nets to route again
   eco2 route: 0 violations left by the router
   eco2 final: 0 slew, capacitance and fanout violations

The distance is from the spare to the cell it was chosen for: ENABLE's
register for the FREEZE flop, ENABLE's next-state gate for the write logic,
the read data register of bit 1 for the read-back, each count register for
its gate, and the centre of the seven count gates for the buffer.

.. list-table::
   :header-rows: 1

   * - Role
     - Spare
     - Cell
     - Distance (um)
   * - FREEZE register
     - ``spare_c08_flop_a``
     - SDFHx1
     - 9.3
   * - FREEZE, true polarity
     - ``spare_c08_inv_b``
     - INVx1
     - 2.0
   * - hold term
     - ``spare_c08_and2``
     - AND2x2
     - 11.0
   * - next state
     - ``spare_c08_ao32``
     - AO32x1
     - 9.6
   * - read-back select
     - ``spare_c16_ao32``
     - AO32x1
     - 37.5
   * - read data bit 1
     - ``spare_c13_ao32``
     - AO32x1
     - 40.7
   * - count gates 0 to 6
     - ``spare_c07_and2``, ``c16``, ``c15``, ``c13``, ``c14``, ``c17``,
       ``c12``
     - AND2x2
     - 31.7, 29.1, 31.6, 33.8, 51.5, 65.7, 57.5
   * - FREEZE to the count gates
     - ``spare_c15_buf_strong``
     - BUFx4
     - placed at the gates' centre

Every count register sits in the core control, in the north strip, where
each cluster has one AND2, so the seven gates come from seven clusters.

Frozen check
============

The frozen check of the record run kept the ports, pins, pin order, outline,
placement, base layers (every cell and fill cell of 1.2 of the same kind in
the same place) and the clock tree, with ``spare_c08_flop_a`` as its only
exception, and the layers V7, M8, V8 and M9. It counted 0 cells added,
removed, resized or moved, and 45 nets rerouted. A comparison of the NETS
sections of the two DEFs, made for this record, splits those into the 14 new
nets, 28 nets of release 1.2 that the fix changed, and three nets outside the
change that the router moved: ``_020929_``, ``eco1__025866_`` and ``net196``.

A frozen run on an earlier build of the fix, keeping every layer, failed on
M1 to M7 and V1 to V6 and passed V7 to M9, so the fix changes thirteen masks. Six nets of the change
had wires on M6 or M7 in 1.2, among them address bits 3 and 4 and the core
reset, so their new routes change those layers whatever layers the new
wires take.

Before and after
================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (run 030)
     - Release 1.3 (run 033)
   * - Setup at SS / FF (ps)
     - +22.7 / +181.5
     - +23.7 / +180.5
   * - Hold at SS / FF (ps)
     - +30.8 / +12.2
     - +30.8 / +12.0
   * - Cells, utilization
     - 60,553, 66.20%
     - 60,553, 66.20%
   * - Spares used
     - 0
     - 14
   * - Nets rerouted (frozen check)
     - 130 against 1.1
     - 45 against 1.2
   * - Masks changed
     - base layers and metal, 756 cells added to 1.1
     - M1 to M7, V1 to V6
   * - Scan chains
     - 847, 865, 844, 842, 841 (x10), 830, 459
     - the same, chain 15 460
   * - Static drop VDD / VSS
     - 1.33% / 1.31%
     - 1.33% / 1.31%
   * - Leakage at TT
     - 1.4883 mW
     - 1.4883 mW
   * - Power on the workload
     - 121.76 mW
     - 121.76 mW
   * - DRC, LVS
     - 0 router, 0 deck beyond stock, clean
     - the same
   * - Coverage, mutants
     - 99.8% / 99.9%, 30 of 30 and 20 of 20
     - 99.8% / 99.9%, 30 of 30 and 20 of 20

The worst setup path at both corners is the same as in 1.2,
``m_axis_code_tready`` to ``u_output.port_data_q[53]``, and its data path
and required time are unchanged. The setup slack rose by 1.0 ps at SS and
fell by 1.0 ps at FF because the sign-off command times the input from the
register whose clock arrival is nearest the mean, and that register changed
with the routing: at SS ``u_mac.g_lane[33].u_lane.accumulator_q[25]`` became
``u_coder.u_range_coder.range_q[24]`` and the input's external delay point
moved from 628.2 to 627.3 ps; at FF ``u_context.parent_row_q[39]`` became
``u_mac.g_lane[1].u_lane.accumulator_q[29]`` and it moved from 524.9 to
525.9 ps. The worst hold path at FF is now ``s_axil_araddr[4]`` to
``u_regs.ar_addr_in_q[4]``, 0.2 ps below 1.2's worst, whose register sits on
the axil_clk leaf that took the FREEZE flop.

Coverage counts every line and branch of the FREEZE change. The two lines
not covered are the default of the core state's case, which the change does
not touch. The mutant
draw put no mutant into the FREEZE change; the four RTL faults stand in for
it (*gec verification notes*, Release 1.3).

New paths
=========

The flow's extracted timing at the end of the fix (``eco2_paths.rpt``), the
worst path through each used spare:

.. code-block:: text

   role           spare                   setup_ss_ps   hold_ss_ps   hold_ff_ps
   freeze         spare_c08_flop_a              870.6        110.6         46.4
   freeze_next    spare_c08_ao32                294.0        144.8         61.1
   read_select    spare_c16_ao32                116.3        329.8        156.0
   read_data      spare_c13_ao32                114.9        212.1         81.6
   count_0        spare_c07_and2                204.0        177.9         79.2
   count_5        spare_c17_and2                161.4        253.2        115.6
   count_6        spare_c12_and2                177.4        257.3        121.6
   slew_0         spare_c15_buf_strong          177.4        252.8         97.3

The write of FREEZE (``freeze_next``) has 294 ps of setup slack, its
read-back (``read_data``) 115 ps, and the gating of the counts 161 to 230 ps,
all paths from axil_clk into clk for the gates. The FREEZE flop's clock
latency is 246.2 ps at SS and 146.5 ps at FF. Its skew to the registers that
feed it is -0.3 to +0.8 ps, +9.0 ps to the core reset register, and +7.2 to
+9.0 ps to the count registers that it gates (``eco2_flop_clocks.rpt``).

What failed on the way
======================

* The project's own equivalence check gave no answer on the first netlist
  (exit 2 after 802 s): it found no partner for the spare flop. With
  ``EQUIV_REGISTERS`` naming the RTL register, it proved equivalence in 30 s.
  On the fault with a spare input left on its tie net it again gave no
  answer, after 935 s, so that fault is caught by the sign-off command's
  equivalence check instead.
* The first whole sign-off run of 1.3 failed the slew check at ten pins, all
  loads of the FREEZE flop's output: 528 ps at SS against 320 ps, because one
  SDFHx1 drove seven gates up to 66 um away. The flow's own report had the
  same ten pins, unread. The repair stage now buffers the far loads of such a
  net with a spare BUFx4, and the final stage prints the violation count.
* The fault ``eco2_input_tied`` expected the count gate's input on the
  flop's net, which the buffer had changed, so its build failed in the record
  run. It now takes any net of the fix.

.. image:: ../doc/eco2_cells.png
   :width: 620
