# Hand-off constraints check

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set reports $::env(REPORTS_DIR)
set design gec
set sdc $views/${design}_${mode}_$corner.sdc
if {[info exists ::env(VIEW_SDC)]} {
    set sdc $::env(VIEW_SDC)
}
set failures 0
source flow/port_groups.tcl

proc fail {message} {
    global failures
    puts "check_sdc: FAIL $message"
    incr failures
}

# Compare a slack with its reference, either way or from above only
proc compare {what value reference tolerance {rule equal}} {
    set difference [expr {$value - $reference}]
    set line [format "%s %.3f ps, reference %.3f ps, difference %+.3f ps" $what $value $reference $difference]
    if {$rule eq "equal" && abs($difference) > $tolerance} {
        fail "$line, beyond $tolerance ps"
    } elseif {$rule eq "not_higher" && $difference > $tolerance} {
        fail "$line, more than $tolerance ps higher"
    } elseif {$rule eq "not_lower" && $difference < -$tolerance} {
        fail "$line, more than $tolerance ps lower"
    } else {
        puts "check_sdc: $line"
    }
}

proc read_worst {path} {
    set file [open $path]
    set text [read $file]
    close $file
    if {![regexp -line {^worst setup (\S+) hold (\S+)$} $text -> setup hold]} {
        error "$path gives no worst slack"
    }
    return [list $setup $hold]
}

# Refuse a session that could reach the sign-off command or its helper
puts "check_sdc: $mode at $corner, $sdc"
if {[auto_execok signoff] ne ""} {
    fail "the sign-off command is on the path"
}
set file [open $sdc]
set text [read $file]
close $file
foreach word {source /opt/ signoff reference_pin at_mean_arrival clock_tree_built} {
    if {[string first $word $text] >= 0} {
        fail "the constraints contain '$word'"
    }
}

# Time the routed netlist with its parasitics and the written constraints
source flow/sta_block.tcl
read_sdc $sdc
set setup [worst_slack -max]
set hold [worst_slack -min]

# Take functional setup over the paths inside the block
# The written port delays give no reconvergence credit, so a port path can
# be the worst under these constraints alone. Such paths are listed by port
# group below.
if {$mode eq "func"} {
    set internal ""
    foreach path [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 -sort_by_slack] {
        if {![get_property [get_property $path startpoint] is_port] && ![get_property [get_property $path endpoint] is_port]} {
            set internal [get_property $path slack]
            break
        }
    }
    if {$internal eq ""} {
        fail "no path inside the block among the 200 worst endpoints"
    } else {
        set setup $internal
    }
}

# Compare with the project constraints in the same timer
# Both sessions read the same netlist and parasitics, so the slack must
# agree within 1 ps. Setup may come out lower, never higher: the written
# port delays drop the reconvergence credit between the launching and the
# reference register, and where the reference sits behind a clock gate that
# loss can make an output port the worst path. In scan shift the timer
# passes no clock through a clock gate whose test enable is held at 1, and
# the mean arrival that the project constraints find there is not the
# block's, so shift has no such reference.
if {$mode eq "func"} {
    lassign [read_worst $::env(CHECK_DIR)/reference_${mode}_$corner.rpt] setup_reference hold_reference
    if {$corner eq "ss"} {
        compare "worst setup against the project constraints" $setup $setup_reference 1.0 not_higher
    }
    compare "worst hold against the project constraints" $hold $hold_reference 1.0
}

# Compare with the flow's own timer on the routed database
# The two timers differ by a few ps on some cells and on the clock port's
# wire, so this comparison takes 5 ps. Setup is a target at the slow corner
# only, and in scan shift its worst path ends at a port, where the written
# constraints give no credit for clock reconvergence and may only come out
# lower. Hold in scan shift may only come out higher, because this timer
# leaves the registers behind the clock gates untimed there, and the flow's
# worst hold path can end behind a gate.
set reference {}
set file [open $reports/views_${mode}_$corner.rpt]
while {[gets $file line] >= 0} {
    if {[regexp {^port (\S+) setup (\S+) hold (\S+)$} $line -> group setup_reference hold_reference]} {
        dict set reference $group [list $setup_reference $hold_reference]
    }
}
close $file
lassign [read_worst $reports/views_${mode}_$corner.rpt] setup_reference hold_reference
if {$corner eq "ss"} {
    compare "worst setup against the flow's timer" $setup $setup_reference 5.0 [dict get {func equal shift not_higher} $mode]
}
compare "worst hold against the flow's timer" $hold $hold_reference 5.0 [dict get {func equal shift not_lower} $mode]

# Compare with the flow's own report of the routed block
if {$mode eq "func"} {
    set summary {}
    set file [open $reports/route_summary.rpt]
    while {[gets $file line] >= 0} {
        if {[llength $line] == 2} {
            dict set summary {*}$line
        }
    }
    close $file
    set keys [list hold_wns_${corner}_ps $hold]
    if {$corner eq "ss"} {
        lappend keys setup_wns_${corner}_ps $setup
    }
    foreach {key value} $keys {
        if {![dict exists $summary $key]} {
            fail "route_summary.rpt has no $key"
        } else {
            compare "flow report $key" $value [dict get $summary $key] 5.0
        }
    }
}

