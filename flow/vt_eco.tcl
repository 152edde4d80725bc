# Threshold-voltage ECO on the repaired, routed database, before fill: every
# edit is a swap between a cell's _R, _L and _SL flavours, which share their
# footprint and pins, so no cell is added, moved or resized and no wire
# changes, and the ECO's SPEF still holds. Two passes:
# - clock: cells of the tree are slowed (to _R) above its earliest sinks or
#   sped up (to _SL) above its latest, until the skew over flop, clock-gate
#   and macro clock pins is within the target at SS, TT and FF and the
#   insertion within its target at SS;
# - hold: each endpoint that still fails hold at FF, in the flow's SDC or in
#   any sign-off mode, has cells of its path slowed where its setup slack at
#   SS keeps the margin.
# Each swap is kept only if no endpoint fails setup or hold at any corner
# that did not fail before, and none gets worse.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] clock_settings_trunk.tcl]
source [file join [file dirname [info script]] eco_hold.tcl]

set stage_start [clock seconds]
set flow_dir [file dirname [file normalize [info script]]]
set input_db [expr {[info exists ::env(VT_ECO_DB)] ? $::env(VT_ECO_DB) : "$build_dir/7_eco.odb"}]
set input_spef [expr {[info exists ::env(VT_ECO_SPEF)] ? $::env(VT_ECO_SPEF) : "$build_dir/7_eco.spef"}]
set output_db $build_dir/7_vt.odb
set report_file $build_dir/vt_eco.rpt
set work_dir $build_dir/vt_eco
file mkdir $work_dir
foreach path [list $input_db $input_spef] {
    if {![file isfile $path]} {
        error "no file $path"
    }
}

# targets in ps, a few below the clock report's bounds of 80 ps of skew and
# 350 ps of insertion, so that the final database keeps a margin
set skew_target 74.0
set insertion_target 345.0
set hold_target 1.0
set hold_setup_margin 10.0
set clock_rounds 60
set hold_steps 8
set mode_rounds 2
set corners {slow typical fast}
set modes {func bist shift capture}

# flavours from slowest to fastest; ASAP7_USE_VT in flow/config.mk allows all
# three, and a swap keeps the cell's family, so the barred families of
# DONT_USE_CELLS neither enter nor leave
set flavours {R L SL}

# Cells that keep their master: the spares, whose masters scripts/check_spares
# holds, and the trunk's two cells, SLVT by the clocking plan.
set keep_patterns {spare_* clktrunk_*}

proc say {line} {
    lappend ::report_lines $line
    puts $line
}
set report_lines {}

# --- sign-off modes, each corner a session of its own

# mode name and corner -> {setup_wns hold_wns setup_tns hold_tns fails}; a
# fail is {endpoint slack pins}. The sessions run one thread each, as many
# at once as the stage has threads, at most four.
proc run_modes {db label} {
    set jobs {}
    foreach mode $::modes {
        foreach corner {slow fast} {
            lappend jobs [list $mode $corner]
        }
    }
    set parallel [expr {max(1, min(4, [ord::thread_count]))}]
    set running {}
    set results [dict create]
    while {[llength $jobs] || [llength $running]} {
        if {[llength $jobs] && [llength $running] < $parallel} {
            lassign [lindex $jobs 0] mode corner
            set jobs [lrange $jobs 1 end]
            set out $::work_dir/${label}_${mode}_$corner.txt
            file delete -force $out
            set command [list | env VT_MODE_DB=$db VT_MODE_SPEF=$::input_spef \
                VT_MODE_SDC=[file join $::flow_dir .. constraints $mode.sdc] VT_MODE_CORNER=$corner \
                VT_MODE_OUT=$out VT_MODE_HOLD_LIMIT=0.0 \
                openroad -no_init -exit -threads 1 [file join $::flow_dir vt_eco_mode.tcl] \
                >& $::work_dir/${label}_${mode}_$corner.log]
            lappend running [list $mode $corner [open $command w]]
            continue
        }
        lassign [lindex $running 0] mode corner pipe
        set running [lrange $running 1 end]
        if {[catch {close $pipe} message]} {
            error "mode $mode at $corner failed, see $::work_dir/${label}_${mode}_$corner.log: $message"
        }
        set figures [dict create fails {}]
        set fh [open $::work_dir/${label}_${mode}_$corner.txt]
        foreach line [split [string trim [read $fh]] \n] {
            set fields [split $line \t]
            if {[lindex $fields 0] eq "hold_fail"} {
                dict lappend figures fails [lrange $fields 1 3]
            } else {
                dict set figures [lindex $fields 0] [lindex $fields 1]
            }
        }
        close $fh
        dict set results $mode $corner $figures
    }
    return $results
}

