# Hand-off timing model check

set corner $::env(VIEW_CORNER)
set views $::env(VIEWS_DIR)
set reports $::env(REPORTS_DIR)
set design gec
set model $views/${design}_$corner.lib
if {[info exists ::env(VIEW_LIB)]} {
    set model $::env(VIEW_LIB)
}
set tolerance 5.0
set failures 0
source flow/port_groups.tcl

proc fail {message} {
    global failures
    puts "check_liberty: FAIL $message"
    incr failures
}

proc port_name {port} {
    if {$port eq "NULL"} {
        return ""
    }
    return [$port name]
}

# Read the model with the corner's buffers for the drivers
puts "check_liberty: $model at $corner"
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set suffix [string toupper $corner]
read_liberty $lib_dir/asap7sc7p5t_INVBUF_LVT_${suffix}_nldm_220122.lib.gz
read_liberty $model
set cells [get_lib_cells */$design]
if {[llength $cells] != 1} {
    puts "check_liberty: FAILED, the model holds [llength $cells] cells named $design"
    exit 1
}
set cell [lindex $cells 0]

# Link the black box, which names every port of the block
read_verilog flow/black_box.v
link_design gec_black_box

# Check the arcs of every port against its clock
# Chain 15 and the AXI4-Lite port belong to axil_clk, every other port to
# clk. scan_en has no arc, because the model is written with it held at 0,
# and address bits 1:0 have none, because the block never reads them.
set no_arcs {scan_en s_axil_awaddr[0] s_axil_awaddr[1] s_axil_araddr[0] s_axil_araddr[1]}
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
    dict lappend arcs [port_name [$arc_set to]] [list [$arc_set role] [port_name [$arc_set from]]]
}
set checked 0
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$name in {clk axil_clk} || $name in $no_arcs} {
        continue
    }
    set clock clk
    if {[string match s_axil_* $name] || $name in {scan_in[15] scan_out[15]}} {
        set clock axil_clk
    }
    set roles [expr {$direction eq "input" ? {setup hold} : {{Reg Clk to Q}}}]
    set found [expr {[dict exists $arcs $name] ? [dict get $arcs $name] : {}}]
    foreach role $roles {
        if {[list $role $clock] ni $found} {
            fail "$name has no $role arc from $clock"
        }
    }
    foreach arc $found {
        lassign $arc role from
        if {$from ne $clock} {
            fail "$name has a $role arc from $from, where $clock is expected"
        }
    }
    incr checked
}
foreach name $no_arcs {
    if {[dict exists $arcs $name]} {
        fail "$name has arcs, where none are expected"
    }
}
puts "check_liberty: $checked ports have their arcs"

# Time the black box with the port budgets around it
# The budgets count from the mean clock arrival at the block's registers,
# which the functional constraints of the corner state.
set file [open $views/${design}_func_$corner.sdc]
set text [read $file]
close $file
foreach {match clock early late} [regexp -all -inline -line {^#   (\S+) \S+ early (\S+) late (\S+)$} $text] {
    set ::mean_arrival($clock,early) $early
    set ::mean_arrival($clock,late) $late
}
foreach clock {clk axil_clk} {
    if {![info exists ::mean_arrival($clock,early)]} {
        puts "check_liberty: FAILED, ${design}_func_$corner.sdc gives no mean arrival of $clock"
        exit 1
    }
    if {![regexp -line "^create_clock -name $clock -period (\\S+) " $text -> ::period($clock)]} {
        puts "check_liberty: FAILED, ${design}_func_$corner.sdc gives no period of $clock"
        exit 1
    }
}
read_sdc flow/black_box.sdc
set black_box [port_slacks]

# Compare each port group with the routed block
set block {}
set file [open $reports/views_ports_$corner.rpt]
while {[gets $file line] >= 0} {
    if {[regexp {^port (\S+) setup (\S+) hold (\S+)$} $line -> group setup hold]} {
        dict set block $group [list $setup $hold]
    }
}
close $file
set table [open $::env(CHECK_DIR)/liberty_$corner.txt w]
dict for {group slacks} $black_box {
    if {![dict exists $block $group]} {
        fail "views_ports_$corner.rpt has no slack of $group"
        continue
    }
    foreach check {setup hold} block_slack [dict get $block $group] {
        set model_slack [dict get $slacks $check]
        set difference [expr {$model_slack - $block_slack}]
        set line [format "%-10s %-5s %-2s %9.3f %9.3f %+8.3f" $group $check $corner $block_slack $model_slack $difference]
        puts $table $line
        if {abs($difference) > $tolerance} {
            fail $line
        } else {
            puts "check_liberty: $line"
        }
    }
}
close $table

if {$failures} {
    puts "check_liberty: $corner FAILED ($failures)"
    exit 1
}
puts "check_liberty: $corner passed"
exit 0
