# ============================================================================
# stage.mk : environment and run of one layout stage
# ============================================================================
# The top Makefile runs every stage through this file, so that the variables
# of one block's config.mk reach that block's runs only. BLOCK names the build
# folder, DESIGN the design whose scripts and constraints it runs, GRADE
# the speed grade (empty for the released grade), and SPARES=off leaves out
# the spare cells that a grade's config may add.

BLOCK  ?= dpd_lane
DESIGN ?= $(BLOCK)
GRADE  ?=
SPARES ?=
STAGE  ?= 1_floorplan
SCRIPT ?=

# MEMORY_CLOCK_GATES=on builds the low-power derivative's clock tree, in
# which each memory clock pin hangs behind its own clock gate
MEMORY_CLOCK_GATES ?=

export GRADE SPARES MEMORY_CLOCK_GATES

export FLOW_HOME    ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

include tools/flow.mk
include flow/$(DESIGN)/config.mk

# ----------------------------------------------------------------------------
# Kit views, slow corner, all three Vt flavours
# ----------------------------------------------------------------------------
VT_FLAVOURS   = LVT RVT SLVT
LIB_GROUPS    = AO_%_SS_nldm_211120.lib.gz INVBUF_%_SS_nldm_220122.lib.gz \
                OA_%_SS_nldm_211120.lib.gz SIMPLE_%_SS_nldm_211120.lib.gz \
                SEQ_%_SS_nldm_220123.lib

export TECH_LEF      = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF        = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export LIB_FILES     = $(foreach vt,$(VT_FLAVOURS),$(foreach group,$(LIB_GROUPS),\
                         $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_$(subst %,$(vt),$(group))))
export MAKE_TRACKS   = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export SET_RC_TCL    = $(PLATFORM_DIR)/setRC.tcl
export PLACE_SITE    = asap7sc7p5t
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Project files
# ----------------------------------------------------------------------------
export DESIGN_NAME  ?= $(BLOCK)
export FLOW_DIR      = flow
export RESULTS_DIR   = build/$(BLOCK)/flow
export REPORTS_DIR   = build/$(BLOCK)/reports
export LOG_DIR       = build/$(BLOCK)/logs
export NETLIST       = build/$(BLOCK)/synth/$(DESIGN).v
export SDC_FILE      = constraints/$(DESIGN)/flow.sdc
export DONT_USE_FILE = build/cell_list/dont_use.txt
export NUM_CORES     = $(PNR_THREADS)
export TOOL_HOOK_TCL ?= $(TOOL_HOOK_$(DESIGN))

# ----------------------------------------------------------------------------
# Settings that each stage reads, for the content check of its inputs
# ----------------------------------------------------------------------------
VARS_every       = PNR PNR_THREADS DESIGN_NAME GRADE PLATFORM_DIR ADDITIONAL_LEFS ADDITIONAL_LIBS \
                   MIN_ROUTING_LAYER MAX_ROUTING_LAYER TOOL_HOOK_TCL
VARS_1_floorplan = CORE_UTILIZATION CORE_MARGIN MACRO_HALO TAP_DISTANCE PIN_LAYERS \
                   NORTH_PIN_LAYERS PARTITION_CHANNEL DIE_SIZE
VARS_1_2_spares  = SPARE_PITCH SPARE_PIN_KEEPOUT SPARE_CLOCKS
VARS_2_1_gpl     = PLACE_DENSITY GPL_TIMING_DRIVEN SCAN_CHAINS
VARS_3_cts       = PARTITION_CLOCK_TRIM $(if $(MEMORY_CLOCK_GATES),MEMORY_CLOCK_GATES)
VARS_ir          = MACRO_POWER BUMP_PITCH BUMP_SIZE SUPPLY_VOLTAGE

.PHONY: run image vars
run:
	$(PNR_RUN) $(SCRIPT)

# Pictures come from OpenROAD itself, which reads the stage's DEF
export IMAGE_OF ?= 2_place
image:
	QT_QPA_PLATFORM=offscreen openroad -no_init -exit $(SCRIPT)

vars:
	@$(foreach name,$(VARS_every) $(VARS_$(STAGE)),echo "$(name) = $($(name))";)
