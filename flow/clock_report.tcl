# Clock arrival report

# Return the clock latency of each rising-edge register of a clock at one
# corner, as {pin latency}, half way between the early and late arrivals
proc clock_latencies {clock corner {macros 0}} {
    set head "($clock ^) r "
    set found {}
    foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
        set inst [get_property $pin instance]
        if {([get_property $inst is_macro] || [get_property $inst is_memory]) != $macros} {
            continue
        }
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        set at [string first $head $text]
        if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
            lappend found [get_full_name $pin] [expr {($early + $late) / 2}]
        }
    }
    return $found
}

# Return the mean of the latencies
proc mean_latency {latencies} {
    set values [dict values $latencies]
    expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# Write the latency and skew of every clock at every corner, counting all of
# its registers, and where each SRAM clock pin stands against them
proc write_clock_report {stage} {
    global reports corners
    set file [open $reports/${stage}_clocks.rpt w]
    puts $file [format "%-9s %-6s %9s %9s %9s %9s %9s %9s" clock corner registers min_ps mean_ps max_ps skew_ps slew_ps]
    set means {}
    foreach clock {clk axil_clk} {
        foreach corner [dict keys $corners] {
            set latencies [clock_latencies $clock $corner]
            set values [dict values $latencies]
            set mean [mean_latency $latencies]
            dict set means $clock $corner $mean
            set low [tcl::mathfunc::min {*}$values]
            set high [tcl::mathfunc::max {*}$values]
            set slew 0.0
            foreach pin [dict keys $latencies] {
                set slew [expr {max($slew, [get_property [get_pins $pin] slew_max])}]
            }
            set line [format "%-9s %-6s %9d %9.1f %9.1f %9.1f %9.1f %9.1f" $clock $corner [llength $values] $low $mean $high [expr {$high - $low}] $slew]
            puts $file $line
            puts "$stage clocks: $line"
        }
    }

    # Compare the two trees, whose rising edges must coincide
    puts $file ""
    foreach corner [dict keys $corners] {
        set line [format "axil_clk mean minus clk mean at %s: %.1f ps" $corner \
            [expr {[dict get $means axil_clk $corner] - [dict get $means clk $corner]}]]
        puts $file $line
        puts "$stage clocks: $line"
    }

    # Compare each SRAM clock pin with the mean of the core registers
    puts $file ""
    puts $file [format "%-40s %-6s %9s %12s" sram corner latency_ps from_mean_ps]
    foreach corner [dict keys $corners] {
        dict for {pin latency} [clock_latencies clk $corner 1] {
            puts $file [format "%-40s %-6s %9.1f %12.1f" $pin $corner $latency [expr {$latency - [dict get $means clk $corner]}]]
        }
    }
    close $file
}
