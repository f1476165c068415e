# Metal fix: nets and spare cells

source flow/settings.tcl
source flow/queries.tcl
source flow/eco/queries.tcl
source flow/spares/settings.tcl
source flow/eco2/settings.tcl
read_db $start_results/final.odb

set block [ord::get_db_block]

# Index the registers by their RTL names
set registers {}
foreach inst [$block getInsts] {
    if {[is_register $inst]} {
        dict set registers [register_name $inst] $inst
    }
}

proc register {name} {
    global registers
    if {![dict exists $registers $name]} {
        error "eco2 find: no register $name in the database of release 1.2"
    }
    return [dict get $registers $name]
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco2 find: [plain_name [$inst getName]]/$pin has no net"
    }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco2 find: net [$net getName] has no driving cell"
}

# Return the driving cell of a net, through buffers
proc logic_driver {net} {
    set inst [driver $net]
    while {[cell_function [[$inst getMaster] getName]] eq "BUF"} {
        set inst [driver [pin_net $inst A]]
    }
    return $inst
}

proc expect_function {inst functions what} {
    set function [cell_function [[$inst getMaster] getName]]
    if {[lsearch -exact $functions $function] < 0} {
        error "eco2 find: $what is driven by [plain_name [$inst getName]], a $function, where [join $functions { or }] was expected"
    }
}

# Return the net of an inverter driven by a net, the one nearest a point
proc inverted_net {net x y what} {
    set best ""
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [cell_function [[$inst getMaster] getName]] ne "INV"} {
            continue
        }
        lassign [box_centre [$inst getBBox]] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance [pin_net $inst Y]]
        }
    }
    if {$best eq ""} {
        error "eco2 find: no inverter is driven by [$net getName] ($what)"
    }
    return [lindex $best 1]
}

proc location {inst} {
    box_centre [$inst getBBox]
}

# Find the gated count registers and their D nets
set gated {}
foreach name $gated_registers {
    set inst [register $name]
    set net [pin_net $inst D]
    if {[string match TIE* [[[driver $net] getMaster] getName]]} {
        error "eco2 find: the D input of $name is tied"
    }
    dict set gated $name $net
    puts "eco2 find: $name counts from [$net getName]"
}
foreach name $tied_registers {
    set inst [register $name]
    expect_function [driver [pin_net $inst D]] {TIELO} "the D input of $name"
    puts "eco2 find: $name is held at 0 by a tie cell and needs no gate"
}

# Read the CTRL load and the reset terms off ENABLE's next-state gate
# The gate is rst & ~load & enable | rst & load & data[0]. Each net is checked
# by the cell that drives it, so that a changed netlist stops the fix.
set enable [register $enable_register]
set enable_next [driver [pin_net $enable D]]
expect_function $enable_next {AO33} "the D input of $enable_register"
set reset_ok [pin_net $enable_next A1]
if {[pin_net $enable_next B1] ne $reset_ok} {
    error "eco2 find: the two terms of ENABLE's next state have different reset nets"
}
set not_load [pin_net $enable_next A2]
set load [pin_net $enable_next B2]
set not_load_driver [driver $not_load]
expect_function $not_load_driver {INV} "the inverted CTRL load"
if {[pin_net $not_load_driver A] ne $load} {
    error "eco2 find: [$not_load getName] is not the inverse of [$load getName]"
}
set enable_held [driver [pin_net $enable_next A3]]
expect_function $enable_held {INV} "ENABLE's own term"
if {[pin_net $enable_held A] ne [pin_net $enable QN]} {
    error "eco2 find: ENABLE's next state does not hold ENABLE"
}

