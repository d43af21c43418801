# ============================================================================
# flow.mk : place-and-route tool for the layout flow
# ============================================================================

# Layout scripts run in laypnr, which reads OpenROAD's commands
PNR         = laypnr
PNR_THREADS = 8
PNR_RUN     = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit

# laypnr's own settings for a level's stages, which flow/common/setup.tcl
# sources (TOOL_HOOK_TCL)
TOOL_HOOK_dpd_ident = tools/hooks/noise_cures_off.tcl
