# Clock the probability unit from clk with the gate enable
# The gate's enable comes from registers and the cell latches it while clk is
# low, so an edge of the gated clock is exactly an edge of clk with the
# enable high, which is what a register with that enable sees. scan_en is 0.
yosys dffunmap
yosys select -write gated_cells.txt t:\$dff c:*u_coder.u_prob.* %i
set file [open gated_cells.txt]
set cells [split [string trim [read $file]] "\n"]
close $file
if {[llength $cells] == 0} {
    error "no registers found in the probability unit"
}
yosys cd gec_queue_space
foreach cell $cells {
    set name [lindex [split $cell /] 1]
    yosys chtype -set \$dffe c:$name
    yosys setparam -set EN_POLARITY 1 c:$name
    yosys connect -port $name CLK clk
    yosys connect -port $name EN u_coder.u_clock_gate.enable
}
yosys cd
puts "gated registers clocked with their enable: [llength $cells]"
