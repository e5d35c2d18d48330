# AREA MAPPING

# The flow maps every module with ABC's delay script for one clk_mod period.
# The half- and quarter-rate datapath modules have two and four periods, so
# they are mapped first with an area script. The flow's own call then finds
# no gates left in them.
proc abc {args} {
    set patterns {}
    foreach name $::env(SYNTH_AREA_MODULES) {
        set pattern "${name}\$*"
        set found [tee -q -s result.string select -list $pattern]
        if {[string trim $found] eq ""} {
            error "area mapping: no module matches $name"
        }
        lappend patterns $pattern
    }
    puts "area mapping: [llength $patterns] module types with $::env(SYNTH_AREA_SCRIPT)"

    set area_args $args
    set position [lsearch -exact $area_args -script]
    if {$position < 0} {
        error "area mapping: the flow's abc call names no script"
    }
    lset area_args [expr {$position + 1}] $::env(SYNTH_AREA_SCRIPT)
    yosys abc {*}$area_args {*}$patterns

    yosys abc {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
