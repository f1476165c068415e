# Macro placement

source flow/settings.tcl
source flow/queries.tcl
read_db $results/floorplan.odb
source flow/libraries.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_y [ord::dbu_to_microns [$core yMin]]
set core_height [expr {[ord::dbu_to_microns [$core yMax]] - $core_y}]

# Find the SRAMs by name, and the weight SRAMs by the lanes they feed
set list0 [find_one_instance {u_list0\.u_macro$}]
set list1 [find_one_instance {u_list1\.u_macro$}]
set parent [find_one_instance {u_parent\.u_macro$}]
set grandparent [find_one_instance {u_grandparent\.u_macro$}]
set sibling [find_one_instance {u_sibling\.u_macro$}]
set octdepth [find_one_instance {u_octdepth\.u_macro$}]
set bias [find_one_instance {u_bias\.u_macro$}]

set registers [lane_registers]
for {set group 0} {$group < 4} {incr group} {
    set weight($group) [lindex [weight_source $registers [expr {16 * $group}] 0] 0]
}

proc width_of {inst} {
    ord::dbu_to_microns [[$inst getMaster] getWidth]
}
proc height_of {inst} {
    ord::dbu_to_microns [[$inst getMaster] getHeight]
}

# Place one macro at a core-relative corner
proc place_at {inst x y orientation} {
    global core_x core_y
    place_macro -macro_name [$inst getName] -location [list [expr {$core_x + $x}] [expr {$core_y + $y}]] -orientation $orientation
    $inst setPlacementStatus FIRM
}

# Place the node lists at the west, read pins facing the channel between them
set list_width [width_of $list0]
place_at $list0 0 0 MY
place_at $list1 [expr {$list_width + $node_channel}] 0 R0

# Place the context column: parent over grandparent facing east, sibling over
# octant-depth facing west, adders in the channel between
# Columns stand back to back with twice the halo between them, so that no row
# is left there.
set back_gap [expr {2 * $macro_halo}]
set context_x [expr {2 * $list_width + $node_channel + $back_gap}]
set upper_y [expr {[height_of $grandparent] + $macro_stack_gap}]
place_at $grandparent $context_x 0 MY
place_at $parent $context_x $upper_y MY
set context_east [expr {$context_x + [width_of $parent] + $context_channel + [width_of $sibling]}]
place_at $octdepth [expr {$context_east - [width_of $octdepth]}] 0 R0
place_at $sibling [expr {$context_east - [width_of $sibling]}] [expr {[height_of $octdepth] + $macro_stack_gap}] R0

# Place the MAC column: weight 0 over 1 facing east, weight 2 over 3 facing
# west, the lanes in the gap between them
# Weight 0 and weight 3 are mirrored in y, so that the four read-data pin
# bands lie at four heights and each lane group has the whole gap.
set mac_x [expr {$context_east + $back_gap}]
set mac_east [expr {$mac_x + [width_of $weight(0)] + $mac_gap + [width_of $weight(3)]}]
set upper_y [expr {[height_of $weight(1)] + $macro_stack_gap}]
place_at $weight(1) $mac_x 0 MY
place_at $weight(0) $mac_x $upper_y R180
place_at $weight(3) [expr {$mac_east - [width_of $weight(3)]}] 0 MX
place_at $weight(2) [expr {$mac_east - [width_of $weight(2)]}] $upper_y R0

# Place the bias SRAM at the east edge, facing west across a channel to the
# back of the MAC column, half way up
set core_width [expr {[ord::dbu_to_microns [$core xMax]] - $core_x}]
set bias_x [expr {$core_width - [width_of $bias]}]
if {$bias_x - $mac_east < $min_bias_channel} {
    error [format "the bias SRAM leaves %.2f um of channel, under %.2f um" [expr {$bias_x - $mac_east}] $min_bias_channel]
}
place_at $bias $bias_x [expr {($core_height - [height_of $bias]) / 2}] R0

# Keep rows clear of every macro by the halo, and drop the slivers between
# macros that stand back to back
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Report every macro
set summary [open $reports/macros.rpt w]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set line [format "%-45s %-18s %-5s %8.3f %8.3f %8.3f %8.3f" [plain_name [$inst getName]] [[$inst getMaster] getName] \
            [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
            [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
        puts $summary $line
        puts $line
    }
}
close $summary

write_db $results/macros.odb
