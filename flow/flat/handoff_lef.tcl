# ============================================================================
# handoff_lef.tcl : abstract of a routed level for hand-off
# ============================================================================

read_db $::env(RESULTS_DIR)/5_final.odb

# As for the partition, every layer in use is blocked over the whole block
write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_LEF)
