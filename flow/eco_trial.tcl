# The metal-only trial of release 1.2 (doc/eco.rst, Procedure), on a copy of
# the final database. It keeps function (design review DR-19): two spare
# inverters of one cluster in series take the loads of a non-critical net,
# and the cluster's spare flop becomes a clone of a register beside it and
# takes part of its loads. The trial adds, removes, moves and resizes no
# cell; it only connects pins, so the base layers stay as released.
#
# This session starts the others. A timing session checks the chosen paths'
# margin before the change. The edit and route session holds no timing, to
# stay small; it runs again when it stops on a pin without an access point
# (DRT-1231, as run 13's incremental route did on an untouched scan enable
# pin), and the next one also removes the wires of the nets on those pins and
# routes them again. Extraction then runs in a session of its own
# (flow/eco_extract.tcl), and this one times the result.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_settings_trunk.tcl]
source [file join [file dirname [info script]] eco_hold.tcl]

set flow_dir [file dirname [file normalize [info script]]]
set trial_dir [expr {[info exists ::env(TRIAL_DIR)] ? $::env(TRIAL_DIR) : "$build_dir/trial"}]
set start_db [expr {[info exists ::env(TRIAL_START)] ? $::env(TRIAL_START) : "$build_dir/final.odb"}]
set start_spef [expr {[info exists ::env(TRIAL_SPEF)] ? $::env(TRIAL_SPEF) : "[file rootname $start_db].spef"}]
set trial_db $trial_dir/eco_trial.odb
set trial_def $trial_dir/eco_trial.def
set trial_spef $trial_dir/eco_trial.spef
set report_file $trial_dir/eco_trial.rpt
set pins_file $trial_dir/eco_trial_pins.txt
set before_file $trial_dir/eco_trial_before.txt
set retry_file $trial_dir/eco_trial_retry_pins.txt

# the cluster, and what its cells take
set cluster spare_c034
set pair_cells [list ${cluster}_inv_1 ${cluster}_inv_2]
set clone_cell ${cluster}_sdfh_1
# the net that the inverter pair enters, by its driver pin; the pair takes
# all of its loads
set pair_driver {u_bank1/u_m1_1/_1521_/Y}
# the register that the spare flop clones, and the loads of its QN that
# the clone takes; the clone's QN has the register's polarity, so these
# loads need no inverter
set cloned_register {u_bank1/e_word\[4\]$_SDFFE_PP0P_}
set clone_loads {{u_bank1/_09828_/A} {u_bank1/_09866_/A} {u_bank1/_09920_/A}}
# least slack on the chosen paths before the change, ps: setup at the slow
# corner, hold at both
set setup_floor 150.0
set hold_floor 20.0
# routing sessions, the first included
set route_tries 3
# a route that has not converged after this many passes of the detailed
# router ends there and fails on its violations
set route_passes 4
# Nets held as special wires while the edited nets are routed: "all", every
# net that the trial does not route, or "clock", the clock nets alone. With
# the clock alone, the detailed router took 17 GB on run 14's final database,
# swept the whole die in 13 minutes a pass at 4 threads, and left 6
# violations after its first pass. With every other net held, it routed the
# edited nets clean in seconds and 4.7 GB (run 14's routed database).
set hold [expr {[info exists ::env(TRIAL_HOLD)] ? $::env(TRIAL_HOLD) : "all"}]
if {$hold ni {all clock}} {
    error "TRIAL_HOLD is $hold, not all or clock"
}

proc pin_named {name} {
    set slash [string last / $name]
    set inst [$::block findInst [string range $name 0 [expr {$slash - 1}]]]
    if {$slash < 0 || $inst eq "NULL"} {
        error "no instance for pin $name"
    }
    set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    if {$iterm eq "NULL"} {
        error "no pin $name"
    }
    return $iterm
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# worst slack of the paths through a pin at one corner, or "none"
proc pin_slack {pin corner side} {
    set path_ends [find_timing_paths -through [get_pins $pin] -path_delay $side -corner $corner \
        -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_ends]} {
        return none
    }
    return [format %.1f [get_property [lindex $path_ends 0] slack]]
}

