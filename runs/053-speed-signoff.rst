==============================================
Run 053: the whole sign-off run of release 1.6
==============================================

Run 053 is the whole sign-off run of ``gec-1600`` (``signoff run
signoff/gec_1600.toml --record``) on the layout of 1de02d7 (final DEF
SHA-256 b16eda43...), with ``make speed_checks``, ``make speed_views_check``,
``make speed_gates``, ``make runs_bench`` and ``make speed_classes`` beside
it. Every check and goal passed but the faults check, 8 of 9,
and the run wrote its 15 figures to ``runs/signoff.csv``.

The sign-off run
================

::

    PASS  bench        16 of 16 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  goals        9 of 9 items passed
    FAIL  faults       8 of 9 items passed, 2520 s
            fail speed_tree_of_1.4: no item of slack went from pass to fail

The fault ``speed_tree_of_1.4`` builds the layout with the clock buffers of
1.4 (BUFx4f and up) and judges it as routed. With the flow of 1.6 that
layout routes at +11.65 ps of setup at SS in the sign-off timing, with
34.5 ps of skew against 27.7 ps, so it is no longer a fault, and it was
dropped (648f717). The other eight failed as they must: the coder faults in
``runs_bench`` (``runs_wrap``, ``runs_latency``, ``runs_long``), the SRAM
check, both gate faults in the clock-gate bench, the constraints of 1.4 in
the sdc check and the negative recovery target in the slack check.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (run 047)
     - Release 1.6 (run 053)
   * - setup at SS, functional (scan shift)
     - +13.8 ps (+6,746 ps)
     - +14.6 ps (+6,722 ps)
   * - hold at SS, FF
     - +33.2 ps, +13.0 ps
     - +23.3 ps, +11.2 ps
   * - SRAM write and address class at SS / FF (flow timer, one corner)
     - +15.5 / +19.8 ps against 50 ps checks
     - +15.3 / +19.5 ps against 55 ps checks
   * - utilization, cells placed and routed
     - 66.69%, 63,502
     - 66.9%, 64,348
   * - LVT, RVT, SLVT
     - 19.9, 70.8, 9.3%
     - 20.0, 71.5, 8.5%
   * - clk insertion at SS (flow)
     - 234 to 260 ps
     - 229 to 257 ps
   * - static drop VDD, VSS
     - 1.46%, 1.83%
     - 1.44%, 1.84%
   * - standard cells over the coding phase at TT
     - 40.18 mW, 3,230.4 nJ
     - 40.96 mW, 3,293.1 nJ (goal 3,467.8 nJ)
   * - block over the coding phase
     - 132.05 mW
     - 132.84 mW
   * - scan chains
     - 14 x 843, 836, 460
     - 14 x 850, 847, 460

The worst functional setup path at SS runs inside the context unit
(``octdepth_row_q[144]`` to ``g_element[18].pair_second_q[7]``), the worst
hold path at FF from ``m_axis_code_tready`` to ``packet_pulse_q``, one of the
ends padded after routing.

Beside it
=========

``make speed_checks`` (database, supply, scan through 16 chains, reset from
X, equivalence, SRAM check with 88 and 76 checks, queue proof, spares),
``make speed_gates`` and ``make runs_bench`` (``runs_mixed`` open) passed.
``make speed_views_check`` passed but for ``sdc_func_ss``: the hand-off
constraints read the worst hold at SS 2.2 ps higher than the project
constraints in OpenSTA (25.0 against 22.8 ps), since they give the port
delays from the place-and-route timer's mean clock arrival (258.1 ps, late,
at SS) and OpenSTA's mean is about 2.2 ps later. That check is listed in
``signoff/pending``, and the LEF equals ``views/gec.lef``.
