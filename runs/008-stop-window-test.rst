======================================
Run 008: a test for the stop condition
======================================

Runs 005 and 007 left four mutants alive. One of them dropped the input and
node-queue idle terms from the core's stop condition. A core with that fault
can stop while a subtree's bytes are still in the node input, so software
that then writes tables or new shifts corrupts the subtree. No bench run
cleared ENABLE inside that window of a few cycles after a subtree's last beat
is accepted.

``test=latency`` now measures how long TREADY takes to fall after a CTRL
write, then clears ENABLE at 33 offsets, from 16 cycles before to 16 after
the acceptance of a one-beat subtree sent from idle. After each it tries a
table write while the packet is open, polls STATUS until the core stops, and
restarts with other shifts. Every STATUS read in every run now checks that
RUNNING = 0 implies IDLE = 1. The run grew from 43,179 to 57,263 cycles.

``signoff run --only bench,mutants`` with the new testbench: bench passed
(16 of 16 items), mutants passed with 47 caught, 2 proved equivalent and 3
survivors. The stop-condition mutant is caught by ``test=latency``, first at
offset -9 ("RUNNING is 0 while IDLE is 0"). The survivors are the two
clock-gate enables held at 1 and the symbol-queue count described in
*gec verification notes*.
