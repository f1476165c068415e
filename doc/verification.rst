======================
gec verification notes
======================

The block is verified at its ports by one self-checking testbench
(``tb/gec_tb.sv``), written from *gec interface* and *gec specification*
without reading the RTL. It compares every code byte, TKEEP and TLAST with the
reference model's expected output in ``tests/cases``, and the status and
counters with the model's totals. The sign-off command runs its twelve runs on
the RTL, on the synthesized and on the routed netlist from random start
states, and draws mutants from the RTL. Two benches of the project's own run
on the RTL beside it and count for coverage and mutants: the clock-gate bench
(``tests/gec_gate_tb.sv``) follows every gated clock inside the block edge by
edge, and the queue bench (``tests/gec_queue_tb.sv``) checks that a one-byte
subtree after an idle gap of 0 to 23 cycles always closes with the same code
beats at the same cycles. The project's own checks cover what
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
     - random TREADY with long stalls, a TREADY that toggles every cycle,
       then four stalls of 8,000 to 20,000 cycles while the node stream
       offers beats; prints how long node TREADY stayed low in each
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
     - saturated logits, large biases, all shifts at 31, a long carry run,
       the early-TLAST and excess cases alone, and a level of 2,056 bytes
       whose last eight have no node entry

Long stalls
-----------

In the last phase of ``test=backpressure`` the testbench holds
``m_axis_code_tready`` low for 8,000, 12,000, 8,000 and 20,000 cycles, with
40, 2,500 and 300 cycles of TREADY high between the stalls. The node stream
offers beats throughout. A stall counts as reaching the input only when node
TREADY has been low for at least 12 symbol times (1,920 cycles) when the stall
ends, with a beat offered, because in a sustained run node TREADY is already
low for about four symbol times between full beats. The run fails otherwise, and it
fails if node TREADY stays low for 20,000 cycles after the release. For each
stall the log gives the cycle of the stall at which node TREADY fell for the
last time and how long it stayed low in all. With seed 2 on the RTL:

.. list-table::
   :header-rows: 1

   * - Stall
     - Code TREADY low (cycles)
     - Node TREADY fell at cycle
     - Node TREADY low after the release (cycles)
     - Node TREADY low in all (cycles)
   * - 1
     - 8,000
     - 3,517
     - 492
     - 4,975
   * - 2
     - 12,000
     - 2,041
     - 335
     - 10,294
   * - 3
     - 8,000
     - 4,541
     - 332
     - 3,791
   * - 4
     - 20,000
     - 2,741
     - 492
     - 17,751

Other array sizes
-----------------

``make lanes`` copies the RTL into ``build/lanes``, sets L = 32 or L = 16 on
the MAC array's instance in each copy, builds the testbench with the
sign-off run's Verilator options and runs ``test=workload`` with
``+lanes=32`` or ``+lanes=16``. That plusarg sets the figure that the
workload must meet to the size's, and the target fails unless the run passes
and its figure equals the specification's exactly. Without the plusarg the
testbench expects L = 64, as in the sign-off runs.

.. list-table::
   :header-rows: 1

   * - L
     - Specified (cycles a symbol)
     - Measured
     - Run time of the workload (s)
   * - 32
     - 288
     - 288
     - 6.0
   * - 16
     - 576
     - 576
     - 7.9

``make lanes`` takes about 15 s in all. Run alone with Verilator itself, the
script takes about 45 s to build each size, because the testbench is compiled
without optimization.


Release 1.1
===========

Release 1.1 adds CODE_STALLS (*gec interface*, Registers). The frozen
testbench stays as it is, and its changes for 1.1 are a patch,
``eco/gec_eco1_tb.patch``, which the build applies to a copy beside the
patched RTL (``make eco_sources``). The patch was written from *gec
interface* and *gec specification* without reading the RTL. It keeps the
twelve runs, and each new check goes into the run that already drives the
case.

