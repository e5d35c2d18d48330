set side $::env(VIEWS_SIDE)
set ports $::env(VIEWS_PORTS)

# The worst path through a port as {slack arrival clock}: the arrival after
# the launching edge, and the clock at the port's far end. The path ends are
# read at once, since the next search frees them.
proc worst_path {port delay} {
    set input [expr {[get_property [get_ports $port] direction] eq "input"}]
    set through [expr {$input ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $through [get_ports $port] -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set clock [expr {$input ? [$end target_clk] : [get_property $end startpoint_clock]}]
            set worst [list $slack [sta::time_sta_ui [[$end path] arrival]] [get_name $clock]]
        }
    }
    if {$worst eq ""} {
        error "$port has no constrained $delay path"
    }
    return $worst
}

# A port that the mode holds constant (scan_out in func, gated by scan_mode)
# has no constrained path at all; one found fails the check. The flat run
# judges it; the model run only reports what it finds.
proc report_constants {phase ports judged} {
    foreach port $ports {
        set found 0
        foreach delay {max min} {
            foreach end [find_timing_paths -to [get_ports $port] -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
                if {![$end is_unconstrained]} {
                    set found 1
                }
            }
        }
        if {$found && $judged} {
            error "$port is held constant in this mode, yet a constrained path reaches it"
        }
        puts "CONSTANT $phase $port [expr {$found ? {constrained} : {none}}]"
    }
}

# An input gives its worst setup and hold slack. An output gives its latest
# and earliest arrival, then its setup and hold slack.
proc report_ports {phase ports} {
    foreach port $ports {
        lassign [worst_path $port max] setup late clock
        lassign [worst_path $port min] hold early
        if {[get_property [get_ports $port] direction] eq "input"} {
            set figures [list $setup $hold]
        } else {
            set figures [list $late $early $setup $hold]
        }
        puts "PORT $phase $port $clock [join [lmap figure $figures { format %.2f $figure }]]"
    }
}

# A clock that leaves the block on an output, named after its port: its
# earliest and latest arrival there
proc report_clock_ports {phase clocks} {
    sta::worst_slack_cmd max
    foreach port $clocks {
        set vertex [lindex [[sta::get_port_pin_error port [get_ports $port]] vertices] 0]
        set edge  [[sta::find_clock $port] time rise]
        set early [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival] - $edge}]
        set late  [expr {[[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival] - $edge}]
        puts [format "CLOCK %s %s %.2f %.2f" $phase $port [sta::time_sta_ui $early] [sta::time_sta_ui $late]]
    }
}

# The clock arrival at each register that a port budget refers to
proc report_references {phase sdc} {
    sta::worst_slack_cmd max
    set file [open $sdc]
    set text [read $file]
    close $file
    foreach name [lsort -unique [regexp -all -inline {\-reference_pin \[get_pins \{[^\}]+\}\]} $text]] {
        regexp {\{([^\}]+)\}} $name -> name
        set vertex [lindex [[get_pins $name] vertices] 0]
        set early [[sta::vertex_worst_arrival_path_rf $vertex rise min] arrival]
        set late  [[sta::vertex_worst_arrival_path_rf $vertex rise max] arrival]
        puts [format "REFERENCE %s %s %.2f %.2f" $phase $name [sta::time_sta_ui $early] [sta::time_sta_ui $late]]
    }
}

if {[catch {

    # FLAT: THE ROUTED DATABASE

    # With the sign-off derates, then without them, since write_timing_model
    # leaves derates out of its arcs
    if {$side eq "flat"} {
        set platform   $::env(VIEWS_PLATFORM)
        set sequential $::env(VIEWS_SEQUENTIAL)
        set corner     $::env(VIEWS_CORNER)
        source [file dirname [info script]]/views_libraries.tcl
        read_db $::env(VIEWS_DATABASE)
        read_spef $::env(VIEWS_SPEF)
        read_sdc $::env(VIEWS_SDC)
        foreach phase {signoff nominal} {
            if {$phase eq "nominal"} {
                unset_timing_derate
            }
            report_references $phase $::env(VIEWS_SDC)
            report_clock_ports $phase $::env(VIEWS_CLOCKS)
            report_ports $phase $ports
            report_constants $phase $::env(VIEWS_CONSTANTS) 1
        }

        # A generated clock has its period once the search has run
        foreach clock [all_clocks] {
            puts [format "PERIOD %s %.2f" [get_name $clock] [sta::time_sta_ui [$clock period]]]
        }

    # NETLIST: THE STANDALONE SDC ALONE

    # On the netlist and SPEF views, in sta; any warning fails the check
    } elseif {$side eq "netlist"} {
        set platform   $::env(VIEWS_PLATFORM)
        set sequential $::env(VIEWS_SEQUENTIAL)
        set corner     $::env(VIEWS_CORNER)
        source [file dirname [info script]]/views_libraries.tcl
        read_verilog $::env(VIEWS_NETLIST)
        link_design marina_ddc
        read_spef $::env(VIEWS_SPEF)
        read_sdc $::env(VIEWS_SDC)
        set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
        set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
        puts [format "SDC %s: %d clocks; worst setup %.1f ps, hold %.1f ps on the netlist and SPEF views" \
            [file tail $::env(VIEWS_SDC)] [llength [all_clocks]] $setup $hold]

    # MODEL: THE WRAPPER AROUND THE LIBERTY VIEW

    } elseif {$side eq "model"} {
        read_liberty $::env(VIEWS_LIBERTY)
        read_liberty $::env(VIEWS_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_RVT_$::env(VIEWS_CORNER)_nldm_220122.lib.gz
        read_verilog $::env(VIEWS_WRAPPER)
        link_design marina_ddc_top
        read_sdc $::env(VIEWS_SDC)
        report_clock_ports $::env(VIEWS_PHASE) $::env(VIEWS_CLOCKS)
        report_ports $::env(VIEWS_PHASE) $ports
        report_constants $::env(VIEWS_PHASE) $::env(VIEWS_CONSTANTS) 0
    } else {
        error "unknown side $side"
    }

} message]} {
    puts "FAIL $message"
    exit 1
}
puts "views: done"
