source [file join [file dirname [info script]] settings.tcl]

read_views
read_db $build_dir/7_vt.odb
set block [ord::get_db_block]

# plain fillers in every gap; they carry only the rails, so the routes stand;
# a gap takes fillers of its neighbours' threshold voltage, so each named
# filler comes in all three
set fillers {}
foreach cell $fill_cells {
    foreach vt {L R SL} {
        lappend fillers [regsub {_[A-Z]+$} $cell _$vt]
    }
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# utilisation and cells after routing
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set areas [dict create cells 0.0 taps 0.0 macros 0.0 fill 0.0]
set counts [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set kind macros
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP}} {
        set kind taps
    } elseif {[$master isFiller]} {
        set kind fill
    } else {
        set kind cells
    }
    dict set areas $kind [expr {[dict get $areas $kind] + $area}]
    dict incr counts $kind
}
set lines {}
foreach kind {cells taps macros fill} {
    lappend lines [format "%-6s %7d instances %10.1f um2" $kind [dict get $counts $kind] [dict get $areas $kind]]
}
lappend lines [format "core %.1f um2; cells, taps and macros fill %.2f %% of it" $core_area \
    [expr {100.0 * ([dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]) / $core_area}]]
set report [open $build_dir/fill.rpt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
