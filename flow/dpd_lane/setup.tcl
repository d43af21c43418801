# ============================================================================
# setup.tcl : dpd_lane routing layers and wire values
# ============================================================================

# Partition routing on M2 to M6, once the floorplan has made the tracks. M1
# carries only cell pins and rails.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
}

# The tree will run on M5, whose resistance is well under the platform's
# clock wire estimate.
set_wire_rc -clock -layer M5
