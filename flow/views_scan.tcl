# the scan chains of the database in VIEWS_DB (final.odb), traced from the
# connectivity and written to VIEWS_DIR as a scan DEF (woad_tpr.scandef) and
# a table (woad_tpr_scan_chains.txt). The flow's chain report is not read:
# each chain is followed from tst_scan_in[i] through the SI and QN pins of the
# scan flops and through any buffers and inverters to tst_scan_out[i].
# tst_scan_en's shift value is the one that the buffers and inverters from it
# carry to every scan flop's SE as 1; tst_mode's is the shift mode's
# constraints'. Anything the trace cannot follow stops the script.
source [file join [file dirname [info script]] settings.tcl]

set db_dir $::env(VIEWS_DB)
set views_dir $::env(VIEWS_DIR)
set constraints_dir [file join [file dirname [info script]] .. constraints]

# the Liberty gives which cells are buffers and inverters
read_views $slow_libs
read_db $db_dir/final.odb
set block [ord::get_db_block]

proc fail {message} {
    puts "SCAN VIEW FAIL: $message"
    exit 1
}

# kind of a cell: scan flop, buffer, inverter or other (ends a trace)
set kinds [dict create]
proc kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {[dict exists $::kinds $name]} {
        return [dict get $::kinds $name]
    }
    set kind other
    if {[string match SDFH* $name]} {
        set kind flop
    } else {
        set cell [get_lib_cells -quiet */$name]
        if {[llength $cell] == 1 && [$cell is_buffer]} {
            set kind buffer
        } elseif {[llength $cell] == 1 && [$cell is_inverter]} {
            set kind inverter
        }
    }
    dict set ::kinds $name $kind
    return $kind
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# every scan input and scan-out port that a net reaches through buffers and
# inverters, with the inversions on the way (0 or 1) and the path's cells.
# Functional loads end the walk; so do output ports other than tst_scan_out.
proc reach {start parity} {
    set sinks {}
    set parity_of [dict create [$start getId] $parity]
    set path_of [dict create [$start getId] {}]
    set todo [list $start]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        set here [dict get $parity_of [$net getId]]
        set path [dict get $path_of [$net getId]]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match {tst_scan_out\[*\]} [$bterm getName]]} {
                lappend sinks [list port [$bterm getName] $here $path]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set kind [kind $inst]
            if {$kind eq "flop"} {
                if {[[$iterm getMTerm] getName] eq "SI"} {
                    lappend sinks [list flop $inst $here $path]
                }
                continue
            }
            if {$kind ni {buffer inverter}} continue
            set next [output_net $inst]
            if {$next eq "NULL"} continue
            set next_parity [expr {$kind eq "inverter" ? 1 - $here : $here}]
            if {[dict exists $parity_of [$next getId]]} {
                if {[dict get $parity_of [$next getId]] != $next_parity} {
                    fail "net [$next getName] is reached both inverted and not"
                }
                continue
            }
            dict set parity_of [$next getId] $next_parity
            dict set path_of [$next getId] [concat $path [list [list $kind [$inst getName]]]]
            lappend todo $next
        }
    }
    return $sinks
}

# the shift mode's port values, from its constraints' case analysis on
# ports; tst_mode must be among them. tst_scan_en's value is traced below
# from the scan enables; where the constraints set it on the port, the two
# must agree. Case analysis on pins is not read.
set shift_values [dict create]
set sdc_in [open $constraints_dir/shift.sdc]
foreach line [split [read $sdc_in] \n] {
    if {[regexp {^\s*set_case_analysis\s+([01])\s+\[get_ports\s+\{?([A-Za-z_][A-Za-z0-9_]*)\}?\]\s*$} $line -> value port]} {
        dict set shift_values $port $value
    }
}
close $sdc_in
if {![dict exists $shift_values tst_mode]} {
    fail "shift.sdc sets no value on the port tst_mode"
}

