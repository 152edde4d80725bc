# Writes the items of the placement picture of VIEW_DB to VIEW_ITEMS, one
# item a line, fields separated by tabs, coordinates in um:
#   design NAME | database FILE
#   die x1 y1 x2 y2 | core x1 y1 x2 y2 | region NAME x1 y1 x2 y2
#   stats CELLS PHYSICAL_CELLS UNPLACED_INSTANCES UTILISATION_PCT
#   macro NAME x1 y1 x2 y2
#   cell UNIT x1 y1 x2 y2
#   clocknet NAME DRIVER_KIND LOADS ROUTED (1 when it has wires)
#   tree KIND NAME MASTER x1 y1 x2 y2
#   flight DRIVER_KIND x1 y1 x2 y2 (driver to load, unrouted net)
#   wire DRIVER_KIND LAYER x1 y1 x2 y2 (routed segment, vias left out)
# flow/placement_view.py draws them. The clock trunk is every net reached
# from the clock port (VIEW_CLOCK, clk by default) through buffers that drive
# no flop; the leaf cells (clock gates and buffers that drive flops) end it,
# and their nets are left out.

foreach name {VIEW_DB VIEW_ITEMS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "usage: VIEW_DB=DATABASE VIEW_ITEMS=TEXT openroad -no_init -exit flow/placement_view.tcl"
    }
}
if {![file isfile $::env(VIEW_DB)]} {
    error "$::env(VIEW_DB) is not a file"
}
set clock_port [expr {[info exists ::env(VIEW_CLOCK)] ? $::env(VIEW_CLOCK) : "clk"}]

read_db $::env(VIEW_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
    error "$::env(VIEW_DB) holds no design"
}
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

proc box_fields {box} {
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

proc center {box} {
    return [list [um [expr {([$box xMin] + [$box xMax]) / 2}]] [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

set out [open $::env(VIEW_ITEMS) w]
proc item {args} {
    puts $::out [join $args \t]
}

item design [$block getName]
item database [file tail $::env(VIEW_DB)]
item die {*}[box_fields [$block getDieArea]]
set core [$block getCoreArea]
item core {*}[box_fields $core]
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        item region [$region getName] {*}[box_fields $box]
    }
}

# taps, fill and decap carry no logic: counted, not drawn, and out of the
# cell count, as scripts/slvt_share counts; the utilisation is that of
# scripts/utilisation, taps included
proc physical_only {master} {
    return [expr {[$master isFiller] || [$master getType] in {CORE_WELLTAP ENDCAP}
        || [string match DECAP* [$master getName]]}]
}
set cells 0
set physical 0
set unplaced 0
set used_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {![$inst isPlaced]} {
        incr unplaced
    }
    if {[$master isBlock]} {
        set used_area [expr {$used_area + $area}]
        item macro [$inst getName] {*}[box_fields [$inst getBBox]]
        continue
    }
    if {[physical_only $master]} {
        incr physical
        if {[$master getType] in {CORE_WELLTAP ENDCAP}} {
            set used_area [expr {$used_area + $area}]
        }
        continue
    }
    incr cells
    set used_area [expr {$used_area + $area}]
    set path [split [$inst getName] /]
    set unit [expr {[llength $path] > 1 ? [lindex $path 0] : "top"}]
    if {[string match spare_c* [$inst getName]]} {
        set unit spares
    }
    item cell $unit {*}[box_fields [$inst getBBox]]
}
set core_area [expr {double([$core dx]) * [$core dy]}]
item stats $cells $physical $unplaced [format %.2f [expr {$core_area > 0 ? 100.0 * $used_area / $core_area : 0.0}]]

# the tree's cells by name, as flow/cts_trunk.tcl and flow/clock_trunk.tcl name them
proc kind_of {inst} {
    foreach {pattern kind} {
        {^clktrunk_} trunk {^clkfeed_} feed {^clkrib_} feed {^clkdelay_} delay
        {^clkcluster_\d+_delay_} delay {^clkcluster_} cluster
    } {
        if {[regexp $pattern [$inst getName]]} {
            return $kind
        }
    }
    return other
}

# a macro clock pin, or the clock pin of a flop or clock gate, ends the trunk
proc is_clock_sink {iterm} {
    return [expr {[[[$iterm getInst] getMaster] isBlock] || [[$iterm getMTerm] getName] eq "CLK"}]
}

proc is_flop_clock {iterm} {
    set master [[$iterm getInst] getMaster]
    return [expr {![$master isBlock] && ![string match ICG* [$master getName]]
        && [[$iterm getMTerm] getName] eq "CLK"}]
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return $iterm
        }
    }
    return ""
}

# a buffer is a leaf when it drives a flop's clock pin
proc is_leaf {inst} {
    set output [output_of $inst]
    if {$output eq ""} {
        return 1
    }
    foreach load [[$output getNet] getITerms] {
        if {[is_flop_clock $load]} {
            return 1
        }
    }
    return 0
}

# routed segments of a net, vias left out
proc wire_segments {net} {
    set segments {}
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return $segments
    }
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
        while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {![$shape isSegment]} continue
            lappend segments [list [[$shape getTechLayer] getName] \
                [um [$shape xMin]] [um [$shape yMin]] [um [$shape xMax]] [um [$shape yMax]]]
        }
    }
    return $segments
}

set port [$block findBTerm $clock_port]
if {$port ne "NULL" && [$port getNet] ne "NULL"} {
    set queue [list [list [$port getNet] port [lindex [$port getBPins] 0]]]
    set seen [dict create]
    while {[llength $queue]} {
        set queue [lassign $queue entry]
        lassign $entry net driver_kind driver
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {$driver_kind eq "port"} {
            set from [center [lindex [$driver getBoxes] 0]]
        } else {
            set from [center [$driver getBBox]]
        }
        # a routed net is drawn by its wires, an unrouted one by a line to each load
        set segments [wire_segments $net]
        foreach segment $segments {
            item wire $driver_kind {*}$segment
        }
        set loads 0
        foreach load [$net getITerms] {
            if {$load eq $driver || [$load isOutputSignal]} continue
            incr loads
            if {![llength $segments]} {
                item flight $driver_kind {*}$from {*}[center [$load getBBox]]
            }
            if {[is_clock_sink $load]} continue
            set inst [$load getInst]
            if {[is_leaf $inst]} continue
            set kind [kind_of $inst]
            set master [$inst getMaster]
            item tree $kind [$inst getName] [$master getName] {*}[box_fields [$inst getBBox]]
            set output [output_of $inst]
            lappend queue [list [$output getNet] $kind $output]
        }
        item clocknet [$net getName] $driver_kind $loads [expr {[llength $segments] > 0}]
    }
}
close $out
puts "wrote $::env(VIEW_ITEMS): $cells cells, $physical tap, fill and decap cells"
