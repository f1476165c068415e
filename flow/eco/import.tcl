# ECO import of the patched cones

source flow/settings.tcl
source flow/queries.tcl
source flow/eco/settings.tcl
source flow/eco/queries.tcl
read_db $start_results/final.odb
source $results/eco_cones.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# Return a master of this kit, and stop on a missing one
proc find_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "eco import: no master $name"
    }
    return $master
}

# Follow a port through its input buffer to the net that the logic reads
proc port_logic_net {bterm} {
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[cell_function [[$inst getMaster] getName]] eq "BUF"} {
            return [[$inst findITerm Y] getNet]
        }
    }
    return $net
}

# Map the boundary nets to nets of the routed design
# Every register, port and macro pin that feeds a cone must be found by name.
set net_map {}
set missing {}
dict for {net entry} $eco_boundary {
    lassign $entry kind reference pin
    switch $kind {
        port {
            set bterm [$block findBTerm $reference]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                lappend missing "port $reference"
                continue
            }
            dict set net_map $net [port_logic_net $bterm]
        }
        register - macro {
            if {[dict exists $eco_targets $reference] && [lindex [dict get $eco_targets $reference] 0] eq "new"} {
                continue
            }
            set inst [$block findInst $reference]
            if {$inst eq "NULL"} {
                lappend missing "$kind [plain_name $reference]"
                continue
            }
            set iterm [$inst findITerm $pin]
            if {$iterm eq "NULL"} {
                lappend missing "pin $pin of [plain_name $reference]"
                continue
            }
            if {[$iterm getNet] eq "NULL"} {
                $iterm connect [odb::dbNet_create $block "$eco_prefix[plain_name $reference]_$pin"]
            }
            dict set net_map $net [$iterm getNet]
        }
    }
}
dict for {name entry} $eco_targets {
    lassign $entry kind master pins
    if {$kind eq "changed" && [$block findInst $name] eq "NULL"} {
        lappend missing "register [plain_name $name]"
    }
}
if {[llength $missing] > 0} {
    foreach item $missing {
        puts "eco import: missing $item"
    }
    error "eco import: [llength $missing] objects of the patched cones are missing from the routed design"
}
puts "eco import: [dict size $net_map] boundary nets found"

# Create a net of the patched netlist in the routed design
proc new_net {name} {
    global block eco_prefix net_map
    set net [odb::dbNet_create $block $eco_prefix[plain_name $name]]
    if {$net eq "NULL"} {
        error "eco import: cannot create net $eco_prefix[plain_name $name]"
    }
    dict set net_map $name $net
    return $net
}

# Create the new registers, with their outputs on new nets
set added {}
dict for {name entry} $eco_targets {
    lassign $entry kind master pins
    if {$kind ne "new"} {
        continue
    }
    set inst [odb::dbInst_create $block [find_master $master] $name]
    foreach {pin net} $pins {
        if {[[$inst findITerm $pin] isOutputSignal]} {
            [$inst findITerm $pin] connect [new_net $net]
        }
    }
    lappend added $name
}

# Pass buffers of the patched netlist through
# Repair buffers the new nets again where their loads need it.
set alias {}
dict for {name entry} $eco_cells {
    lassign $entry master pins
    if {[cell_function $master] eq "BUF"} {
        dict set alias [dict get $pins Y] [dict get $pins A]
        dict unset eco_cells $name
    }
}
proc resolve {net} {
    global alias
    while {[dict exists $alias $net]} {
        set net [dict get $alias $net]
    }
    return $net
}

# Reuse a routed gate that already computes a cone cell
# A cell whose inputs all map to routed nets is matched against the gates
# that those nets drive: one of the same function on the same pins stands in
# for it, so unchanged decoding and inverted register outputs are not copied.
proc output_pin {master_name pins} {
    set master [find_master $master_name]
    foreach {pin net} $pins {
        if {[[$master findMTerm $pin] getIoType] eq "OUTPUT"} {
            return $pin
        }
    }
    error "eco import: $master_name has no output in the cone"
}

