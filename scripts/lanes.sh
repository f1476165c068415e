#!/usr/bin/env bash
# Workload at array sizes 32 and 16

set -euo pipefail

if [ $# -ne 1 ]; then
    echo "usage: scripts/lanes.sh BUILD_FOLDER" >&2
    exit 2
fi

root=$(cd "$(dirname "$0")/.." && pwd)
build=$(realpath -m "$1")
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
verilate=${SIM_VERILATE:-verilator}
jobs=${LANES_JOBS:-3}
period_ns=0.727

# Cycles a symbol that the specification gives for each size
declare -A expected=([32]=288 [16]=576)

# Make the SRAM models once
mkdir -p "$build"
echo "lanes: SRAM models into $build/models"
python3 "$root/scripts/sim_models.py" "$platform" "$build/models"
models=("$build"/models/fakeram7_2048x39.v "$build"/models/fakeram7_256x256.v
        "$build"/models/fakeram7_256x32.v "$build"/models/fakeram_256x128.v
        "$root"/tb/models/fakeram7_64x256.v "$root"/tb/models/ICGx1_ASAP7_75t_L.v)

failed=()
for size in 32 16; do
    work="$build/L$size"
    rm -rf "$work"
    mkdir -p "$work/rtl" "$work/obj"

    # Set the array size in a copy of the RTL
    echo "lanes $size: copying the RTL and setting L = $size"
    cp "$root"/rtl/*.v "$work/rtl/"
    sed -i "s/^    gec_mac_array u_mac (\$/    gec_mac_array #(.L($size)) u_mac (/" "$work/rtl/gec.v"
    changed=$(diff "$root/rtl/gec.v" "$work/rtl/gec.v" | grep -c '^>' || true)
    if [ "$changed" -ne 1 ] || ! grep -qxF "    gec_mac_array #(.L($size)) u_mac (" "$work/rtl/gec.v"; then
        echo "lanes $size: FAIL, the edit changed $changed lines of gec.v, expected 1"
        failed+=("$size")
        continue
    fi

    # Build the testbench with the sign-off run's options. The fast classes are
    # compiled without optimization, because the testbench's main process becomes
    # one function of about 15 MB that takes five to six minutes at -O1.
    echo "lanes $size: building the testbench"
    start=$(date +%s.%N)
    if ! (cd "$root" && $verilate --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
              -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
              --Mdir "$work/obj" --cc --main --exe --prefix Vbench --top-module gec_tb -o bench \
              --output-groups "$jobs" --output-split-cfuncs 1000 \
              --x-initial unique --x-assign unique -I"$root/tb" -I"$work/rtl" \
              "${models[@]}" "$work"/rtl/*.v tb/gec_tb_checks.sv tb/gec_tb.sv \
          && make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O0 OPT_GLOBAL=-O1) \
          > "$work/build.log" 2>&1; then
        tail -20 "$work/build.log"
        echo "lanes $size: FAIL, the build failed (see $work/build.log)"
        failed+=("$size")
        continue
    fi
    built=$(date +%s.%N)
    echo "lanes $size: built in $(awk -v a="$start" -v b="$built" 'BEGIN { printf "%.1f", b - a }') s"

    # Run the workload and read its figure
    echo "lanes $size: running test=workload +lanes=$size"
    status=0
    (cd "$root" && timeout 600 "$work/obj/bench" +verilator+seed+1 +test=workload +lanes="$size" \
        +period_ns="$period_ns") > "$work/workload.log" 2>&1 || status=$?
    finished=$(date +%s.%N)
    seconds=$(awk -v a="$built" -v b="$finished" 'BEGIN { printf "%.1f", b - a }')
    grep -E '^FIGURE|throughput window|run ends' "$work/workload.log" || true
    figure=$(sed -n 's/^FIGURE cycles_per_symbol //p' "$work/workload.log")
    if [ "$status" -ne 0 ] || ! grep -qx 'BENCH PASS' "$work/workload.log" \
            || grep -qE '^ERROR|BENCH FAIL|^%Error' "$work/workload.log"; then
        echo "lanes $size: FAIL, the run did not pass (exit $status, see $work/workload.log)"
        failed+=("$size")
    elif [ "$figure" != "${expected[$size]}" ]; then
        echo "lanes $size: FAIL, ${figure:-no figure} cycles a symbol, expected ${expected[$size]}"
        failed+=("$size")
    else
        echo "lanes $size: pass, $figure cycles a symbol as specified, run $seconds s"
    fi
done

if [ ${#failed[@]} -ne 0 ]; then
    echo "lanes: failed for L = ${failed[*]}"
    exit 1
fi
echo "lanes: all passed"
