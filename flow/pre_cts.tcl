# CLOCK WIRES

# The platform estimates clock wires at 51 ohm/um, while the tree is routed on
# M5 at 19, so its buffers would be sized and spaced for a slower wire.
set_wire_rc -clock -layer M5

# ROOT CLUSTER

# The tree builder moves each gate to the middle of its branch. The four gates
# stay together beside the free root registers, so that every branch sees the
# same cells from the port to its gate. Each gate then drives up to 45 um of
# wire to the root of its tree, so it is sized up from ICGx2 to ICGx4.
set block [ord::get_db_block]
foreach gate {u_gate_full u_gate_half u_gate_quarter u_gate_control} {
    replace_cell u_clock_root/$gate/u_icg ICGx4_ASAP7_75t_R
}

# A wider gate can now overlap its neighbour, an end cap at the cut row
# beside the coefficient bank in one placement, and once locked it would
# stay there. The gates are legalised first.
detailed_placement
foreach gate {u_gate_full u_gate_half u_gate_quarter u_gate_control} {
    [$block findInst u_clock_root/$gate/u_icg] setPlacementStatus LOCKED
}

# SRAM CLOCK PINS

# The builder would give the macros a tree of their own, clocked well apart
# from their registers. Their pins come off the gate nets here and go onto the
# register tree of their branch in post_cts.tcl.
set ::sram_clock_pins {}
foreach gate {u_gate_full u_gate_half u_gate_quarter u_gate_control} {
    set root [[[$block findInst u_clock_root/$gate/u_icg] findITerm GCLK] getNet]
    foreach iterm [$root getITerms] {
        if {![[[$iterm getInst] getMaster] isBlock]} continue
        lappend ::sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$root getName]]
        $iterm disconnect
    }
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
