==============================================
Run 043: the whole sign-off run of release 1.4
==============================================

Run 043 is the whole sign-off run of ``gec-power`` (``signoff run
signoff/gec_power.toml --record``) on the layout built from the working tree
of 1466007, with ``make power_whole`` and ``make power_breakdown_1.4`` after
it. It took 1,219 s. Every check and goal passed. The electrical check failed
only on the row of ``signoff/pending`` that no longer matched anything, and
the row was then removed (3728d42).

The slew pins of CI run 041
===========================

CI run 041 failed the electrical check on two pins at SS, ``rebuffer1164/Y``
at 348.6 ps and ``hold5763/Y`` at 323.1 ps against the 320 ps limit. The
layout that CI built from an empty folder was the same, byte for byte, as the
working build of 9306231 (final DEF ``a5e67f38...`` in both, and in CI run
042). Run 039 had checked an earlier working layout (final DEF
``02a71093...``), which is why it did not show them.

The flow's own timer read the two pins at 339.0 and 329.6 ps on the
recovered database. Both cells were SLVT buffers in the routed design
(``BUFx3_ASAP7_75t_SL``, ``BUFx2_ASAP7_75t_SL``) and RVT after Vt recovery,
which judged each swap by setup and hold only. A weaker driver gives its net
a slower edge, so the recovery now also reads the slew of every output on the
nets around a swapped cell and keeps the swap only if the worst stays at most
300 ps, or no higher than before where it was already above. The stage also
fails if it ends with more pins over the limit than it started with. The
guard of 20 ps covers the flow's timer against sign-off's, which read 9.6 ps
higher on one pin and 6.5 ps lower on the other.

From ``build/gec_power/reports/recover.rpt``::

    Targets: setup 25.0 ps at every scene, hold 12.0 ps, slew 300 ps (limit 320)
    Pins over the slew limit: 0 before, 0 after
    func setup SS                      23.7       23.7         23.7
    func hold FF                       12.7       13.5         13.5
      kept for slew                       6
    reduction                                    40.2%

Sign-off then read the worst slew at SS as 288.7 ps
(``u_context.octdepth_row_q[40]/SE``).

The sign-off run
================

