# data slew on the routed, extracted database; sourced by flow/route.tcl after
# detailed routing, ahead of the hold ECO

# repair_design holds every pin to the Liberty max_transition (320 ps on every
# asap7 input pin; the SDC sets no limit) less these percentages; the nets
# that the repair changes are timed on estimates until the next extraction,
# which read up to 2.3 times their slew on run 7's database
set slew_margin_percent 20
set cap_margin_percent 20

# pins over their slew limit, from the timer's own check: {pin limit slew}
proc slew_violating_pins {} {
    utl::redirectStringBegin
    report_check_types -max_slew -violators -max_count 1000000 -no_line_splits -digits 2
    set text [utl::redirectStringEnd]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin limit slew]} {
            lappend pins [list $pin $limit $slew]
        }
    }
    return $pins
}

proc unit_of {name} {
    set path [split $name /]
    return [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
}

# one row a net over the limit: the worst pin, its driver and what it drives;
# the wire length is the routed one, the macro figure is the part of an L from
# the driver to the farthest load that lies over a macro (M1 to M4 blocked)
proc slew_violating_nets {} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros [$inst getBBox]
        }
    }

    # the database net comes from the pin: the timer's names are escaped
    # (brackets of bus bits), and findNet reads them literally
    set worst [dict create]
    set db_nets [dict create]
    foreach violation [slew_violating_pins] {
        lassign $violation pin limit slew
        set sta_pin [get_pins -quiet $pin]
        if {$sta_pin ne ""} {
            set db_net [[sta::sta_to_db_pin $sta_pin] getNet]
        } else {
            set db_net [[sta::sta_to_db_port [get_ports $pin]] getNet]
        }
        set name [$db_net getName]
        dict set db_nets $name $db_net
        if {![dict exists $worst $name] || $slew > [lindex [dict get $worst $name] 1]} {
            dict set worst $name [list $pin $slew $limit]
        }
    }

    set rows {}
    dict for {name violation} $worst {
        lassign $violation pin slew limit
        set db_net [dict get $db_nets $name]
        set driver ""
        set loads {}
        foreach iterm [$db_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        set fanout [expr {[llength $loads] + [llength [$db_net getBTerms]]}]
        set length [expr {double([routed_length $db_net]) / $dbu}]
        if {$driver eq ""} {
            set driver_name port
            set driver_cell port
            set origin [lindex [[lindex [$db_net getBTerms] 0] getFirstPinLocation] 1 2]
        } else {
            set driver_name [$driver getName]
            set driver_cell [[[$driver getInst] getMaster] getName]
            set origin [$driver getAvgXY]
        }
        lassign [lrange $origin end-1 end] x0 y0
        set far 0
        set far_xy [list $x0 $y0]
        foreach iterm $loads {
            lassign [lrange [$iterm getAvgXY] end-1 end] x y
            set distance [expr {abs($x - $x0) + abs($y - $y0)}]
            if {$distance > $far} {
                set far $distance
                set far_xy [list $x $y]
            }
        }
        lassign $far_xy x1 y1
        set over 0
        foreach box $macros {
            set over [expr {$over + [overlap $x0 $x1 $y0 [$box xMin] [$box xMax] [$box yMin] [$box yMax]] \
                + [overlap $y0 $y1 $x1 [$box yMin] [$box yMax] [$box xMin] [$box xMax]]}]
        }
        set units [lsort -unique [lmap iterm $loads { unit_of [[$iterm getInst] getName] }]]
        lappend rows [dict create net $name pin $pin slew $slew limit $limit \
            unit [unit_of [expr {$driver eq "" ? $name : [[$driver getInst] getName]}]] load_units $units \
            driver $driver_name cell $driver_cell fanout $fanout length [format %.1f $length] \
            reach [format %.1f [expr {double($far) / $dbu}]] over_macro [format %.1f [expr {double($over) / $dbu}]] \
            driver_xy [format "%.1f %.1f" [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}]]]
    }
    return [lsort -real -decreasing -index 5 $rows]
}

# sum of the routed segments, vias aside, in database units
proc routed_length {db_net} {
    set wire [$db_net getWire]
    if {$wire eq "NULL"} {
        return 0
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set length 0
    set last {}
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode == $::odb::dbWireDecoder_POINT || $opcode == $::odb::dbWireDecoder_POINT_EXT} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                incr length [expr {abs([lindex $point 0] - [lindex $last 0]) + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        } elseif {$opcode in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION \
                $::odb::dbWireDecoder_SHORT $::odb::dbWireDecoder_VWIRE]} {
            set last {}
        }
    }
    rename $decoder {}
    return $length
}

# length of a straight segment from a to b at c that lies inside [low, high] x [c_low, c_high]
proc overlap {a b c low high c_low c_high} {
    if {$c < $c_low || $c > $c_high} {
        return 0
    }
    set start [expr {max(min($a, $b), $low)}]
    set end [expr {min(max($a, $b), $high)}]
    return [expr {max(0, $end - $start)}]
}

# a report only: a failure is written into it and printed, and the routing
# session goes on, since it holds the only incremental router
proc report_slew_nets {file} {
    set channel [open $file w]
    if {[catch {slew_violating_nets} rows]} {
        puts $channel "report failed: $rows"
        close $channel
        puts "slew report failed: $rows"
        return
    }
    puts $channel [format "%-34s %8s %-10s %-10s %-26s %6s %8s %8s %8s  %s" \
        net slew_ps unit loads_in driver_cell fanout wire_um reach_um macro_um worst_pin]
    foreach row $rows {
        puts $channel [format "%-34s %8.1f %-10s %-10s %-26s %6d %8s %8s %8s  %s" \
            [dict get $row net] [dict get $row slew] [dict get $row unit] [join [dict get $row load_units] ,] \
            [dict get $row cell] [dict get $row fanout] [dict get $row length] [dict get $row reach] \
            [dict get $row over_macro] [dict get $row pin]]
    }
    close $channel
}

# slew and capacitance repair on the extracted parasitics, inside the ECO's
# global_route -start_incremental; new and resized cells are left PLACED so
# that detailed_placement moves only them. Returns the changed instances, or
# an error message as its second element when repair_design stopped.
proc repair_routed_slew {spef} {
    set block [ord::get_db_block]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [$inst getMaster]
    }

    # repair_design estimates each net it changes from the parasitics source
    # last set. With the global routes as that source, run 9's routed
    # database stopped it with RSZ-0074 (a route that no longer reached every
    # pin of u_seq/_0445_). The changed nets are therefore estimated from
    # placement, and every other net keeps its extracted parasitics.
    estimate_parasitics -placement
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    # a hold buffer that drives a long wire may be sized up here, which
    # takes back some of its delay; the hold ECO that follows in the same
    # round sees the new slack and adds a buffer at the endpoint
    set message ""
    if {[catch {repair_design -slew_margin $::slew_margin_percent -cap_margin $::cap_margin_percent} message]} {
        puts "slew repair stopped: $message"
    }

    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [$inst getMaster]} {
            if {[$inst getPlacementStatus] eq "LOCKED"} {
                $inst setPlacementStatus PLACED
            }
            lappend changed $inst
        }
    }
    return [list $changed $message]
}
