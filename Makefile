FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3
OPENROAD   ?= openroad

WORK_HOME ?= $(CURDIR)/build/flow
RESULTS   := $(WORK_HOME)/results/asap7/marina_ddc/base
FINAL     := $(WORK_HOME)/results/asap7/marina_ddc/eco
KIT       := $(FLOW_HOME)/platforms/asap7

# The platform assigns DONT_USE_CELLS itself, so the list goes on the command
# line. DFFHQx4 has no scan twin.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

ORFS = $(MAKE) --no-print-directory --file=$(FLOW_HOME)/Makefile \
	FLOW_HOME=$(FLOW_HOME) \
	DESIGN_CONFIG=$(CURDIR)/flow/config_backend.mk \
	WORK_HOME=$(WORK_HOME) \
	DONT_USE_CELLS="$(DONT_USE)"

# Thread counts are pinned, since the tools repeat a result exactly only at a
# fixed count: four up to placement (as in CI), eight from the clock tree on,
# where detailed routing takes most of the time
CORES = synth=4 floorplan=4 place=4 cts=8 route=8 finish=8
ORFS4 = $(ORFS) NUM_CORES=4

# FLOW STAGES

# ORFS redoes a step by file dates, of the Verilog, the SDC, the previous
# result and a few scripts, and most hook scripts and all settings go
# untracked. So each stage is stamped with a hash of its inputs instead. A
# changed stamp cleans that stage and every later one before ORFS runs. An
# unchanged one keeps the results and touches them in order, so that ORFS
# leaves them alone after a fresh checkout too.
STAGE = $(PYTHON_EXE) scripts/stage_stamp.py --project $(CURDIR) --cores "$(CORES)"

.PHONY: synth floorplan place global-place cts route final eco stale clean-stale

synth:
	$(STAGE) synth -- $(ORFS)

floorplan:
	$(STAGE) floorplan -- $(ORFS)

place:
	$(STAGE) place -- $(ORFS)

# CI stops after global placement, where the scan chains are stitched
global-place:
	$(STAGE) place --goal 3_3_place_gp -- $(ORFS)

cts: place
	$(STAGE) cts -- $(ORFS)

route: cts
	$(STAGE) route -- $(ORFS)

final: route
	$(STAGE) finish -- $(ORFS)

# The routed database gets its last repairs by ECO (flow/eco/repair.tcl) in a
# flow variant of its own, which ORFS then fills and finishes
eco: final
	bash flow/eco/eco.sh $(WORK_HOME) $(ORFS) NUM_CORES=8

# Which stages are current, and which would be rebuilt and why
stale:
	$(STAGE) finish --report -- $(ORFS)

clean-stale:
	$(STAGE) finish --no-run -- $(ORFS)

# RELEASE 1.2

# Release 1.2 is release 1.1's base layers with a metal-only patch. Its own
# commit builds and signs it off: git worktree add ../release-1.2 ffb6dc9,
# then make signoff there.

# METAL-ONLY ECO

# An edit list rewires the signed-off database in a work area of its own, and
# ORFS routes, fills and streams it there. The comparison runs signoff's frozen
# check on the database and an XOR of the GDS against the base.
.PHONY: metal-eco metal-eco-compare

ECO_BASE    = $(FINAL)
ECO_EDITS   =
ECO_WORK    = $(CURDIR)/build/metal_eco
ECO_RESULTS = $(ECO_WORK)/results/asap7/marina_ddc/metal_eco

metal-eco: $(if $(filter $(FINAL),$(ECO_BASE)),eco)
	@test -n "$(ECO_EDITS)" || { echo "metal-eco: name an edit list, ECO_EDITS=eco/NAME.edits"; exit 1; }
	bash flow/metal_eco/metal_eco.sh $(ECO_BASE) $(ECO_EDITS) $(ECO_WORK) $(ORFS) NUM_CORES=8

metal-eco-compare:
	status=0; \
	signoff run signoff/marina_ddc_eco.toml --only frozen -D base=$(ECO_BASE) -D results=$(ECO_RESULTS) \
		--out $(ECO_WORK)/signoff/frozen || status=1; \
	$(PYTHON_EXE) flow/metal_eco/base_layers.py $(ECO_BASE)/6_final.gds $(ECO_RESULTS)/6_final.gds \
		--threads 4 || status=1; \
	exit $$status

# PINS

# Release 1.3 and later keep release 1.2's pins. flow/pins.tcl is generated
# from that release's abstract in git, and the check compares an abstract or
# a database with it.
PIN_COMMIT = ffb6dc9

.PHONY: pin-file pins-check

pin-file:
	$(PYTHON_EXE) scripts/pin_file.py views/marina_ddc.lef --commit $(PIN_COMMIT) --release 1.2 --output flow/pins.tcl

pins-check:
	$(PYTHON_EXE) scripts/pins_compare.py --commit $(PIN_COMMIT) views/marina_ddc.lef $(VIEWS_OUT)/marina_ddc.lef

# CHECKS AFTER GLOBAL PLACEMENT

.PHONY: check-floorplan early

check-floorplan: global-place
	$(OPENROAD) -no_splash -exit -threads 4 -python scripts/check_floorplan.py \
		--synth $(RESULTS)/1_synth.odb --placed $(RESULTS)/3_3_place_gp.odb --config flow/config.mk
	$(PYTHON_EXE) scripts/pins_compare.py --commit $(PIN_COMMIT) views/marina_ddc.lef $(RESULTS)/3_3_place_gp.odb

EARLY_OUT = build/signoff/marina_ddc.early

early: global-place
	signoff run signoff/marina_ddc.toml --early $(patsubst $(CURDIR)/%,%,$(RESULTS))/3_3_place_gp.odb \
		-j 4 --out $(EARLY_OUT)

