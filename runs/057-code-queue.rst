====================================================
Run 057: the code queue, on the RTL and four layouts
====================================================

Run 057 covers the mend of the throughput miss ``runs_mixed`` of release 1.6
and the four layouts of it, on the working trees of 5913c78 to 3eabcc7, with
the RTL of ca1fd0b in the final one. The RTL changes are in ``rtl/gec_code_output.v``,
``rtl/gec_mac_array.v`` and ``rtl/gec.v``.

The fault
=========

A flush can release a run of up to 196,610 bytes, which needs 24,577 cycles
at the 64-bit port. The packer of 1.6 wrote it beat by beat and held only
eight short runs behind it, so the subtrees that followed filled that queue
within about ten symbols, the coder waited and the array stopped for about
R / 8 - 1,600 cycles. Any mend must hold what the following subtrees code
while the run is sent: up to one beat a symbol (a one-byte subtree gives six
to eight bytes), about 154 beats, which registers could not hold in the
outline. Rows 0 to 31 and 160 to 255 of weight SRAMs 2 and 3 hold no weight,
and the array leaves those SRAMs free for the 32 hidden rows of every full
slot.

The mend: the packer hands the whole fill beats of a run on as one bulk entry
in a cycle; a head register in front of the slice sends a bulk entry as its
beats; entries that follow one are written into those SRAM rows in free
cycles and read back in order. Before layout, on the RTL::

    test            release 1.6 RTL                 release 1.7 RTL
    runs_mixed      160.101  BENCH FAIL             160.000  BENCH PASS
    runs_packets    160.118  BENCH FAIL             160.000  BENCH PASS
    runs_single     160.000  BENCH PASS             160.000  BENCH PASS
    runs_stall      BENCH PASS                      BENCH PASS (node input held 478,268 cycles)
    runs_latency    320,510 cycles                  320,511 cycles (limit 321,011)
    runs_wrap       10,493,892 cycles               10,493,893 cycles (limit 10,494,392)

``runs_packets`` first read 160.015 on the new RTL with the array never idle
in its last 400 symbols (a probe on the scheduler's slot start): the node
input runs fewer symbols ahead of the array on one-byte beats, and the
difference (six symbols, 960 cycles) counted in the figure. The test now ends
in a 500-byte subtree, so that both ends of the window lie in full beats.

Layout A
========

The first version passed every beat from the beat assembly through the head
register, and wrote any entry to the SRAMs that found the head register busy.
It routed (setup +12.1 ps at SS, hold +12.3 ps at FF in the flow) but failed
three checks::

    check: FAIL  utilization: 67.52% routed, from 0.0% to 67.0%
    reset: m_axis_code_tkeep unknown in 100 of 100 cycles, from cycle 0 after the reset, FAIL
    ERROR cycle 162487: stall 1: node TREADY was low for 1762 cycles at the end, not 1920 (TVALID 1)
    ERROR cycle 185325: stall 3: node TREADY was low for 419 cycles at the end, not 1920 (TVALID 1)

The head register loaded SRAM read data (unknown in a reset) whenever no
entry came from the packer, so TKEEP and TLAST stayed unknown. The extra beat
of the head register, and the SRAMs behind it, let a held code stream take
about one more beat and then any number before it reached the node input, so
the locked bench's held stalls no longer reached it in time (release 1.6:
3,842 and 2,979 cycles at the end). The review of the plan had found the same
area shortage (row 36).

Fixes: full beats go from the beat assembly to the slice as in 1.6 whenever
the head register and the SRAMs are empty, and only a bulk entry or an entry
read from the SRAMs enters the head register; no write is asked while the
slice's spare register is full; the head register takes the packer's entry
unless a read is arriving. The locked bench's stalls then reach the node
input at the same cycles as in 1.6 (from cycle 4,158, 5,881, 5,021 and 4,661
of each stall), and all twelve of its tests pass.

Layout B
========

Flow figures of the layout of the final RTL::

                          release 1.6 (run 053)        release 1.7
    synthesis             52,870 cells, 30,465.4 um2   53,635 cells, 30,565.8 um2
    setup at SS, port ECO +12.5 ps                     +13.9 ps
    hold at FF, port ECO  +12.3 ps                     +12.2 ps
    cells                 64,348                       64,807
    cell area             10,172.6 um2                 10,242.5 um2
    utilization           66.95%                       67.09%
    scan chains           14 x 850, 847, 460           14 x 859, 853, 460

By kind, the cell area grew by 48.6 um2 of registers (the queue's 132),
53.9 um2 of logic, 14.5 um2 of clock buffers, and fell by 38.9 um2 of hold
buffers. The short checks (supply, scan shift, reset from X, equivalence, SRAM
check, queue proof, spare check) passed. The routed utilization misses the
speed grade's goal of 67%::

    check: open  routed_utilization: 67.09% routed, from 0.0% to 67.0%, listed in signoff/pending

Run 058, a whole sign-off run of this layout (stopped after its checks),
failed the goals of utilization (67.089 against at most 67) and of setup at
SS (+9.84 ps against +10, the enable of the node queue's clock gate, which
the flow read at +19.0 ps), and its coverage and mutant runs did not compile
(a fork in the clock-gate benches, since mended). Every other check passed.

Layout C
========

A probe of ``runs_packets`` with subtrees of one to six bytes behind the
65,536-byte run gave 160.000 with and without the hand-over FIFO, so the FIFO
(104 registers) and the head register's 73 data registers were taken out;
beats read back went straight into the slice. Synthesis fell by 33 um2, but
the layout grew::

                               layout B        layout C
    synthesis                  30,565.8 um2    30,532.5 um2, 13,153 registers
    hold buffers at the tree   2,757           3,187 (mostly scan inputs)
    utilization at routing     66.9%           67.1%
    port ECO                   done            stopped: scan_out[14] at +3.3 ps

The scan chains of C ended in a flop of the coder's gated clock, 46 ps after
the mean clock arrival, and the shift-mode hold repair on the scan inputs
grew with the new chain order. The RTL went back to that of layout B, and
the utilization goal stands in ``signoff/pending`` with the best figure,
67.09%, after three layouts. The ECO now also moves the cells of clock-gate
enable paths under 20 ps at SS to SLVT (three on layout B: 15.5, 15.8 and
19.0 ps in the flow).

A fourth layout removed the hand-over FIFO alone, on a clone in a build
folder of its own. Its synthesis came out larger than B's (30,613.6 um2,
54,254 cells) and it reached 67.1% at routing, so it was stopped there.

Layout D
========

The RTL of layout B with the enable rounds of the ECO. It equals layout B
through routing; the ECO moved 38 cells of port paths and 17 of the three
short enable paths to SLVT::

    eco: 3 clock-gate enables below 20.0 ps
    eco: gate round 1: 17 cells moved, 0 enables below the target
    eco: worst setup at SS 11.9 ps before, 13.7 after; hold at FF 12.4 before, 12.2 after

The short checks, the view checks (the hold of the hand-off constraints at SS
now within 0.5 ps of the project's, so that row left ``signoff/pending``),
both clock-gate benches, the bench of long runs and the code queue bench
passed on it. Its whole sign-off run is run 059.