proc mode_lines {results} {
    set lines {}
    foreach mode $::modes {
        set slow [dict get $results $mode slow]
        set fast [dict get $results $mode fast]
        lappend lines [format "  %-8s SS setup WNS %7.1f  hold WNS %7.1f | FF setup WNS %7.1f  hold WNS %7.1f (%d endpoints below 0)" \
            $mode [dict get $slow setup_wns] [dict get $slow hold_wns] [dict get $fast setup_wns] \
            [dict get $fast hold_wns] [llength [dict get $fast fails]]]
    }
    return $lines
}

set before_modes [run_modes $input_db before]

# --- the session: three corners, each reading the ECO's SPEF

define_corners {*}$corners
read_views
foreach corner $corners lib_list [list $slow_libs $typical_libs $fast_libs] {
    foreach lib $lib_list {
        read_liberty -corner $corner $lib
    }
}
read_db $input_db
set block [ord::get_db_block]
set db [ord::get_db]
foreach corner $corners {
    read_spef -corner $corner $input_spef
}
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# every instance's master and place, and every net's wire, to show at the
# end that only masters changed
proc layout_state {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list [regsub {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] {}] \
            {*}[$inst getOrigin] [$inst getOrient] [$inst getPlacementStatus] [$inst isDoNotTouch] \
            [lmap iterm [$inst getITerms] {expr {[$iterm getNet] eq "NULL" ? "-" : [[$iterm getNet] getName]}}]]
    }
    return [list $cells [wire_checksums $block]]
}
set state_before [layout_state $block]

proc flavour_of {master_name} {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} $master_name -> flavour]} {
        return ""
    }
    return $flavour
}

# the master of the next flavour, slower (-1) or faster (+1), or ""
proc next_master {master_name step} {
    set flavour [flavour_of $master_name]
    if {$flavour eq ""} {
        return ""
    }
    set index [expr {[lsearch $::flavours $flavour] + $step}]
    if {$index < 0 || $index >= [llength $::flavours]} {
        return ""
    }
    set name [regsub {_(L|R|SL)$} $master_name _[lindex $::flavours $index]]
    if {[$::db findMaster $name] eq "NULL" || [get_lib_cells -quiet */$name] eq ""} {
        return ""
    }
    return $name
}

proc may_swap {inst_name} {
    foreach pattern $::keep_patterns {
        if {[string match $pattern $inst_name]} {
            return 0
        }
    }
    return 1
}

