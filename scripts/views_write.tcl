set step     $::env(VIEWS_STEP)
set database $::env(VIEWS_DATABASE)
set output   $::env(VIEWS_OUTPUT)

if {[catch {

    # ABSTRACT AND NETLIST

    if {$step eq "layout"} {
        read_db $database
        write_abstract_lef -bloat_occupied_layers $output.lef

        # Fillers, decaps and taps have no signal pin and stay out
        set physical {}
        foreach library [[ord::get_db] getLibs] {
            foreach master [$library getMasters] {
                set signals [lmap term [$master getMTerms] {
                    if {[$term getSigType] in {POWER GROUND}} continue
                    set term
                }]
                if {[llength $signals] == 0} {
                    lappend physical [$master getName]
                }
            }
        }
        write_verilog -remove_cells $physical $output.v
        puts "views: done"
        exit 0
    }

    # TIMING SESSION, ONE CORNER

    set platform   $::env(VIEWS_PLATFORM)
    set sequential $::env(VIEWS_SEQUENTIAL)
    set corner     $::env(VIEWS_CORNER)
    source [file dirname [info script]]/views_libraries.tcl
    read_db $database
    read_spef $::env(VIEWS_SPEF)

    if {$step eq "sdc"} {
        set ::clock_tree_built 1
        source $::env(VIEWS_CONSTRAINTS)
        write_sdc -no_timestamp -digits 4 $output
    } elseif {$step eq "model"} {
        read_sdc $::env(VIEWS_CONSTRAINTS)
        write_timing_model -library_name $::env(VIEWS_LIBRARY) -cell_name [[ord::get_db_block] getName] $output
    } else {
        error "unknown step $step"
    }

} message]} {
    puts "Error: $message"
    exit 1
}
puts "views: done"
