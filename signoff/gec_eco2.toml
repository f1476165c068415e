# Release 1.3: CTRL.FREEZE, made in metal only with the spare cells of 1.2
# The design and the bench are the copies patched for 1.3. The synthesized
# netlist of the patched RTL is compared with the layout, which is that of
# release 1.2 with spare cells rewired.
include = ["signoff/gec.limits.toml", "signoff/gec_supply.toml"]
name = "gec-eco2"
design = "$build/gec_eco2/design.json"

# clk and axil_clk come from one source outside the block, axil_clk divided
# by two, so their edges keep a fixed phase
related_clocks = [["clk", "axil_clk"]]

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_256x32"

# Build folder of the implementation (signoff run ... -D build=DIR)
[vars]
build = "build"

[files]
synth = "$build/gec_eco2/synth.v"
def = "$build/gec_eco2/final.def"
gds = "$build/gec_eco2/final.gds"

# Functional mode, and scan shift with both clocks at 100 MHz
[[mode]]
name = "func"
sdc = ["constraints/gec_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/gec_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout swaps every flop for its scan twin after the floorplan and stitches 16 chains by place after global placement, so the synthesized netlist has no scan path and its scan outputs are tied low"

# Address bits 1:0 of the AXI4-Lite port
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every access is a whole 32-bit word, so the register block ignores address bits 1:0 as the interface specification states"

# Benches of the project's own on the RTL, counted by coverage and mutants
# The clock-gate bench follows every gated clock inside the block, which the
# main testbench, seeing only the ports, cannot. The queue bench measures the
# latency of a one-byte subtree after idle gaps of 0 to 23 cycles.
[[extra_bench]]
top = "gec_gate_tb"
files = ["tests/gec_gate_tb.sv"]

[[extra_bench]]
top = "gec_queue_tb"
files = ["tests/gec_queue_tb.sv"]

# What release 1.3 keeps of release 1.2
# The fix rewires spare cells in metal, so every cell, fill included, keeps
# its kind and place. Its new wires run on M1 to M7, and the layers above M7
# keep every shape.
[frozen]
start = "$build/gec_spares/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["V7", "M8", "V8", "M9"]
except = ["spare_c08_flop_a"]
reason = "spare_c08_flop_a is the spare flop that the fix uses as the FREEZE register, so its clock pin joins a leaf of the axil_clk tree; the other spare cells that the fix uses change only their metal connections, which no kept item reads"

# Targets of release 1.3, on the figures of the frozen check
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_added"
max = 0

# Committed hand-off views of release 1.3, beside those of 1.0 to 1.2
[[rebuilt]]
committed = "views/1.3/gec.lef"
built = "$build/gec_eco2/views/gec.lef"

[[rebuilt]]
committed = "views/1.3/gec_*.lib"
built = "$build/gec_eco2/views/gec_*.lib"

# Faults of release 1.3
# Each RTL fault damages the patched copy of the RTL, and the run of the
# testbench that holds the FREEZE checks must fail on it with the message of
# its own check. The layout fault writes a netlist
# with the FREEZE flop out of its chain over the built one, and the scan
# check must fail on it. The second puts one used spare input back on its tie
# net in the layout, which the equivalence check must find.
[[fault]]
name = "eco2_stalls_count_frozen"
build = "patch -p1 -d build/gec_eco2 < tests/faults/eco2_stalls_count_frozen.patch"
command = "make eco2_bench"
says = "CODE_STALLS with FREEZE set between two beats"
needs = ["$build/gec_eco2/rtl/*", "$build/gec_eco2/tb/*"]

[[fault]]
name = "eco2_freeze_wrong_bit"
build = "patch -p1 -d build/gec_eco2 < tests/faults/eco2_freeze_wrong_bit.patch"
command = "make eco2_bench"
says = "CTRL read-back of FREEZE alone"
needs = ["$build/gec_eco2/rtl/*", "$build/gec_eco2/tb/*"]

[[fault]]
name = "eco2_freeze_kept_by_axi_reset"
build = "patch -p1 -d build/gec_eco2 < tests/faults/eco2_freeze_kept_by_axi_reset.patch"
command = "make eco2_bench"
says = "CTRL in the first cycle after an AXI reset with FREEZE set"
needs = ["$build/gec_eco2/rtl/*", "$build/gec_eco2/tb/*"]

[[fault]]
name = "eco2_freeze_late"
build = "patch -p1 -d build/gec_eco2 < tests/faults/eco2_freeze_late.patch"
command = "make eco2_bench"
says = "NODE_BYTES with FREEZE set at the second byte of a beat"
needs = ["$build/gec_eco2/rtl/*", "$build/gec_eco2/tb/*"]
[[fault]]
name = "eco2_flop_unchained"
build = "make eco2_flop_unchained && cp build/gec_eco2/faults/eco2_flop_unchained.v build/gec_eco2/final.v"
command = "make eco2_scan_sim"
says = "scan: 1 chains failed"
needs = ["$build/gec_eco2/final.odb", "$build/gec_eco2/final.v", "$build/gec_eco2/eco2_plan.tcl", "$build/gec_eco2/reports/*"]

[[fault]]
name = "eco2_input_tied"
build = "make eco2_input_tied && cp build/gec_eco2/faults/eco2_input_tied.def build/gec_eco2/final.def"
fails = "equiv"
needs = ["$build/gec_eco2/final.odb", "$build/gec_eco2/eco2_plan.tcl"]
