# Metal fix: timing repair with spare cells

source flow/settings.tcl
source flow/queries.tcl
source flow/eco/queries.tcl
source flow/spares/settings.tcl
source flow/eco2/settings.tcl
read_db $results/eco2_clock.odb
source $results/eco2_plan.tcl
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}
set block [ord::get_db_block]
estimate_parasitics -placement

# Index the free spare buffers
set buffers {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}c\\d+_buf" [$inst getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
        lappend buffers $inst
    }
}

# Return the worst slew (ps) at the loads of a net
proc net_slew {net} {
    set worst 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            set pin [get_pins [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max])}]
        }
    }
    return $worst
}

# Take the free spare buffer of a kind nearest a point
proc take_buffer {x y kind} {
    global buffers
    set best ""
    foreach inst $buffers {
        if {![string match *_$kind [$inst getName]]} {
            continue
        }
        lassign [box_centre [$inst getBBox]] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        return {}
    }
    lassign $best distance buffer
    set buffers [lsearch -all -inline -not -exact $buffers $buffer]
    $buffer setDoNotTouch 0
    set tie [[$buffer findITerm A] getNet]
    $tie setDoNotTouch 0
    [$buffer findITerm A] disconnect
    $tie setDoNotTouch 1
    return [list $buffer [ord::dbu_to_microns $distance]]
}

# Buffer the far loads of each used spare's net whose slew is over the limit
# The buffer is the free strong spare buffer nearest the centre of those
# loads, so the driver keeps only its near loads and the wire to the buffer.
set repairs {}
set misses 0
set slew_file [open $reports/eco2_slew.rpt w]
puts $slew_file [format "%-20s %10s %10s  %s" net before_ps after_ps action]
dict for {role entry} $eco2_plan {
    set inst [$block findInst [lindex $entry 0]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        set before [net_slew $net]
        if {$before <= $eco2_max_slew} {
            continue
        }
        lassign [box_centre [$inst getBBox]] x y
        set far {}
        set sum_x 0
        set sum_y 0
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} {
                continue
            }
            lassign [box_centre [[$load getInst] getBBox]] load_x load_y
            if {abs($load_x - $x) + abs($load_y - $y) > [ord::microns_to_dbu $eco2_buffer_reach]} {
                lappend far $load
                incr sum_x $load_x
                incr sum_y $load_y
            }
        }
        set taken {}
        if {[llength $far] > 0} {
            set taken [take_buffer [expr {$sum_x / [llength $far]}] [expr {$sum_y / [llength $far]}] buf_strong]
        }
        if {$taken eq ""} {
            puts $slew_file [format "%-20s %10.1f %10s  %s" [$net getName] $before - "miss, no far load or no spare buffer"]
            incr misses
            continue
        }
        lassign $taken buffer distance
        set repair_role slew_[dict size $repairs]
        set buffered [odb::dbNet_create $block ${eco2_prefix}$repair_role]
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $buffered
        foreach load $far {
            $load disconnect
            $load connect $buffered
        }
        dict set repairs $repair_role [list [$buffer getName] $distance [list A [$net getName] Y [$buffered getName]]]
        estimate_parasitics -placement
        set after [expr {max([net_slew $net], [net_slew $buffered])}]
        set action "[llength $far] loads behind [plain_name [$buffer getName]]"
        if {$after > $eco2_max_slew} {
            append action ", still over"
            incr misses
        }
        puts $slew_file [format "%-20s %10.1f %10.1f  %s" [$net getName] $before $after $action]
        puts "eco2 repair: [$net getName] slew $before ps, $action, now $after ps"
    }
}
close $slew_file

# Measure the worst paths through each used spare
# A hold miss gets a free spare buffer in front of its endpoint. A setup miss
# cannot be mended by moving no cell, so it is reported as a miss with its
# path, and the next stages go on.
set file [open $reports/eco2_repair.rpt w]
puts $file [format "%-14s %-22s %12s %12s %12s  %s" role spare setup_ss_ps hold_ss_ps hold_ff_ps action]
dict for {role entry} [dict merge $eco2_plan $repairs] {
    set name [lindex $entry 0]
    set pins [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set figures {}
    set action none
    foreach {delay corner margin} [list max ss $eco2_setup_margin min ss $eco2_hold_margin min ff $eco2_hold_margin] {
        set paths [find_timing_paths -path_delay $delay -corner $corner -through $pins -group_path_count 1]
        if {[llength $paths] == 0} {
            lappend figures -
            continue
        }
        set path [lindex $paths 0]
        set slack [get_property $path slack]
        lappend figures [format %.1f $slack]
        if {$slack >= $margin} {
            continue
        }
        set endpoint [get_full_name [get_property $path endpoint]]
        if {$delay eq "max"} {
            set action "setup miss at $endpoint"
            incr misses
            continue
        }

        # Put the nearest free spare buffer in front of the hold endpoint
        set pin [$block findITerm $endpoint]
        lassign [box_centre [[$pin getInst] getBBox]] x y
        set taken [take_buffer $x $y buf]
        if {$taken eq ""} {
            set action "hold miss at $endpoint, no spare buffer left"
            incr misses
            continue
        }
        lassign $taken buffer distance
        set repair_role hold_[dict size $repairs]
        set old [$pin getNet]
        set net [odb::dbNet_create $block ${eco2_prefix}$repair_role]
        [$buffer findITerm A] connect $old
        [$buffer findITerm Y] connect $net
        $pin disconnect
        $pin connect $net
        dict set repairs $repair_role [list [$buffer getName] $distance [list A [$old getName] Y [$net getName]]]
        set action "hold buffer [$buffer getName] before $endpoint"
        estimate_parasitics -placement
    }
    set line [format "%-14s %-22s %12s %12s %12s  %s" $role $name {*}$figures $action]
    puts $file $line
    puts "eco2 repair: $line"
}
close $file
puts "eco2 repair: [dict size $repairs] spare buffers inserted, $misses paths left as misses"

# Write the repairs for the next stages
set file [open $results/eco2_repairs.tcl w]
puts $file "# Metal fix repairs, written by flow/eco2/repair.tcl"
puts $file [list set eco2_repairs $repairs]
close $file

write_db $results/eco2_repair.odb
write_def $results/eco2_repair.def
