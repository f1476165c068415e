# FREEZE flop out of its chain
# Deliberate test fault: the flop that the metal fix put into a scan chain is
# taken out again in a copy of the netlist, as if the scan stage had not run.

source flow/settings.tcl
source flow/queries.tcl
source flow/eco/queries.tcl
source flow/eco2/settings.tcl
read_db $::env(ECO2_FAULT_IN)
source $results/eco2_plan.tcl
set block [ord::get_db_block]

# Give the next flop of the chain its scan data back from the flop before
set flop [$block findInst [lindex $eco2_flops 0]]
if {$flop eq "NULL"} {
    error "eco2 fault: flop [lindex $eco2_flops 0] is missing"
}
set feed [[$flop findITerm SI] getNet]
set moved 0
foreach sink [scan_sink [[$flop findITerm QN] getNet]] {
    lassign $sink kind iterm path
    if {$kind eq "flop" && [llength $path] == 0} {
        $iterm disconnect
        $iterm connect $feed
        incr moved
    }
}
if {$moved != 1} {
    error "eco2 fault: $moved scan inputs follow [lindex $eco2_flops 0], where one was expected"
}
[$flop findITerm SI] disconnect
puts "eco2 fault: [lindex $eco2_flops 0] taken out of its chain"

write_verilog -remove_cells [concat $fill_cells $tap_cell] $::env(ECO2_FAULT_OUT).v
write_def $::env(ECO2_FAULT_OUT).def
