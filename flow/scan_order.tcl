source [file join [file dirname [info script]] settings.tcl]

set stage_start [clock seconds]
read_views
read_db $build_dir/6_1_tree.odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}

proc port {name} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "port $name is missing"
    }
    return $bterm
}

proc port_place {name} {
    foreach bpin [[port $name] getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    error "port $name is not placed"
}

proc flop_place {inst} {
    set box [$inst getBBox]
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

proc distance {a b} {
    return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc is_scan_flop {inst} {
    return [string match SDFH* [[$inst getMaster] getName]]
}

proc is_buffer {inst} {
    return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return {}
}

# clock leaf of every scan flop: the clock gate or leaf buffer that drives its
# clock pin, with no buffer between
set flops {}
set leaf_of [dict create]
set place_of [dict create]
set not_on_leaf {}
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} continue
    set name [$inst getName]
    set clock_net [[$inst findITerm CLK] getNet]
    set driver [expr {$clock_net eq "NULL" ? {} : [driver_of $clock_net]}]
    if {$driver eq ""} {
        lappend not_on_leaf "$name (clocked by no cell)"
        continue
    }
    set leaf [$driver getInst]
    set leaf_name [$leaf getName]
    if {![string match ICG* [[$leaf getMaster] getName]] && ![string match clkleaf_* $leaf_name]} {
        lappend not_on_leaf "$name ([$leaf getName], [[$leaf getMaster] getName])"
        continue
    }
    lappend flops $inst
    dict set leaf_of $name $leaf_name
    dict set place_of $name [flop_place $inst]
}
if {[llength $not_on_leaf]} {
    error "[llength $not_on_leaf] scan flops hang from no clock leaf, first: [lrange $not_on_leaf 0 2]"
}
set flop_count [llength $flops]
if {$flop_count < $scan_chains} {
    error "$flop_count scan flops for $scan_chains chains"
}

# a flop that registers an input port straight stands where a synchroniser's
# first stage would; a chain end there would tie a test pin to that stage
proc port_fed {inst} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return 1
            }
        }
        set driver [driver_of $net]
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[[$driver getInst] getMaster] getName]]} {
            return 0
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}
set port_flops [dict create]
foreach inst $flops {
    if {[port_fed $inst]} {
        dict set port_flops [$inst getName] 1
    }
}

# the present chains, traced from port to port through buffers, as check_floorplan does
set chain_buffers [dict create]
proc chain_step {net} {
    set scan_inputs {}
    set ports {}
    set todo [list $net]
    set seen [dict create]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        if {[dict exists $seen [$net getId]]} continue
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend ports [$bterm getName]
            }
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend scan_inputs $inst
            } elseif {[is_buffer $inst]} {
                dict set ::chain_buffers [$inst getName] 1
                set out [[$inst findITerm Y] getNet]
                if {$out ne "NULL"} {
                    lappend todo $out
                }
            }
        }
    }
    return [list $scan_inputs $ports]
}

proc trace_chain {chain} {
    set net [[port "tst_scan_in\[$chain\]"] getNet]
    set order {}
    while {$net ne "NULL"} {
        lassign [chain_step $net] scan_inputs ports
        if {[llength $scan_inputs] == 0} {
            if {$ports ne [list "tst_scan_out\[$chain\]"]} {
                error "chain $chain ends at {$ports} after [llength $order] flops"
            }
            return $order
        }
        if {[llength $scan_inputs] > 1 || [llength $ports]} {
            error "chain $chain forks after [llength $order] flops"
        }
        set flop [lindex $scan_inputs 0]
        lappend order [$flop getName]
        if {[llength $order] > $::flop_count} {
            error "chain $chain loops"
        }
        set net [[$flop findITerm QN] getNet]
    }
    error "chain $chain stops at [lindex $order end], whose QN is open"
}