# List each port group's slack beside the routed database's
# Outputs come out lower by the clock reconvergence credit, and some paths
# differ between the timers, so these figures are shown only.
if {$mode eq "func"} {
    dict for {group slacks} [port_slacks] {
        if {![dict exists $reference $group]} {
            fail "views_func_$corner.rpt has no slack of $group"
            continue
        }
        lassign [dict get $reference $group] setup_reference hold_reference
        puts [format "check_sdc: %-10s setup %8.3f ps (%8.3f), hold %8.3f ps (%8.3f)" $group \
            [dict get $slacks setup] $setup_reference [dict get $slacks hold] $hold_reference]
    }
}

# Measure the clock arrival at each reference register again
# In scan shift the timer passes no clock through a clock gate whose test
# enable is held at 1, so compare there with the functional constraints of
# the same corner, whose arrivals this check measures.
proc mean_arrivals {text} {
    set arrivals {}
    foreach {match clock name early late} [regexp -all -inline -line {^#   (\S+) (\S+) early (\S+) late (\S+)$} $text] {
        dict set arrivals $clock [list $name $early $late]
    }
    return $arrivals
}
set arrivals [mean_arrivals $text]
if {$mode eq "func"} {
    dict for {clock arrival} $arrivals {
        lassign $arrival name early late
        set pin [get_pins $name]
        if {![llength $pin]} {
            fail "reference register pin $name is not in the netlist"
            continue
        }
        compare "$clock early arrival at $name" [get_property $pin arrival_min_rise] $early 5.0
        compare "$clock late arrival at $name" [get_property $pin arrival_max_rise] $late 5.0
    }
} else {
    set file [open $views/${design}_func_$corner.sdc]
    set functional [mean_arrivals [read $file]]
    close $file
    dict for {clock arrival} $arrivals {
        if {![dict exists $functional $clock] || [dict get $functional $clock] ne $arrival} {
            fail "$clock mean arrival [join $arrival] differs from the functional constraints"
        } else {
            puts "check_sdc: $clock mean arrival [join $arrival] as in the functional constraints"
        }
    }
}
foreach clock {clk axil_clk} {
    if {![dict exists $arrivals $clock]} {
        fail "the constraints give no mean arrival of $clock"
        dict set arrivals $clock {none 0 0}
    }
}

# Check that every port keeps its budget from the mean clock arrival
# Each entry gives ports, clock and the input or output delay (ps), the
# first match counting. Every minimum delay is 0.
set budgets(func) {
    {s_axis_node_*}                   clk      290
    {m_axis_code_*}                   clk      365
    {s_axil_*}                        axil_clk 800
    {rst_n scan_en}                   clk      365
    {{scan_in\[15\]} {scan_out\[15\]}} axil_clk 365
    {scan_in* scan_out*}              clk      365
}
set budgets(shift) {
    {s_axil_* {scan_in\[15\]} {scan_out\[15\]}} axil_clk 3000
    {*}                                         clk      3000
}
set delays {}
foreach line [split $text \n] {
    if {![regexp {^set_(input|output)_delay} $line]} {
        continue
    }
    if {![regexp {^set_(input|output)_delay (\S+) -clock \[get_clocks \{(\S+)\}\] -(min|max) -add_delay \[get_ports \{(\S+)\}\]$} \
            $line -> direction value clock side port]} {
        fail "unread delay: $line"
        continue
    }
    dict set delays $port $side [list $direction $value $clock]
}
set checked 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in {clk axil_clk}} {
        continue
    }
    set budget {}
    foreach {patterns clock delay} $budgets($mode) {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set budget [list $clock $delay]
                break
            }
        }
        if {[llength $budget]} {
            break
        }
    }
    lassign $budget clock delay
    lassign [dict get $arrivals $clock] reference_name early late
    if {$direction eq "input"} {
        set expected [list max [expr {$delay + $late}] min $early]
    } else {
        set expected [list max [expr {$delay - $early}] min [expr {-$late}]]
    }
    foreach {side value} $expected {
        if {![dict exists $delays $name $side]} {
            fail "$name has no $side delay"
            continue
        }
        lassign [dict get $delays $name $side] written_direction written_value written_clock
        if {$written_direction ne $direction || $written_clock ne $clock || abs($written_value - $value) > 0.002} {
            fail [format "%s %s delay is %s %.3f against %s, where the budget gives %s %.3f against %s" \
                $name $side $written_direction $written_value $written_clock $direction $value $clock]
        }
    }
    incr checked
}
puts "check_sdc: $checked ports keep their budgets from the mean clock arrival"

if {$failures} {
    puts "check_sdc: $mode $corner FAILED ($failures)"
    exit 1
}
puts "check_sdc: $mode $corner passed"
exit 0
