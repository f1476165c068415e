# Spare input left on its tie net
# Deliberate test fault: one input of a spare cell that the metal fix uses is
# put back on its cluster's tie-low net in a copy of the netlist, as if the
# fix had left it there.

source flow/settings.tcl
source flow/queries.tcl
source flow/spares/settings.tcl
source flow/eco2/settings.tcl
read_db $::env(ECO2_FAULT_IN)
source $results/eco2_plan.tcl
set block [ord::get_db_block]

# Take the FREEZE input of the first count gate off its net
lassign [dict get $eco2_plan count_0] name distance pins
set inst [$block findInst $name]
if {$inst eq "NULL" || ![regexp "^${spare_prefix}(c\\d+)_" $name -> cluster]} {
    error "eco2 fault: count gate $name is missing"
}
set tie [$block findNet ${spare_prefix}${cluster}_lo]
set iterm [$inst findITerm B]
if {$tie eq "NULL" || ![string match ${eco2_prefix}* [[$iterm getNet] getName]]} {
    error "eco2 fault: $name/B is not on a net of the fix, or its cluster has no tie-low net"
}
$iterm disconnect
$iterm connect $tie
puts "eco2 fault: $name/B put back on [$tie getName]"

write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(ECO2_FAULT_OUT).v
write_def $::env(ECO2_FAULT_OUT).def
