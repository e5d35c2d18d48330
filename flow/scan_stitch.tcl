# CLOCK AND ORDER

# Flops are grouped by the port that clocks them. Buffers and the root's clock
# gates are passed through, since scan_mode opens every gate in shift.
proc scan_clock_port {net} {
    while {true} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            error "clock net [$net getName] is driven by $master"
        }
    }
}

source [file dirname [info script]]/scan_order.tcl

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_serpentine {flops westward} {
    set points {}
    foreach inst $flops {
        lappend points [list $inst {*}[scan_centre $inst]]
    }
    return [scan_serpentine_points $points $westward]
}

proc scan_port_x {block name} {
    set pins [[$block findBTerm $name] getBPins]
    if {[llength $pins] == 0} {
        error "port $name is not placed"
    }
    return [[[lindex $pins 0] getBBox] xMin]
}

# SCAN FLOPS BY CLOCK

set block [ord::get_db_block]
set families [dict create clk_mod {} clk_ring {}]
set ports [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {[string match {*/stage_1$*} [$inst getName]]} {
        error "synchroniser first stage [$inst getName] is a scan flop"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set clock_name [$clock_net getName]
    if {![dict exists $ports $clock_name]} {
        dict set ports $clock_name [scan_clock_port $clock_net]
    }
    set port [dict get $ports $clock_name]
    if {![dict exists $families $port]} {
        error "scan flop [$inst getName] is clocked from port $port"
    }
    dict lappend families $port $inst
}

# CHAINS

# The clk_mod family is cut west to east into three chains of equal length,
# and each third goes to the chain whose scan_in is in the same order on the
# south edge. clk_ring has chain 3 to itself, so no chain needs a lockup latch.
set mod_flops {}
foreach inst [dict get $families clk_mod] {
    lappend mod_flops [list $inst [lindex [scan_centre $inst] 0]]
}
set mod_flops [lmap item [lsort -integer -index 1 $mod_flops] {lindex $item 0}]
set inputs {}
foreach chain {0 1 2} {
    lappend inputs [list $chain [scan_port_x $block scan_in\[$chain\]]]
}
set mod_chains [lmap item [lsort -integer -index 1 $inputs] {lindex $item 0}]

set members [dict create]
set count [llength $mod_flops]
foreach chain $mod_chains part {0 1 2} {
    dict set members $chain [lrange $mod_flops [expr {$part * $count / 3}] [expr {($part + 1) * $count / 3 - 1}]]
}
dict set members 3 [dict get $families clk_ring]

set chains [dict create]
foreach chain {0 1 2 3} {
    set westward [expr {[scan_port_x $block scan_out\[$chain\]] < [scan_port_x $block scan_in\[$chain\]]}]
    dict set chains $chain [scan_serpentine [dict get $members $chain] $westward]
}

# STITCH

set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_R]
set scan_mode_net [[$block findBTerm scan_mode] getNet]
dict for {chain flops} $chains {
    set previous [[$block findBTerm scan_in\[$chain\]] getNet]
    foreach inst $flops {
        set scan_input [$inst findITerm SI]
        $scan_input disconnect
        $scan_input connect $previous
        set previous [[$inst findITerm QN] getNet]
    }

    # scan_out is tied low in the RTL. Follow the port back through its
    # buffers to the tie cell and remove the tie.
    set net [[$block findBTerm scan_out\[$chain\]] getNet]
    set buffer NULL
    while {true} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        set buffer $inst
        set net [[$inst findITerm A] getNet]
    }
    if {$driver ne "NULL"} {
        set tie [$driver getInst]
        if {![string match TIELO* [[$tie getMaster] getName]]} {
            error "scan_out\[$chain\] is driven by [$tie getName], not by a tie cell"
        }
        if {$buffer eq "NULL"} {
            $driver disconnect
        } else {
            [$buffer findITerm A] disconnect
        }
        set tie_net [$driver getNet]
        if {$tie_net eq "NULL"} {
            odb::dbInst_destroy $tie
        } elseif {[llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $tie_net
        }
    }

    # A chain often ends on a datapath register without reset. Gate scan_out
    # with scan_mode so that the port keeps the RTL's 0 in functional mode
    # instead of carrying that register, unknown after reset.
    set gate [odb::dbInst_create $block $gate_master scan_out_gate_$chain]
    $gate setLocation {*}[[lindex $flops end] getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $previous
    [$gate findITerm B] connect $scan_mode_net
    if {$buffer eq "NULL"} {
        [$gate findITerm Y] connect [[$block findBTerm scan_out\[$chain\]] getNet]
    } else {
        set gated [odb::dbNet_create $block scan_out_gated_$chain]
        [$gate findITerm Y] connect $gated
        [$buffer findITerm A] connect $gated
    }
}

# CHAIN LIST

# Every SDFH stage drives the next from QN, so a chain inverts once per flop.
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
dict for {chain flops} $chains {
    set length [llength $flops]
    set parity [expr {$length % 2 ? "odd" : "even"}]
    set clock [expr {$chain < 3 ? "clk_mod" : "clk_ring"}]
    puts $report "chain $chain $clock scan_in\[$chain\] scan_out\[$chain\] length $length parity $parity"
    foreach inst $flops {
        puts $report [$inst getName]
    }
    puts "Scan chain $chain: $length flops on $clock, inversion parity $parity"
}
close $report
