# SETTINGS

set project [file normalize [file dirname [info script]]/..]
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
}

# DESIGN

# Power is read on the database whose netlist was simulated, since a netlist
# read from Verilog keeps its flat names escaped and they no longer match the
# names in the activity file.
read_db $::env(DATABASE)
set block [ord::get_db_block]

# LIBRARIES

set threshold_tags {L LVT R RVT SL SLVT SRAM SRAM}
set thresholds {}
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        dict set macros [$master getName] 1
    } elseif {[regexp {_ASAP7_75t_(SL|L|R|SRAM)$} [$master getName] -> tag]} {
        dict set thresholds [dict get $threshold_tags $tag] 1
    }
}

# The kit's library files, as the platform names them, at the typical corner
# of the sign-off power figure
set library_files {
    AO_%s_%s_nldm_211120.lib.gz
    INVBUF_%s_%s_nldm_220122.lib.gz
    OA_%s_%s_nldm_211120.lib.gz
    SIMPLE_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib
}
foreach threshold [dict keys $thresholds] {
    foreach pattern $library_files {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern $threshold TT]
    }
}
foreach macro [dict keys $macros] {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# CONSTRAINTS AND PARASITICS

# Clocks are propagated once the tree is built. Before that the gates drive
# their registers directly, and an ideal clock keeps the slew of that one huge
# net out of the registers' internal power.
set full_gate [get_pins u_clock_root/u_gate_full/u_icg/GCLK]
set gate_loads [llength [get_pins -of_objects [get_nets -of_objects $full_gate] -filter "direction == input"]]
set ::clock_tree_built [expr {$gate_loads <= 32}]
if {!$::clock_tree_built} {
    puts "note: the full-rate gate drives $gate_loads pins directly, so these are pre-CTS figures with ideal clocks"
}
read_sdc $project/constraints/func.sdc
source $platform/setRC.tcl

source $project/scripts/read_parasitics.tcl
read_parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]

# RUNS

set scope power_tb/dut
if {[info exists ::env(SCOPE)]} {
    set scope $::env(SCOPE)
}
set annotation_minimum 95.0

# design_power gives internal, switching, leakage and total power for the
# whole design, then for each group: sequential, combinational, clock, macro
# and pad.
proc cell_power {run activity} {
    global scope annotation_minimum
    switch [file extension $activity] {
        .vcd { read_vcd -scope $scope $activity }
        .saif { read_saif -scope $scope $activity }
        default { error "activity of the $run run is neither VCD nor SAIF: $activity" }
    }

    with_output_to_variable report { report_activity_annotation }
    set annotated 0
    set unannotated 0
    foreach {source count} [string map {: ""} $report] {
        if {$source eq "unannotated"} {
            set unannotated $count
        } elseif {[string is integer -strict $count]} {
            incr annotated $count
        }
    }
    set share [expr {100.0 * $annotated / max(1, $annotated + $unannotated)}]
    puts [format "%s: activity annotated on %.1f%% of %d pins" $run $share [expr {$annotated + $unannotated}]]
    if {$share < $annotation_minimum} {
        error "$run activity covers only [format %.1f $share]% of the pins"
    }

    set power [sta::design_power [sta::cmd_scene]]
    set total [expr {[lindex $power 3] - [lindex $power 19] - [lindex $power 23]}]
    set leakage [expr {[lindex $power 2] - [lindex $power 18] - [lindex $power 22]}]
    puts [format "FIGURE %s_cell_power_mw %.4f" $run [expr {$total * 1e3}]]
    puts [format "  leakage %.4f mW, clock network %.4f mW, macros %.4f mW left out" \
        [expr {$leakage * 1e3}] [expr {[lindex $power 15] * 1e3}] [expr {[lindex $power 19] * 1e3}]]
    return $total
}

set idle [cell_power idle $::env(IDLE_ACTIVITY)]
set load [cell_power workload $::env(LOAD_ACTIVITY)]

set ratio_limit 15.0
set ratio [expr {100.0 * $idle / $load}]
puts [format "FIGURE idle_power_ratio_pct %.2f" $ratio]
if {$ratio > $ratio_limit} {
    puts [format "FAIL idle standard-cell power is %.1f%% of full load, above %.0f%%" $ratio $ratio_limit]
    exit 1
}
puts [format "PASS idle standard-cell power is %.1f%% of full load" $ratio]
