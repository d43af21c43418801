# ============================================================================
# flow.mk : place-and-route tool for the layout flow
# ============================================================================

# Layout scripts run in laypnr, which reads OpenROAD's commands
PNR         = laypnr
PNR_THREADS = 8
PNR_RUN     = $(PNR) -no_init -no_splash -threads $(PNR_THREADS) -exit
