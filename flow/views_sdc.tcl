# the SDC of one mode (VIEW_MODE) at one corner (VIEW_CORNER ss, tt or ff) on
# the database in VIEWS_DB and the SPEF in VIEWS_WORK. The mode's constraints
# put each port budget against the register nearest the mean clock arrival
# (a -reference_pin). The view keeps that register: a number in its place
# drops the early and late derates of the register's clock path and the
# common-path credit between it and the port's register, which the sign-off
# counts, so a view with numbers differs from the sign-off at the ports. The
# register is named as the netlist view names it, so the view stands with
# that netlist and without the sign-off's procedures.
source [file join [file dirname [info script]] settings.tcl]

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set db_dir $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set constraints_dir [file join [file dirname [info script]] .. constraints]

# TT takes the SS files' TT twins; the macro has one, typical view for all three
switch $corner {
    ss { set corner_libs $slow_libs }
    tt { set corner_libs [string map {_SS_ _TT_} $slow_libs] }
    ff { set corner_libs $fast_libs }
    default { error "VIEW_CORNER is $corner, not ss, tt or ff" }
}
read_views $corner_libs
read_db $db_dir/final.odb
read_spef $work_dir/$design.spef

# the budgets count from the mean register arrival of the built tree
set ::clock_tree_built 1
utl::teeStringBegin
read_sdc $constraints_dir/$mode.sdc
set sdc_messages [utl::teeStringEnd]
foreach line [split $sdc_messages \n] {
    if {[regexp {WARNING STA-.*not found} $line]} {
        error "$mode SDC: $line"
    }
}
set_propagated_clock [all_clocks]
set mean_arrival [mean_clock_arrival clk]
if {$mean_arrival <= 0.0} {
    error "$mode at $corner: no propagated clock arrival at the registers"
}

set raw_sdc $views_dir/${design}_${mode}_$corner.raw.sdc
write_sdc -no_timestamp $raw_sdc

# the flat names hold slashes, which the netlist view escapes; a timer that
# reads the netlist takes an unescaped slash as a step down the hierarchy
proc netlist_pin_name {name} {
    set slash [string last / $name]
    set instance [string range $name 0 [expr {$slash - 1}]]
    set pin [string range $name [expr {$slash + 1}] end]
    return "[string map {/ \\/} $instance]/$pin"
}

set sdc_in [open $raw_sdc]
set raw_lines [split [read $sdc_in] \n]
close $sdc_in
set references [dict create]
set port_delays 0
set view_lines {}
foreach line $raw_lines {
    if {[regexp {^\s*source\s} $line]} {
        error "$mode SDC: a sourced file: $line"
    }
    if {[regexp {^set_(input|output)_delay } $line]} {
        incr port_delays
        if {![regexp {^(.*-reference_pin \[get_pins \{)([^\}]*)(\}\].*)$} $line -> head reference tail]} {
            error "$mode SDC: a port delay without its reference register: $line"
        }
        dict incr references $reference
        set line "$head[netlist_pin_name $reference]$tail"
    } elseif {[string match *reference_pin* $line]} {
        error "$mode SDC: a reference pin outside a port delay: $line"
    }
    lappend view_lines $line
}
if {$port_delays == 0} {
    error "$mode SDC: no port delay"
}
if {[dict size $references] != 1} {
    error "$mode SDC: port delays against [dict size $references] registers, not one"
}
set reference [lindex [dict keys $references] 0]

# the reference register's rising clock arrival, early (min) or late (max),
# derates included, for a top that gives the budgets as numbers
proc rising_clock_arrival {pin side} {
    sta::worst_slack_cmd max
    set vertex [lindex [$pin vertices] 0]
    set arrivals {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {\(clock prop} [$path tag]]} {
            lappend arrivals [$path arrival]
        }
    }
    $paths finish
    if {![llength $arrivals]} {
        error "no propagated clock arrival at [get_full_name $pin]"
    }
    return [sta::time_sta_ui [tcl::mathfunc::$side {*}$arrivals]]
}
set reference_pin [get_pins $reference]
set early [rising_clock_arrival $reference_pin min]
set late [rising_clock_arrival $reference_pin max]

set header [list \
    "# $design, mode $mode, corner $corner, written by flow/views_sdc.tcl" \
    "# port delays count from the clock arrival at [netlist_pin_name $reference]," \
    "# the register nearest the mean register clock arrival, as the sign-off's constraints do" \
    "# mean register clock arrival [format %.1f $mean_arrival] ps" \
    "# reference register rising edge [format %.3f $early] ps early, [format %.3f $late] ps late"]

set sdc_out [open $views_dir/${design}_${mode}_$corner.sdc w]
puts $sdc_out [join [concat $header $view_lines] \n]
close $sdc_out
file delete $raw_sdc
puts "$mode $corner: $port_delays port delays against [netlist_pin_name $reference]; mean register clock arrival [format %.1f $mean_arrival] ps"
