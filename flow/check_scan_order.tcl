# Function check of the scan order stage: 6_2_order.odb must drive every
# functional pin from the same pin as 6_1_tree.odb.
# usage: BEFORE_DB=6_1_tree.odb AFTER_DB=6_2_order.odb REPORT=scan_order_check.txt \
#        openroad -no_init -exit check_scan_order.tcl
#
# What flow/scan_order.tcl changes, and so what this check lets change:
# - the SI pin of every SDFH* flop: disconnected and joined to the new
#   previous flop's QN net or to the chain's scan-in net. SI pins are not
#   compared.
# - the chain end: the tst_scan_out port, or the A pin of the buffer that
#   begins the port's path (a run of buffers each of whose output nets holds
#   only the next buffer or the port), joined to the new last flop's QN net.
#   The tst_scan_out ports and the A pins of scan-path buffers are not compared.
# - buffers of the old chains left without load: destroyed, with their nets.
# - a QN pin that had no net gets a new net; a QN pin is an output.
# The stage adds no cell, changes no master and touches no SE, clock or data
# pin, so SE and clock pins are compared like every other input pin.
#
# A scan-path buffer is a BUF* or HB* cell whose every load is an SI pin of an
# SDFH* flop, a tst_scan_out port or the A pin of another scan-path buffer, in
# both databases. A buffer that also drives one functional pin is not one: the
# stage must leave its input alone (run 10's fault moved such inputs).
#
# Each compared pin has two figures, both of which must be equal:
# - driver: the output pins and input ports on its net;
# - source: the driver found by walking back through BUF* and HB* cells.
# The driver is the stricter; the source names, for a moved buffer input, the
# functional pins that took another flop's output.
#
# Cells in 6_1_tree.odb only must be scan-path buffers there; cells in
# 6_2_order.odb only fail, since the stage creates none.

set check_start [clock milliseconds]
set report_lines {}

proc say {line} {
    puts $line
    lappend ::report_lines $line
}

proc write_report {} {
    if {![info exists ::env(REPORT)] || $::env(REPORT) eq ""} {
        return
    }
    set out [open $::env(REPORT) w]
    puts $out [join $::report_lines \n]
    close $out
}

proc finish {status message} {
    if {$status eq "PASS"} {
        say "SCAN ORDER CHECK PASS"
    } else {
        say "SCAN ORDER CHECK FAIL: $message"
    }
    write_report
    exit [expr {$status eq "PASS" ? 0 : 1}]
}

proc is_scan_flop {master_name} {
    return [string match SDFH* $master_name]
}

# the cells that the stage's own is_buffer names
proc is_buffer {master_name} {
    return [regexp {^(BUF|HB)} $master_name]
}

# "inst/pin" into its cell and pin; a port name gives no cell. Names hold
# "/" for hierarchy, so the pin is what follows the last one.
proc pin_inst {prefix name} {
    upvar #0 ${prefix}_port_net port_net
    if {[info exists port_net($name)]} {
        return {}
    }
    return [string range $name 0 [expr {[string last / $name] - 1}]]
}

proc pin_name {name} {
    return [string range $name [expr {[string last / $name] + 1}] end]
}

proc is_scan_out_port {name} {
    return [string match {tst_scan_out\[*\]} $name]
}

