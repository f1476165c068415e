=======================================
Run 018: release 1.0 on commit 5d3d23b
=======================================

Run 016 released commit 2f74842. The symbol-queue proof then joined the
short checks, so the release was made again on commit 5d3d23b, the same
design and flow with that proof added. On a clean clone of commit 5d3d23b,
from an empty build folder:

1. ``make signoff SIGNOFF_FLAGS=--record``: synthesis, the layout to GDS, the
   hand-off views, a whole sign-off run with ``--record``, the short checks and
   the view checks (1,251 s);
2. ``signoff run signoff/gec.toml --release``, which allows nothing open
   (1,033 s);
3. ``make views`` and ``make views_faults`` (52 s).

Every step passed. The layout is the same as that of runs 011 and 016 at the
fixed outline (equal route summary and sign-off figures), and
``runs/signoff.csv`` came out unchanged.

.. code-block:: text

   PASS  rebuilt      3 of 3 items passed
   PASS  goals        3 of 3 items passed
   PASS  faults       5 of 5 items passed
   PASS  mutants      2 of 2 items passed
           note: all: 93.3% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
   figures: bench_cycles_per_symbol=160 synth_cells=52291 die_area_um2=51315 core_area_um2=49336
            cell_area_um2=9687 power_mw=121.68 setup_slack_ns=0.025885 hold_slack_ns=0.012163
   SIGNOFF PASS gec: 30 passed; not applicable: frozen, antenna, levels, record      (--record)
   PASS  record       15 of 15 items passed
   SIGNOFF PASS gec: 31 passed; not applicable: frozen, antenna, levels             (--release)
   check: pass  outline: die 277.452 x 184.950 um, ratio 1.5001
   check: pass  utilization: 65.96% routed, against 66.0% +- 0.5
   queue_proof: claim proved, false claim refuted
   checks: all passed
   views_check: all passed
   views_faults: every fault caught

.. list-table:: Release figures
   :header-rows: 1

   * - Figure
     - Value
   * - Die, core
     - 277.452 x 184.950 um (51,315 um2), 273.132 x 180.630 um
   * - Utilization, routed
     - 65.96%
   * - Setup WNS at SS, sign-off / flow
     - +25.9 ps (``m_axis_code_tready`` to the output slice) / +19.2 ps
   * - Hold WNS at SS and FF, sign-off
     - +30.8 ps / +12.2 ps
   * - Router DRC, overflow, deck DRC beyond stock
     - 0, 0, 0 (107 of 532 windows)
   * - Static drop VDD / VSS
     - 1.33% / 1.31%
   * - Cells, SLVT
     - 52,291 synthesized, 59,568 placed, 11.2% SLVT
   * - Power on the workload, TT
     - 121.7 mW, 84.3 mW of it the SRAMs' estimate
   * - Throughput
     - 160 cycles a symbol

Worst paths
===========

``make layout`` writes them (``flow/worst_paths.tcl``, one corner a session,
the flow's extracted wires). Setup at SS:

.. code-block:: text

   1  19.2 ps  u_mac.g_lane[47].u_lane.weight_q[2] (233.4, 122.3) -> product_q[14] (217.1, 123.4)  lane gap, upper half
   2  20.9 ps  u_mac.g_lane[20].u_lane.weight_q[2] (169.6, 11.9)  -> product_q[14] (184.6, 13.0)   lane gap, lower half
   3  21.0 ps  u_mac.g_lane[5].u_lane.weight_q[2]  (169.6, 159.0) -> product_q[14] (184.6, 157.7)  lane gap, upper half
   4  21.3 ps  u_mac.g_lane[29].u_lane.weight_q[2] (169.6, 32.7)  -> product_q[12] (184.6, 33.2)   lane gap, lower half
   5  21.4 ps  u_mac.g_lane[30].u_lane.weight_q[1] (169.6, 34.6)  -> product_q[12] (184.6, 35.4)   lane gap, lower half

Hold at FF:

.. code-block:: text

   1  12.6 ps  u_output.port_keep_q[5]  (270.6, 161.7) -> spare_keep_q[5]/SI (267.9, 162.3)  coder, upper half
   2  13.2 ps  u_output.port_data_q[60] (273.2, 167.1) -> spare_data_q[58]/SI (267.0, 167.4) coder, north strip
   3  13.7 ps  u_output.port_data_q[14] (272.7, 151.5) -> port_data_q[8]/SI (273.7, 151.7)   coder, upper half
   4  13.7 ps  s_axil_wdata[18] (103.1, 184.9)     -> u_regs.w_data_in_q[18]/D (92.2, 181.7) context stack, north strip
   5  13.8 ps  u_mac.g_lane[13].u_lane.weight_q[1] (169.6, 140.9) -> weight_q[2]/SI (169.6, 140.4) lane gap, upper half

Clock trees, from ``flow/clock_report.tcl`` on the routed database:

.. code-block:: text

   clock     corner registers    min_ps   mean_ps    max_ps   skew_ps
   clk       ss         12604     231.5     238.9     264.3      32.8
   clk       ff         12604     140.2     146.7     170.1      29.9
   axil_clk  ss           459     242.7     244.5     245.8       3.1
   axil_clk  ff           459     143.6     145.3     146.4       2.8
   axil_clk mean minus clk mean: 5.6 ps at ss, -1.4 ps at ff

Where the next picosecond comes from
====================================

Every one of the five worst setup paths is a lane's 8 x 8 multiply, from a
weight register at the weight SRAM's read-data pins to the lane's product
register, which the slice map places 15 um into the lane gap. The multiply's
cells sit along that wire, so the next picoseconds come from moving the
product column of ``flow/slice_map.csv`` a few microns closer to the weight
column, or from SLVT on the multiplier's last stage (11.2% of cells are SLVT,
against a limit of 25%). The sign-off command's worst setup path,
``m_axis_code_tready`` to the 74 load enables of the output slice (+25.9 ps),
would gain from a buffer tree placed at the east pin. Hold at FF is set by
scan paths between neighbouring output-slice registers, whose margin comes
from the flow's 10 ps hold margin; raising it adds delay cells there and no
setup risk, since those paths have 180 ps of setup slack at FF.

Not run: the DRC deck on the whole die (107 of 532 windows were drawn), chip
timing with the views, and scan capture. The SRAMs' timing and power rest on
typical-only views and the specification's estimates.
