# Release 1.4: standard-cell power recovered, in a new layout of the function
# of release 1.3
# The design and the bench are the copies of 1.3 with the power patch on top.
# The layout keeps the outline, pins and abstract of release 1.0.
include = ["signoff/gec.limits.toml", "signoff/gec_supply.toml"]
name = "gec-power"
design = "$build/gec_power/design.json"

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
synth = "$build/gec_power/layout/synth.v"
def = "$build/gec_power/final.def"
gds = "$build/gec_power/final.gds"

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
# The first clock-gate bench follows the seven gated clocks of release 1.0
# inside the block, which the main testbench, seeing only the ports, cannot,
# and the second every one of the 39 gates of release 1.4. The queue bench
# measures the latency of a one-byte subtree after idle gaps of 0 to 23
# cycles.
[[extra_bench]]
top = "gec_gate_tb"
files = ["tests/gec_gate_tb.sv"]

[[extra_bench]]
top = "gec_gates_tb"
files = ["tests/gec_gates_tb.sv"]

[[extra_bench]]
top = "gec_queue_tb"
files = ["tests/gec_queue_tb.sv"]

# Power over the coding phase, from the workload's first node beat to the end
# of the run
[power]
from_ns = 29117.0

# Targets of release 1.4
# The standard-cell power bound is 85% of that of release 1.3 over the same
# window: 44.69 mW in gec-eco2-coding (signoff/gec_eco2_coding.toml), so at
# most 37.98 mW.
[[goal]]
figure = "stdcell_power_mw"
value = "power_mw - macro_power_mw"
max = 37.98

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

[[goal]]
figure = "utilisation_pct"
max = 66.5

[[goal]]
figure = "workload_ns"

# Committed hand-off views of release 1.4, beside those of 1.0 to 1.3
[[rebuilt]]
committed = "views/1.4/gec.lef"
built = "$build/gec_power/views/gec.lef"

[[rebuilt]]
committed = "views/1.4/gec_*.lib"
built = "$build/gec_power/views/gec_*.lib"

# Faults of release 1.4
# Each RTL fault damages the patched copy of the RTL, and the main bench must
# fail on it. The layout fault ties the test enable of the parent row gate low
# in that copy and rebuilds 1.4 to placement. The scan check must then fail on
# the placed netlist, since the bench and the equivalence check hold scan_en
# low.
[[fault]]
name = "power_symbol_gate_short"
build = "patch -p1 -d build/gec_power < tests/faults/power_symbol_gate_short.patch"
fails = "bench:run/test=workload"
needs = ["$build/gec_power/rtl/*", "$build/gec_power/tb/*"]

[[fault]]
name = "power_logit_hold_late"
build = "patch -p1 -d build/gec_power < tests/faults/power_logit_hold_late.patch"
fails = "bench:run/test=workload"
needs = ["$build/gec_power/rtl/*", "$build/gec_power/tb/*"]

[[fault]]
name = "power_row_gate_scan_tied"
build = "patch -p1 -d build/gec_power < tests/faults/power_row_gate_scan_tied.patch && make power_place"
command = "make power_scan_sim POWER_SCAN_NETLIST=build/gec_power/layout/placed.v"
says = "chains failed"
needs = ["$build/gec_power/design.json", "$build/gec_power/rtl/*", "$build/gec_power/tb/*", "$build/gec_power/stamps/*", "$build/gec_power/layout/*.odb", "$build/gec_power/layout/*.v", "$build/gec_power/layout/stamps/*"]
