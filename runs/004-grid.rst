=================================
Run 004: static drop and grid DRC
=================================

The third whole sign-off run (``signoff_full3``) passed 25 checks,
timing among them (setup +13.96 ps, hold +13.11 ps over both modes and all
corners, 121.08 mW on the workload), and failed the drop and the DRC deck:

.. code-block:: text

   FAIL  ir   drop/VDD: 38.19 % (at most 3), 267 mV at clkbuf_leaf_10__014712_ (209.358, 5.67)
              drop/VSS: 6.1367 % (at most 3), 43 mV at u_coder.u_prob.u_bias.u_macro
   FAIL  drc  rule/M6.W.2: 152 markers; rule/V7.M7.EN.1: 33 markers

The M8 mesh dropped onto the M5 straps through stacks that cross M6. VDD's
stacks were blocked by the M6 straps everywhere but at the two top M8
straps, so the rail fell from 0.61 V at the top to 0.39 V at the bottom,
and the stacks' tall M6 and M7 pads broke the M6 width and V7 enclosure
rules. A trial with M7 straps joined to M6 below and M8 above cleared the
DRC markers and brought VDD to 1.81%, but left VSS at 4.15% at the bias SRAM
on the east edge, whose ground is joined to the mesh too weakly.

The fix is run 006.
