# ============================================================================
# spares.tcl
# Spare cell clusters of release 1.3
# ============================================================================

# The clusters of the plan (flow/rxbb_spare/spare_plan.tcl, specification,
# section 7.6) are created where the plan puts them and fixed there. Every
# input of a spare, clock, reset and enable pins included, is tied low
# through tie cells of its own cluster, each driving at most the
# Liberty's fanout limit; outputs stay unconnected. Spares, their tie cells
# and the tie nets are marked dont_touch once connected in the database, so that no repair,
# sizing or buffer removal of a later stage changes them, and fixed, so
# that no legalization moves them. A spare flop's clock pin is tied, so
# neither the clock tree nor the scan stitching (which follow the clock
# nets) reaches it, and it is no scan flop.

proc spare_inputs {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            lappend inputs $iterm
        }
    }
    return $inputs
}

proc insert_spares {} {
    set block [ord::get_db_block]
    set db    [ord::get_db]
    set created 0
    set tied 0
    set spares {}
    foreach {cluster center serves cells} $::spare_clusters {
        set ties {}
        set inputs {}
        foreach cell $cells {
            lassign $cell name master_name x y orient
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                utl::error FLW 81 "spare kind $master_name is not in the libraries"
            }
            if {[$block findInst $name] ne "NULL"} {
                utl::error FLW 82 "spare $name exists already"
            }
            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient $orient
            $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
            $inst setPlacementStatus FIRM
            lappend spares $inst
            incr created
            if {$master_name eq $::spare_tie} {
                lappend ties $inst
            } else {
                lappend inputs {*}[spare_inputs $inst]
            }
        }
        set needed [expr {([llength $inputs] + $::spare_tie_fanout - 1) / $::spare_tie_fanout}]
        if {[llength $ties] < $needed} {
            utl::error FLW 83 "cluster $cluster has [llength $ties] tie cells for [llength $inputs] inputs"
        }
        set index 0
        foreach tie $ties {
            set net [odb::dbNet_create $block [$tie getName]_lo]
            [$tie findITerm L_LO] connect $net
            foreach iterm [lrange $inputs [expr {$index * $::spare_tie_fanout}] \
                               [expr {($index + 1) * $::spare_tie_fanout - 1}]] {
                $iterm connect $net
                incr tied
            }
            $net setDoNotTouch 1
            incr index
        }
    }
    # Supplies first: global_connect skips dont_touch instances (ODB-0383)
    global_connect
    foreach inst $spares {
        $inst setDoNotTouch 1
    }
    puts "spares  [expr {[llength $::spare_clusters] / 4}] clusters  $created cells  $tied inputs tied"
    return $created
}
