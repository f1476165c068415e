=====================================
Run 002: first placement at full size
=====================================

The first full-size flow run reached a legalized, scan-stitched placement
with 53,982 cells (50,904 synthesized, 12,214 registers) in a core of
266.9 x 177.9 um at 66.9% utilization. Every floorplan and scan check
passed. Timing at SS with ideal clocks and no repair was WNS -107.5 ps, TNS
-3,037 ps over 126 endpoints. An earlier placement of the same RTL read
-181 ps on the same paths.

Two groups of paths failed, and both were fixed in the RTL rather than left
to repair:

.. code-block:: text

   u_ctrl.code_packets_q[31]                 -107.5
   u_context.g_element[17].sum_q[8]           -95.9
   u_context.g_element[4].sum_q[8]            -77.4

The context sum added four 8-bit elements in one stage, and the four rows
come from SRAMs up to 100 um apart, so the row registers were pulled apart
and the adder chain got long wires. The sum now adds in pairs first, one
more cycle of context latency that the schedule absorbs. The 32-bit status
counters took their increments straight from pulse registers at the east
and west edges. The counters now register their inputs beside them.

The MAC lanes' multiply and accumulate paths read about -40 ps before
repair, which placement repair closed (run 003).

Not checked in this run: clock trees, routing and any sign-off check but
the early one (lock, taps, sdc, constrained and exceptions passed).
