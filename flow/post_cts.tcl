# CLOCK BRANCHES

set block [ord::get_db_block]
set ::clock_gates {
    full    u_clock_root/u_gate_full/u_icg
    half    u_clock_root/u_gate_half/u_icg
    quarter u_clock_root/u_gate_quarter/u_icg
    control u_clock_root/u_gate_control/u_icg
}

proc is_clock_buffer {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

# Nets below a root that drive clock pins other than buffers
proc leaf_nets {net} {
    set leaves {}
    set sinks 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_clock_buffer $inst]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend leaves {*}[leaf_nets $output]
            }
        } else {
            incr sinks
        }
    }
    if {$sinks > 0} {
        lappend leaves $net
    }
    return $leaves
}

# Branch of a clock net: the gate or port that it leads back to through buffers
proc branch_of {net} {
    global clock_gates branch_cache
    set name [$net getName]
    if {[info exists branch_cache($name)]} {
        return $branch_cache($name)
    }
    set branch_cache($name) none
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "clk_mod"} {
            set branch_cache($name) free
        }
        if {[$bterm getName] eq "clk_ring"} {
            set branch_cache($name) ring
        }
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        set inst [$driver getInst]
        foreach {branch gate} $clock_gates {
            if {[$inst getName] eq $gate} {
                set branch_cache($name) $branch
            }
        }
        set input [$inst findITerm A]
        if {[is_clock_buffer $inst] && $input ne "NULL" && [$input getNet] ne "NULL"} {
            set branch_cache($name) [branch_of [$input getNet]]
        }
    }
    return $branch_cache($name)
}

# Register clock pins of each branch
proc branch_sinks {} {
    global branch_cache
    array unset branch_cache
    set sinks {}
    foreach pin [all_registers -clock_pins] {
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getInst] getName] in [dict values $::clock_gates]} continue
        if {[string match spare_* [[$iterm getInst] getName]]} continue
        dict lappend sinks [branch_of $net] $pin
    }
    return $sinks
}

# Mean late arrival of the rising edge in ps, which is the slow corner's
proc mean_arrival {pins} {
    # Arrivals are only brought up to date by a timing query
    sta::worst_slack_cmd max
    set total 0.0
    foreach pin $pins {
        set vertex [lindex [$pin vertices] 0]
        set total [expr {$total + [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]}]
    }
    return [expr {$total / [llength $pins] * 1e12}]
}

# Delay buffers until the mean lands within half a buffer (about 20 ps at SS)
# of the target
proc add_delay {pins target insert} {
    set arrival [mean_arrival $pins]
    set step 20.0
    set count 0
    while {$target - $arrival > $step / 2} {
        uplevel 1 $insert
        set before $arrival
        set arrival [mean_arrival $pins]
        set step [expr {$arrival - $before}]
        incr count
        if {$step <= 0.0} {
            error "a delay buffer moved the mean arrival by [format %.1f $step] ps"
        }
    }
    return [list $count $arrival]
}

# SRAM CLOCK PINS

