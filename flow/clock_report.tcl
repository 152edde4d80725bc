# clock arrivals at one corner (CLOCK_CORNER slow or fast) of CLOCK_DB, with
# CLOCK_SPEF's parasitics if given, else the placement estimate; writes CLOCK_REPORT
source [file join [file dirname [info script]] settings.tcl]

set corner $::env(CLOCK_CORNER)
if {$corner eq "slow"} {
    read_views $slow_libs
} elseif {$corner eq "fast"} {
    read_views $fast_libs
} else {
    error "CLOCK_CORNER is $corner, not slow or fast"
}
read_db $::env(CLOCK_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    read_spef $::env(CLOCK_SPEF)
    set parasitics "extracted parasitics"
} else {
    estimate_parasitics -placement
    set parasitics "placement parasitics"
}
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# late rising arrival at every clock sink, by kind
set kinds {flop gate macro}
foreach kind $kinds {
    set arrivals($kind) {}
}
set latest {0 {}}
set earliest {1e9 {}}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set master_name [$master getName]
    if {[string match SDFH* $master_name]} {
        set kind flop
        set pin [$inst getName]/CLK
    } elseif {[string match ICG* $master_name]} {
        set kind gate
        set pin [$inst getName]/CLK
    } elseif {[$master isBlock]} {
        set kind macro
        set pin [$inst getName]/clk
    } else {
        continue
    }
    set time [get_property [get_pins $pin] arrival_max_rise]
    if {$time eq "" || $time > 1e6} {
        error "clock pin $pin has no arrival"
    }
    lappend arrivals($kind) $time
    if {$time > [lindex $latest 0]} {
        set latest [list $time $pin]
    }
    if {$time < [lindex $earliest 0]} {
        set earliest [list $time $pin]
    }
}

proc mean {values} {
    return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

set flop_mean [mean $arrivals(flop)]
set lines {}
lappend lines "corner $corner, $parasitics, late rising arrivals in ps"
lappend lines [format "%-6s %6s %8s %8s %8s %14s" sinks count mean min max "mean - flops"]
foreach kind $kinds {
    set values $arrivals($kind)
    if {![llength $values]} {
        error "no $kind clock pins"
    }
    set kind_mean [mean $values]
    lappend lines [format "%-6s %6d %8.1f %8.1f %8.1f %14.1f" $kind [llength $values] $kind_mean \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {$kind_mean - $flop_mean}]]
}
set flop_min [tcl::mathfunc::min {*}$arrivals(flop)]
set flop_max [tcl::mathfunc::max {*}$arrivals(flop)]
set within 0
foreach time $arrivals(flop) {
    if {abs($time - $flop_mean) <= 15.0} {
        incr within
    }
}
lappend lines [format "insertion delay (latest sink) %.1f ps at %s" {*}$latest]
lappend lines [format "earliest sink %.1f ps at %s" {*}$earliest]
lappend lines [format "skew over flops, gate and macro clock pins %.1f ps" [expr {[lindex $latest 0] - [lindex $earliest 0]}]]
lappend lines [format "flop spread %.1f ps, %.1f to %.1f about the mean; %.1f %% of flops within 15 ps of it" \
    [expr {$flop_max - $flop_min}] [expr {$flop_min - $flop_mean}] [expr {$flop_max - $flop_mean}] \
    [expr {100.0 * $within / [llength $arrivals(flop)]}]]

set out [open $::env(CLOCK_REPORT) w]
puts $out [join $lines \n]
puts $out ""
close $out
puts [join $lines \n]
utl::redirectFileAppendBegin $::env(CLOCK_REPORT)
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -digits 1
utl::redirectFileEnd
