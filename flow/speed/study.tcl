# Timing study by path class

source flow/settings.tcl
source flow/queries.tcl

# Load one corner only, as the sign-off timing does: setup at the slow
# corner unless STUDY_CORNER and STUDY_DELAY ask for hold at the fast one
set corner ss
if {[info exists ::env(STUDY_CORNER)]} {
    set corner $::env(STUDY_CORNER)
}
set delay max
if {[info exists ::env(STUDY_DELAY)]} {
    set delay $::env(STUDY_DELAY)
}
set corners [dict create $corner [dict get $corners $corner]]
read_db $::env(STUDY_DB)
source flow/corners.tcl
set extracted [info exists ::env(STUDY_SPEF)]
if {$extracted} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}
if {$extracted} {
    read_spef -corner $corner $::env(STUDY_SPEF)
    read_sdc $::env(SDC_FILE)
} else {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    estimate_parasitics -placement
}

# Path classes, each a pattern on the start and on the end of a path
# The first class that matches both takes the path. An empty pattern matches
# anything.
set classes {
    "node stream in"            {^s_axis_node_}           {}
    "node stream out"           {}                        {^s_axis_node_}
    "code stream ready"         {^m_axis_code_tready$}    {}
    "code stream out"           {}                        {^m_axis_code_}
    "AXI4-Lite in"              {^s_axil_}                {}
    "AXI4-Lite out"             {}                        {^s_axil_}
    "other ports"               {^(rst_n|scan_)}          {}
    "other ports"               {}                        {^scan_}
    "scan inputs of registers"  {}                        {/SI$}
    "clock-gate enables"        {}                        {u_icg/ENA$}
    "lane multiply"             {}                        {u_lane\.product_q}
    "lane accumulate"           {}                        {u_lane\.accumulator_q}
    "lane result and drain"     {}                        {u_lane\.result_q}
    "weight read data"          {u_macro}                 {u_lane\.weight_q}
    "activation broadcast"      {}                        {activation(_source)?_q}
    "SRAM write and address"    {}                        {u_macro/}
    "context unit"              {}                        {^u_context\.}
    "probability unit"          {}                        {^u_coder\.u_prob\.}
    "range coder"               {}                        {^u_coder\.}
    "node queue"                {}                        {^u_nodeq\.}
    "node input"                {}                        {^u_input\.}
    "hidden layer"              {}                        {^u_mac\.u_hidden\.}
    "MAC scheduler"             {}                        {^u_mac\.}
    "control"                   {}                        {^u_ctrl\.}
    "AXI4-Lite registers"       {}                        {^u_regs\.}
    "output packer"             {}                        {^u_output\.}
    "resets"                    {}                        {_reset\.}
}

proc class_of {start end} {
    global classes
    foreach {name start_pattern end_pattern} $classes {
        if {($start_pattern eq "" || [regexp -- $start_pattern $start])
            && ($end_pattern eq "" || [regexp -- $end_pattern $end])} {
            return $name
        }
    }
    return "other"
}

# Collect the worst path of every endpoint below the bound, by class
# The bound is a whole period, so every class shows its worst slack.
proc measure {} {
    global delay
    set table {}
    set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max 625 -sort_by_slack]
    foreach path $paths {
        set slack [expr {[get_property $path slack] * 1.0}]
        set start [plain_name [get_full_name [get_property $path startpoint]]]
        set end [plain_name [get_full_name [get_property $path endpoint]]]
        set class [class_of $start $end]
        if {![dict exists $table $class]} {
            dict set table $class [list $slack 0 $start $end 0]
        }
        lassign [dict get $table $class] worst failing worst_start worst_end count
        incr count
        if {$slack < 0} {
            incr failing
        }
        if {$slack < $worst} {
            set worst $slack
            set worst_start $start
            set worst_end $end
        }
        dict set table $class [list $worst $failing $worst_start $worst_end $count]
    }
    puts "study: [llength $paths] endpoints measured"
    return $table
}

proc write_table {file title table} {
    puts $file "$title"
    puts $file [format "%-26s %9s %9s %9s  %s" class "worst ps" failing endpoints "worst path"]
    set rows {}
    dict for {class figures} $table {
        lappend rows [concat [list $class] $figures]
    }
    foreach row [lsort -real -index 1 $rows] {
        lassign $row class worst failing start end count
        puts $file [format "%-26s %9.1f %9d %9d  %s -> %s" $class $worst $failing $count $start $end]
        puts [format "study: %-26s %8.1f ps %6d failing" $class $worst $failing]
    }
    puts $file ""
}

# Count cells and SLVT cells as the placement check does
proc slvt_share {} {
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {[$inst getMaster] eq "" || [[$inst getMaster] isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    return [list $cells $slvt [expr {100.0 * $slvt / $cells}]]
}

# Move every cell in the fan-in cone of the given register pins to SLVT
# The cone stops at registers and ports. Cells with no SLVT twin stay.
proc cone_to_slvt {pins} {
    set db [ord::get_db]
    set moved 0
    foreach cell [get_cells -quiet [get_fanin -to $pins -flat -only_cells]] {
        set inst [[ord::get_db_block] findInst [get_name $cell]]
        if {$inst eq "NULL" || $inst eq ""} {
            continue
        }
        set master [$inst getMaster]
        if {[$master isSequential] || [$master isBlock]} {
            continue
        }
        set name [$master getName]
        if {![regexp {^(.*)_ASAP7_75t_(L|R)$} $name -> base vt]} {
            continue
        }
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin eq "NULL" || $twin eq ""} {
            continue
        }
        $inst swapMaster $twin
        incr moved
    }
    return $moved
}

set report [open $::env(STUDY_REPORT) w]
puts $report "Timing study, [dict get {max setup min hold} $delay] at [string toupper $corner], [expr {$extracted ? "extracted wires" : "placement estimate"}], [file tail $::env(SDC_FILE)]"
lassign [slvt_share] cells slvt share
puts $report [format "cells %d, SLVT %d (%.1f%%)" $cells $slvt $share]
puts $report ""
write_table $report "As built" [measure]

# The lane cones in SLVT, first the multiply, then the accumulate as well
if {[info exists ::env(STUDY_SLVT)]} {
    set product_pins [get_pins -hierarchical *u_lane.product_q*/D]
    set moved [cone_to_slvt $product_pins]
    estimate_parasitics -placement
    lassign [slvt_share] cells slvt share
    puts $report [format "Lane multiply cones in SLVT: %d cells moved, SLVT %d of %d (%.1f%%)" $moved $slvt $cells $share]
    write_table $report "Lane multiply cones in SLVT" [measure]

    set accumulator_pins [get_pins -hierarchical *u_lane.accumulator_q*/D]
    set moved [cone_to_slvt $accumulator_pins]
    estimate_parasitics -placement
    lassign [slvt_share] cells slvt share
    puts $report [format "Lane accumulate cones in SLVT as well: %d cells moved, SLVT %d of %d (%.1f%%)" $moved $slvt $cells $share]
    write_table $report "Lane multiply and accumulate cones in SLVT" [measure]
}
close $report
