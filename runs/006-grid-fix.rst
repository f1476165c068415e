==============================
Run 006: power grid through M7
==============================

The grid of run 004 was changed at its cause. M7 straps (0.544 um at 8 um
pitch) now join the M6 straps to the M8 mesh, in place of the M5-to-M8
stacks, and the mesh pitch halves from 16 to 8 um so that both rails' M7
straps cross every SRAM, the 8.36 um bias SRAM included. The SRAMs' own M5
straps are wider (0.216 um) and twice as dense (2.7 um), with more cuts to
M4 below and M6 above. At the bias SRAM about 12 mV of run 004's 43 mV had
been lost inside its own supply path: two narrow M5 straps per rail, two
cuts at each M5 to M6 crossing, and the nearest ground M7 strap 6 um away.
The bump model of the chip is unchanged. Its feed points were recomputed
for the new mesh pitch (144 on VDD, 90 on VSS).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 004
     - Run 006
   * - Static drop, VDD
     - 38.19% (267 mV)
     - 1.12% (7.8 mV)
   * - Static drop, VSS
     - 6.14% (43 mV), at the bias SRAM
     - 1.45% (10.1 mV), at a clock buffer; bias SRAM 9.2 mV
   * - DRC markers
     - 185
     - 0
   * - Overflow, router violations
     - 0, 0
     - 0, 0
   * - Setup slack, SS
     - +13.96 ps
     - +22.60 ps
   * - Hold slack, FF
     - +13.11 ps
     - +11.90 ps

The DRC deck ran on 107 of the die's 532 windows of 10 um, as the sign-off
command samples a die of this size, so the zero covers those windows. The
runs were ``--only ir,drc,grid,routing`` and ``--only
slack,electrical,placement`` on a build of the working tree that became
commit e0a4ecf. The whole run on that commit is run 007.
