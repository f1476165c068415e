# Floorplan and scan check

source flow/settings.tcl
source flow/queries.tcl
source flow/spares/settings.tcl
set database $results/placed.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database
set block [ord::get_db_block]

# Read the misses that signoff/pending lists as check_NAME
set listed {}
if {[file exists signoff/pending]} {
    set pending [open signoff/pending]
    foreach line [split [read $pending] "\n"] {
        if {[regexp {^check_([a-z_]+)(\s|$)} $line -> key]} {
            lappend listed $key
        }
    }
    close $pending
}

# Count a listed miss as open, and a listed check that passes as a failure,
# so that its row is removed
set failures 0
set opened 0
proc check {name passed detail} {
    global failures listed
    set open [expr {[lsearch -exact $listed $name] >= 0}]
    if {$passed && !$open} {
        puts "check: pass  $name: $detail"
    } elseif {$passed} {
        puts "check: FAIL  $name: $detail, passes, remove its row from signoff/pending"
        incr failures
    } elseif {$open} {
        puts "check: open  $name: $detail, listed in signoff/pending"
        incr ::opened
    } else {
        puts "check: FAIL  $name: $detail"
        incr failures
    }
}
proc um {value} {
    ord::dbu_to_microns $value
}

set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]

# Check the outline: the fixed die, 1.5 to 1 within 0.5%, long edge north
set die_ratio [expr {double([$die dx]) / [$die dy]}]
set fixed [expr {abs([um [$die dx]] - $die_width) < 0.001 && abs([um [$die dy]] - $die_height) < 0.001}]
check outline [expr {$fixed && abs($die_ratio / $aspect_ratio - 1.0) <= 0.005}] \
    [format "die %.3f x %.3f um, ratio %.4f, fixed die %.3f x %.3f um" [um [$die dx]] [um [$die dy]] $die_ratio $die_width $die_height]

# Check the utilization: cells, taps and macros over the core
# Fill and decap cells are left out, so that a routed database reads the same
# as the placed one.
set used 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {![$master isBlock] && ![string match TAPCELL* [$master getName]]} {
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
}
set utilization [expr {100.0 * $used / $core_area}]

# Hold a routed database to the target, and a placed one below its top,
# since the clock tree and hold repair only add cells. A release that takes
# cells out of the fixed outline sets a floor of its own under the target.
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
set target [expr {100 * $target_utilization}]
set tolerance [expr {100 * $utilization_tolerance}]
if {$routed && [info exists utilization_floor]} {
    check routed_utilization [expr {$utilization >= 100 * $utilization_floor && $utilization <= $target + $tolerance}] \
        [format "%.2f%% routed, from %.1f%% to %.1f%%" $utilization [expr {100 * $utilization_floor}] [expr {$target + $tolerance}]]
} elseif {$routed} {
    check routed_utilization [expr {abs($utilization - $target) <= $tolerance}] \
        [format "%.2f%% routed, against %.1f%% +- %.1f" $utilization $target $tolerance]
} else {
    check utilization [expr {$utilization <= $target + $tolerance}] \
        [format "%.2f%% before routing, at most %.1f%%" $utilization [expr {$target + $tolerance}]]
}
set share [expr {100.0 * $slvt / $cells}]
check slvt [expr {$share <= 25.0}] [format "%.1f%% of %d cells, at most 25%%" $share $cells]

# Check each SRAM's place and orientation against the columns
set plan {}
foreach {pattern orientation column} {
    {u_list0\.u_macro$} MY west
    {u_list1\.u_macro$} R0 west
    {u_grandparent\.u_macro$} MY context
    {u_parent\.u_macro$} MY context
    {u_octdepth\.u_macro$} R0 context
    {u_sibling\.u_macro$} R0 context
    {u_bias\.u_macro$} R0 coder
} {
    lappend plan [find_one_instance $pattern] $orientation $column
}
set registers [lane_registers]
foreach group {0 1 2 3} orientation {R180 MY R0 MX} {
    set sram [lindex [weight_source $registers [expr {$group * $lanes_per_group}] 0] 0]
    lappend plan $sram $orientation mac
}
set columns {west {0 55} context {55 150} mac {145 255} coder {250 1e9}}
set macros {}
foreach {sram orientation column} $plan {
    lappend macros $sram
    set name [plain_name [$sram getName]]
    set x [expr {[um [[$sram getBBox] xMin]] - [um [$core xMin]]}]
    lassign [dict get $columns $column] low high
    check macro [expr {[$sram getOrient] eq $orientation && $x >= $low && $x < $high && [$sram getPlacementStatus] in {FIRM LOCKED FIXED}}] \
        [format "%s %s at x %.2f in the %s column" $name [$sram getOrient] $x $column]
}

# Check that the four weight read-data bands lie at four heights
set bands {}
foreach sram [lrange $macros end-3 end] {
    set low 1e12
    set high -1e12
    foreach iterm [$sram getITerms] {
        if {[string match rd_out* [[$iterm getMTerm] getName]]} {
            set box [$iterm getBBox]
            set low [expr {min($low, [$box yMin])}]
            set high [expr {max($high, [$box yMax])}]
        }
    }
    lappend bands [list $low $high]
}
set apart 1
for {set first 0} {$first < 4} {incr first} {
    for {set second [expr {$first + 1}]} {$second < 4} {incr second} {
        lassign [lindex $bands $first] low_a high_a
        lassign [lindex $bands $second] low_b high_b
        if {$low_a < $high_b && $low_b < $high_a} {
            set apart 0
        }
    }
}
check pin_bands $apart [join [lmap band $bands { format "%.1f-%.1f" [um [lindex $band 0]] [um [lindex $band 1]] }] ", "]

