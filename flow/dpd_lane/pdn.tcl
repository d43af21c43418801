# ============================================================================
# pdn.tcl : dpd_lane power grid, M1 to M6
# ============================================================================

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows. M5 runs north-south and M6 east-west;
# the M6 straps are the block's supply pins, which the top's M7 straps meet.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.08
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# ----------------------------------------------------------------------------
# Memories
# ----------------------------------------------------------------------------
# Memory supplies are M4 bars across the macro; the core's M5 straps pass
# over them and take vias down.
define_pdn_grid -name memories -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeregfile_32x46} -halo $::env(MACRO_HALO)
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
