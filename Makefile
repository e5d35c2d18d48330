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

# BASE LAYERS

# Release 1.2 changes metal only. Its base is release 1.1's layout, which that
# release's own tree (flow, constraints and RTL) builds, taken from git, so
# that a change in rtl/ starts no synthesis of the base. The stages run in
# that tree and write to this work area.
BASE_COMMIT = 673e2476b90b8c5a97deada68bbad3421ed445c4
BASE_TREE   = $(CURDIR)/build/base_tree
BASE        = $(MAKE) --no-print-directory -C $(BASE_TREE) WORK_HOME=$(WORK_HOME)

.PHONY: base-tree synth floorplan place global-place cts route final eco stale clean-stale

base-tree:
	@git -C $(CURDIR) cat-file -e $(BASE_COMMIT)^{commit} 2>/dev/null \
		|| { echo "base-tree: commit $(BASE_COMMIT) is not in this clone's history"; exit 1; }
	@if [ "$$(cat $(BASE_TREE)/.base_commit 2>/dev/null)" != "$(BASE_COMMIT)" ]; then \
		rm -rf $(BASE_TREE) && mkdir -p $(BASE_TREE) \
		&& git -C $(CURDIR) archive $(BASE_COMMIT) | tar -x -C $(BASE_TREE) \
		&& echo $(BASE_COMMIT) > $(BASE_TREE)/.base_commit \
		&& echo "base-tree: release 1.1 tree at $(BASE_TREE)"; \
	fi

synth floorplan place global-place cts route final eco stale clean-stale: base-tree
	$(BASE) $@

# PROOF NETLIST

# signoff's equiv compares the ECO'd layout with a synthesis of this tree's
# RTL, made by the same flow settings in a work area of its own and used for
# nothing else
PROOF_HOME = $(CURDIR)/build/proof
PROOF      = $(PROOF_HOME)/results/asap7/marina_ddc/base

.PHONY: proof-synth

proof-synth:
	$(STAGE) synth -- $(ORFS) WORK_HOME=$(PROOF_HOME)

# METAL-ONLY ECO

# An edit list rewires the signed-off database in a work area of its own, and
# ORFS routes, fills and streams it there. The comparison runs signoff's frozen
# check on the database and an XOR of the GDS against the base.
.PHONY: metal-eco metal-eco-compare

ECO_BASE    = $(FINAL)
ECO_EDITS   = eco/release-1.2.edits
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

# CHECKS AFTER GLOBAL PLACEMENT

.PHONY: check-floorplan early

check-floorplan: global-place
	$(OPENROAD) -no_splash -exit -threads 4 -python scripts/check_floorplan.py \
		--synth $(RESULTS)/1_synth.odb --placed $(RESULTS)/3_3_place_gp.odb --config flow/config.mk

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

final-image: metal-eco
	$(PYTHON_EXE) flow/layout_image.py --def $(ECO_RESULTS)/6_final.def $(IMAGE_VIEWS) \
		--png runs/marina_ddc_final.png

# SPARE-CELL MAP

.PHONY: spare-map

SPARE_MAP_DATABASE = $(ECO_RESULTS)/6_final.odb

spare-map:
	$(OPENROAD) -no_init -no_splash -exit -python scripts/spare_map.py $(patsubst $(CURDIR)/%,%,$(SPARE_MAP_DATABASE)) \
		--map views/marina_ddc_spare_map.csv --clusters views/marina_ddc_spare_clusters.csv --edits $(ECO_EDITS)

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
SIGNED           = $(patsubst $(CURDIR)/%,%,$(ECO_RESULTS))
SIGNOFF_VARS     = -D results=$(SIGNED) -D base=$(patsubst $(CURDIR)/%,%,$(ECO_BASE)) \
		   -D proof=$(patsubst $(CURDIR)/%,%,$(PROOF))

# The signed-off database is the release's metal-only ECO of the base
# layers. The views need signoff's extraction of it, and they must exist
# before the whole run, whose rebuilt check compares them with the committed
# ones. So a run of the extraction alone comes first.
views: metal-eco
	signoff run signoff/marina_ddc.toml $(SIGNOFF_VARS) --only parasitics -j 2 --out $(VIEWS_PARASITICS)
	bash scripts/views.sh $(SIGNED) $(VIEWS_PARASITICS) $(VIEWS_OUT)

# The proof netlist is synthesised beside the base flow, and the GDS XOR
# against the base runs beside the views. Then the whole sign-off run, then
# the project's checks of what it does not measure, which read its extracted
# parasitics and its power, beside the read-back of the views. Each runs when
# an earlier one fails, and each failure fails the target.
signoff:
	mkdir -p build/logs
	$(MAKE) --no-print-directory proof-synth > build/logs/proof_synth.log 2>&1 & proof=$$!; \
	$(MAKE) --no-print-directory metal-eco; \
	status=$$?; \
	wait $$proof || { tail -n 5 build/logs/proof_synth.log; status=1; }; \
	$(PYTHON_EXE) flow/metal_eco/base_layers.py $(ECO_BASE)/6_final.gds $(ECO_RESULTS)/6_final.gds \
		--threads 4 > build/logs/base_layers.log 2>&1 & compare=$$!; \
	$(MAKE) --no-print-directory views || status=1; \
	signoff run signoff/marina_ddc.toml $(SIGNOFF_VARS) -D views=$(VIEWS_OUT) \
		--out $(SIGNOFF_OUT) $(SIGNOFF_ARGS) || status=1; \
	SPARE_EDITS=$(ECO_EDITS) bash scripts/measure.sh $(SIGNED) $(SIGNOFF_OUT) & measure=$$!; \
	bash scripts/views_check.sh $(VIEWS_OUT) $(SIGNED) $(SIGNOFF_OUT) build/views/check || status=1; \
	wait $$measure || status=1; \
	wait $$compare || status=1; \
	grep -E '^(CHANGED|base_layers:)' build/logs/base_layers.log || status=1; \
	exit $$status

measure:
	SPARE_EDITS=$(ECO_EDITS) bash scripts/measure.sh $(SIGNED) $(SIGNOFF_OUT)

# The worst setup path of each clock between registers and at the ports, at
# SS on signoff's parasitics, for the run record
.PHONY: worst-paths

worst-paths:
	for mode in func shift; do \
		DATABASE=$(ECO_RESULTS)/6_final.odb CORNER=slow MODE=$$mode SPEF=$(SIGNOFF_OUT)/parasitics/SS.spef \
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
