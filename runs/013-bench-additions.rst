=============================================================
Run 013: the long level, long output stalls and L = 32 and 16
=============================================================

Three gaps in the testbench were closed on the RTL.

* A byte past entry 2048 of its level was checked by the model's self-test
  only. The new case ``long_level`` (``model/gen_cases.py``, 2,417 symbols)
  has a level of 2,056 bytes whose last eight have no node entry, then two
  normal octrees. ``test=corner_cases`` compares every code byte, TKEEP and
  TLAST with the model and reads STATUS and the counters: OVERFLOW set,
  EXCESS clear, as *gec interface* (Levels and errors) specifies.
* ``test=backpressure`` now ends with four stalls of ``m_axis_code_tready``
  (8,000 to 20,000 cycles) while the node stream keeps offering beats. Each
  stall must hold node TREADY low for at least 1,920 cycles at its end.
* ``make lanes`` builds the testbench on copies of the RTL with the MAC array
  at L = 32 and 16 and runs ``test=workload`` with the size's limit.

.. code-block:: text

   lanes 32: pass, 288 cycles a symbol as specified, run 6.0 s
   lanes 16: pass, 576 cycles a symbol as specified, run 7.3 s
   lanes: all passed

``signoff run signoff/gec.toml --only design,bench,coverage`` on the working
tree then passed: bench 16 of 16 items, lines 99.83%, branches 99.86%, and
the twelve runs together 9.1 s of simulation (6.7 s before).

.. list-table:: Node TREADY in the four stalls (seed 2, RTL)
   :header-rows: 1

   * - Stall
     - Code TREADY low (cycles)
     - Node TREADY fell at cycle
     - Node TREADY low in all (cycles)
   * - 1
     - 8,000
     - 3,517
     - 4,975
   * - 2
     - 12,000
     - 2,041
     - 10,294
   * - 3
     - 8,000
     - 4,541
     - 3,791
   * - 4
     - 20,000
     - 2,741
     - 17,751

Each addition was seen to fail on a bad input in a scratch copy: a flipped
expected byte of ``long_level`` (``code byte 2530 is 00, expected 80``), a
wrong expected STATUS, a flipped byte of a subtree sent during the stalls, a
600-cycle first stall (``node TREADY was low for 283 cycles at the end, not
1920``), the L = 32 build run against the L = 64 limit (``288.00 cycles per
symbol, over the limit of 160``), a script expecting 290, and an RTL copy
without the instance line (``the edit changed 0 lines``).

Not run here: the netlist runs, gate simulation and mutants with the new
phases, which the next whole sign-off run covers. L = 32 and 16 run on the
RTL and the workload only.
