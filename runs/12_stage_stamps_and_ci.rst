Stage stamps and CI through global placement
============================================

ORFS redoes a step when a result is older than the Verilog, the SDC or its
predecessor, and it tracks neither hook scripts nor settings. A fresh
checkout gives every file a new date, so a kept work area was rebuilt from
synthesis, and a changed setting in a kept work area could be missed.
``scripts/stage_stamp.py`` now runs ahead of each stage that the Makefile
hands to ORFS. It hashes the settings that ORFS passes to the stage's tools,
the content of the project files they name (RTL, SDC, hook scripts and the
scripts those source), the stage's thread count, the ORFS tree, the platform
and the tool versions, and the previous stage's stamp. The first stage whose
stamp changed is cleaned with every later one. Earlier stages are kept and
touched in step order, so ORFS's own date rule leaves them alone.

Both cases were shown once on a copy of run 10's work area whose stamps were
declared current for the tree in a fresh clone (a demonstration of the
mechanism; run 10's results are not those of this tree)::

    # ORFS's own date rule on the fresh clone
    1_synth.odb: ORFS would run 4 steps
    3_place.odb: ORFS would run 16 steps
    5_route.odb: ORFS would run 23 steps

    $ time make final WORK_HOME=...
    finish: stamp cb0eafba0261 unchanged, results kept
    finish: nothing to do
    real    0m10.589s

    $ echo '# demonstration' >> flow/post_cts.tcl
    $ make stale WORK_HOME=...
    place: stamp ab13650f162c unchanged, results kept
    cts: stamp ebcc80c824ee was fbe1da10072f, inputs changed, to be rebuilt
        changed file $PROJECT/flow/post_cts.tcl
    route: stamp 10ba0543aa1e was 6cdb37837044, follows cts, to be rebuilt
    finish: stamp a6789ae41ada was cb0eafba0261, follows route, to be rebuilt

After ``make clean-stale`` the 4_, 5_ and 6_ results were gone, the 1_ to 3_
results were kept, and ORFS would redo only the clock tree and routing.

CI
--

CI stops the flow after global placement (``make global-place``), where the
scan chains are stitched, and runs the floorplan check and
``signoff run --early`` on ``3_3_place_gp.odb``, with the function checks
beside it on three cores. The floorplan check on a globally placed database
holds the rows to the macros' keep-outs (cells are not legalized yet) and now
also checks that VDD and VSS are connected in one piece and that every scan
flop sits on exactly one chain of the right clock with its SE on scan_en.
Each new check failed once on a changed copy of run 10's database (a macro
turned R90, VDD's M6 straps removed, a chain broken, a row in a keep-out, an
SE pin moved to a new net, a chain 0 flop on the ring clock).

.. list-table:: CI dry runs from a clean clone (min:s)
   :header-rows: 1

   * - step
     - empty work area
     - kept work area (CI_WORK_HOME)
   * - synthesis
     - 14:19
     - kept
   * - floorplan
     - 2:32
     - kept
   * - global placement (with the steps before it)
     - 10:26
     - kept
   * - floorplan check
     - 0:14
     - 0:16
   * - early sign-off
     - 3:42
     - 3:29
   * - function checks, beside the flow
     - 7:04
     - 6:59
   * - whole CI
     - 31:41
     - 6:59

CI from an empty work area misses the 20 minutes aimed at. About 91% of
synthesis is ABC, which maps the 69 modules one after another on one thread,
16 of them the identical MAC columns (26 s each when mapped alone). Mapping
the column once would save about 6.5 minutes (an estimate, not a run), but
that changes the synthesis script and so the netlist and every later
result, and it is left for a later full run. Other flows loaded the machine during these runs, and
synthesis took between 12:06 and 13:45.

Not covered by the stamps: environment variables that ORFS reads without
listing them in its settings table, project files read without being named
in a setting (other than flow/*.tcl and constraints/*.sdc), and OpenROAD
builds that report the same version string. An edit of
``constraints/shift.sdc`` rebuilds from synthesis. The lock check is N/A in a
clone that has no locked limits beside it.
