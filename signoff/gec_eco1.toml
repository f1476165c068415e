# Release 1.1: CODE_STALLS, made as an ECO on the routed layout of 1.0
# The design and the bench are the copies that make patches with eco/, and the
# layout is the ECO flow's, which starts from the database of 1.0.
include = ["signoff/gec.limits.toml", "signoff/gec_supply.toml", "signoff/gec_eco1_frozen.toml"]
name = "gec-eco1"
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
def = "$build/gec_eco1/final.def"
gds = "$build/gec_eco1/final.gds"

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

# What the ECO keeps of release 1.0
[frozen]
start = "$build/gec/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# Targets of the ECO, on the figures of the frozen check
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 600

# Committed hand-off views of release 1.1, beside those of 1.0
[[rebuilt]]
committed = "views/1.1/gec.lef"
built = "$build/gec_eco1/views/gec.lef"

[[rebuilt]]
committed = "views/1.1/gec_*.lib"
built = "$build/gec_eco1/views/gec_*.lib"

# Faults of the ECO
# The counter fault damages the patched copy of the RTL, which the bench reads
# through the ECO's design description.
[[fault]]
name = "eco_register_missing"
patch = "tests/faults/eco_register_missing.patch"
command = "make build/gec_eco1/eco_cones.tcl"
says = "eco cones: no register matches u_regs.read_data_q[*]"
needs = ["$build/gec_eco1/synth.v", "$build/gec_eco1/*.tcl", "$build/gec_eco1/stamps/*"]

[[fault]]
name = "eco_abstract_changed"
build = "sed -i 's/^END gec$/END gec\\n# changed/' build/gec_eco1/views/gec.lef"
command = "make eco_lef_check"
says = "eco_lef_check: FAIL"
needs = ["$build/gec_eco1/views/gec.lef"]

[[fault]]
name = "eco_frozen_list_stale"
build = "sed -i '0,/^    \"_/{/^    \"_/d}' signoff/gec_eco1_frozen.toml"
command = "make eco_frozen_check"
says = "is stale"
needs = ["$build/gec_eco1/reports/eco_*.txt"]

[[fault]]
name = "eco_stall_counts_transfers"
build = "sed -i 's/port_valid_q & ~m_axis_code_tready;/port_valid_q \\& m_axis_code_tready;/' build/gec_eco1/rtl/gec_code_output.v"
fails = "bench:run/test=backpressure,seed=2"
