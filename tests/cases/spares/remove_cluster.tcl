# Bad input for scripts/check_spares: the spare cluster whose loss leaves the
# largest register distance removed whole, its ties' nets with it, and its
# flop cut out of its scan chain. The check must fail the count and the
# distance items.
# usage: DATABASE=placed.odb OUTPUT=bad.odb openroad -no_init -exit remove_cluster.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

# clusters' cells and the registers, as the check names them
set cluster_cells [dict create]
set registers {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[regexp {^(spare_c[0-9]{3,})_[a-z0-9]+_[0-9]+$} $name -> cluster]} {
        dict lappend cluster_cells $cluster $inst
    } elseif {![string match spare_c* $name] && [string match SDFH* [[$inst getMaster] getName]]} {
        lappend registers $inst
    }
}
if {[dict size $cluster_cells] < 2 || [llength $registers] == 0} {
    error "$::env(DATABASE) holds fewer than two spare clusters or no register"
}
set clusters [lsort [dict keys $cluster_cells]]
set centres {}
foreach cluster $clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach inst [dict get $cluster_cells $cluster] {
        lassign [centre_of $inst] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set cells [llength [dict get $cluster_cells $cluster]]
    lappend centres [list [expr {$sum_x / $cells}] [expr {$sum_y / $cells}]]
}

# with cluster c gone, a register that had c nearest falls back to its
# second nearest; every other register keeps its distance
set nearest_worst [lrepeat [llength $clusters] 0.0]
set fallback_worst [lrepeat [llength $clusters] 0.0]
foreach inst $registers {
    lassign [centre_of $inst] x y
    set first 1e9
    set second 1e9
    set first_index -1
    set index 0
    foreach centre $centres {
        set distance [expr {abs([lindex $centre 0] - $x) + abs([lindex $centre 1] - $y)}]
        if {$distance < $first} {
            set second $first
            set first $distance
            set first_index $index
        } elseif {$distance < $second} {
            set second $distance
        }
        incr index
    }
    lset nearest_worst $first_index [expr {max([lindex $nearest_worst $first_index], $first)}]
    lset fallback_worst $first_index [expr {max([lindex $fallback_worst $first_index], $second)}]
}
set chosen -1
set chosen_worst -1.0
for {set index 0} {$index < [llength $clusters]} {incr index} {
    set worst [lindex $fallback_worst $index]
    for {set other 0} {$other < [llength $clusters]} {incr other} {
        if {$other != $index} {
            set worst [expr {max($worst, [lindex $nearest_worst $other])}]
        }
    }
    if {$worst > $chosen_worst} {
        set chosen $index
        set chosen_worst $worst
    }
}
set cluster [lindex $clusters $chosen]

# the flop's loads move to its scan input's net, so the chain stays whole
set removed_insts 0
set removed_nets 0
foreach inst [$block getInsts] {
    if {![string match ${cluster}_* [$inst getName]]} continue
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set scan_in [[$inst findITerm SI] getNet]
        set scan_out [[$inst findITerm QN] getNet]
        if {$scan_in ne "NULL" && $scan_out ne "NULL"} {
            foreach iterm [$scan_out getITerms] {
                if {[$iterm getInst] eq $inst} continue
                $iterm disconnect
                $iterm connect $scan_in
            }
            foreach bterm [$scan_out getBTerms] {
                $bterm disconnect
                $bterm connect $scan_in
            }
        }
    }
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            lappend nets $net
        }
    }
    odb::dbInst_destroy $inst
    incr removed_insts
    foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
            incr removed_nets
        }
    }
}
puts [format "removed %s: %d cells and ties, %d nets; worst register distance %.2f um without it" \
    $cluster $removed_insts $removed_nets $chosen_worst]
write_db $::env(OUTPUT)
