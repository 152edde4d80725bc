# the timing models of one mode (VIEW_MODE func, shift or capture) at one
# corner (VIEW_CORNER ss, tt or ff), in sta, from the netlist, SPEF and SDC
# views in VIEWS_DIR, whose port slacks are the sign-off's. bist mode has
# func's constraints but for its case analysis, which holds the same values,
# so func's models serve it.
#
# Two models a mode and corner, for a top that reads the late one for its max
# (setup) analysis and the early one for its min (hold) analysis:
#   woad_tpr_MODE_CORNER_late.lib   clock to output, late
#   woad_tpr_MODE_CORNER_early.lib  clock to output, early
# Both hold the same setup and hold checks at the inputs. write_timing_model
# gives the pins, capacitances and arcs, but it drops the derates while it
# measures and holds one clock-to-output table an arc, the late one, for
# setup and hold alike; so every value is measured again here, with the
# mode's derates, and written into a copy of its model.
#
# VIEWS_LIB_PART characterise: on the netlist view with the mode's SDC view,
# write_timing_model into VIEWS_WORK, then each input's setup and hold margin
# and each output's late and early clock-to-output delay, from the ports
# before their drivers.
# VIEWS_LIB_PART split: the model in a netlist of its own, timed as the views'
# readback times it (the SDC view's clock, drivers, loads and derates, the
# derate on the block's instance 1.0, since the arcs carry the block's), for
# the delay that the top gives each driver at the model's pins; that delay is
# taken out of each arc, and the late and early models are written.
source [file join [file dirname [info script]] settings.tcl]

set mode $::env(VIEW_MODE)
set corner $::env(VIEW_CORNER)
set views_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set part $::env(VIEWS_LIB_PART)

if {$mode ni {func shift capture}} {
    error "VIEW_MODE is $mode, not func, shift or capture"
}
if {$part ni {characterise split}} {
    error "VIEWS_LIB_PART is $part, not characterise or split"
}
# TT takes the SS files' TT twins; the macro has one, typical view for all three
switch $corner {
    ss { set corner_libs $slow_libs }
    tt { set corner_libs [string map {_SS_ _TT_} $slow_libs] }
    ff { set corner_libs $fast_libs }
    default { error "VIEW_CORNER is $corner, not ss, tt or ff" }
}
foreach lib $corner_libs {
    read_liberty $lib
}

set library ${design}_${mode}_$corner
set sdc_view $views_dir/${library}.sdc
set raw_lib $work_dir/${library}.raw.lib
set measured_file $work_dir/${library}.arcs
# the side of the analysis that each model serves
set model_sides {late max early min}

# the output of a script, with its warnings; an error stops the script
proc messages_of {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        error "$script: $result $text"
    }
    return $text
}

proc read_text {path} {
    if {![file exists $path] || [file size $path] == 0} {
        error "missing or empty file $path"
    }
    set text_in [open $path]
    set text [read $text_in]
    close $text_in
    return $text
}

# the port bits of the netlist view and their directions
proc port_directions {} {
    set directions [dict create]
    foreach port [get_ports *] {
        dict set directions [get_full_name $port] [get_property $port direction]
    }
    return $directions
}

