# ============================================================================
# setup.tcl : dpd_ident routing layers and wire values
# ============================================================================

# Top signals on M2 to M7, once the floorplan has made the tracks. M8 and M9
# carry power only.
if {[llength [[ord::get_db_block] getTrackGrids]]} {
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock M4-$::env(MAX_ROUTING_LAYER)
}

# The clock trunk will run on M5 and M7
set_wire_rc -clock -layer M5

# The platform gives M8 and M9 no resistance, which the drop analysis needs.
# These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
