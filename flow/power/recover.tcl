# Power recovery on the routed design

source flow/settings.tcl
source flow/queries.tcl
source flow/spares/settings.tcl
set started [clock milliseconds]
proc progress {message} {
    global started
    puts [format "recover: %s (%.1f s)" $message [expr {([clock milliseconds] - $started) / 1000.0}]]
}

# Read the routed design and its parasitics
set start_db $::env(RECOVER_START)
set start_spef [file rootname $start_db].spef
if {![file exists $start_spef]} {
    error "recover: $start_spef is missing, the parasitics of $start_db"
}
read_db $start_db
source flow/corners.tcl
set ::clock_tree_built 1
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift constraints/gec_shift.sdc

# Time scan shift in scenes of its own
# The SRAM libraries have no corner in their names and serve both corners.
dict for {corner suffix} $corners {
    set libraries {}
    foreach library [get_libs *] {
        set name [get_name $library]
        if {[string match *_${suffix}_* $name] || ![regexp {_(SS|FF|TT)_} $name]} {
            lappend libraries $name
        }
    }
    define_scene shift_$corner -mode shift -liberty [lsort -unique $libraries]
}
set_mode func
source $platform/setRC.tcl
if {[info exists ::env(LAYOUT_HOOK)]} {
    source $::env(LAYOUT_HOOK)
}
foreach scene [get_scenes] {
    read_spef -corner [get_name $scene] $start_spef
}
read_sdc -mode func $::env(SDC_FILE)
read_sdc -mode shift constraints/gec_shift.sdc
set_mode func
set block [ord::get_db_block]
progress "read $start_db"

# Targets (ps)
# Sign-off asks for 20 ps of setup at SS and 10 ps of hold, and the guards
# cover the flow's timer against sign-off's. On the recovered layout of
# release 1.0, the flow read sign-off's worst setup path 1.4 ps lower than
# sign-off did, and its worst hold path 0.4 ps higher. Setup keeps a wider
# guard, as only a few paths were compared.
set setup_target 25.0
set hold_target 12.0

# A later release with a lower setup goal sets its own setup target.
if {[info exists recover_setup_target]} {
    set setup_target $recover_setup_target
}

# Slew target (ps)
# A slower Vt drives its net more slowly, and the limit is 320 ps at SS. On
# the first recovered layout the flow read two swapped drivers at 339 and
# 330 ps where sign-off read 349 and 323, so the target keeps 20 ps below.
set slew_limit 320.0
set slew_target 300.0

# Return the worst slack of each scene as scene -> {setup hold}
proc scene_slacks {} {
    set slacks {}
    foreach scene [get_scenes] {
        dict set slacks [get_name $scene] [list [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
    }
    return $slacks
}

# Read the leakage of every cell at TT
# A cell's leakage is its Liberty value without a condition, or else the mean
# over the states that it lists.
set leakage_files {}
foreach vt {LVT RVT SLVT} {
    lappend leakage_files \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_TT_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_TT_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${vt}_TT_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_TT_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_TT_nldm_220123.lib
}
set leakage {}
foreach path $leakage_files {
    set file [open $path rb]
    if {[string match *.gz $path]} {
        zlib push gunzip $file
    }
    set text [read $file]
    close $file
    set heads [regexp -all -inline -indices -line {^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)} $text]
    set count [expr {[llength $heads] / 2}]
    for {set i 0} {$i < $count} {incr i} {
        set first [lindex $heads [expr {2 * $i}] 0]
        set name [string range $text {*}[lindex $heads [expr {2 * $i + 1}]]]
        if {$i + 1 < $count} {
            set last [lindex $heads [expr {2 * $i + 2}] 0]
        } else {
            set last [string length $text]
        }
        set plain {}
        set conditional 0.0
        set states {}
        foreach {match group} [regexp -all -inline {leakage_power\s*\(\s*\)\s*\{([^\}]*)\}} [string range $text $first $last]] {
            regexp {value\s*:\s*"?([-0-9.eE+]+)} $group -> value
            if {[regexp {when\s*:\s*"([^"]*)"} $group -> state]} {
                set conditional [expr {$conditional + $value}]
                dict set states $state 1
            } else {
                lappend plain $value
            }
        }
        if {[llength $plain] > 0} {
            dict set leakage $name [tcl::mathop::+ {*}$plain]
        } elseif {[dict size $states] > 0} {
            dict set leakage $name [expr {$conditional / [dict size $states]}]
        }
    }
}
progress "read the leakage of [dict size $leakage] cells at TT"

# Return the count of standard cells in each Vt and their leakage (pW)
# Cells are counted as the stage summaries count them: no fill, taps or
# macros.
proc design_figures {} {
    global leakage
    set figures {L 0 R 0 SL 0 leakage_L 0.0 leakage_R 0.0 leakage_SL 0.0 missing {}}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
            continue
        }
        if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
            dict lappend figures missing $name
            continue
        }
        dict incr figures $vt
        if {![dict exists $leakage $name]} {
            dict lappend figures missing $name
            continue
        }
        dict set figures leakage_$vt [expr {[dict get $figures leakage_$vt] + [dict get $leakage $name]}]
    }
    dict set figures missing [lsort -unique [dict get $figures missing]]
    return $figures
}

