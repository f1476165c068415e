# Floorplan

source flow/settings.tcl

# Read the synthesized netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source flow/libraries.tcl
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
read_verilog $results/synth.v
link_design $design
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

# Sum the cell and macro areas, with the scan flops in place of the plain ones
set db [ord::get_db]
set block [ord::get_db_block]
set cell_area 0.0
set scan_growth 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> kind library] && [dict exists $scan_swap $kind]} {
        set twin [$db findMaster [dict get $scan_swap $kind]_$library]
        set growth [expr {[$twin getWidth] - [$master getWidth]}]
        set scan_growth [expr {$scan_growth + [ord::dbu_to_microns $growth] * [ord::dbu_to_microns [$master getHeight]]}]
    }
}

# Set the fixed outline, on whole rows and sites
set row_height 0.27
set site_width 0.054
foreach {name length step} [list core_width $core_width $site_width core_height $core_height $row_height] {
    if {abs($length / $step - round($length / $step)) > 1e-6} {
        error [format "%s %.3f um is not a whole number of %.3f um steps" $name $length $step]
    }
}
if {$core_height < $min_core_height} {
    error [format "core height %.2f um is below %.2f um, so the node list SRAMs do not stand upright" $core_height $min_core_height]
}
set core_llx $die_margin
set core_lly $die_margin
set core_urx [expr {$die_margin + $core_width}]
set core_ury [expr {$die_margin + $core_height}]
initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury]
source $platform/openRoad/make_tracks.tcl

# Record the sizes, and the utilization that the netlist gives before repair
# and the clock tree add their cells
set start_utilization [expr {100.0 * ($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]
set summary [open $reports/floorplan.rpt w]
puts $summary [format "cell_area_um2 %.1f" $cell_area]
puts $summary [format "scan_growth_um2 %.1f" $scan_growth]
puts $summary [format "macro_area_um2 %.1f" $macro_area]
puts $summary [format "core_um %.3f %.3f" $core_width $core_height]
puts $summary [format "die_um %.3f %.3f" $die_width $die_height]
puts $summary [format "start_utilization_pct %.1f" $start_utilization]
close $summary
puts [format "floorplan: cells %.1f um2, scan %.1f um2, macros %.1f um2, core %.3f x %.3f um, %.1f%% before repair" \
    $cell_area $scan_growth $macro_area $core_width $core_height $start_utilization]

write_db $results/floorplan.odb