# wire from the scan-in pin through the flops to the scan-out pin, the part of
# it inside leaves, and the steps between leaves
proc chain_figures {chain names} {
    set previous [port_place "tst_scan_in\[$chain\]"]
    set wire 0.0
    set inside 0.0
    set steps 0
    set last_leaf {}
    foreach name $names {
        set place [dict get $::place_of $name]
        set step [distance $previous $place]
        set wire [expr {$wire + $step}]
        set previous $place
        set leaf [dict get $::leaf_of $name]
        if {$last_leaf ne "" && $leaf ne $last_leaf} {
            incr steps
        } elseif {$last_leaf ne ""} {
            set inside [expr {$inside + $step}]
        }
        set last_leaf $leaf
    }
    set wire [expr {$wire + [distance $previous [port_place "tst_scan_out\[$chain\]"]]}]
    return [list $wire $steps $inside]
}

set before {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend before [chain_figures $chain [trace_chain $chain]]
}

# the chains' pins must run west to east in chain order, as the strips do
set previous_x -1.0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set in_x [lindex [port_place "tst_scan_in\[$chain\]"] 0]
    if {$in_x <= $previous_x} {
        error "tst_scan_in\[$chain\] is not east of the previous chain's pin"
    }
    set previous_x $in_x
}

# leaves west to east by their flops' mean x
set members [dict create]
foreach inst $flops {
    set name [$inst getName]
    dict lappend members [dict get $leaf_of $name] [list $name {*}[dict get $place_of $name]]
}
proc centroid {items} {
    set x 0.0
    set y 0.0
    foreach item $items {
        set x [expr {$x + [lindex $item 1]}]
        set y [expr {$y + [lindex $item 2]}]
    }
    return [list [expr {$x / [llength $items]}] [expr {$y / [llength $items]}]]
}
set leaves {}
dict for {leaf items} $members {
    lappend leaves [list $leaf [lindex [centroid $items] 0] [lsort -real -index 1 $items]]
}
set leaves [lsort -real -index 1 $leaves]

# strips of equal count; a leaf on a strip's edge is split by x, its west
# flops closing one chain and its east flops opening the next
set strips {}
set strip {}
set chain 0
set filled 0
set split_leaves 0
foreach leaf $leaves {
    lassign $leaf leaf_name x items
    while {[llength $items]} {
        set limit [expr {($chain + 1) * $flop_count / $scan_chains}]
        set room [expr {$limit - $filled}]
        set part [lrange $items 0 [expr {$room - 1}]]
        set items [lrange $items $room end]
        lappend strip [list $leaf_name {*}[centroid $part] $part]
        incr filled [llength $part]
        if {$filled == $limit} {
            lappend strips $strip
            set strip {}
            incr chain
            if {[llength $items]} {
                incr split_leaves
            }
        }
    }
}
if {[llength $strips] != $scan_chains} {
    error "[llength $strips] strips for $scan_chains chains"
}

# a strip's leaves in serpentine bands, as scan_stitch orders flops: an even
# number of sub-columns, so that the chain starts and ends at the south edge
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

proc strip_order {members} {
    set members [lsort -real -index 1 $members]
    set width [expr {[lindex $members end 1] - [lindex $members 0 1]}]
    set count [expr {max(1, int(ceil($width / $::scan_column_width)))}]
    if {$count % 2 == 1 && [llength $members] > $count} {
        incr count
    }
    set size [llength $members]
    set order {}
    set direction up
    for {set part 0} {$part < $count} {incr part} {
        set first [expr {$part * $size / $count}]
        set last [expr {($part + 1) * $size / $count - 1}]
        if {$last < $first} continue
        lappend order {*}[serpentine [lrange $members $first $last] $direction]
        set direction [expr {$direction eq "up" ? "down" : "up"}]
    }
    return $order
}

