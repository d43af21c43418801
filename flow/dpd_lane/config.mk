# ============================================================================
# config.mk : dpd_lane layout settings
# ============================================================================

# Design and macro views
export DESIGN_NAME       = dpd_lane
export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeregfile_32x46.lef \
                           $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_32x46.lib \
                           $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# Floorplan
export CORE_UTILIZATION  = 53
export CORE_MARGIN       = 1.08
export MACRO_HALO        = 2.16
export TAP_DISTANCE      = 25
export PIN_LAYERS        = M4 M6

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6

# Placement and scan
export PLACE_DENSITY     = 0.60
export GPL_TIMING_DRIVEN = 1
export SCAN_CHAINS       = clk 4

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------
# The 140 GBd grade keeps release 1.1's outline, so that it drops into the
# released top.
ifeq ($(GRADE),140gbd)
export DIE_SIZE          = 69.12 69.12
endif

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The 140 GBd grade carries spare groups for metal-only changes, unless
# SPARES=off rebuilds release 1.2.
ifeq ($(GRADE)-$(SPARES),140gbd-)
export SPARE_PITCH       = 20
export SPARE_PIN_KEEPOUT = 5.4
export SPARE_CLOCKS      = clk
endif
