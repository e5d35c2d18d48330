FLOW_HOME  ?= /opt/orfs/flow
PYTHON_EXE ?= python3
OPENROAD   ?= openroad

WORK_HOME ?= $(CURDIR)/build/flow
RESULTS   := $(WORK_HOME)/results/asap7/marina_ddc/base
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
ORFS4 = $(ORFS) NUM_CORES=4
ORFS8 = $(ORFS) NUM_CORES=8

.PHONY: synth floorplan place cts route final check-floorplan place-image final-image signoff measure

synth:
	$(ORFS4) synth

floorplan:
	$(ORFS4) floorplan

place:
	$(ORFS4) place

cts: place
	$(ORFS8) cts

route: cts
	$(ORFS8) route

final: route
	$(ORFS8) finish

check-floorplan: place
	$(OPENROAD) -no_splash -python scripts/check_floorplan.py \
		--synth $(RESULTS)/1_synth.odb --placed $(RESULTS)/3_place.odb --config flow/config.mk

place-image: place
	$(ORFS4) 3_place.odb.def
	$(PYTHON_EXE) flow/layout_image.py --def $(RESULTS)/3_place.odb.def \
		--lef $(KIT)/lef/asap7_tech_1x_201209.lef \
		      $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		      $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		      $(KIT)/lef/fakeregfile_32x46.lef \
		      $(KIT)/lef/fakeram7_128x64.lef \
		      $(KIT)/lef/fakeram_256x64.lef \
		--technology $(KIT)/KLayout/asap7.lyt --layers $(KIT)/KLayout/asap7.lyp \
		--png runs/marina_ddc_placed.png

final-image: final
	$(PYTHON_EXE) flow/layout_image.py --def $(RESULTS)/6_final.def \
		--lef $(KIT)/lef/asap7_tech_1x_201209.lef \
		      $(KIT)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
		      $(KIT)/lef/asap7sc7p5t_28_R_1x_220121a.lef \
		      $(KIT)/lef/fakeregfile_32x46.lef \
		      $(KIT)/lef/fakeram7_128x64.lef \
		      $(KIT)/lef/fakeram_256x64.lef \
		--technology $(KIT)/KLayout/asap7.lyt --layers $(KIT)/KLayout/asap7.lyp \
		--png runs/marina_ddc_final.png

# MODEL AND VECTORS

.PHONY: vectors model-test four-state scan-shift early function ci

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

function:
	signoff run signoff/marina_ddc.toml --only lock,design,bench,coverage,mutants --out build/signoff/function

early: place
	signoff run signoff/marina_ddc.toml --early $(RESULTS)/3_place.odb

# SIGN-OFF OF THE FINISHED LAYOUT

# The whole sign-off run, then the project's checks of what it does not
# measure, which read its extracted parasitics. Both run when the first fails.
SIGNOFF_OUT  = build/signoff/marina_ddc
SIGNOFF_ARGS =

signoff: final
	signoff run signoff/marina_ddc.toml -D results=$(patsubst $(CURDIR)/%,%,$(RESULTS)) \
		--out $(SIGNOFF_OUT) $(SIGNOFF_ARGS); \
	status=$$?; \
	bash scripts/measure.sh $(RESULTS) $(SIGNOFF_OUT) || status=1; \
	exit $$status

measure:
	bash scripts/measure.sh $(RESULTS) $(SIGNOFF_OUT)

# CONTINUOUS INTEGRATION

ci:
	bash scripts/ci.sh
