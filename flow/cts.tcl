source [file join [file dirname [info script]] settings.tcl]

read_corner_views
read_db $build_dir/5_place.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc dbu {value} {
    return [expr {round($value * $::dbu)}]
}

# before the tree the port budgets count from the ideal clock
read_sdc $::env(SDC_FILE)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use_cells

# the tree and its wire repair take LVT buffers only
set other_vt_buffers {BUF*_ASAP7_75t_R BUF*_ASAP7_75t_SL}
set_dont_use $other_vt_buffers

set root_net [[$block findBTerm clk] getNet]

# the macros leave the tree builder's sinks; each gets its own buffer on the
# register tree after it is built
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set iterm [$inst findITerm clk]
        if {[$iterm getNet] ne $root_net} {
            error "macro [$inst getName] is not clocked by the clk port's net"
        }
        $iterm disconnect
        lappend macros $inst
    }
}

proc sink_span {net} {
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set box [[$iterm getInst] getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
    }
    return [um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
}

# clock gates: LVT, one size; wide ones get a tree of their own
set gate_master [$db findMaster $clock_gate_cell]
set gates 0
set wide_nets {}
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    $inst swapMaster $gate_master
    set net [[$inst findITerm GCLK] getNet]
    if {[sink_span $net] > $wide_gated_span} {
        lappend wide_nets [$net getName]
    }
}

# the tree builder splits its argument itself, so names go unquoted
set clock_nets [join [concat [list [$root_net getName]] $wide_nets] " "]
clock_tree_synthesis \
    -buf_list $clock_buffers \
    -root_buf $clock_root_buffer \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -distance_between_buffers $clock_buffer_distance \
    -repair_clock_nets \
    -clk_nets $clock_nets
unset_dont_use $other_vt_buffers
set_dont_use $dont_use_cells

set_propagated_clock [all_clocks]
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_balance.tcl]
write_db $build_dir/6_1_tree.odb

proc timing_summary {label} {
    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "%-28s %-4s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" $label $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
    return $lines
}

# after the tree the port budgets count from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set summary [timing_summary "after the tree"]
puts [join $summary \n]

repair_design
repair_timing -setup -setup_margin $setup_margin -repair_tns 100

# the platform bars the hold buffers (HB*xp67) with every *xp* cell; hold
# repair takes them, since BUFx2 gives only a few ps a cell at the fast corner
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use_cells
detailed_placement
estimate_parasitics -placement
lappend summary {*}[timing_summary "after repair and placement"]

# legalising moves cells a little: a second, small repair
repair_timing -setup -setup_margin $setup_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $setup_margin \
    -max_buffer_percent $hold_buffer_percent
set_dont_use $dont_use_cells
detailed_placement
check_placement -verbose
estimate_parasitics -placement
lappend summary {*}[timing_summary "after the second repair"]
puts [join [lrange $summary end-1 end] \n]

write_db $build_dir/6_cts.odb

# cells by kind: the master's name up to its drive strength
set counts [dict create]
foreach inst [$block getInsts] {
    regexp {^([A-Za-z0-9]+?)(x[0-9p]+.*)?_ASAP7} [[$inst getMaster] getName] -> family
    if {[[$inst getMaster] isBlock]} {
        set family macro
    }
    dict incr counts $family
}
set report [open $build_dir/cts.rpt w]
puts $report "clock gates $gates, all $clock_gate_cell; gated nets with a tree below the gate: [llength $wide_nets]"
puts $report "clock balance chain buffers $chain_buffers"
puts $report "cells by family: [lsort -stride 2 -index 0 $counts]"

puts $report "clock balance, slow corner, placement parasitics:"
puts $report [join $balance_lines \n]
puts $report [join $macro_lines \n]
puts $report [join $summary \n]
close $report
