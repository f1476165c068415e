======================
gec verification notes
======================

The block is verified at its ports by one self-checking testbench
(``tb/gec_tb.sv``), written from *gec interface* and *gec specification*
without reading the RTL. It compares every code byte, TKEEP and TLAST with the
reference model's expected output in ``tests/cases``, and the status and
counters with the model's totals. The sign-off command runs its twelve runs on
the RTL, on the synthesized and on the routed netlist from random start
states, and draws mutants from the RTL. The project's own checks cover what
the sign-off command does not: the scan shift through every chain, the
four-state reset, the database and scan targets, and equivalence with the
synthesis tool's own prover.

Bench runs
==========

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=workload``
     - 31 subtrees back to back, TREADY high; prints the throughput figure
   * - ``test=backpressure``
     - random TREADY with long stalls, then a TREADY that toggles every cycle
   * - ``test=axil_random``
     - random AW and W order and gaps, random BREADY and RREADY, every register
   * - ``test=latency``
     - a one-byte and a twelve-level subtree from idle, TLAST within the bound
   * - ``test=core_reset``
     - core resets in mid-traffic and across the table-commit handshake
   * - ``test=axil_reset``
     - AXI resets in mid-subtree, between subtrees and across the handshake
   * - ``test=both_resets``
     - both resets together
   * - ``test=errors``
     - OVERFLOW, EARLY_LAST and EXCESS, their clear, and which reset clears them
   * - ``test=busy_writes``
     - table writes refused while running, SHIFTS taken only at the next start
   * - ``test=allsyms``
     - every symbol value 0 to 255
   * - ``test=node_stream``
     - random TKEEP with null bytes and null TLAST beats, TVALID gaps
   * - ``test=corner_cases``
     - saturated logits, large biases, all shifts at 31, a long carry run, and
       the early-TLAST and excess cases alone

Known weaknesses
================

* Three mutants survive (run 008). Two hold a clock gate's enable at 1,
  which changes only power. One inverts the decrement of the symbol queue's
  occupancy count, whose full state the schedule never reaches, because the
  probability unit pops a symbol when its first logit arrives. A fourth,
  which dropped the input and node-queue idle terms from the stop condition,
  survived runs 005 and 007 and is now caught by ``test=latency``, which clears ENABLE
  at 33 offsets around the acceptance of a subtree's only beat and checks on
  every STATUS read that RUNNING = 0 implies IDLE = 1.
* The testbench sees only the ports. That every logit reaches the probability
  unit once per symbol is shown by bit-exact codes over all symbol values, not
  by a count inside the block.
* A byte at index 2048 or more of its level (zero context) is checked by the
  model's self-test only. A case for it needs a level of more than 2048
  bytes, about 330,000 cycles, beyond the bench's time budget. OVERFLOW
  itself is checked by ``test=errors``.
* Only L = 64 is checked by the committed testbench. L = 32 and 16 were
  simulated at the MAC array alone, outside the repository.
* The scan check shifts patterns through the chains. It does not check
  capture, and no fault coverage has been measured.
* Equivalence is proved with ``scan_en`` at 0. Glitches on clocks and resets
  and the crossings between the two clocks are not part of that proof.
* The SRAMs have a typical timing view only and an estimated power, so their
  timing and the drop analysis are estimates.
