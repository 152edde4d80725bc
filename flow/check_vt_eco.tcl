# Layout check of the threshold-voltage ECO: 7_vt.odb must differ from
# 7_eco.odb only in masters, each of the same cell in another flavour (_R,
# _L, _SL). Every instance keeps its place, orientation, placement status,
# dont_touch and the net of every pin, and every net keeps its wire.
# usage: BEFORE_DB=7_eco.odb AFTER_DB=7_vt.odb REPORT=vt_eco_check.txt \
#        openroad -no_init -exit check_vt_eco.tcl
source [file join [file dirname [info script]] eco_hold.tcl]

set report_lines {}
proc say {line} {
    puts $line
    lappend ::report_lines $line
}

proc finish {faults swaps} {
    if {[llength $faults]} {
        foreach fault [lrange $faults 0 19] {
            say "  $fault"
        }
        say "VT ECO CHECK FAIL: [llength $faults] differences beyond a flavour"
    } else {
        say "VT ECO CHECK PASS: $swaps flavour swaps, nothing else changed"
    }
    set out [open $::env(REPORT) w]
    puts $out [join $::report_lines \n]
    close $out
    exit [expr {[llength $faults] ? 1 : 0}]
}

proc load_block {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set block [[$db getChip] getBlock]
    if {$block eq "NULL"} {
        error "$path holds no design"
    }
    return $block
}

proc cell_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] [list {*}[$inst getOrigin] \
            [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch] \
            [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}}]]]
    }
    return $states
}

foreach variable {BEFORE_DB AFTER_DB REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        error "usage: BEFORE_DB=7_eco.odb AFTER_DB=7_vt.odb REPORT=FILE openroad -no_init -exit check_vt_eco.tcl"
    }
}
say "before: $::env(BEFORE_DB)"
say "after:  $::env(AFTER_DB)"
set before [load_block $::env(BEFORE_DB)]
set after [load_block $::env(AFTER_DB)]

set faults {}
set swaps 0
set cells_before [cell_states $before]
set cells_after [cell_states $after]
dict for {name state} $cells_before {
    if {![dict exists $cells_after $name]} {
        lappend faults "instance $name removed"
        continue
    }
    lassign $state master place
    lassign [dict get $cells_after $name] new_master new_place
    if {$new_master ne $master} {
        set family [regsub {_ASAP7_75t_(L|R|SL)$} $master {}]
        if {$family eq $master || [regsub {_ASAP7_75t_(L|R|SL)$} $new_master {}] ne $family} {
            lappend faults "instance $name: $master became $new_master, not a flavour of it"
        } else {
            incr swaps
        }
    }
    if {$new_place ne $place} {
        lappend faults "instance $name: place, orientation, status, dont_touch or nets changed"
    }
}
dict for {name state} $cells_after {
    if {![dict exists $cells_before $name]} {
        lappend faults "instance $name added"
    }
}
foreach name [changed_wires [wire_checksums $before] [wire_checksums $after]] {
    lappend faults "net $name: wire changed"
}
finish $faults $swaps
