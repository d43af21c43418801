# ============================================================================
# extract.tcl : SPEF of a routed stage
# ============================================================================

# A session of its own, since extraction drops the router's patches from the
# database in memory, which the next stage must keep.
set clock_tree_built 1
set load_stage $::env(EXTRACT_STAGE)
source $::env(FLOW_DIR)/common/setup.tcl
source $::env(FLOW_DIR)/common/corners.tcl

write_routed_spef $::env(RESULTS_DIR)/$load_stage.spef
puts "extraction: $::env(RESULTS_DIR)/$load_stage.spef"