# Return the placement of every instance as name -> box and orientation
proc placement {} {
    set places {}
    foreach inst [[ord::get_db_block] getInsts] {
        set box [$inst getBBox]
        dict set places [$inst getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getOrient]]
    }
    return $places
}

set before_slacks [scene_slacks]

# Note the paths that start below the targets, by scene, check and endpoint
set targets [list max $setup_target min $hold_target]
set start_below {}
foreach scene [get_scenes] {
    dict for {delay target} $targets {
        foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
            dict set start_below [list [get_name $scene] $delay [get_full_name [get_property $path endpoint]]] [get_property $path slack]
        }
    }
}
set before_figures [design_figures]
set before_places [placement]
dict for {scene slacks} $before_slacks {
    progress [format "before: %s setup %.1f ps, hold %.1f ps" $scene {*}$slacks]
}

# Return the shapes of a cell pin, sorted
proc pin_shapes {mterm} {
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return [lsort $shapes]
}

# Return 1 if two cells have the same outline and the same pins
proc same_footprint {master other} {
    if {[$master getWidth] != [$other getWidth] || [$master getHeight] != [$other getHeight]} {
        return 0
    }
    if {[llength [$master getMTerms]] != [llength [$other getMTerms]]} {
        return 0
    }
    foreach mterm [$master getMTerms] {
        set twin [$other findMTerm [$mterm getName]]
        if {$twin eq "NULL" || [$twin getSigType] ne [$mterm getSigType] || [pin_shapes $twin] ne [pin_shapes $mterm]} {
            return 0
        }
    }
    return 1
}

# Choose the cells that may change
# Clock buffers, clock gates, macros, spares, ties, taps and fill keep their
# cells, as does anything on a clock net but a register's clock pin. A cell
# changes only to the slower Vt of the same size and pin shapes, so nothing
# moves and no wire changes. The lane slice registers keep their sites.
set candidates {}
set kept {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} $name]} {
        continue
    }
    if {[string match ${spare_prefix}* [$inst getName]]} {
        dict incr kept "spare cells"
        continue
    }
    if {[string match ICG* $name]} {
        dict incr kept "clock gates"
        continue
    }
    if {[regexp {^TIE(HI|LO)} $name]} {
        dict incr kept "tie cells"
        continue
    }
    set on_clock 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
            continue
        }
        if {![regexp {^S?DF} $name] || [[$iterm getMTerm] getName] ne "CLK"} {
            set on_clock 1
        }
    }
    if {$on_clock} {
        dict incr kept "clock tree"
        continue
    }
    if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> vt]} {
        dict incr kept "no Vt"
        continue
    }
    if {$vt eq "R"} {
        dict incr kept "RVT already"
        continue
    }
    if {[$inst isDoNotTouch]} {
        dict incr kept "dont_touch"
        continue
    }
    lappend candidates $inst
}
progress "[llength $candidates] cells may change"

# Return the cells within a number of nets of some pins
proc cells_near {pins radius} {
    set cells [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pins]]]
    for {set step 1} {$step < $radius} {incr step} {
        set cells [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins -of_objects $cells]]]]
    }
    return $cells
}

