export DESIGN_NAME     = marina_ddc
export DESIGN_NICKNAME = marina_ddc
export PLATFORM        = asap7

PROJECT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW    := $(PROJECT)/flow
MACROS  := fakeregfile_32x46 fakeram7_128x64 fakeram_256x64

# SOURCES

export VERILOG_FILES = $(sort $(wildcard $(PROJECT)/rtl/*.sv))
export SDC_FILE      = $(PROJECT)/constraints/func.sdc
export FLOW_SCAN_EN_FREE = 1

export ADDITIONAL_LEFS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lef/$(m).lef)
export ADDITIONAL_LIBS = $(foreach m,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(m).lib)

# The register file macro has no layout in the kit's GDS
export GDS_ALLOW_EMPTY = fake.*

# CORNERS

export CORNER          = WC
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES  = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS

# LVT gives the flops and clock buffers. SLVT is left out: it gained little
# at synthesis and its share is limited to 35% of the cells.
export ASAP7_USE_VT           = LVT RVT
export SYNTH_HIERARCHICAL     = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0

# The clock gate wrapper instantiates the kit's ICG, which slang takes as a
# black box only when told
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_SLANG_ARGS       = --blackboxed-module ICGx2_ASAP7_75t_R

# Without the kit's adder map, and with ABC run once after the fine-grained
# passes, the multipliers and adders map for speed
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc

# The rotator's sine and cosine table is a 7,680-bit ROM that maps to logic
export SYNTH_MEMORY_MAX_BITS  = 8192

# Register arrays keep their RTL names (flow/register_arrays.tcl)
export SYNTH_CANONICALIZE_TCL = $(FLOW)/register_arrays.tcl

# FLOORPLAN

export DIE_AREA  = 0 0 213.786 142.56
export CORE_AREA = 1.62 1.08 212.166 141.48

export POST_FLOORPLAN_TCL   = $(FLOW)/scan_swap.tcl
export MACRO_PLACEMENT_TCL  = $(FLOW)/macro_place.tcl
export MACRO_ROWS_HALO_X    = 3.0
export MACRO_ROWS_HALO_Y    = 1.0
export PDN_TCL              = $(FLOW)/power_grid.tcl

# PLACEMENT

export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW)/spare_cells.tcl
export PRE_IO_PLACEMENT_TCL = $(FLOW)/pin_place.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW)/scan_stitch.tcl

export PLACE_DENSITY        = 0.60

# ROUTING

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# REPAIR

export HOLD_SLACK_MARGIN = 15