if {$part eq "characterise"} {
    read_verilog $views_dir/$design.v
    link_design $design
    set spef_messages [messages_of {read_spef $views_dir/$design.spef}]
    if {[regexp {Error|not found} $spef_messages]} {
        error "SPEF: $spef_messages"
    }
    set sdc_messages [messages_of {read_sdc $sdc_view}]
    if {[regexp {Warning|Error} $sdc_messages]} {
        error "$sdc_view: [string trim $sdc_messages]"
    }
    # An input's margin, as write_timing_model defines it but with the
    # derates: the data delay from the port to the check, less the clock
    # delay from the clock port to the checking register, plus the check
    # (setup); the clock delay less the data delay plus the check (hold);
    # the largest over every endpoint. Both delays count from the ports
    # before their drivers. With one arrival at the port, the worst slack of
    # each path group is its largest margin.
    set margins [dict create]
    set delays [dict create]
    set loads [dict create]
    dict for {port direction} [port_directions] {
        if {$port eq "clk"} continue
        foreach side {max min} {
            foreach rf {rise fall} {
                if {$direction eq "input"} {
                    foreach path_end [find_timing_paths -${rf}_from [get_ports $port] -path_delay $side \
                            -group_path_count 1 -endpoint_path_count 1] {
                        if {[$path_end is_output_delay] || [$path_end is_unconstrained]} {
                            error "$port: a path from the input to an output or an unconstrained path, which the model does not hold"
                        }
                        set port_arrival [sta::time_sta_ui [[[$path_end path] start_path] arrival]]
                        set data [expr {[sta::time_sta_ui [$path_end data_arrival_time]] - $port_arrival}]
                        set clock [sta::time_sta_ui [$path_end target_clk_delay]]
                        set check [sta::time_sta_ui [$path_end margin]]
                        set margin [expr {$side eq "max" ? $data - $clock + $check : $clock - $data + $check}]
                        if {![dict exists $margins $port $side $rf] || $margin > [dict get $margins $port $side $rf]} {
                            dict set margins $port $side $rf $margin
                        }
                    }
                } else {
                    # the output's arrival counts from the clock edge at 0
                    foreach path_end [find_timing_paths -${rf}_to [get_ports $port] -path_delay $side \
                            -group_path_count 1 -endpoint_path_count 1] {
                        if {![$path_end is_output_delay]} continue
                        set arrival [sta::time_sta_ui [$path_end data_arrival_time]]
                        if {![dict exists $delays $port $side $rf]} {
                            dict set delays $port $side $rf $arrival
                        } else {
                            dict set delays $port $side $rf [tcl::mathfunc::$side [dict get $delays $port $side $rf] $arrival]
                        }
                    }
                }
            }
        }
        if {$direction eq "output"} {
            dict set loads $port [sta::capacitance_sta_ui [sta::port_ext_pin_cap [get_ports $port] max]]
        }
    }
    if {![dict size $margins] && ![dict size $delays]} {
        error "$mode at $corner: no path from an input or to an output"
    }
    # the pins, capacitances and arcs of the model, whose values are
    # replaced; written last, since the session's delays at the output ports
    # differ after it (the last net's wire delay reads 0)
    write_timing_model -library_name $library -cell_name $design $raw_lib
    set measured_out [open $measured_file w]
    puts $measured_out [list set margins $margins]
    puts $measured_out [list set delays $delays]
    puts $measured_out [list set loads $loads]
    close $measured_out
    puts "$mode $corner: [dict size $margins] inputs and [dict size $delays] outputs measured; $raw_lib written"
    exit 0
}

# split: the top's delays at the model's pins
source $measured_file
read_liberty $raw_lib

# the model in a netlist of its own, each pin on a port of the same name,
# the ports those that the netlist view declares (buses by their bits)
set bus_direction [dict create]
set bus_bits [dict create]
set netlist_in [open $views_dir/$design.v]
while {[gets $netlist_in line] >= 0} {
    if {[regexp {^\s*(input|output)\s+\[(\d+):(\d+)\]\s+([^\s;]+)\s*;} $line -> direction high low name]} {
        dict set bus_direction $name $direction
        dict set bus_bits $name [list $high $low]
    } elseif {[regexp {^\s*(input|output)\s+([^\s;\[]+)\s*;} $line -> direction name]} {
        dict set bus_direction $name $direction
    } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
        break
    }
}
close $netlist_in
if {![dict size $bus_direction]} {
    error "no port declarations in $views_dir/$design.v"
}
set declarations {}
set connections {}
dict for {name direction} $bus_direction {
    if {[dict exists $bus_bits $name]} {
        lassign [dict get $bus_bits $name] high low
        lappend declarations "  $direction \[$high:$low\] $name;"
    } else {
        lappend declarations "  $direction $name;"
    }
    lappend connections ".$name\($name\)"
}
set wrapper $work_dir/${library}_split.v
set wrapper_out [open $wrapper w]
puts $wrapper_out "module ${design}_model ([join [dict keys $bus_direction] {, }]);"
puts $wrapper_out [join $declarations \n]
puts $wrapper_out "  $design u_block ([join $connections {, }]);"
puts $wrapper_out endmodule
close $wrapper_out
read_verilog $wrapper
link_design ${design}_model

