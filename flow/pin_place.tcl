# PIN SIDES

set west  {}
set east  {}
set north {}
set south {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set name [$bterm getName]
    switch -regexp -- $name {
        {^(clk_mod|rst_mod_n|mod_data)}   { lappend west $name }
        {^bb_}                            { lappend east $name }
        {^(clk_ring|rst_ring_n|ring_)}    { lappend north $name }
        {^scan_}                          { lappend south $name }
        default { error "port $name has no side" }
    }
}

set_io_pin_constraint -region left:*   -pin_names $west
set_io_pin_constraint -region right:*  -pin_names $east
set_io_pin_constraint -region top:*    -pin_names $north

# Scan pins of each clk_mod chain sit under that chain's third of the die,
# since the chains are stitched west to east. The rest share the middle.
set die_width [expr {[[[ord::get_db_block] getDieArea] xMax] / 1000.0}]
set third [expr {$die_width / 3.0}]
set south_rest $south
foreach chain {0 1 2} {
    set pair [list "scan_in\[$chain\]" "scan_out\[$chain\]"]
    set low  [expr {$chain * $third + 5.0}]
    set high [expr {($chain + 1) * $third - 5.0}]
    set_io_pin_constraint -region bottom:$low-$high -pin_names $pair
    set south_rest [lsearch -all -inline -not -exact $south_rest "scan_in\[$chain\]"]
    set south_rest [lsearch -all -inline -not -exact $south_rest "scan_out\[$chain\]"]
}
set_io_pin_constraint -region bottom:[expr {$third + 5.0}]-[expr {2 * $third - 5.0}] -pin_names $south_rest
