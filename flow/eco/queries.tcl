# ECO design queries

# Name a register as the source does, without the mapping suffix
proc register_name {inst} {
    regsub {\$.*$} [plain_name [$inst getName]] {} name
    return $name
}

proc is_register {inst} {
    regexp {^(DFF|SDF|ICG|DLL|DHL)} [[$inst getMaster] getName]
}

# Return the logic function of a kit cell, without drive and Vt
proc cell_function {master_name} {
    if {![regexp {^([A-Z0-9]+?)x[0-9p]+f?_ASAP7} $master_name -> function]} {
        error "eco: cannot read the function of $master_name"
    }
    return $function
}

# Return the port or clock gate at the root of a clock net, through buffers
# and inverters only, so that a gated branch is told from a free one
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return [plain_name [$driver getName]]
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Return the centre of a box
proc box_centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Return the cells that the ECO has added so far, as names
proc eco_cell_names {} {
    global eco_prefix eco_targets results
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[string match $eco_prefix* $name] || ([dict exists $eco_targets $name] && [lindex [dict get $eco_targets $name] 0] eq "new")} {
            dict set names $name 1
        }
    }
    if {[file exists $results/eco_repair_cells.txt]} {
        set file [open $results/eco_repair_cells.txt]
        foreach name [split [string trim [read $file]] \n] {
            if {$name ne "" && [[ord::get_db_block] findInst $name] ne "NULL"} {
                dict set names $name 1
            }
        }
        close $file
    }
    return $names
}

# Keep repair off every frozen cell and net
# Only nets with a pin on a new cell may be buffered or have their drivers
# sized, and clock and scan enable nets never. The cells that the frozen
# layout already held, such as clock gates, are noted and held again after.
proc hold_frozen {new_names} {
    global held_before
    set block [ord::get_db_block]
    set held_before {}
    foreach inst [$block getInsts] {
        if {[$inst isDoNotTouch]} {
            dict set held_before [$inst getName] 1
        }
        $inst setDoNotTouch [expr {![dict exists $new_names [$inst getName]]}]
    }
    foreach net [$block getNets] {
        set touch 0
        foreach iterm [$net getITerms] {
            set pin [[$iterm getMTerm] getName]
            if {$pin in {CLK SE GCLK}} {
                set touch 0
                break
            }
            if {[dict exists $new_names [[$iterm getInst] getName]]} {
                set touch 1
            }
        }
        if {[$net getSigType] ne "SIGNAL"} {
            set touch 0
        }
        $net setDoNotTouch [expr {!$touch}]
    }
}

proc release_frozen {} {
    global held_before
    set block [ord::get_db_block]
    foreach inst [$block getInsts] {
        $inst setDoNotTouch [dict exists $held_before [$inst getName]]
    }
    foreach net [$block getNets] {
        $net setDoNotTouch 0
    }
}

# Legalize the new cells with every frozen cell locked in place
proc place_new_cells {new_names} {
    set block [ord::get_db_block]
    set statuses {}
    foreach inst [$block getInsts] {
        if {![dict exists $new_names [$inst getName]]} {
            dict set statuses [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    dict for {name status} $statuses {
        [$block findInst $name] setPlacementStatus $status
    }
    check_placement -verbose
}

# Note the cells that repair has added, by comparing the cell lists
proc note_repair_cells {before} {
    global results
    set file [open $results/eco_repair_cells.txt a]
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![dict exists $before [$inst getName]]} {
            puts $file [$inst getName]
            incr count
        }
    }
    close $file
    return $count
}

proc cell_names {} {
    set names {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set names [$inst getName] 1
    }
    return $names
}

# Return the scan input or scan output that a net reaches through buffers
# The hold buffers of the frozen layout can stand between two flops of a
# chain, so the search goes through buffers and delay cells.
proc scan_sink {net {depth 0}} {
    global scan_flops
    set found {}
    foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
            lappend found [list port $bterm {}]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[dict exists $scan_flops $master] && [[$iterm getMTerm] getName] eq "SI"} {
            lappend found [list flop $iterm {}]
        } elseif {$depth < 8 && [regexp {^(BUF|HB)} $master]} {
            foreach entry [scan_sink [[$inst findITerm Y] getNet] [expr {$depth + 1}]] {
                lassign $entry kind sink path
                lappend found [list $kind $sink [linsert $path 0 $iterm]]
            }
        }
    }
    return $found
}

# Trace every chain from its scan input to its scan output, as a dict of
# chain -> {clock port, flops in order}
proc trace_chains {} {
    global scan_chain_count
    set block [ord::get_db_block]
    set chains {}
    for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops {}
        while 1 {
            set sinks [scan_sink $net]
            if {[llength $sinks] != 1} {
                error "scan chains: chain $chain reaches [llength $sinks] scan inputs after [llength $flops] flops"
            }
            lassign [lindex $sinks 0] kind sink path
            if {$kind eq "port"} {
                break
            }
            set inst [$sink getInst]
            lappend flops $inst
            set net [[$inst findITerm QN] getNet]
        }
        set clock [clock_port [[[lindex $flops 0] findITerm CLK] getNet]]
        dict set chains $chain [list $clock $flops]
    }
    return $chains
}
