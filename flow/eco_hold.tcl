# Sourced by flow/eco.tcl. The detailed router moves neighbouring nets and
# the clock trunk when it routes a few changed nets, and FIXED wires or
# dont_touch do not stop it; it never moves a special net's wires. The clock
# nets are therefore held as special nets, with special wires of the same
# shapes, for the length of the route. Each net's wire is also reduced to a
# checksum of its shapes, so that every net the route changed is counted.

# kinds of library cell: buffer, clock gate or register, with the clock pin
proc clock_cell_kinds {} {
    set kinds [dict create]
    foreach lib_cell [get_lib_cells */*] {
        set name [get_name $lib_cell]
        if {[dict exists $kinds $name]} {
            continue
        }
        set kind other
        set clock_pin ""
        if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
            set kind buffer
        }
        foreach lib_pin [get_lib_pins -of_objects $lib_cell] {
            if {[get_property $lib_pin is_register_clock]} {
                set kind register
                set clock_pin [get_name $lib_pin]
            } elseif {[get_property $lib_pin is_clock] && $kind ne "register"} {
                set kind gate
                set clock_pin [get_name $lib_pin]
            }
        }
        dict set kinds $name [list $kind $clock_pin]
    }
    return $kinds
}

# the clk port's fanout through buffers, inverters and clock gates down to
# the register and macro clock pins
proc clock_tree_nets {block} {
    set kinds [clock_cell_kinds]
    set port [$block findBTerm clk]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "no net on the clk port"
    }
    set queue [list [$port getNet]]
    set seen [dict create]
    for {set next 0} {$next < [llength $queue]} {incr next} {
        set net [lindex $queue $next]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] $net
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![dict exists $kinds $master]} {
                continue
            }
            lassign [dict get $kinds $master] kind clock_pin
            if {$kind eq "buffer" || ($kind eq "gate" && [[$iterm getMTerm] getName] eq $clock_pin)} {
                foreach output [$inst getITerms] {
                    if {[$output getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
                        lappend queue [$output getNet]
                    }
                }
            }
        }
    }
    return [dict values $seen]
}

# The shapes of a net's wire as the router reads them: a segment between two
# points of a path with its width and end extensions, a via at its point,
# and a patch rectangle. dbWirePathItr leaves out the patches and the
# decoder's getRect takes output arguments, so the patches' offsets come
# from the wire's own entries, in the decoder's order.
proc wire_items {wire} {
    set patches {}
    set length [$wire length]
    for {set i 0} {$i < $length} {incr i} {
        # opcode 14 is a patch: four offsets from the last point
        if {([$wire getOpcode $i] & 0x1f) == 14} {
            lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] \
                [$wire getData [expr {$i + 2}]] [$wire getData [expr {$i + 3}]]]
        }
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set items {}
    set patch 0
    set layer ""
    set width 0
    set have_point 0
    while {1} {
        set opcode [$decoder next]
        switch $opcode {
            0 - 1 - 2 - 3 {
                # path, junction, short or virtual wire: a new path
                set layer [[$decoder getLayer] getName]
                set width [[$decoder getLayer] getWidth]
                set have_point 0
                if {$opcode != 0} {
                    lappend items [list J $opcode $layer]
                }
            }
            4 - 5 {
                if {$opcode == 4} {
                    lassign [$decoder getPoint] x y
                    set ext -1
                } else {
                    lassign [$decoder getPoint_ext] x y ext
                }
                if {$have_point} {
                    if {$x < $last_x || $y < $last_y} {
                        lappend items [list S $layer $width $x $y $ext $last_x $last_y $last_ext]
                    } else {
                        lappend items [list S $layer $width $last_x $last_y $last_ext $x $y $ext]
                    }
                }
                set last_x $x
                set last_y $y
                set last_ext $ext
                set have_point 1
            }
            6 - 7 {
                set via [expr {$opcode == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                lappend items [list V [$via getName] $last_x $last_y [expr {$opcode == 6 ? "block" : "tech"}]]
                # the path goes on from the via's other layer
                set layer [[$decoder getLayer] getName]
                set width [[$decoder getLayer] getWidth]
                set last_ext -1
            }
            8 {
                lassign [lindex $patches $patch] x1 y1 x2 y2
                incr patch
                lappend items [list R $layer [expr {$last_x + $x1}] [expr {$last_y + $y1}] \
                    [expr {$last_x + $x2}] [expr {$last_y + $y2}]]
            }
            11 {
                set width [[$decoder getRule] getWidth]
            }
            12 {
                break
            }
        }
    }
    if {$patch != [llength $patches]} {
        error "[[$wire getNet] getName]: $patch patches decoded, [llength $patches] in the wire"
    }
    return [lsort $items]
}

# one checksum of each routed net's shapes, by net name
proc wire_checksums {block} {
    set sums [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            dict set sums [$net getName] none
        } else {
            dict set sums [$net getName] [zlib crc32 [join [wire_items $wire] \n]]
        }
    }
    return $sums
}

# nets whose checksum differs, or that are new or gone
proc changed_wires {before after} {
    set changed {}
    dict for {name sum} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $sum} {
            lappend changed $name
        }
    }
    dict for {name sum} $before {
        if {![dict exists $after $name]} {
            lappend changed $name
        }
    }
    return $changed
}

# Each held net gets a special wire of its wire's shapes and is made special.
# A special box without a shape type is extended by half its width at both
# ends by the router, so the boxes are IOWIRE, which it takes as drawn; the
# direction is given, since a box with both sides odd is an error. The
# router reads no guides of a special net, so they are removed.
# When it writes its result, the router destroys every net's wire, special
# nets' too, so each held wire is detached until the route is over. Its pin
# access skips a special net's pins but leaves their preferred access points
# from the database unmatched, which stops the write with DRT-0300, so they
# are cleared; the next route computes them again.
proc hold_nets {nets} {
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]
    set held {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL" || [$net isSpecial]} {
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        foreach item [wire_items $wire] {
            switch [lindex $item 0] {
                S {
                    lassign $item - layer_name width x1 y1 ext1 x2 y2 ext2
                    set layer [$tech findLayer $layer_name]
                    set half [expr {$width / 2}]
                    set ext1 [expr {$ext1 < 0 ? $half : $ext1}]
                    set ext2 [expr {$ext2 < 0 ? $half : $ext2}]
                    if {$y1 == $y2 && $x1 != $x2} {
                        odb::dbSBox_create $swire $layer [expr {$x1 - $ext1}] [expr {$y1 - $half}] \
                            [expr {$x2 + $ext2}] [expr {$y1 + $width - $half}] IOWIRE 1
                    } else {
                        odb::dbSBox_create $swire $layer [expr {$x1 - $half}] [expr {$y1 - $ext1}] \
                            [expr {$x1 + $width - $half}] [expr {$y2 + $ext2}] IOWIRE 2
                    }
                }
                V {
                    lassign $item - via_name x y kind
                    set via [expr {$kind eq "tech" ? [$tech findVia $via_name] : [$block findVia $via_name]}]
                    odb::dbSBox_create $swire $via $x $y IOWIRE
                }
                R {
                    lassign $item - layer_name x1 y1 x2 y2
                    set direction [expr {$x2 - $x1 >= $y2 - $y1 ? 1 : 2}]
                    odb::dbSBox_create $swire [$tech findLayer $layer_name] $x1 $y1 $x2 $y2 IOWIRE $direction
                }
                J {
                    error "[$net getName]: a junction or short in its wire, which the hold does not copy"
                }
            }
        }
        foreach iterm [$net getITerms] {
            $iterm clearPrefAccessPoints
        }
        $net clearGuides
        $wire detach
        $net setSpecial
        lappend held [list $net $wire]
    }
    return $held
}

# the held nets' special wires removed and their own wires attached again
proc release_nets {held} {
    foreach entry $held {
        lassign $entry net wire
        foreach swire [$net getSWires] {
            odb::dbSWire_destroy $swire
        }
        $net clearSpecial
        $wire attach $net
    }
}

# nets' wires detached, so that nothing removes them while they are aside
proc set_wires_aside {nets} {
    set stash {}
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            $wire detach
            lappend stash [list $net $wire]
        }
    }
    return $stash
}

# the wires set aside attached again, and removed where their net is routed again
proc release_wires {stash rerouted} {
    set rerouted_names [lmap net $rerouted {$net getName}]
    foreach entry $stash {
        lassign $entry net wire
        $wire attach $net
        if {[$net getName] in $rerouted_names} {
            odb::dbWire_destroy $wire
        }
    }
}
