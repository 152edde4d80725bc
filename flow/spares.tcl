# Spare cells for a metal-only ECO, made after global placement so that the
# placement before them is release 1.1's. Each cluster stands at a point of a
# grid over the standard-cell columns, outside the clock trunk's band and the
# macros' halos, in legal sites, and is kept there (FIRM). Every spare input
# has a tie cell of its own (CELL_tie_PIN, on net CELL_tie_PIN_net), so that
# an ECO frees one input without disturbing another; outputs are left open. The spare flop is a scan flop on
# the clk root net with SE on tst_scan_en and SI on the swap stage's tie net,
# so that the stitch puts it on a chain and the tree gives it a leaf; only D
# is tied. doc/eco.rst gives the plan and its reasons.
source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] region_join.tcl]
source [file join [file dirname [info script]] spare_settings.tcl]

read_views
read_db $build_dir/5_1_global.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / $::dbu}]
}
proc dbu {value} {
    return [expr {int(round($value * $::dbu))}]
}

# the cells of one cluster: gates in the order they are laid, each with its
# count, and the flop
set gate_list {}
foreach {master count} $spare_gates {
    if {[$db findMaster $master] eq "NULL"} {
        error "spare master $master is not in the views"
    }
    for {set i 0} {$i < $count} {incr i} {
        lappend gate_list $master
    }
}
foreach master [list $spare_flop $spare_tie] {
    if {[$db findMaster $master] eq "NULL"} {
        error "spare master $master is not in the views"
    }
}
set tie_master [$db findMaster $spare_tie]
set tie_width [$tie_master getWidth]

proc input_pins {master} {
    set pins {}
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        if {[$mterm getIoType] eq "INPUT"} {
            lappend pins [$mterm getName]
        }
    }
    return $pins
}

# width of a unit: the cell and its ties side by side
proc unit_width {master_name tied_pins} {
    set master [$::db findMaster $master_name]
    return [expr {[$master getWidth] + [llength $tied_pins] * $::tie_width}]
}

set units {}
set cluster_width 0
foreach master_name [concat [list $spare_flop] $gate_list] {
    set master [$db findMaster $master_name]
    set tied [expr {$master_name eq $spare_flop ? {D} : [input_pins $master]}]
    lappend units [list $master_name $tied]
    incr cluster_width [unit_width $master_name $tied]
}
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
# the cluster's width in each of its rows, and the half of it (um)
set row_span [expr {[um $cluster_width] / $spare_rows}]

# nets the spare flop joins
set clock_net [[$block findBTerm clk] getNet]
set scan_enable [[$block findBTerm tst_scan_en] getNet]
set scan_in_low [$block findNet scan_in_low]
if {$clock_net eq "NULL" || $scan_enable eq "NULL" || $scan_in_low eq "NULL"} {
    error "clk, tst_scan_en or the swap stage's scan_in_low net is missing"
}

# rows by y, with their free intervals once fixed cells (taps, end caps,
# macros) are taken out
set rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient] $row]
}
set row_ys [lsort -integer [dict keys $rows]]
set row_y0 [lindex $row_ys 0]
# rows stand on one pitch from the lowest; a box blocks the rows it overlaps
proc block_rows {box} {
    set first [expr {int(floor(double([$box yMin] - $::row_y0) / $::row_height))}]
    for {set y [expr {$::row_y0 + $first * $::row_height}]} {$y < [$box yMax]} {incr y $::row_height} {
        if {$y + $::row_height > [$box yMin] && [dict exists $::rows $y]} {
            dict lappend ::blocked $y [list [$box xMin] [$box xMax]]
        }
    }
}
set blocked [dict create]
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} continue
    block_rows [$inst getBBox]
}
foreach blockage [$block getBlockages] {
    block_rows [$blockage getBBox]
}

# the clock trunk runs east along the clk pin's height, its feeds 1.08 um
# either side
set clock_box [lindex [[lindex [[$block findBTerm clk] getBPins] 0] getBoxes] 0]
set trunk_y [um [expr {([$clock_box yMin] + [$clock_box yMax]) / 2}]]