# the input port that drives a pin through buffers and inverters, and the
# port value that puts 1 on the pin; any other driver ends the trace
set source_of [dict create]
proc input_source {iterm} {
    set net [$iterm getNet]
    set parity 0
    set nets {}
    while {1} {
        if {$net eq "NULL"} {
            return [list none 0]
        }
        if {[dict exists $::source_of [$net getId]]} {
            lassign [dict get $::source_of [$net getId]] port net_parity
            set found [list $port [expr {$parity ^ $net_parity}]]
            break
        }
        lappend nets [list [$net getId] $parity]
        set inputs [lmap b [$net getBTerms] {expr {[$b getIoType] eq "INPUT" ? [$b getName] : [continue]}}]
        if {[llength $inputs] == 1} {
            set found [list [lindex $inputs 0] $parity]
            break
        }
        set driver {}
        foreach net_iterm [$net getITerms] {
            if {[$net_iterm isOutputSignal]} {
                set driver [$net_iterm getInst]
            }
        }
        if {$driver eq "" || [kind $driver] ni {buffer inverter}} {
            set found [list [expr {$driver eq "" ? "none" : [[$driver getMaster] getName]}] 0]
            break
        }
        if {[kind $driver] eq "inverter"} {
            set parity [expr {1 - $parity}]
        }
        set net NULL
        foreach driver_iterm [$driver getITerms] {
            if {[$driver_iterm isInputSignal]} {
                set net [$driver_iterm getNet]
            }
        }
    }
    lassign $found port found_parity
    foreach entry $nets {
        lassign $entry id net_parity
        dict set ::source_of $id [list $port [expr {$found_parity ^ $net_parity}]]
    }
    # the port value that gives 1 at the pin
    return [list $port [expr {1 ^ $found_parity}]]
}

# every scan flop's scan enable, and every clock gate's test enable, from
# tst_scan_en through buffers and inverters; the SDFH takes SI when SE is 1
# and the gate passes the clock when SE is 1
set flops {}
set enable_value [dict create]
set bad_enables {}
foreach inst [$block getInsts] {
    if {[kind $inst] ne "flop"} continue
    lappend flops $inst
    lassign [input_source [$inst findITerm SE]] port value
    if {$port ne "tst_scan_en"} {
        lappend bad_enables "[$inst getName] SE from $port"
    }
    dict set enable_value [$inst getName] $value
}
set flop_count [llength $flops]
if {$flop_count == 0} {
    fail "no scan flop (SDFH*) in $db_dir/final.odb"
}
if {[llength $bad_enables]} {
    fail "[llength $bad_enables] scan enables not driven from tst_scan_en through buffers and inverters, first: [lrange $bad_enables 0 2]"
}
set scan_enable [lsort -unique [dict values $enable_value]]
if {[llength $scan_enable] != 1} {
    fail "the scan flops take SI at different values of tst_scan_en"
}
if {[dict exists $shift_values tst_scan_en] && [dict get $shift_values tst_scan_en] != $scan_enable} {
    fail "the scan flops take SI at tst_scan_en $scan_enable, shift.sdc sets [dict get $shift_values tst_scan_en]"
}
dict set shift_values tst_scan_en $scan_enable
set gates 0
set gates_open 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    incr gates
    lassign [input_source [$inst findITerm SE]] port value
    if {$port eq "tst_scan_en" && $value == $scan_enable} {
        incr gates_open
    }
}
if {$gates_open != $gates} {
    fail "clock gates open at tst_scan_en $scan_enable: $gates_open of $gates"
}

# each chain from its scan-in port to its scan-out port
set chains {}
set on_chain [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in "tst_scan_in\[$chain\]"
    set scan_out "tst_scan_out\[$chain\]"
    set bterm [$block findBTerm $scan_in]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "$scan_in is missing or drives nothing"
    }
    set net [$bterm getNet]
    set parity 0
    set members {}
    set buffers 0
    set inverters 0
    while {1} {
        set sinks [reach $net $parity]
        if {[llength $sinks] != 1} {
            fail "chain $chain forks or ends after [llength $members] flops: [llength $sinks] scan inputs and ports reached, [lrange [lmap s $sinks {lindex $s 1}] 0 3]"
        }
        lassign [lindex $sinks 0] type sink parity path
        foreach step $path {
            if {[lindex $step 0] eq "inverter"} {
                incr inverters
            } else {
                incr buffers
            }
        }
        if {$type eq "port"} {
            if {$sink ne $scan_out} {
                fail "chain $chain ends at $sink"
            }
            break
        }
        set name [$sink getName]
        if {[dict exists $on_chain $name]} {
            fail "chain $chain reaches $name, already on chain [dict get $on_chain $name]"
        }
        dict set on_chain $name $chain
        # parity at SI: the inversions of the scan-in bit that the flop holds
        lappend members [list $name $parity]
        set net [[$sink findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain stops at $name, whose QN is open"
        }
        set parity [expr {1 - $parity}]
    }
    if {[llength $members] == 0} {
        fail "chain $chain has no flop"
    }
    # the value of tst_scan_en that puts SI through on every flop of the chain
    set values [lsort -unique [lmap member $members {dict get $enable_value [lindex $member 0]}]]
    if {[llength $values] != 1} {
        fail "chain $chain: its flops take SI at different values of tst_scan_en"
    }
    lappend chains [list $chain $scan_in $scan_out $members $parity $buffers $inverters $values]
}
if {[dict size $on_chain] != $flop_count} {
    fail "[expr {$flop_count - [dict size $on_chain]}] of $flop_count scan flops are on no chain"
}

