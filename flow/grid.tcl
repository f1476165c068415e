# Taps and power grid

source flow/settings.tcl
read_db $results/pins.odb
source flow/libraries.tcl

# Place taps and end caps in every row
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# Connect every supply pin
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid: rails, M5 and M6 straps, M7 straps, and an M8 and M9
# mesh whose M9 straps are the block supply pins
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
lassign $strap_m5 width spacing pitch
add_pdn_stripe -grid core -layer M5 -width $width -spacing $spacing -pitch $pitch -offset 0.3
lassign $strap_m6 width spacing pitch
add_pdn_stripe -grid core -layer M6 -width $width -spacing $spacing -pitch $pitch -offset 0.513
lassign $strap_m7 width spacing pitch
add_pdn_stripe -grid core -layer M7 -width $width -spacing $spacing -pitch $pitch -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset $mesh_offset
add_pdn_stripe -grid core -layer M9 -width $mesh_width -spacing [expr {$mesh_pitch / 2 - $mesh_width}] -pitch $mesh_pitch -offset $mesh_offset -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Climb from M6 to the mesh over the M7 straps. A direct M5 to M8 stack must
# cross M6, whose straps run the same way as M8 and block it for one rail.
# Space the cuts as the rule deck wants, wider than pdngen's default.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join each SRAM's M4 supply straps with M5 straps over it
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram.*} -halo [expr {$macro_halo / 2}]
lassign $sram_strap_m5 width spacing pitch
add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen

# Check that every supply shape reaches the pins
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/grid.odb
