source [file dirname [info script]]/load_corner.tcl

# BRANCHES

# A sink belongs to the gate or port that its clock net leads back to through
# buffers and inverters.
set roots {
    u_clock_root/u_gate_full/u_icg    full
    u_clock_root/u_gate_half/u_icg    half
    u_clock_root/u_gate_quarter/u_icg quarter
    u_clock_root/u_gate_control/u_icg control
    clk_mod                           free
    clk_ring                          ring
}

proc trace_root {net} {
    global roots net_root net_depth
    set name [$net getName]
    if {[info exists net_root($name)]} {
        return $net_root($name)
    }
    set net_root($name) none
    set net_depth($name) 0
    foreach bterm [$net getBTerms] {
        if {[dict exists $roots [$bterm getName]]} {
            set net_root($name) [dict get $roots [$bterm getName]]
            return $net_root($name)
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $roots [$inst getName]]} {
            set net_root($name) [dict get $roots [$inst getName]]
            break
        }
        set inputs {}
        set outputs 0
        foreach pin [$inst getITerms] {
            if {[$pin isInputSignal]} { lappend inputs $pin }
            if {[$pin isOutputSignal]} { incr outputs }
        }
        if {[llength $inputs] == 1 && $outputs == 1 && [[lindex $inputs 0] getNet] ne "NULL"} {
            set upstream [[lindex $inputs 0] getNet]
            set net_root($name) [trace_root $upstream]
            set net_depth($name) [expr {$net_depth([$upstream getName]) + 1}]
        }
        break
    }
    return $net_root($name)
}

# ARRIVALS

# Arrival of the rising clock edge, midway between its early and late values
proc arrival {pin} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set path [sta::vertex_worst_arrival_path_rf $vertex rise $side]
        if {$path eq "NULL"} {
            error "no clock arrives at [get_full_name $pin]"
        }
        lappend times [$path arrival]
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2 * 1e12}]
}

# The clock starts at 0 on the clk_mod port, so an arrival is an insertion
# delay. The report also brings every arrival up to date.
report_worst_slack -max

# SINKS

# SRAM clock pins count as sinks of their branch, like the registers
set branches {full half quarter control free ring}
foreach branch $branches {
    set sinks($branch) {}
}
set clock_buffers 0
set unrooted {}
set spare_flops 0
set spares_in_use {}
foreach pin [all_registers -clock_pins] {
    set name [get_full_name $pin]
    set inst_name [file dirname $name]
    set net [[sta::sta_to_db_pin $pin] getNet]

    # Free spare flops have their clock pins tied low. One that an ECO has
    # put on a clock net counts as a sink of its branch.
    if {[string match spare_* $inst_name]} {
        if {$net eq "NULL" || [string match spare_*_low [$net getName]]} {
            incr spare_flops
            continue
        }
        lappend spares_in_use $name
    }
    if {$net eq "NULL"} {
        lappend unrooted $name
        continue
    }
    set branch [trace_root $net]
    if {$branch eq "none"} {
        lappend unrooted $name
        continue
    }
    set clock_buffers [expr {max($clock_buffers, $net_depth([$net getName]))}]
    set time [arrival $pin]
    set sink_branch($name) $branch
    set sink_time($name) $time
    lappend sinks($branch) $name
    lappend instance_clocks($inst_name) $name
}

puts "clock pins on no branch: [llength $unrooted]"
puts "spare flops left out: $spare_flops"
foreach name $spares_in_use {
    if {[info exists sink_branch($name)]} {
        puts [format "spare flop in use: %s on branch %s, arrival %.1f ps" $name $sink_branch($name) $sink_time($name)]
    }
}
foreach name [lrange $unrooted 0 9] {
    puts "  $name"
}
puts "buffer levels below a root: at most $clock_buffers"
if {$clock_buffers == 0} {
    puts "note: the clock nets have no buffers, so these are pre-CTS figures"
}

# WITHIN EACH BRANCH

