#!/usr/bin/env bash
# Equivalence of a netlist with the RTL

set -euo pipefail
netlist=$(realpath "$1")
stages=$(realpath "$2")
work=$(realpath -m "$3")
shift 3
sources=("$@")

# The checker refuses inputs in its working folder and paths through links,
# so it runs in the real folder with its inputs one folder below.
rm -rf "$work"
mkdir -p "$work/in"

# Slow corner libraries, LVT first, then the SRAMs
lib_dir=$PLATFORM_DIR/lib/NLDM
libraries=()
for vt in LVT RVT SLVT; do
    libraries+=("$lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz"
                "$lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz"
                "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib")
done
for macro in fakeram7_2048x39 fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeram7_256x32; do
    libraries+=("$lib_dir/$macro.lib")
done

# Write the reference without the scan outputs, which the RTL ties low
echo "equiv: reference from ${#sources[@]} sources"
gatesyn ref --top gec $(printf -- '--lib %s ' "${libraries[@]}") --remove-port scan_out \
    --findings "$work/in/ref.findings" -o "$work/in/ref.v" "${sources[@]}"
if grep -q '^stop' "$work/in/ref.findings"; then
    echo "equiv: FAIL, the reference was not written"
    exit 1
fi

# Copy the netlist with scan_out turned into an internal net
echo "equiv: netlist $netlist"
perl -0777 -pe 's/\A(.*?\bmodule\s+gec\s*\()(.*?)\);/$1 . join(",", grep { !m{^\s*scan_out\s*$} } split(m{,}, $2)) . ");"/se;
                s/^(\s*)output\s+(\[15:0\]\s*)?scan_out\s*;/$1wire $2scan_out;/m' "$netlist" > "$work/in/net.v"
if ! grep -q '^ *wire \[15:0\] scan_out;' "$work/in/net.v"; then
    echo "equiv: FAIL, no scan_out port to take off the netlist"
    exit 1
fi

# Give each register that a metal fix made from a spare flop the name that
# synthesis gave the RTL register, so that the search pairs them as it pairs
# the others. EQUIV_REGISTERS lists "INSTANCE REGISTER" lines.
if [ -n "${EQUIV_REGISTERS:-}" ]; then
    while read -r instance register; do
        [ -z "$instance" ] && continue
        mapped=$(awk -F'\t' -v name="$register" '$1 == name && $2 == "kept" { print $3 }' "$stages/ladder.txt")
        if [ -z "$mapped" ]; then
            echo "equiv: FAIL, synthesis kept no register $register"
            exit 1
        fi
        if ! grep -qE "^\s*\S+\s+$instance\s+\(" "$work/in/net.v"; then
            echo "equiv: FAIL, the netlist has no instance $instance"
            exit 1
        fi
        INSTANCE=$instance MAPPED=$mapped perl -pi -e 's/^(\s*\S+\s+)\Q$ENV{INSTANCE}\E(\s+\()/$1\\$ENV{MAPPED} $2/' "$work/in/net.v"
        echo "equiv: $instance stands for $register ($mapped)"
    done < "$EQUIV_REGISTERS"
fi

# Link the stages of synthesis beside the inputs
if ! cp -al "$stages" "$work/in/stages" 2>/dev/null; then
    rm -rf "$work/in/stages"
    cp -a "$stages" "$work/in/stages"
fi

# Write the job: both clocks, functional mode, scan outputs off both sides
quoted=$(printf "'%s', " "${libraries[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: 'gec'
verilog_design2_top: 'gec'
liberty_files: [${quoted%, }]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk', 'axil_clk']
control_rule: off
constants: {scan_en: 0}
hints: ['in/stages']
threads: 4
budget_wall_s: 1200
report_json: 'report.json'
log_file: 'eqcheck.log'
EOF

# Prove; only exit 0 is a pass
echo "equiv: proving in $work"
start=$(date +%s)
status=0
(cd "$work" && eqcheck --config job.yaml > run.log 2>&1) || status=$?
seconds=$(( $(date +%s) - start ))
grep -h 'Verdict' "$work/run.log" || tail -5 "$work/run.log"
if [ "$status" -ne 0 ]; then
    echo "equiv: FAIL, exit $status after $seconds s"
    exit 1
fi
echo "equiv: pass in $seconds s"
