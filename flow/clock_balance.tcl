# Balances a built tree at its leaves, at the slow corner with placement
# parasitics. A control is a leaf driver (a clock gate, or a tree buffer that
# drives flops) or a macro clock pin. Each takes its clock from a tap of the
# ungated tree through a chain of 0 to 4 buffers beside it, chosen so that
# its flops' mean arrival meets one target, and a macro pin arrives
# macro_clock_lead before it. Sourced by flow/cts.tcl after the tree.

proc arrival {pin_name} {
    return [get_property [get_pins $pin_name] arrival_max_rise]
}

proc pin_name {iterm} {
    return [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
}

proc pin_center {iterm} {
    set box [$iterm getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc is_chain {inst} {
    return [string match *_clkhook [$inst getName]]
}

# nets of the ungated tree: from the root through buffers, never a gate
proc ungated_tree_nets {} {
    set nets [list $::root_net]
    set seen [dict create [$::root_net getName] 1]
    set todo [list $::root_net]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]]} continue
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL" || [dict exists $seen [$out getName]]} continue
            dict set seen [$out getName] 1
            lappend nets $out
            lappend todo $out
        }
    }
    return $nets
}

# flops below a gate, through the buffers of its own tree
proc gated_flops {gate} {
    set flops {}
    set todo [list [[$gate findITerm GCLK] getNet]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master]} {
                lappend flops [$inst getName]/CLK
            } elseif {[string match BUF* $master]} {
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend todo $out
                }
            }
        }
    }
    return $flops
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [arrival $pin]}]
    }
    return [expr {$total / [llength $pins]}]
}

# taps: the input pin of every tree buffer on an ungated net
proc tree_taps {} {
    set taps {}
    foreach net [ungated_tree_nets] {
        if {[string match *_clkhook_net [$net getName]]} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {![string match BUF* [[$inst getMaster] getName]] || [is_chain $inst]} continue
            lassign [pin_center $iterm] x y
            lappend taps [list $net [arrival [$inst getName]/A] $x $y [$inst getName]]
        }
    }
    return $taps
}

# nets below a buffer, through buffers: taps there would close a loop
proc downstream_nets {inst} {
    set found [dict create]
    set out [$inst findITerm Y]
    if {$out eq "NULL" || [$out getNet] eq "NULL"} {
        return $found
    }
    set todo [list [$out getNet]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $found [$net getName]]} continue
        dict set found [$net getName] 1
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            if {![string match BUF* [[$load getMaster] getName]]} continue
            set next [[$load findITerm Y] getNet]
            if {$next ne "NULL"} {
                lappend todo $next
            }
        }
    }
    return $found
}

# the chain of a control: rebuilt from the tap net with length buffers
proc set_chain {name length tap_net {tap_x {}} {tap_y {}}} {
    global controls
    set pin [dict get $controls $name pin]
    set old [$pin getNet]
    foreach inst [dict get $controls $name chain] {
        set out [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
    }
    if {[$pin getNet] ne "NULL"} {
        $pin disconnect
    }
    set chain {}
    set net $tap_net
    for {set i 0} {$i < $length} {incr i} {
        incr ::chain_count
        set buffer [odb::dbInst_create $::block $::chain_master c$::chain_count\_clkhook]
        # on another net the first buffer stands at the tap, so that net
        # takes one input and no long wire
        if {$i == 0 && $tap_x ne ""} {
            $buffer setLocation [dbu $tap_x] [dbu $tap_y]
        } else {
            $buffer setLocation [dbu [dict get $controls $name x]] [dbu [dict get $controls $name y]]
        }
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect $net
        set net [odb::dbNet_create $::block c$::chain_count\_clkhook_net]
        [$buffer findITerm Y] connect $net
        lappend chain $buffer
    }
    $pin connect $net
    dict set controls $name chain $chain
    dict set controls $name source $tap_net
    dict set controls $name tap_x $tap_x
    dict set controls $name tap_y $tap_y
    dict set controls $name length $length
}

# where a control's chain starts and its arrival there
proc control_source {name} {
    global controls
    set chain [dict get $controls $name chain]
    if {[llength $chain]} {
        set first [[lindex $chain 0] findITerm A]
    } else {
        set first [dict get $controls $name pin]
    }
    return [list [$first getNet] [arrival [pin_name $first]]]
}

set chain_master [$db findMaster $macro_clock_buffer]
set chain_count 0

# controls, found once on the tree as built
set controls [dict create]
foreach net [ungated_tree_nets] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set flops {}
        if {[string match ICG* $master]} {
            set flops [gated_flops $inst]
        } elseif {[string match BUF* $master]} {
            set out [[$inst findITerm Y] getNet]
            if {$out eq "NULL"} continue
            foreach load [$out getITerms] {
                if {[string match SDFH* [[[$load getInst] getMaster] getName]] && [[$load getMTerm] getName] eq "CLK"} {
                    lappend flops [[$load getInst] getName]/CLK
                }
            }
        }
        if {![llength $flops]} continue
        set box [$inst getBBox]
        dict set controls [$inst getName] [dict create kind [expr {[string match ICG* $master] ? "gate" : "leaf"}] \
            pin $iterm x [um [$box xMin]] y [um [$box yMin]] flops $flops chain {} source $net length 0 \
            tap_x {} tap_y {}]
    }
}
foreach macro $macros {
    set pin [$macro findITerm clk]
    lassign [pin_center $pin] pin_x pin_y
    set box [$macro getBBox]
    if {abs($pin_x - [um [$box xMax]]) < abs($pin_x - [um [$box xMin]])} {
        set x [expr {[um [$box xMax]] + $macro_halo + 0.5}]
    } else {
        set x [expr {[um [$box xMin]] - $macro_halo - 1.0}]
    }
    dict set controls [$macro getName] [dict create kind macro pin $pin x $x y [expr {$pin_y - 0.135}] \
        flops {} chain {} source {} length 0 tap_x {} tap_y {}]
}

