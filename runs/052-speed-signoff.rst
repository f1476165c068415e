===================================================================
Run 052: sign-off of the second 1.6 layout, short of the setup goal
===================================================================

Run 052 is a whole sign-off run of ``gec-1600`` with ``--record`` on the
layout of 00b7496 (final DEF SHA-256 e652b83a...), the first built with the
constraints read after the wires. Hold now passed at FF (+11.8 ps, from
``m_axis_code_tready`` to ``packet_pulse_q``), and the timing checks passed,
but the setup goal would not: the worst functional path at SS read +9.3 ps::

    Startpoint: scan_in[12] (input port clocked by clk)
    Endpoint: u_coder.u_range_coder.low_sum_q[14]$_DFFE_PP_
         5.9423    0.0504    0.0433    0.6695 ^ input4691/Y (BUFx2_ASAP7_75t_R)
        14.6439    0.1195    0.0841    0.7536 ^ load_slew4877/Y (BUFx2_ASAP7_75t_R)
                                        0.0093   slack (MET)

The flow read the same path at +19.5 ps with the same reference register.
The difference is in the wires: the sign-off extraction gives the net that
``load_slew4877`` drives 14.11 fF where the flow's gives 13.03 fF (and
5.44 against 5.23 fF on the net before it), and a BUFx2 in RVT turns that
into about 10 ps at SS. The run was stopped after its timing checks, since
the goal could only fail, and wrote no record.

Fix (662ea90): the port path ECO aims every port path at 20 ps without
reconvergence credit, the goal and 10 ps for this difference, and stops only
on a path under 12 ps; it mends hold first and may not take any pin under
12 ps of hold with a move to SLVT. It moved 149 cells to SLVT, and left
``m_axis_code_tready`` (12.5 ps) and ``scan_out[8]`` (16.6 ps) under the aim.
Run 053 signed the result off.

Not checked: why the two extractions differ on the same database with the
same rules file. The sign-off command sets the via resistances and extracts
the database that it reads from the DEF; the flow extracts its own database
in memory.