# Check the keep-outs: no row and no cell within the halo of an SRAM
set halo [ord::microns_to_dbu $macro_halo]
set intruders 0
foreach sram $macros {
    set box [$sram getBBox]
    set keep_out [list [expr {[$box xMin] - $halo + 1}] [expr {[$box yMin] - $halo + 1}] [expr {[$box xMax] + $halo - 1}] [expr {[$box yMax] + $halo - 1}]]
    lassign $keep_out left bottom right top
    foreach row [$block getRows] {
        set row_box [$row getBBox]
        if {[$row_box xMin] < $right && [$row_box xMax] > $left && [$row_box yMin] < $top && [$row_box yMax] > $bottom} {
            incr intruders
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach sram $macros {
        set macro_box [$sram getBBox]
        if {[$box xMin] < [$macro_box xMax] + $halo - 1 && [$box xMax] > [$macro_box xMin] - $halo + 1 &&
            [$box yMin] < [$macro_box yMax] + $halo - 1 && [$box yMax] > [$macro_box yMin] - $halo + 1} {
            incr intruders
        }
    }
}
check keep_out [expr {$intruders == 0}] "$intruders rows or cells within $macro_halo um of an SRAM"

# Check the pin sides and layers
set wrong {}
foreach bterm [$block getBTerms] {
    set name [plain_name [$bterm getName]]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    if {[string match s_axis_node_* $name]} {
        set ok [expr {[$box xMin] == [$die xMin] && $layer eq $pin_layer_horizontal}]
    } elseif {[string match m_axis_code_* $name]} {
        set ok [expr {[$box xMax] == [$die xMax] && $layer eq $pin_layer_horizontal}]
    } else {
        set ok [expr {[$box yMax] == [$die yMax] && $layer eq $pin_layer_vertical}]
    }
    if {!$ok} {
        lappend wrong "$name on $layer"
    }
}
check pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] ports off their edge or layer [lrange $wrong 0 4]"

# Check the supply pins: M9 straps only
set supply_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                dict set supply_layers [[$box getTechLayer] getName] 1
            }
        }
    }
}
check supply_pins [expr {[dict keys $supply_layers] eq "M9"}] "supply pins on [dict keys $supply_layers]"

# Check the routing layers against the specification's top layer
set limits [open signoff/gec.limits.toml]
set text [read $limits]
close $limits
regexp {top_layer\s*=\s*"(\w+)"} $text -> top_layer
set highest [lindex [split $signal_layers -] end]
check routing_layers [expr {$highest eq $top_layer && [lindex [split $clock_layers -] end] eq $top_layer}] "signals $signal_layers, clocks $clock_layers, top $top_layer"

# Check every slice register at its scripted site
set by_name {}
dict for {key inst} $registers {
    dict set by_name [plain_name [$inst getName]] $inst
}
set sites [open $results/slice_sites.tsv]
set off 0
set count 0
while {[gets $sites line] >= 0} {
    lassign [split $line \t] name x y orientation
    incr count
    if {![dict exists $by_name $name]} {
        incr off
        puts "check: $name is missing"
        continue
    }
    set inst [dict get $by_name $name]
    lassign [$inst getLocation] placed_x placed_y
    if {$placed_x != $x || $placed_y != $y || [$inst getOrient] ne $orientation || ![$inst isPlaced]} {
        incr off
        if {$off <= 5} {
            puts "check: $name at [um $placed_x] [um $placed_y] [$inst getOrient], scripted [um $x] [um $y] $orientation"
        }
    }
}
close $sites
set expected [expr {$lane_count * 96}]
check slice_sites [expr {$off == 0 && $count == $expected}] "$count of $expected registers listed, $off away from their sites"

# Trace each scan chain from scan_in to scan_out
# Repair may put buffers or pairs of inverters on a scan path, so the trace
# passes through both.
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match BUF* $master] || [string match INV* $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out ne "NULL"} {
                lappend found {*}[loads_through_buffers $out]
            }
        } else {
            lappend found $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}
set chained {}
set chain_faults {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set ended 0
    while {$net ne "NULL" && $length <= [llength [$block getInsts]]} {
        set next ""
        foreach load [loads_through_buffers $net] {
            if {[string match *dbBTerm* $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} {
                    set ended 1
                }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                set next [$load getInst]
            }
        }
        if {$next eq ""} {
            break
        }
        incr length
        dict set chained [$next getName] $chain
        set clock_net [[$next findITerm CLK] getNet]
        dict set clocks [clock_port $clock_net] 1
        set last $next
        set net [[$next findITerm QN] getNet]
    }
    if {!$ended || [dict size $clocks] != 1} {
        lappend chain_faults "chain $chain: $length flops, ended $ended, clocks [dict keys $clocks]"
    } elseif {$last ne "" && [llength [[[$last findITerm D] getNet] getBTerms]]} {
        lappend chain_faults "chain $chain ends on [plain_name [$last getName]], which samples a port"
    }
}
# Spare flops have their scan pins tied and stay out of the chains
set unchained 0
set spares 0
foreach inst [$block getInsts] {
    if {[dict exists $scan_flops [[$inst getMaster] getName]] && ![dict exists $chained [$inst getName]]} {
        if {[string match $spare_prefix* [$inst getName]]} {
            incr spares
        } else {
            incr unchained
        }
    }
}
check scan_chains [expr {[llength $chain_faults] == 0 && $unchained == 0}] \
    "[dict size $chained] flops in $scan_chain_count chains, $unchained left out, $spares spare flops apart [lrange $chain_faults 0 3]"

if {$failures} {
    puts "check: $failures failed"
    exit 1
}
if {$opened} {
    puts "check: $opened open in signoff/pending"
}
puts "check: all passed"
