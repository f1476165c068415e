include = "signoff/gec.limits.toml"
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

# Supply feed from the chip's bumps onto the M9 straps, which are the block's
# supply pins: 16 um pads, each rail's pads 50 um apart in both directions and
# staggered against the other rail's by 25 um, three points on each strap of
# the pad's rail that lies under it. The points follow the outline and the
# mesh pitch, and must be placed again if either changes.
[power]
sources.VDD = [
    ["M9", 30.16, 28.0], ["M9", 30.16, 33.0], ["M9", 30.16, 38.0],
    ["M9", 30.16, 78.0], ["M9", 30.16, 83.0], ["M9", 30.16, 88.0],
    ["M9", 30.16, 128.0], ["M9", 30.16, 133.0], ["M9", 30.16, 138.0],
    ["M9", 78.16, 28.0], ["M9", 78.16, 33.0], ["M9", 78.16, 38.0],
    ["M9", 78.16, 78.0], ["M9", 78.16, 83.0], ["M9", 78.16, 88.0],
    ["M9", 78.16, 128.0], ["M9", 78.16, 133.0], ["M9", 78.16, 138.0],
    ["M9", 126.16, 28.0], ["M9", 126.16, 33.0], ["M9", 126.16, 38.0],
    ["M9", 126.16, 78.0], ["M9", 126.16, 83.0], ["M9", 126.16, 88.0],
    ["M9", 126.16, 128.0], ["M9", 126.16, 133.0], ["M9", 126.16, 138.0],
    ["M9", 174.16, 28.0], ["M9", 174.16, 33.0], ["M9", 174.16, 38.0],
    ["M9", 174.16, 78.0], ["M9", 174.16, 83.0], ["M9", 174.16, 88.0],
    ["M9", 174.16, 128.0], ["M9", 174.16, 133.0], ["M9", 174.16, 138.0],
    ["M9", 222.16, 28.0], ["M9", 222.16, 33.0], ["M9", 222.16, 38.0],
    ["M9", 222.16, 78.0], ["M9", 222.16, 83.0], ["M9", 222.16, 88.0],
    ["M9", 222.16, 128.0], ["M9", 222.16, 133.0], ["M9", 222.16, 138.0],
]
sources.VSS = [
    ["M9", 54.16, 53.0], ["M9", 54.16, 58.0], ["M9", 54.16, 63.0],
    ["M9", 54.16, 103.0], ["M9", 54.16, 108.0], ["M9", 54.16, 113.0],
    ["M9", 54.16, 153.0], ["M9", 54.16, 158.0], ["M9", 54.16, 163.0],
    ["M9", 102.16, 53.0], ["M9", 102.16, 58.0], ["M9", 102.16, 63.0],
    ["M9", 102.16, 103.0], ["M9", 102.16, 108.0], ["M9", 102.16, 113.0],
    ["M9", 102.16, 153.0], ["M9", 102.16, 158.0], ["M9", 102.16, 163.0],
    ["M9", 150.16, 53.0], ["M9", 150.16, 58.0], ["M9", 150.16, 63.0],
    ["M9", 150.16, 103.0], ["M9", 150.16, 108.0], ["M9", 150.16, 113.0],
    ["M9", 150.16, 153.0], ["M9", 150.16, 158.0], ["M9", 150.16, 163.0],
    ["M9", 198.16, 53.0], ["M9", 198.16, 58.0], ["M9", 198.16, 63.0],
    ["M9", 198.16, 103.0], ["M9", 198.16, 108.0], ["M9", 198.16, 113.0],
    ["M9", 198.16, 153.0], ["M9", 198.16, 158.0], ["M9", 198.16, 163.0],
    ["M9", 246.16, 53.0], ["M9", 246.16, 58.0], ["M9", 246.16, 63.0],
    ["M9", 246.16, 103.0], ["M9", 246.16, 108.0], ["M9", 246.16, 113.0],
    ["M9", 246.16, 153.0], ["M9", 246.16, 158.0], ["M9", 246.16, 163.0],
]

# Address bits 1:0 of the AXI4-Lite port
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every access is a whole 32-bit word, so the register block ignores address bits 1:0 as the interface specification states"
