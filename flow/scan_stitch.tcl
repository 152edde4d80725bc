source [file join [file dirname [info script]] settings.tcl]

read_views
read_db $build_dir/5_1_spares.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    return $bterm
}

# x of a pin on the south edge
proc pin_x {name} {
    foreach bpin [[port_net $name] getBPins] {
        foreach box [$bpin getBoxes] {
            return [um [expr {([$box xMin] + [$box xMax]) / 2}]]
        }
    }
    error "port $name is not placed"
}

# scan flops with their places after global placement
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set box [$inst getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    lappend flops [list $inst $x $y]
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "$flop_count scan flops for $scan_chains chains"
}

# vertical strips of equal count, west to east, in the south edge's pin order
set flops [lsort -real -index 2 $flops]
set flops [lsort -real -index 1 $flops]

# a sub-column is run south to north (up) or north to south (down), in bands
# whose height sqrt(3 / density) is about the best for a serpentine
proc serpentine {members direction} {
    set xs [lmap f $members {lindex $f 1}]
    set ys [lmap f $members {lindex $f 2}]
    set x_min [tcl::mathfunc::min {*}$xs]
    set x_max [tcl::mathfunc::max {*}$xs]
    set y_min [tcl::mathfunc::min {*}$ys]
    set y_max [tcl::mathfunc::max {*}$ys]
    set area [expr {max($x_max - $x_min, 1.0) * max($y_max - $y_min, 1.0)}]
    set density [expr {[llength $members] / $area}]
    set band [expr {min(max(sqrt(3.0 / $density), 1.0), 20.0)}]
    set bands [dict create]
    foreach f $members {
        dict lappend bands [expr {int(floor(([lindex $f 2] - $y_min) / $band))}] $f
    }
    set band_order [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
        set band_order [lreverse $band_order]
    }
    set order {}
    set east 1
    foreach index $band_order {
        set row [lsort -real -index 1 [dict get $bands $index]]
        if {!$east} {
            set row [lreverse $row]
        }
        lappend order {*}$row
        set east [expr {!$east}]
    }
    return $order
}

# groups of a strip split where no flop stands for scan_cluster_gap um
proc clusters {members} {
    set result {}
    set current {}
    set last_x {}
    foreach f $members {
        set x [lindex $f 1]
        if {$last_x ne "" && $x - $last_x > $::scan_cluster_gap} {
            lappend result $current
            set current {}
        }
        lappend current $f
        set last_x $x
    }
    lappend result $current
    return $result
}

# a strip's sub-columns, west to east, alternately up and down, an even
# number of them so that the chain ends at the south edge beside its start
proc strip_order {members} {
    set groups [clusters $members]
    set parts {}
    foreach group $groups {
        set width [expr {[lindex $group end 1] - [lindex $group 0 1]}]
        lappend parts [expr {max(1, int(ceil($width / $::scan_column_width)))}]
    }
    if {[tcl::mathop::+ {*}$parts] % 2 == 1} {
        set widest -1
        set best -1.0
        for {set i 0} {$i < [llength $groups]} {incr i} {
            set group [lindex $groups $i]
            if {[llength $group] < [lindex $parts $i] + 1} continue
            set share [expr {([lindex $group end 1] - [lindex $group 0 1]) / [lindex $parts $i]}]
            if {$share > $best} {
                set best $share
                set widest $i
            }
        }
        if {$widest >= 0} {
            lset parts $widest [expr {[lindex $parts $widest] + 1}]
        }
    }
    set order {}
    set direction up
    foreach group $groups count $parts {
        set size [llength $group]
        for {set part 0} {$part < $count} {incr part} {
            set first [expr {$part * $size / $count}]
            set last [expr {($part + 1) * $size / $count - 1}]
            lappend order {*}[serpentine [lrange $group $first $last] $direction]
            set direction [expr {$direction eq "up" ? "down" : "up"}]
        }
    }
    return $order
}

# the output net of a flop, made if the flop had none
proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_scan_out]
        $iterm connect $net
    }
    return $net
}

proc connect_input {inst net} {
    set iterm [$inst findITerm SI]
    $iterm disconnect
    $iterm connect $net
}

