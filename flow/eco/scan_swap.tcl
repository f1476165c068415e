# ECO scan flop swap

source flow/settings.tcl
source flow/eco/settings.tcl
read_db $results/eco_import.odb
source $results/eco_cones.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Replace each new DFFHQN by the SDFH of the same drive and Vt, under the same
# name, as the frozen flow does after the floorplan
set swapped 0
dict for {name entry} $eco_targets {
    if {[lindex $entry 0] ne "new"} {
        continue
    }
    set inst [$block findInst $name]
    set master [$inst getMaster]
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> kind library] || ![dict exists $scan_swap $kind]} {
        error "eco scan swap: new register $name is a [$master getName], which has no scan twin"
    }
    set twin [$db findMaster [dict get $scan_swap $kind]_$library]
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$iterm isSpecial]} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    odb::dbInst_destroy $inst
    set scan_flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$scan_flop findITerm $pin] connect $net
    }
    incr swapped
}

# Join the supply pins of the new flops
global_connect

puts "eco scan swap: $swapped flops"
write_db $results/eco_scan_swap.odb