# Return the worst setup and hold slack (ps) around a cell, and the worst
# slew (ps) of the outputs there
# A swap changes the cell's delay, the load on its drivers and the slew at
# its loads, and the timer hands the worst slew at a pin on to every path
# through that pin, not only to the path that brought it. So every cell that
# shares a net with this one counts, which for a register takes in its whole
# leaf of the clock tree.
proc cell_slacks {name} {
    set setup 1e30
    set hold 1e30
    set slew 0.0
    foreach pin [get_pins -of_objects [cells_near [get_pins -of_objects [get_cells $name]] 1]] {
        set direction [get_property $pin direction]
        if {$direction eq "internal"} {
            continue
        }
        set setup [expr {min($setup, [get_property $pin slack_max])}]
        set hold [expr {min($hold, [get_property $pin slack_min])}]
        if {$direction eq "output"} {
            set slew [expr {max($slew, [get_property $pin slew_max])}]
        }
    }
    return [list $setup $hold $slew]
}

# Return the count of pins over the slew limit in any scene
proc slew_violations {} {
    global reports
    set path $reports/recover_slew.rpt
    file delete $path
    report_check_types -max_slew -violators > $path
    if {![file exists $path]} {
        error "recover: the slew report $path was not written"
    }
    set file [open $path]
    set count [regexp -all {\(VIOLATED\)} [read $file]]
    close $file
    return $count
}
set before_slew_violations [slew_violations]
progress "$before_slew_violations pins over the slew limit before"

# Swap each cell to the slower Vt where its paths keep the targets
# SLVT cells go first, as each saves about ten times what an LVT cell saves,
# and the cells that leak most go first within a pass. A swap stands if every
# path through the cell keeps the setup target, and hold at the cell keeps
# the target or does not fall. Downsizing is left out: every smaller size
# that the flow may use has another outline and other pin shapes, so it
# would need the cell's nets routed again.
set database [ord::get_db]
set twins {}
set swapped {}
set counts {}
foreach {from to} {SL L L R} {
    set order {}
    foreach inst $candidates {
        set master [$inst getMaster]
        if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} [$master getName] -> stem vt] || $vt ne $from} {
            continue
        }
        set other $stem$to
        if {![dict exists $twins $other]} {
            set twin [$database findMaster $other]
            dict set twins $other [expr {$twin ne "NULL" && [same_footprint $master $twin]}]
        }
        if {![dict get $twins $other]} {
            dict incr counts no_twin
            continue
        }

        # Leave out the cells that lack the slack at the start of the pass,
        # as slack only falls during it
        set name [plain_name [$inst getName]]
        lassign [cell_slacks $name] setup hold slew
        if {$setup < $setup_target} {
            dict incr counts kept_setup
            continue
        }
        set saving 0.0
        if {[dict exists $leakage [$master getName]] && [dict exists $leakage $other]} {
            set saving [expr {[dict get $leakage [$master getName]] - [dict get $leakage $other]}]
        }
        lappend order [list $name [$master getName] $other $saving $hold $slew]
    }
    progress "trying [llength $order] cells from $from to $to"
    set done 0
    foreach entry [lsort -real -decreasing -index 3 $order] {
        lassign $entry name old other saving hold slew
        replace_cell $name $other
        lassign [cell_slacks $name] new_setup new_hold new_slew
        if {$new_setup < $setup_target} {
            replace_cell $name $old
            dict incr counts kept_setup
            continue
        }
        if {$new_hold < min($hold_target, $hold)} {
            replace_cell $name $old
            dict incr counts kept_hold
            continue
        }
        if {$new_slew > max($slew_target, $slew)} {
            replace_cell $name $old
            dict incr counts kept_slew
            continue
        }
        if {![dict exists $swapped $name]} {
            dict set swapped $name $old
        }
        incr done
    }
    dict set counts ${from}_$to $done
    progress "$done of [llength $order] cells with slack swapped from $from to $to"
}

