========================
Run 001: trial synthesis
========================

The first synthesis of the whole RTL at full size (L = 64, all eleven
SRAMs) gave 50,341 cells, 12,270 of them registers, and 30,062 um2 of area
with the macros (about 7,380 um2 of standard cells), in 4 s. The synthesis
tool's layout estimate met 727 ps with no margin, on the lane accumulate
(``g_lane[33].u_lane.first_row_q`` to ``accumulator_q[22]``). SLVT was
14.3% of cells.

The count is about a third below the plan's estimate of 75,000 placed cells.
Nothing was added or cut for that: at 66% utilization the core comes out at
about 261 x 174 um, still above the 173 um that the upright node-list SRAMs
need.
