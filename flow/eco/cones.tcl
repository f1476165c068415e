# ECO fan-in cones

source flow/settings.tcl
source flow/queries.tcl
source flow/eco/settings.tcl
source flow/eco/queries.tcl

# Read the patched netlist
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
source flow/libraries.tcl
foreach master $sram_masters {
    read_lef $platform/lef/$master.lef
}
read_verilog $results/synth.v
link_design $design
set block [ord::get_db_block]

# Match a register pattern, in which * is the only wildcard
proc register_match {pattern name} {
    string match [string map {[ \\[ ] \\]} $pattern] $name
}

# Find the target registers, and stop on a pattern that matches none
set targets {}
foreach {kind patterns} [list new $new_registers changed $changed_registers] {
    foreach pattern $patterns {
        set found 0
        foreach inst [$block getInsts] {
            if {[is_register $inst] && [register_match $pattern [register_name $inst]]} {
                dict set targets [$inst getName] $kind
                incr found
            }
        }
        if {$found == 0} {
            error "eco cones: no register matches $pattern in the patched netlist"
        }
        puts "eco cones: $pattern matches $found $kind registers"
    }
}

# Return the driver of a net as {kind reference pin}
proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName] {}]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            if {[[$inst getMaster] isBlock]} {
                return [list macro [$inst getName] $pin]
            }
            if {[is_register $inst]} {
                return [list register [$inst getName] $pin]
            }
            return [list cell [$inst getName] $pin]
        }
    }
    error "eco cones: net [$net getName] has no driver"
}

# Return the signal pins of an instance as a pin and net list
proc pin_nets {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
            lappend pins [[$iterm getMTerm] getName] [$net getName]
        }
    }
    return $pins
}

# Walk back from each target's data pins to registers, ports and macros
# The clock pin is left out, since the ECO joins new flops to the tree.
set cells {}
set boundary {}
set pending {}
dict for {name kind} $targets {
    set inst [$block findInst $name]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "CLK" && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
}
set seen {}
while {[llength $pending] > 0} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set net_name [$net getName]
    if {[dict exists $seen $net_name]} {
        continue
    }
    dict set seen $net_name 1
    lassign [net_driver $net] kind reference pin
    if {$kind ne "cell"} {
        dict set boundary $net_name [list $kind $reference $pin]
        continue
    }
    set inst [$block findInst $reference]
    dict set cells $reference [list [[$inst getMaster] getName] [pin_nets $inst]]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend pending [$iterm getNet]
        }
    }
}

# Find the clock source of each new register
set clocks {}
dict for {name kind} $targets {
    if {$kind eq "new"} {
        set inst [$block findInst $name]
        set source [clock_root [[$inst findITerm CLK] getNet]]
        if {$source eq ""} {
            error "eco cones: new register [plain_name $name] has no clock from a port"
        }
        dict set clocks $name $source
    }
}

# Write the cones for the import stage
set file [open $results/eco_cones.tcl w]
puts $file "# ECO cones, written by flow/eco/cones.tcl from the patched netlist"
puts $file [list set eco_targets {}]
dict for {name kind} $targets {
    set inst [$block findInst $name]
    puts $file [list dict set eco_targets $name [list $kind [[$inst getMaster] getName] [pin_nets $inst]]]
}
puts $file [list set eco_cells {}]
dict for {name entry} $cells {
    puts $file [list dict set eco_cells $name $entry]
}
puts $file [list set eco_boundary {}]
dict for {net entry} $boundary {
    puts $file [list dict set eco_boundary $net $entry]
}
puts $file [list set eco_clocks $clocks]
close $file

set summary [open $reports/eco_cones.rpt w]
foreach {label value} [list targets [dict size $targets] cells [dict size $cells] boundary_nets [dict size $boundary]] {
    puts "eco cones: $label $value"
    puts $summary "$label $value"
}
close $summary
