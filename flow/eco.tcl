# The routed-database ECO, a session of its own on 7_route.odb: setup, slew
# and hold repair on the extracted parasitics, and the new and changed cells
# legalised among locked ones. ECO_ROUTE=whole (the default) routes the whole
# block again in the first round and the changed nets in the second, as
# release 1.1 did. ECO_ROUTE=incremental routes only the changed nets in
# every round with the clock nets held, and fails if the router moved a
# clock net; the stage reports every net that the router moved besides the
# edited ones (doc/eco.rst, The ECO route).
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_settings_trunk.tcl]
source [file join [file dirname [info script]] eco_hold.tcl]

set eco_route [expr {[info exists ::env(ECO_ROUTE)] ? $::env(ECO_ROUTE) : "whole"}]
if {$eco_route ni {incremental whole}} {
    error "ECO_ROUTE is $eco_route, not incremental or whole"
}

set stage_start [clock seconds]
set flow_dir [file dirname [file normalize [info script]]]
read_corner_views
read_db $build_dir/7_route.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source $platform_dir/setRC.tcl
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
source [file join [file dirname [info script]] region_join.tcl]
set_global_routing_layer_adjustment $signal_layers $routing_layer_adjustment
source [file join [file dirname [info script]] clock_route_rules.tcl]
# the routing session's repair held every net to 32 loads (flow/route.tcl)
set_max_fanout 32 [current_design]

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
source [file join [file dirname [info script]] slew_repair.tcl]

# The database is extracted in a session of its own (flow/eco_extract.tcl):
# extract_parasitics re-encodes the wires in memory, drops the router's M2
# min-area patches and leaves stacked VIA12 VIA23 pairs, which run 10's
# final database carried into sign-off. The kit has one set of extraction
# rules, so both corners read one SPEF.
proc extract_and_read {odb spef} {
    set log $::build_dir/eco_extract.log
    if {[catch {exec env EXTRACT_DB=$odb EXTRACT_SPEF=$spef openroad -no_init -exit \
            -threads [ord::thread_count] [file join $::flow_dir eco_extract.tcl] >& $log} message]} {
        error "extraction of $odb failed, see $log: $message"
    }
    if {![file exists $spef] || [file mtime $spef] < [file mtime $odb]} {
        error "extraction of $odb wrote no new $spef, see $log"
    }
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
}

proc timing_summary {label} {
    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "%-22s %-4s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" $label $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
    return $lines
}

# worst hold slack of every endpoint below the margin, over both corners
proc hold_endpoints {margin} {
    set worst [dict create]
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 \
                -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_full_name [get_property $path_end endpoint]]
            set slack [get_property $path_end slack]
            if {![dict exists $worst $pin] || $slack < [dict get $worst $pin]} {
                dict set worst $pin $slack
            }
        }
    }
    return $worst
}

# the router's violations in its report
proc drc_count {report} {
    if {![file exists $report]} {
        return "unknown, the router wrote no report"
    }
    set count 0
    set drc [open $report]
    foreach line [split [read $drc] \n] {
        if {[string match {violation type:*} [string trim $line]]} {
            incr count
        }
    }
    close $drc
    return $count
}

proc setup_slack {pin} {
    return [get_property [get_pins $pin] slack_max]
}

# each instance's master and origin, to find what a round changed
proc instance_states {block} {
    set states [dict create]
    foreach inst [$block getInsts] {
        dict set states [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getOrigin]]
    }
    return $states
}

# signal nets of every instance that is new, resized or moved since states
proc changed_nets {block states} {
    set nets [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $states $name] && [dict get $states $name] eq
                [list [[$inst getMaster] getName] {*}[$inst getOrigin]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                dict set nets [$net getName] $net
            }
        }
    }
    return [dict values $nets]
}

set spef $build_dir/7_route.spef
extract_and_read $build_dir/7_route.odb $spef
set summary [timing_summary "routed, extracted"]
puts [join $summary \n]
report_slew_nets $build_dir/slew_routed.rpt