# One database into the arrays of prefix P:
#   P_master(inst)       master name
#   P_pins(inst)         signal input pins "inst/pin" of the cell
#   P_pin_net(pin)       net name, or {} when the pin is open
#   P_drivers(net)       sorted output pins and input ports of the net
#   P_loads(net)         input pins and output ports of the net
#   P_buffer_in(inst)    net on the A pin of a BUF*/HB* cell
#   P_out_ports          output ports
#   P_port_net(port)     net of a port
proc load_database {prefix path} {
    upvar #0 ${prefix}_master master ${prefix}_pins pins ${prefix}_pin_net pin_net \
        ${prefix}_drivers drivers ${prefix}_loads loads ${prefix}_buffer_in buffer_in \
        ${prefix}_out_ports out_ports ${prefix}_port_net port_net
    if {![file readable $path]} {
        finish FAIL "cannot read $path"
    }
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        finish FAIL "cannot read $path: $message"
    }
    set chip [$db getChip]
    if {$chip eq "NULL" || [$chip getBlock] eq "NULL"} {
        finish FAIL "$path holds no block"
    }
    set block [$chip getBlock]
    array set master {}
    array set pins {}
    array set pin_net {}
    array set drivers {}
    array set loads {}
    array set buffer_in {}
    set out_ports {}
    array set port_net {}
    foreach net [$block getNets] {
        set net_name [$net getName]
        set net_drivers {}
        set net_loads {}
        foreach iterm [$net getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin "[[$iterm getInst] getName]/[$mterm getName]"
            set io [$mterm getIoType]
            if {$io in {OUTPUT INOUT}} {
                lappend net_drivers $pin
            }
            if {$io in {INPUT INOUT}} {
                lappend net_loads $pin
            }
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getSigType] in {POWER GROUND}} continue
            set io [$bterm getIoType]
            if {$io in {INPUT INOUT}} {
                lappend net_drivers [$bterm getName]
            }
            if {$io in {OUTPUT INOUT}} {
                lappend net_loads [$bterm getName]
            }
        }
        set drivers($net_name) [lsort $net_drivers]
        set loads($net_name) $net_loads
    }
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set net [$bterm getNet]
        set port_net([$bterm getName]) [expr {$net eq "NULL" ? {} : [$net getName]}]
        if {[$bterm getIoType] in {OUTPUT INOUT}} {
            lappend out_ports [$bterm getName]
        }
    }
    foreach inst [$block getInsts] {
        set inst_name [$inst getName]
        set master_name [[$inst getMaster] getName]
        set master($inst_name) $master_name
        set inst_pins {}
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] in {POWER GROUND}} continue
            if {[$mterm getIoType] ni {INPUT INOUT}} continue
            set pin "$inst_name/[$mterm getName]"
            set net [$iterm getNet]
            set pin_net($pin) [expr {$net eq "NULL" ? {} : [$net getName]}]
            lappend inst_pins $pin
            if {[is_buffer $master_name] && [$mterm getName] eq "A"} {
                set buffer_in($inst_name) $pin_net($pin)
            }
        }
        set pins($inst_name) $inst_pins
    }
    return $block
}

proc driver_of {prefix net} {
    upvar #0 ${prefix}_drivers drivers
    if {$net eq ""} {
        return "(open)"
    }
    if {[llength $drivers($net)] == 0} {
        return "(undriven)"
    }
    return [join $drivers($net) ,]
}

# the driver after walking back through BUF* and HB* cells; memoised per net
proc source_of {prefix net} {
    upvar #0 ${prefix}_drivers drivers ${prefix}_master master ${prefix}_buffer_in buffer_in \
        ${prefix}_source source
    if {$net eq ""} {
        return "(open)"
    }
    if {[info exists source($net)]} {
        return $source($net)
    }
    set walked {}
    set here $net
    while {1} {
        if {[info exists source($here)]} {
            set found $source($here)
            break
        }
        if {$here in $walked} {
            set found "(buffer loop at $here)"
            break
        }
        lappend walked $here
        set net_drivers $drivers($here)
        if {[llength $net_drivers] != 1} {
            set found [driver_of $prefix $here]
            break
        }
        set driver [lindex $net_drivers 0]
        set inst [pin_inst $prefix $driver]
        if {$inst eq "" || ![info exists master($inst)] || ![is_buffer $master($inst)]
            || ![info exists buffer_in($inst)]} {
            set found $driver
            break
        }
        set here $buffer_in($inst)
        if {$here eq ""} {
            set found "$inst/A (open)"
            break
        }
    }
    foreach walked_net $walked {
        set source($walked_net) $found
    }
    return $found
}

