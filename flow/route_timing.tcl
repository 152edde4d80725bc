source [file join [file dirname [info script]] settings.tcl]

read_corner_views
read_db $build_dir/final.odb
set block [ord::get_db_block]

# the platform's extraction rules; the kit has one set, so both corners read
# the same parasitics, each by its own read
source $platform_dir/setRC.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
foreach corner {slow fast} {
    read_spef -corner $corner $build_dir/final.spef
}

set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

set lines {}
lappend lines "extracted parasitics (rcx_patterns.rules), propagated clock, ps"
foreach corner {slow fast} {
    lappend lines [format "%-4s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" $corner \
        [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
        [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
}
foreach corner {slow fast} {
    foreach side {max min} {
        set count 0
        foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 1000000 \
            -endpoint_path_count 1 -slack_max 0] {
            incr count
        }
        lappend lines "$corner [expr {$side eq "max" ? "setup" : "hold"}] violating endpoints $count"
    }
}
set report $build_dir/route_timing.rpt
set out [open $report w]
puts $out [join $lines \n]
puts $out ""
close $out
puts [join $lines \n]

utl::redirectFileAppendBegin $report
foreach corner {slow fast} {
    puts "==== $corner corner, five worst setup paths"
    report_checks -path_delay max -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1
    puts "==== $corner corner, five worst hold paths"
    report_checks -path_delay min -corner $corner -group_path_count 5 -fields {slew cap fanout} -digits 1
}
utl::redirectFileEnd
