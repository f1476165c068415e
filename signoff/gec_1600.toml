# The block at 1.6 GHz, in the outline, pins and abstract of release 1.0
include = ["signoff/gec_1600.limits.toml", "signoff/gec_supply.toml"]
name = "gec-1600"
design = "$build/gec_1600/design.json"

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
synth = "$build/gec_1600/layout/synth.v"
def = "$build/gec_1600/final.def"
gds = "$build/gec_1600/final.gds"

# Functional mode, and scan shift with both clocks at 100 MHz
[[mode]]
name = "func"
sdc = ["constraints/gec_1600_func.sdc"]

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
# and the second every one of the 40 gates. The queue
# bench measures the latency of a one-byte subtree after idle gaps of 0 to 23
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

# Subtrees steered so that their code ends in a run of about 300 pending
# bytes, back to back for the throughput and alone for the latency. The longer
# runs of make runs_bench take too long for the mutant runs.
[[extra_bench]]
top = "gec_runs_tb"
files = ["tests/gec_runs_tb.sv"]
plusargs = ["+test=runs_throughput", "+test=runs_latency"]

# The packer and code queue alone, with a model of the array's grants
[[extra_bench]]
top = "gec_code_queue_tb"
files = ["tests/gec_code_queue_tb.sv"]
plusargs = ["+test=queue_random", "+test=queue_drain", "+test=queue_full", "+test=queue_bulk"]

# Power over the coding phase, from the workload's first node beat at
# 625 ps (the clk edge of cycle 40,051, at 25,032.188 ns) to the end of the run
[power]
from_ns = 25032.0

# Targets
# The standard-cell energy over the coding window may be 1.10 times that of
# release 1.4 over the same workload: 33.707 mW over 93,527 ns in gec-power,
# 3,152.6 nJ, so at most 3,467.8 nJ.
[[goal]]
figure = "stdcell_energy_nj"
value = "(power_mw - macro_power_mw) * workload_ns / 1000"
max = 3467.8

[[goal]]
figure = "stdcell_power_mw"
value = "power_mw - macro_power_mw"

[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.010

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.010

[[goal]]
figure = "utilisation_pct"
max = 67.0

[[goal]]
figure = "workload_ns"

# Committed hand-off views, beside those of earlier releases
[[rebuilt]]
committed = "views/1.7/gec.lef"
built = "$build/gec_1600/views/gec.lef"

[[rebuilt]]
committed = "views/1.7/gec_*.lib"
built = "$build/gec_1600/views/gec_*.lib"

# Faults
# The speed change is in the constraints and the recovery target, so each
# fault damages one of them in the copy and rebuilds what it touches. The
# clock-gate faults damage the copy of the RTL, and only the clock-gate bench
# of every gate can see them.
[[fault]]
patch = "tests/faults/speed_constraints_of_1.4.patch"
fails = "sdc"

# The recovered layout is judged with its spares, ahead of the port path
# ECO, which stops on the short port paths that such a recovery leaves.
[[fault]]
patch = "tests/faults/speed_recover_target_negative.patch"
build = "make build/gec_1600/spares/final.odb && cp build/gec_1600/spares/final.def build/gec_1600/final.def"
fails = "slack"
needs = ["$build/gec_1600/design.json", "$build/gec_1600/rtl/*", "$build/gec_1600/tb/*", "$build/gec_1600/stamps/*", "$build/gec_1600/layout/synth.v", "$build/gec_1600/layout/synth_stages/*", "$build/gec_1600/layout/stamps/*"]

[[fault]]
name = "gates_held_open"
build = "patch -p1 -d build/gec_1600 < tests/faults/gates_held_open.patch"
command = "make speed_gates"
says = "never closed while the block was coding"
needs = ["$build/gec_1600/design.json", "$build/gec_1600/rtl/*", "$build/gec_1600/tb/*", "$build/gec_1600/stamps/*"]

[[fault]]
name = "gates_closed_early"
build = "patch -p1 -d build/gec_1600 < tests/faults/gates_closed_early.patch"
command = "make speed_gates"
says = "where its bank loads"
needs = ["$build/gec_1600/design.json", "$build/gec_1600/rtl/*", "$build/gec_1600/tb/*", "$build/gec_1600/stamps/*"]

# The coder faults damage the copy of the RTL, and the bench of long pending
# runs must fail on each: a count that wraps at 65,536, a run written one byte
# a cycle, and a long run written beat by beat.
[[fault]]
name = "coder_count_16_bits"
build = "patch -p1 -d build/gec_1600 < tests/faults/coder_count_16_bits.patch"
command = "make runs_bench RUNS_TESTS=runs_wrap"
says = "runs_bench: failed: runs_wrap"
needs = ["$build/gec_1600/design.json", "$build/gec_1600/rtl/*", "$build/gec_1600/tb/*", "$build/gec_1600/stamps/*"]

[[fault]]
name = "coder_runs_one_byte"
build = "patch -p1 -d build/gec_1600 < tests/faults/coder_runs_one_byte.patch"
command = "make runs_bench RUNS_TESTS=runs_latency"
says = "runs_bench: failed: runs_latency"
needs = ["$build/gec_1600/design.json", "$build/gec_1600/rtl/*", "$build/gec_1600/tb/*", "$build/gec_1600/stamps/*"]

[[fault]]
name = "queue_bulk_off"
build = "patch -p1 -d build/gec_1600 < tests/faults/queue_bulk_off.patch"
command = "make runs_bench RUNS_TESTS=runs_mixed"
says = "runs_bench: failed: runs_mixed"
needs = ["$build/gec_1600/design.json", "$build/gec_1600/rtl/*", "$build/gec_1600/tb/*", "$build/gec_1600/stamps/*"]

# The code queue faults damage the copy of the RTL, and the unit bench of the
# packer and queue must fail on each: a write over the oldest entry when 256
# are stored, and an entry that overtakes one being read back.
[[fault]]
name = "queue_full_ignored"
build = "patch -p1 -d build/gec_1600 < tests/faults/queue_full_ignored.patch"
command = "make code_queue_bench CODE_QUEUE_TESTS=queue_full:1"
says = "code_queue_bench: failed: queue_full:1"
needs = ["$build/gec_1600/design.json", "$build/gec_1600/rtl/*", "$build/gec_1600/tb/*", "$build/gec_1600/stamps/*"]

[[fault]]
name = "queue_read_overtaken"
build = "patch -p1 -d build/gec_1600 < tests/faults/queue_read_overtaken.patch"
command = "make code_queue_bench CODE_QUEUE_TESTS=queue_drain:1"
says = "code_queue_bench: failed: queue_drain:1"
needs = ["$build/gec_1600/design.json", "$build/gec_1600/rtl/*", "$build/gec_1600/tb/*", "$build/gec_1600/stamps/*"]

# Functional constraints that derate the SRAM delays but not their setup and
# hold times, which the SRAM check must find on the final netlist
[[fault]]
name = "sram_checks_typical"
build = "patch -p1 < tests/faults/sram_checks_typical.patch"
command = "make sram_check NETLIST=build/gec_1600/final.v SDC_FILE=constraints/gec_1600_func.sdc"
says = "sram_check: func failed"
needs = ["$build/gec_1600/final.v"]