.. list-table::
   :header-rows: 1

   * - Run
     - What it adds for CODE_STALLS
   * - ``test=backpressure``
     - CODE_STALLS equals the testbench's own count after the random TREADY
       phase (72,859 stalls at seed 2), after the toggling phase and after
       the four long stalls (118,611 in all). It is read halfway through each
       long stall, and written with its complement and with 0 while idle,
       both OKAY and with no effect.
   * - ``test=allsyms``
     - random TREADY, with CODE_STALLS compared at the end (45,575 stalls)
   * - ``test=core_reset``
     - Each core reset in mid-traffic comes while a code beat waits at the
       port, after a read of a nonzero count. During the reset CODE_STALLS
       answers SLVERR with data 0 and a write to it is OKAY. In the first
       cycle after the reset it reads 0.
   * - ``test=axil_reset``
     - a minimum-length AXI reset during a code stall and one between
       subtrees, with the count read before and after it
   * - ``test=both_resets``
     - both resets while a code beat waits, then CODE_STALLS reads 0
   * - ``test=axil_random``
     - CODE_STALLS written and read back unchanged among the other
       registers, and the unmapped reads moved to 0x0020 and above

The testbench counts the clk edges at which ``m_axis_code_tvalid`` is 1 and
``m_axis_code_tready`` is 0, and clears its count where the core reset drops
the packets in flight. It compares CODE_STALLS with its count wherever it
compares the other counters, after the block is idle, so the two cycles by
which the register may lag do not matter there. A read while a beat is
stalled must lie between the count when the read starts, less two, and the
count when the response arrives. The workload run keeps TREADY high, so its
throughput figure is unchanged, and its CODE_STALLS must read 0.

Each new check was seen to fail once: every run fails on the RTL of release
1.0, where 0x001C answers SLVERR, and every run fails on a copy of the
patched RTL in which the stall bit counts transfers instead of stalls. A
wrapper outside the repository that modelled the counter at the ports, from
the specification, passed all twelve runs, and failed the expected check
when the model was not cleared by the core reset, answered OKAY during it,
took a write, or was cleared by an AXI reset. The same copy of the patched
RTL is a ``[[fault]]`` of the release 1.1 configuration
(``eco_stall_counts_transfers``), which the sign-off run plants and sees
caught by ``test=backpressure``.

The mutants of the patched RTL, drawn by the sign-off run of release 1.1
with the patched testbench, are all caught (30 of 30 and 20 of 20), but the
default draw has none in the new code. Draws with ``--seed 2`` to ``5``
were run to look for some. Two fell in the new code and both were caught: an
address bit of the CODE_STALLS read case (seed 3) and a lost reset of the
counter (seed 4), each by ``test=latency``. Those draws left 1, 2, 7 and 3
survivors in logic of release 1.0, such as the reset value of the core
control's state and the write response, which were not run against the
frozen testbench and stay open.

Release 1.2
===========

Release 1.2 has the RTL, netlist and testbench of release 1.1, so its bench,
coverage and mutant figures are those of 1.1. What is new is the layout, and
the project's spare check (``make spare_check``, ``flow/spares/check.tcl``)
covers what the sign-off command does not measure. It finds every spare cell
by its name and checks that:

* each cluster holds one cell of every kind, in the kit cell and Vt that
  *gec specification*, Spare cells, gives;
* every spare input is on a net driven only by a tie cell of its own cluster,
  of the polarity given, every output of a spare cell is unconnected, and no
  tie net reaches outside its cluster;
* every spare flop's clock comes from its own tie-high and nothing else;
* every standard cell, spares, fill and taps aside, lies within 30 um
  (Manhattan, cell centre to cluster centre) of a complete cluster.

The level of each tie net is the Liberty function of the pin that drives it,
and the net's name must agree with it. On release 1.2 no spare may be used.
The check also writes ``spare_use.rpt``: the spares used and left of each
kind in each cluster, and for each kind the largest distance from a standard
cell to a free spare of that kind, which is reported and is not a gate.

