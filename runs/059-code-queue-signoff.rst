==========================================
Run 059: whole sign-off run of release 1.7
==========================================

Run 059 is the whole sign-off run of ``gec-1600`` with ``--record`` on the
layout of 3eabcc7 (layout D of run 057: the RTL of ca1fd0b with the
clock-gate enable ECO). Its verdict::

    SIGNOFF OPEN gec-1600 (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record
    PASS  faults       10 of 10 items passed, 2255 s
    OPEN  goals        8 of 9 items passed
            fail utilisation_pct: 67.089 (at most 67) [open: ...]

Every check passed. The one open item is the speed grade's utilization goal,
listed in ``signoff/pending`` after three layouts (run 057).

Run 058, on layout B before the enable ECO, had been stopped after its
checks: its setup goal failed at +9.84 ps, on the enable of the node queue's
clock gate::

    Startpoint: u_context.sym_used_q[2]$_DFFE_PP_
    Endpoint: u_nodeq.u_node_gate.u_icg (rising clock gating-check end-point clocked by clk)
         8.8509    0.1322    0.0659    0.6830 ^ _096181_/Y (NAND2x1_ASAP7_75t_L)
                             -0.0591    0.6976   library setup time
                                        0.0098   slack (MET)

The flow read that path at +19.0 ps: the two long nets of the enable came out
about 10% heavier in the sign-off extraction, and the gate's setup grew with
the enable's slew (132 ps). With the enable paths moved to SLVT by the ECO,
the worst setup at SS is a read of the code queue into the head register::

    slack setup/func/SS   0.013154 ns, u_mac.u_weight3.u_macro/rd_out[73] to u_output.head_data_q[58]$_DFF_P_/D
    slack hold/func/FF    0.011211 ns, m_axis_code_tready to u_output.bytes_pulse_q[1]$_SDFF_PP0_/D

Run 058 also showed that the coverage and mutant runs of the clock-gate
benches did not compile under the sign-off check's build options (a fork
around the long run's hold); they compiled and passed in run 059.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run 053)
     - Release 1.7 (run 059)
   * - setup at SS, functional (scan shift)
     - +14.6 ps (+6,722 ps)
     - +13.2 ps (+6,731 ps)
   * - hold at SS, FF
     - +23.3 ps, +11.2 ps
     - +29.3 ps, +11.2 ps
   * - standard-cell power and energy, coding phase
     - 40.96 mW, 3,293.1 nJ
     - 41.27 mW, 3,318.3 nJ (goal 3,467.8)
   * - block power at TT
     - 132.84 mW
     - 133.38 mW
   * - static drop VDD, VSS
     - 1.44%, 1.84%
     - 1.25%, 1.62%
   * - utilization
     - 66.95%
     - 67.09% (goal 67%, open)
   * - synthesized, placed and routed cells
     - 52,859, 64,348
     - 53,624, 64,807
   * - coverage by the main bench, lines and branches
     - 99.8%, 99.9%
     - 97.1%, 97.3%
   * - mutants by the main bench, all and control
     - 96.7%, 100%
     - 96.7%, 90.0%
   * - faults
     - 8 of 8
     - 10 of 10

The main bench covers less of the RTL, because the code queue's SRAM path
is used only behind a bulk entry, which the locked workload never makes. One
control mutant survived every bench, the main one and the project's::

    survivor 90 (control): gec_code_output.v:234: '~head_valid_q' stuck at 1, in the logic of u_output.bulk_direct

The packer can offer a second bulk entry only after a full beat, which finds
the head register busy and is written into the SRAMs, so ``queue_clear`` is
false whenever ``head_valid_q`` is set at a bulk offer, and the term never
decides. This was reasoned from the RTL, not proved; it stands in the
verification notes' weaknesses.

Run 060 ran ``make signoff`` from an empty build folder on a clean clone of
08ad32e (4,449 s): SIGNOFF OPEN with the same open goal, faults 10 of 10,
record 17 of 17, the short checks, view checks and the three benches passing
with the routed utilization open, and the final DEF equal to this run's
(a483e74a...). The clone was left unchanged.
