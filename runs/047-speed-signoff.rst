================================================
Run 047: the whole sign-off run of release 1.5
================================================

Run 047 is the whole sign-off run of ``gec-1600`` (``signoff run
signoff/gec_1600.toml --record``) on the layout built by ``make
speed_layout`` from the working tree of c0db9ef, with ``make
speed_views_check``, ``make speed_gates`` and ``make speed_classes`` beside
it. It took 2,702 s. Every check and goal passed but the faults check (below).

What failed on the way
======================

The first whole run (on 493da76, before the port path ECO) passed every
check and goal but one: the fault ``speed_recover_without_margin`` named
``goals`` as its catching check, which the sign-off command does not accept
for a fault. The fault became ``speed_recover_target_negative``, which loses
the sign of the recovery target and is caught by ``slack``.

``make speed_views_check`` then failed three ways on the first layout:

* The black-box constraints of the Liberty check had the periods of gec
  written in, so every port of the model read 102 ps (204 ps on AXI4-Lite)
  more setup slack than the block. They now take the periods of the written
  functional constraints.
* The flow's reference setup for the written constraints was its worst path
  overall, a scan output port at +9.2 ps, while the check takes the worst
  path inside the block (+14.2 ps), so they differed by 5.005 ps against a
  tolerance of 5. The reference is now taken over paths inside the block,
  as the check takes it.
* The written constraints and the model carry no clock reconvergence
  credit, and without it the code-stream outputs read -3.8 ps and the scan
  outputs -4.3 ps at SS against their 365 ps budgets::

      check_sdc: code_out   setup   -3.858 ps (  10.102), hold   61.105 ps (  75.021)
      port scan_out setup -4.288 hold 91.914

  The block alone passed them by the credit (6 to 23 ps). The port path ECO
  (``flow/speed/eco.tcl``) now times every port path at SS without the
  credit and moves the cells of each path below 10 ps, the launching
  register included, to SLVT of the same footprint, keeping each move only
  where the path gains and hold stays above its margin. It moved 37 cells on
  14 paths, with no change to any wire, and the models then read +8.9 ps on
  the code stream and +6.0 ps on the scan outputs.

From ``build/gec_1600/reports/eco.rpt``::

    Target: every port path at SS 10.0 ps without reconvergence credit
    Port paths below the target: 14 before, 0 after
    Worst setup at SS 11.1 ps before, 11.1 ps after
    Worst hold at FF 13.4 ps before, 13.4 ps after

The sign-off run
================