# open path through points whose first and last stay in place, shortened by 2-opt
proc two_opt {points} {
    set count [llength $points]
    set improved 1
    for {set pass 0} {$improved && $pass < 50} {incr pass} {
        set improved 0
        for {set i 1} {$i < $count - 2} {incr i} {
            set a [lindex $points [expr {$i - 1}]]
            set b [lindex $points $i]
            set ab [distance $a $b]
            for {set j [expr {$i + 1}]} {$j < $count - 1} {incr j} {
                set c [lindex $points $j]
                set d [lindex $points [expr {$j + 1}]]
                set gain [expr {$ab + [distance $c $d] - [distance $a $c] - [distance $b $d]}]
                if {$gain > 1e-6} {
                    set points [lreplace $points $i $j {*}[lreverse [lrange $points $i $j]]]
                    set b [lindex $points $i]
                    set ab [distance $a $b]
                    set improved 1
                }
            }
        }
    }
    return $points
}

# flops of one leaf from the one nearest the way in to the one nearest the way out
proc leaf_order {items entry target} {
    if {[llength $items] == 1} {
        return $items
    }
    set points [lmap item $items {list [lindex $item 1] [lindex $item 2] [lindex $item 0]}]
    set first [lindex [lsort -real -index 0 [lmap p $points {list [distance $p $entry] $p}]] 0 1]
    set rest [lsearch -all -inline -not -exact $points $first]
    set last [lindex [lsort -real -index 0 [lmap p $rest {list [distance $p $target] $p}]] 0 1]
    set rest [lsearch -all -inline -not -exact $rest $last]
    set path [list $first]
    set here $first
    while {[llength $rest]} {
        set next [lindex [lsort -real -index 0 [lmap p $rest {list [distance $p $here] $p}]] 0 1]
        lappend path $next
        set rest [lsearch -all -inline -not -exact $rest $next]
        set here $next
    }
    lappend path $last
    set path [two_opt $path]
    return [lmap p $path {list [lindex $p 2] [lindex $p 0] [lindex $p 1]}]
}

# a flop that registers an input port moves inward from a chain end, within its leaf
proc keep_off_end {names leaf_of port_flops} {
    foreach end {0 end} step {1 -1} {
        set index [expr {$end eq "0" ? 0 : [llength $names] - 1}]
        if {![dict exists $port_flops [lindex $names $index]]} continue
        set leaf [dict get $leaf_of [lindex $names $index]]
        set swap -1
        for {set k [expr {$index + $step}]} {$k >= 0 && $k < [llength $names]} {incr k $step} {
            if {[dict get $leaf_of [lindex $names $k]] ne $leaf} break
            if {![dict exists $port_flops [lindex $names $k]]} {
                set swap $k
                break
            }
        }
        if {$swap < 0} {
            error "chain end [lindex $names $index] registers an input port and its leaf has no other flop to take its place"
        }
        set moved [lindex $names $index]
        lset names $index [lindex $names $swap]
        lset names $swap $moved
    }
    return $names
}

# a leaf piece runs between its two extreme flops along its longer side, in
# either direction; 2-opt over pieces flips each piece of a reversed run
proc piece_ends {items} {
    set xs [lmap item $items {lindex $item 1}]
    set ys [lmap item $items {lindex $item 2}]
    set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
    set sorted [lsort -real -index $index $items]
    return [list [lrange [lindex $sorted 0] 1 2] [lrange [lindex $sorted end] 1 2]]
}

proc flip {node} {
    return [list [lindex $node 1] [lindex $node 0] [lindex $node 2]]
}

proc piece_two_opt {nodes} {
    set count [llength $nodes]
    set improved 1
    for {set pass 0} {$improved && $pass < 50} {incr pass} {
        set improved 0
        for {set i 1} {$i < $count - 1} {incr i} {
            for {set j $i} {$j < $count - 1} {incr j} {
                set a [lindex $nodes [expr {$i - 1}] 1]
                set b [lindex $nodes $i 0]
                set c [lindex $nodes $j 1]
                set d [lindex $nodes [expr {$j + 1}] 0]
                set gain [expr {[distance $a $b] + [distance $c $d] - [distance $a $c] - [distance $b $d]}]
                if {$gain > 1e-6} {
                    set run [lmap node [lreverse [lrange $nodes $i $j]] {flip $node}]
                    set nodes [lreplace $nodes $i $j {*}$run]
                    set improved 1
                }
            }
        }
    }
    return $nodes
}

