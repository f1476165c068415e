====
Runs
====

One row for each run that decided something. Times are at SS unless
marked, from the flow's extracted timing or the sign-off command.

.. list-table::
   :header-rows: 1

   * - Run
     - Source
     - Stage reached
     - Setup WNS (ps)
     - TNS (ps)
     - Hold WNS SS / FF (ps)
     - Overflow
     - DRC
     - Cells
     - Area (um2)
   * - 001
     - working tree before cd5e8a0
     - synthesis
     - 0 (estimate)
     - 
     - 
     - 
     - 
     - 50,341
     - 30,062 with macros
   * - 002
     - working tree before 9a41294
     - placement, no repair
     - -107.5
     - -3,037
     - 13.3 / 
     - 
     - 
     - 53,982
     - 7,728 cells
   * - 003
     - working tree before 9059196
     - route, GDS, whole sign-off
     - +6.0
     - 0
     - 31.3 / 13.3
     - 0
     - 0 router, 143 deck
     - 58,532
     - 9,597 cells
   * - 004
     - working tree before 9059196
     - whole sign-off
     - +14.0
     - 0
     - 31.1 / 13.1
     - 0
     - 0 router, 185 deck
     - 58,532
     - 9,597 cells
   * - 005
     - commit 0114bdb
     - CI: route, GDS, 19 sign-off checks
     - +14.0
     - 0
     - 31.1 / 13.1
     - 0
     - 0 router
     - 58,532
     - 9,597 cells
   * - 006
     - working tree before e0a4ecf
     - route, ir, drc, slack checks
     - +22.6
     - 0
     - 31.4 / 11.9
     - 0
     - 0 router, 0 deck (sampled)
     - 59,268
     - 9,660 cells
   * - 007
     - commit e0a4ecf
     - whole sign-off, SIGNOFF PASS
     - +22.6
     - 0
     - 31.0 / 11.9
     - 0
     - 0 router, 0 deck (sampled)
     - 59,268
     - 9,660 cells
   * - 008
     - e0a4ecf with the new testbench
     - bench and mutants only
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 009
     - commit 1916c91
     - CI: route, GDS, 19 sign-off checks, short checks
     - +22.6
     - 0
     - 31.0 / 11.9
     - 0
     - 0 router
     - 59,268
     - 9,660 cells
   * - 010
     - commit 143ffff
     - CI: route, GDS, 19 sign-off checks, short checks
     - +22.6
     - 0
     - 31.0 / 11.9
     - 0
     - 0 router
     - 59,268
     - 9,660 cells
   * - 011
     - clean clone of a53a498
     - whole sign-off, fixed outline
     - +25.9
     - 0
     - 30.8 / 12.2
     - 0
     - 0 router, 0 deck beyond stock
     - 59,568
     - 9,687 cells, 65.96%
   * - 012
     - commit 0c6766d
     - CI: route, GDS, 19 sign-off checks, short checks
     - +25.9
     - 0
     - 30.8 / 12.2
     - 0
     - 0 router
     - 59,568
     - 9,687 cells
   * - 013
     - working tree after 306b1e7
     - bench on the RTL, L = 32 and 16
     - 
     - 
     - 
     - 
     - 
     - 
     - 288 and 576 cycles a symbol
   * - 014
     - layout of 306b1e7
     - hand-off views and their checks
     - +20.9 (OpenSTA)
     - 0
     - 31.2 / 
     - 
     - 
     - 59,568
     - views within 3.6 ps
   * - 015
     - working tree after 2e7f8b6
     - function checks with the clock-gate and queue benches
     - 
     - 
     - 
     - 
     - 
     - 
     - mutants 30 of 30, 20 of 20
   * - 016
     - clean clone of 2f74842
     - release: make signoff, --release, views
     - +25.9
     - 0
     - 30.8 / 12.2
     - 0
     - 0 router, 0 deck beyond stock
     - 59,568
     - 9,687 cells, 65.96%
   * - 017
     - commit cd74c7a
     - CI: L = 32 and 16, route, GDS, 19 sign-off checks, short checks
     - +25.9
     - 0
     - 30.8 / 12.2
     - 0
     - 0 router
     - 59,568
     - 9,687 cells
   * - 018
     - clean clone of 5d3d23b
     - release: make signoff, --release, views
     - +25.9
     - 0
     - 30.8 / 12.2
     - 0
     - 0 router, 0 deck beyond stock
     - 59,568
     - 9,687 cells, 65.96%
   * - 019
     - commit ee72972
     - CI: L = 32 and 16, route, GDS, 19 sign-off checks, short checks
     - +25.9
     - 0
     - 30.8 / 12.2
     - 0
     - 0 router
     - 59,568
     - 9,687 cells
   * - 020
     - working tree of c504804
     - ECO of release 1.1 to GDS, whole sign-off run of gec-eco1 with an
       early testbench patch (bench, coverage, mutants, gatesim and record
       failed on it, every layout and timing check passed)
     - +23.8
     - 0
     - 30.8 / 12.2
     - 0
     - 0 router, 0 deck beyond stock
     - 59,797
     - 9,716 cells, 66.02%
   * - 021
     - clean clone of c504804
     - CI: failed at the ECO's early check, which read the placed DEF before
       the new flops joined the clock tree (34 registers without a clock)
     - +25.9 (1.0)
     - 0
     - 30.8 / 12.2
     - 0
     - 0 router
     - 59,568
     - 9,687 cells
   * - 022
     - clean clone of 2ba6db7
     - CI: both releases through routing and GDS, early checks, sign-off CI
       checks, short checks (1,938 s, beside run 023)
     - +23.8 (1.1)
     - 0
     - 30.8 / 12.2
     - 0
     - 0 router
     - 59,797
     - 9,716 cells
   * - 023
     - working tree of 2ba6db7
     - ``make signoff SIGNOFF_FLAGS=--record``: SIGNOFF PASS for gec (30
       checks) and gec-eco1 (31 checks), short and view checks of both
       (2,976 s)
     - +23.8 (1.1)
     - 0
     - 30.8 / 12.2
     - 0
     - 0 router, 0 deck beyond stock
     - 59,797
     - 9,716 cells, 66.02%
   * - 024
     - clean clone of db42b36
     - release 1.1: make signoff, --release on both configurations (the
       first of gec failed its faults on a full disk and was repeated),
       views
     - +23.8 (1.1)
     - 0
     - 30.8 / 12.2
     - 0
     - 0 router, 0 deck beyond stock
     - 59,797
     - 9,716 cells, 66.02%
   * - 025
     - clean clone of db42b36
     - CI: both releases through routing and GDS, early checks, sign-off CI
       checks, short checks (1,994 s, beside run 024)
     - +23.8 (1.1)
     - 0
     - 30.8 / 12.2
     - 0
     - 0 router
     - 59,797
     - 9,716 cells
   * - 026
     - clean clone of a33fec7
     - CI: both releases through routing and GDS, early checks, sign-off CI
       checks, short checks (1,133 s, alone on the machine)
     - +23.8 (1.1)
     - 0
     - 30.8 / 12.2
     - 0
     - 0 router
     - 59,797
     - 9,716 cells
   * - 027
     - working tree of 2b0cc76
     - release 1.2: spare stages on the layout of 1.1 (about 20 s), whole
       sign-off run of gec-spares with ``--record``: SIGNOFF PASS (31
       checks), spare check and short checks passed
     - +22.7 (1.2)
     - 0
     - 30.8 / 12.2
     - 0
     - 0 router, 0 deck beyond stock
     - 60,553
     - 9,806 cells, 66.20%
   * - 028
     - clean clone of 2b0cc76
     - CI: failed at the goals check of gec-spares, whose CI checks lacked
       the bench and so the throughput figure; every other step passed
       (2,283 s, beside run 029)
     - +22.7 (1.2)
     - 0
     - 30.8 / 12.2
     - 0
     - 0 router
     - 60,553
     - 9,806 cells
   * - 029
     - clean clone of ee730b8
     - release run of 1.2, stopped during ``make signoff`` once run 028 had
       failed, and made again on the fix as run 030
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 030
     - clean clone of 15bd0c7
     - release 1.2: make signoff (4,834 s), --release on all three
       configurations, views
     - +22.7 (1.2)
     - 0
     - 30.8 / 12.2
     - 0
     - 0 router, 0 deck beyond stock
     - 60,553
     - 9,806 cells, 66.20%
   * - 031
     - clean clone of 15bd0c7
     - CI: all three releases through routing and GDS, early checks, sign-off
       CI checks, short checks (2,835 s, beside run 030)
     - +22.7 (1.2)
     - 0
     - 30.8 / 12.2
     - 0
     - 0 router
     - 60,553
     - 9,806 cells
   * - 032
     - clean clone of 33d24af
     - CI: all three releases through routing and GDS, early checks, sign-off
       CI checks, short checks (2,129 s, alone on the machine)
     - +22.7 (1.2)
     - 0
     - 30.8 / 12.2
     - 0
     - 0 router
     - 60,553
     - 9,806 cells
   * - 033
     - working tree of 173c16a
     - release 1.3: metal fix to GDS and views, whole sign-off run with
       ``--record`` (faults failed on an outdated fault script, then 6 of 6
       alone), short and early checks (``033-metal-fix.rst``)
     - +23.7 (1.3)
     - 0
     - 30.8 / 12.0
     - 0
     - 0 router, 0 deck beyond stock
     - 60,553 (14 spares used)
     - 9,806 cells, 66.20%
   * - 034
     - clean clone of f01a8e7
     - CI: failed at the early check of 1.3, whose design description the
       layout target had not built (3,062 s, beside a release run that was
       stopped)
     - +23.7 (1.3)
     - 0
     - 
     - 0
     - 0 router
     - 60,553
     - 9,806 cells
   * - 035
     - clean clone of 080de95
     - release 1.3: all four releases built, ``signoff run --release`` on
       each, short and view checks, views (``035-release-1.3.rst``)
     - +23.7 (1.3)
     - 0
     - 30.8 / 12.0
     - 0
     - 0 router, 0 deck beyond stock
     - 60,553
     - 9,806 cells, 66.20%
   * - 036
     - clean clone of 080de95
     - CI: all four releases through routing and GDS, early checks, sign-off
       CI checks, short checks (3,339 s, beside run 035)
     - +23.7 (1.3)
     - 0
     - 30.8 / 12.0
     - 0
     - 0 router
     - 60,553
     - 9,806 cells
   * - 037
     - working tree of 085f56d (layout of 1.3, final DEF ``bd76ff19...``)
     - power check of release 1.3 over the coding window
       (``signoff/gec_eco2_coding.toml``, ``037-power-reference.rst``)
     - +23.7 (1.3)
     - 0
     - 30.8 / 12.0
     - 0
     - 0 router
     - 60,553
     - 9,806 cells, 66.20%
   * - 038
     - RTL of 1.4 (``eco/gec_power_rtl.patch`` of faebae6)
     - bench, coverage and mutants of 1.4 before layout
       (``037-power-reference.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 039
     - working tree of 9306231
     - release 1.4: layout to GDS and views, layout and timing checks of
       the sign-off command, short checks, faults (``037-power-reference.rst``)
     - +24.0 (1.4)
     - 0
     - 32.9 / 13.4 (flow)
     - 0
     - 0 router
     - 61,761 before spares
     - 66.16%
   * - 040
     - working tree of ebb3685 (layout of run 039)
     - power check of release 1.4 over the coding window: 33.71 mW of
       standard-cell power, 24.6% below 1.3 (``037-power-reference.rst``)
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - 041
     - clean clone of 9306231
     - CI: failed at the sign-off checks after 953 s (electrical: 2 slew
       pins over 320 ps at SS in the layout built from an empty folder); the
       short checks and the lockstep check then passed on the same clone,
       and the miss is now listed in ``signoff/pending``
       (``037-power-reference.rst``)
     - +24 (1.4)
     - 0
     - 
     - 0
     - 0 router
     - 
     - 
   * - 042
     - clean clone of cfdc6e3
     - CI alone on the machine: release 1.4 layout, early check, sign-off CI
       checks (18 passed, electrical open under ``signoff/pending``), short
       checks, lockstep; passed in 1,121 s
     - +24 (1.4)
     - 0
     - 
     - 0
     - 0 router
     - 
     - 
   * - 043
     - working tree of 1466007
     - whole sign-off run of ``gec-power`` with ``--record``: every check and
       goal passed, electrical failed only on the stale slew row, which was
       removed; Vt recovery now holds slew; whole-run power 26.58 mW of
       standard cells (``043-power-signoff.rst``)
     - +20.3 (1.4)
     - 0
     - 32.1 / 13.4
     - 0
     - 0 router
     - 63,427 with spares
     - 66.27%
   * - 044
     - clean clone of 3728d42 (release 1.4)
     - release: ``make signoff SIGNOFF_FLAGS=--release`` over 1.0 to 1.4
       (9,720 s), SIGNOFF PASS on all five configurations, every short and
       view check, then the views (``044-release-1.4.rst``)
     - +20.3 (1.4)
     - 0
     - 32.1 / 13.4
     - 0
     - 0 router
     - 63,427 with spares
     - 66.27%
   * - 045
     - clean clone of bfb5a1f
     - CI alone on the machine after release 1.4: layout, early check,
       sign-off CI checks (19 passed, electrical among them, no pending
       row), short checks, lockstep; passed in 1,229 s
     - +20.3 (1.4)
     - 0
     - 
     - 0
     - 0 router
     - 
     - 
   * - 046
     - working tree of 493da76
     - timing study of the 1.4 RTL at 625 ps (``make speed_study``):
       placed, repaired, routed with the tree of 1.4 and with that of 1.0,
       and four tree trials to detailed routing
     - -74.1 placed, +29.4 repaired, -23.6 routed (1.4 tree), +11.1 routed
       (1.0 tree)
     - -2,548 placed, -254 routed (1.4 tree)
     - +30.6 / +12.4 (1.4 tree), +32.0 / +13.1 (1.0 tree)
     - 0
     - 0 router
     - 63,333 (1.4 tree), 62,746 (1.0 tree)
     - 9,953 cells (1.0 tree)
   * - 047
     - working tree of c0db9ef
     - release 1.5: layout with recovery, spares and the port path ECO, and
       the whole sign-off run of gec-1600 with --record
     - +13.8 (sign-off)
     - 0
     - +33.2 / +13.0
     - 0
     - 0 router, 0 beyond stock (sampled)
     - 63,502
     - 10,044 cells
   * - 049
     - clean clone of bf43949
     - CI of release 1.5 beside release run 048 and a faults run: layout,
       early check, sign-off CI checks (19 passed, no pending row), short
       checks, clock-gate bench, lockstep; passed in 1,361 s; final DEF of
       1.5 equal to run 047's
     - +11.1 (flow)
     - 0
     - 
     - 0
     - 0 router
     - 63,502
     - 
   * - 048
     - clean clone of bf43949
     - release 1.5: make signoff --release over six releases (gec-1600
       faults could not run, disk full), then gec-1600 --release again in
       the same clone: SIGNOFF PASS on all six configurations
     - +13.8 (1.5)
     - 0
     - +33.2 / +13.0 (1.5)
     - 0
     - 0 router
     - 63,502 (1.5)
     - 
   * - 050
     - working trees of a87314d to 225163c
     - the range coder's count and run hand-over, the SRAM check derate,
       and three layouts to the port path ECO: -0.7/+12.8 routed, then with
       setup kept by hold repair, then with padding and the hold ECO
       (``runs/050-coder-runs.rst``)
     - +11.2 (flow)
     - 0
     - +32.1 / +10.1 (flow)
     - 0
     - 0 router
     - 64,354
     - 
   * - 051
     - layout of 225163c
     - whole sign-off run of gec-1600: every check passed, hold goal failed
       at +5.1 ps FF (the flow read +10.1); stopped in its faults
     - +14.6
     - 0
     - +23.3 / +5.1
     - 0
     - 0 router
     - 64,354
     - 
   * - 052
     - layout of 00b7496
     - whole sign-off run after the constraints were read after the wires:
       hold +11.8 ps FF, setup +9.3 ps SS on a scan input; stopped after
       its timing checks
     - +9.3
     - 0
     - / +11.8
     - 0
     - 0 router
     - 64,348
     - 
   * - 053
     - layout of 1de02d7
     - whole sign-off run of gec-1600 with --record: every check and goal
       passed, faults 8 of 9 (the clock tree of 1.4 now routes at +11.65 ps
       and was dropped) (``runs/053-speed-signoff.rst``)
     - +14.6
     - 0
     - +23.3 / +11.2
     - 0
     - 0 router
     - 64,348
     - 
   * - 054
     - clean clone of 725567b
     - CI: model, array sizes, layout, early check, sign-off CI checks, short
       checks, clock-gate bench, bench of long runs; passed in 1,205 s; final
       DEF equal to run 053's
     - +14.6
     - 0
     - 
     - 0
     - 0 router
     - 64,348
     - 
   * - 055
     - clean clone built at 725567b, brought to 648f717
     - release 1.6: make signoff --release, SIGNOFF PASS (31 checks, faults
       8 of 8, record 17 of 17), short checks, view checks (one listed open),
       clock-gate bench and bench of long runs (one listed open); final DEF
       equal to run 053's (``runs/055-release-1.6.rst``)
     - +14.6
     - 0
     - +23.3 / +11.2
     - 0
     - 0 router
     - 64,348
     - 
   * - 056
     - clean clone of e84e611
     - CI of release 1.6 after its records: passed in 1,106 s, final DEF
       equal to run 053's
     - +14.6
     - 0
     - 
     - 0
     - 0 router
     - 64,348
     - 
   * - 057
     - working trees of 5913c78 to 3eabcc7
     - the code queue: RTL runs, then four layouts: every beat through the
       head register (67.52%, held stalls failed the locked bench), the
       final RTL (67.09%), without the FIFO and head data (67.1% at routing,
       port ECO stopped), without the FIFO alone (stopped at routing), and
       the final RTL with the clock-gate enable ECO
       (``runs/057-code-queue.rst``)
     - +13.7 (flow)
     - 0
     - +28.9 / +11.4 (flow)
     - 0
     - 0 router
     - 64,807
     - 
   * - 058
     - layout of ca1fd0b
     - whole sign-off run of the second layout, stopped after its checks:
       setup goal +9.84 ps on a clock-gate enable, utilization goal 67.089%,
       coverage and mutant runs of the gate benches did not compile
     - +9.8
     - 0
     - 
     - 0
     - 0 router
     - 64,807
     - 
   * - 059
     - layout of 3eabcc7
     - whole sign-off run of gec-1600 with --record: SIGNOFF OPEN, 29
       checks passed, faults 10 of 10, the utilization goal open at 67.089%
       (``runs/059-code-queue-signoff.rst``)
     - +13.2
     - 0
     - +29.3 / +11.2
     - 0
     - 0 router
     - 64,807
     - 
   * - 061
     - clean clone of 16bc236
     - CI of release 1.7: model, array sizes, layout, early check, sign-off
       CI checks, short checks, clock-gate bench, bench of long runs, code
       queue bench; passed in 1,513 s beside a sign-off run; final DEF equal
       to run 059's
     - +13.2
     - 0
     - 
     - 0
     - 0 router
     - 64,807
     - 
   * - 060
     - clean clone of 08ad32e
     - make signoff from an empty build folder: SIGNOFF OPEN (30 checks
       passed, faults 10 of 10, record 17 of 17, the utilization goal open),
       short checks, view checks and the three benches passing with the
       routed utilization open; 4,449 s; final DEF equal to run 059's
     - +13.2
     - 0
     - +29.3 / +11.2
     - 0
     - 0 router
     - 64,807
     - 