# the SDC view's clock, drivers, loads and derates, as the readback reads
# them, the block's instance underated, and every input at the clock edge
set top_lines {}
foreach line [split [read_text $sdc_view] \n] {
    if {[regexp {^(create_clock|set_propagated_clock|set_clock_uncertainty|set_driving_cell|set_load|set_timing_derate) } $line]} {
        lappend top_lines $line
    }
}
foreach side {early late} {
    lappend top_lines "set_timing_derate -$side -cell_delay 1.0 \[get_cells u_block\]"
    lappend top_lines "set_timing_derate -$side -cell_check 1.0 \[get_cells u_block\]"
}
set top_sdc $work_dir/${library}_split.sdc
set sdc_out [open $top_sdc w]
puts $sdc_out [join $top_lines \n]
close $sdc_out
set sdc_messages [messages_of {read_sdc $top_sdc}]
if {[regexp {Warning|Error} $sdc_messages]} {
    error "$top_sdc: [string trim $sdc_messages]"
}
set data_inputs {}
foreach port [all_inputs] {
    if {[get_full_name $port] ne "clk"} {
        lappend data_inputs $port
    }
}
foreach side {max min} {
    set_input_delay 0 -clock clk -$side -add_delay $data_inputs
}
sta::worst_slack_cmd max

# a pin's arrival for one edge and side; clock true for the propagated clock
proc pin_arrival {pin_name rf side clock} {
    set pin [get_pins $pin_name]
    set vertex [lindex [$pin vertices] 0]
    set arrivals {}
    set paths [$vertex path_iterator $rf $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {\(clock prop} [$path tag]] == $clock} {
            lappend arrivals [sta::time_sta_ui [$path arrival]]
        }
    }
    $paths finish
    if {[llength $arrivals] != 1} {
        error "$pin_name: [llength $arrivals] $rf $side arrivals, not one"
    }
    return [lindex $arrivals 0]
}

# the top's clock delay to the model: early at a setup check and at an early
# output, late at a hold check and at a late output
set clock_delay [dict create]
foreach side {max min} {
    dict set clock_delay $side [pin_arrival u_block/clk rise $side 1]
}
# each input's driver delay to the model, by edge and side
set input_delay [dict create]
dict for {port by_side} $margins {
    foreach side {max min} {
        foreach rf {rise fall} {
            dict set input_delay $port $side $rf [pin_arrival u_block/$port $rf $side 0]
        }
    }
}

# setup: the margin less the top's input driver delay (late) plus its clock
# delay (early); hold: the margin plus the input driver delay (early) less
# the clock delay (late); clock to output: the arrival less the top's clock
# delay of the same side
set checks [dict create]
dict for {port by_side} $margins {
    dict for {side by_rf} $by_side {
        dict for {rf margin} $by_rf {
            set driver [dict get $input_delay $port $side $rf]
            if {$side eq "max"} {
                set check [expr {$margin - $driver + [dict get $clock_delay min]}]
            } else {
                set check [expr {$margin + $driver - [dict get $clock_delay max]}]
            }
            dict set checks $port $side $rf $check
        }
    }
}
set outputs [dict create]
dict for {port by_side} $delays {
    dict for {side by_rf} $by_side {
        dict for {rf arrival} $by_rf {
            dict set outputs $port $side $rf [expr {$arrival - [dict get $clock_delay $side]}]
        }
    }
}

# a table's value at one load, linear between its points and beyond its ends
proc table_at {index values load} {
    set i 0
    while {$i < [llength $index] - 2 && $load > [lindex $index [expr {$i + 1}]]} {
        incr i
    }
    set x0 [lindex $index $i]
    set x1 [lindex $index [expr {$i + 1}]]
    set y0 [lindex $values $i]
    set y1 [lindex $values [expr {$i + 1}]]
    return [expr {$y0 + ($y1 - $y0) * ($load - $x0) / ($x1 - $x0)}]
}

