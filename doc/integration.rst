=====================
gec integration notes
=====================

gec is a flat ASAP7 hard macro of 277.452 x 184.950 um that codes lidar octree
occupancy bytes into a range-coded stream. It contains eleven SRAM macros and
runs its core at 1.375 GHz, or at 1.6 GHz in the speed grade of releases
1.5 to 1.7. The node stream enters on the west edge, the code stream leaves
on the east edge, and AXI4-Lite, the clocks, the resets and scan are on the
north edge. The ports and registers are specified in
*gec interface*.

The figures below come from release run 018: the routed layout of commit
5d3d23b (release 1.0) and its whole sign-off run, which gave SIGNOFF PASS
with ``--release``. The layout equals that of commit a53a498 (run 011).
Release 1.1 changes the block by an ECO on that layout, release 1.2 adds
spare cells to the layout of 1.1, and release 1.3 rewires some of them in
metal only. Release 1.4 lays the block out again with less power,
release 1.5 is its 1.6 GHz speed grade, release 1.6 mends its range coder
and SRAM check timing, and release 1.7 adds the code queue, each laid out
again at 1.6 GHz. The sections below give
what each changes for you, the latest first.

Release 1.7
===========

Release 1.7 is the block of release 1.6 with a code queue, so that a long run
of pending bytes no longer holds up the subtrees coded after it. It fits the
place of 1.0 to 1.6 in the SoC. It is not signed off: its utilization,
67.09%, misses the speed grade's goal of 67% (README, Targets and results).

What stays as it was in release 1.6:

* the pins, the outline and the power grid, so the abstract LEF of 1.7 is
  byte for byte ``views/gec.lef``;
* the clocks (clk at 625 ps, axil_clk at 1,250 ps, divided by two outside the
  block), the port budgets, the register map and the reset minimums;
* the code of every subtree, byte for byte, and the latency bound;
* how soon a held ``m_axis_code_tready`` holds back the node input while no
  long run is being sent.

What changes:

* Throughput. Coding keeps 160 clk cycles a symbol when a run of pending
  bytes of any length a subtree can give is followed at once by dense coding;
  1.6 stopped the array for about R / 8 - 1,600 cycles there.
* Queued packets. Behind a long run the block can hold the code of many whole
  subtrees that it has accepted, up to 256 beats or bulk entries in weight
  SRAMs 2 and 3. A core reset loses all of them (see Resets).
* The Liberty models, in ``views/1.7``, have the same arcs as 1.6. With the
  hand-off constraints the block times the code-stream outputs at +18.3 ps
  and the scan outputs at +17.1 ps at SS (1.6: +22.9 and +19.0 ps), and the
  models, whose arcs are about 4 ps more pessimistic, at +14.5 and +13.2 ps.
* Power for your budget (sign-off power check at TT, workload activity,
  SRAM share an estimate). Over the coding phase of the workload the block
  takes 133.38 mW at 1.6 GHz, 41.27 mW of it in the standard cells (1.6:
  132.84 and 40.96 mW), 3,318.3 nJ in the standard cells. The workload
  never uses the code queue.
* Static drop: 1.25% on VDD and 1.62% on VSS, against 1.44% and 1.84%.
* Scan: 16 chains, 14 of 859 flops, one of 853 and the axil_clk chain of 460
  (1.6: 850, 847 and 460). Shift stays at 100 MHz.

Release 1.6
===========

Release 1.6 is the block at 1.6 GHz again, with the range coder's pending
count widened, long runs of pending bytes written up to eight bytes a cycle,
and the SRAM setup and hold times timed with their 10%. It fits the place of
1.0 to 1.5 in the SoC.

What stays as it was in release 1.5:

* the pins, the outline and the power grid, so the abstract LEF of 1.6 is
  byte for byte ``views/gec.lef``;
* the clocks (clk at 625 ps, axil_clk at 1,250 ps, divided by two outside the
  block), the port budgets, the register map and the reset minimums;
* the code of every subtree, byte for byte, wherever 1.5 coded it right.

What changes:

* Long subtrees. A subtree of up to 65,535 bytes is coded right whatever run
  of pending bytes it builds; 1.5 lost a run that took the count past 65,535.
* The code stream. A long run of pending bytes now leaves as full beats back
  to back, up to eight bytes a cycle, where 1.5 assembled one byte a cycle.
  Latency from idle is within Cn + 600 + ceil(R / 8) clk cycles, with R the
  longest run in the subtree (*gec specification*, Latency).
