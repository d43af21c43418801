# ============================================================================
# noise_cures_off.tcl : laypnr without its crosstalk cures
# ============================================================================

# laypnr's repair_design also buffers and sizes nets into and over hardened
# blocks for sharper edges against switching neighbours (RSZ-9970, RSZ-9972).
# No limit of the specification asks for that, and sign-off judges slew,
# capacitance and timing without it. The setting is kept in the database.
set_signoff_parts -noise_cures 0
