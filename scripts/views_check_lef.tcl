set platform $::env(VIEWS_PLATFORM)
set problems {}

proc problem {text} {
    global problems
    lappend problems $text
    puts "problem: $text"
}

if {[catch {

    read_lef $platform/lef/asap7_tech_1x_201209.lef
    read_lef $::env(VIEWS_LEF)
    read_liberty $::env(VIEWS_LIBERTY)
    set db [ord::get_db]
    set master [$db findMaster marina_ddc]
    if {$master eq "NULL"} {
        error "$::env(VIEWS_LEF) holds no macro marina_ddc"
    }

    # OUTLINE

    set width  [$master getWidth]
    set height [$master getHeight]
    if {[$master getType] ne "BLOCK"} {
        problem "class [$master getType], not BLOCK"
    }
    if {[$master getOrigin] ne {0 0}} {
        problem "origin [$master getOrigin]"
    }
    puts "outline [expr {$width / 1000.0}] x [expr {$height / 1000.0}] um"

    # PINS

    # Signal pins sit on the edge that the floorplan gives their group, on M4
    # west and east and on M5 north and south. Supplies are M7 straps that
    # run over the core's height.
    set side_layer {west M4 east M4 north M5 south M5}
    set sides {}
    set shapes {}
    foreach term [$master getMTerms] {
        set name [$term getName]
        set type [$term getSigType]
        set boxes [concat {*}[lmap pin [$term getMPins] { $pin getGeometry }]]
        if {[llength $boxes] == 0} {
            problem "$name has no shape"
            continue
        }
        foreach box $boxes {
            dict lappend shapes [[$box getTechLayer] getName] [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        if {$type in {POWER GROUND}} {
            if {[dict get {VDD POWER VSS GROUND} $name] ne $type} {
                problem "$name is $type"
            }
            foreach box $boxes {
                if {[[$box getTechLayer] getName] ne "M7" || [$box getDY] < 0.9 * $height} {
                    problem "$name has a shape that is no M7 strap over the core"
                }
            }
            puts "supply $name: [llength $boxes] M7 straps"
            continue
        }
        if {[llength $boxes] != 1} {
            problem "$name has [llength $boxes] shapes"
        }
        set box [lindex $boxes 0]
        set side ""
        if {[$box xMin] == 0} {
            set side west
        } elseif {[$box xMax] == $width} {
            set side east
        } elseif {[$box yMax] == $height} {
            set side north
        } elseif {[$box yMin] == 0} {
            set side south
        }
        if {$side eq ""} {
            problem "$name is not on the outline"
            continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer ne [dict get $side_layer $side]} {
            problem "$name is on $layer on the $side side"
        }
        dict lappend sides $side $name
    }
    dict for {side names} $sides {
        puts "$side: [llength $names] pins on [dict get $side_layer $side]"
    }

    # OBSTRUCTIONS

    set covered {}
    foreach box [$master getObstructions] {
        set layer [[$box getTechLayer] getName]
        dict set covered $layer 1
        if {![dict exists $shapes $layer]} continue
        foreach shape [dict get $shapes $layer] {
            lassign $shape name x1 y1 x2 y2
            if {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1} {
                problem "an obstruction on $layer covers $name"
            }
        }
    }
    foreach layer {M1 M2 M3 M4 M5 M6 M7} {
        if {![dict exists $covered $layer]} {
            problem "no obstruction on $layer"
        }
    }
    foreach layer {M8 M9} {
        if {[dict exists $covered $layer]} {
            problem "an obstruction on $layer, which the block leaves free"
        }
    }

    # AGAINST THE TIMING MODEL

    set library_pins {}
    foreach pin [get_lib_pins */marina_ddc/*] {
        if {[$pin is_bus] || [$pin is_pwr_gnd]} continue
        dict set library_pins [get_name $pin] [get_property $pin direction]
    }
    foreach term [$master getMTerms] {
        if {[$term getSigType] in {POWER GROUND}} continue
        set name [$term getName]
        set direction [string tolower [$term getIoType]]
        if {![dict exists $library_pins $name]} {
            problem "$name is not in the Liberty model"
        } elseif {[dict get $library_pins $name] ne $direction} {
            problem "$name is $direction here and [dict get $library_pins $name] in the Liberty model"
        }
        dict unset library_pins $name
    }
    foreach name [dict keys $library_pins] {
        problem "$name of the Liberty model is not in the abstract"
    }

    # A TINY TOP

    # The block is placed at a point on every routing grid below M7, and one
    # pin at each end of every side is routed straight to the die's edge. The
    # router must reach each pin through the abstract's obstructions.
    set tech  [$db getTech]
    set chip  [odb::dbChip_create $db $tech views_top]
    set block [odb::dbBlock_create $chip views_top]
    set margin 21600
    $block setDieArea [odb::new_Rect 0 0 [expr {$width + 2 * $margin}] [expr {$height + 2 * $margin}]]
    set instance [odb::dbInst_create $block $master u_block]
    $instance setOrigin $margin $margin
    $instance setPlacementStatus FIRM

    set routed {}
    dict for {side names} $sides {
        foreach name [list [lindex [lsort -dictionary $names] 0] [lindex [lsort -dictionary $names] end]] {
            set term [$master findMTerm $name]
            set box [lindex [[lindex [$term getMPins] 0] getGeometry] 0]
            set layer [$box getTechLayer]
            set x1 [expr {[$box xMin] + $margin}]
            set y1 [expr {[$box yMin] + $margin}]
            set x2 [expr {[$box xMax] + $margin}]
            set y2 [expr {[$box yMax] + $margin}]
            switch $side {
                west  { set x1 0; set x2 [expr {[$box xMax] - [$box xMin]}] }
                east  { set x1 [expr {$width + 2 * $margin - ([$box xMax] - [$box xMin])}]; set x2 [expr {$width + 2 * $margin}] }
                north { set y1 [expr {$height + 2 * $margin - ([$box yMax] - [$box yMin])}]; set y2 [expr {$height + 2 * $margin}] }
                south { set y1 0; set y2 [expr {[$box yMax] - [$box yMin]}] }
            }
            set net_name [regsub -all {[][]} $name _]
            set net [odb::dbNet_create $block $net_name]
            set port [odb::dbBTerm_create $net $net_name]
            $port setIoType [expr {[$term getIoType] eq "OUTPUT" ? "OUTPUT" : "INPUT"}]
            set pin [odb::dbBPin_create $port]
            odb::dbBox_create $pin $layer $x1 $y1 $x2 $y2
            $pin setPlacementStatus FIRM
            [$instance findITerm $name] connect $net
            lappend routed $net_name
        }
    }

    source $platform/openRoad/make_tracks.tcl
    set_routing_layers -signal M2-M7
    global_route
    detailed_route
    set violations [detailed_route_num_drvs]
    puts "tiny top: [llength $routed] nets to the block's pins, $violations violations after detailed routing"
    if {$violations != 0} {
        problem "$violations routing violations in the tiny top"
    }
    foreach net_name $routed {
        if {[[$block findNet $net_name] getWire] eq "NULL"} {
            problem "$net_name was not routed"
        }
    }

} message]} {
    puts "FAIL $message"
    exit 1
}

if {[llength $problems] > 0} {
    puts "FAIL abstract: [llength $problems] problems"
    exit 1
}
puts "PASS abstract"