Three faults of the release 1.2 configuration damage a copy of the routed
database and see the check fail on it: ``spare_cluster_missing`` takes out
the cluster whose loss leaves the most cells beyond the bound (cluster c08,
1,179 cells beyond it, the farthest at 43.5 um), ``spare_input_floating``
takes one spare input off its tie net, and ``spare_tie_swapped`` moves one
input from its cluster's tie-low net to the tie-high net. The short checks of release 1.2 run
the scan shift through every chain of its netlist, with the spare flops
outside the chains, the four-state reset, the floorplan and scan check and
equivalence with the RTL of 1.1.

Release 1.3
===========

Release 1.3 adds CTRL.FREEZE (*gec interface*, Freezing the counters). Its
testbench changes are a patch, ``eco/gec_eco2_tb.patch``, applied after those
of release 1.1 (``make eco2_sources``), and written from *gec interface*
without reading the RTL. The sign-off command allows twelve runs, so the
FREEZE checks run at the end of ``test=axil_random``, as the CODE_STALLS
checks of 1.1 joined the runs that drive their case. ``+test=freeze`` runs
the same checks alone, for debugging.

The testbench follows FREEZE at the ports. A CTRL write with WSTRB bit 0
changes it at the clk edge F two edges after the later of its AW and W
handshakes, a core reset holds it at 0, and an AXI reset clears it at e3.
Every stall, code beat and beat with TLAST that falls while FREEZE is 1 is
counted apart, and each counter is compared with the testbench's own count
less those events.

.. list-table::
   :header-rows: 1

   * - Check
     - What it does
   * - register
     - bit 1 reads back, and the other bits read 0 after a write of all ones;
       a write with WSTRB bit 0 clear, or with no strobe, leaves FREEZE; FREEZE
       and ENABLE set and cleared apart, with STATUS.RUNNING read each time
   * - NODE_BYTES at F
     - with the node input empty, a beat timed so that F falls on its second
       valid byte (t + 4), once to set FREEZE and once to clear it
   * - code counters at F
     - TREADY held low until the wanted beat waits at the port, then raised
       exactly at F - 1 and F: two beats with TLAST at F, a TLAST beat at
       F - 1 with the next packet's first beat at F, and a stall across both
       edges, set with W three cycles after AW and cleared with AW after W,
       so that the later handshake defines F. Each placement is checked at
       the port and has its own message.
   * - core reset
     - with FREEZE set, CTRL writes during the reset are SLVERR, CTRL reads 0
       during it, in the first cycle after it and later, and the counters read
       0
   * - AXI reset
     - with FREEZE set during a stall, CTRL reads 0 in the first cycle after
       the reset, and the counts are exact afterwards
   * - workload with a freeze
     - the whole case with random TREADY and FREEZE set over subtrees 3 to 6;
       both edges fall while no node byte can be taken, so the frozen node
       bytes are those of subtrees 3 to 6 (94); the code stays bit-exact and
       each counter equals the case's count less the frozen events

Four faulty copies of the patched RTL are ``[[fault]]`` entries of the
release 1.3 configuration. Each applies its patch in ``tests/faults/`` to the
build's copy and runs ``test=axil_random`` in the simulator (``make
eco2_bench``), which must fail with the message of its own check.

.. list-table::
   :header-rows: 1

   * - Fault
     - First message
   * - ``eco2_stalls_count_frozen``, CODE_STALLS counts while frozen
     - CODE_STALLS with FREEZE set between two beats
   * - ``eco2_freeze_wrong_bit``, FREEZE read back on bit 2
     - CTRL read-back of FREEZE alone
   * - ``eco2_freeze_kept_by_axi_reset``, the AXI reset keeps FREEZE
     - CTRL in the first cycle after an AXI reset with FREEZE set
   * - ``eco2_freeze_late``, the counts gated one clk cycle late
     - NODE_BYTES with FREEZE set at the second byte of a beat