# hold buffers in front of each failing endpoint, the smallest that covers
# the miss at the fast corner and leaves the setup margin at the slow one;
# delays are the RVT cells' at a light load, in ps
set eco_cells {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
set eco_fast_delay {12 19 27 35}
set eco_slow_delay {24 38 53 70}
set eco_hold_margin 5.0
set eco_setup_margin 10.0
# run 13 left two hold endpoints at FF after two rounds (-6.8 ps on a
# macro address pin), each round buffering what the last one uncovered
set eco_rounds 3
# a hold buffer for a macro pin stands this far outside the macro's pin
# edge, in the channel by its pins (um)
set macro_pin_offset 1.0

set buffer_count 0
set round_lines {}
set clock_moves {}
set open_nets {}
set hold_names unset
set skipped {}
set slew_errors {}
set setup_errors {}
set placement_retries {}
# the incremental router of this session: its first call routes every net
# globally. It must exist before any edit, since the global router's
# database callbacks follow every resized cell: without it, run 10's fifth
# session crashed in repair_timing (signal 11 in GlobalRouter::addDirtyNet
# under swapMaster).
global_route -start_incremental
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set slew_pins [llength [slew_violating_pins]]
    set failing [hold_endpoints $eco_hold_margin]
    set setup_wns [worst_slack -corner slow -max]
    if {![dict size $failing] && !$slew_pins && $setup_wns >= 0} {
        break
    }
    # a later round costs a detailed route, so it runs only for a real
    # miss, not for an endpoint inside the margin
    if {$round > 1 && ![dict size [hold_endpoints 0.0]] && !$slew_pins && $setup_wns >= 0} {
        break
    }
    if {$round > 1} {
        global_route -start_incremental
    }

    # The held nets' wires are set aside for the round's edits and global
    # route: on run 12's routed database the second round lost two clock
    # nets' wires before its detailed route, in a way that a new session
    # with the same edits did not repeat.
    set hold_candidates {}
    set stash {}
    if {$eco_route eq "incremental"} {
        if {$hold_names eq "unset"} {
            set hold_candidates [clock_tree_nets $block]
        } else {
            set hold_candidates [lmap name $hold_names {$block findNet $name}]
        }
        set stash [set_wires_aside $hold_candidates]
    }

    # every cell placed before this round stays where it is; only new and
    # resized cells move
    set before [instance_states $block]
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    # setup on the extracted wires; the nets that the repair changes are
    # estimated from placement. Buffer removal, pin swaps and cloning are
    # left out: each changes a net without a new or resized cell to show it.
    set setup_cells 0
    if {$setup_wns < 0} {
        estimate_parasitics -placement
        foreach corner {slow fast} {
            read_spef -corner $corner $spef
        }
        if {[catch {repair_timing -setup -setup_margin $setup_margin -repair_tns 100 \
                -skip_pin_swap -skip_gate_cloning -skip_buffer_removal} message]} {
            lappend setup_errors "round $round: $message"
        }
        foreach inst [$block getInsts] {
            set name [$inst getName]
            if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
                if {[$inst getPlacementStatus] eq "LOCKED"} {
                    $inst setPlacementStatus PLACED
                }
                incr setup_cells
            }
        }
    }

    set slew_cells 0
    if {$slew_pins} {
        lassign [repair_routed_slew $spef] slew_changed slew_message
        set slew_cells [llength $slew_changed]
        if {$slew_message ne ""} {
            lappend slew_errors "round $round: $slew_message"
        }
    }
    # new and resized cells move hold slack, so the endpoints are taken again
    set failing [hold_endpoints $eco_hold_margin]

    set inserted 0
    dict for {pin slack} $failing {
        set pin_object [get_pins -quiet $pin]
        if {$pin_object eq ""} {
            lappend skipped "$pin: a port, no buffer"
            continue
        }
        set need [expr {$eco_hold_margin - $slack}]
        set room [expr {[setup_slack $pin] - $eco_setup_margin}]
        set choice -1
        for {set i 0} {$i < [llength $eco_cells]} {incr i} {
            if {[lindex $eco_slow_delay $i] > $room} {
                break
            }
            set choice $i
            if {[lindex $eco_fast_delay $i] >= $need} {
                break
            }
        }
        if {$choice < 0} {
            lappend skipped [format "%s: hold %.1f ps, setup room %.1f ps" $pin $slack $room]
            continue
        }

        # the buffer stands by its load pin; run 10's routing session put it
        # at the load's origin, which for a macro is inside it, and
        # legalisation found no site within reach (DPL-0036)
        set iterm [sta::sta_to_db_pin $pin_object]
        set load [$iterm getInst]
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set x [[$load getBBox] xMin]
            set y [[$load getBBox] yMin]
        }
        # a macro's pins lie on its west edge, or on its east edge when it
        # is mirrored (MY); the buffer stands outside the edge nearer the pin
        if {[[$load getMaster] isBlock]} {
            set box [$load getBBox]
            if {2 * $x > [$box xMin] + [$box xMax]} {
                set x [expr {[$box xMax] + round($macro_pin_offset * $dbu)}]
            } else {
                set x [expr {[$box xMin] - round($macro_pin_offset * $dbu)}]
            }
        }
        incr buffer_count
        insert_buffer -buffer_cell [lindex $eco_cells $choice] \
            -load_pins $pin_object -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name hold_eco_$buffer_count -net_name hold_eco_net_$buffer_count
        incr inserted
    }

    region_join $block
    # a cell that finds no site among the locked ones within reach: the
    # legalisation runs again with every cell free to make room, and the
    # wires of whatever it moved are routed again below
    if {[catch {detailed_placement -max_displacement $fence_displacement} message]} {
        lappend placement_retries "round $round: $message"
        foreach inst $locked {
            $inst setPlacementStatus PLACED
        }
        detailed_placement -max_displacement $fence_displacement
    }
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Run 10's first try removed only the changed nets' wires and stood at
    # 1.1 million violations: that session had extracted its database in
    # memory first, which re-encodes every wire (see extract_and_read).
    set edited [changed_nets $block $before]
    set rerouted $edited
    if {$round == 1 && $eco_route eq "whole"} {
        set rerouted {}
        foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
                lappend rerouted $net
            }
        }
    }
    foreach net $rerouted {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    release_wires $stash $rerouted
    if {$round == 1 && $eco_route eq "whole"} {
        global_route -congestion_iterations 50
    }

    # the router routes every net without a wire; the global router may
    # have removed more than the changed nets' wires
    set unrouted {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend unrouted [$net getName]
        }
    }
    set clock_nets [clock_tree_nets $block]
    set clock_names [lmap net $clock_nets {$net getName}]
    set edited_names [lmap net $edited {$net getName}]
    set edited_clock [llength [lmap name $edited_names {expr {$name in $clock_names ? $name : [continue]}}]]
    # The router keeps its own copy of the design between rounds, read at
    # the first route, so the nets held then are the only ones it can hold.
    set sums_before [wire_checksums $block]
    set held [hold_nets $hold_candidates]
    if {$hold_names eq "unset"} {
        set hold_names [lmap entry $held {[lindex $entry 0] getName}]
    }
    puts "round $round: [llength $edited] nets edited, [llength $unrouted] to route, [llength $held] held"
    # On run 13's routed database the incremental route stopped 30 minutes
    # in on a scan flop's SE pin without an access point (DRT-1231), and a
    # second try after that net's wire was removed stopped on held clock
    # nets' guides (DRT-0218); the stage then fails here.
    detailed_route -output_drc $build_dir/eco_drc_$round.rpt -verbose 1
    release_nets $held

    # every net whose shapes the route changed, besides those it had to route
    set moved {}
    foreach name [changed_wires $sums_before [wire_checksums $block]] {
        if {$name ni $unrouted} {
            lappend moved $name
        }
    }
    set moved_clock [lmap name $moved {expr {$name in $clock_names ? $name : [continue]}}]
    # A net left without a wire is open: a held net edited in a later round
    # stays special in the router's copy and is not routed.
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
                && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend open_nets "round $round: [$net getName]"
        }
    }
    set moved_file [open $build_dir/eco_moved_$round.txt w]
    foreach name $moved {
        puts $moved_file [expr {$name in $clock_names ? "clock $name" : "signal $name"}]
    }
    close $moved_file
    lappend clock_moves {*}$moved_clock
    set round_violations [drc_count $build_dir/eco_drc_$round.rpt]

    # a round takes a detailed route, so each is kept; the extraction reads
    # this file
    write_db $build_dir/7_eco.odb

    set spef $build_dir/7_eco.spef
    extract_and_read $build_dir/7_eco.odb $spef
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    lappend round_lines "round $round: setup WNS $setup_wns ps, $setup_cells cells added or resized;\
        $slew_pins pins over the slew limit, $slew_cells cells added or resized;\
        [dict size $failing] endpoints below $eco_hold_margin ps, $inserted buffers; $eco_route route:\
        [llength $edited] nets edited ($edited_clock clock), [llength $rerouted] wires removed,\
        [llength $unrouted] nets routed, [llength $moved] more nets moved by the router\
        ([llength $moved_clock] clock, eco_moved_$round.txt), [llength $held] clock nets held;\
        $round_violations router violations"
    lappend summary {*}[timing_summary "after round $round"]
    puts [join [lrange $summary end-1 end] \n]
}

