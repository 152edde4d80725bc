# reads the views in VIEWS_DIR back as the top would. READBACK_PART lef, in
# openroad: the abstract against the netlist's ports. READBACK_PART timing,
# in sta: the netlist, the SPEF and the SDC of each mode at VIEW_CORNER, with
# each port path's slack set beside the sign-off's (SIGNOFF_TIMING, the
# sign-off's timing folder). READBACK_PART model, in sta: each mode's late
# and early Liberty models at VIEW_CORNER in a netlist of its own, the late
# one for the max side and the early one for the min side, each port's slack
# set beside the netlist view's. Each line says what was read; a view that is
# missing, does not parse or does not match stops the script.
source [file join [file dirname [info script]] settings.tcl]

set views_dir $::env(VIEWS_DIR)
set part $::env(READBACK_PART)

proc fail {message} {
    puts "READBACK FAIL: $message"
    exit 1
}

proc need_file {path} {
    if {![file exists $path] || [file size $path] == 0} {
        fail "missing or empty view $path"
    }
}

# the top module's port bits, from its declarations
proc netlist_ports {netlist} {
    set ports {}
    set netlist_in [open $netlist]
    while {[gets $netlist_in line] >= 0} {
        if {[regexp {^\s*(input|output|inout)\s+\[(\d+):(\d+)\]\s+([^\s;]+)\s*;} $line -> direction high low name]} {
            for {set bit $low} {$bit <= $high} {incr bit} {
                dict set ports "$name\[$bit\]" $direction
            }
        } elseif {[regexp {^\s*(input|output|inout)\s+([^\s;\[]+)\s*;} $line -> direction name]} {
            dict set ports $name $direction
        } elseif {[regexp {^\s*(wire|endmodule)\M} $line]} {
            break
        }
    }
    close $netlist_in
    return $ports
}

set netlist $views_dir/$design.v
need_file $netlist
set ports [netlist_ports $netlist]
if {[dict size $ports] == 0} {
    fail "no port declarations in $netlist"
}

if {$part eq "lef"} {
    set lef [expr {[info exists ::env(READBACK_LEF)] ? $::env(READBACK_LEF) : "$views_dir/$design.lef"}]
    need_file $lef
    read_lef $tech_lef
    read_lef $lef
    set master [[ord::get_db] findMaster $design]
    if {$master eq "NULL"} {
        fail "$lef has no macro $design"
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    set width [$master getWidth]
    set height [$master getHeight]
    puts "LEF $lef: macro $design, [format %.3f [expr {double($width) / $dbu}]] x [format %.3f [expr {double($height) / $dbu}]] um, class [$master getType]"

    # obstructions by layer
    set obstructions [dict create]
    foreach box [$master getObstructions] {
        dict lappend obstructions [[$box getTechLayer] getName] \
            [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    puts "LEF obstructions on [join [lsort [dict keys $obstructions]] {, }]"

    # a pin is open when no obstruction of its layer comes nearer than the
    # layer's least spacing, and a signal pin when it also touches the edge
    set blocked {}
    set inland {}
    set edge_count [dict create west 0 north 0 south 0 east 0]
    set signal_pins 0
    set power_shapes 0
    set lef_pins {}
    foreach mterm [$master getMTerms] {
        set name [$mterm getName]
        set signal [expr {[$mterm getSigType] ni {POWER GROUND}}]
        if {$signal} {
            lappend lef_pins $name
            incr signal_pins
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set layer [$box getTechLayer]
                set layer_name [$layer getName]
                set reach [expr {[$layer getSpacing] - 1}]
                set x1 [expr {[$box xMin] - $reach}]
                set y1 [expr {[$box yMin] - $reach}]
                set x2 [expr {[$box xMax] + $reach}]
                set y2 [expr {[$box yMax] + $reach}]
                if {[dict exists $obstructions $layer_name]} {
                    foreach obstruction [dict get $obstructions $layer_name] {
                        lassign $obstruction ox1 oy1 ox2 oy2
                        if {$ox1 < $x2 && $ox2 > $x1 && $oy1 < $y2 && $oy2 > $y1} {
                            lappend blocked "$name ($layer_name)"
                            break
                        }
                    }
                }
                if {!$signal} {
                    incr power_shapes
                    continue
                }
                if {[$box xMin] == 0} {
                    dict incr edge_count west
                } elseif {[$box yMax] == $height} {
                    dict incr edge_count north
                } elseif {[$box yMin] == 0} {
                    dict incr edge_count south
                } elseif {[$box xMax] == $width} {
                    dict incr edge_count east
                } else {
                    lappend inland $name
                }
            }
        }
    }
    puts "LEF pins: $signal_pins signal pins, west [dict get $edge_count west], north [dict get $edge_count north], south [dict get $edge_count south], east [dict get $edge_count east]; $power_shapes supply pin shapes"
    set missing {}
    foreach port [dict keys $ports] {
        if {$port ni $lef_pins} { lappend missing $port }
    }
    set extra {}
    foreach pin $lef_pins {
        if {![dict exists $ports $pin]} { lappend extra $pin }
    }
    puts "netlist $netlist: [dict size $ports] ports; [llength $missing] without a LEF pin, [llength $extra] LEF pins not in the netlist"
    puts "pin shapes under an obstruction or nearer than its spacing: [llength $blocked]"
    set problems {}
    if {[llength $blocked]} { lappend problems "[llength $blocked] pin shapes obstructed, first [lrange $blocked 0 4]" }
    if {[llength $inland]} { lappend problems "[llength $inland] signal pins off the edge, first [lrange $inland 0 4]" }
    if {[llength $missing]} { lappend problems "ports without a pin: [lrange $missing 0 4]" }
    if {[llength $extra]} { lappend problems "pins not in the netlist: [lrange $extra 0 4]" }
    if {[llength $problems]} {
        fail [join $problems "; "]
    }
    puts "READBACK PASS: LEF"
    exit 0
}

if {$part ni {timing model}} {
    fail "READBACK_PART is $part, not lef, timing or model"
}

# timing views of one corner
set corner $::env(VIEW_CORNER)
switch $corner {
    ss { set corner_libs $slow_libs }
    tt { set corner_libs [string map {_SS_ _TT_} $slow_libs] }
    ff { set corner_libs $fast_libs }
    default { fail "VIEW_CORNER is $corner, not ss, tt or ff" }
}
set work_dir $::env(VIEWS_WORK)
set modes [expr {[info exists ::env(READBACK_MODES)] ? $::env(READBACK_MODES) : {func bist shift capture}}]
# bist mode has func's constraints but for case analysis that holds the same
# values, so func's models serve it
set model_of [dict create func func bist func shift shift capture capture]
# the views' port slacks must be the sign-off's within this many ps
set tolerance 1.0
set results {}

# the output of a script run in the caller's scope; an error stops the readback
proc capture {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} result]
    set text [sta::redirect_string_end]
    if {$failed} {
        fail "$script: $result $text"
    }
    return $text
}

proc read_text {path} {
    need_file $path
    set text_in [open $path]
    set text [read $text_in]
    close $text_in
    return $text
}

# a flat name of the layout as the netlist view gives it: the slashes inside
# the instance name escaped, the last one left to part the pin
proc netlist_pin {name} {
    if {[dict exists $::ports $name]} {
        return [get_ports $name]
    }
    set slash [string last / $name]
    set instance [string range $name 0 [expr {$slash - 1}]]
    set pin [string range $name [expr {$slash + 1}] end]
    set found [get_pins -quiet "[string map {/ \\/} $instance]/$pin"]
    if {$found eq ""} {
        fail "pin $name not found in the netlist view"
    }
    return $found
}

# the class of a port path: inputs by their setup and hold side, outputs too
proc port_class {side start end} {
    set way [expr {[dict exists $::ports $start] && [dict get $::ports $start] eq "input" ? "from inputs" : "to outputs"}]
    return "$way [expr {$side eq {max} ? {setup} : {hold}}]"
}

# compares port slacks, {key} -> {reference slack, view slack or none}, in ps;
# prints the worst of each class side by side and the largest difference, and
# records a miss over the tolerance, an untimed path and a negative slack
proc compare {label reference_name pairs} {
    set worst [dict create]
    set largest 0.0
    set largest_at ""
    set untimed {}
    set negative {}
    dict for {key pair} $pairs {
        lassign $key side start end
        lassign $pair reference view
        set class [port_class $side $start $end]
        if {$view eq "none"} {
            lappend untimed "$class $start to $end"
            continue
        }
        if {$view < 0} {
            lappend negative "$class $start to $end [format %.1f $view] ps"
        }
        set difference [expr {abs($view - $reference)}]
        if {$difference > $largest} {
            set largest $difference
            set largest_at "$class $start to $end: view [format %.1f $view] ps, $reference_name [format %.1f $reference] ps"
        }
        if {![dict exists $worst $class] || $reference < [lindex [dict get $worst $class] 0]} {
            dict set worst $class [list $reference $view]
        }
    }
    foreach class {{from inputs setup} {from inputs hold} {to outputs setup} {to outputs hold}} {
        if {[dict exists $worst $class]} {
            lassign [dict get $worst $class] reference view
            puts [format "  %s, %s: %s %.1f ps, view %.1f ps" $label $class $reference_name $reference $view]
        }
    }
    puts [format "  %s: %d port paths compared, largest difference %.2f ps%s" $label [dict size $pairs] $largest \
        [expr {$largest_at eq "" ? "" : " ($largest_at)"}]]
    if {![dict size $pairs]} {
        lappend ::results "$label: no port path to compare"
    }
    if {[llength $untimed]} {
        lappend ::results "$label: [llength $untimed] port paths not timed by the view, first [lrange $untimed 0 2]"
    }
    set misses {}
    if {[llength $negative]} {
        lappend misses "$label: [llength $negative] port paths read a negative slack, first [lrange $negative 0 2]"
    }
    if {$largest > $::tolerance} {
        lappend misses "$label: port slack differs from the $reference_name's by [format %.2f $largest] ps, over $::tolerance ps ($largest_at)"
    }
    foreach miss $misses {
        lappend ::results $miss
    }
}

# the worst slack in ps of the paths that the arguments select, or "none";
# the path objects stay inside the procedure, since a path kept past the
# next link of the netlist crashes the timer when it is freed
proc worst_slack {args} {
    set path_ends [find_timing_paths {*}$args -group_path_count 1]
    if {![llength $path_ends]} {
        return none
    }
    return [sta::time_sta_ui [[lindex $path_ends 0] slack]]
}

if {$part eq "timing"} {
    set spef $views_dir/$design.spef
    set signoff_timing $::env(SIGNOFF_TIMING)
    need_file $spef
    foreach mode $modes {
        need_file $views_dir/${design}_${mode}_$corner.sdc
    }
    foreach lib $corner_libs {
        read_liberty $lib
    }
    read_verilog $netlist
    link_design $design
    puts "netlist $netlist: [llength [get_cells *]] instances, [llength [get_ports *]] ports, linked against the $corner cell libraries"

    set spef_messages [capture {read_spef $spef}]
    if {[regexp {Error|not found} $spef_messages]} {
        fail "SPEF: $spef_messages"
    }

    # a driver without parasitics passes only when its net has no load
    set annotation [capture {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        fail "SPEF: no annotation report: $annotation"
    }
    set loaded_unannotated {}
    foreach line [split $annotation \n] {
        set name [string trim $line]
        if {$name eq "" || [string match Found* $name]} continue
        set pin [get_pins -quiet $name]
        if {$pin ne ""} {
            set nets [get_nets -quiet -of_objects $pin]
        } elseif {[get_ports -quiet $name] ne ""} {
            set nets [get_nets -quiet $name]
        } else {
            fail "SPEF: unannotated driver $name not found in the netlist"
        }
        set loads 0
        foreach net $nets {
            if {$net eq "NULL"} continue
            foreach load [get_pins -quiet -of_objects $net] {
                if {[get_property $load direction] eq "input"} { incr loads }
            }
            foreach port [get_ports -quiet -of_objects $net] {
                if {[get_property $port direction] eq "output"} { incr loads }
            }
        }
        if {$loads > 0} {
            lappend loaded_unannotated $name
        }
    }
    puts "SPEF $spef: read; $unannotated drivers without parasitics, [llength $loaded_unannotated] of them with a load"
    if {[llength $loaded_unannotated]} {
        fail "SPEF leaves [llength $loaded_unannotated] loaded drivers unannotated, first [lrange $loaded_unannotated 0 4]"
    }

    foreach mode $modes {
        set sdc $views_dir/${design}_${mode}_$corner.sdc
        set sdc_text [read_text $sdc]
        if {[regexp -line {^\s*source\s} $sdc_text]} {
            fail "$sdc sources another file"
        }
        # the netlist is read and linked again to clear the last mode's SDC
        read_verilog $netlist
        link_design $design
        set spef_messages [capture {read_spef $spef}]
        set sdc_messages [capture {read_sdc $sdc}]
        if {[regexp {Warning|Error} $sdc_messages]} {
            fail "$sdc: [string trim $sdc_messages]"
        }
        set setup_messages [capture {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks}]
        set setup_lines [lsearch -all -inline -regexp [split $setup_messages \n] {\S}]
        set inputs [regexp -all -line {^set_input_delay} $sdc_text]
        set outputs [regexp -all -line {^set_output_delay} $sdc_text]
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
        puts [format "SDC %s: %d input and %d output delays; worst setup %.1f ps, hold %.1f ps" $sdc $inputs $outputs $setup $hold]
        if {![llength $setup_lines]} {
            puts "  check_setup: clean"
        } else {
            puts "  check_setup: [llength $setup_lines] lines, first [lrange $setup_lines 0 3]"
            lappend results "$mode: check_setup lists [lindex $setup_lines 0]"
        }
        if {$setup < 0 || $hold < 0} {
            lappend results "$mode: the SDC view reads a negative slack (setup [format %.1f $setup] ps, hold [format %.1f $hold] ps)"
        }

        # the sign-off's facts of this mode and corner: each endpoint's worst
        # slack, in ns, and its start point; those whose path starts or ends
        # at a port are set beside the view's slack on the same path
        set facts $signoff_timing/$mode/[string toupper $corner]/sta.tsv
        # the view's worst path at each endpoint, from the inputs and to the
        # outputs, with its start point
        set view_ends [dict create]
        foreach side {max min} {
            foreach option {-from -to} ends {all_inputs all_outputs} {
                foreach path_end [find_timing_paths $option [$ends] -path_delay $side -group_path_count 100000000 -endpoint_path_count 1] {
                    set end_pin [get_full_name [$path_end pin]]
                    set start_pin [get_full_name [get_property $path_end startpoint]]
                    set key [list $side [string map {\\ {}} $start_pin] [string map {\\ {}} $end_pin]]
                    set slack [sta::time_sta_ui [$path_end slack]]
                    if {![dict exists $view_ends $key] || $slack < [dict get $view_ends $key]} {
                        dict set view_ends $key $slack
                    }
                }
            }
        }
        unset -nocomplain path_end
        set slack_lines 0
        set pairs [dict create]
        foreach line [split [read_text $facts] \n] {
            set fields [split $line \t]
            if {[lindex $fields 0] ne "slack"} continue
            incr slack_lines
            lassign $fields kind side role at_port value end start
            if {[llength $fields] != 7 || $side ni {max min} || ![string is double -strict $value]} {
                fail "$facts: unparsed slack line: $line"
            }
            if {$at_port ne "1" && !([dict exists $ports $start] && [dict get $ports $start] eq "input")} continue
            set key [list $side $start $end]
            set view [expr {[dict exists $view_ends $key] ? [dict get $view_ends $key] : [worst_slack -from [netlist_pin $start] -to [netlist_pin $end] -path_delay $side]}]
            dict set pairs $key [list [expr {$value * 1000.0}] $view]
        }
        if {$slack_lines == 0} {
            fail "$facts holds no slack line"
        }
        compare "SDC $mode $corner" sign-off $pairs

        # each port's worst slack on the view, for the model's readback
        set port_slacks {}
        dict for {port direction} $ports {
            if {$port eq "clk"} continue
            foreach side {max min} {
                set option [expr {$direction eq "input" ? "-from" : "-to"}]
                set slack [worst_slack $option [get_ports $port] -path_delay $side]
                if {$slack ne "none"} {
                    lappend port_slacks "$side $port $slack"
                }
            }
        }
        set slacks_out [open $work_dir/port_slacks_${mode}_$corner.txt w]
        puts $slacks_out [join $port_slacks \n]
        close $slacks_out
        puts "  [llength $port_slacks] port slacks written for the model's readback"
    }
} else {
    foreach lib $corner_libs {
        read_liberty $lib
    }
    # the model in a netlist of its own: its cell, each pin on a port of the
    # same name (buses by their bits)
    set wrapper $work_dir/${design}_model.v
    set bus_direction [dict create]
    set bus_bits [dict create]
    dict for {port direction} $ports {
        if {[regexp {^(.*)\[(\d+)\]$} $port -> bus bit]} {
            dict set bus_direction $bus $direction
            dict lappend bus_bits $bus $bit
        } else {
            dict set bus_direction $port $direction
        }
    }
    set declarations {}
    set connections {}
    dict for {bus direction} $bus_direction {
        if {[dict exists $bus_bits $bus]} {
            set bits [lsort -integer [dict get $bus_bits $bus]]
            lappend declarations "  $direction \[[lindex $bits end]:[lindex $bits 0]\] $bus;"
        } else {
            lappend declarations "  $direction $bus;"
        }
        lappend connections ".$bus\($bus\)"
    }
    set wrapper_out [open $wrapper w]
    puts $wrapper_out "module ${design}_model ([join [dict keys $bus_direction] {, }]);"
    puts $wrapper_out [join $declarations \n]
    puts $wrapper_out "  $design u_block ([join $connections {, }]);"
    puts $wrapper_out endmodule
    close $wrapper_out

    set read_models {}
    foreach mode $modes {
        set model [dict get $model_of $mode]
        # the late model serves the max side, the early one the min side
        foreach name {late early} side {max min} {
            set liberty $views_dir/${design}_${model}_${corner}_$name.lib
            set library ${design}_${model}_${corner}_$name
            need_file $liberty
            if {"$model $name" ni $read_models} {
                read_liberty -$side $liberty
                lappend read_models "$model $name"
            }
            set cell [get_lib_cells -quiet $library/$design]
            if {$cell eq ""} {
                fail "$liberty has no cell $design"
            }
            set model_pins [lmap pin [get_lib_pins $library/$design/*] {get_name $pin}]
            set missing {}
            foreach port [dict keys $ports] {
                if {$port ni $model_pins} {
                    lappend missing $port
                }
            }
            set arcs [dict create]
            foreach arc_set [$cell timing_arc_sets] {
                dict incr arcs [$arc_set role]
            }
            set arc_text {}
            dict for {role count} $arcs {
                lappend arc_text "$count $role"
            }
            puts "Liberty $liberty ($mode, $side side): cell $design, [llength $model_pins] pins, [llength $missing] ports without a pin; arc sets: [join $arc_text {, }]"
            if {[llength $missing]} {
                lappend results "$liberty: ports without a pin: [lrange $missing 0 4]"
            }
            if {![dict size $arcs]} {
                lappend results "$liberty: no timing arcs"
            }
        }

        # the mode's SDC view as numbers: each port delay against the ideal
        # clock edge, the reference register's arrival added (late for the
        # max side, early for the min side, as the timer takes the reference
        # pin for inputs and outputs alike); the clock, its uncertainty,
        # drivers, loads and derates as the view gives them. The models'
        # arcs already carry the block's derates and the mode's case
        # analysis, so the block's instance is underated.
        set sdc_text [read_text $views_dir/${design}_${mode}_$corner.sdc]
        if {![regexp -line {^# reference register rising edge ([-\d.]+) ps early, ([-\d.]+) ps late} $sdc_text -> early late]} {
            fail "the $mode SDC view at $corner gives no reference register arrival"
        }
        set model_lines {}
        foreach line [split $sdc_text \n] {
            if {[regexp {^set_(input|output)_delay (\S+) (.* -(min|max) .*) -reference_pin \[get_pins \{[^\}]*\}\] (.*)$} $line -> direction delay options side targets]} {
                set arrival [expr {$side eq "max" ? $late : $early}]
                set number [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
                lappend model_lines [format "set_%s_delay %.3f %s %s" $direction $number $options $targets]
            } elseif {[string match set_*put_delay* $line]} {
                fail "unparsed port delay in the $mode SDC view at $corner: $line"
            } elseif {[regexp {^(create_clock|set_propagated_clock|set_clock_uncertainty|set_driving_cell|set_load|set_timing_derate) } $line]} {
                lappend model_lines $line
            }
        }
        foreach derate_side {early late} {
            lappend model_lines "set_timing_derate -$derate_side -cell_delay 1.0 \[get_cells u_block\]"
            lappend model_lines "set_timing_derate -$derate_side -cell_check 1.0 \[get_cells u_block\]"
        }
        set model_sdc $work_dir/${design}_model_${mode}_$corner.sdc
        set sdc_out [open $model_sdc w]
        puts $sdc_out [join $model_lines \n]
        close $sdc_out

        read_verilog $wrapper
        link_design ${design}_model
        set sdc_messages [capture {read_sdc $model_sdc}]
        if {[regexp {Warning|Error} $sdc_messages]} {
            fail "$model_sdc: [string trim $sdc_messages]"
        }

        # the netlist view's worst slack at each port, from the timing part
        set pairs [dict create]
        foreach line [split [read_text $work_dir/port_slacks_${mode}_$corner.txt] \n] {
            if {$line eq ""} continue
            if {[llength $line] != 3 || ![string is double -strict [lindex $line 2]]} {
                fail "unparsed port slack: $line"
            }
            lassign $line side port reference
            set option [expr {[dict get $ports $port] eq "input" ? "-from" : "-to"}]
            set view [worst_slack $option [get_ports $port] -path_delay $side]
            set key [expr {$option eq "-from" ? [list $side $port u_block] : [list $side u_block $port]}]
            dict set pairs $key [list $reference $view]
        }
        compare "Liberty $mode $corner" "netlist view" $pairs
    }
}

if {[llength $results]} {
    fail [join $results "; "]
}
puts "READBACK PASS: $part at $corner"
