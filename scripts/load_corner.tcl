# SETTINGS

set project [file normalize [file dirname [info script]]/..]
set platform /opt/orfs/flow/platforms/asap7
if {[info exists ::env(PLATFORM_DIR)]} {
    set platform $::env(PLATFORM_DIR)
}
set corner $::env(CORNER)
set corner_tag [dict get {slow SS fast FF} $corner]

# DESIGN AND LIBRARIES

read_db $::env(DATABASE)
set block [ord::get_db_block]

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

# The kit's library files, as the platform names them
set library_files {
    AO_%s_%s_nldm_211120.lib.gz
    INVBUF_%s_%s_nldm_220122.lib.gz
    OA_%s_%s_nldm_211120.lib.gz
    SIMPLE_%s_%s_nldm_211120.lib.gz
    SEQ_%s_%s_nldm_220123.lib
}
foreach threshold [dict keys $thresholds] {
    foreach pattern $library_files {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern $threshold $corner_tag]
    }
}

# The macros have only a typical view, which serves both corners
foreach macro [dict keys $macros] {
    read_liberty $platform/lib/NLDM/$macro.lib
}

# Every cell with signal pins must have a timing model
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" && ![$master isBlock]} continue
    if {[llength [get_lib_cells -quiet */[$master getName]]] == 0} {
        error "no Liberty cell for [$master getName]"
    }
}

# CONSTRAINTS AND PARASITICS

set ::clock_tree_built 1
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
read_sdc $project/constraints/$mode.sdc
source $platform/setRC.tcl

source $project/scripts/read_parasitics.tcl
read_parasitics [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