# The tree stage sets dont_touch on its buffers to keep them from timing
# repair; a swap lifts it for its own edit and sets it again.
proc swap {inst_name master_name} {
    set inst [$::block findInst $inst_name]
    set held [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    replace_cell [get_cells $inst_name] $master_name
    $inst setDoNotTouch $held
    if {[info exists ::sinks_of($inst_name)]} {
        foreach i $::sinks_of($inst_name) {
            set ::sink_pin($i) [get_pins [lindex $::sink_names $i]]
        }
    }
}

# --- timing figures and the guard

proc timing_lines {label} {
    set lines {}
    foreach corner $::corners {
        lappend lines [format "  %-8s %-8s setup WNS %7.1f TNS %9.1f  hold WNS %7.1f TNS %9.1f" $label $corner \
            [worst_slack -corner $corner -max] [total_negative_slack -corner $corner -max] \
            [worst_slack -corner $corner -min] [total_negative_slack -corner $corner -min]]
    }
    return $lines
}

# endpoints below 0 ps for each corner and side: {corner side} -> {pin slack}
proc violators {} {
    set found [dict create]
    foreach corner $::corners {
        foreach side {max min} {
            set pins [dict create]
            foreach path_end [find_timing_paths -path_delay $side -corner $corner -group_path_count 100000 \
                    -endpoint_path_count 1 -slack_max 0.0] {
                dict set pins [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack]
            }
            dict set found [list $corner $side] $pins
        }
    }
    return $found
}

# a swap is kept when no endpoint fails that passed before it, and no
# failing endpoint gets worse by more than 0.1 ps
proc guard_failures {base} {
    set faults {}
    dict for {key pins} [violators] {
        dict for {pin slack} $pins {
            set before [dict get $base $key]
            if {![dict exists $before $pin]} {
                lappend faults [format "%s %s %s %.1f" {*}$key $pin $slack]
            } elseif {$slack < [dict get $before $pin] - 0.1} {
                lappend faults [format "%s %s %s %.1f (was %.1f)" {*}$key $pin $slack [dict get $before $pin]]
            }
        }
    }
    return $faults
}

# --- the clock tree: cells from the clk port, with the sinks below each

set kinds [clock_cell_kinds]
set port [$block findBTerm clk]
set queue [list [list [$port getNet] ""]]
set tree_parent [dict create]
set sink_names {}
set sink_classes {}
set sink_parents {}
set seen_nets [dict create]
for {set next 0} {$next < [llength $queue]} {incr next} {
    lassign [lindex $queue $next] net driver
    if {[dict exists $seen_nets [$net getName]]} continue
    dict set seen_nets [$net getName] 1
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] ne "INPUT"} continue
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {![dict exists $kinds [$master getName]]} continue
        lassign [dict get $kinds [$master getName]] kind clock_pin
        set pin_name [$inst getName]/[[$iterm getMTerm] getName]
        if {$kind in {register gate} && [[$iterm getMTerm] getName] eq $clock_pin} {
            lappend sink_names $pin_name
            lappend sink_classes [expr {$kind eq "gate" ? "icg" : ([$master isBlock] ? "macro" : "flop")}]
            lappend sink_parents $driver
        }
        if {$kind eq "buffer" || ($kind eq "gate" && [[$iterm getMTerm] getName] eq $clock_pin)} {
            dict set tree_parent [$inst getName] $driver
            foreach output [$inst getITerms] {
                if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                    lappend queue [list [$output getNet] [$inst getName]]
                }
            }
        }
    }
}
set sink_count [llength $sink_names]
for {set i 0} {$i < $sink_count} {incr i} {
    set sink_pin($i) [get_pins [lindex $sink_names $i]]
    lappend sinks_of([file dirname [lindex $sink_names $i]]) $i
}

# the same pins as the clock report: every register and clock gate
set register_count 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[dict exists $kinds $name] && [lindex [dict get $kinds $name] 0] in {register gate}} {
        incr register_count
    }
}
if {$register_count != $sink_count} {
    error "the tree reaches $sink_count clock pins of $register_count registers and clock gates"
}

# sinks below each tree cell, and each sink's chain of cells up to the root
set below [dict create]
set sink_index [dict create]
for {set i 0} {$i < $sink_count} {incr i} {
    dict set sink_index [lindex $sink_names $i] $i
    set cell [lindex $sink_parents $i]
    set chain {}
    while {$cell ne ""} {
        dict lappend below $cell $i
        lappend chain $cell
        set cell [dict get $tree_parent $cell]
    }
    set sink_chain($i) $chain
}
say "clock tree: [dict size $tree_parent] cells and clock gates, $sink_count clock pins"

# arrival at a clock pin as the clock report reads it: midway between the
# early and late rising arrival, for each corner, in ps
proc read_sinks {indices} {
    foreach i $indices {
        set pin $::sink_pin($i)
        set vertex [lindex [$pin vertices] 0]
        set early [dict create]
        set late [dict create]
        foreach side {min max} {
            set paths [$vertex path_iterator rise $side]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock prop\)} [$path tag] -> corner]} continue
                set time [expr {[$path arrival] * 1e12}]
                if {$side eq "min"} {
                    if {![dict exists $early $corner] || $time < [dict get $early $corner]} {
                        dict set early $corner $time
                    }
                } elseif {![dict exists $late $corner] || $time > [dict get $late $corner]} {
                    dict set late $corner $time
                }
            }
            $paths finish
        }
        foreach corner $::corners {
            if {![dict exists $early $corner] || ![dict exists $late $corner]} {
                error "no propagated rising arrival at [lindex $::sink_names $i] at $corner"
            }
            set ::arrival($corner,$i) [expr {([dict get $early $corner] + [dict get $late $corner]) / 2.0}]
        }
        set ::slew($i) [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    }
}

set all_sinks {}
for {set i 0} {$i < $sink_count} {incr i} {
    lappend all_sinks $i
}

