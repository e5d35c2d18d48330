read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $::env(FLOW_DIR)/pre_global_route.tcl

proc refuse {message} {
    puts "metal_eco: $message"
    exit 1
}

# CELL SNAPSHOT

proc cell_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $cells
}

set cells_before [cell_snapshot $block]

# EDIT LIST

# One edit a line, names taken literally, so escaped bus indices stay as odb
# spells them. Blank lines and lines starting with # are skipped.
set edits {}
set file [open $::env(ECO_EDITS)]
set number 0
while {[gets $file line] >= 0} {
    incr number
    set text [string trim $line]
    if {$text eq "" || [string index $text 0] eq "#"} continue
    set fields [regexp -all -inline {\S+} $text]
    set shape [list [lindex $fields 0] [llength $fields]]
    if {$shape ni {{connect 4} {disconnect 3} {create_net 2}}} {
        refuse "line $number not understood: $text"
    }
    lappend edits $number $fields
}
close $file
if {[llength $edits] == 0} {
    refuse "no edit in $::env(ECO_EDITS)"
}

proc find_pin {block number instance pin} {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} {
        refuse "line $number: no instance $instance"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        refuse "line $number: $instance ([[$inst getMaster] getName]) has no pin $pin"
    }
    if {[$iterm getSigType] in {POWER GROUND}} {
        refuse "line $number: $instance/$pin is a supply pin"
    }
    return $iterm
}

# Drivers are instance outputs and input ports, loads are instance inputs and
# output ports. An inout counts as both.
proc pin_count {net role} {
    set directions [dict create \
        driver {iterm {OUTPUT INOUT} bterm {INPUT INOUT}} \
        load {iterm {INPUT INOUT} bterm {OUTPUT INOUT}}]
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm getIoType] in [dict get $directions $role iterm]} {
            incr count
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in [dict get $directions $role bterm]} {
            incr count
        }
    }
    return $count
}

# EDITS

# odb refuses to change a pin of a do-not-touch instance or net (ODB-0369,
# ODB-0370), so the mark is cleared for the edit and set again afterwards
proc clear_mark {object} {
    global marked
    if {[$object isDoNotTouch]} {
        $object setDoNotTouch 0
        lappend marked $object
    }
}

set marked {}
set touched {}
set rewired {}

global_route -start_incremental

foreach {number fields} $edits {
    lassign $fields verb first second third
    switch -- $verb {
        create_net {
            if {[$block findNet $first] ne "NULL"} {
                refuse "line $number: net $first exists already"
            }
            odb::dbNet_create $block $first
            lappend touched $first
            puts "metal_eco: net $first created"
        }
        disconnect {
            set iterm [find_pin $block $number $first $second]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                refuse "line $number: $first/$second is not connected"
            }
            clear_mark [$iterm getInst]
            clear_mark $net
            $iterm disconnect
            lappend rewired $first
            lappend touched [$net getName]
            puts "metal_eco: $first/$second disconnected from [$net getName]"
        }
        connect {
            set iterm [find_pin $block $number $first $second]
            set net [$block findNet $third]
            if {$net eq "NULL"} {
                refuse "line $number: no net $third"
            }
            if {[$net isSpecial]} {
                refuse "line $number: $third is a special net"
            }
            if {[$iterm getNet] ne "NULL"} {
                refuse "line $number: $first/$second is on [[$iterm getNet] getName], disconnect it first"
            }
            clear_mark [$iterm getInst]
            clear_mark $net
            $iterm connect $net
            lappend rewired $first
            lappend touched $third
            puts "metal_eco: $first/$second connected to $third"
        }
    }
}

foreach object $marked {
    $object setDoNotTouch 1
}

# NET CHECKS

# Every fault is listed before the refusal, and the refusal comes before
# global_route -end_incremental, so a bad list never reaches the router
set faults 0
set touched [lsort -unique $touched]
foreach name $touched {
    set net [$block findNet $name]
    set drivers [pin_count $net driver]
    set loads [pin_count $net load]
    if {$drivers > 1} {
        puts "metal_eco: net $name ends with $drivers drivers"
        incr faults
    }
    if {$drivers == 0 && $loads > 0} {
        puts "metal_eco: net $name ends with $loads [expr {$loads == 1 ? "load" : "loads"}] and no driver"
        incr faults
    }
}

foreach name [lsort -unique $rewired] {
    foreach iterm [[$block findInst $name] getITerms] {
        if {[$iterm getIoType] eq "INPUT" && [$iterm getSigType] ni {POWER GROUND}
                && [$iterm getNet] eq "NULL"} {
            puts "metal_eco: input $name/[[$iterm getMTerm] getName] ends with no net"
            incr faults
        }
    }
}

if {$faults > 0} {
    refuse "$faults [expr {$faults == 1 ? "fault" : "faults"}] in $::env(ECO_EDITS), nothing routed"
}

# ROUTING

foreach name $touched {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/5_route_drc_metal_eco.rpt

# RESULT CHECKS

set cells_after [cell_snapshot $block]
set changed 0
dict for {name cell} $cells_before {
    if {![dict exists $cells_after $name]} {
        puts "metal_eco: cell $name removed"
        incr changed
    } elseif {[dict get $cells_after $name] ne $cell} {
        puts "metal_eco: cell $name was $cell, is now [dict get $cells_after $name]"
        incr changed
    }
}
dict for {name cell} $cells_after {
    if {![dict exists $cells_before $name]} {
        puts "metal_eco: cell $name added"
        incr changed
    }
}

set report [open $::env(REPORTS_DIR)/5_route_drc_metal_eco.rpt]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report

set open_nets {}
foreach name $touched {
    set net [$block findNet $name]
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    if {$pins > 1 && [$net getWire] eq "NULL"} {
        lappend open_nets $name
    }
}

puts "metal_eco: [dict size $cells_before] cells, $changed changed; [llength $touched] nets rerouted,\
    [llength $open_nets] left unrouted; $violations routing violations"

# A failed result is kept under another name for a look in the GUI
if {$changed > 0 || $violations > 0 || [llength $open_nets] > 0} {
    write_db [file rootname $::env(ECO_OUTPUT)]-failed.odb
    exit 1
}
write_db $::env(ECO_OUTPUT)
