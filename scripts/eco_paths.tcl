# The worst setup or hold path through each part of release 1.2's edit list,
# at one corner on signoff's parasitics

source [file dirname [info script]]/load_corner.tcl

set check [dict get {slow max fast min} $::env(CORNER)]
set flag spare_4_4_flop
set read_flop {u_register_file/read_data\[%d\]$_SDFFE_PN0P_}

# PATHS

set paths [dict create \
    set      [list -through [get_nets eco_clip_set] -to [get_pins $flag/D]] \
    clear    [list -through [get_nets eco_status_write4] -to [get_pins $flag/D]] \
    keep     [list -from [get_pins $flag/CLK] -to [get_pins $flag/D]] \
    read     [list -from [get_pins $flag/CLK] -to [get_pins [format $read_flop 4]/D]] \
    status   [list -through [get_nets eco_decode_status] -to [get_pins [format $read_flop 4]/D]] \
    id_bit_0 [list -through [get_nets eco_decode_id] -to [get_pins [format $read_flop 0]/D]] \
    id_bit_1 [list -through [get_nets eco_decode_id] -to [get_pins [format $read_flop 1]/D]]]

set missing 0
dict for {name arguments} $paths {
    set found [find_timing_paths {*}$arguments -path_delay $check -group_path_count 1 -endpoint_path_count 1]
    if {[llength $found] == 0} {
        puts [format "ECO_PATH %s %s none" $name $check]
        incr missing
        continue
    }
    set path [lindex $found 0]
    puts [format "ECO_PATH %s %s %s %.1f %s %s" $name $::env(CORNER) $check [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks {*}$arguments -path_delay $check -format full_clock_expanded -fields {fanout cap slew} -digits 1
}

if {$missing > 0} {
    error "$missing of [dict size $paths] ECO paths not found"
}
puts "eco paths: done"
