=====================
gec integration notes
=====================

gec is a flat ASAP7 hard macro of about 271 x 181 um with eleven SRAM macros.
Its outline is an estimate until RTL freeze, and every figure in these notes
is planned or estimated until the sign-off runs measure it. The node stream
enters on the west edge, the code stream leaves on the east edge, and
AXI4-Lite, the clocks, the resets and scan are on the north edge. The ports
and registers are specified in *gec interface*.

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
path between them is timed as a single-cycle path of 727 ps, so the two clock
ports must be skewed by no more than 20 ps in either direction. The block's
constraints add these 20 ps to the setup and hold uncertainty of the paths
between the clocks. The Liberty models do not contain these internal paths,
so chip-level timing cannot check the skew for you. Place the divider close
to the block and balance the two clock routes to the ports.

Drive and sample the AXI4-Lite port in the ``axil_clk`` domain. Both clocks
must run while either reset is asserted, because both resets are synchronous.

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

A core reset alone abandons the subtree in flight, and its code packet ends
without TLAST. Reset the DMA channel that takes ``m_axis_code`` together with
the core, so that it discards the partial packet instead of joining it to the
next one. A core reset also clears CTRL.ENABLE, and the block accepts no node
beat until software enables it again. Before that, the node source must
restart at a subtree root, either by sending the abandoned subtree again from
its root or by moving on to the next one. The sequence is:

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

The supply pins VDD and VSS are the block's M9 straps. The block uses M1 to M7
for signals and M8 and M9 for its power mesh, so no layer is left for chip
routing over the block.

The static drop is limited to 3% per rail for the block alone, measured from
its M9 pins. The chip's own drop to those pins adds to it, so the chip must
budget its own drop on top of these 3%. The analysis assumes 5 mW for each
active 256x256 or 2048x39 SRAM and 3 mW for each smaller SRAM, 43 mW for all
eleven, and takes the standard-cell power from the activity of the sustained
workload. These figures are estimates.

Ports
=====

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
   * - ``rst_n``, ``scan_en``
     - north
     - clk
     - 365 ps
     - 
     - 
   * - ``scan_out``
     - north
     - clk
     - 
     - 365 ps
     - 5 fF
   * - every port, scan shift
     - 
     - 10 ns
     - 3 ns
     - 3 ns
     - 5 fF

The input delay is the latest time after the clock edge at the block's clock
port at which the chip's signal may arrive at the pin. The output delay is the
time that the chip's path from the pin to its capturing register needs. The
node stream source sits close to the block, and the DMA port of the code
stream is far away, which sets the larger figure on the east edge. Within its
365 ps, ``m_axis_code_tready`` reaches 74 load enables inside the block, so
deliver it as early as you can.

Scan
====

The block has full scan in 16 chains, from ``scan_in[i]`` to
``scan_out[i]``. Hold ``scan_en`` at 1 to shift, with both clocks at 100 MHz,
and at 0 in functional mode. ``scan_en`` is also the test enable of every
clock gate, so all registers shift. In functional mode ``scan_in`` is ignored
and ``scan_out`` carries no meaning. The chain lengths are known after scan
stitching and will be delivered with the netlist.

Hand-off views
==============

The repository's Makefile builds the views below from the routed block. None
has been built yet.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - View
     - Content
     - Note
   * - GDS
     - layout of the block merged with the standard-cell layouts
     - The SRAMs are the kit's abstract macros and have no layout. The chip
       must supply memories with the same footprint and pins.
   * - LEF
     - outline, pins and obstructions
     - M1 to M9 obstructed over the block except at the pins
   * - Liberty
     - timing models at SS (0.63 V, 100 C) and FF
     - SRAM timing rests on a typical-only model, so the figures are
       estimates
   * - netlist
     - Verilog netlist after routing, with scan
     - 
   * - SPEF
     - parasitics of the routed block
     - 
   * - SDC
     - the block's constraints for the functional and scan shift modes
     - 
