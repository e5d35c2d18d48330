source [file dirname [info script]]/load_corner.tcl

# ENDS

# Macros count as registers, since their pins are clocked
set registers [concat [all_registers] [get_cells -quiet -filter "ref_name =~ fake*"]]
set ends [dict create \
    register [list -from $registers -to $registers] \
    input    [list -from [all_inputs] -to $registers] \
    output   [list -from $registers -to [all_outputs]]]

# WORST SETUP PATH OF EACH CLOCK

# Slack in the SDC's unit, ps

report_worst_slack -max
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    dict for {kind arguments} $ends {
        set paths [find_timing_paths {*}$arguments -path_group $clock -path_delay max \
            -group_path_count 1 -endpoint_path_count 1]
        if {[llength $paths] == 0} {
            puts [format "WORST %s %s %s none" $mode $clock $kind]
            continue
        }
        set path [lindex $paths 0]
        puts [format "WORST %s %s %s %.1f %s %s" $mode $clock $kind \
            [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    }
}
puts "worst paths: done"