# the target: a high percentile of the flops' arrivals, so that most
# controls are delayed and few need an earlier tap
set arrivals {}
dict for {name control} $controls {
    foreach pin [dict get $control flops] {
        lappend arrivals [arrival $pin]
    }
}
set arrivals [lsort -real $arrivals]
set flop_target [lindex $arrivals [expr {int([llength $arrivals] * $clock_target_percentile / 100.0)}]]
set flop_start_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "clock balance: %d controls, %d flops, mean %.1f ps, target %.1f ps (percentile %g)" \
    [dict size $controls] [llength $arrivals] $flop_start_mean $flop_target $clock_target_percentile]

# error of a control: its flops' mean against the target, or its macro pin
# against the target less the lead
proc control_error {name} {
    global controls flop_target
    set control [dict get $controls $name]
    if {[dict get $control kind] eq "macro"} {
        return [expr {[arrival [pin_name [dict get $control pin]]] - ($flop_target - $::macro_clock_lead)}]
    }
    return [expr {[mean_arrival [dict get $control flops]] - $flop_target}]
}

# taps that take other controls' chains add their wire: a few a net
set hooked [dict create]
proc wire_only_delay {} {
    return 2.0
}

set buffer_delay 25.0
set wire_delay_per_um 0.15

# round 0 chooses each control's tap and chain by a model of buffer and wire
# delay; later rounds step a chain one buffer shorter or longer by the
# measured error; a state met before freezes the control in its best state
proc choose_by_model {name desired current_source allow_current} {
    global controls taps hooked
    set control [dict get $controls $name]
    set kind [dict get $control kind]
    set pin [dict get $control pin]
    set x [dict get $control x]
    set y [dict get $control y]
    set below [expr {$kind eq "leaf" ? [downstream_nets [$pin getInst]] : [dict create]}]
    set options $taps
    if {$allow_current} {
        lassign [dict get $::source_arrivals $name] source source_arrival
        set options [concat [list [list $source $source_arrival $x $y {}]] $options]
    }
    set best {}
    set best_cost 1e9
    foreach tap $options {
        lassign $tap net tap_arrival tap_x tap_y tap_inst
        set same [expr {[$net getName] eq $current_source}]
        if {$same && !$allow_current} continue
        if {$tap_inst eq [[$pin getInst] getName] || [dict exists $below [$net getName]]} continue
        set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
        if {$distance > $::macro_clock_reach} continue
        if {$kind ne "macro" && !$same && [dict exists $hooked [$net getName]] && \
            [dict get $hooked [$net getName]] >= $::clock_hooks_per_net} continue
        foreach length {0 1 2 3 4} {
            if {$length == 0 && (!$same || $kind eq "macro")} continue
            set predicted [expr {$tap_arrival + $length * $::buffer_delay + $::wire_delay_per_um * $distance}]
            set cost [expr {abs($predicted - $desired) + 0.02 * $distance + 1.0 * $length + ($same ? 0.0 : 3.0)}]
            if {$cost < $best_cost} {
                set best_cost $cost
                set best [list $net $length $tap_x $tap_y]
            }
        }
    }
    if {$best eq "" && $current_source eq ""} {
        error "no tree buffer within $::macro_clock_reach um of macro $name"
    }
    return $best
}

proc apply_choice {name choice} {
    global controls hooked
    lassign $choice net length tap_x tap_y
    set current [dict get $controls $name source]
    set current_name [expr {$current eq "" ? "" : [$current getName]}]
    if {[$net getName] eq $current_name} {
        if {$length == [dict get $controls $name length]} {
            return 0
        }
        set_chain $name $length $net [dict get $controls $name tap_x] [dict get $controls $name tap_y]
    } else {
        dict incr hooked [$net getName]
        set_chain $name $length $net $tap_x $tap_y
    }
    return 1
}

proc state_key {name} {
    global controls
    return [list [[dict get $controls $name source] getName] [dict get $controls $name length]]
}