set reused 0
set changed 1
while {$changed} {
    set changed 0
    dict for {name entry} $eco_cells {
        lassign $entry master pins
        set out [output_pin $master $pins]
        set inputs {}
        set ready 1
        foreach {pin net} $pins {
            if {$pin eq $out} {
                continue
            }
            set net [resolve $net]
            if {![dict exists $net_map $net]} {
                set ready 0
                break
            }
            dict set inputs $pin [dict get $net_map $net]
        }
        if {!$ready || [dict size $inputs] == 0} {
            continue
        }
        set function [cell_function $master]
        set first [lindex [dict values $inputs] 0]
        foreach iterm [$first getITerms] {
            set candidate [$iterm getInst]
            set candidate_master [[$candidate getMaster] getName]
            if {[catch {cell_function $candidate_master} candidate_function] || $candidate_function ne $function} {
                continue
            }
            set same 1
            dict for {pin net} $inputs {
                set other [$candidate findITerm $pin]
                if {$other eq "NULL" || [$other getNet] ne $net} {
                    set same 0
                    break
                }
            }
            set output [$candidate findITerm $out]
            if {$same && $output ne "NULL" && [$output getNet] ne "NULL"} {
                dict set net_map [resolve [dict get $pins $out]] [$output getNet]
                dict unset eco_cells $name
                incr reused
                set changed 1
                break
            }
        }
    }
}
puts "eco import: $reused cone cells found in the routed design"

# Create the remaining cone cells and their nets
dict for {name entry} $eco_cells {
    lassign $entry master pins
    set inst [odb::dbInst_create $block [find_master $master] $eco_prefix[plain_name $name]]
    foreach {pin net} $pins {
        set net [resolve $net]
        if {![dict exists $net_map $net]} {
            new_net $net
        }
        [$inst findITerm $pin] connect [dict get $net_map $net]
    }
    lappend added [$inst getName]
}

# Connect the data pins of the targets to their new cones
set old_nets {}
dict for {name entry} $eco_targets {
    lassign $entry kind master pins
    set inst [$block findInst $name]
    foreach {pin net} $pins {
        set iterm [$inst findITerm $pin]
        if {![$iterm isInputSignal] || $pin eq "CLK"} {
            continue
        }
        set net [resolve $net]
        if {![dict exists $net_map $net]} {
            error "eco import: input $pin of [plain_name $name] is not driven in the cone"
        }
        set target [dict get $net_map $net]
        set old [$iterm getNet]
        if {$old eq $target} {
            continue
        }
        if {$old ne "NULL"} {
            $iterm disconnect
            lappend old_nets [$old getName]
        }
        $iterm connect $target
    }
}

# Remove the gates that no longer drive anything
# Registers, macros, clock cells and spare cells are never removed. Nets that
# keep some of their pins are noted, since their wires must be routed again.
set removed {}
set lost_pins {}
foreach name $old_nets {
    dict set lost_pins $name 1
}
while {[llength $old_nets] > 0} {
    set net [$block findNet [lindex $old_nets end]]
    set old_nets [lrange $old_nets 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0 || [$net getSigType] ne "SIGNAL"} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    if {$driver ne ""} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || [is_register $inst] || [string match $spare_prefix* [$inst getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend old_nets [[$iterm getNet] getName]
                dict set lost_pins [[$iterm getNet] getName] 1
            }
        }
        lappend removed [$inst getName]
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}

# Join the supply pins of the new cells
global_connect

set file [open $results/eco_lost_pins.txt w]
foreach name [dict keys $lost_pins] {
    if {[$block findNet $name] ne "NULL"} {
        puts $file $name
    }
}
close $file

puts "eco import: [llength $added] cells added, [llength $removed] removed"
set file [open $reports/eco_added.txt w]
puts $file [join [lsort [lmap name $added { plain_name $name }]] \n]
close $file
set file [open $reports/eco_new_flops.txt w]
dict for {name entry} $eco_targets {
    if {[lindex $entry 0] eq "new"} {
        puts $file [plain_name $name]
    }
}
close $file
set file [open $reports/eco_removed.txt w]
puts $file [join [lsort [lmap name $removed { plain_name $name }]] \n]
close $file
set summary [open $reports/eco_import.rpt w]
puts $summary "reused $reused"
puts $summary "added [llength $added]"
puts $summary "removed [llength $removed]"
close $summary

write_db $results/eco_import.odb
