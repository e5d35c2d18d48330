set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : ""}]
if {![file isfile $database]} {
    puts "FAIL cannot read the database '$database'"
    exit 1
}
read_db $database
set block [ord::get_db_block]

# AREAS

proc square_microns {width height} {
    set unit [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {double($width) / $unit * $height / $unit}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [square_microns [$core dx] [$core dy]]

set cell_area 0.0
set physical_area 0.0
set macro_area 0.0
set unplaced 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [square_microns [$master getWidth] [$master getHeight]]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        set physical_area [expr {$physical_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
}

if {$core_area <= 0.0 || $cell_area <= 0.0} {
    puts "FAIL no core or no standard cells in $database"
    exit 1
}

# Utilization counts logic cells and macros, as the floorplan was sized. Taps,
# fill and decap are shown apart.
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set aspect [expr {double([$die dx]) / [$die dy]}]

puts [format "FIGURE core_area_um2 %.1f" $core_area]
puts [format "FIGURE cell_area_um2 %.1f" $cell_area]
puts [format "FIGURE macro_area_um2 %.1f" $macro_area]
puts [format "FIGURE tap_fill_decap_area_um2 %.1f" $physical_area]
puts [format "FIGURE utilization_pct %.2f" $utilization]
puts [format "FIGURE die_aspect_ratio %.3f" $aspect]
puts [format "die %.2f x %.2f um, core %.2f x %.2f um" \
    [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]] \
    [ord::dbu_to_microns [$core dx]] [ord::dbu_to_microns [$core dy]]]

# LIMITS

set aspect_target 1.5
set aspect_tolerance 0.02
set failures 0
if {abs($aspect - $aspect_target) > $aspect_tolerance} {
    puts [format "die aspect ratio %.3f is off the target of %.1f" $aspect $aspect_target]
    incr failures
}

# The 54% start is judged on the floorplan database, before placement resizes
# and buffers the cells. A placed database is only shown against it.
set start_utilization 54.0
set utilization_tolerance 2.0
set growth [expr {$utilization - $start_utilization}]
if {$unplaced > 0} {
    puts [format "floorplan database: utilization %.2f%% against the start of %.0f%%" $utilization $start_utilization]
    if {abs($growth) > $utilization_tolerance} {
        puts [format "utilization is %.2f points off the start" $growth]
        incr failures
    }
} else {
    puts [format "placed database: utilization %.2f%%, %+.2f points over the start of %.0f%%" \
        $utilization $growth $start_utilization]
}

if {$failures > 0} {
    puts "FAIL utilization and outline"
    exit 1
}
puts "PASS utilization and outline"