# a BUF*/HB* cell whose every load is an SI pin, a tst_scan_out port or the
# A pin of another such buffer; memoised, a loop counts as not scan-only
proc scan_path_buffer {prefix inst} {
    upvar #0 ${prefix}_master master ${prefix}_loads loads ${prefix}_scan_path scan_path \
        ${prefix}_out_net out_net
    if {[info exists scan_path($inst)]} {
        return $scan_path($inst)
    }
    if {![info exists master($inst)] || ![is_buffer $master($inst)]} {
        return 0
    }
    set scan_path($inst) 0
    set net [expr {[info exists out_net($inst)] ? $out_net($inst) : {}}]
    set result 1
    if {$net ne ""} {
        foreach load $loads($net) {
            set load_inst [pin_inst $prefix $load]
            set load_pin [pin_name $load]
            if {$load_inst eq ""} {
                if {![is_scan_out_port $load]} {
                    set result 0
                    break
                }
            } elseif {[is_scan_flop $master($load_inst)] && $load_pin eq "SI"} {
                continue
            } elseif {[is_buffer $master($load_inst)] && $load_pin eq "A"
                      && [scan_path_buffer $prefix $load_inst]} {
                continue
            } else {
                set result 0
                break
            }
        }
    }
    set scan_path($inst) $result
    return $result
}

# the net on each buffer's Y pin, from the drivers of every net
proc index_buffer_outputs {prefix} {
    upvar #0 ${prefix}_drivers drivers ${prefix}_master master ${prefix}_out_net out_net
    array set out_net {}
    foreach net [array names drivers] {
        foreach driver $drivers($net) {
            set inst [pin_inst $prefix $driver]
            if {$inst ne "" && [info exists master($inst)] && [is_buffer $master($inst)]} {
                set out_net($inst) $net
            }
        }
    }
}

foreach variable {BEFORE_DB AFTER_DB REPORT} {
    if {![info exists ::env($variable)] || $::env($variable) eq ""} {
        finish FAIL "environment variable $variable is not set"
    }
}
say "before: $::env(BEFORE_DB)"
say "after:  $::env(AFTER_DB)"