# the model as write_timing_model wrote it, each check set to its measured
# value and each clock-to-output table shifted so that it gives the measured
# delay where the top looks it up: at the output's load in the SDC view plus
# the pin's own capacitance, the block's net, which the top adds to the
# load. The slope over load stays the driving cell's.
proc model_text {raw_text checks outputs loads side library} {
    set lines {}
    set pin ""
    set timing_type ""
    set pending ""
    set index {}
    set used [dict create]
    foreach line [split $raw_text \n] {
        if {[regexp {^library \(} $line]} {
            set line "library ($library) \{"
        } elseif {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set timing_type ""
            set pin_capacitance ""
        } elseif {$timing_type eq "" && [regexp {^\s*capacitance : ([-\d.eE+]+);} $line -> pin_capacitance]} {
        } elseif {[regexp {^\s*timing_type : (\S+);} $line -> timing_type]} {
        } elseif {[regexp {^\s*(rise|fall)_constraint\(scalar\)} $line -> rf]} {
            set pending [list check $rf]
        } elseif {[regexp {^\s*cell_(rise|fall)\(} $line -> rf]} {
            set pending [list delay $rf]
        } elseif {[regexp {^\s*index_1\("([^"]*)"\);} $line -> index_text]} {
            set index [split [string map {" " ""} $index_text] ,]
        } elseif {$pending ne "" && [regexp {^(\s*)values\("([^"]*)"\);} $line -> indent values_text]} {
            lassign $pending kind rf
            set pending ""
            if {$kind eq "check"} {
                switch $timing_type {
                    setup_rising { set check_side max }
                    hold_rising { set check_side min }
                    default { error "$pin: a $timing_type check, not setup_rising or hold_rising" }
                }
                if {![dict exists $checks $pin $check_side $rf]} {
                    error "$pin: the model has a $timing_type $rf check that no path measured"
                }
                set line [format {%svalues("%.5f");} $indent [dict get $checks $pin $check_side $rf]]
                dict set used "check $pin $check_side $rf" 1
            } elseif {$timing_type eq "rising_edge"} {
                if {![dict exists $outputs $pin $side $rf]} {
                    error "$pin: the model has a clock-to-output $rf arc that no path measured"
                }
                if {$pin_capacitance eq ""} {
                    error "$pin: no capacitance in the model"
                }
                set values [split [string map {" " ""} $values_text] ,]
                set load [expr {[dict get $loads $pin] + $pin_capacitance}]
                set shift [expr {[dict get $outputs $pin $side $rf] - [table_at $index $values $load]}]
                set shifted [lmap value $values {format %.5f [expr {$value + $shift}]}]
                set line "${indent}values(\"[join $shifted ,]\");"
                dict set used "delay $pin $rf" 1
            } elseif {$timing_type ni {min_clock_tree_path max_clock_tree_path}} {
                error "$pin: an arc of type $timing_type, which the split does not know"
            }
        }
        lappend lines $line
    }
    # every measured value must have found its arc
    dict for {pin by_side} $checks {
        dict for {check_side by_rf} $by_side {
            foreach rf [dict keys $by_rf] {
                if {![dict exists $used "check $pin $check_side $rf"]} {
                    error "$pin: a measured $check_side $rf check without its arc in the model"
                }
            }
        }
    }
    dict for {pin by_side} $outputs {
        foreach rf [dict keys [dict get $by_side $side]] {
            if {![dict exists $used "delay $pin $rf"]} {
                error "$pin: a measured clock-to-output $rf delay without its arc in the model"
            }
        }
    }
    return [join $lines \n]
}

set raw_text [read_text $raw_lib]
dict for {name side} $model_sides {
    set model_out [open $views_dir/${library}_$name.lib w]
    puts -nonewline $model_out [model_text $raw_text $checks $outputs $loads $side ${library}_$name]
    close $model_out
}
puts [format "%s %s: %d inputs, %d outputs; top's clock delay %.3f ps early, %.3f ps late; %s and %s written" \
    $mode $corner [dict size $checks] [dict size $outputs] [dict get $clock_delay min] [dict get $clock_delay max] \
    ${library}_late.lib ${library}_early.lib]