# per corner: {min max skew earliest latest}
proc clock_stats {} {
    set stats [dict create]
    foreach corner $::corners {
        set low 1e9
        set high -1e9
        for {set i 0} {$i < $::sink_count} {incr i} {
            set time $::arrival($corner,$i)
            if {$time < $low} {
                set low $time
                set earliest $i
            }
            if {$time > $high} {
                set high $time
                set latest $i
            }
        }
        dict set stats $corner [list $low $high [expr {$high - $low}] $earliest $latest]
    }
    return $stats
}

proc worst_slew {} {
    set worst 0.0
    for {set i 0} {$i < $::sink_count} {incr i} {
        set worst [expr {max($worst, $::slew($i))}]
    }
    return $worst
}

# The cost of a clock state: each sink's distance below the window that
# ends at its corner's latest sink, and heavily the excess of skew and
# insertion over their targets.
proc clock_cost {} {
    set cost 0.0
    foreach corner $::corners {
        set high -1e9
        set low 1e9
        for {set i 0} {$i < $::sink_count} {incr i} {
            set high [expr {max($high, $::arrival($corner,$i))}]
            set low [expr {min($low, $::arrival($corner,$i))}]
        }
        set floor [expr {$high - $::skew_target}]
        for {set i 0} {$i < $::sink_count} {incr i} {
            if {$::arrival($corner,$i) < $floor} {
                set cost [expr {$cost + $floor - $::arrival($corner,$i)}]
            }
        }
        set cost [expr {$cost + 1000.0 * max(0.0, $high - $low - $::skew_target)}]
        if {$corner eq "slow"} {
            set cost [expr {$cost + 1000.0 * max(0.0, $high - $::insertion_target)}]
        }
    }
    return $cost
}

proc clock_lines {label} {
    set lines {}
    set stats [clock_stats]
    foreach corner $::corners {
        lassign [dict get $stats $corner] low high skew earliest latest
        lappend lines [format "  %-8s %-8s insertion %6.1f  skew %5.1f  earliest %6.1f %s  latest %6.1f %s" \
            $label $corner $high $skew $low [lindex $::sink_names $earliest] $high [lindex $::sink_names $latest]]
    }
    lappend lines [format "  %-8s worst clock-pin slew %.1f ps (the slowest corner)" $label [worst_slew]]
    return $lines
}

proc slvt_count {} {
    set count 0
    set cells 0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}} continue
        incr cells
        if {[flavour_of [$master getName]] eq "SL"} {
            incr count
        }
    }
    return [list $count $cells]
}

sta::find_timing_cmd 1
read_sinks $all_sinks
set clock_before [clock_lines before]
set timing_before [timing_lines before]
set slvt_before [slvt_count]
set base [violators]
puts [join $clock_before \n]
puts [join $timing_before \n]

set swaps {}
proc record_swap {inst_name old_master new_master reason} {
    lappend ::swaps [list $inst_name $old_master $new_master $reason]
    puts "swap $inst_name $old_master -> $new_master: $reason"
}

# --- clock pass

# mean shift of some sinks since a saved state, per corner, in ps
proc mean_shift {indices saved} {
    set shifts {}
    foreach corner $::corners {
        set sum 0.0
        foreach i $indices {
            set sum [expr {$sum + $::arrival($corner,$i) - [dict get $saved $corner,$i]}]
        }
        lappend shifts [expr {$sum / max(1, [llength $indices])}]
    }
    return $shifts
}

proc save_arrivals {indices} {
    set saved [dict create]
    foreach corner $::corners {
        foreach i $indices {
            dict set saved $corner,$i $::arrival($corner,$i)
        }
    }
    foreach i $indices {
        dict set saved slew,$i $::slew($i)
    }
    return $saved
}

proc restore_arrivals {saved} {
    dict for {key value} $saved {
        if {[string match slew,* $key]} {
            set ::slew([string range $key 5 end]) $value
        } else {
            set ::arrival($key) $value
        }
    }
}

# The shift that a swap gives the sinks below its cell, per corner, is
# measured on the first cell of each pair of masters and taken for the rest;
# each swap made is measured again before it is kept.
set shift_table [dict create]
proc estimated_shifts {cell master new_master} {
    set key "$master $new_master"
    if {![dict exists $::shift_table $key]} {
        set sample [lrange [dict get $::below $cell] 0 39]
        set saved [save_arrivals $sample]
        swap $cell $new_master
        sta::find_timing_cmd 0
        read_sinks $sample
        dict set ::shift_table $key [mean_shift $sample $saved]
        swap $cell $master
        restore_arrivals $saved
    }
    return [dict get $::shift_table $key]
}

