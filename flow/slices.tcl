# MAC lane slice placement

source flow/settings.tcl
source flow/queries.tcl
read_db $results/scan_swap.odb
source flow/libraries.tcl

set block [ord::get_db_block]

# Read the slice map
# Each line is one column of a lane slice: bit b of the register sits in the
# row level with read-data pin b - first_bit of the lane's byte, at the given
# distance from the SRAM's pin edge.
set columns {}
set map [open flow/slice_map.csv]
gets $map
while {[gets $map line] >= 0} {
    if {[string trim $line] eq ""} {
        continue
    }
    lappend columns [split $line ,]
}
close $map

# Find every targeted register and check that the netlist matches the map
# Lane n takes its weights from SRAM n/16, read-data bits 8(n%16) to 8(n%16)+7.
set registers [lane_registers]
set missing {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    foreach column $columns {
        lassign $column register first last
        for {set bit $first} {$bit <= $last} {incr bit} {
            if {![dict exists $registers $lane,$register,$bit]} {
                lappend missing "g_lane\[$lane\].u_lane.$register\[$bit\]"
            }
        }
    }
}
if {[llength $missing]} {
    error "[llength $missing] slice registers are missing from the netlist, such as [lrange $missing 0 4]"
}

for {set group 0} {$group < $lane_count / $lanes_per_group} {incr group} {
    set weight($group) [lindex [weight_source $registers [expr {$group * $lanes_per_group}] 0] 0]
}
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set group [expr {$lane / $lanes_per_group}]
    for {set bit 0} {$bit < 8} {incr bit} {
        set expected [expr {8 * ($lane % $lanes_per_group) + $bit}]
        lassign [weight_source $registers $lane $bit] sram data_bit
        if {$sram ne $weight($group) || $data_bit != $expected} {
            error "lane $lane weight_q bit $bit comes from [plain_name [$sram getName]] rd_out\[$data_bit\], not from weight SRAM $group rd_out\[$expected\]"
        }
    }
}

# Mark the sites that taps and end caps already hold, row by row
set rows {}
foreach row [$block getRows] {
    set box [$row getBBox]
    lappend rows [list [$box yMin] [$box yMax] [$box xMin] [$box xMax] $row]
}
proc row_at {y x} {
    global rows
    foreach entry $rows {
        lassign $entry low high left right row
        if {$y >= $low && $y < $high && $x >= $left && $x < $right} {
            return $row
        }
    }
    return {}
}
set taken {}
foreach inst [$block getInsts] {
    if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
}
proc is_free {y left right} {
    global taken
    if {![dict exists $taken $y]} {
        return 1
    }
    foreach span [dict get $taken $y] {
        lassign $span low high
        if {$left < $high && $right > $low} {
            return 0
        }
    }
    return 1
}

# Place each bit level with its read-data pin, moving away from the SRAM by
# whole sites past any tap
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set sites [open $results/slice_sites.tsv w]
set placed 0
for {set lane 0} {$lane < $lane_count} {incr lane} {
    set group [expr {$lane / $lanes_per_group}]
    set sram $weight($group)
    set sram_box [$sram getBBox]
    set sram_middle [expr {([$sram_box xMin] + [$sram_box xMax]) / 2}]
    foreach column $columns {
        lassign $column register first last distance
        for {set bit $first} {$bit <= $last} {incr bit} {
            set data_bit [expr {8 * ($lane % $lanes_per_group) + $bit - $first}]
            set pin_box [[$sram findITerm "rd_out\[$data_bit\]"] getBBox]
            set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
            set inst [dict get $registers $lane,$register,$bit]
            set width [[$inst getMaster] getWidth]
            set facing_east [expr {[$pin_box xMin] > $sram_middle}]
            if {$facing_east} {
                set x [expr {[$sram_box xMax] + [ord::microns_to_dbu $distance]}]
                set step $site_width
            } else {
                set x [expr {[$sram_box xMin] - [ord::microns_to_dbu $distance] - $width}]
                set step [expr {-$site_width}]
            }
            set row [row_at $pin_y $x]
            if {$row eq ""} {
                error "no row lies level with [plain_name [$sram getName]] rd_out\[$data_bit\] at the slice of lane $lane"
            }
            set row_box [$row getBBox]
            set origin [$row_box xMin]
            set x [expr {$origin + (($x - $origin + ($facing_east ? $site_width - 1 : 0)) / $site_width) * $site_width}]
            set y [$row_box yMin]
            while {![is_free $y $x [expr {$x + $width}]]} {
                incr x $step
            }
            if {$x < $origin || $x + $width > [$row_box xMax]} {
                error "lane $lane $register bit $bit runs off its row"
            }
            $inst setOrient [$row getOrient]
            $inst setLocation $x $y
            $inst setPlacementStatus FIRM
            dict lappend taken $y [list $x [expr {$x + $width}]]
            puts $sites [join [list [plain_name [$inst getName]] $x $y [$row getOrient]] \t]
            incr placed
        }
    }
}
close $sites
puts "slices: $placed registers placed in $lane_count lanes"

write_db $results/slices.odb