if {[catch {
    set read_start [clock milliseconds]
    load_database before $::env(BEFORE_DB)
    load_database after $::env(AFTER_DB)
    say [format "databases read in %.1f s" [expr {([clock milliseconds] - $read_start) / 1000.0}]]
    index_buffer_outputs before
    index_buffer_outputs after

    # pins whose own driver changed come first: they are where the edit was
    set differences {}
    set source_differences {}
    set compared 0
    set compared_se 0
    set compared_clock 0
    set skipped_si 0
    set skipped_buffer_inputs 0
    set skipped_scan_out 0
    set moved_si 0
    set moved_buffer_inputs 0
    set moved_scan_out 0

    # cells in one database only
    set removed_buffers {}
    set only_before {}
    set only_after {}
    foreach inst [lsort [array names before_master]] {
        if {[info exists after_master($inst)]} continue
        if {[scan_path_buffer before $inst]} {
            lappend removed_buffers $inst
        } else {
            lappend only_before "$inst ($before_master($inst))"
        }
    }
    foreach inst [lsort [array names after_master]] {
        if {![info exists before_master($inst)]} {
            lappend only_after "$inst ($after_master($inst))"
        }
    }

    foreach inst [lsort [array names before_master]] {
        if {![info exists after_master($inst)]} continue
        set master_name $before_master($inst)
        if {$after_master($inst) ne $master_name} {
            lappend differences "$inst master $master_name -> $after_master($inst)"
            continue
        }
        set scan_flop [is_scan_flop $master_name]
        set scan_buffer [expr {[scan_path_buffer before $inst] && [scan_path_buffer after $inst]}]
        set pins_before [lsort $before_pins($inst)]
        if {$pins_before ne [lsort $after_pins($inst)]} {
            lappend differences "$inst input pins {$pins_before} -> {[lsort $after_pins($inst)]}"
            continue
        }
        foreach pin $pins_before {
            set pin_name [pin_name $pin]
            set changed [expr {[driver_of before $before_pin_net($pin)] ne [driver_of after $after_pin_net($pin)]}]
            if {$scan_flop && $pin_name eq "SI"} {
                incr skipped_si
                incr moved_si $changed
                continue
            }
            if {$scan_buffer && $pin_name eq "A"} {
                incr skipped_buffer_inputs
                incr moved_buffer_inputs $changed
                continue
            }
            incr compared
            if {$scan_flop && $pin_name eq "SE"} {
                incr compared_se
            }
            if {$pin_name eq "CLK"} {
                incr compared_clock
            }
            set net_before $before_pin_net($pin)
            set net_after $after_pin_net($pin)
            set driver_before [driver_of before $net_before]
            set driver_after [driver_of after $net_after]
            set source_before [source_of before $net_before]
            set source_after [source_of after $net_after]
            if {$driver_before ne $driver_after} {
                lappend differences "$pin driver $driver_before -> $driver_after, source $source_before -> $source_after"
            } elseif {$source_before ne $source_after} {
                lappend source_differences "$pin driver $driver_before -> $driver_after, source $source_before -> $source_after"
            }
        }
    }

    # output ports: every one but tst_scan_out, whose driver is the new last flop
    set ports_before [lsort $before_out_ports]
    set ports_after [lsort $after_out_ports]
    if {$ports_before ne $ports_after} {
        lappend differences "output ports differ: [llength $ports_before] before, [llength $ports_after] after"
    }
    set compared_ports 0
    foreach port $ports_before {
        if {![info exists after_port_net($port)]} continue
        if {[is_scan_out_port $port]} {
            incr skipped_scan_out
            if {[driver_of before $before_port_net($port)] ne [driver_of after $after_port_net($port)]} {
                incr moved_scan_out
            }
            continue
        }
        incr compared_ports
        set driver_before [driver_of before $before_port_net($port)]
        set driver_after [driver_of after $after_port_net($port)]
        set source_before [source_of before $before_port_net($port)]
        set source_after [source_of after $after_port_net($port)]
        if {$driver_before ne $driver_after} {
            lappend differences "port $port driver $driver_before -> $driver_after, source $source_before -> $source_after"
        } elseif {$source_before ne $source_after} {
            lappend source_differences "port $port driver $driver_before -> $driver_after, source $source_before -> $source_after"
        }
    }

    set driver_count [llength $differences]
    lappend differences {*}$source_differences
    say "cells: [array size before_master] before, [array size after_master] after"
    say "cells in the before database only: [expr {[llength $removed_buffers] + [llength $only_before]}]"
    say [string trimright "cells in the before database only, scan-path buffers the stage may remove: [llength $removed_buffers] [join [lrange $removed_buffers 0 9] {, }]"]
    say [string trimright "cells in the before database only, not scan-path buffers: [llength $only_before] [join [lrange $only_before 0 9] {, }]"]
    say [string trimright "cells in the after database only: [llength $only_after] [join [lrange $only_after 0 9] {, }]"]
    say "input pins compared: $compared (SE pins of scan flops $compared_se, clock pins $compared_clock)"
    say "output ports compared: $compared_ports"
    say "not compared: SI pins $skipped_si, scan-path buffer inputs $skipped_buffer_inputs, tst_scan_out ports $skipped_scan_out"
    say "of those, with another driver after the stage: SI pins $moved_si, scan-path buffer inputs $moved_buffer_inputs, tst_scan_out ports $moved_scan_out"
    say "differences: [llength $differences] (driver changed $driver_count, source only [llength $source_differences])"
    foreach line [lrange $differences 0 19] {
        say "  $line"
    }
    if {[llength $differences] > 20} {
        say "  ... [expr {[llength $differences] - 20}] more"
    }
    say [format "check %.1f s" [expr {([clock milliseconds] - $::check_start) / 1000.0}]]

    set faults {}
    if {$compared == 0} {
        lappend faults "no pin compared"
    }
    if {$skipped_scan_out == 0} {
        lappend faults "no tst_scan_out port found"
    }
    if {[llength $differences]} {
        lappend faults "[llength $differences] differences, first: [lindex [split [lindex $differences 0] " "] 0]"
    }
    if {[llength $only_before]} {
        lappend faults "[llength $only_before] cells removed that are not scan-path buffers"
    }
    if {[llength $only_after]} {
        lappend faults "[llength $only_after] cells added"
    }
} message]} {
    finish FAIL "error: $message"
}

if {[llength $faults]} {
    finish FAIL [join $faults "; "]
}
finish PASS {}
