# Spare input floating
# Deliberate test fault: one input of a spare cell is taken off its tie net in a copy of the database.

source flow/spares/settings.tcl
source flow/queries.tcl

read_db $::env(SPARE_FAULT_IN)
set block [ord::get_db_block]

# Find the first cluster's cell of the first kind
set kind [lindex $spare_kinds 0]
set names {}
foreach inst [$block getInsts] {
    set name [plain_name [$inst getName]]
    if {[regexp "^${spare_prefix}c\\d+_${kind}\$" $name]} {
        dict set names $name $inst
    }
}
if {[dict size $names] == 0} {
    error "spare fault: no spare cell of kind $kind found"
}
set name [lindex [lsort -dictionary [dict keys $names]] 0]
set inst [dict get $names $name]

# Disconnect its first input
# The spare stages set dont_touch on every spare cell, so it is cleared first.
$inst setDoNotTouch 0
set pin ""
foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set pin [[$iterm getMTerm] getName]
        set net [plain_name [[$iterm getNet] getName]]
        $iterm disconnect
        break
    }
}
if {$pin eq ""} {
    error "spare fault: $name has no connected input"
}
puts "spare fault: took $name/$pin off $net"

write_db $::env(SPARE_FAULT_OUT)
puts "spare fault: wrote $::env(SPARE_FAULT_OUT)"