# the west strip's fence
set strip_region [$block findRegion $west_strip_region]
set strip_box [lindex [$strip_region getBoundaries] 0]
set strip_group [lindex [$strip_region getGroups] 0]
set strip_x2 [um [$strip_box xMax]]

# the row of y (dbu) that holds x1 to x2 (dbu) free of fixed cells, or {}
proc row_at {y x1 x2} {
    if {![dict exists $::rows $y]} {
        return {}
    }
    foreach segment [dict get $::rows $y] {
        lassign $segment rx1 rx2 orient row
        if {$x1 >= $rx1 && $x2 <= $rx2} {
            return $segment
        }
    }
    return {}
}

# a cluster may stand with its centre at (x, y) um: its rows exist and span
# it, it keeps out of the trunk's band and lies wholly inside or outside the
# fence
proc valid_point {x y} {
    if {abs($y - $::trunk_y) < $::spare_trunk_clearance + $::spare_rows * 0.27 / 2.0} {
        return 0
    }
    set half [expr {$::row_span / 2.0 + $::spare_margin}]
    if {$x - $half < $::strip_x2 && $x + $half > $::strip_x2} {
        return 0
    }
    set first [first_row $y]
    if {$first < 0} {
        return 0
    }
    for {set i 0} {$i < $::spare_rows} {incr i} {
        set ry [expr {$first + $i * $::row_height}]
        if {[row_at $ry [dbu [expr {$x - $half}]] [dbu [expr {$x + $half}]]] eq {}} {
            return 0
        }
    }
    return 1
}

# y (dbu) of the cluster's lowest row: the rows centred on y (um), all
# present and adjacent; -1 if not
proc first_row {y} {
    set target [dbu [expr {$y - $::spare_rows * 0.27 / 2.0}]]
    set first [expr {$::row_y0 + int(round(double($target - $::row_y0) / $::row_height)) * $::row_height}]
    for {set i 0} {$i < $::spare_rows} {incr i} {
        if {![dict exists $::rows [expr {$first + $i * $::row_height}]]} {
            return -1
        }
    }
    return $first
}

# the nearest valid point to (x, y) um by Manhattan distance, searched ring
# by ring on a 0.54 um lattice within the pitch
proc snap_point {x y} {
    set step 0.54
    set reach [expr {int(ceil($::spare_pitch_y / $step))}]
    for {set ring 0} {$ring <= $reach} {incr ring} {
        for {set i -$ring} {$i <= $ring} {incr i} {
            set j [expr {$ring - abs($i)}]
            foreach jj [lsort -unique [list $j [expr {-$j}]]] {
                set px [expr {$x + $i * $step}]
                set py [expr {$y + $jj * $step}]
                if {[valid_point $px $py]} {
                    return [list $px $py]
                }
            }
        }
    }
    return {}
}

# grid rows of about spare_pitch_y um; in each, the x spans of the core free of
# the macros (with their halos) that reach the row's height, each span cut
# into equal parts of at most spare_pitch_x um with a point at each part's centre
set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[um [$box xMin]] - $macro_halo}] [expr {[um [$box yMin]] - $macro_halo}] \
        [expr {[um [$box xMax]] + $macro_halo}] [expr {[um [$box yMax]] + $macro_halo}]]
}
proc free_spans {y} {
    set spans {}
    foreach box $::macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$y >= $y1 && $y <= $y2} {
            lappend spans [list $x1 $x2]
        }
    }
    set free {}
    set edge [um [[$::block getCoreArea] xMin]]
    foreach span [lsort -real -index 0 $spans] {
        lassign $span x1 x2
        if {$x1 - $edge > 5.0} {
            lappend free [list $edge $x1]
        }
        set edge [expr {max($edge, $x2)}]
    }
    set core_x2 [um [[$::block getCoreArea] xMax]]
    if {$core_x2 - $edge > 5.0} {
        lappend free [list $edge $core_x2]
    }
    return $free
}

