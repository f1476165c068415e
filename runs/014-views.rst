==================================
Run 014: hand-off views and checks
==================================

``make views``, ``make views_check`` and ``make views_faults`` ran on the
routed layout of commit 306b1e7 (the same layout as run 011: equal route
summary, fixed outline). The views were written twice, once in another build
folder, and the LEF and both Liberty models came out byte for byte the same,
so the copies in ``views/`` can be compared with a rebuild.

Constraints. The hand-off SDC of each mode and corner gives every clock,
uncertainty, derate, port delay, driver and load as a number. OpenSTA, with
the sign-off command off its path, read each file with the routed netlist,
the kit's and the SRAMs' Liberty and the flow's SPEF.

.. code-block:: text

   check_sdc: func at ss, build/gec/views/gec_func_ss.sdc
   check_sdc: worst setup against the project constraints 20.932 ps, reference 20.932 ps, difference -0.000 ps
   check_sdc: worst hold against the project constraints 31.219 ps, reference 31.219 ps, difference +0.000 ps
   check_sdc: worst setup against the flow's timer 20.932 ps, reference 19.202 ps, difference +1.730 ps
   check_sdc: worst hold against the flow's timer 31.219 ps, reference 31.180 ps, difference +0.039 ps

Against the project's own SDC in the same timer the worst slacks agree
exactly, at both corners and in both modes. Against the place-and-route
timer's report, setup at SS differs by 1.7 ps, from the two timers' delay
calculation on one cell (83.2 against 74.8 ps), not from the constraints.
The check holds that cross-timer difference to 5 ps, so the 1 ps figure is
met only within one timer.

Timing models. A black box of each model in a small wrapper, with the
specification's port budgets at 727 and 1454 ps, the chip's 5% derate and
the SDC's drivers and loads, against the routed block's own port slacks
(ps, SS):

.. code-block:: text

   group      check corner  block  black box  difference
   node_in    setup ss    164.997   167.702   +2.705
   node_in    hold  ss     87.708    84.482   -3.226
   code_ready setup ss     20.491    23.257   +2.766
   code_out   setup ss     94.102    90.587   -3.515
   axil_in    setup ss    419.249   419.300   +0.051
   axil_out   setup ss    355.690   355.069   -0.621
   scan_out   setup ss     62.205    58.960   -3.245

Every group agrees within 3.6 ps at SS and FF. The clk ports differ by
about 3 ps, because the model holds the clock pin's net as one capacitance.

Abstract. The LEF's SIZE is the die (277.452 x 184.95 um), its 265 signal
pins lie on their edges and layers, VDD and VSS are M9 pins (102 shapes
each), and M1 to M8 are obstructed over the die.

Faults. ``make views_faults`` planted five faults, and each check failed on
its own: a pin moved to the wrong edge and a missing M7 obstruction (LEF), a
wrong node-stream delay (SDC), a model on the wrong clock and the FF model
timed at SS (Liberty).

Not run: chip-level timing with the views, and a chip router's pin access
through the abstract. The models cover the functional mode only.
