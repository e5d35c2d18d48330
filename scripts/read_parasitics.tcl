proc read_parasitics {spef} {
    if {$spef eq ""} {
        # As the flow estimates the tree: the platform's clock wire is 51
        # ohm/um, against 19 on M5
        set_wire_rc -clock -layer M5
        estimate_parasitics -placement
        puts "parasitics estimated from placement"
        return
    }
    read_spef $spef
    puts "parasitics from $spef"

    # OpenSTA times a net that the SPEF leaves out as a net without wire, so
    # every driver with a load must be annotated. Dummy clock loads and unused
    # inputs drive nothing and are let through.
    with_output_to_variable report { report_parasitic_annotation -report_unannotated }
    set missing {}
    set section none
    foreach line [split $report "\n"] {
        if {[string match "Found * partially unannotated*" $line]} {
            set section partial
            continue
        } elseif {[string match "Found *" $line]} {
            set section unannotated
            continue
        }
        if {![string match " *" $line]} continue
        set name [string trim $line]
        if {$section eq "partial"} {
            lappend missing $name
            continue
        }
        set net NULL
        if {[llength [set pin [get_pins -quiet $name]]] == 1} {
            set net [[sta::sta_to_db_pin $pin] getNet]
        } elseif {[llength [set port [get_ports -quiet $name]]] == 1} {
            set net [[sta::sta_to_db_port $port] getNet]
        } else {
            lappend missing $name
            continue
        }
        if {$net eq "NULL" || [$net getITermCount] + [$net getBTermCount] < 2} continue
        lappend missing $name
    }
    if {[llength $missing] > 0} {
        puts "unannotated drivers with loads: [llength $missing], first [lrange $missing 0 4]"
        error "$spef leaves [llength $missing] loaded nets without parasitics"
    }
}
