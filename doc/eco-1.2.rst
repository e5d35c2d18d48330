Release 1.2 metal-only ECO
==========================

Release 1.2 adds an output clip flag (STATUS bit 4) and a new ID (0xDDC2)
to a chip whose base layers are release 1.1's. Every cell, its master and its
place stay as release 1.1 made them, and only routing metal and vias change.
The new logic is built from the spare cells that release 1.1 carries.

Change of function
------------------

* STATUS bit 4, output clipped, R/W1C, reset 0. Every output sample whose I
  or Q was saturated by the round-and-saturate sets it, at the edge that raises
  bb_valid for the sample. A sample that rounds to exactly 32767 or -32768 is
  not clipped. A STATUS write with bit 4 at 1 clears it, and a set on the same
  edge as a clear wins (marina_ddc specification, section Output, and the
  interface's register map).
* ID reads 0xDDC2 instead of 0xDDC1.

We count clipping, not full scale, because a sample that lands exactly on
full scale has lost nothing, and software that watches the flag to trim the
gain must not be told otherwise. Clipping is also the cheaper rule here: the
saturation logic already forms the rounding carry and the all-ones terms, and
only the two all-zero terms are new. A set that wins over a clear means that
software can clear the flag at any time and never miss a clip.

The flag's register runs on the control branch, not on the quarter-rate
branch. Both are clk_div4 (the control gate opens at every quarter-rate edge),
but the control branch also runs for a ring access while the path is parked.
On the quarter-rate branch a clear written while parked would be lost. The
control branch is gated too, so idle power is unchanged.

RTL difference
--------------

The RTL changes with the function (commit 6fe4c3e), and the netlist of the
base stays release 1.1's:

* output_stage gains the output clipped, the strobe with either rail
  saturated, by the same rounding as the outputs.
* decimator and marina_ddc carry it to register_file as
  output_clipped.
* register_file holds clipped: cleared by the local reset, set by
  output_clipped, cleared in PERFORM by a STATUS write with data bit 4.
  It reads as STATUS bit 4, and ID_VALUE is 0xDDC2.

The patch
---------

Each rail's clip is decided on the total register (45 bits). The rounded value
is total[44:18] plus the carry c out of bits 17 to 32, and the sample
is clipped unless bits 44 to 33 of the rounded total are all equal. With
Z for total[44:33] all zero and A for total[44:34] all ones, a rail is
in range when (A and (c or total[33])) or (Z and not c). Release 1.1's
saturation logic already forms c and the all-ones terms, so the patch
builds the two all-zero terms and the rest:

============================  =========================================
existing net                  function in release 1.1's netlist
============================  =========================================
u_decimator/u_output_stage/   c of rail I (_116_), total_i[43:34] not
_116_, _114_                  all ones (_114_)
u_decimator/u_output_stage/   total_q[32:27] and total_q[26:17] all
_161_, _165_, _170_           ones, total_q[43:34] all ones
u_decimator/u_tree_*/         QN of total bits 33 to 43 (_0183_ to
_0183_ ... _0173_, _0000_     _0173_) and bit 44 (_0000_)
u_decimator/u_frame_counter/  output_strobe inverted
_007_
u_register_file/_0811_,       address[1:0] is not 2, address[3:2] is not
_0961_, _1062_, _0193_        0, not PERFORM with a write to
                              address[6:4] = 0, access_data[4] inverted
u_register_file/_0643_,       address[6:4] is not 0, DECODE with the
_0234_, _0471_, _0525_,       local reset released, address[3:0] is 2,
_0656_                        address[6:2] is 0, address[1:0] is not 0
net3196                       rst_local_n inverted
============================  =========================================

These functions were found by simulating the cones of release 1.1's routed
netlist with random and boundary values, and the patched cones were
simulated the same way against the RTL's equations before routing (8,000
patterns each, all equal). The proof is signoff's, below.

