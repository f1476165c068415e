# The supply points are generated from the outline and the bumps
include = ["signoff/gec.limits.toml", "signoff/gec_supply.toml"]
design = "design.json"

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
synth = "$build/gec/synth.v"
def = "$build/gec/final.def"
gds = "$build/gec/final.gds"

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

# Faults of this design
# The layout faults rerun only the stages from the patched script to
# legalization, then check the placed database or netlist.
[[fault]]
name = "coder_pending_carry"
patch = "tests/faults/coder_pending_carry.patch"
fails = "bench:run/test=corner_cases,seed=12"

[[fault]]
name = "requant_half_even"
patch = "tests/faults/requant_half_even.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "late_accumulator_clear"
patch = "tests/faults/late_accumulator_clear.patch"
fails = "bench:run/test=workload"

[[fault]]
name = "slice_registers_unfixed"
patch = "tests/faults/slice_registers_unfixed.patch"
build = "make build/gec/placed.odb"
command = "make check_database DATABASE=build/gec/placed.odb"
says = "FAIL  slice_sites"
needs = ["$build/gec/*.odb", "$build/gec/synth.v"]

[[fault]]
name = "scan_chain_short"
patch = "tests/faults/scan_chain_short.patch"
build = "make build/gec/placed.odb"
command = "make scan_sim NETLIST=build/gec/placed.v"
says = "16 chains failed"
needs = ["$build/gec/*.odb", "$build/gec/*.v"]

# Committed hand-off views, written by make views and copied into views/ by
# make views_update
[[rebuilt]]
committed = "views/gec.lef"
built = "$build/gec/views/gec.lef"

[[rebuilt]]
committed = "views/gec_*.lib"
built = "$build/gec/views/gec_*.lib"