# a scan-out port is tied low in the RTL, by a tie cell directly or through a
# buffer; the tie goes and the chain's last output takes its place
proc drive_port {name net} {
    set bterm [port_net $name]
    set port_net [$bterm getNet]
    set drivers {}
    foreach iterm [$port_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers $iterm
        }
    }
    if {[llength $drivers] != 1} {
        error "port $name has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    set master [[$driver getInst] getMaster]
    if {[string match TIELO* [$master getName]]} {
        odb::dbInst_destroy [$driver getInst]
        $bterm disconnect
        $bterm connect $net
        if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
            odb::dbNet_destroy $port_net
        }
        return "tie removed"
    }
    if {![string match BUF* [$master getName]]} {
        error "port $name is driven by [$master getName], not a tie or a buffer"
    }
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    set ties {}
    foreach iterm [$tie_net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend ties [$iterm getInst]
        }
    }
    if {[llength $ties] != 1 || ![string match TIELO* [[[lindex $ties 0] getMaster] getName]]} {
        error "the buffer of port $name is not driven by a tie cell"
    }
    $input disconnect
    $input connect $net
    if {[llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [lindex $ties 0]
        odb::dbNet_destroy $tie_net
    }
    return "tie removed, buffer [[$driver getInst] getName] kept"
}

set chain_lines {}
set report_lines {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains}]
    set last [expr {($chain + 1) * $flop_count / $scan_chains - 1}]
    set order [strip_order [lrange $flops $first $last]]
    set scan_in "tst_scan_in\[$chain\]"
    set scan_out "tst_scan_out\[$chain\]"
    set in_bterm [port_net $scan_in]
    set in_net [$in_bterm getNet]
    if {$in_net eq "NULL"} {
        set in_net [odb::dbNet_create $block $scan_in]
        $in_bterm connect $in_net
    }
    set previous $in_net
    set names {}
    set wire 0.0
    set last_place {}
    foreach f $order {
        lassign $f inst x y
        connect_input $inst $previous
        set previous [output_net $inst]
        lappend names [$inst getName]
        if {$last_place ne ""} {
            set wire [expr {$wire + abs($x - [lindex $last_place 0]) + abs($y - [lindex $last_place 1])}]
        }
        set last_place [list $x $y]
    }
    set tie_note [drive_port $scan_out $previous]
    set in_x [pin_x $scan_in]
    set out_x [pin_x $scan_out]
    set first_flop [lindex $order 0]
    set last_flop [lindex $order end]
    set reach_in [expr {abs([lindex $first_flop 1] - $in_x) + [lindex $first_flop 2]}]
    set reach_out [expr {abs([lindex $last_flop 1] - $out_x) + [lindex $last_flop 2]}]
    set length [llength $names]
    lappend lengths $length
    set parity [expr {$length % 2 ? "odd" : "even"}]
    set xs [lmap f $order {lindex $f 1}]
    lappend chain_lines "chain $chain length $length scan_in $scan_in scan_out $scan_out parity $parity"
    foreach name $names {
        lappend chain_lines "  $name"
    }
    lappend report_lines [format "chain %2d  %5d flops  x %7.2f to %7.2f um  parity %-4s  flop to flop %7.1f um  pins to ends %5.1f and %5.1f um  %s" \
        $chain $length [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] $parity $wire $reach_in $reach_out $tie_note]
}

# the swap stage's single tie on every scan input now drives nothing
set tie [$block findInst scan_in_tie]
set tie_net [$block findNet scan_in_low]
if {$tie_net ne "NULL"} {
    set loads [expr {[llength [$tie_net getITerms]] - 1}]
    if {$loads > 0} {
        error "$loads scan inputs are still tied low"
    }
    odb::dbNet_destroy $tie_net
}
if {$tie ne "NULL"} {
    odb::dbInst_destroy $tie
}

# independent count: every scan flop's SI is on a chain net, none tied
set on_chains [tcl::mathop::+ {*}$lengths]
set tied 0
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm SI] getNet]
    if {$net eq "NULL"} {
        incr tied
        continue
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
            incr tied
        }
    }
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
set share [expr {100.0 * $on_chains / $flop_count}]

set out [open $build_dir/scan_chains.txt w]
puts $out "# Generated by flow/scan_stitch.tcl: $scan_chains scan chains of woad_tpr, cut by location after global placement."
puts $out "# SDFH has only QN, so each flop inverts: flop j (0 at the scan input) holds the scan-in bit inverted j times,"
puts $out "# and a chain of odd parity delivers each bit inverted at its scan output."
puts $out [join $chain_lines \n]
close $out

lappend report_lines [format "chains %d, flops %d, on chains %d (%.2f %%), SI left open or tied %d" \
    $scan_chains $flop_count $on_chains $share $tied]
lappend report_lines [format "length min %d, max %d, spread %.3f %% of the longest (limit %.1f %%)" \
    $shortest $longest $spread $scan_spread_limit]
set report [open $build_dir/scan_chains.rpt w]
puts $report [join $report_lines \n]
close $report
puts [join $report_lines \n]

if {$on_chains != $flop_count || $tied > 0} {
    error "[expr {$flop_count - $on_chains + $tied}] scan flops are off the chains"
}
if {$spread > $scan_spread_limit} {
    error [format "chain lengths spread %.2f %%, over %.1f %%" $spread $scan_spread_limit]
}

write_db $build_dir/5_2_stitch.odb