proc timing_summary {label} {
    set lines {}
    foreach corner {slow fast} {
        lappend lines [format "%-16s %-4s setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f" $label $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
    return $lines
}

proc read_timing {spef} {
    foreach corner {slow fast} {
        read_spef -corner $corner $spef
    }
    set ::clock_tree_built 1
    read_sdc $::env(SDC_FILE)
    set_propagated_clock [all_clocks]
}

if {![info exists ::env(TRIAL_SESSION)]} {
    file mkdir $trial_dir
    file delete -force $retry_file $trial_db $trial_def $trial_spef $report_file $pins_file $before_file
    set stage_start [clock seconds]
    set log $trial_dir/eco_trial_check.log
    if {[catch {exec env TRIAL_SESSION=check openroad -no_init -exit -threads [ord::thread_count] \
            [info script] >& $log} message]} {
        error "trial check session failed, see $log: $message"
    }
    set retried {}
    for {set try 1} {$try <= $route_tries} {incr try} {
        set log $trial_dir/eco_trial_route_$try.log
        if {![catch {exec env TRIAL_SESSION=route openroad -no_init -exit -threads [ord::thread_count] \
                [info script] >& $log}]} {
            break
        }
        set pins {}
        set scan [open $log]
        foreach line [split [read $scan] \n] {
            if {[regexp {DRT-1231.*Pin (\S+) does not have access point} $line -> pin]} {
                lappend pins $pin
            }
        }
        close $scan
        if {![llength $pins] || $try == $route_tries} {
            error "trial route session $try failed, see $log"
        }
        set retry [open $retry_file a]
        puts $retry [join $pins \n]
        close $retry
        lappend retried "session $try stopped on DRT-1231 at [join $pins {, }]"
    }
    if {![file exists $trial_db]} {
        error "trial route session $try wrote no $trial_db, see $log"
    }

    set log $trial_dir/eco_trial_extract.log
    if {[catch {exec env EXTRACT_DB=$trial_db EXTRACT_SPEF=$trial_spef openroad -no_init -exit \
            -threads [ord::thread_count] [file join $flow_dir eco_extract.tcl] >& $log} message]} {
        error "extraction of $trial_db failed, see $log: $message"
    }

    read_corner_views
    read_db $trial_db
    set block [ord::get_db_block]
    read_timing $trial_spef
    set lines [list "routing sessions: $try" {*}$retried]
    lappend lines {*}[timing_summary "after the trial"]
    lappend lines "slack after the trial (ps): pin, setup at SS, hold at FF"
    set watch [open $pins_file]
    foreach pin [split [string trim [read $watch]] \n] {
        lappend lines [format "  %s %s %s" $pin [pin_slack $pin slow max] [pin_slack $pin fast min]]
    }
    close $watch
    lappend lines "trial [expr {[clock seconds] - $stage_start}] s"
    set report [open $report_file a]
    puts $report [join $lines \n]
    close $report
    puts [join $lines \n]

    # the route session records its misses; they stop the trial once its
    # report is whole
    set misses {}
    set scan [open $report_file]
    foreach line [split [read $scan] \n] {
        if {[string match "TRIAL MISS: *" $line]} {
            lappend misses $line
        }
    }
    close $scan
    if {[llength $misses]} {
        error [join $misses \n]
    }
    exit
}

# the check and the route session; the route session reads one corner's
# views, for the kinds of clock cell
if {$::env(TRIAL_SESSION) eq "check"} {
    read_corner_views
} else {
    read_views $slow_libs
}
read_db $start_db
set block [ord::get_db_block]

# each spare input taken is on its own tie net, driven by its TIELO alone
proc tie_net {iterm} {
    set net [$iterm getNet]
    set name [pin_name $iterm]
    set expected "[[$iterm getInst] getName]_tie_[[$iterm getMTerm] getName]_net"
    if {$net eq "NULL" || [$net getName] ne $expected || [llength [$net getITerms]] != 2} {
        error "$name is not alone on its tie net $expected"
    }
    return $net
}

# a register's clock comes from the clk port through buffers and inverters alone
proc clock_ungated {iterm kinds} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "clk"} {
                return 1
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return 0
        }
        set inst [$driver getInst]
        if {[lindex [dict get $kinds [[$inst getMaster] getName]] 0] ne "buffer"} {
            return 0
        }
        set net NULL
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                set net [$input getNet]
            }
        }
    }
    return 0
}

set clock_nets [clock_tree_nets $block]
set clock_names [lmap net $clock_nets {$net getName}]
set kinds [clock_cell_kinds]

