# Metal fix: rewire the spare cells

source flow/settings.tcl
source flow/queries.tcl
source flow/spares/settings.tcl
source flow/eco2/settings.tcl
read_db $start_results/final.odb
source $results/eco2_plan.tcl

set block [ord::get_db_block]

proc find_net {name} {
    global eco2_prefix
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
        if {![string match $eco2_prefix* $name]} {
            error "eco2 connect: net $name of release 1.2 is missing"
        }
        set net [odb::dbNet_create [ord::get_db_block] $name]
        puts "eco2 connect: new net $name"
    }
    return $net
}

# Move a pin to a net, with dont_touch cleared on the net that it leaves
proc move_pin {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set held [$old isDoNotTouch]
        $old setDoNotTouch 0
        $iterm disconnect
        $old setDoNotTouch $held
    }
    $iterm connect $net
}

# Connect each planned spare
# Its inputs leave the tie nets for the planned nets, except those planned
# to stay tied, which must be on their own cluster's tie net already. The
# inputs that a later stage connects (a flop's clock and scan pins) stay tied
# until then.
dict for {role entry} $eco2_plan {
    lassign $entry name distance pins
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco2 connect: spare $name is missing"
    }
    regexp "^${spare_prefix}(c\\d+)_" $name -> cluster
    $inst setDoNotTouch 0
    foreach {pin net_name} $pins {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL"} {
            error "eco2 connect: $name has no pin $pin"
        }
        if {$net_name eq "tie"} {
            set net [$iterm getNet]
            if {$net eq "NULL" || ![string match "${spare_prefix}${cluster}_*" [$net getName]]} {
                error "eco2 connect: $name/$pin should stay on a tie net of $cluster"
            }
            continue
        }
        move_pin $iterm [find_net $net_name]
    }
    puts "eco2 connect: $role on $name"
}

# Move the pins of release 1.2 that now take the new nets
foreach entry $eco2_rewire {
    lassign $entry name pin net_name
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "eco2 connect: cell [plain_name $name] is missing"
    }
    set iterm [$inst findITerm $pin]
    set old [$iterm getNet]
    move_pin $iterm [find_net $net_name]
    puts "eco2 connect: [plain_name $name]/$pin from [$old getName] to $net_name"
}

# Check that every new net has one driver and a load
foreach net [$block getNets] {
    if {![string match $eco2_prefix* [$net getName]]} {
        continue
    }
    set drivers 0
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            incr drivers
        } else {
            incr loads
        }
    }
    if {$drivers != 1 || $loads == 0} {
        error "eco2 connect: [$net getName] has $drivers drivers and $loads loads"
    }
}

write_db $results/eco2_connect.odb
