# ============================================================================
# pdn.tcl : dpd_ident power grid, M1 to M9
# ============================================================================

# Supply nets, partitions included
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Rails on M1 and M2 follow the rows, with M5 and M6 straps over the strip as
# in the partitions. M7 runs north-south over everything and meets the
# partitions' M6 supply pins. M8 and M9 carry power only and take the bumps,
# so the M9 straps are the top's supply pins. At a pitch of 6 um two or
# three M9 pairs fall under every 16 um bump pad, and the straps take the
# widest M8 and M9 that the technology LEF allows. At 8.64 um some pads met
# a single strap of their rail, too few to feed the partitions below them.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 4.32  -offset 1.08
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32  -offset 1.08
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.16  -pitch 8.64  -offset 2.16
add_pdn_stripe -grid core -layer M8 -width 2.0   -spacing 1.0   -pitch 6.0   -offset 2.16
add_pdn_stripe -grid core -layer M9 -width 2.0   -spacing 1.0   -pitch 6.0   -offset 2.16
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The stock via arrays break the spacing rules of V6 and V8, so their cuts
# get a wider pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions and memories
# ----------------------------------------------------------------------------
define_pdn_grid -name partitions -voltage_domains CORE -macro -cells dpd_lane -halo $::env(MACRO_HALO)
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

define_pdn_grid -name memories -voltage_domains CORE -macro -cells fakeram_256x64 -halo $::env(MACRO_HALO)
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