# the inverter pair
set inverters [lmap name $pair_cells {$block findInst $name}]
foreach inst $inverters name $pair_cells {
    if {$inst eq "NULL" || ![string match INVx1_* [[$inst getMaster] getName]]} {
        error "$name is not a spare INVx1"
    }
}
lassign $inverters first_inverter second_inverter
set pair_net [[pin_named $pair_driver] getNet]
if {$pair_net eq "NULL" || [$pair_net getName] in $clock_names || [$pair_net isSpecial]} {
    error "$pair_driver drives no plain signal net"
}
set pair_loads {}
foreach iterm [$pair_net getITerms] {
    if {[$iterm isInputSignal]} {
        lappend pair_loads $iterm
    }
}
if {![llength $pair_loads] || [llength [$pair_net getBTerms]]} {
    error "[$pair_net getName] has no loads, or a port"
}

# the clone
set clone [$block findInst $clone_cell]
set register [$block findInst $cloned_register]
if {$clone eq "NULL" || [[$clone getMaster] getName] ne "SDFHx1_ASAP7_75t_L"} {
    error "$clone_cell is not a spare SDFHx1"
}
if {$register eq "NULL" || ![string match SDFH* [[$register getMaster] getName]]} {
    error "$cloned_register is not a scan flop"
}
foreach inst [list $register $clone] {
    if {![clock_ungated [$inst findITerm CLK] $kinds]} {
        error "[$inst getName] is clocked through a clock gate; a clone on another leaf would not hold with it"
    }
}
set data_net [[$register findITerm D] getNet]
set register_output [[$register findITerm QN] getNet]
set clone_output [[$clone findITerm QN] getNet]
if {$data_net eq "NULL" || $register_output eq "NULL"} {
    error "$cloned_register has no D or QN net"
}
if {$clone_output eq "NULL"} {
    error "$clone_cell/QN is on no net: the spare flop is off its scan chain"
}
set moved_loads [lmap name $clone_loads {pin_named $name}]
foreach iterm $moved_loads name $clone_loads {
    if {[$iterm getNet] ne $register_output} {
        error "$name is not a load of $cloned_register/QN"
    }
    if {[[$iterm getMTerm] getName] in {SI SE}} {
        error "$name is a scan pin: the scan chain stays as stitched"
    }
}

# the chosen paths hold margin before the change
if {$::env(TRIAL_SESSION) eq "check"} {
    read_timing $start_spef
    set before_lines [timing_summary "before the trial"]
    lappend before_lines "slack before the trial (ps): pin, setup at SS, hold at FF"
    set watch_pins [concat [lmap iterm $pair_loads {pin_name $iterm}] [list $cloned_register/D] $clone_loads]
    foreach pin $watch_pins {
        set setup [pin_slack $pin slow max]
        set hold [pin_slack $pin fast min]
        set slow_hold [pin_slack $pin slow min]
        lappend before_lines [format "  %s %s %s" $pin $setup $hold]
        foreach {slack floor} [list $setup $setup_floor $hold $hold_floor $slow_hold $hold_floor] {
            if {$slack eq "none" || $slack < $floor} {
                error "$pin: slack $slack ps, below $floor ps; the trial takes a path with margin"
            }
        }
    }
    lappend watch_pins ${clone_cell}/D
    set watch [open $pins_file w]
    puts $watch [join $watch_pins \n]
    close $watch
    set before [open $before_file w]
    puts $before [join $before_lines \n]
    close $before
    exit
}

source $platform_dir/setRC.tcl
set_wire_rc -clock -resistance $clock_wire_resistance -capacitance $clock_wire_capacitance
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $routing_layer_adjustment
source [file join $flow_dir clock_route_rules.tcl]

# every wire as it was released
set sums_start [wire_checksums $block]

# the incremental router of this session; it must exist before any edit
global_route -start_incremental
set stash [set_wires_aside $clock_nets]

set edited {}
set ties {}
foreach inst $inverters {
    set iterm [$inst findITerm A]
    set net [tie_net $iterm]
    $iterm disconnect
    lappend ties $net
}
set iterm [$clone findITerm D]
set net [tie_net $iterm]
$iterm disconnect
lappend ties $net

set pair_middle [odb::dbNet_create $block ${cluster}_pair_middle_net]
set pair_output [odb::dbNet_create $block ${cluster}_pair_output_net]
foreach iterm $pair_loads {
    $iterm disconnect
    $iterm connect $pair_output
}
[$first_inverter findITerm A] connect $pair_net
[$first_inverter findITerm Y] connect $pair_middle
[$second_inverter findITerm A] connect $pair_middle
[$second_inverter findITerm Y] connect $pair_output
lappend edited $pair_net $pair_middle $pair_output

