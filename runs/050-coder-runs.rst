====================================================================
Run 050: the range coder's count and runs, and the SRAM check derate
====================================================================

Run 050 covers the mend of three faults of release 1.5 and the layout runs
that closed the block again with it, on the working trees of a87314d to
225163c. The RTL changes are in ``rtl/gec_range_coder.v`` and
``rtl/gec_code_output.v``, the constraints in ``constraints/``, and the
layout changes in ``flow/route.tcl``, ``flow/cts.tcl``,
``flow/global_route.tcl`` and ``flow/speed/eco.tcl``.

The faults
==========

* The pending count was 16 bits. A 65,535-byte subtree steered to the carry
  boundary (every frequency 2, total 512) takes it to 65,536 at the first
  flush shift, where it wrapped, and the cache byte with its 65,535 pending
  bytes was lost. The model asserted the same 16-bit limit.
* A released run left the coder one byte a cycle, and no shift could start
  until it was out, so 31 subtrees that each end in a run of about 300 bytes
  ran at 160.216 cycles a symbol, and a 2,001-byte subtree closed after
  322,265 cycles.
* The constraints derated the SRAM delays but not their setup and hold
  times, so every SRAM input was timed against 50 ps, not 55.

The bench of long runs (``tests/gec_runs_tb.sv``) and ``make sram_check``
were run on 1.5 first and failed as expected::

    runs_throughput  FIGURE cycles_per_symbol 160.216   BENCH FAIL (limit 160.035)
    runs_latency     FIGURE latency 322265              BENCH FAIL (limit 321011)
    runs_wrap        BENCH FAIL packet 0: byte 1 is f8, expected 00
    check_sram: 0 checks of 44 pins at 1.10 times the library time, 87 failures

The count is now 18 bits (at most 196,610 in a subtree), and a shift that
emits hands the whole run to the packer, which writes up to eight bytes a
cycle and queues up to eight short runs. On the new RTL::

    runs_throughput  FIGURE cycles_per_symbol 160.000   BENCH PASS
    runs_long        FIGURE cycles_per_symbol 160.000   BENCH PASS
    runs_latency     FIGURE latency 320510              BENCH PASS
    runs_wrap        FIGURE latency 10493892            BENCH PASS
    runs_mixed       FIGURE cycles_per_symbol 160.101   BENCH FAIL (limit 160.005)

``runs_mixed`` follows the 65,536-byte run at once with eight subtrees of
random bytes. The packer takes 8,192 cycles to write the run and queues only
eight short runs behind it, so the coder waits and the array stops once. It
stands in ``signoff/pending``. The locked bench passed its twelve runs on
the new RTL, and the constraints with ``-cell_check`` derates pass
``make sram_check`` (88 checks in the functional mode, 76 in shift).

Layouts
=======

The first layout of the new RTL and constraints came out short of setup at
SS, and the port path ECO stopped::

    route: setup_wns_ss_ps -0.7, hold_wns_ff_ps 12.8
    Port paths left below the target
        -0.7 ps  m_axis_code_tready

Hold repair had put two buffers on the ``m_axis_code_tready`` input net, in
front of all its loads, and the count registers of the code stream
(``bytes_pulse_q``) then had no setup left. The ECO could not move
``bytes_pulse_q[0]`` to SLVT, which would have given it +13.2 ps, because the
faster register cut the hold of its scan neighbour from 14.2 ps to below the
margin. The class that the SRAM derate touches read +6.5 ps
(``staging_q[73]`` to the grandparent SRAM's ``wd_in[73]``, with two hold
buffers for the 55 ps hold).

Every hold repair now keeps its stage's setup margin. That layout routed at
+9.1 ps setup and +7.9 ps hold at FF, with the code-stream registers as the
only short hold ends. ``repair_timing -hold -hold_margin 12 -setup_margin
12`` on it changed nothing: ``packet_pulse_q`` had +37.4 ps of setup, but
the repair buffers a net after its driver, where the other loads of the port
had no setup to give. The ECO then took hold from 7.9 to 6.0 ps by moving
``packet_pulse_q`` itself to SLVT, since it checked hold only at the outputs
of a moved cell.

So, after the routed repair, each end still under the hold margin gets a
buffer in front of it alone (a ``BUFx2`` in SLVT gave ``packet_pulse_q``
+15.2 ps hold and +21.1 ps setup), and the ECO checks hold at every pin of a
moved cell, repeats its rounds while cells move, and lifts an end left under
the margin by a slower Vt where setup keeps 11 ps. ``bytes_pulse_q[1]``,
with +14.6 ps setup and +9.6 ps hold, could take no buffer; its inverter
moved from SLVT to LVT (hold 10.1 ps, setup of ``bytes_pulse_q[0]`` 11.2 ps).

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed setup SS / hold FF (ps)
     - After the ECO (ps)
     - Note
   * - 1.5 (run 047)
     - +11.1 / +13.4
     - +13.8 / +13.0 (sign-off)
     - SRAM checks at 50 ps
   * - new RTL and constraints
     - -0.7 / +12.8
     - stopped, one port path at -0.7
     - hold buffers in front of every ready load
   * - hold repair keeps the setup margin
     - +9.1 / +7.9
     - +12.9 / +6.0, stopped
     - a register moved to SLVT lost hold at its own input
   * - with padding and the hold ECO
     - +9.1 / +9.6
     - +11.2 / +10.1
     - 2 ends padded, 72 cells to SLVT, 1 to LVT

These figures are the flow's, with both corners in one session and the
constraints read before the wires. Run 051 signed off the last of these
layouts (final DEF SHA-256 6cc8d855...) and read its hold at +5.1 ps, because
the sign-off timing counts the port budgets from a reference register chosen
on the extracted tree (``runs/051-speed-signoff.rst``). The flow now reads
the constraints after the wires from the routed stage on, pads ends up to
12 ps, and moves an end's register to a faster Vt where no buffer fits. That
layout, timed one corner at a time in the sign-off order:

.. list-table::
   :header-rows: 1

   * - Layout
     - Routed, flow (ps)
     - Final, SS alone / FF alone (ps)
     - Note
   * - run 051's layout (6cc8d855...)
     - +9.1 / +9.6
     - +18.1 / +5.9 (sign-off: +14.6 / +5.1)
     - the ports timed from the wrong reference
   * - constraints after the wires, pads to 12 ps (e652b83a...)
     - +11.7 / +12.0
     - +14.2 / +12.7
     - 11 ends padded, the registers of count bytes 0 and 1 moved to LVT

Run 052 then read that layout's setup at +9.3 ps on a scan input, where the
sign-off extraction loads the long port nets about 8% more than the flow's
(``runs/052-speed-signoff.rst``), and the ECO now aims every port path at
20 ps. The final block (layout of 1de02d7, run 053) has 52,870 synthesized
cells (1.5: 52,359) and 64,348 placed and routed, with the 756 spares (1.5:
63,502), at 66.9% utilization and 8.5% SLVT. The SRAM write and address
class reads +15.3 ps setup at SS and +19.5 ps hold at FF against 55 ps
checks (``make speed_classes``), where 1.5 read +15.5 and +19.8 ps against
50 ps. Its final DEF has the SHA-256 b16eda43... and its abstract equals
``views/gec.lef``.

Not checked here
================

Whether other registers of ports would close with more margin at a faster
Vt from the start; the flow moves a register only where a hold pad does not
fit.
