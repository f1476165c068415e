=====================================================
Run 046: timing study of the 1.4 RTL at 1.6 GHz
=====================================================

Run 046 is ``make speed_study`` on the working tree of 493da76, with four
trials of the clock tree beside it. The 1.4 RTL was synthesized, placed in
the 1.4 floorplan and routed under ``constraints/gec_1600_func.sdc`` (clk at
625 ps, axil_clk at 1,250 ps, every budget and uncertainty of gec), with the
settings of 1.4 unchanged. The study script (``flow/speed/study.tcl``) sorts
every endpoint's worst path at SS into a class by its start and end, and
gives each class its worst slack and failing endpoints. The stages took
about two minutes, which is why every trial below ran to detailed routing.

By class
========

Worst slack in ps, with failing endpoints in brackets. "Routed" uses the
settings of 1.4, "1.5" those of 1.5 (clock buffers of 1.0), before Vt
recovery. From ``build/gec_1600/study/reports/study.rpt``:

.. list-table::
   :header-rows: 1

   * - Class
     - Placed
     - Repaired
     - Routed
     - 1.5
   * - context unit
     - -74.1 (60)
     - +34.9
     - -11.7 (18)
     - +15.9
   * - lane accumulate
     - -48.9 (52)
     - +29.7
     - +28.5
     - +21.9
   * - range coder
     - -30.6 (7)
     - +46.3
     - +42.1
     - +35.1
   * - lane multiply
     - -25.2 (85)
     - +29.0
     - +18.4
     - +16.2
   * - SRAM write and address
     - -24.2 (2)
     - +76.7
     - -16.8 (12)
     - +19.3
   * - scan and reset ports (func)
     - -23.5 (4)
     - +41.4
     - +4.6
     - +12.2
   * - probability unit
     - -15.1 (2)
     - +41.8
     - -7.0 (9)
     - +32.9
   * - MAC scheduler
     - -8.1 (1)
     - +43.8
     - +15.9
     - +48.0
   * - hidden layer
     - +4.9
     - +31.8
     - +1.9
     - +18.6
   * - code stream ready
     - +7.4
     - +45.1
     - +13.1
     - +11.1
   * - clock-gate enables
     - +156.4
     - +164.5
     - -23.6 (1)
     - +40.0
   * - all endpoints
     - -74.1 (213)
     - +29.4
     - -23.6 (40)
     - +11.1

Cells and SLVT share: 55,530 and 11.9% placed, 55,610 and 23.3% repaired,
63,333 and 20.5% routed, 62,746 and 20.8% in 1.5. With every cell in the
fan-in of the 1,024 product registers moved to SLVT (9,397 cells), the lane
multiply went from -25.2 to +4.5 ps and the SLVT share to 28.8%. With the
accumulate cones as well (7,442 more), the accumulate went from -48.9 to
-8.0 ps at 42.2%::

    Lane multiply cones in SLVT: 9397 cells moved, SLVT 16011 of 55530 (28.8%)
    lane multiply                    4.5         0      1024  u_mac.g_lane[48].u_lane.weight_q[7]$_DFF_P_/QN -> u_mac.g_lane[48].u_lane.product_q[14]$_DFF_P_/D
    Lane accumulate cones in SLVT as well: 7442 cells moved, SLVT 23453 of 55530 (42.2%)
    lane accumulate                 -8.0         1      2048  u_mac.g_lane[50].u_lane.accumulator_q[0]$_DFF_P_/QN -> u_mac.g_lane[50].u_lane.accumulator_q[31]$_DFF_P_/D

Diagnosis
=========

Placement repair closes every class with the lanes' own stages, so the
lanes need no fallback. After routing with the settings of 1.4, the 40
failing endpoints all run between branches of the clock tree that end far
apart. The tree ran from 247 to 332 ps at SS (85 ps of skew). Its trunk
nodes were BUFx4f, which 1.4 allows for small gated banks, and the node that
also fed the clock buffers of three weight SRAMs drove 57.7 fF at 193 ps of
slew::

     6   57.7  193.3   75.3  254.5 ^ clkbuf_4_7_0_clk/Y (BUFx4f_ASAP7_75t_L)
    ...
                29.2    0.8  355.6 ^ u_mac.u_sched.issue_pass_q[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
    ...
                34.4    6.0  749.4 ^ u_mac.u_context_gate.u_icg/CLK (ICGx1_ASAP7_75t_L)
                             -23.6   slack (VIOLATED)

The scheduler register under that node was clocked at 356 ps and the gate of
the array's context register at 124 ps, so the enable path lost 231 ps to
the tree. The table write into weight SRAM 0 and the probability unit's
symbol register lost 60 to 115 ps in the same way.

Trials of the clock tree
========================

Each trial started from the placement of the study and ran the tree, global
and detailed routing (settings in a scratch file, not committed):

.. list-table::
   :header-rows: 1

   * - Clock buffers and options
     - Setup (ps)
     - clk at SS, min / mean / max (ps)
     - Skew (ps)
     - Cells
   * - BUFx4f up (1.4)
     - -23.6
     - 247.0 / 256.4 / 331.9
     - 84.8
     - 63,333
   * - BUFx12f, BUFx16f, BUFx24 (1.0)
     - +11.1
     - 234.0 / 244.2 / 259.9
     - 25.9
     - 62,746
   * - the same, skew bound 15 ps
     - -4.1
     - 260.6 / 267.8 / 311.5
     - 50.9
     - 65,117
   * - BUFx16f and BUFx24 only
     - +3.5
     - 241.0 / 250.5 / 266.4
     - 25.3
     - 63,011
   * - buffers of 1.0, each clock gate moved to the middle of its bank
     - +7.2
     - 232.8 / 241.4 / 268.5
     - 35.7
     - 62,972

Decision
========

Release 1.5 takes the clock buffers of 1.0 and changes no RTL: with the tree
balanced, no class fails and the worst is the code-stream ready port at
+11.1 ps. The latest sink, 259.9 ps, misses the 253 ps of release 1.3 by
7 ps. What limits it is the gated branches: a gate and the tree below it
take about 100 ps, and the tree builder delays the free branches to match
them. Moving the gates nearer their banks made the gated branches shorter
but the free ones no shorter, and the latest sink later.

Not run: the study leaves out the shift mode, hold, and the power of each
trial.