# Undo the swaps around paths that end below the targets
# Each swap was checked against the cells next to it, but the timer hands
# the worst slew at a pin on to every path through it, so a swap can slow a
# path many cells downstream. A setup path below its target, or below its
# start where it began below, undoes the swaps in the fan-in of its endpoint.
# Hold suffers only from the lighter load of a swapped cell, so a hold path
# undoes the swaps next to it, and in each later round those one net further
# out.
set undone {max 0 min 0}
set reach {}
for {set round 1} {$round <= 10} {incr round} {
    set undo {}
    foreach scene [get_scenes] {
        dict for {delay target} $targets {
            foreach path [find_timing_paths -path_delay $delay -scenes $scene -slack_max $target -group_path_count 100000 -endpoint_path_count 1] {
                set endpoint [get_property $path endpoint]
                set key [list [get_name $scene] $delay [get_full_name $endpoint]]
                set floor $target
                if {[dict exists $start_below $key]} {
                    set floor [dict get $start_below $key]
                }
                if {[get_property $path slack] >= $floor} {
                    continue
                }
                if {$delay eq "max"} {
                    set cells [get_fanin -to $endpoint -only_cells]
                } else {
                    dict incr reach $key
                    set pins {}
                    foreach point [get_property $path points] {
                        set pin [get_property $point pin]
                        if {![get_property $pin is_port]} {
                            lappend pins $pin
                        }
                    }
                    set cells [cells_near $pins [dict get $reach $key]]
                }
                foreach cell $cells {
                    set name [get_full_name $cell]
                    if {[dict exists $swapped $name]} {
                        dict set undo $name $delay
                    }
                }
            }
        }
    }
    if {[dict size $undo] == 0} {
        break
    }
    dict for {name delay} $undo {
        replace_cell $name [dict get $swapped $name]
        dict unset swapped $name
        dict incr undone $delay
    }
    progress "round $round: swaps undone around paths below the targets, [dict get $undone max] for setup, [dict get $undone min] for hold"
}

# Count the swaps by kind
set kinds {SL_L 0 SL_R 0 L_R 0}
dict for {name old} $swapped {
    regexp {_ASAP7_75t_(SL|L)$} $old -> from
    regexp {_ASAP7_75t_(L|R)$} [get_property [get_cells $name] ref_name] -> to
    dict incr kinds ${from}_$to
}

# Check the result
set after_slacks [scene_slacks]
set after_figures [design_figures]
set failures {}
dict for {scene slacks} $before_slacks {
    lassign $slacks setup hold
    lassign [dict get $after_slacks $scene] new_setup new_hold
    if {$new_setup < min($setup_target, $setup)} {
        lappend failures [format "%s setup %.2f ps, below %.2f" $scene $new_setup [expr {min($setup_target, $setup)}]]
    }
    if {$new_hold < min($hold_target, $hold)} {
        lappend failures [format "%s hold %.2f ps, below %.2f" $scene $new_hold [expr {min($hold_target, $hold)}]]
    }
}
set after_slew_violations [slew_violations]
if {$after_slew_violations > $before_slew_violations} {
    lappend failures "$after_slew_violations pins over the slew limit, $before_slew_violations at the start"
}
set moved 0
dict for {name place} [placement] {
    if {![dict exists $before_places $name] || [dict get $before_places $name] ne $place} {
        incr moved
    }
}
if {$moved > 0 || [dict size $before_places] != [llength [$block getInsts]]} {
    lappend failures "$moved instances moved or changed outline"
}
set cells [expr {[dict get $after_figures L] + [dict get $after_figures R] + [dict get $after_figures SL]}]
set slvt_share [expr {100.0 * [dict get $after_figures SL] / $cells}]
if {$slvt_share > 25.0 || [dict get $after_figures SL] > [dict get $before_figures SL]} {
    lappend failures [format "SLVT at %.1f%% of cells" $slvt_share]
}
if {[llength [dict get $after_figures missing]] > 0} {
    lappend failures "no TT leakage or Vt for [join [dict get $after_figures missing] {, }]"
}
foreach failure $failures {
    progress "FAIL $failure"
}

# Write the design, then extract it and time it again
# The wires are those of the start, so the new parasitics must give the same
# slack.
if {[llength $failures] == 0} {
    global_connect
    check_placement -verbose
    write_db $results/recover.odb
    write_def $results/recover.def
    write_verilog -remove_cells [concat $fill_cells $tap_cell] $results/recover.v
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $results/recover.spef
    foreach scene [get_scenes] {
        read_spef -corner [get_name $scene] $results/recover.spef
    }
    set extracted_slacks [scene_slacks]
    dict for {scene slacks} $after_slacks {
        foreach before $slacks after [dict get $extracted_slacks $scene] {
            if {abs($after - $before) > 0.5} {
                lappend failures [format "%s slack %.1f ps on the new parasitics, %.1f ps on the old" $scene $after $before]
            }
        }
    }
    report_checks -path_delay max -scenes {ss shift_ss} -group_path_count 10 -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1 > $reports/recover_setup.rpt
    report_checks -path_delay min -scenes {ff shift_ff} -group_path_count 10 -format full_clock_expanded -digits 1 > $reports/recover_hold.rpt
}