* The Liberty models, in ``views/1.6``, have the same arcs as 1.5. Their
  setup and hold to the SRAMs now carry the 10% that the SRAM's typical view
  leaves out. Timed with these models and the hand-off constraints, the
  code-stream outputs keep +22.9 ps and the scan outputs +19.0 ps at SS
  (1.5: +8.9 and +6.0 ps), because the ECO now aims every port path at
  20 ps without clock reconvergence credit. The hand-off constraints count
  the port budgets from the mean clock arrival that the place-and-route
  timer computes; OpenSTA computes it about 2 ps later at SS, so it reads
  the hold of the inputs at SS about 2 ps lower (a listed miss of the view
  check).
* Power for your budget (sign-off power check at TT, workload activity,
  SRAM share an estimate). Over the coding phase of the workload
  the block takes 132.84 mW at 1.6 GHz, 40.96 mW of it in the standard cells
  (1.5: 132.05 and 40.18 mW): flops 21.18, clock tree 7.12 and other cells
  12.65 mW. The coding phase takes 80,402 ns, so the standard cells use
  3,293 nJ against 3,230 nJ in 1.5, and the block 10,680 nJ.
* Static drop: 1.44% on VDD and 1.84% on VSS, against 1.46% and 1.83%.
* Scan: 16 chains, 14 of 850 flops, one of 847 and the axil_clk chain of 460
  (1.5: 843, 836 and 460), since the packer's run register and queue, less the
  coder's byte emitter, add 109 flops. Shift stays at 100 MHz.

Release 1.5
===========

Release 1.5 is the 1.6 GHz speed grade: the function of release 1.4 closed
with clk at 625 ps and axil_clk at 1,250 ps (800 MHz), still clk divided by
two outside the block and synchronous to it. It fits the place of 1.0 to
1.4 in the SoC.

What stays as it was in release 1.4:

* the pins, the outline and the power grid, so the abstract LEF of 1.5 is
  byte for byte ``views/gec.lef``;
* the RTL, the function, the register map and the reset minimums in clock
  cycles (16 clk cycles for ``rst_n``, 8 axil_clk cycles for
  ``s_axil_aresetn``, which at the new clocks are 10.0 ns each);
* the throughput of 160 clk cycles a symbol, which at 1.6 GHz is 10.0 M
  symbols/s against 8.6 M;
* the port budgets, counted from the mean clock arrival at the block's
  registers: 290 ps on the node stream, 365 ps on the code stream, 800 ps on
  AXI4-Lite against axil_clk, 365 ps on the other ports.

What changes:

* Clocks. Drive clk at 625 ps and axil_clk at 1,250 ps, with the same
  uncertainty. Inside the block the budgets leave 313 ps for the node
  stream, 238 ps for the code stream and 428 ps for AXI4-Lite.
* Clock latency. The tree is built from BUFx12f up again, as in 1.0 to 1.3,
  and ends between 234 and 260 ps at SS and between 140 and 162 ps at FF
  (1.4: 233 to 336 ps and 140 to 181 ps).
* The Liberty models, in ``views/1.5``, have the same arcs as 1.4. At SS,
  clk-to-output of the code stream is 331 to 372 ps (1.4: 375 to 446 ps),
  of ``s_axis_node_tready`` 387 to 396 ps (479 to 483 ps), and the node
  stream's inputs need 4 to 38 ps more setup than in 1.4. Timed with these
  models and the budgets above, the code-stream outputs keep +8.9 ps and the
  scan outputs +6.0 ps at SS. The models carry no clock reconvergence
  credit, so the flat sign-off timing of the block reads more.
* Power for your budget (sign-off power check at TT, workload activity,
  SRAM share an estimate). Over the coding phase of the workload the block
  takes 132.05 mW at 1.6 GHz, 40.18 mW of it in the standard cells (1.4 at
  1.375 GHz: 118.93 and 33.71 mW). The workload's coding phase takes
  80,405 ns against 93,527 ns, so its energy falls from 11,123 to 10,617 nJ;
  the standard cells' share rises from 3,153 to 3,230 nJ.
* Static drop: 1.46% on VDD and 1.83% on VSS, against 0.98% and 1.47%.
* Scan: 16 chains, 14 of 843 flops, one of 836 and the axil_clk chain of
  460, as in 1.4. Shift stays at 100 MHz.
* The spare cells: placed by the rules of release 1.2 on the new placement.

Release 1.4
===========

Release 1.4 is a new layout of the function of release 1.3 with less
standard-cell power, in the same outline with the same pins. It is signed
off (release run 044, commit 3728d42).

