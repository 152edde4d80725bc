source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_settings_trunk.tcl]

read_corner_views
read_db $build_dir/6_cts.odb
set block [ord::get_db_block]

source $platform_dir/setRC.tcl
# the tree's wires at the wide rule's values on M6 and M7
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells
# cells that the repairs make for the west strip's units join its fence
source [file join [file dirname [info script]] region_join.tcl]
set_global_routing_layer_adjustment $signal_layers $routing_layer_adjustment
# the trunk and feed nets get the wide rule; clock nets above the leaves stay on M6 and M7
source [file join [file dirname [info script]] clock_route_rules.tcl]

set ::clock_tree_built 1
estimate_parasitics -placement
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

proc timing_summary {label} {
    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "%-24s %-4s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" $label $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
    return $lines
}

# global route; congestion stops the stage, and the report shows where
utl::teeStringBegin
global_route -congestion_iterations 50 -congestion_report_file $build_dir/congestion.rpt -verbose
set grt_messages [utl::teeStringEnd]
set grt_lines {}
set in_table 0
foreach line [split $grt_messages \n] {
    if {[string match *Final\ congestion\ report* $line]} {
        set in_table 1
    }
    if {$in_table} {
        lappend grt_lines $line
        if {[string match Total* [string trim $line]]} {
            break
        }
    }
}
if {![llength $grt_lines]} {
    error "no congestion report in the global router's output"
}
set overflow [lindex [lindex $grt_lines end] end]
if {![string is integer -strict $overflow] || $overflow != 0} {
    error "global route overflow $overflow"
}

estimate_parasitics -global_routing
set summary [timing_summary "after global route"]
puts [join $summary \n]

# repair on the global routes, then route those nets again
global_route -start_incremental
# Run 9's four nets over 320 ps read 1.18 to 1.75 times their global-route
# estimate once extracted: 114 loads on one BUFx10 (1.75), and INVx1 or
# SDFHx1 driving 82 to 96 um over macros (1.18 to 1.45). This repair holds
# the estimate 35% below the limit (208 ps) and splits every net of more
# than 32 loads, since the crowded 114-load net read the largest ratio.
set grt_slew_margin 35
set grt_max_fanout 32
set_max_fanout $grt_max_fanout [current_design]
repair_design -slew_margin $grt_slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use_cells
# hold buffers drive their loads' wires too
repair_design -slew_margin $grt_slew_margin -cap_margin $cap_margin
region_join $block
detailed_placement -max_displacement $fence_displacement
global_route -end_incremental
check_placement -verbose
estimate_parasitics -global_routing
lappend summary {*}[timing_summary "after repair"]
puts [join [lrange $summary end-1 end] \n]
write_db $build_dir/7_1_global.odb

# the layers are set_routing_layers' above
detailed_route -output_drc $build_dir/route_drc.rpt -verbose 1

# the router's own violations, from its report
set violations 0
if {[file exists $build_dir/route_drc.rpt]} {
    set drc [open $build_dir/route_drc.rpt]
    foreach line [split [read $drc] \n] {
        if {[string match {violation type:*} [string trim $line]]} {
            incr violations
        }
    }
    close $drc
}

# the kit has no antenna rules; the check runs all the same
utl::teeStringBegin
check_antennas -report_file $build_dir/antenna.rpt
set antenna_messages [utl::teeStringEnd]
set antenna_nets {}
regexp {Found (\d+) net violations} $antenna_messages -> antenna_nets
if {$antenna_nets eq ""} {
    regexp {violations:?\s*(\d+)} $antenna_messages -> antenna_nets
}

write_db $build_dir/7_route.odb

set report [open $build_dir/route.rpt w]
puts $report [join $grt_lines \n]
puts $report "global route overflow $overflow"
puts $report [join $summary \n]
puts $report "detailed route violations $violations"
puts $report "antenna check: [string trim $antenna_messages]"
close $report
puts "detailed route violations $violations"
