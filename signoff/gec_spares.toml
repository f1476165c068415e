# Release 1.2: spare cells in the free sites of the routed layout of 1.1
# The design, the bench and the synthesized netlist are those of release 1.1,
# and the layout is that of 1.1 with the spare clusters added.
include = ["signoff/gec.limits.toml", "signoff/gec_supply.toml"]
name = "gec-spares"
design = "$build/gec_eco1/design.json"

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
synth = "$build/gec_eco1/synth.v"
def = "$build/gec_spares/final.def"
gds = "$build/gec_spares/final.gds"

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

# What release 1.2 keeps of release 1.1
[frozen]
start = "$build/gec_eco1/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree", "netlist"]
except = ["spare_*"]
reason = "the spare cells, their tie cells and the tie nets between them are the only cells and nets that release 1.2 adds, all named spare_ so that the next fix finds them; their inputs are tied and their outputs unconnected, and no cell of 1.1 moves, changes or loses a connection"

# Targets of release 1.2, on the figures of the frozen check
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
max = 1200

# Committed hand-off views of release 1.2, beside those of 1.0 and 1.1
[[rebuilt]]
committed = "views/1.2/gec.lef"
built = "$build/gec_spares/views/gec.lef"

[[rebuilt]]
committed = "views/1.2/gec_*.lib"
built = "$build/gec_spares/views/gec_*.lib"

# Faults of the spare cells
# Each writes a damaged copy of the spare database over the built one, and the
# spare check must fail on it with its own message.
[[fault]]
name = "spare_cluster_missing"
build = "make spare_cluster_missing && cp build/gec_spares/faults/spare_cluster_missing.odb build/gec_spares/final.odb"
command = "make spare_check"
says = "check: FAIL  distance"
needs = ["$build/gec_spares/final.odb"]

[[fault]]
name = "spare_input_floating"
build = "make spare_input_floating && cp build/gec_spares/faults/spare_input_floating.odb build/gec_spares/final.odb"
command = "make spare_check"
says = "is unconnected"
needs = ["$build/gec_spares/final.odb"]

[[fault]]
name = "spare_tie_swapped"
build = "make spare_tie_swapped && cp build/gec_spares/faults/spare_tie_swapped.odb build/gec_spares/final.odb"
command = "make spare_check"
says = "where its cluster's tie-low belongs"
needs = ["$build/gec_spares/final.odb"]
