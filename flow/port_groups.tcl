# Port groups

# Name, ports and direction of each group whose slack the hand-off checks
# compare. scan_en is left out, because the functional constraints hold it
# at 0 and no path starts there.
set port_groups {
    node_in    {s_axis_node_*}     input
    node_ready {s_axis_node_tready} output
    code_ready {m_axis_code_tready} input
    code_out   {m_axis_code_*}     output
    axil_in    {s_axil_*}          input
    axil_out   {s_axil_*}          output
    reset      {rst_n}             input
    scan_in    {scan_in[*]}        input
    scan_out   {scan_out[*]}       output
}

# Return the worst setup and hold slack of each group, in ps
# Give a corner where the session holds more than one.
proc port_slacks {{corner ""}} {
    set corner_option {}
    if {$corner ne ""} {
        set corner_option [list -corner $corner]
    }
    set slacks {}
    foreach {group pattern direction} $::port_groups {
        set ports [get_ports $pattern -filter "direction == $direction"]
        if {![llength $ports]} {
            error "port group $group matches no $direction port"
        }
        set side [expr {$direction eq "input" ? "-from" : "-to"}]
        foreach {check delay} {setup max hold min} {
            set paths [find_timing_paths $side $ports -path_delay $delay {*}$corner_option \
                -group_path_count 1 -sort_by_slack]
            if {![llength $paths]} {
                error "port group $group has no $check path"
            }
            dict set slacks $group $check [get_property [lindex $paths 0] slack]
        }
    }
    return $slacks
}
