========================================
Run 003: first routed block and sign-off
========================================

The flow from RTL to GDS ran in about 80 s. The routed block had no global
routing overflow and no router DRC violation. The first whole sign-off run
(``signoff_full1``) failed equiv, rtl and gatesim on every workload run of
the final netlist:

.. code-block:: text

   FAIL  equiv  macros: 2 of 1771 macro inputs differ from the synthesised
                netlist: u_mac.u_weight3.u_macro/clk, u_mac.u_weight2.u_macro/clk
   FAIL  gatesim final/test=workload: subtree 0: code byte 1 is 85, expected 81

The clock stage had hung weight SRAMs 2 and 3 on leaves behind a lane-group
clock gate, so they missed reads while the group was gated. Each SRAM is
now hung only on the tree of its own clock, and the next whole run passed
equiv, rtl and all 24 gate simulations.

The same run found two smaller faults: 19 scan-enable pins at 363 ps slew
against 320 ps, after repair had sized down a buffer on that constant net
(each stage now runs the design repair with the case analysis lifted), and
one scan-input path short of hold by a fraction of a ps, because the
estimate priced the long net slower than extraction (the route stage now
repairs on extracted parasitics).

The bench's random AXI run failed in the same run because the register
block answered SLVERR to writes of read-only registers and to unaligned
addresses, where the interface specification gives OKAY and ignores bits
1:0. The RTL was changed to match.

.. list-table:: Flow figures of the routed block, SS and FF, extracted
   :header-rows: 1

   * - Stage
     - Setup WNS SS (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - Router DRC
     - Cells
     - Utilization
   * - placed, before repair
     - -220.9
     - 13.1 / -21.0
     - 
     - 
     - 55,605
     - 66.9%
   * - placement repair
     - 19.4
     - 19.5 / -21.7
     - 
     - 
     - 55,606
     - 66.9%
   * - clock trees
     - -3.0
     - 19.5 / 10.0
     - 
     - 
     - 57,566
     - 67.4%
   * - global route
     - 4.6
     - 25.1 / 10.0
     - 0
     - 
     - 58,117
     - 67.5%
   * - detailed route
     - 6.0
     - 31.3 / 13.3
     - 0
     - 0
     - 58,532
     - 67.5%
