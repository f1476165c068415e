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