[$clone findITerm D] connect $data_net
foreach iterm $moved_loads {
    $iterm disconnect
    $iterm connect $clone_output
}
lappend edited $data_net $register_output $clone_output

# A tie stays: removing it would change the base layers. Its net keeps the
# tie's output alone, and loses the wire that ran to the spare's pin.
lappend edited {*}$ties

# the nets on the pins where an earlier session stopped (DRT-1231)
set retry_nets {}
if {[file exists $retry_file]} {
    set retry [open $retry_file]
    foreach name [split [string trim [read $retry]] \n] {
        set net [[pin_named $name] getNet]
        if {$net eq "NULL"} continue
        if {[$net getName] in $clock_names} {
            error "$name, where an earlier session stopped, is on the clock net [$net getName], which the trial holds"
        }
        if {$net ni $edited && $net ni $retry_nets} {
            lappend retry_nets $net
        }
    }
    close $retry
}

set rerouted [concat $edited $retry_nets]
foreach net $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental
release_wires $stash $rerouted

set unrouted {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend unrouted [$net getName]
    }
}
set edited_names [lmap net $edited {$net getName}]
set retry_names [lmap net $retry_nets {$net getName}]
set taken_by_router [lmap name $unrouted {expr {$name in $edited_names || $name in $retry_names ? [continue] : $name}}]

if {$hold eq "all"} {
    set hold_candidates {}
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && $net ni $rerouted} {
            lappend hold_candidates $net
        }
    }
} else {
    set hold_candidates $clock_nets
}
set held [hold_nets $hold_candidates]
puts "trial: [llength $edited] nets edited, [llength $retry_nets] more for DRT-1231, [llength $unrouted] to route, [llength $held] nets held ($hold)"
# each pass's violations in a report of their own, to see what a long
# route works on
detailed_route -output_drc $trial_dir/eco_trial_drc.rpt -drc_report_iter_step 1 -droute_end_iter $route_passes -verbose 1
release_nets $held

set changed [changed_wires $sums_start [wire_checksums $block]]
set moved [lmap name $changed {expr {$name in $edited_names || $name in $retry_names || $name in $unrouted ? [continue] : $name}}]
set moved_clock [lmap name $moved {expr {$name in $clock_names ? $name : [continue]}}]
set taken_clock [lmap name $taken_by_router {expr {$name in $clock_names ? $name : [continue]}}]
set open_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND} && [$net getWire] eq "NULL"
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
        lappend open_nets [$net getName]
    }
}
set violations 0
set drc [open $trial_dir/eco_trial_drc.rpt]
foreach line [split [read $drc] \n] {
    if {[string match {violation type:*} [string trim $line]]} {
        incr violations
    }
}
close $drc

write_db $trial_db
write_def $trial_def

set lines {}
lappend lines "start $start_db"
lappend lines "cells taken: [llength $pair_cells] + 1"
foreach name [concat $pair_cells [list $clone_cell]] {
    lappend lines "  $name"
}
lappend lines "  clone of $cloned_register"
lappend lines "ties left driving their own net alone: [llength $ties]"
foreach net $ties {
    lappend lines "  [$net getName]"
}
lappend lines "nets edited: [llength $edited]"
foreach name $edited_names {
    lappend lines "  $name"
}
lappend lines "nets routed again for DRT-1231: [llength $retry_nets]"
foreach name $retry_names {
    lappend lines "  $name"
}
lappend lines "nets left without a wire by the global router: [llength $taken_by_router]"
foreach name $taken_by_router {
    lappend lines [expr {$name in $clock_names ? "  clock $name" : "  signal $name"}]
}
lappend lines "nets moved by the router besides them: [llength $moved] ([llength $moved_clock] clock; [llength $held] nets held, $hold)"
foreach name $moved {
    lappend lines [expr {$name in $clock_names ? "  clock $name" : "  signal $name"}]
}
lappend lines "router violations: $violations"
lappend lines "nets left without a wire: [llength $open_nets]"
foreach name $open_nets {
    lappend lines "  $name"
}
set before [open $before_file]
lappend lines [string trimright [read $before]]
close $before
if {$violations != 0} {
    lappend lines "TRIAL MISS: $violations router violations, eco_trial_drc.rpt"
}
if {[llength $moved_clock] || [llength $taken_clock]} {
    lappend lines "TRIAL MISS: the router moved [llength $moved_clock] clock nets and routed [llength $taken_clock] again"
}
if {[llength $open_nets]} {
    lappend lines "TRIAL MISS: [llength $open_nets] nets without a wire"
}
set report [open $report_file w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
