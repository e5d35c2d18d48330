Run 16: metal-only ECO trial
============================

The metal-only ECO stage (``make metal-eco``, ``flow/metal_eco/``) was tried
once on the release candidate, in a work area of its own, with the edit list
``eco/spare_trial.edits``::

    disconnect spare_4_4_nand_0 A
    connect spare_4_4_nand_0 A u_ring_node/_015_

The spare NAND2 of cluster ``spare_4_4`` takes the QN net of the ring node's
``read_hold[3]`` on its A input, its B input stays on the cluster's tie-high
net, and its output stays unconnected, so it becomes an inverter that drives
nothing. The trial's database is not the release's.

The base was run 15's ECO'd database, which equals run 16's byte for byte
(the same checksum of ``6_final.odb``), with the stage at commit 673e247::

    make metal-eco ECO_BASE=<run 15>/results/asap7/marina_ddc/eco ECO_EDITS=eco/spare_trial.edits ECO_WORK=<trial>
    make metal-eco-compare ECO_BASE=<run 15>/results/asap7/marina_ddc/eco ECO_WORK=<trial>

Result
------

The stage took 61 minutes at four threads on a loaded machine (pin access
18, detailed routing 29, fill, report and GDS the rest)::

    metal_eco: spare_4_4_nand_0/A disconnected from spare_4_4_high
    metal_eco: spare_4_4_nand_0/A connected to u_ring_node/_015_
    [INFO DRT-0199]   Number of violations = 1.
    [INFO DRT-0199]   Number of violations = 0.
    metal_eco: 238776 cells, 0 changed; 2 nets rerouted, 0 left unrouted; 0 routing violations

The first pass left one short on M3, which the second cleared. Read back,
the trial's database has A on ``u_ring_node/_015_`` (now four pins), Y with
no net, and the do-not-touch marks set again.

The base-layer comparison passed both parts. signoff's frozen check with
``keep = ["base_layers"]`` (signoff/marina_ddc_eco.toml)::

    PASS  frozen       1 of 1 items passed, 324 s

and the GDS XOR of ``flow/metal_eco/base_layers.py``, 7:41 at four threads::

    PASS  7/0     Gate          compared: 0 polygons differ (0.000000 um2), 0 of 0 labels; drawn only inside the standard cells
    PASS  19/0    M1            compared without via cells: 0 polygons differ (0.000000 um2), 0 of 0 labels; cell wiring and pins, and the grid's M1 rails
    PASS  100/0   BOUNDARY      compared: 0 polygons differ (0.000000 um2), 0 of 0 labels; cell outlines
    base_layers: PASS, 18 layers compared, 19 left out

The 18 compared layers are well, fin, P_SUB, Gate, GCut, Active, Nselect,
Pselect, LIG, LISD, V0, M1 without the router's via cells, the M1, well and
P_SUB pin layers, SDT, LVT, BOUNDARY and DIEAREA; the 19 left out are every
datatype of M2 to M7 and V1 to V6, the layers that routing uses
(``MIN_ROUTING_LAYER`` M2 to ``MAX_ROUTING_LAYER`` M7). The script names the
reason for each layer.

Bad inputs
----------

Both parts were seen to fail, on copies of release 1.0's ECO'd database and
GDS with one cell changed.

A TIEHI cell moved by one site (0.054 um)::

    FAIL  frozen       0 of 1 items passed, 280 s
            fail base_layers: 2 changes: u_ring_reset_sync.stage_1$_DFF_PN0__386 (TIEHIx1_ASAP7_75t_L gone from 84.888 140.67 MX), ... (... new at 84.942 140.67 MX)
    FAIL 100/0 BOUNDARY ... 1 polygons differ (0.014580 um2)
    base_layers: FAIL, 18 layers compared, 19 left out

An INVx1 replaced by an INVx2 in place (``u_align_a/_0918_``)::

    fail base_layers: 2 changes: u_align_a._0918_ (INVx1_ASAP7_75t_R gone from 3.726 69.39 MX), u_align_a._0918_ (INVx2_ASAP7_75t_R new at 3.726 69.39 MX)

and the XOR failed on 1/251, 3/251, 10/0, 11/0, 16/0, 17/0, 19/251 and 88/0.
BOUNDARY, Gate and well passed there, because the XOR sees each layer's
merged shapes and the larger cell grew into space that its neighbours' shapes
already cover on those layers. The per-cell comparison is signoff's frozen
check, which caught it.

The stage's own guards were seen to refuse an unknown instance, pin or net, a
supply pin, a line it does not understand, a net that would end with two
drivers, and a work area inside the base's. A layer that the XOR script does
not classify fails it (``FAIL 63/0 layer not classified``).

Before the trial, the stage ran on release 1.0's database with a harmless
edit (a TIEHI load moved to another TIEHI net): 0 violations, frozen PASS and
the XOR PASS, in 42 minutes.

Not run
-------

The trial's result was not timed, simulated or signed off as a whole, and no
DRC or LVS ran on its GDS. A ``disconnect`` without a matching ``connect``
leaves a floating input, which the stage does not refuse, and a touched net
left without a driver gets a warning only.
