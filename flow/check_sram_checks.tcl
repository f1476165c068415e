# SRAM setup and hold checks

# The SRAM views are typical only, so the constraints must add 10% to their
# setup and hold times as well as to their delays. Each input kind of each
# SRAM is timed twice, with the constraints as written and with the check
# derate of the SRAM cells set to 1, and the first must be 1.10 times the
# second.
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set netlist $::env(NETLIST)
set sdc $::env(SDC_FILE)
set failures 0

proc fail {message} {
    global failures
    puts "check_sram: FAIL $message"
    incr failures
}

# Read the slow corner in every Vt, and the view of each SRAM
foreach vt {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach macro {fakeram7_2048x39 fakeram7_256x256 fakeram7_64x256 fakeram_256x128 fakeram7_256x32} {
    read_liberty $lib_dir/$macro.lib
}
read_verilog $netlist
link_design gec
read_sdc $sdc
puts "check_sram: $netlist against $sdc"

# Library check time of the worst path to a pin
proc check_time {pin delay} {
    sta::redirect_string_begin
    report_checks -to $pin -path_delay $delay -format full -digits 3 -no_line_splits
    set text [sta::redirect_string_end]
    set kind [dict get {max setup min hold} $delay]
    if {![regexp -line "^\\s*(-?\[0-9.\]+)\\s+-?\[0-9.\]+\\s+library $kind time" $text -> value]} {
        return ""
    }
    return [expr {abs($value)}]
}

# One pin of each input kind on every SRAM
set pins {}
foreach instance [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
    set name [get_full_name $instance]
    foreach port {addr_in[0] we_in ce_in wd_in[0] w_mask_in[0]} {
        set pin [get_pins -quiet $name/$port]
        if {[llength $pin]} {
            lappend pins $pin
        }
    }
}
if {[llength $pins] < 11 * 3} {
    fail "found [llength $pins] SRAM input pins, expected at least 33"
}

# Time every pin with the derate as written, then without the check derate
set derated {}
foreach pin $pins {
    foreach delay {max min} {
        dict set derated [get_full_name $pin] $delay [check_time $pin $delay]
    }
}
set_timing_derate -early 1.0 -cell_check [get_lib_cells {*/fakeram*}]
set_timing_derate -late 1.0 -cell_check [get_lib_cells {*/fakeram*}]
set checked 0
set timed {}
foreach pin $pins {
    set name [get_full_name $pin]
    foreach delay {max min} {
        set kind [dict get {max setup min hold} $delay]
        set with [dict get $derated $name $delay]
        set without [check_time $pin $delay]
        if {$with eq "" && $without eq ""} {
            puts "check_sram: $name has no $kind check in this mode"
            continue
        }
        if {$with eq "" || $without eq ""} {
            fail "$name: $kind check found only with one derate"
            continue
        }
        if {$without <= 0 || abs($with - 1.10 * $without) > 0.01} {
            fail [format "%s: %s time %.3f ps, library %.3f ps, expected %.3f ps" $name $kind $with $without [expr {1.10 * $without}]]
            continue
        }
        incr checked
        dict set timed [regsub {/[^/]+$} $name ""] 1
    }
}

# Every SRAM must have a timed input in functional mode. Scan shift leaves
# some SRAM inputs without a path.
if {$::env(SRAM_CHECK_MODE) eq "func"} {
    foreach instance [get_cells -hierarchical -filter "ref_name =~ fakeram*"] {
        if {![dict exists $timed [get_full_name $instance]]} {
            fail "[get_full_name $instance]: no input timed"
        }
    }
}
if {$checked == 0} {
    fail "no SRAM check timed"
}
puts "check_sram: $checked checks of [llength $pins] pins at 1.10 times the library time"
if {$failures} {
    puts "check_sram: $failures failures"
    exit 1
}
puts "check_sram: all passed"
