# One sign-off mode at one corner, for flow/vt_eco.tcl: the mode's SDC on
# the database and its SPEF, in a session of its own as the sign-off times
# it. Writes VT_MODE_OUT: the worst setup and hold slack, and each endpoint
# whose hold slack is below VT_MODE_HOLD_LIMIT with the pins of its worst path.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_settings_trunk.tcl]

set corner $::env(VT_MODE_CORNER)
set corner_libs [dict create slow $slow_libs typical $typical_libs fast $fast_libs]
if {![dict exists $corner_libs $corner]} {
    error "VT_MODE_CORNER is $corner, not slow, typical or fast"
}
read_views [dict get $corner_libs $corner]
read_db $::env(VT_MODE_DB)
read_spef $::env(VT_MODE_SPEF)

set ::clock_tree_built 1
read_sdc $::env(VT_MODE_SDC)
set_propagated_clock [all_clocks]

set hold_limit $::env(VT_MODE_HOLD_LIMIT)
set out [open $::env(VT_MODE_OUT) w]
puts $out [format "setup_wns\t%.2f" [worst_slack -max]]
puts $out [format "hold_wns\t%.2f" [worst_slack -min]]
puts $out [format "setup_tns\t%.2f" [total_negative_slack -max]]
puts $out [format "hold_tns\t%.2f" [total_negative_slack -min]]

# the data path runs from the launching clock pin to the endpoint
foreach path_end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
        -slack_max $hold_limit] {
    set pins {}
    foreach point [get_property $path_end points] {
        lappend pins [get_full_name [get_property $point pin]]
    }
    puts $out [format "hold_fail\t%s\t%.2f\t%s" [get_full_name [get_property $path_end endpoint]] \
        [get_property $path_end slack] [join $pins " "]]
}
close $out
