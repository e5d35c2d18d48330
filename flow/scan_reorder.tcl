source [file dirname [info script]]/scan_order.tcl

# SCAN ORDER BY CLOCK LEAF

# The stitch after global placement orders each chain by location alone, so a
# scan link often joins flops on different leaves of the tree, and the skew
# between them became hold repair: run 10 had hold buffers on 2,081 of its
# 6,487 scan links. Now that the leaves exist, each chain keeps its flops but
# visits them leaf by leaf.
set block [ord::get_db_block]
set chain_file $::env(RESULTS_DIR)/scan_chains.txt

proc reorder_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc reorder_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Nearest neighbour through one leaf, from the flop closest to the last point
proc reorder_leaf {flops from} {
    set order {}
    set here $from
    while {[llength $flops] > 0} {
        set best 0
        set best_distance ""
        set index 0
        foreach inst $flops {
            set distance [reorder_distance $here [reorder_centre $inst]]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set inst [lindex $flops $best]
        lappend order $inst
        set here [reorder_centre $inst]
        set flops [lreplace $flops $best $best]
    }
    return $order
}

proc reorder_link_length {flops} {
    set total 0
    set previous ""
    foreach inst $flops {
        set centre [reorder_centre $inst]
        if {$previous ne ""} {
            incr total [reorder_distance $previous $centre]
        }
        set previous $centre
    }
    return [expr {$total / 1000.0}]
}

proc reorder_branch_changes {flops} {
    set changes 0
    set previous ""
    foreach inst $flops {
        set branch [branch_of [[$inst findITerm CLK] getNet]]
        if {$previous ne "" && $branch ne $previous} {
            incr changes
        }
        set previous $branch
    }
    return $changes
}

proc reorder_shared_leaves {flops} {
    set shared 0
    set previous ""
    foreach inst $flops {
        set leaf [[[$inst findITerm CLK] getNet] getName]
        if {$leaf eq $previous} {
            incr shared
        }
        set previous $leaf
    }
    return $shared
}

# CHAINS AS STITCHED

# Each chain is traced in the netlist from its scan_in port, through QN to
# the next SI, up to its scan_out gate. The headers of the stitch's list are
# kept, and the list is written anew below.
proc reorder_next_flop {net} {
    set found NULL
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] ne "SI"} continue
        if {$found ne "NULL"} {
            error "net [$net getName] drives two scan inputs"
        }
        set found [$iterm getInst]
    }
    return $found
}

# First flop behind a scan_in port and its buffers
proc reorder_first_flop {block chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    while {true} {
        set inst [reorder_next_flop $net]
        if {$inst ne "NULL"} {
            return $inst
        }
        set buffer NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set buffer [$iterm getInst]
            }
        }
        if {$buffer eq "NULL"} {
            error "scan_in\[$chain\] reaches no scan flop"
        }
        set net [[$buffer findITerm Y] getNet]
    }
}

set chains [dict create]
set headers [dict create]
set lengths [dict create]
set file [open $chain_file r]
foreach line [split [read $file] "\n"] {
    if {[regexp {^chain (\d+) .* length (\d+) } $line -> chain length]} {
        dict set headers $chain $line
        dict set lengths $chain $length
    }
}
close $file

dict for {chain length} $lengths {
    set inst [reorder_first_flop $block $chain]
    set flops {}
    while {$inst ne "NULL"} {
        lappend flops $inst
        if {[llength $flops] > [dict get $lengths $chain]} {
            error "chain $chain is longer than its $chain_file entry"
        }
        set inst [reorder_next_flop [[$inst findITerm QN] getNet]]
    }
    if {[llength $flops] != [dict get $lengths $chain]} {
        error "chain $chain has [llength $flops] flops, its list [dict get $lengths $chain]"
    }
    dict set chains $chain $flops
}

# NEW ORDER

set report [open $chain_file w]
dict for {chain flops} $chains {
    set first [lindex $flops 0]
    set input_net [[$first findITerm SI] getNet]
    set gate [$block findInst scan_out_gate_$chain]
    if {$gate eq "NULL"} {
        error "chain $chain has no scan_out gate"
    }

    # The links are still direct QN to SI connections, so the chain can be
    # rewired freely
    set last_net [[[lindex $flops end] findITerm QN] getNet]
    if {[[$gate findITerm A] getNet] ne $last_net} {
        error "chain $chain does not end on its scan_out gate"
    }

    set leaves [dict create]
    foreach inst $flops {
        dict lappend leaves [[[$inst findITerm CLK] getNet] getName] $inst
    }
    set points {}
    dict for {leaf members} $leaves {
        set x 0
        set y 0
        foreach inst $members {
            lassign [reorder_centre $inst] inst_x inst_y
            incr x $inst_x
            incr y $inst_y
        }
        lappend points [list $leaf [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }
    set scan_in_pins [[$block findBTerm scan_in\[$chain\]] getBPins]
    set scan_out_pins [[$block findBTerm scan_out\[$chain\]] getBPins]
    set in_box [[lindex $scan_in_pins 0] getBBox]
    set out_box [[lindex $scan_out_pins 0] getBBox]
    set westward [expr {[$out_box xMin] < [$in_box xMin]}]

    # A link between branches parts at the root, and run 18 repaired such
    # links with five to ten hold buffers each. The leaves of one branch are
    # visited together, branches in order along the chain.
    set groups [dict create]
    foreach point $points {
        dict lappend groups [branch_of [$block findNet [lindex $point 0]]] $point
    }
    set group_order {}
    dict for {branch members} $groups {
        set x 0
        foreach point $members {
            incr x [lindex $point 1]
        }
        lappend group_order [list $branch [expr {$x / [llength $members]}]]
    }
    set group_order [lsort -integer -index 1 $group_order]
    if {$westward} {
        set group_order [lreverse $group_order]
    }

    set order {}
    set here [list [$in_box xMin] [$in_box yMin]]
    foreach entry $group_order {
        foreach leaf [scan_serpentine_points [dict get $groups [lindex $entry 0]] $westward] {
            set members [reorder_leaf [dict get $leaves $leaf] $here]
            lappend order {*}$members
            set here [reorder_centre [lindex $members end]]
        }
    }
    if {[llength $order] != [llength $flops]} {
        error "chain $chain lost flops in reordering"
    }

    # REWIRE

    set previous_net $input_net
    foreach inst $order {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous_net
        set previous_net [[$inst findITerm QN] getNet]
    }
    set gate_input [$gate findITerm A]
    $gate_input disconnect
    $gate_input connect $previous_net
    $gate setLocation {*}[[lindex $order end] getLocation]
    $gate setPlacementStatus PLACED

    puts [format "Scan chain %d reordered: %d flops on %d leaves of %d branches, links on one leaf %d -> %d, between branches %d -> %d, link length %.0f -> %.0f um" \
        $chain [llength $order] [dict size $leaves] [dict size $groups] \
        [reorder_shared_leaves $flops] [reorder_shared_leaves $order] \
        [reorder_branch_changes $flops] [reorder_branch_changes $order] \
        [reorder_link_length $flops] [reorder_link_length $order]]

    puts $report [dict get $headers $chain]
    foreach inst $order {
        puts $report [$inst getName]
    }
}
close $report
