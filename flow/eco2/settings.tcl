# Metal fix settings (release 1.3)

# Databases
# The fix starts from the routed database of release 1.2 and names the nets
# that it makes eco2_ROLE.
set start_results $::env(ECO2_START_DIR)
set eco2_prefix eco2_

# Registers whose D inputs FREEZE gates
# The two upper bits of the node byte count are held at 0 by tie cells in
# the netlist of 1.1, as the RTL drives them with 0, so only bit 0 needs a
# gate.
set gated_registers {
    u_ctrl.node_byte_count_q[0]
    u_ctrl.code_bytes_pulse_q[0]
    u_ctrl.code_bytes_pulse_q[1]
    u_ctrl.code_bytes_pulse_q[2]
    u_ctrl.code_bytes_pulse_q[3]
    u_ctrl.code_packet_pulse_q
    u_ctrl.code_stall_pulse_q
}
set tied_registers {
    u_ctrl.node_byte_count_q[1]
    u_ctrl.node_byte_count_q[2]
}

# Registers that the FREEZE logic reads its nets from
# ENABLE's register gives the CTRL load and the reset terms, the read data
# register of bit 1 takes the read-back, and the address, write data and
# reset registers give the rest.
set enable_register u_regs.cfg_enable_q
set freeze_register u_regs.cfg_freeze_q
set read_registers {u_regs.rdata_q[0] u_regs.rdata_q[1]}
set address_registers {u_regs.ar_addr_in_q[2] u_regs.ar_addr_in_q[3] u_regs.ar_addr_in_q[4]}
set write_data_registers {u_regs.w_data_q[0] u_regs.w_data_in_q[0] u_regs.w_data_q[1] u_regs.w_data_in_q[1]}
set core_reset_register u_core_reset.second_q

# Clock leaves: new flops that one leaf of the tree may take
set leaf_added_limit 6

# Scan: a new flop joins the shortest chain of its clock that has a flop
# within this distance (um)
set scan_join_distance 30.0

# Repair margins (ps) for the paths through the rewired spares
set eco2_setup_margin 20
set eco2_hold_margin 10

# Slew (ps) above which the net of a used spare gets a spare buffer, below
# the library's limit of 320 ps, as the estimate before routing reads low.
# The buffer takes the loads beyond the reach (um) of the net's driver.
set eco2_max_slew 200
set eco2_buffer_reach 15.0
