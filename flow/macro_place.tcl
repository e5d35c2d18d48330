# MACROS BY MASTER

set block [ord::get_db_block]
set banks [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict lappend banks [$master getName] [$inst getName]
    }
}

foreach {master count} {fakeregfile_32x46 8 fakeram7_128x64 2 fakeram_256x64 2} {
    if {![dict exists $banks $master] || [llength [dict get $banks $master]] != $count} {
        error "expected $count instances of $master"
    }
}

# Instance names carry the bank number, so a dictionary sort gives D0 to D7
set delay_banks       [lsort -dictionary [dict get $banks fakeregfile_32x46]]
set coefficient_banks [lsort -dictionary [dict get $banks fakeram7_128x64]]
set snapshot_banks    [lsort -dictionary [dict get $banks fakeram_256x64]]

# REGIONS

set core [$block getCoreArea]
set dbu  [$block getDbUnitsPerMicron]
set core_left   [expr {[$core xMin] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]
set core_right  [expr {[$core xMax] / double($dbu)}]
set core_top    [expr {[$core yMax] / double($dbu)}]
set core_width  [expr {$core_right - $core_left}]
set core_middle [expr {($core_bottom + $core_top) / 2}]

set middle_left [expr {$core_left + 0.15 * $core_width}]
set east_left   [expr {$core_left + 0.50 * $core_width}]

# place_macro snaps the pins onto their tracks, so a bank meant to sit flush
# with the core edge is aimed 0.05 um inside it
set flush 0.05

proc place_bank {name x y orientation} {
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
    [[ord::get_db_block] findInst $name] setPlacementStatus FIRM
}

# COEFFICIENT BANKS

# Upright at the west side of the MAC array with their pins facing east,
# because their bus reaches every column
set coefficient_width  16.72
set coefficient_height 21.6
place_bank [lindex $coefficient_banks 0] $east_left [expr {$core_middle + 1.0}] MY
place_bank [lindex $coefficient_banks 1] $east_left \
    [expr {$core_middle - 1.0 - $coefficient_height}] MY

# DELAY BANKS

# D0 to D3 along the north edge and D4 to D7 along the south edge, each at
# the east end of its slot so that its column pair sits against its pins.
# The south row is mirrored so that both rows present their pins in the same
# order toward the middle of the array.
set delay_width  6.08
set delay_height 16.8
set array_left   [expr {$east_left + $coefficient_width + 3.0}]
set slot         [expr {($core_right - $array_left) / 4}]
for {set slot_index 0} {$slot_index < 4} {incr slot_index} {
    set x [expr {$array_left + ($slot_index + 1) * $slot - $delay_width - $flush}]
    place_bank [lindex $delay_banks $slot_index] $x \
        [expr {$core_top - $delay_height - $flush}] R0
    place_bank [lindex $delay_banks [expr {$slot_index + 4}]] $x \
        [expr {$core_bottom + $flush}] MX
}

# SNAPSHOT BANKS

# Upright on the south edge of the middle region, facing each other across a
# channel that leads north to the estimator
set snapshot_width 16.72
set channel        20.0
set middle_centre  [expr {($middle_left + $east_left) / 2}]
place_bank [lindex $snapshot_banks 0] \
    [expr {$middle_centre - $channel / 2 - $snapshot_width}] [expr {$core_bottom + $flush}] MY
place_bank [lindex $snapshot_banks 1] \
    [expr {$middle_centre + $channel / 2}] [expr {$core_bottom + $flush}] R0