# Find write data bit 1, the same select as bit 0 on the bit 1 registers
# A gate of the netlist that already forms it is reused, else a spare OAI22
# forms it.
set data_0 [logic_driver [pin_net $enable_next B3]]
expect_function $data_0 {OAI22} "write data bit 0"
set held_0 [pin_net [register u_regs.w_data_q[0]] QN]
set port_0 [pin_net [register u_regs.w_data_in_q[0]] QN]
if {[pin_net $data_0 A2] ne $held_0 || [pin_net $data_0 B2] ne $port_0} {
    error "eco2 find: write data bit 0 is not selected from w_data_q and w_data_in_q"
}
set select_held [pin_net $data_0 A1]
set select_port [pin_net $data_0 B1]
set held_1 [pin_net [register u_regs.w_data_q[1]] QN]
set port_1 [pin_net [register u_regs.w_data_in_q[1]] QN]
set write_data_1 ""
foreach iterm [$held_1 getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [cell_function [[$inst getMaster] getName]] eq "OAI22"
        && [pin_net $inst A1] eq $select_held && [pin_net $inst A2] eq $held_1
        && [pin_net $inst B1] eq $select_port && [pin_net $inst B2] eq $port_1} {
        set write_data_1 [pin_net $inst Y]
    }
}

# Read the read data select off the next-state gates of read data bits 0 and 1
# Each is okay & data & transfer | held & ~transfer, with the same okay and
# transfer nets in both bits.
set read_next {}
foreach name $read_registers {
    set inst [driver [pin_net [register $name] D]]
    expect_function $inst {AO32} "the D input of $name"
    lappend read_next $inst
}
# A1 and A2 may come in either order, so the okay net is the one that both
# bits share.
lassign $read_next read_next_0 read_next_1
foreach pin {A3 B2} {
    if {[pin_net $read_next_0 $pin] ne [pin_net $read_next_1 $pin]} {
        error "eco2 find: read data bits 0 and 1 differ on pin $pin of their next-state gates"
    }
}
set read_data_pin ""
foreach pin {A1 A2} other {A2 A1} {
    set okay [pin_net $read_next_1 $other]
    if {$okay eq [pin_net $read_next_0 A1] || $okay eq [pin_net $read_next_0 A2]} {
        set read_data_pin $pin
    }
}
if {$read_data_pin eq ""} {
    error "eco2 find: read data bits 0 and 1 share no okay net"
}
set read_data_1 [pin_net $read_next_1 $read_data_pin]

# Find the address bits and the core reset in the polarities needed
# Address bit 2 comes true from an inverter of its register, bits 3 and 4
# inverted from their registers, and the core reset's release (high out of
# reset) from an inverter of the reset pipeline's last register.
lassign [location [register u_regs.rdata_q[1]]] read_x read_y
set address_2 [inverted_net [pin_net [register u_regs.ar_addr_in_q[2]] QN] $read_x $read_y "address bit 2"]
set not_address_3 [pin_net [register u_regs.ar_addr_in_q[3]] QN]
set not_address_4 [pin_net [register u_regs.ar_addr_in_q[4]] QN]
set core_released [inverted_net [pin_net [register $core_reset_register] QN] $read_x $read_y "the core reset"]

# Index the free spare cells by kit cell
# A spare is free while none of its outputs has a net.
set free {}
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {![regexp "^${spare_prefix}c(\\d+)_(\\w+)\$" $name -> cluster kind] || [string match tie_* $kind]} {
        continue
    }
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            set used 1
        }
    }
    if {!$used} {
        regsub {_ASAP7.*$} [[$inst getMaster] getName] {} cell
        dict lappend free $cell $inst
    }
}

