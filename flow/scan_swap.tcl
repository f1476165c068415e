# Scan flop swap

source flow/settings.tcl
read_db $results/grid.odb
source flow/libraries.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $scan_enable_port] getNet]

# Replace each DFFHQN by the SDFH of the same drive and Vt, under the same name
# The two masters differ in their pins, so the instance is made anew and its
# nets are joined again.
set swapped 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(\w+?)_(ASAP7_75t_\w+)$} [$master getName] -> kind library] || ![dict exists $scan_swap $kind]} {
        continue
    }
    set twin [$db findMaster [dict get $scan_swap $kind]_$library]
    if {$twin eq "NULL"} {
        error "no scan twin for [$master getName]"
    }
    set name [$inst getName]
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
    [$scan_flop findITerm SE] connect $scan_enable
    incr swapped
}

# Join the supply pins of the new flops
global_connect

puts "scan swap: $swapped flops"
set summary [open $reports/scan_swap.rpt w]
puts $summary "swapped $swapped"
close $summary

write_db $results/scan_swap.odb