# Each macro clock pin gets a buffer of its own, fed from the net above the
# nearest leaf of its branch's tree. A delay bank's clock pins load 25 fF
# each, and two of them on one leaf came 40 ps after the registers.
set sram_buffers {}
foreach entry $::sram_clock_pins {
    lassign $entry inst_name pin_name root_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] found pin_x pin_y
    set best ""
    foreach leaf [leaf_nets [$block findNet $root_name]] {
        lassign [[[$leaf getFirstOutput] getInst] getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $leaf
            set best_distance $distance
        }
    }
    set parent [[[[$best getFirstOutput] getInst] findITerm A] getNet]
    $iterm connect $parent
    lappend sram_buffers [list $parent $iterm [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

foreach entry $sram_buffers {
    lassign $entry parent iterm x y
    set load [lmap pin [get_pins -of_objects [get_nets [$parent getName]]] {
        if {[sta::sta_to_db_pin $pin] ne $iterm} continue
        set pin
    }]
    insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $load -location [list $x $y] \
        -buffer_name sram_clock -net_name sram_clock_net
    puts "[$iterm getName] on a buffer fed from [$parent getName]"
}

# ROOT BUFFER

# A buffer at the port drives the wire to the root cluster, in place of the
# port's own weak driver
set port [[$block findBTerm clk_mod] getBBox]
insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net clk_mod \
    -location [list [expr {[$port xMin] / 1000.0}] [expr {[$port yMin] / 1000.0}]] \
    -buffer_name clock_root -net_name clock_root_net

# Mean arrival of every branch, for the log
proc report_branches {label} {
    set sinks [branch_sinks]
    set line "branch means $label:"
    foreach branch {full half quarter control free} {
        append line [format " %s %.1f" $branch [mean_arrival [dict get $sinks $branch]]]
    }
    puts "$line ps"
}

# BRANCH BALANCE

# Each gate's tree is balanced alone, so the divided branches would arrive
# after the full-rate branch and well after the free root registers. Every
# branch is brought to the latest branch's mean by a chain of delay buffers,
# on the gate output or ahead of the free registers, since crossings between
# any two branches are timed paths.

# After the root buffer the generated clocks kept their arrivals from before
# it, about 70 ps late, and the free registers were balanced against those.
# All delays are computed afresh here.
report_branches "before the update"
sta::delays_invalid
estimate_parasitics -placement
report_branches "updated"

set delay_cell BUFx2_ASAP7_75t_L
set sinks [branch_sinks]
set target 0.0
foreach branch {full half quarter control free} {
    set target [expr {max($target, [mean_arrival [dict get $sinks $branch]])}]
}
puts [format "latest branch mean arrival %.1f ps" $target]

foreach {branch gate} $::clock_gates {
    lassign [[$block findInst $gate] getLocation] x y
    set location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    lassign [add_delay [dict get $sinks $branch] $target {
        set root [[[$block findInst $gate] findITerm GCLK] getNet]
        insert_buffer -buffer_cell $delay_cell -location $location -net [$root getName] \
            -buffer_name clock_delay_$branch -net_name clock_delay_${branch}_net
    }] count arrival
    puts [format "branch %-8s %5d sinks, %2d delay buffers, mean arrival %.1f ps" \
        $branch [llength [dict get $sinks $branch]] $count $arrival]
}

# The reset synchroniser's registers sit at the west pins, within the bound on
# rst_mod_n, and the rest of the free registers beside the gates. Each group
# gets its own chain.
set free_groups {}
foreach pin [dict get $sinks free] {
    dict lappend free_groups [string match u_clock_root/u_reset_sync/* [get_full_name $pin]] $pin
}
dict for {group pins} $free_groups {
    set x 0.0
    set y 0.0
    foreach pin $pins {
        lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] pin_x pin_y
        set x [expr {$x + $pin_x / 1000.0 / [llength $pins]}]
        set y [expr {$y + $pin_y / 1000.0 / [llength $pins]}]
    }
    set ::free_chain($group) {}
    lassign [add_delay $pins $target {
        insert_buffer -buffer_cell $delay_cell -load_pins $pins -location [list $x $y] \
            -buffer_name clock_delay_free -net_name clock_delay_free_net
        lappend ::free_chain($group) [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    }] count arrival

    # The chain's last buffer drives the whole group, and as a BUFx2 it gave
    # the root cluster's 20 clock pins 61 ps of slew at TT, over the 60 ps limit
    set driver [[[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput] getInst]
    if {$count > 0} {
        replace_cell [$driver getName] BUFx4f_ASAP7_75t_L
        set arrival [mean_arrival $pins]
    }
    puts [format "free group at (%.1f, %.1f) um: %d registers, %d delay buffers, mean arrival %.1f ps" \
        $x $y [llength $pins] $count $arrival]
}

# SCAN ORDER

source [file dirname [info script]]/scan_reorder.tcl

# TIMING REPAIR

# Port budgets count from the registers' mean clock arrival, which exists only
# now that the tree is built
set ::clock_tree_built 1
source $::env(FUNC_SDC)

# scan_en is static in functional mode, and its setup is timed in shift mode
# at 10 ns. Against clk_mod it also reaches the ring chain's flops, whose
# nearest edge comes 111 ps later, and repair spent its whole effort there.
# Its hold stays timed.
set_false_path -setup -from [get_ports scan_en]
estimate_parasitics -placement

# Hold repair may use the kit's delay cells, which the platform's *xp* pattern
# bars. An HB4xp67 gives 42 ps at FF for 1.4 times a BUFx2's area and 16 ps,
# and a link between branches needed five to ten BUFx2 in run 18.
unset_dont_use [get_lib_cells {HB1xp67_* HB2xp67_* HB3xp67_* HB4xp67_*}]

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_branches "after repair"

# FREE REGISTERS AGAIN

# The figures after repair agree with a fresh session, which those of the
# balance did not always do, so each free chain is shortened or lengthened
# here to the latest gated branch, and hold is repaired again if it changed.
set sinks [branch_sinks]
set target 0.0
foreach branch {full half quarter control} {
    set target [expr {max($target, [mean_arrival [dict get $sinks $branch]])}]
}
set changed 0
dict for {group pins} $free_groups {
    set arrival [mean_arrival $pins]
    set removed 0
    while {$arrival - $target > 10.0 && [llength $::free_chain($group)] > 1} {
        set buffer [lindex $::free_chain($group) 0]
        set ::free_chain($group) [lrange $::free_chain($group) 1 end]
        remove_buffers [list [$buffer getName]]
        estimate_parasitics -placement
        set arrival [mean_arrival $pins]
        incr removed
    }
    if {[llength $::free_chain($group)] == 0} {
        error "free group $group has no delay chain to adjust"
    }
    lassign [[lindex $::free_chain($group) end] getLocation] x y
    lassign [add_delay $pins $target {
        insert_buffer -buffer_cell $delay_cell -load_pins [get_pins -of_objects [get_nets [[[lindex $::free_chain($group) end] findITerm A] getNet]] -filter "direction == input"] \
            -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
            -buffer_name clock_delay_free -net_name clock_delay_free_net
    }] added arrival
    if {$removed + $added > 0} {
        set changed 1
    }
    puts [format "free group %d: %d delay buffers removed, %d added, mean arrival %.1f ps against %.1f" \
        $group $removed $added $arrival $target]
}
if {$changed} {
    repair_timing_helper
    detailed_placement
    check_placement -verbose
    estimate_parasitics -placement
}
report_branches "final"

# REPORTS

report_tns -digits 1
report_wns -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
