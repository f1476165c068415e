# Design queries

# Return a name without the escapes that the netlist reader adds
proc plain_name {name} {
    string map {\\ {}} $name
}

# Return the one instance whose plain name matches the pattern
proc find_one_instance {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp -- $pattern [plain_name [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances match $pattern, where exactly one is needed"
    }
    return [lindex $found 0]
}

# Index the MAC lane registers as lane,register,bit -> instance
proc lane_registers {} {
    set index {}
    set pattern {g_lane\[(\d+)\]\.u_lane\.(weight_q|activation_q|product_q|accumulator_q|result_q)(?:_reg)?\[(\d+)\](?:\$.*)?$}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp -- $pattern [plain_name [$inst getName]] -> lane register bit]} {
            if {[dict exists $index $lane,$register,$bit]} {
                error "two instances hold lane $lane $register bit $bit"
            }
            dict set index $lane,$register,$bit $inst
        }
    }
    return $index
}

# Return the driver of the net on a pin, through buffers, as {instance pin}
proc trace_driver {iterm} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return {}
        }
        set driver {}
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
            }
        }
        if {$driver eq ""} {
            return {}
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock] || ![string match BUF* [$master getName]]} {
            return [list $inst [[$driver getMTerm] getName]]
        }
        set iterm [$inst findITerm A]
    }
    return {}
}

# Return the SRAM and read-data bit that feed one weight register bit
proc weight_source {registers lane bit} {
    if {![dict exists $registers $lane,weight_q,$bit]} {
        error "lane $lane weight_q bit $bit is missing from the netlist"
    }
    set inst [dict get $registers $lane,weight_q,$bit]
    set source [trace_driver [$inst findITerm D]]
    lassign $source sram pin
    if {$sram eq "" || ![[$sram getMaster] isBlock] || ![regexp {^rd_out\[(\d+)\]$} $pin -> data_bit]} {
        error "lane $lane weight_q bit $bit is not fed by an SRAM read-data pin"
    }
    return [list $sram $data_bit]
}

# Find the clock port behind a clock net, through buffers and clock gates
proc clock_port {net} {
    global clock_of
    if {[info exists clock_of($net)]} {
        return $clock_of($net)
    }
    set source ""
    foreach bterm [$net getBTerms] {
        set source [$bterm getName]
    }
    if {$source eq ""} {
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                set source [clock_port [[$inst findITerm CLK] getNet]]
            } elseif {[string match BUF* $master] || [string match INV* $master]} {
                set source [clock_port [[$inst findITerm A] getNet]]
            }
        }
    }
    set clock_of($net) $source
    return $source
}
