# Spare tie routing

source flow/settings.tcl
source flow/queries.tcl
source flow/spares/settings.tcl
read_db $results/spares_tie.odb
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}
set_routing_layers -signal $signal_layers -clock $clock_layers
set block [ord::get_db_block]

# Find the tie nets, the only nets without wires
# Every net of release 1.1 keeps its wires, so that the router takes only
# the tie nets.
set tie_nets {}
foreach net [$block getNets] {
    if {[string match $spare_prefix* [$net getName]]} {
        if {[$net getWire] ne "NULL"} {
            error "spare route: [$net getName] has wires already"
        }
        lappend tie_nets [$net getName]
    } elseif {[$net getSigType] eq "SIGNAL" && [$net getITermCount] + [$net getBTermCount] > 1 && [$net getWire] eq "NULL"} {
        error "spare route: [$net getName] of release 1.1 has no wires"
    }
}
puts "spare route: [llength $tie_nets] tie nets to route"

# Route the tie nets along new global routes
global_route -start_incremental
global_route -end_incremental
detailed_route -output_drc $reports/spares_route_drc.rpt -verbose 1

set drc_count 0
if {[file exists $reports/spares_route_drc.rpt]} {
    set file [open $reports/spares_route_drc.rpt]
    set drc_count [regexp -all -line {^\s*violation type:} [read $file]]
    close $file
}
puts "spare route: $drc_count violations left by the router"
set file [open $reports/spares_route_drc_count.txt w]
puts $file $drc_count
close $file

# Check that every tie net is routed
foreach name $tie_nets {
    if {[[$block findNet $name] getWire] eq "NULL"} {
        error "spare route: $name is not routed"
    }
}

# Check antennas
check_antennas -report_file $reports/spares_antenna.rpt

write_db $results/spares_route.odb