# the cost with the sinks below a cell shifted, without timing them
proc shifted_cost {cell shifts} {
    set indices [dict get $::below $cell]
    set saved [save_arrivals $indices]
    foreach corner $::corners shift $shifts {
        foreach i $indices {
            set ::arrival($corner,$i) [expr {$::arrival($corner,$i) + $shift}]
        }
    }
    set cost [clock_cost]
    restore_arrivals $saved
    return $cost
}

set rejected [dict create]
set clock_stop "targets met"
for {set round 1} {$round <= $clock_rounds} {incr round} {
    set stats [clock_stats]
    set done 1
    foreach corner $corners {
        if {[lindex [dict get $stats $corner] 2] > $skew_target} {
            set done 0
        }
    }
    if {[lindex [dict get $stats slow] 1] > $insertion_target} {
        set done 0
    }
    if {$done} {
        set clock_stop "targets met"
        break
    }

    # candidates: the cells above the earliest sinks of each corner, to be
    # slowed, and above the latest, to be sped up
    set candidates [dict create]
    foreach corner $corners {
        set order [lsort -real -indices [lmap i $all_sinks {set ::arrival($corner,$i)}]]
        foreach {step picks} [list -1 [lrange $order 0 7] 1 [lrange $order end-7 end]] {
            foreach i $picks {
                foreach cell $sink_chain($i) {
                    if {[dict exists $candidates $cell,$step] || [dict exists $rejected $cell,$step]} continue
                    if {![may_swap $cell]} continue
                    set master [[[$block findInst $cell] getMaster] getName]
                    set new_master [next_master $master $step]
                    if {$new_master eq ""} continue
                    dict set candidates $cell,$step [list $cell $master $new_master $step]
                }
            }
        }
    }

    set cost [clock_cost]
    set trials {}
    dict for {key candidate} $candidates {
        lassign $candidate cell master new_master step
        set shifts [estimated_shifts $cell $master $new_master]
        # an SLVT swap adds leakage and counts against the 32 % share
        set penalty [expr {$step > 0 ? 2.0 : 0.0}]
        lappend trials [list [expr {[shifted_cost $cell $shifts] - $cost + $penalty}] $cell $master $new_master $step]
    }

    set applied 0
    set slew_before [worst_slew]
    foreach trial [lsort -real -index 0 $trials] {
        lassign $trial gain cell master new_master step
        if {$gain > -0.5} break
        set indices [dict get $below $cell]
        set saved [save_arrivals $all_sinks]
        swap $cell $new_master
        sta::find_timing_cmd 0
        read_sinks $all_sinks
        set shifts [mean_shift $indices $saved]
        set refusal ""
        if {[clock_cost] > $cost - 0.5} {
            set refusal [format "the cost went from %.1f to %.1f" $cost [clock_cost]]
        } elseif {[worst_slew] > max($clock_slew_limit, $slew_before)} {
            # a clock pin's slew stays within the flow's limit at SS, or no
            # worse than it was
            set refusal [format "clock-pin slew %.1f ps" [worst_slew]]
        } else {
            set faults [guard_failures $base]
            if {[llength $faults]} {
                set refusal "timing: [lindex $faults 0]"
            }
        }
        if {$refusal ne ""} {
            swap $cell $master
            restore_arrivals $saved
            dict set rejected $cell,$step 1
            puts "round $round: $cell to $new_master refused, $refusal"
            continue
        }
        set stats [clock_stats]
        record_swap $cell $master $new_master [format \
            "clock: %s %d clock pins by %+.1f/%+.1f/%+.1f ps at SS/TT/FF; skew then %.1f/%.1f/%.1f ps, insertion at SS %.1f ps" \
            [expr {$step < 0 ? "delays" : "advances"}] [llength $indices] {*}$shifts \
            [lindex [dict get $stats slow] 2] [lindex [dict get $stats typical] 2] [lindex [dict get $stats fast] 2] \
            [lindex [dict get $stats slow] 1]]
        set applied 1
        break
    }
    if {!$applied} {
        set clock_stop "no swap left that lowers the skew and keeps timing"
        break
    }
}
if {$round > $clock_rounds} {
    set clock_stop "$clock_rounds rounds"
}
set clock_swaps [llength $swaps]

# --- hold pass