The model's register file holds CTRL with ENABLE and FREEZE, written with
WSTRB bit 0 only, and its self-test checks that. The model has no notion of
time, so the counts less the frozen events come from the testbench.

Two faults of the layout of release 1.3 are in its configuration too.
``eco2_flop_unchained`` takes the FREEZE flop out of its scan chain in a copy
of the netlist, and the scan shift check (``make eco2_scan_sim``) fails on
chain 15. ``eco2_input_tied`` puts the FREEZE input of a count gate back on
its cluster's tie-low net in the layout, which the spare check accepts as a
constant, and the sign-off command's equivalence check fails on it. The
project's own equivalence check (``make eco2_equiv``) gave no answer on that
netlist after 935 s, which it counts as a failure but which is no
counterexample. It is told which RTL register the used spare flop stands for
(``EQUIV_REGISTERS``), and fails when the register or the flop is missing.

The whole sign-off run of release 1.3 (run 033) covers 99.8% of the lines
and 99.9% of the branches, every line and branch of the FREEZE change among
them, and catches 30 of 30 and 20 of 20 mutants. Its draw put no mutant into
the FREEZE change, as for 1.1, so the four faults above stand in for one.

Release 1.4
===========

Release 1.4 has the function of release 1.3 with 32 more clock gates and a
data gate in the probability unit (*gec specification*, Power recovery of
release 1.4). Its bench is the locked bench of 1.3, unchanged, so the checks
of the power change are the main bench's runs on the RTL and the netlist, a
lockstep check against 1.3, and three faults.

.. list-table::
   :header-rows: 1

   * - Check
     - What it shows
   * - main bench on the RTL and the netlist
     - every run of 1.3 passes on the 1.4 RTL and, in the sign-off command's
       gate simulation, on the routed netlist, with bit-exact codes, 160
       cycles a symbol and the reset tests at the published minimums, so no
       gate changes a register's reset behaviour
   * - lockstep (``make power_lockstep``)
     - 1.3 and 1.4 run side by side from random node streams, TREADY
       patterns, table writes and register reads, with core, AXI and joint
       resets of random length and start. Every output port is compared in
       every clk cycle, data only where the valid bit says it is defined.
       Four seeds of eight episodes run 250,000 to 285,000 cycles each.
   * - ``make power_lockstep_fault``
     - the same check on a copy of 1.4 that drops one weight byte must fail
   * - slice placement on the 1.4 netlist (``make power_checks``)
     - every lane register found by name at its site, and each weight
       register fed straight from its SRAM's read data
   * - scan shift (``make power_checks``)
     - 16 chains through every flop, those behind the new gates included

The faults of release 1.4 are ``[[fault]]`` entries of its configuration.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``power_symbol_gate_short``, the symbol chain's gate closes one cycle
       early
     - the main bench, ``test=workload``
   * - ``power_logit_hold_late``, the probability unit holds its operands on
       the registered valid, one cycle late
     - the main bench, ``test=workload``
   * - ``power_row_gate_scan_tied``, the parent row gate's test enable tied
       low
     - the scan shift check on the placed netlist (4 chains fail)

*gec power breakdown of release 1.4* gives each gate's share of coding
cycles on which it passes an edge, from the load-share probe on the RTL. Most
of the new gates pass an edge on 0.1% to 1.2% of coding cycles, so a gate
held open would show there as a share near 100%, but nothing fails on it.

Release 1.5
===========

Release 1.5 has the RTL and the locked bench of release 1.4, timed at 625 ps
(*gec specification*, Speed grade of release 1.5). Its design description
runs every bench test at 0.625 ns on clk and 1.25 ns on axil_clk, so the main
bench's runs on the RTL and, in gate simulation, on the routed netlist, the
reset tests at their published minimums and the workload's 160 cycles a
symbol are those of the speed grade.