# Write the report
set file [open $reports/recover.rpt w]
puts $file "Power recovery of $start_db"
puts $file ""
puts $file [format "Targets: setup %.1f ps at every scene, hold %.1f ps, slew %.0f ps (limit %.0f)" $setup_target $hold_target $slew_target $slew_limit]
puts $file [format "Pins over the slew limit: %d before, %d after" $before_slew_violations $after_slew_violations]
puts $file ""
puts $file [format "%-28s %10s %10s %12s" "Worst slack (ps)" before after extracted]
foreach {mode prefix} {func "" shift shift_} {
    foreach {label corner index} {"setup SS" ss 0 "hold SS" ss 1 "hold FF" ff 1} {
        set scene $prefix$corner
        set extracted -
        if {[info exists extracted_slacks]} {
            set extracted [format %.1f [lindex [dict get $extracted_slacks $scene] $index]]
        }
        puts $file [format "%-28s %10.1f %10.1f %12s" "$mode $label" \
            [lindex [dict get $before_slacks $scene] $index] [lindex [dict get $after_slacks $scene] $index] $extracted]
    }
}
puts $file ""
set before_cells [expr {[dict get $before_figures L] + [dict get $before_figures R] + [dict get $before_figures SL]}]
puts $file [format "%-28s %18s %18s" "Vt mix (cells)" before after]
foreach {label vt} {LVT L RVT R SLVT SL} {
    puts $file [format "%-28s %9d (%5.1f%%) %9d (%5.1f%%)" $label \
        [dict get $before_figures $vt] [expr {100.0 * [dict get $before_figures $vt] / $before_cells}] \
        [dict get $after_figures $vt] [expr {100.0 * [dict get $after_figures $vt] / $cells}]]
}
puts $file [format "%-28s %18d %18d" total $before_cells $cells]
puts $file ""
puts $file [format "%-28s %10s %10s" "Leakage at TT (uW)" before after]
set totals {0.0 0.0}
foreach {label vt} {LVT L RVT R SLVT SL} {
    set values [list [expr {[dict get $before_figures leakage_$vt] * 1e-6}] [expr {[dict get $after_figures leakage_$vt] * 1e-6}]]
    puts $file [format "%-28s %10.2f %10.2f" $label {*}$values]
    set totals [lmap total $totals value $values {expr {$total + $value}}]
}
puts $file [format "%-28s %10.2f %10.2f" total {*}$totals]
puts $file [format "%-28s %10s %9.1f%%" reduction "" [expr {100.0 * (1.0 - [lindex $totals 1] / [lindex $totals 0])}]]
puts $file ""
puts $file "Swaps"
foreach {label key} {"SLVT to LVT" SL_L "SLVT to RVT" SL_R "LVT to RVT" L_R} {
    puts $file [format "  %-26s %10d" $label [dict get $kinds $key]]
}
foreach {label key} {"kept for setup" kept_setup "kept for hold" kept_hold "kept for slew" kept_slew "no slower twin" no_twin} {
    set count 0
    if {[dict exists $counts $key]} {
        set count [dict get $counts $key]
    }
    puts $file [format "  %-26s %10d" $label $count]
}
puts $file [format "  %-26s %10d" "undone for setup paths" [dict get $undone max]]
puts $file [format "  %-26s %10d" "undone for hold paths" [dict get $undone min]]
puts $file [format "  %-26s %10d" downsized 0]
puts $file "  Cells that keep their Vt: [join [lmap {kind count} $kept {format "%s %d" $kind $count}] {, }]"
puts $file ""
puts $file "Leakage from the TT libraries:"
foreach path $leakage_files {
    puts $file "  [file tail $path]"
}
puts $file ""
if {[llength $failures] == 0} {
    puts $file "Checks: all passed"
} else {
    foreach failure $failures {
        puts $file "Check failed: $failure"
    }
}
puts $file [format "Runtime: %.0f s on %d threads" [expr {([clock milliseconds] - $started) / 1000.0}] [ord::thread_count]]
close $file
progress "wrote $reports/recover.rpt"
if {[llength $failures] > 0} {
    error "recover: [llength $failures] checks failed"
}
