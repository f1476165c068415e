# ECO 1 settings

# Databases
# The ECO starts from the routed database of release 1.0, which the frozen
# flow builds, and writes its own stages beside the patched netlist.
set start_results $::env(ECO_START_DIR)
set eco_prefix eco1_

# Registers whose fan-in cones come from the patched netlist
# New registers are the stall bit, its copy beside the counter and the
# counter. Changed registers are those that decode the register page: the
# read data and read response (CODE_STALLS at 0x001C), and the write response
# (a write to 0x001C is now OKAY).
set new_registers {
    u_output.stall_pulse_q
    u_ctrl.code_stall_pulse_q
    u_ctrl.code_stalls_q[*]
}
set changed_registers {
    u_regs.rdata_q[*]
    u_regs.rresp_q[*]
    u_regs.bresp_q[*]
}

# Placement
# A new cell starts at the mean of the pins that it connects to, and the
# detailed placer moves it to the nearest free site.
set placement_passes 4

# Clock leaves: new flops that one leaf of the frozen tree may take
set leaf_added_limit 6

# Repair margins (ps)
# The new paths get the setup margin that the frozen layout has at sign-off,
# so that they never become the block's worst. Every new cell may be sized,
# as repair cannot reach a frozen one.
set eco_setup_margin 20
set eco_hold_margin 10

# Spare cells, which the sweep of dead gates never removes
set spare_prefix spare_