set skew_limit 80.0
set failures [llength $unrooted]
foreach branch $branches {
    set insertion($branch) 0.0
    if {[llength $sinks($branch)] == 0} {
        puts "branch $branch has no sinks"
        incr failures
        continue
    }
    set ranked {}
    foreach name $sinks($branch) {
        lappend ranked [list $sink_time($name) $name]
    }
    set ranked [lsort -real -index 0 $ranked]
    set early [lindex $ranked 0 1]
    set late [lindex $ranked end 1]
    set skew [expr {$sink_time($late) - $sink_time($early)}]
    set insertion($branch) $sink_time($late)
    puts [format "FIGURE clock_skew_%s_%s_ps %.1f" $branch $corner $skew]
    puts [format "  %d sinks, earliest %.1f ps at %s, latest %.1f ps at %s" [llength $ranked] \
        $sink_time($early) $early $sink_time($late) $late]
    if {$skew > $skew_limit} {
        incr failures
    }
}

# WITHIN EACH DOMAIN

# In functional mode the full-rate branch and the free root registers are one
# clock, clk_mod, and the quarter-rate and control branches are one clock,
# clk_div4. clk_div2 has the half-rate branch alone. In shift mode every branch
# below the root runs on clk_mod.
foreach {domain members} {
    clk_mod_func  {full free}
    clk_div4_func {quarter control}
    clk_mod_shift {full half quarter control free}
} {
    set times {}
    foreach branch $members {
        foreach name $sinks($branch) {
            lappend times $sink_time($name)
        }
    }
    set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
    puts [format "FIGURE clock_skew_%s_%s_ps %.1f" $domain $corner $spread]
    if {$spread > $skew_limit} {
        incr failures
    }
}

# BETWEEN BRANCHES

# Each register's data pins are traced back to the registers that launch into
# them. Scan inputs carry no functional path and are left out, and clk_ring is
# asynchronous to the others, so its crossings are not counted.
set data_pins {}
foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "SI"} continue
    dict lappend data_pins [file dirname [get_full_name $pin]] $pin
}

set pairs {}
dict for {capture pins} $data_pins {
    if {![info exists instance_clocks($capture)]} continue
    foreach start [get_fanin -to $pins -startpoints_only -flat] {
        set launch [get_full_name $start]
        if {![info exists sink_branch($launch)]} continue
        foreach clock $instance_clocks($capture) {
            set from $sink_branch($launch)
            set to $sink_branch($clock)
            if {$from eq $to || "ring" in [list $from $to]} continue
            set difference [expr {$sink_time($clock) - $sink_time($launch)}]
            set key ${from}_to_$to
            if {![dict exists $pairs $key] || abs($difference) > abs([lindex [dict get $pairs $key] 0])} {
                dict set pairs $key [list $difference $launch $clock]
            }
        }
    }
}

if {[dict size $pairs] == 0} {
    puts "no path crosses between branches"
    incr failures
}
foreach key [lsort [dict keys $pairs]] {
    lassign [dict get $pairs $key] difference launch capture
    puts [format "FIGURE clock_skew_%s_%s_ps %.1f" $key $corner [expr {abs($difference)}]]
    puts [format "  capture minus launch %.1f ps, from %s to %s" $difference $launch $capture]
    if {abs($difference) > $skew_limit} {
        incr failures
    }
}

# INSERTION DELAY

set full_rate_limit 350.0
set divided_limit 420.0
set full_rate [expr {max($insertion(full), $insertion(free))}]
set divided [expr {max($insertion(half), $insertion(quarter), $insertion(control))}]
puts [format "FIGURE clock_insertion_full_rate_%s_ps %.1f" $corner $full_rate]
puts [format "FIGURE clock_insertion_divided_%s_ps %.1f" $corner $divided]
if {$full_rate > $full_rate_limit} {
    incr failures
}
if {$divided > $divided_limit} {
    incr failures
}

if {$failures > 0} {
    puts "FAIL clock skew at the $corner corner: $failures misses against $skew_limit ps of skew and $full_rate_limit and $divided_limit ps of insertion delay"
    exit 1
}
puts "PASS clock skew at the $corner corner"
