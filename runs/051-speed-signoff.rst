=================================================================
Run 051: sign-off of the first 1.6 layout, short of the hold goal
=================================================================

Run 051 is a whole sign-off run of ``gec-1600`` (``signoff run
signoff/gec_1600.toml --record``) on the layout of 225163c (final DEF
SHA-256 6cc8d855...), with ``make speed_checks``, ``make speed_views_check``,
``make speed_gates`` and ``make runs_bench`` beside it. Every check passed,
the four new faults were caught, and one goal failed::

    PASS  bench        16 of 16 items passed, 179 s
    PASS  slack        36 of 36 items passed, 196 s
    PASS  mutants      2 of 2 items passed, 925 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
    PASS  ir           2 of 2 items passed, 983 s
    FAIL  goals        7 of 9 items passed, 0 s
            fail hold_slack_func_FF_ns: 0.005148 (at least 0.01)
            fail hold_slack_shift_FF_ns: 0.005148 (at least 0.01)

The run was stopped in its faults check, after the faults of the coder, the
clock gates and the SRAM check had failed as they must (``runs_bench:
failed: runs_wrap``, ``runs_latency``, ``runs_long``; ``sram_check: func
failed``) and while the slack runs of the layout faults went on, since the
layout had to be made again. So it wrote no record.

Cause
=====

The hold miss is ``m_axis_code_tready`` to ``u_output.bytes_pulse_q[1]``, a
register of the code stream's byte count, at +5.1 ps at FF. The flow read it
at +10.1 ps. The sign-off timing reads the wires before the constraints, so
``at_mean_arrival`` picks its reference register from the extracted tree; at
FF it chose a lane register at 136.8 ps. The flow read the constraints first
and chose a node-list SRAM, at 143.4 ps once the wires were read::

    sign-off  0.1368 ^ u_mac.g_lane[37].u_lane.accumulator_q[6]$_DFF_P_/CLK
    flow      143.3793 ^ u_nodeq.u_list0.u_macro/clk (fakeram7_2048x39)

Read in the sign-off order, the flow gives +5.9 ps on that path, and with
both corners in one session +6.4 ps. The port paths of every decision after
routing (repair, padding, recovery, ECO) had been judged 6 to 7 ps off at
FF.

Fix
===

The routed stage reads the constraints again after each extraction, and the
later stages after the wires (commit 6919be8). Ends under 12 ps of hold are
padded, the margin and 2 ps, and where no buffer fits, the end's register
moves to a faster Vt first. The next layout and its sign-off are run 052.

Not checked
===========

The clock-tree and global-route stages still read the constraints before
their parasitics are estimated, so their repairs judge the ports from a
reference chosen on the unestimated tree; the routed stage reads them again
before its repair.