# Take the free spare of a kit cell nearest a point
proc take_spare {cell x y role} {
    global free
    if {![dict exists $free $cell]} {
        error "eco2 find: no free spare $cell left for $role"
    }
    set best ""
    foreach inst [dict get $free $cell] {
        lassign [location $inst] spare_x spare_y
        set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    lassign $best distance inst
    set rest [lsearch -all -inline -not -exact [dict get $free $cell] $inst]
    if {[llength $rest] == 0} {
        dict unset free $cell
    } else {
        dict set free $cell $rest
    }
    puts [format "eco2 find: %-14s %s, %.1f um from the logic it joins" $role [plain_name [$inst getName]] [ord::dbu_to_microns $distance]]
    return [list $inst $distance]
}

# Plan each spare: role, spare, distance, and its pins as net names
# A pin given as "tie" stays on its own cluster's tie net. Output nets that
# are new get the role's name.
set plan {}
proc plan {role cell x y pins} {
    global plan
    lassign [take_spare $cell $x $y $role] inst distance
    dict set plan $role [list [$inst getName] [ord::dbu_to_microns $distance] $pins]
    return $inst
}

# Plan the FREEZE register and its next state
# FREEZE loads with ENABLE: rst & load & data[1] | (rst & ~load) & FREEZE.
lassign [location $enable] x y
set flop [plan freeze SDFHx1 $x $y [list D ${eco2_prefix}freeze_next QN ${eco2_prefix}freeze_n]]
lassign [location $flop] x y
plan freeze_true INVx1 $x $y [list A ${eco2_prefix}freeze_n Y ${eco2_prefix}freeze]
lassign [location $enable_next] x y
plan freeze_hold AND2x2 $x $y [list A [$reset_ok getName] B [$not_load getName] Y ${eco2_prefix}freeze_hold]
if {$write_data_1 eq ""} {
    set write_data_1_name ${eco2_prefix}write_data_1
    plan write_data_1 OAI22x1 $x $y [list A1 [$select_held getName] A2 [$held_1 getName] B1 [$select_port getName] B2 [$port_1 getName] Y $write_data_1_name]
} else {
    set write_data_1_name [$write_data_1 getName]
    puts "eco2 find: write data bit 1 is [$write_data_1 getName] already"
}
plan freeze_next AO32x1 $x $y [list A1 [$reset_ok getName] A2 [$load getName] A3 $write_data_1_name B1 ${eco2_prefix}freeze_hold B2 ${eco2_prefix}freeze Y ${eco2_prefix}freeze_next]

# Plan the read-back of bit 1
# CTRL is address index 1, so bit 1 reads FREEZE when bits 4:2 are 001 and
# the core is out of reset. The okay and transfer terms of the next-state
# gate of bit 1 are kept.
lassign [location $read_next_1] x y
plan read_select AO32x1 $x $y [list A1 [$address_2 getName] A2 [$core_released getName] A3 ${eco2_prefix}freeze B1 tie B2 tie Y ${eco2_prefix}read_select]
plan read_data AO32x1 $x $y [list A1 [$not_address_4 getName] A2 [$not_address_3 getName] A3 ${eco2_prefix}read_select B1 [$read_data_1 getName] B2 [$read_data_1 getName] Y ${eco2_prefix}read_data_1]
set rewire [list [list [$read_next_1 getName] $read_data_pin ${eco2_prefix}read_data_1]]

# Plan the count gates, one AND2 before each count register
set index 0
foreach name $gated_registers {
    set inst [register $name]
    lassign [location $inst] x y
    set role count_$index
    plan $role AND2x2 $x $y [list A [[dict get $gated $name] getName] B ${eco2_prefix}freeze_n Y ${eco2_prefix}$role]
    lappend rewire [list [$inst getName] D ${eco2_prefix}$role]
    incr index
}

# Write the plan for the next stages
set file [open $results/eco2_plan.tcl w]
puts $file "# Metal fix plan, written by flow/eco2/find.tcl"
puts $file [list set eco2_plan $plan]
puts $file [list set eco2_rewire $rewire]
puts $file [list set eco2_flops [list [$flop getName] [clock_root [pin_net $enable CLK]]]]
close $file

set file [open $reports/eco2_registers.txt w]
puts $file "[$flop getName] $freeze_register"
close $file

set file [open $reports/eco2_spares.rpt w]
puts $file [format "%-14s %-22s %-8s %s" role spare cell "distance (um)"]
dict for {role entry} $plan {
    lassign $entry name distance pins
    set inst [$block findInst $name]
    regsub {_ASAP7.*$} [[$inst getMaster] getName] {} cell
    puts $file [format "%-14s %-22s %-8s %.1f" $role [plain_name $name] $cell $distance]
}
close $file
puts "eco2 find: [dict size $plan] spare cells planned, [llength $rewire] pins of release 1.2 to move"
