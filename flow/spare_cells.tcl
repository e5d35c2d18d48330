# SPARE CELL CLUSTERS

# Each cluster holds what a small change of control logic needs. Every input
# goes to the cluster's own tie cells, so every output sits at a fixed level
# and nothing loads it. Columns are cells in the lower and the upper row of
# the cluster: name, master, row, pins tied high (the rest are tied low).
set spare_cells {
    flop       DFFHQNx1_ASAP7_75t_L    0 {}
    nand_0     NAND2x1_ASAP7_75t_R     0 {A B}
    nand_1     NAND2x1_ASAP7_75t_R     0 {A B}
    nor_0      NOR2x1_ASAP7_75t_R      0 {}
    nor_1      NOR2x1_ASAP7_75t_R      0 {}
    inv_0      INVx1_ASAP7_75t_R       0 {}
    tie_low    TIELOx1_ASAP7_75t_L     0 {}
    flop_reset DFFASRHQNx1_ASAP7_75t_L 1 {SETN RESETN}
    inv_1      INVx1_ASAP7_75t_R       1 {}
    buffer     BUFx2_ASAP7_75t_R       1 {}
    aoi22      AOI22x1_ASAP7_75t_R     1 {A1 A2 B1 B2}
    oai22      OAI22x1_ASAP7_75t_R     1 {}
    xor2       XOR2x2_ASAP7_75t_R      1 {}
    tie_high   TIEHIx1_ASAP7_75t_L     1 {}
}

# A grid of 10 x 8 clusters over the core puts every point within half a
# cell diagonal, 13.7 um, of a cluster centre
set grid_columns 10
set grid_rows    8

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# Widths of the two rows of a cluster
set row_width {0 0}
foreach {name master_name row high} $spare_cells {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
        error "no master $master_name for spare cell $name"
    }
    lset row_width $row [expr {[lindex $row_width $row] + [$master getWidth]}]
}
set cluster_width [tcl::mathfunc::max {*}$row_width]

# FREE ROW SPACE

# Row segments at each height, less what is placed already (macros, taps).
# Macro halos are already cut out of the rows. Release 1.1 also kept a 16 um
# strip free for the clock root cluster, which pushed one cluster 7.4 um off
# its grid point and one logic cell 15.12 um from the nearest centre.
proc subtract_interval {intervals cut_low cut_high} {
    set result {}
    foreach interval $intervals {
        lassign $interval low high
        if {$cut_high <= $low || $cut_low >= $high} {
            lappend result $interval
            continue
        }
        if {$cut_low > $low} {
            lappend result [list $low $cut_low]
        }
        if {$cut_high < $high} {
            lappend result [list $cut_high $high]
        }
    }
    return $result
}

proc intersect_intervals {first second} {
    set result {}
    foreach a $first {
        foreach b $second {
            set low  [expr {max([lindex $a 0], [lindex $b 0])}]
            set high [expr {min([lindex $a 1], [lindex $b 1])}]
            if {$high > $low} {
                lappend result [list $low $high]
            }
        }
    }
    return $result
}

set free [dict create]
set row_orient [dict create]
set site_width 0
set row_height 0
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend free [$box yMin] [list [$box xMin] [$box xMax]]
    dict set row_orient [$box yMin] [$row getOrient]
    set site_width [[$row getSite] getWidth]
    set row_height [[$row getSite] getHeight]
}
set row_origin_x [$core xMin]

proc block_area {x_low y_low x_high y_high} {
    upvar 1 free free row_height row_height
    dict for {y intervals} $free {
        if {$y + $row_height <= $y_low || $y >= $y_high} continue
        dict set free $y [subtract_interval $intervals $x_low $x_high]
    }
}

foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set box [$inst getBBox]
    block_area [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# CLUSTER PLACES

# Each cluster takes the free pair of rows and site nearest its grid point
set row_heights [lsort -integer [dict keys $free]]
set pitch_x [expr {double([$core dx]) / $grid_columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
set search  [expr {30 * $dbu}]

set placed_clusters {}
for {set grid_row 0} {$grid_row < $grid_rows} {incr grid_row} {
    for {set column 0} {$column < $grid_columns} {incr column} {
        set target_x [expr {[$core xMin] + ($column + 0.5) * $pitch_x}]
        set target_y [expr {[$core yMin] + ($grid_row + 0.5) * $pitch_y}]
        set best ""
        foreach y $row_heights {
            set upper [expr {$y + $row_height}]
            if {![dict exists $free $upper]} continue
            set centre_y [expr {$y + $row_height}]
            set cost_y [expr {abs($centre_y - $target_y)}]
            if {$cost_y > $search} continue
            foreach interval [intersect_intervals [dict get $free $y] [dict get $free $upper]] {
                lassign $interval low high
                # First site of the interval on the site grid
                set low [expr {$row_origin_x + int(ceil(double($low - $row_origin_x) / $site_width)) * $site_width}]
                set last [expr {$high - $cluster_width}]
                if {$last < $low} continue
                set x [expr {$target_x - $cluster_width / 2.0}]
                set x [expr {min(max($x, $low), $last)}]
                set x [expr {$row_origin_x + int(floor(double($x - $row_origin_x) / $site_width)) * $site_width}]
                if {$x < $low} {
                    set x [expr {$x + $site_width}]
                }
                if {$x > $last} continue
                set cost [expr {abs($x + $cluster_width / 2.0 - $target_x) + $cost_y}]
                if {$best eq "" || $cost < [lindex $best 0]} {
                    set best [list $cost $x $y]
                }
            }
        }
        if {$best eq ""} {
            error "no room for spare cluster $column,$grid_row within 30 um of its grid point"
        }
        lassign $best cost x y
        block_area $x $y [expr {$x + $cluster_width}] [expr {$y + 2 * $row_height}]
        lappend placed_clusters [list spare_${column}_${grid_row} $x $y $cost]
    }
}

# CELLS AND TIES

set cell_count 0
set spare_insts {}
set spare_nets {}
foreach cluster $placed_clusters {
    lassign $cluster prefix x y cost

    # The nets must not take the tie cells' names, which the netlist writer
    # would give to a wire and a cell alike
    set tie_low  [odb::dbNet_create $block ${prefix}_low]
    set tie_high [odb::dbNet_create $block ${prefix}_high]
    set next_x [list $x $x]
    foreach {name master_name row high} $spare_cells {
        set master [$db findMaster $master_name]
        set inst [odb::dbInst_create $block $master ${prefix}_$name]
        set row_y [expr {$y + $row * $row_height}]
        $inst setOrient [dict get $row_orient $row_y]
        $inst setLocation [lindex $next_x $row] $row_y
        $inst setPlacementStatus FIRM
        lset next_x $row [expr {[lindex $next_x $row] + [$master getWidth]}]
        incr cell_count

        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} continue
            set pin [$mterm getName]
            set iterm [$inst findITerm $pin]
            if {[$mterm getIoType] eq "OUTPUT"} {
                if {$master_name eq "TIELOx1_ASAP7_75t_L"} {
                    $iterm connect $tie_low
                } elseif {$master_name eq "TIEHIx1_ASAP7_75t_L"} {
                    $iterm connect $tie_high
                }
            } elseif {$pin in $high} {
                $iterm connect $tie_high
            } else {
                $iterm connect $tie_low
            }
        }
        lappend spare_insts $inst
    }
    lappend spare_nets $tie_low $tie_high
}

# Supplies are joined before the cells are marked, since global_connect skips
# a cell that must not be touched. The marks keep repair, buffering and
# removal away from the spares and their ties in every later step.
global_connect
foreach inst $spare_insts {
    $inst setDoNotTouch 1
}
foreach net $spare_nets {
    $net setDoNotTouch 1
}

set costs [lsort -real [lmap cluster $placed_clusters {expr {[lindex $cluster 3] / double($dbu)}}]]
puts [format "Spare cells: %d clusters of %d cells, %d in all, up to %.1f um from their grid points" \
    [llength $placed_clusters] [expr {[llength $spare_cells] / 4}] $cell_count [lindex $costs end]]