What stays as it was in release 1.3:

* the pins, the outline and the power grid, so the abstract LEF of 1.4 is
  byte for byte ``views/gec.lef``;
* the function, the register map and the reset minimums, so software cannot
  tell 1.4 from 1.3, and every output port carries the values of 1.3 in
  every cycle;
* the throughput, 160 cycles a symbol.

What changes:

* Power for your budget (sign-off power check at TT, workload activity,
  SRAM share an estimate). Over the coding phase of the workload, from its
  first node beat, the standard cells take 33.71 mW against 44.69 mW in 1.3,
  and the block 118.93 mW against 129.91. Over the whole workload, table
  loading included, the figures are 26.58 mW against 37.44, and 110.90 mW
  against 121.76. Leakage at TT is 1.459 mW against 1.486; at SS it is
  about seven times higher.
* Clock latency. The 32 new clock gates add a gate level to most clk
  branches, and the tree is balanced to them. In the Liberty models the clk
  insertion delay is 200 to 317 ps at SS (1.3: 181 to 253 ps) and 127 to
  190 ps at FF (1.3: 116 to 175 ps). Balance the SoC's clk tree to the new
  figures.
* The Liberty models, in ``views/1.4``, have the same 524 arcs as 1.3. Their
  values follow the later clock. At SS, clk-to-output of the code stream
  rises by 10 to 115 ps (``m_axis_code_tdata[30]`` from 331 to 446 ps) and
  of ``s_axis_node_tready`` by 42 to 55 ps, and the node stream's inputs need
  41 to 70 ps less setup and 36 to 67 ps more hold. At FF the changes are
  within 30 ps. The AXI4-Lite arcs move by up to 48 ps either way at SS,
  since axil_clk's tree was built again.
* Scan: 16 chains through every flop, those behind the new gates included:
  14 of 843 flops, one of 836 and the axil_clk chain of 460. The shift
  length falls from 865 to 843 cycles.
* The spare cells: 42 clusters placed by the rules of release 1.2 on the new
  placement, every cell within 26.5 um of a complete cluster.
* Static drop: 0.98% on VDD and 1.47% on VSS, against 1.33% and 1.31%.

Release 1.3
===========

Release 1.3 adds CTRL.FREEZE (bit 1). While it is 1, the four counters hold,
so software can read them as one consistent set (*gec interface*, Freezing
the counters). The change is made in metal only: 14 spare cells of release
1.2 are rewired and 42 nets routed again, and every cell of 1.2, spare or
fill, keeps its kind and place. *gec specification*, Metal fix of release
1.3, gives the logic and the flow.

What stays as it was in release 1.2:

* the base layers, so a 1.3 wafer can start from the masks of 1.2 below M1;
* the outline, the pins and the power grid (M8 and M9), and the layers V7, M8
  and V8 as well, so the abstract LEF of 1.3 is byte for byte that of 1.0 to
  1.2;
