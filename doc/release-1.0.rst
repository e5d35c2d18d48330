marina_ddc release 1.0
======================

Release 1.0 is commit 5a43d94. Its build and sign-off are run 14
(runs/14_release_run.rst): one ``make signoff SIGNOFF_ARGS=--record`` from a
clean clone of that commit with an empty work area.

What the block delivers
-----------------------

marina_ddc is the digital receive back end behind a pair of time-interleaved
bandpass sigma-delta modulators, one flat ASAP7 block of 213.786 um by
142.56 um with 12 SRAM macros. It takes two 4-bit samples per channel in
every 1.125 GHz clk_mod cycle, mixes both channels to complex baseband,
decimates them through CIC, half-band and 64-tap polyphase filters, corrects
channel B against channel A with a background estimator, and delivers one
complex 16-bit sample every 32 clk_mod cycles (35.16 MS/s) on bb_i, bb_q and
bb_valid with the forwarded quarter-rate clock bb_clk. It is signed off in a
functional mode (func) and a scan shift mode (shift), with four scan chains.

Chip integration receives, from ``make views`` on the final database:

* the GDS, the netlist and SPEF at the SS and FF corners (built, not
  committed);
* the abstract LEF and a Liberty timing model per mode at SS and FF
  (committed in views/, and compared with each build by signoff's rebuilt
  check);
* a standalone SDC per mode, written after the clock tree;
* doc/integration.rst: clocks and insertion delay, pins by side, supplies
  and IR drop, keep-out, resets, park and wake, scan, the limits of the
  timing models, and the power table.

Sign-off verdict
----------------

Run 14's ``make signoff`` ran the whole sign-off run on the ECO'd database
and the views it had just built:

::

    SIGNOFF PASS marina_ddc: 29 passed; not applicable: frozen, antenna,
    levels, faults, record

Only SIGNOFF PASS counts as signed off. record was not applicable because
the run wrote runs/signoff.csv (``--record``); the file came out as the
committed one. The project's own checks of what signoff does not measure
passed as well:

::

    slvt         PASS SLVT share 0.0% within 35% (8 s)
    utilization  PASS utilization and outline (7 s)
    clock_skew   PASS clock skew (322 s)
    scan_shift   scan shift: 4 chains, 6487 flops, PASS (152 s)
    four_state   four state: control outputs known after reset, PASS (55 s)
    power_ratio  PASS idle standard-cell power is 1.5% (TT) and 6.0% (SS) of full load (1242 s)
    6 passed, 0 failed
    PASS views check: abstract, standalone SDCs, and timing models within 10 ps or 1% of the period of the flat run

``signoff run signoff/marina_ddc.toml --release`` on the same database and
views gave:

::

    SIGNOFF PASS marina_ddc: 30 passed; not applicable: frozen, antenna,
    levels, faults

The main figures (runs/14_release_run.rst has the rest): setup +118.5 ps at
SS, hold +32.5 ps at SS and +8.9 ps at FF; full-rate insertion 327.2 ps and
divided 310.0 ps at SS; skew in clk_mod's domain 50.6 ps (func) and 69.5 ps
(shift) at SS; idle standard-cell power 1.48% of full load at TT and 5.98%
at SS; static IR drop 0.63%; DRC 0; 108,618 placed cells on 30,477.3 um2.

Open items
----------

At commit 5a43d94, signoff/pending held two rows of the project's own (the
full-rate insertion delay and the four-state simulation of the routed
netlist); run 14 met both, and they were taken out after it, so nothing
stands open there. Not met or not done:

* CI takes about 31 minutes from a clean clone, against the 20 aimed at;
  synthesis maps the 16 identical MAC columns one by one (README).
* Four mutants in control logic survive (80% killed); doc/verification.rst
  says for each why no port shows it.
* Paths through the SRAMs, the clock arrival at their pins, power and IR
  drop rest on the macros' typical-only timing views and their stated or
  library power, and are estimates.
* The timing models' limits (nominal arcs, one delay an arc, optimistic
  input arcs by up to 30 ps with derates) are listed in doc/integration.rst.
* The kit has no antenna rules and no LVS with device extraction; LVS traces
  metal to pins with the SRAMs as black boxes.

Rebuilding
----------

From a clean checkout of the release commit, with the tools that the README
lists, and build/ empty or absent::

    make signoff SIGNOFF_ARGS=--record

builds the flow from synthesis to the ECO'd GDS (four threads up to
placement, eight after), the hand-off views, the whole sign-off run, the
project's own layout checks and the read-back of the views. ``make views``
builds the views alone, ``make ci`` runs the test command. Run 14 took
4 hours 2 minutes (flow 2 hours 35 minutes with the ECO, views 19 minutes, sign-off run 38 minutes, the project's checks 30 minutes) on a 15-core machine. The flow repeats its results exactly at
the pinned thread counts; runs 13 and 14 give an example
(runs/14_release_run.rst).
