# Pin placement

source flow/settings.tcl
source flow/queries.tcl
read_db $results/macros.odb
source flow/libraries.tcl
read_sdc $::env(SDC_FILE)
source $platform/setRC.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_height [ord::dbu_to_microns [$die yMax]]

# Bring the node stream in on the west edge above the node lists, where the
# input registers sit at the head of the channel between them
set list0 [find_one_instance {u_list0\.u_macro$}]
set node_low [expr {[ord::dbu_to_microns [[$list0 getBBox] yMax]] + $macro_halo}]
set node_high [expr {$die_height - $die_margin}]
set_io_pin_constraint -pin_names {s_axis_node_*} -region left:$node_low-$node_high

# Send the coded stream out on the east edge, clear of the bias SRAM there
set bias [find_one_instance {u_bias\.u_macro$}]
set bias_box [$bias getBBox]
set bias_low [expr {[ord::dbu_to_microns [$bias_box yMin]] - $macro_halo}]
set bias_high [expr {[ord::dbu_to_microns [$bias_box yMax]] + $macro_halo}]
set_io_pin_constraint -pin_names {m_axis_code_*} -region right:*

# Put AXI4-Lite, clocks, resets and scan on the north edge, over the context
# and MAC columns whose SRAMs the registers write
set parent [find_one_instance {u_parent\.u_macro$}]
set north_low [ord::dbu_to_microns [[$parent getBBox] xMin]]
set north_high [ord::dbu_to_microns [$bias_box xMin]]
set_io_pin_constraint -pin_names {s_axil_* clk axil_clk rst_n scan_en scan_in* scan_out*} -region top:$north_low-$north_high

# Place the pins, or keep each signal pin where an abstract that the
# settings name has it, so that a new netlist gives the same abstract
if {[info exists pin_abstract]} {
    set tech [ord::get_db_tech]
    set units [$tech getDbUnitsPerMicron]
    set file [open $pin_abstract]
    set pin ""
    set use ""
    set kept 0
    while {[gets $file line] >= 0} {
        regexp {^\s*PIN\s+(\S+)} $line -> pin
        regexp {^\s*USE\s+(\w+)} $line -> use
        regexp {^\s*LAYER\s+(\S+)} $line -> layer
        if {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $pin} {
            set pin ""
        }
        if {$pin eq "" || $use ne "SIGNAL" || ![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x_low y_low x_high y_high]} {
            continue
        }
        set bterm [$block findBTerm $pin]
        if {$bterm eq "NULL"} {
            error "pin $pin of $pin_abstract is not a port of the netlist"
        }
        if {[llength [$bterm getBPins]]} {
            error "pin $pin of $pin_abstract has more than one shape"
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin [$tech findLayer $layer] [expr {round($x_low * $units)}] [expr {round($y_low * $units)}] \
            [expr {round($x_high * $units)}] [expr {round($y_high * $units)}]
        $bpin setPlacementStatus PLACED
        incr kept
    }
    close $file
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
            error "port [plain_name [$bterm getName]] has no pin in $pin_abstract"
        }
    }
    puts "pins: $kept pins kept from $pin_abstract"
} else {
    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2.0 \
        -exclude right:$bias_low-$bias_high
}

# Report each port's edge
set summary [open $reports/pins.rpt w]
foreach bterm [$block getBTerms] {
    set box [$bterm getBBox]
    puts $summary [format "%-24s %-4s %8.3f %8.3f" [plain_name [$bterm getName]] [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
close $summary

write_db $results/pins.odb