set core_y1 [um [$core yMin]]
set core_y2 [um [$core yMax]]
set grid_rows [expr {int(ceil(($core_y2 - $core_y1) / $spare_pitch_y))}]
set row_pitch [expr {($core_y2 - $core_y1) / $grid_rows}]
set points {}
set moved 0
set dropped 0
for {set j 0} {$j < $grid_rows} {incr j} {
    set y [expr {$core_y1 + ($j + 0.5) * $row_pitch}]
    foreach span [free_spans $y] {
        lassign $span x1 x2
        set parts [expr {int(ceil(($x2 - $x1) / $spare_pitch_x))}]
        set part [expr {($x2 - $x1) / $parts}]
        for {set i 0} {$i < $parts} {incr i} {
            set x [expr {$x1 + ($i + 0.5) * $part}]
            set point [snap_point $x $y]
            if {$point eq {}} {
                incr dropped
                continue
            }
            if {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) > 0.01} {
                incr moved
            }
            lappend points $point
        }
    }
}
puts "grid: [llength $points] points, $moved moved off a keep-out, $dropped without room"

# every site of every row within the reach of a cluster, so that any register
# placed in a row has one: rows are sampled every fourth row and every 2 um,
# and a sample out of reach gets a cluster at the valid point nearest to it
proc nearest_distance {x y} {
    set best 1e9
    foreach point $::points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best} {
            set best $distance
        }
    }
    return $best
}
set samples {}
set row_index 0
foreach y $row_ys {
    if {$row_index % 4 == 0} {
        foreach segment [dict get $rows $y] {
            lassign $segment rx1 rx2
            for {set x [um $rx1]} {$x <= [um $rx2]} {set x [expr {$x + 2.0}]} {
                lappend samples [list $x [um [expr {$y + $row_height / 2}]]]
            }
        }
    }
    incr row_index
}
set added 0
foreach sample $samples {
    lassign $sample x y
    if {[nearest_distance $x $y] <= $spare_reach} continue
    set point [snap_point $x $y]
    if {$point eq {}} {
        error "row site at $x $y um has no cluster within $spare_reach um and no room for one"
    }
    lappend points $point
    incr added
}
set worst 0.0
foreach sample $samples {
    set worst [expr {max($worst, [nearest_distance {*}$sample])}]
}
puts [format "clusters: %d (%d added for row sites out of reach); farthest of %d row samples %.1f um from a cluster" \
    [llength $points] $added [llength $samples] $worst]
if {$worst > $spare_reach} {
    error "a row site lies $worst um from the nearest cluster, over $spare_reach um"
}

# a free site at or east of x in the row at y for a width, or -1
proc free_x {y x width} {
    set segment [row_at_any $y $x]
    if {$segment eq {}} {
        return -1
    }
    lassign $segment rx1 rx2
    set x [expr {$rx1 + int(ceil(double($x - $rx1) / $::site_width)) * $::site_width}]
    set intervals {}
    if {[dict exists $::blocked $y]} {
        set intervals [lsort -integer -index 0 [dict get $::blocked $y]]
    }
    set moved 1
    while {$moved} {
        set moved 0
        foreach interval $intervals {
            lassign $interval bx1 bx2
            if {$x < $bx2 && $x + $width > $bx1} {
                set x [expr {$rx1 + int(ceil(double($bx2 - $rx1) / $::site_width)) * $::site_width}]
                set moved 1
            }
        }
    }
    if {$x + $width > $rx2} {
        return -1
    }
    return $x
}
proc row_at_any {y x} {
    if {![dict exists $::rows $y]} {
        return {}
    }
    foreach segment [dict get $::rows $y] {
        lassign $segment rx1 rx2
        if {$x >= $rx1 - $::site_width && $x < $rx2} {
            return $segment
        }
    }
    return {}
}

proc place_cell {inst y x} {
    lassign [row_at_any $y $x] rx1 rx2 orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    dict lappend ::blocked $y [list $x [expr {$x + [[$inst getMaster] getWidth]}]]
}

