# Stage summary

# Write a stage's timing, size and routing figures to its own report and as
# one row of the table of stages
proc write_summary {stage {overflow -} {drc -}} {
    global reports corners
    set block [ord::get_db_block]

    # Count cells as the placement check does: fill aside, taps and macros
    # in the utilization only
    set cells 0
    set slvt 0
    set cell_area 0.0
    set used 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[regexp {^(FILLER|DECAP)} $name]} {
            continue
        }
        set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        set used [expr {$used + $area}]
        if {[$master isBlock] || [string match TAPCELL* $name]} {
            continue
        }
        incr cells
        set cell_area [expr {$cell_area + $area}]
        if {[string match *_ASAP7_75t_SL $name]} {
            incr slvt
        }
    }
    set core [$block getCoreArea]
    set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]

    set figures [list stage $stage]
    foreach corner [dict keys $corners] {
        lappend figures setup_wns_${corner}_ps [format %.1f [worst_slack -max -corner $corner]]
        lappend figures setup_tns_${corner}_ps [format %.1f [total_negative_slack -max -corner $corner]]
        lappend figures hold_wns_${corner}_ps [format %.1f [worst_slack -min -corner $corner]]
    }
    lappend figures overflow $overflow router_drc $drc cells $cells
    lappend figures cell_area_um2 [format %.1f $cell_area]
    lappend figures utilization_pct [format %.1f [expr {100.0 * $used / $core_area}]]
    lappend figures slvt_pct [format %.1f [expr {100.0 * $slvt / $cells}]]

    set file [open $reports/${stage}_summary.rpt w]
    dict for {key value} [dict remove $figures stage] {
        puts $file "$key $value"
        puts "$stage: $key $value"
    }
    close $file

    # Replace the stage's row in the table, and keep the stages in flow order
    set table $reports/stages.tsv
    set rows {}
    if {[file exists $table]} {
        set file [open $table]
        gets $file
        while {[gets $file line] >= 0} {
            dict set rows [lindex [split $line \t] 0] $line
        }
        close $file
    }
    dict set rows $stage [join [dict values $figures] \t]
    set file [open $table w]
    puts $file [join [dict keys $figures] \t]
    foreach name {placed repair_place cts global_route route} {
        if {[dict exists $rows $name]} {
            puts $file [dict get $rows $name]
        }
    }
    close $file
}