The clock-gate bench ``tests/gec_gates_tb.sv`` follows all 39 gates of 1.4
and 1.5, where ``tests/gec_gate_tb.sv`` follows the 7 of 1.0. It binds a
probe to every ICG cell and every SRAM macro, so it runs on the flattened
copy of the RTL that the mutant check builds, and derives each bank's load
edges from the SRAM reads, the ports and the RTL's latencies. For every gate
of its table it checks that the gate closes while the block codes and
passes at least one edge, and that it passes an edge on every clk edge on
which its bank loads. A gate that is in the RTL and not in the table, or a
table row that matches no gate, fails the run. Its workload loads the
tables, codes one subtree from idle, three back to back and one behind a
held code stream of 900 cycles, then resets the core in mid-traffic and
starts again (39,741 edges, about 1.5 s). It is an extra bench of gec-power
and gec-1600, and ``make power_gates`` and ``make speed_gates`` run it.

The faults of release 1.5 are ``[[fault]]`` entries of its configuration.
The speed change lies in the constraints, the clock tree and the recovery,
so three faults damage those, and two damage a gate of the RTL.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``speed_constraints_of_1.4``, the functional constraints keep the
       periods of 727 and 1,454 ps
     - the sign-off sdc check
   * - ``speed_tree_of_1.4``, the clock buffers of 1.4, from BUFx4f up
     - the sign-off slack check on the routed layout
   * - ``speed_recover_target_negative``, the recovery's setup target of
       -15 ps in place of 15
     - the sign-off slack check on the recovered layout
   * - ``gates_held_open``, the gate of the context element sums held open
     - the clock-gate bench (``make speed_gates``)
   * - ``gates_closed_early``, the gate of the hidden requantizer closes at
       its last load
     - the clock-gate bench

Release 1.6
===========

The build now makes release 1.6 alone. The checks that the sections of
releases 1.1 to 1.5 name and that it no longer runs (those of the ECO, the
spare cells and the metal fix, the power reference, the lockstep of 1.4 and
the timing study of 1.5) run at tag ``v1.5``.

Release 1.6 changes the range coder and the packer (*gec specification*,
Range coder and Probability unit and range coder) and the SRAM check derate
of the constraints. The locked bench runs as in 1.5, and the bench of long
pending runs, ``tests/gec_runs_tb.sv``, was written from *gec interface* and
*gec specification* without reading the RTL. It loads tables that give every
logit -128, so every frequency is 2 and the total 512, and steers each byte
after a subtree's first to the symbol whose interval holds 2^32 - 1, so that
no shift emits and ``pending`` grows by one a symbol. Its own coder, with a
64-bit count, gives the expected packets, which are compared byte for byte.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=runs_throughput``
     - 31 subtrees of 300 bytes back to back, each ending in a run of about
       300 bytes of 0xFF; the throughput figure within one symbol time at
       each end of 160 (an extra bench of gec-1600)
   * - ``test=runs_long``
     - 4 subtrees of 4,000 bytes, each ending in a run of about 4,000 bytes;
       the same figure
   * - ``test=runs_latency``
     - one subtree of 2,001 bytes from idle with a 2,002-byte run at the
       flush; TLAST within 160n + 600 + ceil(R / 8) (an extra bench of
       gec-1600)
   * - ``test=runs_wrap``
     - one subtree of 65,535 bytes whose count passes 65,535 (a run of
       65,536 bytes at the flush); the packet and the same latency bound
   * - ``test=runs_mixed``
     - that subtree followed at once by eight subtrees of 500 random bytes;
       the throughput figure. It fails (160.101), a listed miss.

``make runs_bench`` runs all five, about 15 s of simulation, and reports
``runs_mixed`` as open while its row stands in ``signoff/pending``. On the RTL
of release 1.5, ``runs_throughput`` gave 160.216, ``runs_latency`` 322,265
cycles against 321,011, and ``runs_wrap`` lost the run (packet byte 1 0xF8);
on 1.6 they give 160.000, 320,510 and 10,493,892 cycles. The model's
self-test codes the 65,535-byte subtree too, which the 16-bit limit of the
model stopped at 65,536. ``make sram_check`` times one pin of each input kind
of every SRAM in both modes with the check derate as written and set to 1,
and requires 1.10 times the library time (55 ps); with the constraints of
1.5 it failed every check.

