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
# supply pins. The bumps stand on a 25 um grid centred on the die, each rail's
# 50 um apart in both directions and staggered against the other rail's, with
# 16 um pads. Each pad feeds three points on every strap of its rail that lies
# under it. The points follow the outline and the mesh pitch, and must be
# placed again if either changes.
[power]
sources.VDD = [
    ["M9", 14.16, 11.4], ["M9", 14.16, 16.4], ["M9", 14.16, 21.4],
    ["M9", 14.16, 61.4], ["M9", 14.16, 66.4], ["M9", 14.16, 71.4],
    ["M9", 14.16, 111.4], ["M9", 14.16, 116.4], ["M9", 14.16, 121.4],
    ["M9", 14.16, 161.4], ["M9", 14.16, 166.4], ["M9", 14.16, 171.4],
    ["M9", 62.16, 11.4], ["M9", 62.16, 16.4], ["M9", 62.16, 21.4],
    ["M9", 62.16, 61.4], ["M9", 62.16, 66.4], ["M9", 62.16, 71.4],
    ["M9", 62.16, 111.4], ["M9", 62.16, 116.4], ["M9", 62.16, 121.4],
    ["M9", 62.16, 161.4], ["M9", 62.16, 166.4], ["M9", 62.16, 171.4],
    ["M9", 110.16, 11.4], ["M9", 110.16, 16.4], ["M9", 110.16, 21.4],
    ["M9", 110.16, 61.4], ["M9", 110.16, 66.4], ["M9", 110.16, 71.4],
    ["M9", 110.16, 111.4], ["M9", 110.16, 116.4], ["M9", 110.16, 121.4],
    ["M9", 110.16, 161.4], ["M9", 110.16, 166.4], ["M9", 110.16, 171.4],
    ["M9", 158.16, 11.4], ["M9", 158.16, 16.4], ["M9", 158.16, 21.4],
    ["M9", 158.16, 61.4], ["M9", 158.16, 66.4], ["M9", 158.16, 71.4],
    ["M9", 158.16, 111.4], ["M9", 158.16, 116.4], ["M9", 158.16, 121.4],
    ["M9", 158.16, 161.4], ["M9", 158.16, 166.4], ["M9", 158.16, 171.4],
    ["M9", 206.16, 11.4], ["M9", 206.16, 16.4], ["M9", 206.16, 21.4],
    ["M9", 206.16, 61.4], ["M9", 206.16, 66.4], ["M9", 206.16, 71.4],
    ["M9", 206.16, 111.4], ["M9", 206.16, 116.4], ["M9", 206.16, 121.4],
    ["M9", 206.16, 161.4], ["M9", 206.16, 166.4], ["M9", 206.16, 171.4],
    ["M9", 254.16, 11.4], ["M9", 254.16, 16.4], ["M9", 254.16, 21.4],
    ["M9", 254.16, 61.4], ["M9", 254.16, 66.4], ["M9", 254.16, 71.4],
    ["M9", 254.16, 111.4], ["M9", 254.16, 116.4], ["M9", 254.16, 121.4],
    ["M9", 254.16, 161.4], ["M9", 254.16, 166.4], ["M9", 254.16, 171.4],
]
sources.VSS = [
    ["M9", 38.16, 36.4], ["M9", 38.16, 41.4], ["M9", 38.16, 46.4],
    ["M9", 38.16, 86.4], ["M9", 38.16, 91.4], ["M9", 38.16, 96.4],
    ["M9", 38.16, 136.4], ["M9", 38.16, 141.4], ["M9", 38.16, 146.4],
    ["M9", 86.16, 36.4], ["M9", 86.16, 41.4], ["M9", 86.16, 46.4],
    ["M9", 86.16, 86.4], ["M9", 86.16, 91.4], ["M9", 86.16, 96.4],
    ["M9", 86.16, 136.4], ["M9", 86.16, 141.4], ["M9", 86.16, 146.4],
    ["M9", 134.16, 36.4], ["M9", 134.16, 41.4], ["M9", 134.16, 46.4],
    ["M9", 134.16, 86.4], ["M9", 134.16, 91.4], ["M9", 134.16, 96.4],
    ["M9", 134.16, 136.4], ["M9", 134.16, 141.4], ["M9", 134.16, 146.4],
    ["M9", 182.16, 36.4], ["M9", 182.16, 41.4], ["M9", 182.16, 46.4],
    ["M9", 182.16, 86.4], ["M9", 182.16, 91.4], ["M9", 182.16, 96.4],
    ["M9", 182.16, 136.4], ["M9", 182.16, 141.4], ["M9", 182.16, 146.4],
    ["M9", 230.16, 36.4], ["M9", 230.16, 41.4], ["M9", 230.16, 46.4],
    ["M9", 230.16, 86.4], ["M9", 230.16, 91.4], ["M9", 230.16, 96.4],
    ["M9", 230.16, 136.4], ["M9", 230.16, 141.4], ["M9", 230.16, 146.4],
]

# Address bits 1:0 of the AXI4-Lite port
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every access is a whole 32-bit word, so the register block ignores address bits 1:0 as the interface specification states"
