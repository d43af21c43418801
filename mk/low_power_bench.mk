# ============================================================================
# low_power_bench.mk : memory accesses of release 1.4 and release 1.5
# ============================================================================

# ----------------------------------------------------------------------------
# Bench folders
# ----------------------------------------------------------------------------
# Every run of the lane bench and of the top bench (with the ECO1 and ECO2
# patches and cases) on both copies: release 1.4 from its own descriptions,
# the derivative from the low-power copy's. Each bench folder lists its files
# and runs, and the simulator rules write one trace a run.
ACCESS             := $(LOW_POWER)/access
ACCESS_RELEASE     := $(ACCESS)/release_1.4
ACCESS_DERIVATIVE  := $(ACCESS)/derivative
ACCESS_DESIGNS     := $(design_json_dpd_lane_140gbd) $(design_json_dpd_ident_140gbd_eco2) \
                      $(design_json_dpd_lane_140gbd_lp) $(design_json_dpd_ident_140gbd_lp)

.PHONY: low-power-access-inputs
low-power-access-inputs: $(ACCESS_DESIGNS) scripts/memory_accesses.py
	rm -rf $(ACCESS_RELEASE) $(ACCESS_DERIVATIVE)
	python3 scripts/memory_accesses.py inputs --design $(design_json_dpd_lane_140gbd) --out $(ACCESS_RELEASE)/lane
	python3 scripts/memory_accesses.py inputs --design $(design_json_dpd_ident_140gbd_eco2) --out $(ACCESS_RELEASE)/top
	python3 scripts/memory_accesses.py inputs --design $(design_json_dpd_lane_140gbd_lp) --out $(ACCESS_DERIVATIVE)/lane
	python3 scripts/memory_accesses.py inputs --design $(design_json_dpd_ident_140gbd_lp) --out $(ACCESS_DERIVATIVE)/top

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# The run targets are read from the folders' run lists, so they are known
# only to a make that starts after low-power-access-inputs.
access_run_count = $(shell grep -c . $(1))
access_runs      = $(foreach list,$(wildcard $(ACCESS)/*/*/runs.txt), \
                     $(foreach run,$(shell seq $(call access_run_count,$(list))),$(dir $(list))run_$(run)/access.status))

.PHONY: low-power-access-runs
low-power-access-runs: $(access_runs)

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
# Each run takes one thread, so the runs go four at a time
ACCESS_JOBS ?= 4

.PHONY: low-power-access
low-power-access: low-power-access-inputs
	$(MAKE) --no-print-directory -j $(ACCESS_JOBS) low-power-access-runs
	python3 scripts/memory_accesses.py compare --summary $(ACCESS)/summary.txt $(ACCESS_RELEASE) $(ACCESS_DERIVATIVE)

# The committed case: one lane run, cut short, on both copies and on a copy
# of the derivative's trace without one write. The first must pass and the
# second must fail on that write.
ACCESS_CASE     := tests/cases/memory_accesses
ACCESS_SELFTEST := $(BUILD)/selftest/memory_accesses

.PHONY: low-power-access-selftest
low-power-access-selftest: scripts/memory_accesses.py
	rm -rf $(ACCESS_SELFTEST)
	python3 scripts/memory_accesses.py compare --summary $(ACCESS_SELFTEST)/equal.txt \
	  $(ACCESS_CASE)/release_1.4 $(ACCESS_CASE)/derivative
	! python3 scripts/memory_accesses.py compare --summary $(ACCESS_SELFTEST)/missing_write.txt \
	  $(ACCESS_CASE)/release_1.4 $(ACCESS_CASE)/missing_write
	grep -q 'differs at record' $(ACCESS_SELFTEST)/missing_write.txt
	@echo "$@: the trace without one write fails the comparison"
