# Flow settings

set platform $::env(PLATFORM_DIR)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set design gec

# Threads
set_thread_count 8

# Floorplan
# The outline is fixed at RTL freeze, from the first routed pass at 66%
# utilization (gec specification, Floorplan). The die is 1.5 to 1 and the core
# starts 2.16 um in from it, a whole number of rows (0.27 um) and of M4 tracks
# (0.048 um), so that SRAMs set on the core edge have their M4 pins on track.
set die_width 277.452
set die_height 184.95
set die_margin 2.16
set core_width [expr {$die_width - 2 * $die_margin}]
set core_height [expr {$die_height - 2 * $die_margin}]
set target_utilization 0.66
set utilization_tolerance 0.005
set aspect_ratio 1.5
set macro_halo 2.0
set macro_stack_gap 1.08

# The node list SRAMs (166.6 um) stand upright with a halo and a few rows
# above them.
set min_core_height 173.0

# Rows and taps
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_L
set tap_distance 25

# Layers
set signal_layers M2-M7
set clock_layers M4-M7
set pin_layer_horizontal M4
set pin_layer_vertical M5

# Scan
set scan_chain_count 16
set scan_enable_port scan_en
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_flops {}
foreach vt {L R SL} {
    foreach size {1 2 3 4} {
        dict set scan_flops SDFHx${size}_ASAP7_75t_$vt 1
    }
}

# Cells barred from repair, as in synthesis
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}

# Macro columns: channels between facing SRAMs, in um
set node_channel 14.0
set context_channel 18.5
set mac_gap 71.204
set min_bias_channel 6.0
set min_row_width 3.0

# Power grid
set rail_width 0.018
set strap_m5 {0.12 0.072 5.4}
set strap_m6 {0.288 0.096 5.4}

# M7 straps come at the mesh pitch, so that both rails cross every SRAM, the
# 8.36 um bias SRAM included.
set strap_m7 {0.544 3.456 8.0}

# The mesh pitch is 8 um rather than 16 because the east column is fed from
# VSS bumps 36 um away, across the M8 straps alone.
set mesh_width 1.6
set mesh_pitch 8.0
set mesh_offset 4.0

# Bumps of the chip above the block, which feed the M9 straps: a 25 um grid
# centred on the die, each rail's bumps 50 um apart and staggered against the
# other rail's, 16 um pads. scripts/supply_points.py turns them into the
# sign-off command's supply points.
set bump_pitch 25.0
set bump_pad 16.0
set bump_point_step 5.0

# Each SRAM carries its whole current on its M4 pins, so its M5 straps are
# wider and twice as dense as the core's, with more cuts to M4 and to M6.
set sram_strap_m5 {0.216 0.072 2.7}

# MAC lane slices
set lane_count 64
set lanes_per_group 16

# Placement
# Densities from 0.50 to 0.80 moved the worst slack after placement by over
# 100 ps with no trend, so the stock value stays.
set place_density 0.60

# Corners: setup is repaired at the slow one, hold at both
set corners {ss SS ff FF}

# Options that only some tools take, added by the tool hook
set clock_tree_options {}
set setup_repair_options {}

# Setup margins (ps), at placement and the clock tree, then on routed wires
set place_setup_margin 10
set route_setup_margin 5

# Clock tree
# Large buffers keep the core tree about 240 ps deep at the slow corner, where
# the stock choice gave 320 ps. Clock wires are estimated as M5, the layer
# that the tree is mostly routed on. The skew bound (ps) keeps every register
# well within 36 ps, 5% of the period, of the mean clock arrival.
set clock_buffers {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_wire_layer M5
set clock_max_skew 30
set sram_clock_buffer BUFx12f_ASAP7_75t_L
set sram_clock_late 12
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_delay_stages 16
set clock_trim_buffers {}
foreach vt {L R} {
    foreach size {2 3 4 5 6f 8} {
        lappend clock_trim_buffers BUFx${size}_ASAP7_75t_$vt
    }
}

# Hold margin (ps), for what routing and extraction take from hold slack
set hold_margin 10

# Hold ends under this slack (ps) after the routed repair are padded up to
# it, 2 ps over the margin for what the sign-off timing reads lower at FF
set hold_pad_target 12

# Buffers that pad a hold end after repair, fastest first
set hold_pad_cells {BUFx2_ASAP7_75t_SL BUFx2_ASAP7_75t_L BUFx2_ASAP7_75t_R}

# Fill, in each Vt, since a filler must match the implant of its neighbours
set fill_cells {}
foreach vt {L R SL} {
    lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Pictures of the routed block, in pixels across
set picture_width 820

# Settings of a later release, which override those above
if {[info exists ::env(RELEASE_SETTINGS)]} {
    source $::env(RELEASE_SETTINGS)
}
