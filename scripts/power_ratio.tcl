# SETTINGS

set project [file normalize [file dirname [info script]]/..]
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
}
set corner $::env(CORNER)
if {$corner ni {TT SS FF}} {
    error "unknown corner $corner"
}
set suffix [string tolower $corner]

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

# The kit's library files, as the platform names them. The macros have a
# typical view only, which is read at every corner.
set library_files {
    AO_%s_%s_nldm_211120.lib.gz
    INVBUF_%s_%s_nldm_220122.lib.gz
    OA_%s_%s_nldm_211120.lib.gz
    SIMPLE_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib
}
foreach threshold [dict keys $thresholds] {
    foreach pattern $library_files {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern $threshold $corner]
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
    set mw {}
    foreach value $power {
        lappend mw [expr {$value * 1e3}]
    }
    lassign $mw internal switching leakage total
    lassign [lrange $mw 16 19] macro_internal macro_switching macro_leakage macro_total
    lassign [lrange $mw 20 23] pad_internal pad_switching pad_leakage pad_total
    puts [format "FIGURE %s_cell_power_mw_%s %.4f" $run $::suffix [expr {$total - $macro_total - $pad_total}]]
    puts [format "  internal %.4f, switching %.4f, leakage %.4f mW" [expr {$internal - $macro_internal - $pad_internal}] \
        [expr {$switching - $macro_switching - $pad_switching}] [expr {$leakage - $macro_leakage - $pad_leakage}]]
    puts [format "  sequential %.4f, combinational %.4f, clock network %.4f mW" \
        [lindex $mw 7] [lindex $mw 11] [lindex $mw 15]]
    puts [format "  macros by their Liberty views %.4f mW, left out" $macro_total]
}

cell_power idle $::env(IDLE_ACTIVITY)
cell_power workload $::env(LOAD_ACTIVITY)

# STATED MACRO POWER

# The requirements give one figure for each macro type and no idle figure
set stated $::env(MACRO_MW)
set macro_mw 0.0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![[$inst getMaster] isBlock]} continue
    if {![dict exists $stated $name]} {
        error "no stated power for macro $name"
    }
    set macro_mw [expr {$macro_mw + [dict get $stated $name]}]
}
puts [format "FIGURE macro_stated_power_mw %.4f" $macro_mw]