# the worst hold path at FF to an endpoint, through given pins if any (a
# path of another session, by name): {slack pins cells}, the cells by their
# database names
proc hold_path {endpoint {through {}}} {
    set args [list -path_delay min -corner fast -to [get_pins $endpoint]]
    if {[llength $through]} {
        set start [lindex $through 0]
        set port [get_ports -quiet $start]
        if {$port ne ""} {
            lappend args -from $port
        } else {
            lappend args -from [get_cells -of_objects [get_pins $start]]
        }
        foreach pin [lrange $through 1 end-1] {
            lappend args -through [get_pins $pin]
        }
    }
    set path_end [lindex [find_timing_paths {*}$args] 0]
    if {$path_end eq ""} {
        return {}
    }
    set names {}
    set cells {}
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        lappend names [get_full_name $pin]
        set db_pin [sta::sta_to_db_pin $pin]
        if {$db_pin ne "NULL"} {
            set cell [[$db_pin getInst] getName]
            if {$cell ni $cells} {
                lappend cells $cell
            }
        }
    }
    return [list [get_property $path_end slack] $names $cells]
}

# worst setup slack over an instance's pins
proc setup_room {inst_name} {
    set room 1e9
    foreach pin [get_pins -of_objects [get_cells $inst_name]] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && $slack < 1e6} {
            set room [expr {min($room, $slack)}]
        }
    }
    return $room
}

# swaps that slow cells of an endpoint's hold path at FF, one at a time,
# while the setup slack through each swapped cell keeps its margin
proc fix_hold {endpoint through origin} {
    global block
    set left ""
    for {set step 1} {$step <= $::hold_steps} {incr step} {
        set path [hold_path $endpoint $through]
        if {![llength $path]} {
            return "no path in the flow's SDC"
        }
        lassign $path slack pins path_cells
        if {$slack >= $::hold_target} {
            return ""
        }
        # the endpoint's own cell is the capturing register or macro; the
        # clock pass has settled the tree
        set cells {}
        foreach cell [lrange $path_cells 0 end-1] {
            set inst [$block findInst $cell]
            if {[[$inst getMaster] isBlock] || ![may_swap $cell] || [dict exists $::tree_parent $cell]} continue
            lappend cells $cell
        }
        # the smallest gain that covers the miss, else the largest
        set need [expr {$::hold_target - $slack}]
        set best {}
        foreach cell $cells {
            set master [[[$block findInst $cell] getMaster] getName]
            set new_master [next_master $master -1]
            if {$new_master eq ""} continue
            swap $cell $new_master
            set trial [hold_path $endpoint $through]
            set room [setup_room $cell]
            swap $cell $master
            if {![llength $trial] || $room < $::hold_setup_margin} continue
            set gain [expr {[lindex $trial 0] - $slack}]
            if {$gain <= 0.05} continue
            if {![llength $best]} {
                set better 1
            } elseif {[lindex $best 0] >= $need} {
                set better [expr {$gain >= $need && $gain < [lindex $best 0]}]
            } else {
                set better [expr {$gain > [lindex $best 0]}]
            }
            if {$better} {
                set best [list $gain $cell $master $new_master $room]
            }
        }
        if {![llength $best]} {
            return [format "hold %.1f ps, no cell of its path with a slower flavour and %.0f ps of setup room" \
                $slack $::hold_setup_margin]
        }
        lassign $best gain cell master new_master room
        swap $cell $new_master
        set faults [guard_failures $::base]
        if {[llength $faults]} {
            swap $cell $master
            return "hold [format %.1f $slack] ps; the best swap, $cell, broke [lindex $faults 0]"
        }
        record_swap $cell $master $new_master [format \
            "hold at FF of %s (%s): %+.1f ps to %.1f ps; setup slack through the cell %.1f ps at SS" \
            $endpoint $origin $gain [expr {$slack + $gain}] $room]
    }
    set path [hold_path $endpoint $through]
    return [format "hold %.1f ps after %d swaps" [lindex $path 0] $::hold_steps]
}

# endpoints of the flow's SDC at FF below the target
set hold_left {}
set flow_fails {}
foreach path_end [find_timing_paths -path_delay min -corner fast -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max $hold_target] {
    lappend flow_fails [get_full_name [get_property $path_end endpoint]]
}
foreach endpoint $flow_fails {
    set result [fix_hold $endpoint {} "flow SDC"]
    if {$result ne ""} {
        lappend hold_left "$endpoint (flow SDC): $result"
    }
}

