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
# 16 um pads. Each pad feeds three points on every strap of its rail whose
# centre line lies under it, two straps a pad at the 8 um mesh pitch. The
# points follow the outline and the mesh pitch, and must be placed again if
# either changes.
[power]
sources.VDD = [
    ["M9", 10.16, 11.4], ["M9", 10.16, 16.4], ["M9", 10.16, 21.4],
    ["M9", 10.16, 61.4], ["M9", 10.16, 66.4], ["M9", 10.16, 71.4],
    ["M9", 10.16, 111.4], ["M9", 10.16, 116.4], ["M9", 10.16, 121.4],
    ["M9", 10.16, 161.4], ["M9", 10.16, 166.4], ["M9", 10.16, 171.4],
    ["M9", 18.16, 11.4], ["M9", 18.16, 16.4], ["M9", 18.16, 21.4],
    ["M9", 18.16, 61.4], ["M9", 18.16, 66.4], ["M9", 18.16, 71.4],
    ["M9", 18.16, 111.4], ["M9", 18.16, 116.4], ["M9", 18.16, 121.4],
    ["M9", 18.16, 161.4], ["M9", 18.16, 166.4], ["M9", 18.16, 171.4],
    ["M9", 58.16, 11.4], ["M9", 58.16, 16.4], ["M9", 58.16, 21.4],
    ["M9", 58.16, 61.4], ["M9", 58.16, 66.4], ["M9", 58.16, 71.4],
    ["M9", 58.16, 111.4], ["M9", 58.16, 116.4], ["M9", 58.16, 121.4],
    ["M9", 58.16, 161.4], ["M9", 58.16, 166.4], ["M9", 58.16, 171.4],
    ["M9", 66.16, 11.4], ["M9", 66.16, 16.4], ["M9", 66.16, 21.4],
    ["M9", 66.16, 61.4], ["M9", 66.16, 66.4], ["M9", 66.16, 71.4],
    ["M9", 66.16, 111.4], ["M9", 66.16, 116.4], ["M9", 66.16, 121.4],
    ["M9", 66.16, 161.4], ["M9", 66.16, 166.4], ["M9", 66.16, 171.4],
    ["M9", 106.16, 11.4], ["M9", 106.16, 16.4], ["M9", 106.16, 21.4],
    ["M9", 106.16, 61.4], ["M9", 106.16, 66.4], ["M9", 106.16, 71.4],
    ["M9", 106.16, 111.4], ["M9", 106.16, 116.4], ["M9", 106.16, 121.4],
    ["M9", 106.16, 161.4], ["M9", 106.16, 166.4], ["M9", 106.16, 171.4],
    ["M9", 114.16, 11.4], ["M9", 114.16, 16.4], ["M9", 114.16, 21.4],
    ["M9", 114.16, 61.4], ["M9", 114.16, 66.4], ["M9", 114.16, 71.4],
    ["M9", 114.16, 111.4], ["M9", 114.16, 116.4], ["M9", 114.16, 121.4],
    ["M9", 114.16, 161.4], ["M9", 114.16, 166.4], ["M9", 114.16, 171.4],
    ["M9", 154.16, 11.4], ["M9", 154.16, 16.4], ["M9", 154.16, 21.4],
    ["M9", 154.16, 61.4], ["M9", 154.16, 66.4], ["M9", 154.16, 71.4],
    ["M9", 154.16, 111.4], ["M9", 154.16, 116.4], ["M9", 154.16, 121.4],
    ["M9", 154.16, 161.4], ["M9", 154.16, 166.4], ["M9", 154.16, 171.4],
    ["M9", 162.16, 11.4], ["M9", 162.16, 16.4], ["M9", 162.16, 21.4],
    ["M9", 162.16, 61.4], ["M9", 162.16, 66.4], ["M9", 162.16, 71.4],
    ["M9", 162.16, 111.4], ["M9", 162.16, 116.4], ["M9", 162.16, 121.4],
    ["M9", 162.16, 161.4], ["M9", 162.16, 166.4], ["M9", 162.16, 171.4],
    ["M9", 210.16, 11.4], ["M9", 210.16, 16.4], ["M9", 210.16, 21.4],
    ["M9", 210.16, 61.4], ["M9", 210.16, 66.4], ["M9", 210.16, 71.4],
    ["M9", 210.16, 111.4], ["M9", 210.16, 116.4], ["M9", 210.16, 121.4],
    ["M9", 210.16, 161.4], ["M9", 210.16, 166.4], ["M9", 210.16, 171.4],
    ["M9", 218.16, 11.4], ["M9", 218.16, 16.4], ["M9", 218.16, 21.4],
    ["M9", 218.16, 61.4], ["M9", 218.16, 66.4], ["M9", 218.16, 71.4],
    ["M9", 218.16, 111.4], ["M9", 218.16, 116.4], ["M9", 218.16, 121.4],
    ["M9", 218.16, 161.4], ["M9", 218.16, 166.4], ["M9", 218.16, 171.4],
    ["M9", 258.16, 11.4], ["M9", 258.16, 16.4], ["M9", 258.16, 21.4],
    ["M9", 258.16, 61.4], ["M9", 258.16, 66.4], ["M9", 258.16, 71.4],
    ["M9", 258.16, 111.4], ["M9", 258.16, 116.4], ["M9", 258.16, 121.4],
    ["M9", 258.16, 161.4], ["M9", 258.16, 166.4], ["M9", 258.16, 171.4],
    ["M9", 266.16, 11.4], ["M9", 266.16, 16.4], ["M9", 266.16, 21.4],
    ["M9", 266.16, 61.4], ["M9", 266.16, 66.4], ["M9", 266.16, 71.4],
    ["M9", 266.16, 111.4], ["M9", 266.16, 116.4], ["M9", 266.16, 121.4],
    ["M9", 266.16, 161.4], ["M9", 266.16, 166.4], ["M9", 266.16, 171.4],
]
sources.VSS = [
    ["M9", 30.16, 36.4], ["M9", 30.16, 41.4], ["M9", 30.16, 46.4],
    ["M9", 30.16, 86.4], ["M9", 30.16, 91.4], ["M9", 30.16, 96.4],
    ["M9", 30.16, 136.4], ["M9", 30.16, 141.4], ["M9", 30.16, 146.4],
    ["M9", 38.16, 36.4], ["M9", 38.16, 41.4], ["M9", 38.16, 46.4],
    ["M9", 38.16, 86.4], ["M9", 38.16, 91.4], ["M9", 38.16, 96.4],
    ["M9", 38.16, 136.4], ["M9", 38.16, 141.4], ["M9", 38.16, 146.4],
    ["M9", 86.16, 36.4], ["M9", 86.16, 41.4], ["M9", 86.16, 46.4],
    ["M9", 86.16, 86.4], ["M9", 86.16, 91.4], ["M9", 86.16, 96.4],
    ["M9", 86.16, 136.4], ["M9", 86.16, 141.4], ["M9", 86.16, 146.4],
    ["M9", 94.16, 36.4], ["M9", 94.16, 41.4], ["M9", 94.16, 46.4],
    ["M9", 94.16, 86.4], ["M9", 94.16, 91.4], ["M9", 94.16, 96.4],
    ["M9", 94.16, 136.4], ["M9", 94.16, 141.4], ["M9", 94.16, 146.4],
    ["M9", 134.16, 36.4], ["M9", 134.16, 41.4], ["M9", 134.16, 46.4],
    ["M9", 134.16, 86.4], ["M9", 134.16, 91.4], ["M9", 134.16, 96.4],
    ["M9", 134.16, 136.4], ["M9", 134.16, 141.4], ["M9", 134.16, 146.4],
    ["M9", 142.16, 36.4], ["M9", 142.16, 41.4], ["M9", 142.16, 46.4],
    ["M9", 142.16, 86.4], ["M9", 142.16, 91.4], ["M9", 142.16, 96.4],
    ["M9", 142.16, 136.4], ["M9", 142.16, 141.4], ["M9", 142.16, 146.4],
    ["M9", 182.16, 36.4], ["M9", 182.16, 41.4], ["M9", 182.16, 46.4],
    ["M9", 182.16, 86.4], ["M9", 182.16, 91.4], ["M9", 182.16, 96.4],
    ["M9", 182.16, 136.4], ["M9", 182.16, 141.4], ["M9", 182.16, 146.4],
    ["M9", 190.16, 36.4], ["M9", 190.16, 41.4], ["M9", 190.16, 46.4],
    ["M9", 190.16, 86.4], ["M9", 190.16, 91.4], ["M9", 190.16, 96.4],
    ["M9", 190.16, 136.4], ["M9", 190.16, 141.4], ["M9", 190.16, 146.4],
    ["M9", 230.16, 36.4], ["M9", 230.16, 41.4], ["M9", 230.16, 46.4],
    ["M9", 230.16, 86.4], ["M9", 230.16, 91.4], ["M9", 230.16, 96.4],
    ["M9", 230.16, 136.4], ["M9", 230.16, 141.4], ["M9", 230.16, 146.4],
    ["M9", 238.16, 36.4], ["M9", 238.16, 41.4], ["M9", 238.16, 46.4],
    ["M9", 238.16, 86.4], ["M9", 238.16, 91.4], ["M9", 238.16, 96.4],
    ["M9", 238.16, 136.4], ["M9", 238.16, 141.4], ["M9", 238.16, 146.4],
]

# Address bits 1:0 of the AXI4-Lite port
[[allow]]
what = "unread_input"
names = ["s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]"]
reason = "every access is a whole 32-bit word, so the register block ignores address bits 1:0 as the interface specification states"