# the database's names are those of its DEF, brackets already escaped
proc def_name {name} {
    if {[regexp {[\s;()]} $name]} {
        fail "instance name not written to DEF: $name"
    }
    return $name
}

set parity_names {even odd}
# a partition of its own for each chain, so that no flop moves between
# chains; OpenROAD's DEF reader also stops on a chain without one
set def_lines [list \
    "# $design scan chains of final.odb, traced from the connectivity by flow/views_scan.tcl" \
    "# shift: tst_scan_en [dict get $shift_values tst_scan_en], tst_mode [dict get $shift_values tst_mode], clk rising edge" \
    "# each chain is one ORDERED segment from its scan-in port to its scan-out port, in a partition of its own" \
    "VERSION 5.8 ;" \
    "DIVIDERCHAR \"/\" ;" \
    "BUSBITCHARS \"\[\]\" ;" \
    "DESIGN $design ;" \
    "" \
    "SCANCHAINS $scan_chains ;"]
set table_lines [list \
    "# $design scan chains of final.odb, traced from the connectivity by flow/views_scan.tcl" \
    "# shift mode: tst_scan_en [dict get $shift_values tst_scan_en], tst_mode [dict get $shift_values tst_mode]; clk rising edge" \
    "# tst_scan_en: traced through buffers and inverters to SE; SI taken at this value on $flop_count of $flop_count scan flops, clock gates open $gates_open of $gates" \
    "# tst_mode: as constraints/shift.sdc sets it; it holds the macros' chip enables low and enters no chain" \
    "# parity: inversions of the scan-in bit from the scan-in port, each QN and each inverter counting one;" \
    "# a flop's parity is at its SI, so it holds the bit inverted that often; odd at the scan-out port delivers it inverted" \
    "#" \
    [format "# %-5s %-16s %-17s %6s %11s %8s %7s %9s %6s" chain scan_in scan_out length tst_scan_en tst_mode buffers inverters parity]]
set lengths {}
foreach entry $chains {
    lassign $entry chain scan_in scan_out members parity buffers inverters scan_enable
    lappend lengths [llength $members]
    lappend def_lines "- chain$chain" "  + PARTITION part$chain" "  + START PIN $scan_in"
    set ordered "  + ORDERED"
    foreach member $members {
        lappend def_lines "$ordered [def_name [lindex $member 0]] ( IN SI ) ( OUT QN )"
        set ordered "     "
    }
    lappend def_lines "  + STOP PIN $scan_out ;"
    lappend table_lines [format "chain %-5d %-16s %-17s %6d %11s %8s %7d %9d %6s" \
        $chain $scan_in $scan_out [llength $members] $scan_enable \
        [dict get $shift_values tst_mode] $buffers $inverters [lindex $parity_names $parity]]
}
lappend def_lines "END SCANCHAINS" "" "END DESIGN"
lappend table_lines "#" "# flops of each chain from the scan input: chain, position, parity at SI, instance"
foreach entry $chains {
    lassign $entry chain scan_in scan_out members
    set position 0
    foreach member $members {
        lappend table_lines [format "flop %-2d %4d %-4s %s" $chain $position [lindex $parity_names [lindex $member 1]] [lindex $member 0]]
        incr position
    }
}

set def_out [open $views_dir/$design.scandef w]
puts $def_out [join $def_lines \n]
close $def_out
set table_out [open $views_dir/${design}_scan_chains.txt w]
puts $table_out [join $table_lines \n]
close $table_out

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "scan view: $scan_chains chains, $flop_count scan flops on them, lengths $shortest to $longest"
puts "shift: SI taken at tst_scan_en [dict get $shift_values tst_scan_en] on $flop_count scan flops, clock gates open $gates_open of $gates"
foreach entry $chains {
    lassign $entry chain scan_in scan_out members parity buffers inverters
    puts [format "chain %2d: %d flops, buffers %d, inverters %d, parity at %s %s" \
        $chain [llength $members] $buffers $inverters $scan_out [lindex $parity_names $parity]]
}