set tried [dict create]
set frozen [dict create]
set rehooked [dict create]
set balance_lines {}
for {set round 0} {$round < $clock_balance_rounds} {incr round} {
    set taps [tree_taps]
    set moved 0
    # errors and arrivals of the whole tree first, since each change
    # upsets the timing of the rest until parasitics are estimated again
    set errors [dict create]
    set pin_arrivals [dict create]
    set source_arrivals [dict create]
    dict for {name control} $controls {
        if {[dict get $control kind] eq "macro" && $round == 0} continue
        dict set errors $name [control_error $name]
        dict set pin_arrivals $name [arrival [pin_name [dict get $control pin]]]
        dict set source_arrivals $name [control_source $name]
    }
    dict for {name control} $controls {
        if {[dict exists $frozen $name]} continue
        set kind [dict get $control kind]
        if {$kind eq "macro" && $round == 0} {
            incr moved [apply_choice $name [choose_by_model $name [expr {$flop_target - $macro_clock_lead}] {} 0]]
            continue
        }
        set error [dict get $errors $name]
        if {abs($error) <= $clock_balance_window} continue
        set pin_arrival [dict get $pin_arrivals $name]
        set source [dict get $control source]
        set length [dict get $control length]
        if {$round == 0} {
            set choice [choose_by_model $name [expr {$pin_arrival - $error}] [$source getName] 1]
        } elseif {$error < 0 && $length < 4} {
            set choice [list $source [expr {$length + 1}] {} {}]
        } elseif {$error > 0 && $length > ($kind eq "macro" ? 1 : 0)} {
            set choice [list $source [expr {$length - 1}] {} {}]
        } elseif {$error > 0 && ![dict exists $rehooked $name]} {
            # an earlier tap, once, with the model corrected by this
            # control's own excess over it; undone if it did worse
            lassign [dict get $source_arrivals $name] source_net source_arrival
            set excess [expr {$pin_arrival - ($source_arrival + $length * $buffer_delay)}]
            set choice [choose_by_model $name [expr {$pin_arrival - $error - $excess}] [$source getName] 0]
            if {$choice eq ""} continue
            dict set rehooked $name [list [state_key $name] [expr {abs($error)}] [dict get $control tap_x] [dict get $control tap_y]]
        } else {
            continue
        }
        if {$choice eq ""} continue
        set next [list [[lindex $choice 0] getName] [lindex $choice 1]]
        if {[dict exists $tried $name $next]} {
            # back to the best state met
            set best_state [state_key $name]
            set best_error [expr {abs($error)}]
            dict for {state state_error} [dict get $tried $name] {
                if {$state_error < $best_error} {
                    set best_error $state_error
                    set best_state $state
                }
            }
            dict set frozen $name 1
            if {$best_state eq [state_key $name]} continue
            lassign $best_state net_name best_length
            set choice [list [$block findNet $net_name] $best_length {} {}]
            if {$net_name ne [$source getName]} {
                set choice [list [$block findNet $net_name] $best_length [dict get $control tap_x] [dict get $control tap_y]]
            }
        }
        incr moved [apply_choice $name $choice]
    }
    global_connect
    estimate_parasitics -placement

    # undo an earlier tap that did worse
    set undone 0
    dict for {name rehook} $rehooked {
        lassign $rehook state before tap_x tap_y
        if {[llength $state] == 0 || [state_key $name] eq $state} continue
        if {abs([control_error $name]) < $before} continue
        lassign $state net_name old_length
        set_chain $name $old_length [$block findNet $net_name] $tap_x $tap_y
        dict set rehooked $name [list {} 0 {} {}]
        dict set frozen $name 1
        incr undone
    }
    if {$undone} {
        global_connect
        estimate_parasitics -placement
    }

    set worst 0.0
    set within 0
    dict for {name control} $controls {
        set error [control_error $name]
        dict set tried $name [state_key $name] [expr {abs($error)}]
        set worst [expr {max($worst, abs($error))}]
        if {abs($error) <= $clock_balance_window} {
            incr within
        }
    }
    set line [format "clock balance round %d: %d controls changed, %d undone, %d of %d within %.0f ps, worst %.1f ps" \
        $round $moved $undone $within [dict size $controls] $clock_balance_window $worst]
    puts $line
    lappend balance_lines $line
    if {$moved == 0} break
}

set macro_lines {}
set chain_buffers 0
dict for {name control} $controls {
    foreach inst [dict get $control chain] {
        set_dont_touch [get_cells [$inst getName]]
        incr chain_buffers
    }
    if {[dict get $control kind] eq "macro"} {
        set actual [arrival [pin_name [dict get $control pin]]]
        lappend macro_lines [format "macro %-32s %d buffers from %-36s pin %6.1f ps" $name \
            [dict get $control length] [[dict get $control source] getName] $actual]
    }
}
lappend balance_lines "chain buffers $chain_buffers"