# then each sign-off mode's failing endpoints, through that mode's path
proc fix_mode_fails {results} {
    set left {}
    set treated [dict create]
    foreach mode $::modes {
        foreach fail [dict get $results $mode fast fails] {
            lassign $fail endpoint slack pins
            # the modes share most paths
            if {[dict exists $treated "$endpoint $pins"]} continue
            dict set treated "$endpoint $pins" 1
            set result [fix_hold $endpoint [split $pins " "] "$mode mode, [format %.1f $slack] ps there"]
            if {$result ne ""} {
                lappend left "$endpoint ($mode mode): $result"
            }
        }
    }
    return $left
}
lappend hold_left {*}[fix_mode_fails $before_modes]

# --- the database, and the modes timed again on it

proc check_layout {} {
    lassign $::state_before cells_before wires_before
    lassign [layout_state $::block] cells_after wires_after
    set faults {}
    if {[dict size $cells_before] != [dict size $cells_after]} {
        lappend faults "[dict size $cells_before] instances before, [dict size $cells_after] after"
    }
    dict for {name state} $cells_after {
        if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
            lappend faults "instance $name changed beyond its flavour"
        }
    }
    foreach name [changed_wires $wires_before $wires_after] {
        lappend faults "net $name changed its wire"
    }
    if {[llength $faults]} {
        error "the swaps changed the layout: [join [lrange $faults 0 9] {; }]"
    }
}

check_layout
write_db $output_db
set after_modes [run_modes $output_db after]
for {set round 1} {$round <= $mode_rounds} {incr round} {
    set open 0
    foreach mode $modes {
        incr open [llength [dict get $after_modes $mode fast fails]]
    }
    if {!$open} break
    set before_count [llength $swaps]
    set round_left [fix_mode_fails $after_modes]
    if {[llength $swaps] == $before_count} {
        lappend hold_left {*}$round_left
        break
    }
    check_layout
    write_db $output_db
    set after_modes [run_modes $output_db after]
}

# --- report

sta::find_timing_cmd 0
read_sinks $all_sinks
set clock_after [clock_lines after]
set timing_after [timing_lines after]
set slvt_after [slvt_count]

set masters [dict create]
foreach swap $swaps {
    dict incr masters "[lindex $swap 1] -> [lindex $swap 2]"
}
say "input $input_db with $input_spef; output $output_db"
say "swaps: [llength $swaps] ($clock_swaps on the clock tree, [expr {[llength $swaps] - $clock_swaps}] for hold)"
dict for {pair count} $masters {
    say "  $count x $pair"
}
say "clock pass stopped: $clock_stop"
say "clock, extracted parasitics (the ECO's SPEF), arrival midway between early and late, ps; targets: skew $skew_target, insertion $insertion_target at SS"
foreach line [concat $clock_before $clock_after] {
    say $line
}
say "flow SDC, extracted parasitics, ps"
foreach line [concat $timing_before $timing_after] {
    say $line
}
say "sign-off modes, each corner in a session of its own, ps; before"
foreach line [mode_lines $before_modes] {
    say $line
}
say "after"
foreach line [mode_lines $after_modes] {
    say $line
}
foreach mode $modes {
    foreach fail [dict get $after_modes $mode fast fails] {
        say [format "  hold still failing at FF in %s: %s %.1f ps" $mode [lindex $fail 0] [lindex $fail 1]]
    }
}
say "hold endpoints left: [llength $hold_left]"
foreach line $hold_left {
    say "  $line"
}
say [format "SLVT cells: %d of %d before (%.2f %%), %d of %d after (%.2f %%)" \
    [lindex $slvt_before 0] [lindex $slvt_before 1] [expr {100.0 * [lindex $slvt_before 0] / [lindex $slvt_before 1]}] \
    [lindex $slvt_after 0] [lindex $slvt_after 1] [expr {100.0 * [lindex $slvt_after 0] / [lindex $slvt_after 1]}]]
say "layout: no instance added, removed, moved or reconnected, and no wire changed"
say "swaps, in order:"
foreach swap $swaps {
    say "  [lindex $swap 0] [lindex $swap 1] -> [lindex $swap 2]: [lindex $swap 3]"
}
say "vt_eco stage [expr {[clock seconds] - $stage_start}] s"
set out [open $report_file w]
puts $out [join $report_lines \n]
close $out