# the router's own violations of the last round
if {$round == 1} {
    set violations "none, nothing routed"
} else {
    set violations [drc_count $build_dir/eco_drc_[expr {$round - 1}].rpt]
}

set remaining [hold_endpoints 0.0]
report_slew_nets $build_dir/slew_eco.rpt
write_db $build_dir/7_eco.odb

set report [open $build_dir/eco.rpt w]
puts $report [join $round_lines \n]
puts $report "hold buffers $buffer_count"
puts $report "setup repair stops: [llength $setup_errors]"
foreach line $setup_errors {
    puts $report "  $line"
}
puts $report "slew repair stops: [llength $slew_errors]"
foreach line $slew_errors {
    puts $report "  $line"
}
puts $report "legalisations run again with every cell free: [llength $placement_retries]"
foreach line $placement_retries {
    puts $report "  $line"
}
puts $report "pins over the slew limit after the last round: [llength [slew_violating_pins]]"
puts $report "endpoints left without a buffer: [llength $skipped]"
foreach line $skipped {
    puts $report "  $line"
}
puts $report [join $summary \n]
puts $report "hold endpoints still failing: [dict size $remaining]"
dict for {pin slack} $remaining {
    puts $report [format "  %s %.1f" $pin $slack]
}
puts $report "detailed route violations $violations"
puts $report "nets left without a wire: [llength $open_nets]"
foreach line $open_nets {
    puts $report "  $line"
}
puts $report "clock nets moved by the router: [llength $clock_moves]"
foreach name $clock_moves {
    puts $report "  $name"
}
puts $report "eco stage [expr {[clock seconds] - $stage_start}] s"
close $report

# a miss that the rounds left is the stage's failure; the database stays
if {$violations ne "none, nothing routed" && $violations != 0} {
    error "ECO: $violations detailed route violations, eco_drc_[expr {$round - 1}].rpt"
}
if {[llength $open_nets]} {
    error "ECO: [llength $open_nets] nets left without a wire, see eco.rpt"
}
# insertion is within a few ps of its bound, and no sign-off check judges it
if {$eco_route eq "incremental" && [llength $clock_moves]} {
    error "ECO: the router moved [llength $clock_moves] clock nets, see eco.rpt"
}