::

    PASS  bench        16 of 16 items passed, 178 s
    PASS  equiv        6 of 6 items passed, 176 s
    PASS  slack        36 of 36 items passed, 227 s
    PASS  clocks       16 of 16 items passed, 540 s
    PASS  sdc          21 of 21 items passed, 540 s
    PASS  power        4 of 4 items passed, 640 s
            note: activity is counted from 25032 to 105437 ns of the run's 105437
    PASS  ir           2 of 2 items passed, 898 s
    PASS  gatesim      24 of 24 items passed, 1017 s
    PASS  drc          3 of 3 items passed, 1071 s
    PASS  mutants      2 of 2 items passed, 1146 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        9 of 9 items passed, 0 s
            note: workload_ns = 80405, with no bound
    ERROR faults       4 of 5 items passed, 1548 s
            error speed_recover_target_negative: the fault's build failed, which is no catch [...]:
            Error: eco.tcl, 143 5 port paths still below 10.0 ps without reconvergence credit
    figures: ... power_mw=132.05 period_ns=0.625 setup_slack_ns=0.013754 hold_slack_ns=0.013019 ... stdcell_energy_nj=3230.4 stdcell_power_mw=40.177
    SIGNOFF FAIL gec-1600 (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

The goals read: standard-cell energy 3,230.4 nJ over the coding window (at
most 3,467.8), setup +13.8 ps at SS in ``func`` and +6,746 ps in ``shift``,
hold +13.0 ps at FF in both modes, utilization 66.686% (at most 67), 160
cycles a symbol, ``workload_ns`` 80,405. Four faults were caught:
``speed_constraints_of_1.4`` by sdc, ``speed_tree_of_1.4`` by slack (-17.4 ps
at SS on the routed layout), and ``gates_held_open`` and
``gates_closed_early`` by the clock-gate bench. The build of
``speed_recover_target_negative`` stopped in the port path ECO, whose own
check refused the short port paths that the recovery had left, and a build
that stops is no catch. That fault is now judged on the recovered layout
with its spares, ahead of the ECO, where its slack falls below zero. The
faults check then ran alone on bf43949 (``--only faults``, 1,855 s beside
the release run) and caught all five; the recovery fault read -15.8 ps of
setup::

    PASS  faults       5 of 5 items passed, 1855 s
    figures: period_ns=0.625 setup_slack_ns=-0.015849 hold_slack_ns=0.012635

Release 1.4 against release 1.5
===============================

Release 1.4 is run 043 at 727 ps; release 1.5 is run 047 at 625 ps. Power
is at TT with the workload's activity over the coding window (from the
first node beat); the SRAM share is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (727 ps)
     - 1.5 (625 ps)
   * - setup at SS, func / shift
     - +20.3 / +6,663 ps
     - +13.8 / +6,746 ps
   * - setup at FF, func
     - +176.0 ps
     - +114.8 ps
   * - hold at SS / FF
     - +32.1 / +13.4 ps
     - +33.2 / +13.0 ps
   * - Vt mix, LVT / RVT / SLVT
     - 17.4 / 77.6 / 5.0%
     - 19.9 / 70.8 / 9.3%
   * - cells, synthesized / placed and routed
     - 53,160 / 63,427 (756 spares)
     - 52,359 / 63,502 (756 spares)
   * - utilization
     - 66.27%
     - 66.69%
   * - clk insertion at SS, min / mean / max (flow)
     - 233.4 / 252.9 / 336.3 ps
     - 234.0 / 244.2 / 259.9 ps
   * - clk skew at SS / FF (flow)
     - 102.9 / 40.5 ps
     - 25.9 / 21.7 ps
   * - mean clk arrival at SS, skew (sign-off)
     - 251.6 ps, 98.9 ps
     - 243.5 ps, 28.3 ps
   * - standard cells, coding window
     - 33.71 mW, 3,152.6 nJ
     - 40.18 mW, 3,230.4 nJ (goal 3,467.8)
   * - flops / clock tree / other cells
     - 17.82 / 5.75 / 10.14 mW
     - 21.03 / 7.03 / 12.11 mW
   * - SRAMs (estimate)
     - 85.22 mW
     - 91.88 mW
   * - total, energy of the coding window
     - 118.93 mW, 11,123 nJ
     - 132.05 mW, 10,617 nJ
   * - leakage, all cells at TT
     - 1.459 mW
     - 1.483 mW
   * - static drop, VDD / VSS
     - 0.98 / 1.47%
     - 1.46 / 1.83%
   * - scan chains
     - 14 of 843, one of 836, one of 460
     - 14 of 843, one of 836, one of 460
   * - ``workload_ns``, coding window
     - 93,527
     - 80,405
   * - mutants by the main bench (all / control)
     - 29 of 30 / 19 of 20
     - 29 of 30 / 19 of 20

Worst paths by class
====================

From ``make speed_classes``, the flow's timer on the final databases,
worst setup at SS and worst hold at FF of each class, in ps. 1.4 is timed
at 727 ps under its own constraints. The Vt recovery of each release aims
at its own setup target (25 ps in 1.4, 15 ps in 1.5), so most classes sit
near it.

