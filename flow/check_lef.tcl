# Hand-off abstract check

source flow/settings.tcl
set abstract $results/views/$design.lef
if {[info exists ::env(VIEW_LEF)]} {
    set abstract $::env(VIEW_LEF)
}
set failures 0

# The supply pins are the M9 straps of the mesh
set supply_layer M9

proc fail {message} {
    global failures
    puts "check_lef: FAIL $message"
    incr failures
}

# Read the die and the pins of the routed block from its DEF
puts "check_lef: $abstract"
set file [open $results/final.def]
set die {}
set def_pins {}
set in_pins 0
while {[gets $file line] >= 0} {
    if {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $line -> x0 y0 x1 y1]} {
        set die [list $x0 $y0 $x1 $y1]
    } elseif {[regexp {^PINS } $line]} {
        set in_pins 1
    } elseif {[regexp {^END PINS} $line]} {
        break
    } elseif {$in_pins && [regexp {^\s*- (\S+) \+ NET \S+ .*\+ DIRECTION (\S+)} $line -> name direction]} {
        dict set def_pins $name $direction
    }
}
close $file
if {[llength $die] != 4 || ![dict size $def_pins]} {
    fail "final.def gives no die area or no pins"
    set die {0 0 0 0}
}

# Read the abstract on the kit's technology, as the chip will
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $abstract
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
    puts "check_lef: FAILED, the abstract holds no macro $design"
    exit 1
}

# Check the class, the origin and the size against the die
lassign $die x0 y0 x1 y1
set width [expr {$x1 - $x0}]
set height [expr {$y1 - $y0}]
if {[$master getType] ne "BLOCK"} {
    fail "class is [$master getType], where BLOCK is expected"
}
if {[$master getWidth] != $width || [$master getHeight] != $height} {
    fail "size [$master getWidth] x [$master getHeight] differs from the die $width x $height"
} else {
    puts "check_lef: size [ord::dbu_to_microns $width] x [ord::dbu_to_microns $height] um as the die"
}
set origin [$master getOrigin]
if {$origin ne {0 0}} {
    fail "origin is $origin"
}

# Check that the pins are the block's pins
set lef_pins {}
foreach mterm [$master getMTerms] {
    dict set lef_pins [$mterm getName] $mterm
}
foreach name [dict keys $def_pins] {
    if {![dict exists $lef_pins $name]} {
        fail "pin $name is missing"
    }
}
foreach name [dict keys $lef_pins] {
    if {![dict exists $def_pins $name]} {
        fail "pin $name is not a pin of the block"
    }
}
puts "check_lef: [dict size $lef_pins] pins, [dict size $def_pins] in the block"

# Check each signal pin's edge and layer, and the supply pins' layer
# Node stream west and coded stream east on the horizontal pin layer, the
# rest north on the vertical one.
set signal_pins 0
dict for {name mterm} $lef_pins {
    set boxes {}
    foreach mpin [$mterm getMPins] {
        lappend boxes {*}[$mpin getGeometry]
    }
    if {![llength $boxes]} {
        fail "pin $name has no shape"
        continue
    }
    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            if {[[$box getTechLayer] getName] ne $supply_layer} {
                fail "supply pin $name has a shape on [[$box getTechLayer] getName]"
                break
            }
        }
        puts "check_lef: supply pin $name, [llength $boxes] shapes on $supply_layer"
        continue
    }
    if {[string match s_axis_node_* $name]} {
        set edge west
        set layer $pin_layer_horizontal
    } elseif {[string match m_axis_code_* $name]} {
        set edge east
        set layer $pin_layer_horizontal
    } else {
        set edge north
        set layer $pin_layer_vertical
    }
    foreach box $boxes {
        set on_edge [dict get [list \
            west [expr {[$box xMin] == 0}] \
            east [expr {[$box xMax] == $width}] \
            north [expr {[$box yMax] == $height}]] $edge]
        set box_layer [[$box getTechLayer] getName]
        if {!$on_edge || $box_layer ne $layer} {
            fail "pin $name lies on $box_layer at [$box xMin] [$box yMin] [$box xMax] [$box yMax], where the $edge edge on $layer is expected"
        }
    }
    incr signal_pins
}
puts "check_lef: $signal_pins signal pins checked for edge and layer"

# Check the obstructions: every routing layer below the supply layer covers
# the die, and the supply layer keeps its pins free
set covered {}
set obstructed {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    dict set obstructed $layer 1
    if {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= $width && [$box yMax] >= $height} {
        dict set covered $layer 1
    }
}
foreach layer [[[ord::get_db] getTech] getLayers] {
    if {[$layer getType] ne "ROUTING"} {
        continue
    }
    set name [$layer getName]
    if {$name eq $supply_layer} {
        if {[dict exists $obstructed $name]} {
            fail "$name is obstructed over the supply pins"
        }
        break
    }
    if {![dict exists $covered $name]} {
        fail "$name is not obstructed over the whole die"
    } else {
        puts "check_lef: $name obstructed over the die"
    }
}

if {$failures} {
    puts "check_lef: FAILED ($failures)"
    exit 1
}
puts "check_lef: passed"
exit 0
