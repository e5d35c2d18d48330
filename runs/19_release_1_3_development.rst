Run 19: the first layout of the new base, with the mended RTL
=============================================================

Run 19 is the development run behind release 1.3. It built the layout of
commit 882daed's RTL (the mended resets and cut frames) with the new base's
flow (Booth multipliers, the area-oriented mapping script for the half- and
quarter-rate datapath, release 1.2's pins placed fixed, scan chains ordered
branch by branch, hold repair with the HB delay cells) in the work area of
the development checkout, on eight threads from the clock tree on, beside
the bench work and a CI dry run. It is the first routed run of the new base.

::

    make eco      02:10 to 03:58
    make views    03:58 to 04:10

Flow
----

Synthesis gave 79,255 cells. Global routing had no overflow (M2 at 39.4%,
M3 at 27.8% of their resources) and inserted 36 hold buffers after the 958
of the clock tree. Detailed routing started with 18,206 violations and ended
with 0 after its fourth pass::

    [INFO DRT-0199]   Number of violations = 18206.
    [INFO DRT-0199]   Number of violations = 2431.
    [INFO DRT-0199]   Number of violations = 17.
    [INFO DRT-0199]   Number of violations = 0.

The ECO stage buffered the four scan outputs and routed clean. make views
built the four timing models, and the abstract came out byte for byte equal
to release 1.2's, so pins_compare passed on all 82 signal pins. The views
were committed as 50bb114, the commit of the release run (run 20).

Sign-off
--------

``signoff run signoff/marina_ddc.toml`` on run 19's database and views, with
-j 3, gave::

    SIGNOFF FAIL marina_ddc (not signed off): 29 passed; failed: record;
    not applicable: frozen, antenna, levels, faults

record compared the figures with run 18's runs/signoff.csv and failed on the
five that the new base was made to change: cell area 10,715 against 13,890
um2, power 54.509 against 56.575 mW, setup slack 136.6 against 97.0 ps,
synthesised cells 79,255 against 106,426 and wire length 319,490 against
408,760 um. The release run writes the new figures with --record (run 20).
Every other check passed, lock and rebuilt among them.

scripts/measure.sh on the same database found the spare-cell distance met
(worst 14.19 um against 15.0 um, median 7.37 um), so the spare_distance row
of signoff/pending no longer holds and was removed after the release.
Run 20 repeats run 19 exactly (same synthesis netlist and floorplan database
checksums, same violation counts in detailed routing), so its record gives
the figures.
