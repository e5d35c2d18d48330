set side $::env(VIEWS_SIDE)

# The worst path through a port as {slack arrival clock start}: the arrival
# after the launching edge, the clock at the port's far end, and the arrival
# at the path's start, which for an input is the data at its pin. The path
# ends are read at once, since the next search frees them.
proc worst_path {port delay} {
    set input [expr {[get_property [get_ports $port] direction] eq "input"}]
    set through [expr {$input ? "-from" : "-to"}]
    set worst ""
    foreach end [find_timing_paths $through [get_ports $port] -path_delay $delay -group_path_count 100 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
            set clock [expr {$input ? [$end target_clk] : [get_property $end startpoint_clock]}]
            set path [$end path]
            set worst [list $slack [sta::time_sta_ui [$path arrival]] [get_name $clock] \
                [sta::time_sta_ui [[$path start_path] arrival]]]
        }
    }
    if {$worst eq ""} {
        error "$port has no constrained $delay path"
    }
    return $worst
}

# An input whose constrained paths are all set_max_delay bounds, none of
# them checked for hold
proc bounded_only {port} {
    set bounds 0
    foreach end [find_timing_paths -from [get_ports $port] -path_delay max -group_path_count 100 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} continue
        if {![$end is_path_delay]} {
            return 0
        }
        incr bounds
    }
    foreach end [find_timing_paths -from [get_ports $port] -path_delay min -group_path_count 100 -endpoint_path_count 1] {
        if {![$end is_unconstrained]} {
            return 0
        }
    }
    return [expr {$bounds > 0}]
}

# PORT SELECTION

# Every signal port of the database is timed unless one of these rules
# takes it out of the comparison, and a SELECT line names the rule:
#   - clock inputs (clk_mod, clk_ring), which the budgets count from
#   - inputs held by set_case_analysis (scan_mode and scan_en, static in
#     both modes)
#   - inputs whose only constrained paths are set_max_delay bounds without
#     a hold check (rst_mod_n and rst_ring_n into their synchronisers), which
#     the models give no arc
#   - the supply ports
# A generated clock on an output (bb_clk in func) is compared as a clock.
# An output that the case analysis holds constant (scan_out in func, gated by
# scan_mode) must have no constrained path, and so must a port named in
# VIEWS_CONSTANTS.
proc select_ports {declared} {
    set clock_sources {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            dict set clock_sources [get_full_name $source] [get_name $clock]
        }
    }
    set selected {timed {} clock {} constant {}}
    foreach port [lsort -dictionary [lmap object [get_ports *] { get_full_name $object }]] {
        set direction [get_property [get_ports $port] direction]
        set pin [sta::get_port_pin_error port [get_ports $port]]
        if {$direction ni {input output}} {
            set selection "left $direction supply"
        } elseif {$port in $declared} {
            set selection "constant declared in VIEWS_CONSTANTS"
        } elseif {[dict exists $clock_sources $port]} {
            set clock [dict get $clock_sources $port]
            set selection [expr {$direction eq "input" ? "left source of $clock" : "clock $clock on the port"}]
        } elseif {$direction eq "input" && [sta::pin_case_logic_value $pin] ne "X"} {
            set selection "left set_case_analysis [sta::pin_case_logic_value $pin]"
        } elseif {$direction eq "output" && [sta::pin_sim_logic_value $pin] ne "X"} {
            set selection "constant held at [sta::pin_sim_logic_value $pin] by the case analysis"
        } elseif {$direction eq "input" && [bounded_only $port]} {
            set selection "left set_max_delay bound without hold check"
        } else {
            set selection "timed $direction"
        }
        puts "SELECT $port $selection"
        set class [lindex $selection 0]
        if {$class ne "left"} {
            dict lappend selected $class $port
        }
    }
    return $selected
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

# An input gives its worst setup and hold slack, then the window in which
# its data may change at the pin after the launching edge: from the earliest
# change that meets hold to the latest that meets setup. An output gives its
# latest and earliest arrival, then its setup and hold slack.
proc report_ports {phase ports} {
    foreach port $ports {
        lassign [worst_path $port max] setup late clock pin_late
        lassign [worst_path $port min] hold early - pin_early
        if {[get_property [get_ports $port] direction] eq "input"} {
            set figures [list $setup $hold [expr {$pin_late + $setup}] [expr {$pin_early - $hold}]]
            set direction in
        } else {
            set figures [list $late $early $setup $hold]
            set direction out
        }
        puts "PORT $phase $port $direction $clock [join [lmap figure $figures { format %.2f $figure }]]"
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
        set selected [select_ports $::env(VIEWS_CONSTANTS)]
        foreach phase {signoff nominal} {
            if {$phase eq "nominal"} {
                unset_timing_derate
            }
            report_references $phase $::env(VIEWS_SDC)
            report_clock_ports $phase [dict get $selected clock]
            report_ports $phase [dict get $selected timed]
            report_constants $phase [dict get $selected constant] 1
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
        report_ports $::env(VIEWS_PHASE) $::env(VIEWS_PORTS)
        report_constants $::env(VIEWS_PHASE) $::env(VIEWS_CONSTANTS) 0
    } else {
        error "unknown side $side"
    }

} message]} {
    puts "FAIL $message"
    exit 1
}
puts "views: done"
