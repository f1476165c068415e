# Release 1.4 measured over the whole workload
# The same design, netlists and layout as gec-power, with no power window, so
# that the figure compares with the whole-run figure of release 1.3
# (gec-eco2).
include = ["signoff/gec.limits.toml", "signoff/gec_supply.toml"]
name = "gec-power-whole"
design = "$build/gec_power/design.json"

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
synth = "$build/gec_power/layout/synth.v"
def = "$build/gec_power/final.def"
gds = "$build/gec_power/final.gds"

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

# Standard-cell power over the whole run
[[goal]]
figure = "stdcell_power_mw"
value = "power_mw - macro_power_mw"
