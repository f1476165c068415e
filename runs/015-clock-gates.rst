===========================================
Run 015: clock-gate and queue benches, RTL
===========================================

Three mutants had survived every whole run (011 included): two hold the
enable of lane group 2's clock gate at 1 (its test enable, and the reset term
that opens it during a core reset), and one inverts the decrement of the
symbol queue's occupancy count. Clock gating is a requirement, and the main
testbench sees only the ports, which a gate held open does not change.

*gec specification* (Clock gating) now states, gate by gate, on which clk
edges each gated clock runs and when it is stopped. The clock-gate bench
``tests/gec_gate_tb.sv`` binds a probe into every ICG cell and into the
weight and bias SRAMs, finds each by its instance name, and checks each gated
clock edge by edge against those windows through idle gaps, subtrees of one,
three and nine bytes, bias writes, a held code stream and a core reset. The
queue bench ``tests/gec_queue_tb.sv`` sends a one-byte subtree after idle gaps
of 0 to 23 cycles and requires the same code beats at the same cycles after
each. Both are [[extra_bench]] entries of ``signoff/gec.toml``.

``signoff run signoff/gec.toml --only design,bench,coverage,mutants`` on the
working tree after 2e7f8b6:

.. code-block:: text

   gates: 3596 edges checked, 0 errors
   queue: 24 gaps checked
   PASS  mutants      2 of 2 items passed
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   mutants: 100 % (at least 85), 30 of 30 caught (2 others proved equivalent)
            100 % (at least 70), 20 of 20 caught

   6,all,caught,gec_queue_tb.default,"rtl/gec_context.v:58: 'sym_taken & !node_take' inverted ..."
   9,all,caught,gec_gate_tb.default,rtl/gec_clock_gate.v:10: ... stuck at 1 at pin SE of u_mac.g_group[2].u_gate.u_icg
   109,control,caught,gec_gate_tb.default,"rtl/gec_mac_array.v:243: '~core_rst_n' stuck at 1 ..."

Each bench fails on the mutants that it catches, which is the bad input it
was written for. A release run counts only the main testbench, where the
figures stay at 93.3% and 95.0%, above the bars.

The queue bench catches the count mutant through its effect on latency
(275 edges instead of 274 after an idle gap of 6), not by filling the queue.
The full state cannot be reached: ``make queue_proof`` proves by k-induction
(SymbiYosys with Yices, depth 48, ``tests/proof``) that at most two symbols
have left the context FIFO and not yet the symbol queue, so a full symbol
queue implies a full context FIFO and the queue's own space check never
decides. The assumptions are listed in *gec verification notes*.

.. code-block:: text

   SBY [claim] summary: successful proof by k-induction.
   SBY [claim] DONE (PASS, rc=0)
   SBY [false_claim] summary: failed assertion gec_queue_space._witness_.check_4270 at gec_queue_space.sv:195.13-195.50
   SBY [false_claim] DONE (FAIL, rc=2)

The false claim (at most one such symbol) fails at step 45, and the claim
fails at step 4 on a copy of the RTL with the mutant in it. Each task takes
about 4 s. An earlier attempt with PDR and no helper invariants gave no
answer within 6 minutes.