::

    PASS  bench        16 of 16 items passed, 163 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  equiv        6 of 6 items passed, 145 s
    PASS  rtl          7 of 7 items passed, 440 s
    PASS  slack        36 of 36 items passed, 276 s
    PASS  power        4 of 4 items passed, 648 s
            note: activity is counted from 29117 to 122644 ns of the run's 122644
    PASS  ir           2 of 2 items passed, 824 s
    PASS  gatesim      24 of 24 items passed, 919 s
    PASS  drc          3 of 3 items passed, 922 s
    PASS  mutants      2 of 2 items passed, 979 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 95.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        9 of 9 items passed, 0 s
            note: workload_ns = 93527, with no bound
    PASS  faults       3 of 3 items passed, 236 s
    FAIL  electrical   13 of 14 items passed, 271 s
            fail pending/slew/*: nothing fails under the pending row gec-power:electrical:slew/*: remove the row
    figures: ... power_mw=118.93 setup_slack_ns=0.020279 hold_slack_ns=0.013393 ... stdcell_power_mw=33.707

The goals read: standard-cell power 33.707 mW (at most 37.98), setup
+20.3 ps at SS in ``func`` and +6,663 ps in ``shift``, hold +13.4 ps at FF in
both modes, utilization 66.275% (at most 66.5), 160 cycles a symbol. The
faults were caught as run 040 expected: ``power_symbol_gate_short`` and
``power_logit_hold_late`` by ``test=workload`` (first code byte wrong at
cycle 41,459), ``power_row_gate_scan_tied`` by the scan check ("chains
failed").

Release 1.3 against release 1.4
===============================

Release 1.3 is run 035 (whole run) and run 037 (coding window); release 1.4
is run 043 and ``make power_whole`` (whole run). Power is at TT with the
workload's activity; the SRAM share is an estimate.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - standard cells, coding window (mW)
     - 44.69
     - 33.71 (-24.6%)
   * - standard cells, whole run (mW)
     - 37.44
     - 26.58 (-29.0%)
   * - flops, coding (mW)
     - 25.29
     - 17.82
   * - clock tree, coding (mW)
     - 9.04
     - 5.75
   * - other cells, coding (mW)
     - 10.37
     - 10.14
   * - context unit, coding (mW)
     - 5.45
     - 0.19
   * - hidden layer, coding (mW)
     - 0.92
     - 0.11
   * - MAC lanes, coding (mW)
     - 23.47
     - 22.90
   * - SRAMs, coding (mW)
     - 85.22
     - 85.22
   * - total, coding / whole run (mW)
     - 129.91 / 121.76
     - 118.93 / 110.90
   * - energy of the workload, coding / whole run (nJ)
     - 12,150 / 14,933
     - 11,123 / 13,601
   * - leakage, all cells at TT (mW)
     - 1.486
     - 1.459
   * - leakage of the standard cells at TT, flow's sum (uW)
     - 
     - 109.4 before recovery, 65.4 after
   * - Vt mix, LVT / RVT / SLVT
     - 23.3 / 65.6 / 11.1%
     - 17.4 / 77.6 / 5.0%
   * - flops behind clock gates
     - 7,522 of 13,181 (7 gates)
     - 12,053 of 13,182 (39 gates)
   * - setup at SS, func
     - +23.7 ps
     - +20.3 ps
   * - setup at FF, func
     - +180.5 ps
     - +176.0 ps
   * - hold at SS / FF
     - +30.8 / +12.0 ps
     - +32.1 / +13.4 ps
   * - static drop, VDD / VSS
     - 1.33 / 1.31%
     - 0.98 / 1.47%
   * - utilization
     - 66.20%
     - 66.27% (66.09% without spares)
   * - cells, synthesized / placed and routed
     - 53,969 / 60,553
     - 53,160 / 63,427 (756 spares)
   * - scan chains
     - 15 of 830 to 865 flops, one of 460
     - 14 of 843, one of 836, one of 460
   * - clk insertion delay in the Liberty, SS / FF
     - 181 to 253 / 116 to 175 ps
     - 200 to 317 / 127 to 190 ps
   * - ``workload_ns``, coding window
     - 93,527
     - 93,527

The clock gates add a level to most clk branches, and the tree builder
balanced the rest to them, so the latest clk sink is 73 ps later at SS than
in 1.3. *gec integration notes* give what this moves in the Liberty models:
clk-to-output of the code stream up to 115 ps later at SS, and up to 67 ps
more hold at the node stream's inputs.

The breakdowns by unit, clock branch and gate are *gec power breakdown of
release 1.3* and *gec power breakdown of release 1.4*. The clock tree of 1.4
has 540 cells against 356 in 1.3, since every gated bank gets its own
leaves, but draws 3.3 mW less. VSS drop rises to 1.47%, at the probability
unit's bias SRAM, and VDD drop falls to 0.98%.

Worst paths
===========

At SS the worst setup path of ``func`` runs from ``u_ctrl.tbl_we_q[6]`` to
the address of ``u_mac.u_weight2.u_macro`` (+20.3 ps), a table-write path
into an SRAM whose timing view is typical only, so the figure is an estimate.
In 1.3 the worst was ``m_axis_code_tready`` to ``u_output.port_data_q[53]``
(+23.7 ps). At FF the worst hold path is a lane's product register into
its neighbour's scan input, ``u_mac.g_lane[27].u_lane.product_q[15]`` to
``product_q[14]/SI`` (+13.4 ps).

The clock-gate enable paths, read in the flow's timer on the recovered
database (setup at SS, hold at FF), worst first:

.. list-table::
   :header-rows: 1

   * - Gate
     - Setup (ps)
     - From
     - Hold (ps)
   * - ``u_mac.g_chain[0].u_gate`` (1.0)
     - +26.1
     - ``u_core_reset.second_q``
     - +134.4
   * - ``u_mac.u_context_gate``
     - +26.1
     - ``u_mac.u_sched.issue_pass_q[1]``
     - +181.7
   * - ``u_mac.g_group[1].u_gate`` (1.0)
     - +26.5
     - ``u_core_reset.second_q``
     - +133.2
   * - ``u_input.u_beat_gate``
     - +29.5
     - ``u_nodeq.state_q[0]``
     - +174.8
   * - ``u_context.u_requant_gate``
     - +32.2
     - ``u_core_reset.second_q``
     - +195.5
   * - ``u_context.u_index_gate``
     - +45.5
     - ``u_context.sym_used_q[0]``
     - +180.9

The other 33 gates have at least 63 ps of setup and 101 ps of hold.

What failed on the way
======================

- The first version of the slew check in the recovery called its procedure
  before defining it and stopped at once; it was moved below the procedure.
- The electrical check failed on the stale pending row, as the sign-off
  command requires of a row that matches nothing.
- Setup at SS is +20.3 ps against the goal of +20. The flow read +23.7 ps,
  so its guard of 5 ps over the goal was nearly used up. The SRAM address
  path that binds rests on a typical-only view.

Not run here
============

The release run, ``make signoff`` over the five releases from an empty build
folder, and the view checks of 1.1 to 1.3 with the changed SDC check.
