# sourced by flow/route.tcl after detailed routing: the router keeps its
# routes in memory, so a second detailed_route in this session routes only
# the changed nets, where one in a new session routes every net again
set dbu [$block getDbUnitsPerMicron]
define_process_corner -ext_model_index 0 X
# slew repair on the extracted wires shares the hold rounds' detailed routes
source [file join [file dirname [info script]] slew_repair.tcl]

# the kit has one set of extraction rules, so both corners read one SPEF
proc extract_and_read {spef} {
    extract_parasitics -ext_model_file $::platform_dir/rcx_patterns.rules
    write_spef $spef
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

proc setup_slack {pin} {
    return [get_property [get_pins $pin] slack_max]
}

set spef $build_dir/7_route.spef
extract_and_read $spef
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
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
set eco_rounds 2

set buffer_count 0
set round_lines {}
set skipped {}
set slew_errors {}
for {set round 1} {$round <= $eco_rounds} {incr round} {
    set slew_pins [llength [slew_violating_pins]]
    set failing [hold_endpoints $eco_hold_margin]
    if {![dict size $failing] && !$slew_pins} {
        break
    }
    # a later round costs a whole detailed route (37 min in run 7), so it
    # runs only for a real miss, not for an endpoint inside the margin
    if {$round > 1 && ![dict size [hold_endpoints 0.0]] && !$slew_pins} {
        break
    }

    # every cell placed before this round stays where it is; only the new
    # buffers move
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }

    global_route -start_incremental
    set slew_cells 0
    if {$slew_pins} {
        lassign [repair_routed_slew $spef] slew_changed slew_message
        set slew_cells [llength $slew_changed]
        if {$slew_message ne ""} {
            lappend slew_errors "round $round: $slew_message"
        }
        # resized drivers and new buffers move hold slack, so the endpoints
        # are taken again
        set failing [hold_endpoints $eco_hold_margin]
    }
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

        set iterm [sta::sta_to_db_pin $pin_object]
        set box [[$iterm getInst] getBBox]
        set x [expr {double([$box xMin]) / $dbu}]
        set y [expr {double([$box yMin]) / $dbu}]
        incr buffer_count
        insert_buffer -buffer_cell [lindex $eco_cells $choice] \
            -load_pins $pin_object -location [list $x $y] \
            -buffer_name hold_eco_$buffer_count -net_name hold_eco_net_$buffer_count
        incr inserted
    }

    region_join $block
    detailed_placement -max_displacement $fence_displacement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    global_route -end_incremental
    detailed_route -output_drc $build_dir/hold_eco_drc_$round.rpt -verbose 1

    set spef $build_dir/7_eco.spef
    extract_and_read $spef
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
    lappend round_lines "round $round: $slew_pins pins over the slew limit, $slew_cells cells added or resized; [dict size $failing] endpoints below $eco_hold_margin ps, $inserted buffers"
    lappend summary {*}[timing_summary "after round $round"]
    puts [join [lrange $summary end-1 end] \n]

    # a round takes as long as a whole detailed route, so each is kept
    write_db $build_dir/7_eco.odb
}

# the router's own violations of the last round
set last_drc $build_dir/hold_eco_drc_[expr {$round - 1}].rpt
if {$round == 1} {
    set violations "none, nothing routed"
} elseif {![file exists $last_drc]} {
    set violations "unknown, the router wrote no report"
} else {
    set violations 0
    set drc [open $last_drc]
    foreach line [split [read $drc] \n] {
        if {[string match {violation type:*} [string trim $line]]} {
            incr violations
        }
    }
    close $drc
}

set remaining [hold_endpoints 0.0]
report_slew_nets $build_dir/slew_eco.rpt
write_db $build_dir/7_eco.odb

set report [open $build_dir/hold_eco.rpt w]
puts $report [join $round_lines \n]
puts $report "hold buffers $buffer_count"
puts $report "slew repair stops: [llength $slew_errors]"
foreach line $slew_errors {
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
close $report
