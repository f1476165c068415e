==================================
Run 005: CI flow on commit 0114bdb
==================================

``bash .ci/run`` on a clean clone of commit 0114bdb, with an empty home
folder, passed in about 20 minutes: the model self-test and all ten cases,
the flow from RTL to GDS, the early check (SIGNOFF PARTIAL, 5 passed), 19
sign-off checks (SIGNOFF PARTIAL, 19 passed, none failed), and the four
short checks (database, scan shift through 16 chains, four-state reset on
the RTL and the routed netlist, and equivalence of the routed netlist with
the RTL, EQUIVALENT in 11 s).

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  coverage     3 of 3 items passed     lines 99.8%, branches 99.9%
   PASS  mutants      2 of 2 items passed     93.3% of 30, 90.0% of 20 control
   PASS  routing      6 of 6 items passed     0 router violations
   figures: setup_slack_ns=0.013964 hold_slack_ns=0.013111 placed_cells=58532
            utilisation_pct=67.52 clock_skew_ns=0.0218 port_skew_ns=0.0078

The four mutant survivors were two clock-gate enables stuck open (a power
change that no port shows), one idle term of the stop condition, and the
symbol queue's occupancy count, whose full state the schedule never
reaches. They are listed in *gec verification notes*.

Not run in CI: gate simulation, the sign-off command's own equivalence
and RTL checks, crossings, power, drop, DRC and LVS, which ``make signoff``
runs (runs 003 and 004).