set orders {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set scan_in [port_place "tst_scan_in\[$chain\]"]
    set scan_out [port_place "tst_scan_out\[$chain\]"]
    set nodes [list [list $scan_in $scan_in {}]]
    foreach piece [strip_order [lindex $strips $chain]] {
        lappend nodes [list {*}[piece_ends [lindex $piece 3]] $piece]
    }
    lappend nodes [list $scan_out $scan_out {}]
    set nodes [piece_two_opt $nodes]
    set names {}
    set entry $scan_in
    for {set index 1} {$index < [llength $nodes] - 1} {incr index} {
        set target [lindex $nodes [expr {$index + 1}] 0]
        set items [leaf_order [lindex $nodes $index 2 3] $entry $target]
        lappend names {*}[lmap item $items {lindex $item 0}]
        set entry [lrange [lindex $items end] 1 2]
    }
    lappend orders [keep_off_end $names $leaf_of $port_flops]
}

# where each chain meets its ports: the net that reaches the first SI from
# tst_scan_in, and the pin (the port or its buffer's input) that the last QN drives
proc scan_in_net {chain} {
    set net [[port "tst_scan_in\[$chain\]"] getNet]
    while {1} {
        set buffers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal] && [is_buffer [$iterm getInst]]} {
                lappend buffers [$iterm getInst]
            }
        }
        if {[llength $buffers] != 1} {
            return $net
        }
        set net [[[lindex $buffers 0] findITerm Y] getNet]
    }
}

proc scan_out_pin {chain} {
    set bterm [port "tst_scan_out\[$chain\]"]
    set net [$bterm getNet]
    set pin $bterm
    while {1} {
        set driver [driver_of $net]
        if {$driver eq ""} {
            error "tst_scan_out\[$chain\] has no driver"
        }
        set inst [$driver getInst]
        if {[is_scan_flop $inst]} {
            return $pin
        }
        # a net with loads besides the port's path also carries function:
        # the path is cut at its pin there, and the buffers behind it stay.
        # Run 10 walked on through such buffers and moved their inputs to
        # the new last flop, which changed 18 registers' next states.
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 2} {
            return $pin
        }
        if {![is_buffer $inst]} {
            error "tst_scan_out\[$chain\] is driven by [[$inst getMaster] getName]"
        }
        set pin [$inst findITerm A]
        set net [$pin getNet]
    }
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block [$inst getName]_scan_out]
        $iterm connect $net
    }
    return $net
}

set in_nets {}
set out_pins {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend in_nets [scan_in_net $chain]
    lappend out_pins [scan_out_pin $chain]
}

# every scan input comes free, then the chains are joined in their new order
foreach inst $flops {
    [$inst findITerm SI] disconnect
}
foreach pin $out_pins {
    $pin disconnect
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set previous [lindex $in_nets $chain]
    foreach name [lindex $orders $chain] {
        set inst [$block findInst $name]
        [$inst findITerm SI] connect $previous
        set previous [output_net $inst]
    }
    [lindex $out_pins $chain] connect $previous
}

# buffers of the old chains that now drive nothing
set removed_buffers {}
set sweep 1
while {$sweep} {
    set sweep 0
    foreach name [dict keys $chain_buffers] {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && ([llength [$out getITerms]] > 1 || [llength [$out getBTerms]] > 0)} continue
        set in [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {$out ne "NULL"} {
            odb::dbNet_destroy $out
        }
        if {$in ne "NULL" && [llength [$in getITerms]] == 0 && [llength [$in getBTerms]] == 0} {
            odb::dbNet_destroy $in
        }
        lappend removed_buffers $name
        set sweep 1
    }
}