The faults of release 1.6 are ``[[fault]]`` entries of gec-1600, beside four
of the five of 1.5. The fault ``speed_tree_of_1.4`` was dropped: with the flow
of 1.6 the clock buffers of 1.4 route at +11.7 ps of setup at SS in the
sign-off timing (the fault's run in run 053), so no slack fails on it.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``coder_count_16_bits``, the pending count 16 bits wide
     - ``runs_wrap``
   * - ``coder_runs_one_byte``, the packer writes one byte a cycle
     - ``runs_latency``
   * - ``coder_waits_for_runs``, the packer takes no run while one is being
       written
     - ``runs_long``
   * - ``sram_checks_typical``, the functional constraints without the check
       derate
     - ``make sram_check``

Release 1.7
===========

Release 1.7 changes the packer and adds the code queue (*gec specification*,
Probability unit and range coder and Code queue); the locked bench runs as in
1.6. The new runs of the bench of long pending runs and the code queue's unit
bench were written from *gec interface* and *gec specification* without
reading the RTL (the unit bench read only the port list of
``gec_code_output``). The one-byte subtrees of ``runs_packets`` were first
measured at 160.015 on the new RTL with the array never idle: the node input
runs fewer symbols ahead of the array on one-byte beats than on full ones,
and that lead counts in the figure. A 500-byte subtree was then added at the
end, by the RTL's author, so that both ends of the window lie in full beats.

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``test=runs_packets``
     - the 65,535-byte subtree, then 400 subtrees of one random byte (a beat
       nearly every symbol) and one of 500 bytes; every packet and the
       throughput figure
   * - ``test=runs_single``
     - the 400 one-byte subtrees alone, the control of ``runs_packets``
   * - ``test=runs_stall``
     - the workload of ``runs_mixed`` with TREADY in random stretches of 1 to
       40 cycles and held low once for 480,000 cycles behind the long run;
       every packet, the AXI4-Stream stability rule, and a pause of the node
       input of at least 16,000 cycles
   * - ``make code_queue_bench``
     - ``gec_code_output`` alone with a model of the array's grants (slots
       of 128 busy and 32 free cycles, random and idle phases) and of the SRAM
       rows: ``queue_random`` (20,000 runs of 1 to 30,000 bytes, three seeds),
       ``queue_drain`` (the last stored entry read back while runs arrive, 400
       rounds), ``queue_full`` (256 entries behind a 196,610-byte run) and
       ``queue_bulk`` (runs of 100,000 and 196,610 bytes); every byte, TKEEP
       and TLAST, the rows and order of the accesses, the idle flag and the
       counter pulses

On the RTL of release 1.6 ``runs_packets`` gives 160.118 and fails, and
``runs_mixed`` 160.101; on 1.7 every test of ``make runs_bench`` passes with
160.000 (run 057). Both clock-gate benches count only array reads of rows 32
to 159 of weight SRAMs 2 and 3, and add a steered subtree whose run of about
100 bytes is held at the port while later subtrees queue behind it, so that
the head register's gate opens and entries pass through the SRAMs.

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - ``coder_runs_one_byte``, the packer writes one byte a cycle and hands
       on no bulk entry
     - ``runs_latency``
   * - ``queue_bulk_off``, no bulk entry
     - ``runs_mixed``
   * - ``queue_full_ignored``, a write when 256 entries are stored
     - ``queue_full`` of ``make code_queue_bench``
   * - ``queue_read_overtaken``, an entry bypasses one being read back
     - ``queue_drain`` of ``make code_queue_bench``

The fault ``coder_waits_for_runs`` of 1.6 (no hand-over FIFO) was dropped:
with the bulk entry it passes every test of both benches.

Known weaknesses
================

