# Routed block in the timer

# Read the corner's cell libraries, then the SRAMs that the netlist names
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set suffix [string toupper $corner]
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${suffix}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${suffix}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${suffix}_nldm_220123.lib
}
set file [open $views/$design.v]
set netlist [read $file]
close $file
foreach master [lsort -unique [regexp -all -inline {\mfakeram\w+} $netlist]] {
    read_liberty $lib_dir/$master.lib
}

# Link the routed netlist and read its parasitics
read_verilog $views/$design.v
link_design $design
read_spef $views/${design}_$corner.spef
