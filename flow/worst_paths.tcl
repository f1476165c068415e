# Worst paths of the routed block

source flow/settings.tcl
source flow/queries.tcl

# Load one corner only, as the sign-off timing does
set corner $::env(PATH_CORNER)
set check [dict get {ss max ff min} $corner]
set corners [dict create $corner [dict get $corners $corner]]
read_db $results/final.odb
source flow/corners.tcl
set ::clock_tree_built 1
source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}
read_spef -corner $corner $results/final.spef
read_sdc $::env(SDC_FILE)

# Name the floorplan region of a point: the column by the SRAMs' x, and the
# height as a fraction of the core
set block [ord::get_db_block]
set core [$block getCoreArea]
set columns {}
foreach {pattern west_label east_label} {
    {u_list0\.u_macro$} "node list 0" "node channel"
    {u_list1\.u_macro$} "node list 1" "context stack"
    {u_grandparent\.u_macro$} "context stack" "context channel"
    {u_octdepth\.u_macro$} "context stack" "weight stack"
    {u_weight1\.u_macro$} "weight stack" "lane gap"
    {u_weight3\.u_macro$} "weight stack" "coder"
} {
    set box [[find_one_instance $pattern] getBBox]
    lappend columns $west_label [ord::dbu_to_microns [$box xMin]] $east_label [ord::dbu_to_microns [$box xMax]]
}
proc region_of {x y} {
    global columns core
    set name "west edge"
    foreach {label left} $columns {
        if {$x >= $left} {
            set name $label
        }
    }
    set height [expr {($y - [ord::dbu_to_microns [$core yMin]]) / [ord::dbu_to_microns [$core dy]]}]
    set band [expr {$height > 0.9 ? "north strip" : ($height > 0.5 ? "upper half" : "lower half")}]
    return "$name, $band"
}

# Place a pin or port
proc locate {pin} {
    set name [get_full_name $pin]
    set port [get_ports -quiet $name]
    if {[llength $port]} {
        set bterm [[ord::get_db_block] findBTerm $name]
        set box [$bterm getBBox]
        set x [ord::dbu_to_microns [$box xMin]]
        set y [ord::dbu_to_microns [$box yMin]]
        return [list $name $x $y "port"]
    }
    set inst [[ord::get_db_block] findInst [get_name [get_property $pin instance]]]
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    return [list $name $x $y [region_of $x $y]]
}

# Report the five worst endpoints, each with its worst path
set report [open $reports/worst_paths_$corner.rpt w]
puts $report [format "%s paths at %s, extracted wires" [dict get {max setup min hold} $check] $corner]
set paths {}
foreach path [find_timing_paths -path_delay $check -group_path_count 5 -endpoint_path_count 1 -sort_by_slack] {
    lappend paths [list [get_property $path slack] $path]
}
set rank 0
foreach entry [lrange [lsort -real -index 0 $paths] 0 4] {
    lassign $entry slack path
    incr rank
    lassign [locate [get_property $path startpoint]] start start_x start_y start_region
    lassign [locate [get_property $path endpoint]] end end_x end_y end_region
    set line [format "%d  slack %6.1f ps\n   from %s (%.1f, %.1f) %s\n   to   %s (%.1f, %.1f) %s" \
        $rank $slack $start $start_x $start_y $start_region $end $end_x $end_y $end_region]
    puts $report $line
    puts "worst_paths: $line"
}
close $report
