====================================================
Run 011: whole sign-off at the fixed outline, a53a498
====================================================

Run 007 signed the block off at 67.7% utilization in a die of 272.8 x 183.3
um, because the floorplan sized the core from each netlist's synthesized area
and scan growth, which leave out the clock trees and hold repair. Commit
a53a498 fixes the outline from run 007's routed area (32,515 um2 of cells,
taps and SRAMs at 66%): a die of 277.452 x 184.950 um (1.5001:1, 51,315 um2)
and a core of 273.132 x 180.630 um. The added width went into the lane gap
(66.56 to 71.204 um), the added rows to the north strip. The supply points
are now generated from the outline and the bumps.

``make layout``, ``signoff run signoff/gec.toml --record`` and ``make
checks`` ran on a clean clone of a53a498. The sign-off run gave SIGNOFF PASS
with both goals in, and the short checks passed.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  ir           drop/VDD 1.3307 %, drop/VSS 1.3141 % (at most 3)
   PASS  goals        bench_cycles_per_symbol 160; die_area_um2 51315 (51000 to 51400)
   PASS  mutants      93.3% of 30, 95.0% of 20 control
   figures: synth_cells=52291 die_area_um2=51315 core_area_um2=49336
            cell_area_um2=9687 power_mw=121.68 setup_slack_ns=0.025885
            hold_slack_ns=0.012163
   SIGNOFF PASS gec: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   check: pass  outline: die 277.452 x 184.950 um, ratio 1.5001
   check: pass  utilization: 65.96% routed, against 66.0% +- 0.5
   checks: all passed

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Run 007 (e0a4ecf)
     - Run 011 (a53a498)
   * - Die (um)
     - 272.808 x 183.330
     - 277.452 x 184.950
   * - Utilization
     - 67.7%
     - 65.96%
   * - Setup WNS, SS (sign-off)
     - +22.6 ps
     - +25.9 ps
   * - Hold WNS, SS / FF (sign-off)
     - +31.0 / +11.9 ps
     - +30.8 / +12.2 ps
   * - Static drop VDD / VSS
     - 1.12% / 1.45%
     - 1.33% / 1.31%
   * - Placed cells, SLVT
     - 59,268, 11.3%
     - 59,568, 11.2%
   * - Router DRC, overflow
     - 0, 0
     - 0, 0

The layout check was first run on run 007's routed database with the new
limits, and failed as it should: ``outline: die 272.808 x 183.330 um, ratio
1.4881`` and ``utilization: 67.65% routed, against 66.0% +- 0.5``.

The flow's worst setup paths at SS are the lanes' 8 x 8 multiplies, from a
weight register at the SRAM's read-data pins to the product register 15 um
into the lane gap (+19.2 to +21.4 ps on the flow's extraction). The sign-off
command's worst is ``m_axis_code_tready`` to the output slice (+25.9 ps),
which it times against the mean clock arrival. The worst hold paths at FF are
scan paths between the output slice's registers in the coder column (+12.6
ps), which the functional mode also times. Clock skew is 32.8 ps on clk and
3.1 ps on axil_clk at SS, and the trees' mean arrivals lie within 6 ps.

Not run: the DRC deck covered a sample of 107 of the die's 532 windows. The
SRAMs' timing and power rest on typical-only views and the specification's
estimates. This run predates the clock-gate bench, the new testbench cases,
the faults and the committed views.
