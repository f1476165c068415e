# Metal fix: route the changed nets

source flow/settings.tcl
source flow/queries.tcl
source flow/spares/settings.tcl
source flow/eco2/settings.tcl
read_db $results/eco2_repair.odb
source $results/eco2_plan.tcl
source $results/eco2_repairs.tcl
set eco2_plan [dict merge $eco2_plan $eco2_repairs]
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Collect the changed nets
# They are every net on a used spare, and the tie net that each used spare
# was on, which lost its pins.
set changed {}
dict for {role entry} $eco2_plan {
    set name [lindex $entry 0]
    regexp "^${spare_prefix}(c\\d+)_(\\w+)\$" $name -> cluster kind
    set level lo
    if {$kind in $spare_tie_high_kinds} {
        set level hi
    }
    set tie [$block findNet ${spare_prefix}${cluster}_$level]
    if {$tie eq "NULL"} {
        error "eco2 route: tie net ${spare_prefix}${cluster}_$level is missing"
    }
    dict set changed [$tie getName] 1
    foreach iterm [[$block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
            dict set changed [$net getName] 1
        }
    }
}
set file [open $reports/eco2_changed_nets.txt w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
puts "eco2 route: [dict size $changed] nets to route again"

# Route only those nets along new global routes
# The wires of every other net stay as they are, and the router moves one
# only where a new wire cannot pass it.
global_route -start_incremental
dict for {name flag} $changed {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
detailed_route -output_drc $reports/eco2_route_drc.rpt -verbose 1

set drc_count 0
if {[file exists $reports/eco2_route_drc.rpt]} {
    set file [open $reports/eco2_route_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "eco2 route: $drc_count violations left by the router"
set file [open $reports/eco2_route_drc_count.txt w]
puts $file $drc_count
close $file

# Check that every changed net is routed, and antennas
dict for {name flag} $changed {
    set net [$block findNet $name]
    if {[$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        error "eco2 route: $name is not routed"
    }
}
check_antennas -report_file $reports/eco2_antenna.rpt

write_db $results/eco2_route.odb
