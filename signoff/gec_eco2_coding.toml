# Release 1.3 measured over the coding phase of the workload
# The same design, netlists and layout as gec-eco2, with the power window
# starting at the workload's first node beat (clk edge at 29,117.4 ns, cycle
# 40,051), so that the table-loading phase is left out. Release 1.4 sets its
# power goal from this run's figures.
include = ["signoff/gec.limits.toml", "signoff/gec_supply.toml"]
name = "gec-eco2-coding"
design = "$build/gec_eco2/design.json"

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

[vars]
build = "build"

[files]
synth = "$build/gec_eco2/synth.v"
def = "$build/gec_eco2/final.def"
gds = "$build/gec_eco2/final.gds"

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

# Coding phase, from the first node beat to the end of the run
[power]
from_ns = 29117.0

# Standard-cell power over the window, the figure that release 1.4 is held to
[[goal]]
figure = "stdcell_power_mw"
value = "power_mw - macro_power_mw"