set cluster_report {}
set spare_area 0.0
set cell_count 0
set tie_count 0
set index 0
foreach point [lsort -real -index 0 [lsort -real -index 1 $points]] {
    lassign $point cx cy
    set prefix [format "spare_c%03d" $index]
    set first [first_row $cy]
    set start [dbu [expr {$cx - $row_span / 2.0}]]
    set cursors {}
    for {set i 0} {$i < $spare_rows} {incr i} {
        lappend cursors $start
    }
    set in_strip [expr {$cx < $strip_x2}]
    set kinds [dict create]
    foreach unit $units {
        lassign $unit master_name tied
        set master [$db findMaster $master_name]
        set width [unit_width $master_name $tied]
        # the row whose cursor is westmost takes the unit
        set row_index 0
        for {set i 1} {$i < $spare_rows} {incr i} {
            if {[lindex $cursors $i] < [lindex $cursors $row_index]} {
                set row_index $i
            }
        }
        set y [expr {$first + $row_index * $row_height}]
        set x [free_x $y [lindex $cursors $row_index] $width]
        if {$x < 0} {
            # a tap or the row's end: the unit goes west of the cluster's start
            set x [free_x $y [expr {$start - [dbu $row_span]}] $width]
        }
        if {$x < 0} {
            error "cluster $prefix at $cx $cy um: no room for $master_name"
        }
        set kind [regsub {x[0-9a-z]*_ASAP7_75t_[A-Z]+$} $master_name {}]
        dict incr kinds $kind
        set name [format "%s_%s_%d" $prefix [string tolower $kind] [dict get $kinds $kind]]
        set inst [odb::dbInst_create $block $master $name]
        place_cell $inst $y $x
        set x [expr {$x + [$master getWidth]}]
        foreach pin $tied {
            set tie [odb::dbInst_create $block $tie_master ${name}_tie_$pin]
            # the net's name differs from the tie's: a SPEF node NET:INDEX
            # of a net named like a cell reads as a pin of that cell
            set net [odb::dbNet_create $block ${name}_tie_${pin}_net]
            [$tie findITerm L] connect $net
            [$inst findITerm $pin] connect $net
            place_cell $tie $y $x
            set x [expr {$x + $tie_width}]
            incr tie_count
            set spare_area [expr {$spare_area + [um [$tie_master getWidth]] * [um [$tie_master getHeight]]}]
            if {$in_strip} {
                $strip_group addInst $tie
            }
        }
        if {$master_name eq $spare_flop} {
            [$inst findITerm CLK] connect $clock_net
            [$inst findITerm SE] connect $scan_enable
            [$inst findITerm SI] connect $scan_in_low
        }
        if {$in_strip} {
            $strip_group addInst $inst
        }
        lset cursors $row_index $x
        incr cell_count
        set spare_area [expr {$spare_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    lappend cluster_report [format "%s %.3f %.3f %s" $prefix $cx $cy [expr {$in_strip ? "strip" : "core"}]]
    incr index
}
global_connect

set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set report [open $build_dir/spares.rpt w]
puts $report [format "clusters %d, cells %d, ties %d, area %.1f um2 (%.3f %% of the core's %.1f um2)" \
    $index $cell_count $tie_count $spare_area [expr {100.0 * $spare_area / $core_area}] $core_area]
puts $report [format "reach %.1f um (Manhattan, row site to cluster centre), farthest of %d row samples %.1f um" \
    $spare_reach [llength $samples] $worst]
puts $report "cluster x_um y_um place"
puts $report [join $cluster_report \n]
close $report
puts [format "spares: %d clusters, %d cells and %d ties, %.1f um2 (%.3f %% of the core)" \
    $index $cell_count $tie_count $spare_area [expr {100.0 * $spare_area / $core_area}]]
if {100.0 * $spare_area / $core_area > $spare_area_limit} {
    error "spares take more than $spare_area_limit % of the core"
}

write_db $build_dir/5_1_spares.odb
