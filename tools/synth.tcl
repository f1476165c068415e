# gec synthesis

lassign $argv netlist constraints reports
set sources [lrange $argv 3 end]
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set lef_dir $platform/lef

set_thread_count 8

# Read the slow corner, LVT first so that it sets the units and the default cells
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set macros {fakeram7_2048x39 fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeram7_256x32}
foreach macro $macros {
    read_liberty $lib_dir/$macro.lib
}

# Read the layout views for the wire estimate
read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macros {
    read_lef $lef_dir/$macro.lef
}
flow_source $platform/setRC.tcl

# Keep to the cells that the layout may use
# Flops stay in the DFFHQN family, which has a scan twin (SDFH) of the same
# polarity for the swap after the floorplan. Weak cells are barred as in the
# layout, where their pin access is poor.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Keep every register of the source under its own name
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

read_rtl -top gec {*}$sources
read_sdc -read_dir /opt/signoff $constraints

# Keep the inner stages beside the netlist, which guide the equivalence check
synthesize -stages [file rootname $netlist]_stages
write_netlist $netlist

# Report cells, Vt mix and timing
report_results > $reports/synth_results.rpt
report_cell_usage > $reports/synth_cells.rpt
report_checks -path_count 10 -group_path_count 10 > $reports/synth_paths.rpt
write_register_record $reports/synth_registers.tsv

set counts [dict create L 0 R 0 SL 0 other 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> vt]} {
        dict incr counts $vt
    } else {
        dict incr counts other
    }
}
set total 0
dict for {vt count} $counts {
    incr total $count
}
set slvt_share [expr {100.0 * [dict get $counts SL] / $total}]
set summary [open $reports/synth_vt.rpt w]
puts $summary "cells $total"
dict for {vt count} $counts {
    puts $summary [format "%-5s %7d %5.1f%%" $vt $count [expr {100.0 * $count / $total}]]
}
close $summary
puts [format "synthesis: %d cells, SLVT %.1f%%" $total $slvt_share]
