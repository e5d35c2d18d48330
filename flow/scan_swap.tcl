# SCAN FLOPS

# Every DFFHQN becomes the SDFH of the same drive and threshold voltage, so
# placement and repair already see the scan flops' area and delay. SE goes to
# the scan_en port. SI is looped back to the flop's own QN until the chains are
# stitched, which keeps the flop functional whatever scan_en does.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

set swapped 0
set kept 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
        continue
    }

    # A synchroniser's first stage stays a plain flop. Its output must reach
    # the second stage alone, and a scan flop would load it with its own SI.
    if {[string match {*/stage_1$*} [$inst getName]]} {
        incr kept
        continue
    }

    set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_${flavour}]
    if {$scan_master eq "NULL"} {
        error "no scan flop for $master_name"
    }

    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst

    set scan_inst [odb::dbInst_create $block $scan_master $name]
    dict for {pin net} $nets {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    [$scan_inst findITerm SI] connect [dict get $nets QN]
    incr swapped
}

puts "Swapped $swapped flops for scan flops, kept $kept synchroniser first stages"
