# Bad input for flow/check_scan_order.tcl: run 10's fault of the scan order
# stage planted in an ordered database. A buffer that drives functional loads
# takes the last flop of chain 0 on its input, and the chain's scan-out path
# hangs from its output, so the buffer drives both the scan-out path and its
# functional loads, as run 10's chain-end buffers did. The chain still shifts;
# the buffer's loads take another flop's output. The check must fail and name
# the buffer's input pin.
# usage: DATABASE=6_2_order.odb OUTPUT=bad.odb openroad -no_init -exit move_chain_end_buffer.tcl

read_db $::env(DATABASE)
set block [ord::get_db_block]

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

proc centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# chain 0's end: walk from the port through buffers to the flop that drives
# it; the pin on that flop's QN net is the chain end
set port [$block findBTerm "tst_scan_out\[0\]"]
if {$port eq "NULL"} {
    error "no port tst_scan_out\[0\] in $::env(DATABASE)"
}
set end_pin $port
set end_name [$port getName]
set net [$port getNet]
set last_flop {}
for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
        error "the scan-out path of chain 0 has no driver"
    }
    set inst [$driver getInst]
    if {[is_scan_flop $inst]} {
        set last_flop $inst
        break
    }
    if {![is_buffer $inst]} {
        error "the scan-out path of chain 0 meets [[$inst getMaster] getName]"
    }
    set end_pin [$inst findITerm A]
    set end_name "[$inst getName]/A"
    set net [$end_pin getNet]
}
if {$last_flop eq ""} {
    error "no scan flop within 16 buffers of tst_scan_out\[0\]"
}
set last_net [[$last_flop findITerm QN] getNet]

# the buffer nearest the last flop whose input is another scan flop's QN and
# whose output drives a functional pin, as the placement repair's buffers on
# the old chain ends did
set last_place [centre $last_flop]
set chosen {}
set chosen_distance {}
foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} continue
    set in_net [[$inst findITerm A] getNet]
    set out_net [[$inst findITerm Y] getNet]
    if {$in_net eq "NULL" || $out_net eq "NULL" || $in_net eq $last_net} continue
    set driver [driver_of $in_net]
    if {$driver eq "" || ![is_scan_flop [$driver getInst]]} continue
    set functional 0
    foreach iterm [$out_net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set load [$iterm getInst]
        if {[is_scan_flop $load] && [[$iterm getMTerm] getName] in {SI SE}} continue
        if {[is_buffer $load]} continue
        set functional 1
        break
    }
    if {!$functional} continue
    set place [centre $inst]
    set distance [expr {abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])}]
    if {$chosen eq "" || $distance < $chosen_distance} {
        set chosen $inst
        set chosen_distance $distance
    }
}
if {$chosen eq ""} {
    error "no buffer fed by a scan flop drives a functional pin"
}

set chosen_in [$chosen findITerm A]
set chosen_out_net [[$chosen findITerm Y] getNet]
set old_driver [driver_of [$chosen_in getNet]]
set old_driver_name "[[$old_driver getInst] getName]/[[$old_driver getMTerm] getName]"
set loads {}
foreach iterm [$chosen_out_net getITerms] {
    if {![$iterm isOutputSignal]} {
        lappend loads "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
}

# the scan-out path onto the buffer's output, the buffer's input onto the last flop
$end_pin disconnect
$end_pin connect $chosen_out_net
$chosen_in disconnect
$chosen_in connect $last_net

puts "chain 0 end $end_name moved from [$last_flop getName]/QN to [$chosen getName]/Y"
puts "planted pin [$chosen getName]/A"
puts "planted driver $old_driver_name -> [$last_flop getName]/QN"
puts "planted loads [llength $loads]: $loads"
write_db $::env(OUTPUT)