* The lag of CODE_STALLS is only bounded. Because a read may return the
  value of any clk edge between the address handshake and the response, a
  register that lagged one cycle more than specified would still pass the
  reads made while it counts.
* The TREADY that toggles every cycle adds only one stall, because the
  block presents a beat only while TREADY is high in that phase.
* CODE_STALLS is read in the first cycle after a core reset in one variant
  of ``test=core_reset`` only, and the reset sweep across the table commits
  does not read it.
* In the frozen testbench, two reads that are started together after a
  core reset become one access, so in one variant of ``test=core_reset``
  only 0x0010 is read and CTRL is not read in the first cycle after the
  reset. The patch keeps its own reads out of such pairs and leaves that
  check as it is.
* The spare check's 30 um bound measures from each cell's centre to the
  centre of the cluster. The distance to the nearest free spare of each kind
  is reported beside it but is not a gate.
* A used spare may take a constant from either tie net of its own cluster,
  so an input that a fix forgot on its tie net passes the spare check. The
  equivalence checks find it (the fault ``eco2_input_tied`` of release 1.3).
  The spare check reads connectivity only, and the SS Liberty only.
* The FREEZE checks pin NODE_BYTES to the clk edge only at the second byte
  of a beat that enters an empty node input. During the checks of the code
  counters the node count is not known, so it is checked again only after
  the next core reset has cleared it.
* No code beat is placed exactly on the edge at which an AXI reset clears
  FREEZE, only stalls. CTRL writes with FREEZE in the order-free windows
  around a core reset are not checked for their effect.
* Each FREEZE edge is checked with one placement of events on each side.
  A copy of the RTL in which FREEZE acts one cycle late is caught; one in
  which it acts one cycle early was not run.
* The clock-gate bench of releases 1.4 and 1.5 times each bank's loads only
  where it can derive them from SRAM reads and ports. The output staging's
  spare and pack loads are timed only for pushes into a free port, the other
  pack loads are counted between two timed pushes, and the lane groups,
  drain chains and coder follow the windows of 1.0 rather than every
  internal load condition. Its node queue model needs root bytes that are
  not zero and drives no null beat, excess byte, overflow or missing entry,
  and it assumes L = 64. A gate that passes more edges than its bank needs
  is caught only if it never closes.
* The clock-gate bench of 1.0 fails in the four-state simulator, since it
  writes no tables and unknowns reach the coder. It passes in the sign-off
  command's two-state runs, where it is used.
* The lockstep check compares the ports of two RTL copies only. It does not
  run on the netlist, and its random subtrees never reach a level of more
  than 2048 entries, so STATUS never shows OVERFLOW in it. The main bench's
  ``test=corner_cases`` covers that level on 1.4.
* The faults of release 1.4 cover three of the 32 new gates and the data gate.
* The FREEZE checks rely on two behaviours that *gec interface* leaves free:
  the register block offers AWREADY and WREADY again one axil_clk cycle after
  a B handshake, and the output sends queued beats back to back. If either
  changed, the checks would fail with a placement message rather than pass.

* The main testbench alone leaves three mutants alive, and the release bars
  count only it (93.3% and 95.0%). Two hold a clock gate's enable at 1, which
  changes only power. They are caught by the clock-gate bench, which follows
  every gated clock inside the block against *gec specification* (Clock
  gating). The third inverts the decrement of the symbol queue's occupancy
  count. It is caught by the queue bench, because the wrong count runs down
  in idle cycles and holds node intake back one cycle in eight, so the
  latency of a one-byte subtree changes with the idle gap before it (275
  edges instead of 274 at a gap of 6). No code byte changes. The queue's
  full state itself cannot be reached: ``make queue_proof`` proves by
  k-induction (SymbiYosys, ``tests/proof``, about 4 s) that at most two
  symbols have left the context FIFO and not the symbol queue, so a full
  symbol queue implies a full context FIFO. The proof frees the SRAM data,
  the range coder's outputs, the node stream, table writes and reset, holds
  ``scan_en`` at 0 at L = 64, and clocks the registers behind the coder's
  gate as registers with the gate's enable, which is exact because that
  enable comes only from registers. It fails, as it must, on a claim one
  symbol tighter and on a copy of the RTL with the mutant in it. A fourth,
  which dropped the input and node-queue idle terms from the stop condition,
  survived runs 005 and 007 and is now caught by ``test=latency``, which
  clears ENABLE at 33 offsets around the acceptance of a subtree's only beat
  and checks on every STATUS read that RUNNING = 0 implies IDLE = 1.
