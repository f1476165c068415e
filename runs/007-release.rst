=========================================
Run 007: whole sign-off on commit e0a4ecf
=========================================

``make layout`` and a whole ``signoff run signoff/gec.toml --record`` on a
clean clone of commit e0a4ecf gave SIGNOFF PASS: 28 checks passed, and
frozen, antenna (the kit has no antenna rules), rebuilt, levels, faults and
record (written, not compared) had nothing to judge. ``make checks`` on the
same build then passed: the floorplan and scan targets, the scan shift
through all 16 chains, the four-state reset on the RTL and the routed
netlist, and equivalence of the routed netlist with the RTL.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           drop 1.45% (10.1 mV), VDD fed at 144 points, VSS at 90
   PASS  drc          3 of 3 items passed; 107 of 532 windows sampled
   PASS  mutants      93.3% of 30, 90.0% of 20 control
   PASS  gatesim      24 of 24 items passed
   figures: bench_cycles_per_symbol=160 synth_cells=52291 die_area_um2=50014
            core_area_um2=48062 cell_area_um2=9660.3 power_mw=121.43
            setup_slack_ns=0.022601 hold_slack_ns=0.011899
   SIGNOFF PASS gec: 28 passed

.. list-table:: Slack by mode and corner (ps)
   :header-rows: 1

   * - Mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - func
     - 22.6
     - 120.8
     - 173.8
     - 31.0
     - 20.5
     - 11.9
   * - shift
     - 6,666.6
     - 6,758.8
     - 6,811.8
     - 31.0
     - 20.5
     - 11.9

The routed block has 59,268 placed cells (52,291 synthesized), 11.3% SLVT,
67.7% utilization in a core of 268.5 x 179.0 um, 0 router violations and no
overflow. Clock skew is 32 ps and port skew 10 ps. Power on the workload is
121.4 mW at TT, of which 84.3 mW is the SRAMs' estimated power. The DRC deck
ran on a sample of 107 windows, and the SRAMs' timing and power rest on
typical-only views and the specification's estimates.

A second DRC run on the same GDS with ``--seed 2`` drew another 107
windows and also passed (3 of 3 items, no marker beyond a stock block's).