.. list-table::
   :header-rows: 1

   * - Class
     - setup SS, 1.5
     - setup SS, 1.4
     - hold FF, 1.5
     - hold FF, 1.4
   * - code stream ready (``m_axis_code_tready`` to ``port_data_q[18]``)
     - +11.1
     - +27.0
     - +17.9
     - +29.0
   * - scan and reset ports (``scan_in[13]`` to a range coder SI)
     - +12.2
     - +32.0
     - +16.8
     - +20.9
   * - lane multiply
     - +14.1
     - +23.7
     - +33.1
     - +35.8
   * - context unit
     - +14.9
     - +25.0
     - +21.8
     - +22.2
   * - range coder
     - +14.9
     - +25.0
     - +35.1
     - +32.2
   * - lane accumulate
     - +15.0
     - +24.9
     - +32.7
     - +33.8
   * - probability unit
     - +15.1
     - +25.1
     - +20.8
     - +21.5
   * - activation broadcast
     - +15.2
     - +25.7
     - +29.5
     - +37.3
   * - hidden layer
     - +15.2
     - +24.2
     - +32.9
     - +27.3
   * - MAC scheduler
     - +15.2
     - +26.4
     - +21.5
     - +19.7
   * - SRAM write and address
     - +15.5
     - +25.1
     - +19.8
     - +24.1
   * - node queue
     - +15.7
     - +26.2
     - +20.4
     - +25.6
   * - clock-gate enables
     - +17.1
     - +26.1
     - +100.8
     - +101.1
   * - code stream out
     - +27.2
     - +51.1
     - +31.7
     - +38.6
   * - node stream in
     - +74.9
     - +210.3
     - +24.2
     - +19.1
   * - AXI4-Lite in / out
     - +218.4 / +229.3
     - +412.1 / +393.2
     - +15.7 / +44.4
     - +17.4 / +52.1
   * - weight SRAM read data to the lane weight registers
     - +295.6
     - +344.5
     - +155.8
     - +148.6
   * - scan inputs of registers (SI)
     - +220.5
     - +401.4
     - +13.4
     - +13.5

Sign-off reads the worst setup path at SS from ``scan_in[13]`` to
``u_coder.u_range_coder.low_carry_q[18]/SI`` (+13.8 ps): the head of chain 13
sits 156 um from its port on the north edge. The code-stream ready port reads
+11.1 ps in the flow and more in sign-off, whose mean clock arrival falls on
another register. The worst hold path at FF is a lane weight register into
its neighbour's scan input (+13.0 ps).

The 15 cells of release 1.3 that reach no endpoint
==================================================

The power breakdown of 1.3 leaves 15 cells of its netlist without a unit.
They were traced in the routed database and the netlist of 1.3 (final DEF
``bd76ff19...``). None is a spare, a tie, a dangling output or a clock
gate's test enable. Each is live logic of 1.2 whose only load became a used
spare when the metal fix of 1.3 put spares into service for FREEZE: a spare
AND2 now stands before the D input of each of the seven count registers, and
a spare AO32 between the read-data select of bit 1 and the next-state gate
of ``u_regs.rdata_q[1]``. Ten cells (seven NOR2 of the count events with the
core reset, and three repair buffers) drive the AND2s, and five (two
inverters, one AO32 and two AO221 of the read-data select) drive the AO32.

The breakdown gives every cell named ``spare_`` the unit "spare cells" by
its name before it walks back from the endpoints, and the walk passes only
through cells that have no unit yet, so it stops at a used spare. On the
netlist of 1.2 the same walk gives the 15 cells to core control (10) and the
AXI4-Lite registers (5). They draw 28.9 nW over the coding window. Release
1.4 synthesizes the FREEZE logic and ties every spare input again, so no
spare drives anything and no cell is left without a unit. The breakdown
script was left as it is, so the page of 1.3 still lists them as
unattributed.

Not run
=======

The power breakdown by unit and gate was not made for 1.5. The latest clk
sink (259.9 ps at SS) misses the 253 ps of 1.3, as run 046 explains.