* the clock trees, except that one spare flop joins an axil_clk leaf, which
  moves the mean axil_clk latency by 0.1 ps (245.5 ps at SS, from the
  project's clock report) and leaves clk's as it was;
* the throughput (160 cycles a symbol), the drop (1.33% VDD, 1.31% VSS),
  utilization (66.20%), leakage (1.488 mW at TT) and the power on the
  workload (121.76 mW).

What changes:

* The register map: CTRL bit 1 is FREEZE and reads back. It reads 0 in
  releases 1.0 to 1.2, so software tells 1.3 from them by writing FREEZE and
  reading CTRL. FREEZE is 0 after either reset, so software that never writes
  it sees release 1.2.
* The masks M1 to M7 and V1 to V6, thirteen in all.
* The Liberty models, in ``views/1.3``. They have the arcs of 1.2, 392 in
  each, with values within about 1 ps of 1.2's.
* Scan chain 15 takes the FREEZE flop after ``u_regs.bresp_q[1]`` and grows
  from 459 to 460 flops. It changes from odd to even length, so its
  ``scan_out`` now gives a bit true rather than inverted. The longest chain,
  and so the shift length, stays at 865 cycles.

The spares left for the next fix are 41 or 42 of every kind but AND2 (34
left) and AO32 (39). The fix took eight AND2 cells, one a cluster, so the
AND2 that lies nearest a cell of the north strip can now be up to 94 um away,
against 26 to 28 um for every kind untouched. ``make eco2_spare_check``
reports the spares used and left in each cluster.

Release 1.2
===========

Release 1.2 adds 756 spare cells in 42 clusters to the free sites of the
routed layout of release 1.1, so that the next fix can be made in metal only.
The function, the netlist of 1.1 and the place of every cell of 1.1 are
unchanged. *gec specification*, Spare cells, gives the clusters and how they
were placed.

What stays as it was in release 1.1:

* the outline, the pins, their layers and order, and the power grid, so the
  abstract LEF of 1.2 is byte for byte that of 1.0 and 1.1;
* the function and the register map, so software cannot tell 1.2 from 1.1;
* the scan chains, whose lengths and polarities are those of 1.1 under Scan,
  because the spare flops are in none of them;
* the clock trees, which reach no spare cell.

What changes:

* The spare cells and their tie cells take 89 um2, so utilization rises from
  66.02% to 66.20%. Their leakage is 0.09 uW at TT in the sign-off run's power analysis,
  against 1.49 mW for the whole block, and the total power on the workload
  stays at 121.76 mW.
* The Liberty models in ``views/1.2``, whose arcs are those of 1.1 with the
  area of the spare cells added. Use the models of the release that you build
  with.
* 46 signal nets of 1.1 have short local detours where the router made room
  for the tie wires. Their timing is part of the sign-off run of 1.2, whose
  worst setup slack at SS is +22.7 ps against +23.8 ps in 1.1 (see the run
  record of release 1.2 for why it moved) and whose hold slack is unchanged.

Using the spare cells
---------------------

This section is for the designer of the next fix. Every spare cell is named
``spare_cNN_KIND`` for cluster NN (``spare_c17_nand2``, for example), and the
tie nets are ``spare_cNN_lo`` and ``spare_cNN_hi``. A query on the prefix
``spare_`` finds them all, and ``make spare_check`` lists the clusters and
the kinds. Every standard cell of the block lies within 30 um of the centre of
a complete cluster (26.1 um at most in release 1.2).

To use a spare cell, disconnect its inputs from the tie net and connect them
to the fix's nets, then connect its output. The tie cells give the fix its
constants, and the sweep of the ECO flow keeps every cell named ``spare_``,
even a tie cell whose net has no load left. The spare flops are scan flops (SDFHx1) with clock, data, scan input
and scan enable on the tie-high. A flop that you use must also be joined to a
leaf of the clock tree near it, and to a scan chain as *gec specification*,
Scan chains in later ECOs, asks. The spare cells carry dont_touch in the
routed database, so clear it on the cells that you use before repair, and
route only the changed nets. ``[frozen]`` with ``base_layers`` in the
fix's sign-off configuration then holds the base layers of 1.2.

Release 1.1
===========

Release 1.1 adds one read-only register, CODE_STALLS at 0x001C, which counts
the clk cycles in which ``m_axis_code_tvalid`` is 1 and
``m_axis_code_tready`` is 0 (*gec interface*, Registers). Software can tell
from it whether a slow code stream is the encoder or the DMA holding TREADY
low. The change was made as an ECO on the routed layout of release 1.0: 398
cells were added in the free sites near the core control, 169 gates of the
old read-data decoding were removed, and no cell of release 1.0 moved.

What stays as it was in release 1.0:

* the outline, the pins, their layers and order, and the power grid, so the
  abstract LEF of 1.1 is byte for byte that of 1.0 and your floorplan stands;
* the clock trees, with the 34 new flops joined to leaves of the ``clk`` tree,
  and the clock ports' insertion delays within 0.9 ps of the table under
  Clocks;
* the port budgets, the supply and the drop (1.33% VDD, 1.31% VSS), and the
  power on the workload to within 0.1 mW.

What changes:

* The register map. 0x001C reads SLVERR in release 1.0 and returns
  CODE_STALLS in 1.1, so software can tell the releases apart by it.
* The Liberty models, which are in ``views/1.1``. Their arcs are those of
  1.0 with values that differ by a few picoseconds, because the new logic
  loads ``m_axis_code_tready`` with one more gate and changes the read-data
  path. Use the models of the release that you build with.
* The scan chains 0 to 3, which take the 34 new flops (see Scan). Chains 2
  and 3 change from odd to even length, so their ``scan_out`` now gives a bit
  true rather than inverted.

Outline and pins
================

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Item
     - Value
   * - Die
     - 277.452 x 184.950 um (51,315 um2), origin at the lower left corner
   * - Core
     - 273.132 x 180.630 um, 2.16 um in from the die on every side
   * - Signal routing inside the block
     - M2 to M7, with the cell rails on M1 and M2
   * - Power mesh
     - M8 and M9, with the M9 straps as supply pins
   * - Signal pins
     - M4 on the west and east edges, M5 on the north edge, none on the
       south edge

Every signal pin is a 0.084 um long shape on the die edge, 0.024 um wide.
The spans below give the pin centres along the edge, measured from the lower
left corner of the die, and the abstract LEF gives each pin's exact position.

.. list-table::
   :header-rows: 1
   :widths: 10 8 54 10 18

   * - Edge
     - Layer
     - Pins
     - Count
     - Span (um)
   * - west
     - M4
     - ``s_axis_node_*``
     - 39
     - y 170.89 to 181.45
   * - east
     - M4
     - ``m_axis_code_*``
     - 75
     - y 149.29 to 170.03
   * - north
     - M5
     - ``scan_in[1]`` to ``[9]``, ``scan_in[11]`` to ``[15]``
     - 14
     - x 60.97 to 62.22
   * - north
     - M5
     - AXI4-Lite write address (bits 15:2), write data and write response,
       with ``axil_clk`` at x 101.68 and ``s_axil_aresetn`` at x 105.61
       among them
     - 60
     - x 97.74 to 105.90
   * - north
     - M5
     - ``rst_n``
     - 1
     - x 106.09
   * - north
     - M5
     - AXI4-Lite read address (bits 15:2), read data and read response
     - 52
     - x 106.28 to 119.63
   * - north
     - M5
     - ``clk``
     - 1
     - x 121.84
   * - north
     - M5
     - ``scan_out[15:0]``
     - 16
     - x 134.03 to 143.34
   * - north
     - M5
     - ``scan_en``
     - 1
     - x 183.47
   * - north
     - M5
     - ``s_axil_awaddr[1:0]``, ``s_axil_araddr[1:0]``, ``scan_in[0]``,
       ``scan_in[10]``
     - 6
     - x 266.41 to 266.89

The address bits 1:0 are not read by the block, because every access is a
whole word. ``scan_in[0]`` and ``scan_in[10]`` sit beside them at the east
end of the north edge, about 205 um from the other scan inputs.

The block's M8 and M9 mesh covers the whole die, so route no chip signal over
the block, and reach the supply straps on M9 from above.

Clocks
======

The block takes two clocks, and the chip must generate both.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - Port
     - Period
     - Source
   * - ``clk``
     - 727 ps
     - 1.375 GHz core clock, one quarter of the LPDDR5-5500 data rate
   * - ``axil_clk``
     - 1454 ps
     - ``clk`` divided by two outside the block, with its rising edges on
       every other rising edge of ``clk``

There are no synchronizers between the two clocks inside the block. Every
path between them is timed as a single-cycle path of 727 ps, so the rising
edges at the two clock ports must be no more than 20 ps apart in either
direction. The block's constraints add these 20 ps to the setup and hold
uncertainty of the paths between the clocks. The Liberty models do not
contain these internal paths, so chip-level timing cannot check the skew for
you. Place the divider close to the block and balance the two clock routes to
the ports.

Inside the block each clock has its own tree, and the two trees are balanced
against each other. The table gives the insertion delay from each clock port
to the clock pins of its registers, midway between the early and late
arrivals, in the routed layout of release 1.0. The skew is the spread
between the earliest and the latest register.

.. list-table::
   :header-rows: 1
   :widths: 16 10 14 14 14 14 18

   * - Clock
     - Corner
     - Registers
     - Min (ps)
     - Mean (ps)
     - Max (ps)
     - Skew (ps)
   * - ``clk``
     - SS
     - 12,604
     - 231.5
     - 238.9
     - 264.3
     - 32.8
   * - ``clk``
     - FF
     - 12,604
     - 140.2
     - 146.7
     - 170.1
     - 29.9
   * - ``axil_clk``
     - SS
     - 459
     - 242.7
     - 244.5
     - 245.8
     - 3.1
   * - ``axil_clk``
     - FF
     - 459
     - 143.6
     - 145.3
     - 146.4
     - 2.8

The mean arrival of ``axil_clk`` is 5.6 ps later than that of ``clk`` at SS
and 1.4 ps earlier at FF. The SRAM clock pins are on the ``clk`` tree and are
not counted in the table.

Drive and sample the AXI4-Lite port in the ``axil_clk`` domain. Both clocks
must run while either reset is asserted, because both resets are synchronous.

Port timing
===========

Every port is registered at the boundary. The ready inputs of the output
interfaces (``m_axis_code_tready``, ``s_axil_bready`` and ``s_axil_rready``)
also drive the load enables of their own output register slice. The block is
timed with the external delays below, against the clock given, with a minimum
delay of 0 ps. Each input is assumed to be driven by a BUFx4_ASAP7_75t_L, and
each output drives the load given.

.. list-table::
   :header-rows: 1
   :widths: 26 9 12 17 17 19

   * - Ports
     - Edge
     - Clock
     - Input delay
     - Output delay
     - Output load
   * - ``s_axis_node_*``
     - west
     - clk
     - 290 ps
     - 290 ps
     - 5 fF
   * - ``m_axis_code_*``
     - east
     - clk
     - 365 ps
     - 365 ps
     - 10 fF
   * - ``s_axil_*``
     - north
     - axil_clk
     - 800 ps
     - 800 ps
     - 5 fF
   * - ``rst_n``, ``scan_en``, ``scan_in[14:0]``
     - north
     - clk
     - 365 ps
     - 
     - 
   * - ``scan_out[14:0]``
     - north
     - clk
     - 
     - 365 ps
     - 5 fF
   * - ``scan_in[15]``, ``scan_out[15]``
     - north
     - axil_clk
     - 365 ps
     - 365 ps
     - 5 fF
   * - every port, scan shift
     - 
     - 10 ns
     - 3 ns
     - 3 ns
     - 5 fF

Both delays count from the mean clock arrival at the block's registers, which
is the edge at the clock port plus the mean insertion delay given above. The
input delay is the latest time after that edge at which the chip's signal may
arrive at the pin. The output delay is the time that the chip's path from the
pin to its capturing register needs. The node stream
source sits close to the block, and the DMA port of the code stream is far
away, which sets the larger figure on the east edge. Within its 365 ps,
``m_axis_code_tready`` reaches 74 load enables inside the block, so deliver it
as early as you can.

Resets
======

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Port
     - Minimum length
     - Clears
   * - ``rst_n``
     - 16 clk cycles
     - the core: encoder state, configuration copy, queues, coder, output
       slice, STATUS, counters and CTRL.ENABLE
   * - ``s_axil_aresetn``
     - 8 axil_clk cycles
     - the AXI4-Lite port, CTRL and SHIFTS (the staging register's content
       becomes undefined)

Both resets are synchronous and active low. The table contents survive both,
so you do not need to reload the tables after a reset. At power-up, assert
both resets at their minimum length or longer.

A core reset alone abandons the subtree in flight and loses every code packet
whose TLAST beat has not been transferred. Behind a long run of pending bytes
the block can hold the packets of many whole subtrees that it has already
accepted, so count the packets that the DMA channel has received and restart
from the first subtree whose packet did not arrive whole. The packet being
sent ends without TLAST. Reset the DMA channel that takes ``m_axis_code``
together with the core, so that it discards the partial packet instead of
joining it to the next one. A core reset also clears CTRL.ENABLE, and the
block accepts no node beat until software enables it again. Before that, the
node source must restart at a subtree root. The sequence is:

1. Hold ``rst_n`` low for at least 16 clk cycles and reset the DMA channel.
2. Restart the node source at a subtree root.
3. Write CTRL.ENABLE to 1. SHIFTS and the tables are kept.

An AXI reset alone clears CTRL and SHIFTS. The core finishes the subtree in
flight with the configuration it started with, closes its packet with TLAST
and stops. Software then writes SHIFTS and enables the encoder again.

Enable, stop and configuration
==============================

Load the tables and SHIFTS while CTRL.ENABLE is 0, then write 1 to ENABLE.
The core copies SHIFTS when it starts, so a later write to SHIFTS takes effect
only at the next start, and a subtree is always coded with one configuration.
To stop, write 0 to ENABLE and poll STATUS until RUNNING is 0. The core first
accepts and codes the rest of the open subtree. An ENABLE written during the
stop is held until the core is stopped and idle, and no new subtree is
accepted meanwhile. Table writes are refused with SLVERR unless the encoder is
stopped and idle.

Power
=====

VDD and VSS are the block's M9 straps, 34 a rail, 1.6 um wide and 8 um apart
within a rail, each running the full height of the die. The VSS straps are
centred at x = 6.16 + 8k um and the VDD straps at x = 10.16 + 8k um, for
k = 0 to 33. Connect every strap that lies under one of your supply bumps.

The static drop of each rail, from the bumps down to the cells, must stay
within 3% of the supply. The block's own drop and that of the chip's grid
above it add, so the chip keeps only the share that the block leaves.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Rail
     - Block drop, sign-off run 018
     - Worst point (um)
     - Left to the chip
   * - VDD
     - 1.33% (9.3 mV)
     - a clock buffer at 108.2, 47.8
     - 1.67% (11.7 mV)
   * - VSS
     - 1.31% (9.2 mV)
     - the bias SRAM at 271.1, 92.3
     - 1.69% (11.8 mV)

The drop was computed at the typical corner (0.7 V, so 3% is 21 mV) with the
power of the sustained workload (121.7 mW in sign-off run 018), fed from the
bump grid below.

.. list-table::
   :header-rows: 1
   :widths: 12 10 39 39

   * - Rail
     - Bumps
     - Columns, x (um)
     - Rows, y (um)
   * - VSS
     - 15
     - 38.73 to 238.73, 50 apart
     - 42.48, 92.48 and 142.48
   * - VDD
     - 24
     - 13.73 to 263.73, 50 apart
     - 17.48 to 167.48, 50 apart

The bumps stand on a 25 um grid centred on the die, with a VSS bump at the
centre (138.73, 92.48 um). Each rail's bumps are 50 um apart and staggered by
one grid step against the other rail's. Each pad is 16 um wide and covers two
straps of its rail. The analysis feeds each of those straps at three points,
at the pad's centre and 5 um either side, which gives 144 feed points on VDD
and 90 on VSS. This grid is an assumption of the analysis, not the chip's. If
your bumps lie elsewhere, the drop must be computed again with their
positions. They are settings of the flow (Power grid), and
``make supply_points`` turns them into the analysis' feed points.

The SRAM power rests on the specification's estimate of 5 mW for each active
256x256 or 2048x39 SRAM (five of them) and 3 mW for each smaller one (six),
43 mW for all eleven. The analysis adds this estimate to the power that the
kit's SRAM models state themselves, which brought the SRAMs to 84.3 mW of the
121.7 mW. The standard-cell power comes from the activity of the sustained
workload. The drop figures are therefore estimates.

Scan
====

The block has full scan in 16 chains, from ``scan_in[i]`` to ``scan_out[i]``.
The chains are stitched by the layout after placement, so the synthesized
netlist has none and its ``scan_out`` pins are tied low. Use the routed
netlist of the views for test. The lengths below are those of the routed
layouts of release 1.0 (13,063 flops) and release 1.1 (13,097 flops). Release
1.2 keeps the chains of 1.1, and its 84 spare flops are in none of them. The
ECO of 1.1 put each new flop into the chain of the nearest flop on the same
clock, so 24 of its 34 flops went into chain 1. A full load or unload of the
chains therefore takes 865 shift cycles in releases 1.1 and 1.2 (8.65 us at
100 MHz), against 841 in release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 14 14 18 18 36

   * - Chains
     - Clock
     - Length in 1.0
     - Length in 1.1
     - At ``scan_out`` in 1.1
   * - 0
     - ``clk``
     - 841
     - 847
     - inverted
   * - 1
     - ``clk``
     - 841
     - 865
     - inverted
   * - 2
     - ``clk``
     - 841
     - 844
     - true
   * - 3
     - ``clk``
     - 841
     - 842
     - true
   * - 4 to 13
     - ``clk``
     - 841 each
     - 841 each
     - inverted
   * - 14
     - ``clk``
     - 830
     - 830
     - true
   * - 15
     - ``axil_clk``
     - 459
     - 459
     - inverted

Every scan flop (SDFH) has only an inverting output (QN), and each stage
shifts the inverted value on. A bit therefore leaves a chain of odd length
inverted and a chain of even length true. The scan shift simulation of run
018 shifted patterns through every chain of the routed netlist with these
lengths and polarities, and that of release run 024 did the same for release
1.1. No chain crosses between the clocks, so the chains need no lockup
latch.

Hold ``scan_en`` at 1 to shift and at 0 in functional mode. Shift with both
clocks at 100 MHz (10 ns) and their rising edges aligned. In this mode
``axil_clk`` is not ``clk`` divided by two, so the divider must be bypassed.
``scan_en`` is also the test enable of each of the seven clock gates (lane
groups, drain chains and coder), so every register shifts while it is 1. In
functional mode ``scan_in`` is ignored and ``scan_out`` carries no meaning.

Hand-off views
==============

``make views`` writes the views below from the routed layout into
``build/gec/views``, and first rebuilds the layout if any of its inputs has
changed.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - View
     - Content
     - Rests on
   * - GDS
     - layout of the block merged with the standard-cell layouts
     - The SRAMs are the kit's abstract macros with no layout. The chip must
       supply memories with the same footprint and pins.
   * - LEF
     - outline, signal pins, the M9 supply straps as pins, and obstructions
       over the whole die on M1 to M8
     - the routed layout
   * - Liberty, SS and FF
     - timing model of the ports at SS (0.63 V, 100 C) and at FF
     - SRAM timing views at the typical corner only, with their delays
       derated by 10% each way and, from release 1.6, their setup and hold
       times raised by 10%, so figures through an SRAM are estimates
   * - netlist
     - Verilog netlist after routing, with the scan chains
     - 
   * - SPEF, SS and FF
     - parasitics of the routed block
     - The kit has one set of extraction rules, so ``gec_ss.spef`` and
       ``gec_ff.spef`` carry the same wire values. Read either one with each
       corner's libraries.
   * - SDC, functional and scan shift, each at SS and FF
     - the block's constraints as the timer read them on the routed layout
     - Every number is written out in plain form, with no script to source.
       The port delays include the block's clock arrival, which differs
       between SS and FF, so each corner has its own file.

The LEF and both Liberty models are also kept in ``views/`` of the
repository, and each whole sign-off run compares them with the rebuilt ones,
so a change in the block that changes them shows as a failure there.
``make views_update`` copies them from a new build into ``views/``, and
``make views_check`` reads every view back and checks it against the routed
layout. Any power figure that includes the SRAMs rests on the estimate given
under Power.

The views of release 1.1 come from ``make eco_views`` into
``build/gec_eco1/views``, and its LEF and Liberty models are kept in
``views/1.1``. The same view scripts write them and ``make eco_views_check``
reads them back, and it also checks that the LEF of 1.1 equals
``views/gec.lef`` byte for byte. The views of release 1.2 come the same way
from ``make spares_views`` into ``build/gec_spares/views``, are kept in
``views/1.2``, and are read back by ``make spares_views_check``.

Timing models
-------------

Time the block with the same 5% derate on cell delays that you give every
other cell. The models' clock-to-output arcs are nominal, and their setup and
hold arcs already contain the block's derates, which a cell delay derate
does not reach. With that derate and the budgets of Port timing around it,
each model gives the block's own port slack within 3.5 ps at SS and FF.
Without it, on an earlier layout, the outputs came out 10 to 26 ps better
than the block, in setup and in hold.

The models are written with ``scan_en`` held at 0, so ``scan_en`` has no
arc. Hold it at 0 in functional timing. The address bits 1:0 of
``s_axil_awaddr`` and ``s_axil_araddr`` have no arc either, because the block
never reads them. The ``clk`` pin carries its whole port net, 12.7 fF, as
one capacitance, so a driver into it is about 3 ps slower than into the real
wire. ``clk`` ports therefore come out about 3 ps off in the model, inputs
better and outputs worse in setup.

Constraints
-----------

Each SDC gives the port delays as plain numbers from the edge at the clock
port. They add the budgets of Port timing to the clock arrival at the
register nearest the mean, which the file header names with its early and
late arrival. Inputs count from the late arrival for setup and the early
one for hold, and outputs from the early arrival for setup and the late one
for hold. The block's own timing, which names that register as a reference
pin, credits clock reconvergence between it and the launching register. A
capture register in the chip does not share that path, so the output slack
with these files is lower than the block's own by up to 26 ps at SS
(``s_axil_*``), 17 ps (``m_axis_code_*``), 14 ps (``scan_out``) and 8 ps
(``s_axis_node_tready``).

OpenSTA passes no clock through a clock gate whose test enable is held at 1.
With ``gec_shift_*.sdc`` it therefore leaves the registers behind the clock
gates untimed (14,326 unconstrained endpoints at SS), so check scan shift
with a timer that passes the clock there.

Not yet checked
===============

The figures above rest on the block's own runs. The following have not been
run.

* No chip-level timing with the views, and no flat timing of the block inside
  a chip, has been run. The 20 ps skew between the clock ports is the chip's
  to meet and is not checked by the views.
* The bump grid is an assumption of the drop analysis, not the chip's. The
  chip's own grid, package and bumps have not been analysed.
* The SRAMs' timing rests on typical-only models and their power on the
  estimate above.
* The DRC deck of sign-off run 018 ran on 107 of the die's 532 windows of
  10 um, with the SRAMs taken as their LEF pins.
* Scan capture has not been checked, and no fault coverage has been
  measured.
