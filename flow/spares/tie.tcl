# Spare input ties

source flow/settings.tcl
source flow/queries.tcl
source flow/spares/settings.tcl
read_db $results/spares_place.odb

set block [ord::get_db_block]

# Find the clusters by name
set clusters {}
foreach inst [$block getInsts] {
    if {[regexp "^${spare_prefix}(c\\d+)_(\\w+)\$" [$inst getName] -> cluster kind]} {
        dict set clusters $cluster $kind $inst
    }
}
if {[dict size $clusters] == 0} {
    error "spare tie: no spare cell in the database"
}

# Tie every input of each spare to its own cluster's tie cells
# The spare flops go to the tie-high, so that their clock rests high, and
# every other input goes low. Outputs stay unconnected.
set ties 0
dict for {cluster cells} $clusters {
    foreach {kind cell} $spare_kinds {
        if {![dict exists $cells $kind]} {
            error "spare tie: ${spare_prefix}${cluster}_$kind is missing"
        }
    }
    set low [odb::dbNet_create $block ${spare_prefix}${cluster}_lo]
    set high [odb::dbNet_create $block ${spare_prefix}${cluster}_hi]
    [[dict get $cells tie_lo] findITerm L] connect $low
    [[dict get $cells tie_hi] findITerm H] connect $high
    dict for {kind inst} $cells {
        if {$kind in {tie_lo tie_hi}} {
            continue
        }
        set net $low
        if {$kind in $spare_tie_high_kinds} {
            set net $high
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                if {[$iterm getNet] ne "NULL"} {
                    error "spare tie: [$inst getName]/[[$iterm getMTerm] getName] is connected already"
                }
                $iterm connect $net
                incr ties
            } elseif {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                error "spare tie: [$inst getName]/[[$iterm getMTerm] getName] drives a net"
            }
        }
    }
}
puts "spare tie: $ties inputs tied in [dict size $clusters] clusters"

# Keep repair and sweeps off the spare cells
dict for {cluster cells} $clusters {
    dict for {kind inst} $cells {
        $inst setDoNotTouch 1
    }
}

write_db $results/spares_tie.odb
write_def $results/spares_tie.def
