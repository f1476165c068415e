# Spare cell settings

# Names
# Every spare cell and tie cell is named spare_cNN_KIND for cluster NN, and
# each tie net spare_cNN_lo or spare_cNN_hi, so that the next fix finds them
# by name and no sweep of unloaded gates takes them out.
set spare_prefix spare_

# Cluster contents, as kind and kit cell without the Vt suffix
# Each kind is taken from what the netlist of release 1.1 and its ECO use
# most, in the drive strength that they use most. The library has no 2:1 mux,
# so the AND-OR cells that the netlist uses as muxes stand in for it.
set spare_vt R
set spare_kinds {
    inv_a INVx1
    inv_b INVx1
    inv_strong INVx2
    buf BUFx2
    buf_strong BUFx4
    nand2 NAND2x1
    nor2 NOR2x1
    and2 AND2x2
    or2 OR2x2
    aoi21 AOI21x1
    oai22 OAI22x1
    xor2 XOR2x2
    ao22 AO22x1
    ao32 AO32x1
    flop_a SDFHx1
    flop_b SDFHx1
    tie_hi TIEHIx1
    tie_lo TIELOx1
}

# Inputs tied high: the spare flops' pins, so that they hold still with their
# clock high. Every other spare input is tied low.
set spare_tie_high_kinds {flop_a flop_b}

# Grid
# Every standard cell must lie within the bound (um, Manhattan) of the centre
# of a complete cluster. A cluster is about 4 um wide and the legalizer may
# move it a few um, so the grid is laid out for a smaller radius.
set spare_distance_bound 30.0
set spare_grid_radius 26.0

# Free pieces of the core thinner than this (um) hold no cluster of their
# own, and the clusters of the regions beside them reach over them.
set spare_min_region 5.0

# Rounds of moving spare cells whose inputs the wires of release 1.1 shut in
set spare_access_rounds 10

# Rows of a cluster as placed before legalization, in um of row width
set spare_row_width 4.0

# Sample step (um) of the free area when clusters that others already cover
# are dropped
set spare_sample_step 1.0

# Wires of release 1.1 within this margin (um) of a cluster are read when
# the spare inputs are checked for a free way in
set spare_hold_margin 3.0
