# Spare tie swapped
# Deliberate test fault: one spare input is moved from its cluster's tie-low net to the tie-high net in a copy of the database.

source flow/spares/settings.tcl
source flow/queries.tcl

read_db $::env(SPARE_FAULT_IN)
set block [ord::get_db_block]

# Find the spare cells, first cluster first
set names {}
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {[regexp "^${spare_prefix}(c\\d+)_" $name -> cluster]} {
        dict set names $name [list $inst $cluster]
    }
}
if {[dict size $names] == 0} {
    error "spare fault: no spare cell found"
}

# Take the first input on a tie-low net
set pin ""
foreach name [lsort -dictionary [dict keys $names]] {
    lassign [dict get $names $name] inst cluster
    set low ${spare_prefix}${cluster}_lo
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [plain_name [[$iterm getNet] getName]] eq $low} {
            set pin [[$iterm getMTerm] getName]
            break
        }
    }
    if {$pin ne ""} {
        break
    }
}
if {$pin eq ""} {
    error "spare fault: no spare input is on a tie-low net"
}
set high [$block findNet ${spare_prefix}${cluster}_hi]
if {$high eq "NULL"} {
    error "spare fault: cluster $cluster has no net ${spare_prefix}${cluster}_hi"
}

# Move it to the same cluster's tie-high net
# The spare stages set dont_touch on every spare cell, so it is cleared first.
$inst setDoNotTouch 0
$iterm disconnect
$iterm connect $high
puts "spare fault: moved $name/$pin from $low to [plain_name [$high getName]]"

write_db $::env(SPARE_FAULT_OUT)
puts "spare fault: wrote $::env(SPARE_FAULT_OUT)"