eco/release_1_2.py describes the gates, takes for each the nearest
cluster with a free spare of a fitting kind (a NAND2 or NOR2 may also use the
cluster's AOI22 or OAI22 with inputs doubled, an inverter a NAND2 or NOR2),
and writes eco/release-1.2.edits. The 52 spares lie in 11 clusters, those
of the clip near the total registers (spare_6_4 to spare_9_4) and those of the
flag, the read path and the ID around the register file (spare_3_4,
spare_4_3, spare_4_4). eco/release_1_2.py --table prints:

===================  ===============================================================  ========================  ==================================================================
net                  function                                                         spare                     inputs
===================  ===============================================================  ========================  ==================================================================
eco_i_or_33_34       total_i[34] or [33]                                              spare_7_4_nand_0 (NAND2)  u_decimator/u_tree_i/_0183_, u_decimator/u_tree_i/_0182_
eco_i_or_35_36       total_i[36] or [35]                                              spare_7_4_nand_1 (NAND2)  u_decimator/u_tree_i/_0181_, u_decimator/u_tree_i/_0180_
eco_i_or_37_38       total_i[38] or [37]                                              spare_7_3_nand_0 (NAND2)  u_decimator/u_tree_i/_0179_, u_decimator/u_tree_i/_0178_
eco_i_or_39_40       total_i[40] or [39]                                              spare_7_3_nand_1 (NAND2)  u_decimator/u_tree_i/_0177_, u_decimator/u_tree_i/_0176_
eco_i_or_41_42       total_i[42] or [41]                                              spare_7_3_aoi22 (NAND2)   u_decimator/u_tree_i/_0175_, u_decimator/u_tree_i/_0174_
eco_i_or_43_44       total_i[44] or [43]                                              spare_7_5_nand_0 (NAND2)  u_decimator/u_tree_i/_0173_, u_decimator/u_tree_i/_0000_
eco_i_zero_33_36     total_i[36:33] all zero                                          spare_7_4_nor_0 (NOR2)    eco_i_or_33_34, eco_i_or_35_36
eco_i_zero_37_40     total_i[40:37] all zero                                          spare_7_4_nor_1 (NOR2)    eco_i_or_37_38, eco_i_or_39_40
eco_i_zero_41_44     total_i[44:41] all zero                                          spare_7_4_oai22 (NOR2)    eco_i_or_41_42, eco_i_or_43_44
eco_i_no_carry       no rounding carry into bit 33                                    spare_7_4_inv_0 (INV)     u_decimator/u_output_stage/_116_
eco_i_upper          total_i[44:34] all ones                                          spare_7_3_nor_0 (NOR2)    u_decimator/u_tree_i/_0000_, u_decimator/u_output_stage/_114_
eco_i_zero_low       not total_i[40:33] all zero                                      spare_7_5_nand_1 (NAND2)  eco_i_zero_33_36, eco_i_zero_37_40
eco_i_zero_high      not total_i[44:41] all zero without carry                        spare_7_5_aoi22 (NAND2)   eco_i_zero_41_44, eco_i_no_carry
eco_i_zero           rounds to a positive value in range                              spare_7_3_nor_1 (NOR2)    eco_i_zero_low, eco_i_zero_high
eco_i_carry_or_33    carry or total_i[33]                                             spare_6_4_nand_0 (NAND2)  eco_i_no_carry, u_decimator/u_tree_i/_0183_
eco_i_clip           clipped: in range neither as a positive nor as a negative value  spare_7_4_aoi22 (AOI22)   eco_i_upper, eco_i_carry_or_33, eco_i_zero
eco_q_or_33_34       total_q[34] or [33]                                              spare_8_4_nand_0 (NAND2)  u_decimator/u_tree_q/_0183_, u_decimator/u_tree_q/_0182_
eco_q_or_35_36       total_q[36] or [35]                                              spare_8_4_nand_1 (NAND2)  u_decimator/u_tree_q/_0181_, u_decimator/u_tree_q/_0180_
eco_q_or_37_38       total_q[38] or [37]                                              spare_8_3_nand_0 (NAND2)  u_decimator/u_tree_q/_0179_, u_decimator/u_tree_q/_0178_
eco_q_or_39_40       total_q[40] or [39]                                              spare_8_3_nand_1 (NAND2)  u_decimator/u_tree_q/_0177_, u_decimator/u_tree_q/_0176_
eco_q_or_41_42       total_q[42] or [41]                                              spare_8_3_aoi22 (NAND2)   u_decimator/u_tree_q/_0175_, u_decimator/u_tree_q/_0174_
eco_q_or_43_44       total_q[44] or [43]                                              spare_8_5_nand_0 (NAND2)  u_decimator/u_tree_q/_0173_, u_decimator/u_tree_q/_0000_
eco_q_zero_33_36     total_q[36:33] all zero                                          spare_8_4_nor_0 (NOR2)    eco_q_or_33_34, eco_q_or_35_36
eco_q_zero_37_40     total_q[40:37] all zero                                          spare_8_4_nor_1 (NOR2)    eco_q_or_37_38, eco_q_or_39_40
eco_q_zero_41_44     total_q[44:41] all zero                                          spare_8_4_oai22 (NOR2)    eco_q_or_41_42, eco_q_or_43_44
eco_q_no_carry       no rounding carry into bit 33                                    spare_8_5_nand_1 (NAND2)  u_decimator/u_output_stage/_161_, u_decimator/u_output_stage/_165_
eco_q_not_ones       not total_q[43:34] all ones                                      spare_8_4_inv_0 (INV)     u_decimator/u_output_stage/_170_
eco_q_upper          total_q[44:34] all ones                                          spare_8_3_nor_0 (NOR2)    u_decimator/u_tree_q/_0000_, eco_q_not_ones
eco_q_zero_low       not total_q[40:33] all zero                                      spare_8_5_aoi22 (NAND2)   eco_q_zero_33_36, eco_q_zero_37_40
eco_q_zero_high      not total_q[44:41] all zero without carry                        spare_9_4_nand_0 (NAND2)  eco_q_zero_41_44, eco_q_no_carry
eco_q_zero           rounds to a positive value in range                              spare_8_3_nor_1 (NOR2)    eco_q_zero_low, eco_q_zero_high
eco_q_carry_or_33    carry or total_q[33]                                             spare_9_4_nand_1 (NAND2)  eco_q_no_carry, u_decimator/u_tree_q/_0183_
eco_q_clip           clipped: in range neither as a positive nor as a negative value  spare_8_4_aoi22 (AOI22)   eco_q_upper, eco_q_carry_or_33, eco_q_zero
eco_no_clip          neither rail clipped                                             spare_7_3_oai22 (NOR2)    eco_i_clip, eco_q_clip
eco_clip_set         set: output strobe with a clip                                   spare_7_5_nor_0 (NOR2)    u_decimator/u_frame_counter/_007_, eco_no_clip
eco_status_low       address[3:0] == 2                                                spare_4_4_nor_0 (NOR2)    u_register_file/_0811_, u_register_file/_0961_
eco_status_write4    PERFORM, write, address[6:4] == 0 and data bit 4                 spare_4_4_nor_1 (NOR2)    u_register_file/_1062_, u_register_file/_0193_
eco_clip_hold        flag set and not cleared                                         spare_4_4_aoi22 (AOI22)   eco_status_low, eco_status_write4, eco_clip_flag_n
eco_clip_next_n      flag low next                                                    spare_4_4_oai22 (NOR2)    eco_clip_set, eco_clip_hold
eco_clip_next        next state, with the local reset                                 spare_3_4_nor_0 (NOR2)    eco_clip_next_n, net3196
eco_clip_flag_n      STATUS[4] register on the control branch, off the scan chains    spare_4_4_flop (FLOP)     eco_clip_next, clknet_leaf_2_clk_control
eco_read_clip        flag and address[6:4] == 0                                       spare_3_4_nor_1 (NOR2)    u_register_file/_0643_, eco_clip_flag_n
eco_decode_status_n  not DECODE of address[3:0] == 2                                  spare_4_4_nand_0 (NAND2)  u_register_file/_0234_, u_register_file/_0471_
eco_decode_status    DECODE of address[3:0] == 2                                      spare_4_4_inv_0 (INV)     eco_decode_status_n
eco_read_data4_n     read_data[4] next, inverted, with STATUS[4]                      spare_3_4_aoi22 (AOI22)   u_register_file/_0247_, eco_read_clip, eco_decode_status
eco_read_data4       read_data[4] next                                                spare_4_4_inv_1 (INV)     eco_read_data4_n
eco_decode_id_n      not DECODE of address[6:2] == 0                                  spare_4_4_nand_1 (NAND2)  u_register_file/_0234_, u_register_file/_0525_
eco_decode_id        DECODE of ID                                                     spare_3_4_oai22 (NOR2)    eco_decode_id_n, u_register_file/_0656_
eco_read_data1_n     read_data[1] next, inverted, ID bit 1 set                        spare_4_3_nor_0 (NOR2)    u_register_file/_0250_, eco_decode_id
eco_read_data1       read_data[1] next                                                spare_3_4_inv_0 (INV)     eco_read_data1_n
eco_read_data0_inv   read_data[0] next, inverted                                      spare_3_4_inv_1 (INV)     u_register_file/_0251_
eco_read_data0       read_data[0] next, ID bit 0 clear                                spare_4_3_nor_1 (NOR2)    eco_read_data0_inv, eco_decode_id
===================  ===============================================================  ========================  ==================================================================

The flag is spare_4_4_flop (DFFHQNx1), the cluster nearest the register
file. Its clock comes from clkbuf_leaf_2_clk_control, 5.75 um from the
cluster and the leaf of read_data[4] (views/marina_ddc_spare_clusters.csv). It
has no reset pin, so the register file's local reset clears it through its D
logic, as it clears STATUS bits 2 and 3. That reset is rst_core_n, the core
reset of the quarter-rate and control branches, two control edges later, and
no output sample is strobed before it is released. It is not a scan flop and is on no chain,
so scan can neither load nor observe it. Faults in the read path, the STATUS
decode and the ID gates end at read_data registers, which are on chains, and
scan sees them. Faults in the clip logic and in the flag's set, clear and
hold logic end only at the flag, so scan cannot see them, and the bench's
clip case and a STATUS read on the tester are their only test. Three read data
registers take new D inputs (read_data[0], [1] and [4]), so the ID bits and
STATUS bit 4 enter the read data at DECODE without touching the read mux.

The metal-only stage (make metal-eco) refuses a list that leaves an input
floating or a net with loads and no driver, before any routing; it was seen to
refuse tests/cases/metal_eco/floating_input.edits and
no_driver.edits.

Results
-------

Run 17 applied the list to run 16's ECO'd database (release 1.1, SHA-256
c4fbcb08 of 6_final.odb) at eight threads: 238,776 instances with none
changed, 114 nets rerouted, 0 left unrouted and 0 routing violations.
Detailed routing took 12 minutes and the whole stage with fill and GDS about
29 minutes on a loaded machine.

Run 18, the release run, rebuilt the base from release 1.1's tree (its
ECO'd database again c4fbcb08) and applied the list to it. Its ECO'd database
is run 17's byte for byte (SHA-256 91f7cdeb), and its own sign-off repeated
the proofs below (runs/18_release_run.rst), so the figures here are the
release's.

Proofs on run 17's database:

* equiv against make proof-synth (the changed RTL, synthesised only
  for this proof): PASS, 6 of 6 items, with scan held off.
* frozen base_layers against run 16's database: PASS.
* GDS XOR of the 18 base layers (everything below M2, the cells' layers,
  their pins and outlines, and the die): PASS, no polygon differs.

The same XOR names the masks that the patch changes. Every routing and via
mask changed, because the router also moved wires of nets beside the new
ones:

=====  ====================  =====  =======
layer  polygons that differ  added  removed
=====  ====================  =====  =======
V1     466                   259    207
M2     926                   609    317
V2     1,492                 1,071  421
M3     958                   727    231
V3     513                   454    59
M4     293                   264    29
V4     109                   107    2
M5     71                    70     1
V5     38                    36     2
M6     20                    19     1
V6     2                     2      0
M7     1                     1      0
=====  ====================  =====  =======

The counts are merged XOR pieces, not drawn shapes. A later change that must
keep masks could route with the upper layers held, which this flow does not
do.

New paths
---------

make eco-paths gives the worst path through each part of the patch on
signoff's parasitics of run 17, setup at SS and hold at FF, each corner in a
session of its own. Every path is in clk_div4 (3,555.6 ps).

==========  ==================================  =========  ========
path        from, to                            setup SS   hold FF
==========  ==================================  =========  ========
set         total_q[17] (SS), output_strobe     +2,399.1   +114.0
            (FF), to the flag
clear       access_write (SS), access_data[4]   +2,783.1   +70.2
            (FF), to the flag
keep        the flag to itself                  +3,172.3   +75.4
read        the flag to read_data[4]            +3,221.9   +63.7
status      address and DECODE to read_data[4]  +2,798.9   +133.4
ID bit 0    address to read_data[0]             +2,764.7   +109.5
ID bit 1    address to read_data[1]             +2,676.9   +134.5
==========  ==================================  =========  ========

The set path crosses from the quarter-rate to the control branch, both
clk_div4 from the same root, so it is timed as one clock. The flag's clock
arrival is checked against its branch by scripts/clock_skew.sh, which
counts a spare flop on a clock net as a sink of its branch.
