# Two repairs on the routed database, which signoff asked for after routing
# run 12. Only the new buffers and the nets they touch are placed and routed
# again, so the rest of the layout stays as the flow made it.

set platform $::env(PLATFORM_DIR)

# LIBRARIES

suppress_msg 1212
foreach threshold {LVT RVT} {
    foreach pattern {
        AO_%s_SS_nldm_211120.lib.gz
        INVBUF_%s_SS_nldm_220122.lib.gz
        OA_%s_SS_nldm_211120.lib.gz
        SIMPLE_%s_SS_nldm_211120.lib.gz
        SEQ_%s_SS_nldm_220123.lib
    } {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_[format $pattern $threshold]
    }
}
foreach macro {fakeregfile_32x46 fakeram7_128x64 fakeram_256x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
}

read_db $::env(ECO_INPUT)
set block [ord::get_db_block]
source $platform/setRC.tcl
source $::env(FLOW_DIR)/pre_global_route.tcl

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
set touched {}

global_route -start_incremental

# SCAN_OUT BUFFERS

# The stitch ends each chain on an AND gate with scan_mode, and where the RTL
# tied scan_out directly, that gate drove the port with no buffer between.
foreach chain {0 1 2 3} {
    set port [$block findBTerm scan_out\[$chain\]]
    set net [$port getNet]
    set driver [[$net getFirstOutput] getInst]
    if {[string match BUF* [[$driver getMaster] getName]]} continue
    set box [[lindex [$port getBPins] 0] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2000.0}]
    set y [expr {[$box yMax] / 1000.0 + 1.5}]
    lappend touched [$net getName]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [$net getName] -location [list $x $y] \
        -buffer_name scan_out_buffer -net_name scan_out_port_net
    lappend touched [[$port getNet] getName]
    puts "scan_out\[$chain\]: buffer at ($x, $y) um after [$driver getName]"
}

# CLOCK REPEATERS

# The tree builder put bb_clk's register in a leaf cluster 95 um away, and its
# clock edge came in at 66.5 ps at TT, over the 60 ps limit. A register more
# than 60 um from its leaf buffer gets a BUFx4f beside it.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|DFF|ASYNC)} $master]} continue
    if {[string match spare_* [$inst getName]]} continue
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
    set net [$clock_pin getNet]
    set source [$net getFirstOutput]
    if {$source eq "NULL"} continue
    set leaf [$source getInst]
    if {![string match BUF* [[$leaf getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {(abs($x - $leaf_x) + abs($y - $leaf_y)) / 1000.0}]
    if {$distance <= 60.0} continue
    lappend touched [$net getName]
    insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L \
        -load_pins [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"] \
        -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]] \
        -buffer_name clock_repeater -net_name clock_repeater_net
    set repeated [[$clock_pin getNet] getName]
    [[ord::get_db_block] findNet $repeated] setSigType CLOCK
    lappend touched $repeated
    puts [format "%s: %.1f um from %s, repeater added" [$inst getName] $distance [$leaf getName]]
}

# PLACEMENT

# Only the new buffers move
set moved {}
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend moved $inst
        }
    }
}
detailed_placement
foreach inst $moved {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect

# ROUTING

foreach name [lsort -unique $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1 \
    -output_drc $::env(REPORTS_DIR)/5_route_drc_eco.rpt
write_db $::env(ECO_OUTPUT)