# LAYOUT PICTURES

.PHONY: place-image unit-image final-image

IMAGE_VIEWS = --lef $(KIT)/lef/asap7_tech_1x_201209.lef \
	      $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	      $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
	      $(KIT)/lef/fakeregfile_32x46.lef \
	      $(KIT)/lef/fakeram7_128x64.lef \
	      $(KIT)/lef/fakeram_256x64.lef \
	--technology $(KIT)/KLayout/asap7.lyt --layers $(KIT)/KLayout/asap7.lyp

place-image: place
	$(ORFS4) 3_place.odb.def
	$(PYTHON_EXE) flow/layout_image.py --def $(RESULTS)/3_place.odb.def $(IMAGE_VIEWS) \
		--png runs/marina_ddc_placed.png

unit-image: place
	$(OPENROAD) -no_splash -exit -python flow/unit_image.py $(RESULTS)/3_place.odb \
		runs/marina_ddc_units.png --label "$(notdir $(WORK_HOME)), 3_place.odb"

final-image: eco
	$(PYTHON_EXE) flow/layout_image.py --def $(FINAL)/6_final.def $(IMAGE_VIEWS) \
		--png runs/marina_ddc_final.png

# SPARE-CELL MAP

.PHONY: spare-map

SPARE_MAP_DATABASE = $(FINAL)/6_final.odb

spare-map:
	$(OPENROAD) -no_init -no_splash -exit -python scripts/spare_map.py $(patsubst $(CURDIR)/%,%,$(SPARE_MAP_DATABASE)) \
		--map views/marina_ddc_spare_map.csv --clusters views/marina_ddc_spare_clusters.csv $(if $(ECO_EDITS),--edits $(ECO_EDITS))

# MODEL AND VECTORS

.PHONY: vectors model-test four-state scan-shift function ci

vectors:
	$(PYTHON_EXE) model/make_vectors.py

model-test:
	$(PYTHON_EXE) model/test_model.py

# SIMULATION CHECKS OF THE PROJECT'S OWN

four-state:
	$(PYTHON_EXE) scripts/four_state_sim.py

scan-shift:
	$(PYTHON_EXE) scripts/scan_shift_sim.py

# SIGNOFF GROUPS

FUNCTION_OUT = build/signoff/function

function:
	signoff run signoff/marina_ddc.toml --only lock,design,bench,coverage,mutants --out $(FUNCTION_OUT)

# SIGN-OFF OF THE FINISHED LAYOUT

.PHONY: signoff measure views

SIGNOFF_OUT      = build/signoff/marina_ddc
SIGNOFF_ARGS     =
VIEWS_OUT        = build/views/out
VIEWS_PARASITICS = build/signoff/marina_ddc.parasitics
SIGNED           = $(patsubst $(CURDIR)/%,%,$(FINAL))

# The views need signoff's extraction of the final database, and they must
# exist before the whole run, whose rebuilt check compares them with the
# committed ones. So a run of the extraction alone comes first.
views: eco
	signoff run signoff/marina_ddc.toml -D results=$(SIGNED) --only parasitics -j 2 --out $(VIEWS_PARASITICS)
	bash scripts/views.sh $(SIGNED) $(VIEWS_PARASITICS) $(VIEWS_OUT)

# The whole sign-off run, then the project's checks of what it does not
# measure, which read its extracted parasitics and its power, beside the
# read-back of the views. Each runs when an earlier one fails, and each
# failure fails the target.
signoff: eco
	$(MAKE) --no-print-directory views; \
	status=$$?; \
	signoff run signoff/marina_ddc.toml -D results=$(SIGNED) -D views=$(VIEWS_OUT) \
		--out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	bash scripts/measure.sh $(SIGNED) $(SIGNOFF_OUT) & measure=$$!; \
	bash scripts/views_check.sh $(VIEWS_OUT) $(SIGNED) $(SIGNOFF_OUT) build/views/check || status=1; \
	$(MAKE) --no-print-directory pins-check || status=1; \
	wait $$measure || status=1; \
	exit $$status

measure:
	bash scripts/measure.sh $(SIGNED) $(SIGNOFF_OUT)

# The worst setup path of each clock between registers and at the ports, at
# SS on signoff's parasitics, for the run record
.PHONY: worst-paths

worst-paths:
	for mode in func shift; do \
		DATABASE=$(FINAL)/6_final.odb CORNER=slow MODE=$$mode SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
			$(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/worst_paths.tcl > build/worst_paths_$$mode.log 2>&1 \
			|| { tail -n 5 build/worst_paths_$$mode.log; exit 1; }; \
		grep '^WORST' build/worst_paths_$$mode.log; \
		tail -n 1 build/worst_paths_$$mode.log | grep -q '^worst paths: done' || exit 1; \
	done

# The worst path through each part of the release's edit list, setup at SS
# and hold at FF, each corner in a session of its own
.PHONY: eco-paths

eco-paths:
	for corner in slow fast; do \
		spef=$$(case $$corner in slow) echo SS;; fast) echo FF;; esac); \
		DATABASE=$(ECO_RESULTS)/6_final.odb CORNER=$$corner SPEF=$(SIGNOFF_OUT)/parasitics/$$spef.spef \
			$(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/eco_paths.tcl > build/eco_paths_$$corner.log 2>&1 \
			|| { tail -n 5 build/eco_paths_$$corner.log; exit 1; }; \
		grep '^ECO_PATH' build/eco_paths_$$corner.log; \
		tail -n 1 build/eco_paths_$$corner.log | grep -q '^eco paths: done' || exit 1; \
	done

# CONTINUOUS INTEGRATION

ci:
	bash scripts/ci.sh