# the new chains traced again from the database, not from the lists above
set after {}
set lengths {}
set chain_lines {}
set on_chains [dict create]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set traced [trace_chain $chain]
    if {$traced ne [lindex $orders $chain]} {
        error "chain $chain traces other than it was joined"
    }
    foreach name $traced {
        dict set on_chains $name $chain
    }
    foreach end [list [lindex $traced 0] [lindex $traced end]] {
        if {[dict exists $port_flops $end]} {
            error "chain $chain ends at $end, which registers an input port"
        }
    }
    lappend after [chain_figures $chain $traced]
    set length [llength $traced]
    lappend lengths $length
    set parity [expr {$length % 2 ? "odd" : "even"}]
    lappend chain_lines "chain $chain length $length scan_in tst_scan_in\[$chain\] scan_out tst_scan_out\[$chain\] parity $parity"
    foreach name $traced {
        lappend chain_lines "  $name"
    }
}
if {[dict size $on_chains] != $flop_count} {
    error "[expr {$flop_count - [dict size $on_chains]}] scan flops are off the chains"
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
set spread [expr {100.0 * ($longest - $shortest) / $longest}]
if {$spread > $scan_spread_limit} {
    error [format "chain lengths spread %.2f %%, over %.1f %%" $spread $scan_spread_limit]
}

set leaf_count [dict size $members]
set report_lines {}
set sums {0.0 0 0.0 0}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lassign [lindex $before $chain] wire_before steps_before
    lassign [lindex $after $chain] wire_after steps_after inside_after
    lappend report_lines [format "chain %2d  %4d flops  parity %-4s  leaf to leaf steps %4d, before %4d  chain wire %7.1f um (%7.1f inside leaves), before %7.1f um" \
        $chain [lindex $lengths $chain] [expr {[lindex $lengths $chain] % 2 ? "odd" : "even"}] \
        $steps_after $steps_before $wire_after $inside_after $wire_before]
    set sums [list [expr {[lindex $sums 0] + $wire_before}] [expr {[lindex $sums 1] + $steps_before}] \
        [expr {[lindex $sums 2] + $wire_after}] [expr {[lindex $sums 3] + $steps_after}]]
}
lappend report_lines [format "chains %d, flops %d, clock leaves %d, leaves split between two chains %d" \
    $scan_chains $flop_count $leaf_count $split_leaves]
lappend report_lines [format "length min %d, max %d, spread %.3f %% of the longest (limit %.1f %%)" \
    $shortest $longest $spread $scan_spread_limit]
lappend report_lines [format "leaf to leaf steps %d, before %d (least possible %d: one a leaf, one a split, less one a chain)" \
    [lindex $sums 3] [lindex $sums 1] [expr {$leaf_count + $split_leaves - $scan_chains}]]
lappend report_lines [format "chain wire estimate, pin to pin, Manhattan between flop centres: %.1f um, before %.1f um" \
    [lindex $sums 2] [lindex $sums 0]]
lappend report_lines "flops that register an input port: [dict size $port_flops], none at a chain end"
lappend report_lines "buffers of the old chains left without load and removed: [llength $removed_buffers] $removed_buffers"
lappend report_lines "order stage [expr {[clock seconds] - $stage_start}] s"

set out [open $build_dir/scan_chains.txt w]
puts $out "# Generated by flow/scan_order.tcl: $scan_chains scan chains of woad_tpr, ordered by clock leaf after the clock tree."
puts $out "# SDFH has only QN, so each flop inverts: flop j (0 at the scan input) holds the scan-in bit inverted j times,"
puts $out "# and a chain of odd parity delivers each bit inverted at its scan output."
puts $out [join $chain_lines \n]
close $out

set report [open $build_dir/scan_order.rpt w]
puts $report [join $report_lines \n]
close $report
puts [join $report_lines \n]

write_db $build_dir/6_2_order.odb
