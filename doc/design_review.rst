=================
gec design review
=================

The plan was reviewed twice before design work, each time by reading it
against the statement of work and working concrete cases through it. Nothing
was run in either review. Rows 1 to 10 come from the first review and rows 11
to 16 from the second. Rows 18 to 22 come from a review of the plan of
release 1.4 (*gec specification*, Power recovery of release 1.4), rows 23
to 27 from a review of the plan of release 1.5 (*gec specification*, Speed
grade of release 1.5), and rows 28 to 32 from a review of the range coder's
run hand-over of release 1.6 (*gec specification*, Probability unit and range
coder), which also ran simulations: a unit bench of the packer with runs of 1
to 196,610 bytes under random, toggling and long-held TREADY, and directed
subtrees for carries, beat ends, a core reset and a stop in the middle of a
long run. Rows 33 to 39 come from a review of the code queue of release 1.7
(*gec specification*, Code queue), made from the plan alone before its RTL
was run. Every fault below is settled in the plan, and
*gec specification*, *gec interface* and *gec integration notes* describe the
fixed design. Every bench run named below passes in the sign-off bench check
recorded in ``runs/``, and the other checks are named with the run that made
them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - One subtree of three bytes, then idle input. The slot that would code
       the last byte must start with the hidden layer of a symbol that does
       not exist, so the last symbol is never coded and TLAST never leaves.
     - serious
     - An output-only slot codes the symbol in hand when no context waits,
       and a hidden-only slot starts the array from idle. A sustained run
       takes neither.
     - ``test=latency``, TLAST within 160n + 600 cycles (270 cycles for one
       byte), and ``test=workload``, 160 cycles a symbol
   * - 2
     - Pass 3 of symbol k-1 leaves logits 224 to 255 in groups 2 and 3, which
       drain while those groups are gated for the hidden layer. Chain 1 stops
       and 32 logits are lost.
     - serious
     - Each drain chain has its own clock gate, open while it holds data.
       Group gating follows the data through the lane pipeline.
     - ``test=allsyms``, every symbol value 0 to 255 coded bit-exact, which
       needs every logit of every pass. The bench sees only the ports, so it
       does not count logits at the probability unit
       symbol
   * - 3
     - At the start of slot k+1, symbol k, symbol k+1 and the context of k+2
       are all live. A two-entry FIFO that frees an entry only after its
       symbol is coded is full and never frees.
     - serious
     - The hidden layer pops the context FIFO once it has read the entry. The
       symbol and its TLAST go into a separate four-entry symbol queue.
     - ``test=workload``, 31 subtrees back to back, with a watchdog
   * - 4
     - The output register holds a beat with TVALID high. If TREADY only
       reaches a register, the next output is chosen without it, and a beat
       is lost or sent twice. BREADY and RREADY fail the same way.
     - serious
     - Each ready input drives the load enables of its own output slice at
       the edge, the one exception to registered ports.
       ``m_axis_code_tready`` has 340 ps to reach 74 enables.
     - ``test=backpressure`` (random TREADY, then one that toggles every
       cycle) and ``test=axil_random``
   * - 5
     - After an odd number of row commits, an AXI reset alone clears the
       request toggle while the core's copy is 1, so the core writes zeros
       into row 0 of a table. A core reset alone makes the core repeat the
       last commit.
     - serious
     - Each domain reads the other's registered reset, and both ends of every
       handshake clear while either reset is asserted. An access pending when
       the core enters reset completes with SLVERR, or with OKAY if its row
       was written on that edge.
     - ``test=core_reset``, ``test=axil_reset`` and ``test=both_resets``,
       each reset swept over the table-commit handshake, and an access in the
       first cycle after each reset
   * - 6
     - At power-up the coder's gate enable is unknown, so its registers see no
       edge during reset and ``m_axis_code_tvalid`` stays unknown.
     - serious
     - Every gate is open while its domain is in reset. The minimum reset
       lengths cover the reset pipeline and the gate latch.
     - the four-state reset simulation (``make reset_sim``) on the RTL and the
       netlist, and the reset runs at the minimum lengths from random start
       states (gate simulation in the sign-off run)
   * - 7
     - With the upper SRAM of each weight stack mirrored, weights 0 and 2 and
       weights 1 and 3 put their read data at the same heights. Each lane
       slice gets half the gap, about 91% density before buffers.
     - serious
     - Weights 0 and 3 are mirrored in y, so the four pin bands lie at four
       heights and each lane group spans the whole gap (about 46%).
     - placed density and congestion check, and the slice-placement check
   * - 8
     - 1 + floor(2^(255/20)) is 6,889, not 6,890.
     - minor
     - Corrected. The 13-bit width and the 2^21 bound on the total still hold.
     - the model's frequency-table check against an exact calculation
   * - 9
     - A core reset after some beats of subtree n have left without TLAST.
       Subtree n+1 then ends with TLAST, and the DMA sees one packet made of
       part of n and all of n+1.
     - minor
     - No logic change. The DMA channel must be reset with the core, as the
       integration notes state.
     - ``test=core_reset``, core reset in mid-traffic, then the next
       subtree's code complete and correct
   * - 10
     - The sign-off run handles about 110,000 synthesized cells in one level,
       below the ceiling of 150,000. The 271 x 181 um outline holds 66% only
       up to about 77,600 cells, and hold repair on 1,760 SRAM pins adds a few
       thousand.
     - minor
     - The ceiling stays at twice the estimate. Synthesis keeps below 110,000
       cells, and the outline is set from the first routed pass.
     - cell counts at synthesis, placement and routing in ``runs/``
   * - 11
     - A core reset after 1,000 bytes of a 3,000-byte subtree, with ENABLE
       still 1 in the AXI4-Lite domain. The core either takes byte 1,001 as a
       root and closes the rest as a well-formed but wrong packet, or waits
       for an enable event that never comes.
     - serious
     - A core reset also clears ENABLE, and no node beat is accepted until
       software enables again. The node source must restart at a subtree
       root, as the integration notes state.
     - ``test=core_reset``, ENABLE reads 0 and TREADY stays 0 after a core
       reset until software enables
   * - 12
     - An AXI reset alone during a long subtree, then new shifts and ENABLE
       written while it is still being coded. If the copy loads on enable, the
       rest of the subtree uses the new shifts and the decoder loses the
       stream. A normal disable, reconfigure and enable does the same.
     - serious
     - The copy is loaded only when the core is stopped and idle. An ENABLE
       written during a stop is held until then, and no new subtree is
       accepted meanwhile.
     - ``test=busy_writes``, SHIFTS and ENABLE written during a subtree and
       during a stop
   * - 13
     - ``axil_clk`` arrives 40 ps after ``clk`` at the ports. With both edges
       at 0 ps and 8 ps hold uncertainty in block timing, a path between the
       clocks left at 0 ps slack misses hold in silicon, and chip timing with
       the Liberty model cannot see it.
     - serious
     - The integration notes limit the port skew to 20 ps in either
       direction, and the constraints add 20 ps to the setup and hold
       uncertainty between the clocks.
     - timing sign-off of the paths between the clocks
   * - 14
     - With 32 inputs at 127 x 127 a logit sum reaches 516,128, which needs a
       logit shift of 12. The largest INT16 bias is then worth 8 logit steps,
       and a trained bias of 64 steps cannot be loaded.
     - serious
     - BIAS_SHIFT (0 to 15) shifts the INT16 bias left before the addition,
       in the registers and the model. The memory and its reads are
       unchanged.
     - ``test=workload`` (BIAS_SHIFT 5) and ``test=corner_cases`` (the bias
       case, BIAS_SHIFT 6, and the saturate case, 15)
   * - 15
     - At the end of slot k the symbol queue holds k to k+3. An array that
       waits on a full queue starts slot k+1 only after k has drained, so each
       symbol takes at least 192 cycles.
     - serious
     - The array never waits on the symbol queue. The context unit waits for
       space in both the context FIFO and the symbol queue.
     - ``test=workload``, 160 cycles a symbol
   * - 16
     - A chain of one-child nodes nine levels deep gives the ninth byte depth
       8. A 3-bit depth wraps to 0 where a decoder would saturate at 7, and
       the two select different embedding rows.
     - serious
     - Depth saturates at 7 in the specification, the model and the node
       queue manager.
     - ``test=latency``, with a subtree of twelve levels
   * - 17
     - The first routed pass (run 007) signed off at 67.7% utilization in a
       die of 272.8 x 183.3 um, against the specification's 66%. The core was
       sized from each netlist's synthesized area and scan growth, which
       leaves out the clock trees and hold repair, so every synthesis or RTL
       change also moved the outline.
     - serious
     - The outline is fixed at RTL freeze from run 007's routed area (32,515
       um2 at 66%): a die of 277.452 x 184.950 um, held as constants in the
       flow settings. The layout check holds the routed database to 66.0%
       within 0.5 points and the die to 1.5:1 within 0.5%.
     - the closing sign-off run, with the die area goal, and the layout check
       on the routed database (seen to fail on run 007's outline)
   * - 18
     - A gate between a weight SRAM's read data and the lane's weight register
       breaks the slice placement's trace, and a gate after the register
       lands on the multiply path, within 27 ps of the block's worst. The
       lane registers already sit behind the group gates.
     - serious
     - Data gating only outside the lanes; the weight registers stay fed
       straight from the SRAM read data.
     - the slice check of the 1.4 database (``make power_checks``, run 039)
       and the worst paths of 1.4 (run 043), where the worst setup path is
       not a lane path
   * - 19
     - The workload loads its tables for 40,000 of its 168,683 cycles with
       the lanes and coder stopped. A gate that saves power only while the
       encoder is disabled would count for a quarter of a whole-run target
       and save nothing while coding.
     - serious
     - Power is judged over the coding window, from the first node beat, for
       1.3 and 1.4 alike, with the whole-run figure beside it.
     - run 037 (1.3 over the window) and run 043 (1.4 over the same window,
       with the whole-run figures of both)
   * - 20
     - ENABLE clears on either reset. Behind a gate that opens only in its
       own domain's reset, a core reset alone leaves ENABLE at 1 and the
       core restarts by itself, and the gate latch lengthens the AXI reset
       chain beyond its published minimum.
     - serious
     - No gate on a register that holds configuration or reset state; every
       new gate is open while the core is in reset.
     - the locked bench's reset tests on the 1.4 RTL (run 038) and on its
       routed netlist (gate simulation, run 043)
   * - 21
     - Each SRAM model charges a fixed energy per clock edge, so gating six
       SRAM clocks would show about 22 mW saved that no model can measure,
       stop the clock-tree stage, and break the SRAM clock-lateness bound.
     - serious
     - No SRAM clock gating in 1.4.
     - the RTL of 1.4 (run 038): no new gate drives an SRAM clock, and the
       bias SRAM stays behind the coder's gate of 1.0
   * - 22
     - A gate held open restores the old clocking, so no port shows it, and
       at a release only the locked main bench counts. In 1.0, two of 50
       mutants were caught only by the gate bench.
     - serious
     - The mutant check runs on the 1.4 RTL before layout, and its release
       figures are read then.
     - run 038: 29 of 30 and 19 of 20 by the main bench alone, the same in
       run 043
   * - 23
     - 1.4 routes at 66.28% of the core with spares, about 111 um2 under
       66.5%. A register on each of the 1,760 SRAM input pins takes about
       640 um2 (67.6%) before any hold buffer, and the die is fixed.
     - serious
     - Registers only where a path needs one, each measure with its area,
       utilization bounded at 67% in the same die. The timing study found no
       path that needs one once the clock tree is balanced, so 1.5 adds no
       register.
     - the timing study (run 046, table write into the SRAMs +19.3 ps routed
       with the 1.5 tree) and the utilization goal of gec-1600 (run 047,
       66.69% with spares)
   * - 24
     - ``m_axis_code_tready`` bound at +25.9 ps in 1.0 with 340 ps inside the
       block; with 238 ps at 625 ps it would fall about 78 ps short, and an
       early clock branch for the output slice is not allowed.
     - serious
     - No early branch and no skid buffer. The study measured the port
       itself: 150 ps from the pin to the load enables, which sit at the east
       edge, so the port passes at 625 ps. The output registers stay within
       30 ps of the mean clock arrival.
     - run 046 (+7.4 ps placed, +11.1 ps routed) and run 047 (the worst
       ``func`` path of the flow at SS, +11.1 ps; sign-off's port skew
       check), and the locked bench's back-pressure test at 625 ps
   * - 25
     - An LVT base and ungated new registers would use up an energy goal of
       1.05 times that of 1.4: about 2 mW left at 1.6 GHz against 3.4 mW for
       1,760 ungated registers.
     - serious
     - RVT stays the base and cells move by slack; no new register; the goal
       is 1.10 times the energy of 1.4 (3,467.8 nJ).
     - the energy goal of gec-1600 (run 047: 3,230 nJ, RVT 70.8%)
   * - 26
     - The lane multiply gave the five worst paths of 1.0, so it would miss
       by about 50 ps on all 64 lanes at 625 ps, and the proposed fallback
       (a registered first-row select) is already in every lane.
     - serious
     - The study measures both lane classes with SLVT on their cones. Both
       close with repair's own sizing and Vt moves, so the lanes keep their
       stages and no fallback is needed.
     - run 046 (multiply -25.2 ps placed, +4.5 ps with its cones in SLVT at
       28.8% SLVT, +16.2 ps routed) and run 047 (slice check on the 1.5
       netlist, worst lane paths at SS)
   * - 27
     - A new write-enable stage beside an SRAM, cleared by a core reset one
       edge after the acknowledge, would leave an OKAY table write without
       its row.
     - serious
     - No stage is added beside an SRAM in 1.5, so the acknowledge and the
       write keep the timing of 1.4.
     - the locked bench's core-reset test on the 1.5 RTL and netlist (run
       047, bench and gate simulation at 625 ps)
   * - 28
     - The clock-gate bench counts one beat-assembly edge for each code byte
       and needs the coder gate open before each beat's last byte. With runs
       written up to eight bytes an edge, and the coder idle while the packer
       writes a packet's last runs, it fails on correct RTL (7 edges for a
       beat of 8 bytes; the coder gate closed at 4 load edges).
     - serious
     - The bench follows the specification's new text: one to b edges for a
       beat of b bytes, and the coder's loads end with its coding.
     - ``make speed_gates`` (clean RTL passes, both gate faults caught)
   * - 29
     - The symbol-queue proof still names the coder's byte ports, so it stops
       at elaboration, and no target that CI or ``make signoff`` runs calls
       it.
     - serious
     - Ports updated, and the proof joins the short checks of the build.
     - ``make queue_proof`` in ``make speed_checks``
   * - 30
     - The specification still gives a 16-bit count, one byte a cycle and a
       latency of 160n + 600, which a 65,535-byte subtree with a 65,536-byte
       run exceeds (10,493,892 cycles against 10,486,200).
     - serious
     - The specification gives 18 bits, the run hand-over, and the bound
       Cn + 600 + ceil(R / 8).
     - ``make runs_bench`` (``runs_latency`` and ``runs_wrap`` check that
       bound)
   * - 31
     - The clock-gating table says the coder gate runs until the last code
       byte is taken and stops when TLAST leaves. With a 3,002-byte run it
       stops 377 edges before TLAST.
     - minor
     - The table says the gate runs until the coder has handed over its last
       run, and that the packer writes on the free clock.
     - the clock-gate bench
   * - 32
     - The fault ``coder_pending_carry`` of the release 1.0 configuration no
       longer applies to the coder.
     - minor
     - None at this commit: that configuration runs at tag v1.5. The same
       fault (fill bytes forced to 0xFF) fails the main bench's
       ``test=errors`` and ``test=corner_cases`` on the new RTL.
     - the review's runs, not repeated in the build
   * - 33
     - With TREADY held low, 256 entries in the SRAMs and one more offered,
       a write taken into the only request register either overwrites the
       oldest entry or sits there, so that the empty head register can never
       ask for its read when TREADY rises, and the queue stops for good.
     - serious
     - A write is asked only while fewer than 256 entries are stored, and a
       granted write never waits on TREADY, so a read follows it.
     - ``queue_full`` of ``make code_queue_bench`` (256 entries behind a
       196,610-byte run, then every byte checked); fault
       ``queue_full_ignored``
   * - 34
     - An entry being read back is counted neither in the SRAMs nor in the
       head register, so a packer entry offered in those cycles passes the
       bypass and overtakes it, and IDLE can rise before the last beat has
       left.
     - serious
     - The entry counts as queued from its read until it is in the head
       register. The bypass and the idle flag both wait for it.
     - ``queue_drain`` of ``make code_queue_bench``; fault
       ``queue_read_overtaken``
   * - 35
     - "Gives up its last beat in that cycle" would let TREADY reach the head
       register, the bulk count and the packer, about 175 loads on a port at
       +11 ps.
     - serious
     - Full beats go from the beat assembly to the slice as before while
       the queue is empty, and the head register empties when the slice's
       spare register is empty, a register. TREADY reaches only the slice.
     - the worst paths of the layout (run 057)
   * - 36
     - The queue does not fit the goal of 67% utilization: only 24.7 um2 are
       left, and the plan's registers and selects need about 110 to 140 um2.
     - serious
     - Not met after three layouts: 67.52%, 67.09%, and 67.1% already at
       routing without the hand-over FIFO and the head register's data,
       where clock-tree hold repair on the scan inputs grew by more than
       those saved. The goal stays, and the best figure (67.09%) stands in
       ``signoff/pending`` with its cause.
     - ``check_database`` of ``make speed_checks`` and the sign-off goals
       (runs 057 and 059)
   * - 37
     - "Every pin of the SRAM is driven from a register" is false: the queue
       adds a select level at the address, CE, WE and write data of SRAMs 2
       and 3, and a select between the two SRAMs' read data before any
       register.
     - minor
     - The plan states the select levels, and the SRAM write and address
       class and the SRAM check cover the pins.
     - ``make sram_check`` and ``make speed_classes``
   * - 38
     - A core reset loses every packet still in the queue, up to about 255
       whole packets, while the documents said that only the subtree in
       flight is lost.
     - minor
     - *gec specification*, *gec interface* and *gec integration notes* say
       that every packet whose TLAST beat has not been transferred is lost,
       and how the node source restarts.
     - none beyond the documents
   * - 39
     - A write can wait about 257 cycles, not 128; the grant rule allows 16
       accesses a slot, about six of them reads; the longest bulk entry is
       24,576 beats; the latency table leaves out the head register; the
       SRAMs are used whenever TREADY stalls a beat, not only behind a bulk
       entry.
     - minor
     - The plan gives these figures. Full beats bypass the head register
       while the queue is empty, and no write is asked while the slice's
       spare register is full, so a held code stream alone never uses the
       SRAMs and stops the node input after as many beats as before.
     - ``test=backpressure`` of the main bench (each held stall reaches the
       node input), run 059