* The main testbench sees only the ports. That every logit reaches the
  probability unit once per symbol is shown by bit-exact codes over all symbol
  values, not by a count inside the block.
* Bytes past entry 2048 of a level are checked in one subtree of
  ``test=corner_cases``, whose level 4 holds 2,056 bytes. Three of its bytes
  around the limit have children, and two short subtrees follow it. Longer
  levels and a long level below the depth limit are checked by the model's
  self-test only.
* L = 32 and 16 are checked by ``make lanes`` on ``test=workload`` and on
  the RTL only. They are not part of the sign-off runs, coverage, mutants or
  the netlist runs.
* The long stalls run at one seed. The threshold of 12 symbol times that
  shows a stall reaching the input was chosen from the specification's 160
  cycles a symbol and four bytes a beat, not from the block's queue depths,
  which the testbench does not know.
* The scan check shifts patterns through the chains. It does not check
  capture, and no fault coverage has been measured.
* Equivalence is proved with ``scan_en`` at 0. Glitches on clocks and resets
  and the crossings between the two clocks are not part of that proof.
* The SRAMs have a typical timing view only and an estimated power, so their
  timing and the drop analysis are estimates.
* The bench of long runs uses one table set (every frequency 2), so each
  symbol shifts once. Runs built by two or three shifts a symbol, which a
  large total allows, are not steered; a 65,535-byte subtree could then reach
  a count of up to 196,610, which at the block level only the RTL's width and
  the model's assertion cover. Runs of 196,610 bytes run in the code queue's
  unit bench only.
* ``runs_throughput`` and ``runs_latency`` count for coverage and mutants,
  and so do the four tests of the code queue's unit bench; ``runs_long``,
  ``runs_wrap``, ``runs_mixed``, ``runs_packets``, ``runs_single`` and
  ``runs_stall`` run only in ``make runs_bench``.
* The code queue fills to 256 entries only in the unit bench, whose grants
  and SRAM rows are a model written from the specification. At the block
  level the queue holds at most a few dozen entries (``runs_stall`` holds the
  stream behind a bulk entry, which stops further writes), and the array's
  own grant logic is exercised by the benches of long runs and of the clock
  gates only.
* No bench measures what the hand-over FIFO adds since the bulk entry: the
  packer without it passes every test, and a probe of ``runs_packets`` with
  subtrees of one to six bytes behind the long run gave 160.000 with and
  without it (run 057). The coder's waits for the SRAMs' free cycles behind
  a bulk entry are covered by that probe and the estimate in *gec
  specification* (Code queue) alone.
* No test resets the core while packets wait in the code queue.
* The control mutant ``'~head_valid_q' stuck at 1`` in ``bulk_direct`` of
  ``rtl/gec_code_output.v`` survives every bench (run 059). A second bulk
  entry can be offered only after a full beat that found the head register
  busy and went into the SRAMs, so the term never decides in a reachable
  state; that was reasoned from the RTL and not proved.
* The main bench never makes a bulk entry, so the code queue's SRAM path is
  covered by the project's benches alone, and the main bench's coverage fell
  to 97.1% of lines and 97.3% of branches (run 059).
* The throughput figure depends on the shape of the node beats at b0 and
  b1, because the node input runs a different number of symbols ahead of the
  array on one-byte beats; ``runs_packets`` ends in full beats for this
  reason.
