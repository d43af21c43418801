# ============================================================================
# config.mk : dpd_ident layout settings
# ============================================================================

# Design, memory views and the abstract of the same grade's partition
export DESIGN_NAME       = dpd_ident
export PARTITION_BUILD   = build/dpd_lane$(if $(GRADE),_$(GRADE))
export ADDITIONAL_LEFS   = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
                           $(PARTITION_BUILD)/abstract/dpd_lane.lef
export ADDITIONAL_LIBS   = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
                           $(PARTITION_BUILD)/abstract/dpd_lane.lib

# Floorplan
export CORE_MARGIN       = 2.16
export PARTITION_CHANNEL = 12
export MACRO_HALO        = 2.16
export TAP_DISTANCE      = 25
export PIN_LAYERS        = M4
export NORTH_PIN_LAYERS  = M5

# Routing
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# Placement and scan
export PLACE_DENSITY     = 0.60
export GPL_TIMING_DRIVEN = 1
export SCAN_CHAINS       = clk 3 axi_clk 1

# First static drop estimate, slow corner supply
export MACRO_POWER       = fakeram_256x64 0.006 fakeregfile_32x46 0.003
export SUPPLY_VOLTAGE    = 0.63
export BUMP_PITCH        = 50
export BUMP_SIZE         = 16

# ----------------------------------------------------------------------------
# Speed grades
# ----------------------------------------------------------------------------
# The 140 GBd grade keeps release 1.1's outline, and its memories draw power
# in proportion to the clock. Its partitions' shorter trees need the clock
# trim of the tree stage.
ifeq ($(GRADE),140gbd)
export DIE_SIZE             = 158.76 317.52
export MACRO_POWER          = fakeram_256x64 0.0065 fakeregfile_32x46 0.00325
export PARTITION_CLOCK_TRIM = 1
endif

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# The 140 GBd grade carries spare groups for metal-only changes, unless
# SPARES=off rebuilds release 1.2. The groups at the strip's north end take
# axi_clk in proportion to its registers.
ifeq ($(GRADE)-$(SPARES),140gbd-)
export SPARE_PITCH       = 20
export SPARE_PIN_KEEPOUT = 5.4
export SPARE_CLOCKS      = clk axi_clk
endif
