# ============================================================================
# sim.mk : simulator rules of the scan and reset checks
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------
BUILD       ?= build
SIM         ?= poppy
SIM_THREADS ?= 4
SIM_CELLS   := $(BUILD)/sim/asap7_cells.v
SIM_MACROS  := rtl/macros/fakeram_256x64.v rtl/macros/fakeregfile_32x46.v
SIM_ICG     := tb/models/ICGx1_ASAP7_75t_L.v

# RTL of a level (rtl_files of tools.mk) and the partitions placed in it
sim_rtl = $(or $(call rtl_files,$(1)),$(error no RTL list for $(1)))
sim_partitions_dpd_lane        :=
sim_partitions_dpd_ident       := dpd_lane
sim_partitions_dpd_ident_eco1  := dpd_lane
sim_partitions_dpd_lane_140gbd  :=
sim_partitions_dpd_ident_140gbd := dpd_lane_140gbd
sim_partitions_dpd_lane_140gbd_lp  :=
sim_partitions_dpd_ident_140gbd_lp := dpd_lane_140gbd_lp

# Newest netlist of the layout flow, so that a flow that is rerunning from an
# earlier stage is not judged on a later stage's stale file
flow_netlists    = $(wildcard $(addprefix $(BUILD)/$(1)/flow/,5_final.v 4_route.v 4_1_grt.v 3_cts.v 3_1_repair.v 2_place.v 2_1_gpl.v))
stitched_netlist = $(or $(NETLIST_$(1)),$(if $(call flow_netlists,$(1)),$(firstword $(shell ls -t $(call flow_netlists,$(1))))))

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------
$(SIM_CELLS): scripts/cell_models.py
	python3 scripts/cell_models.py --source $(PLATFORM_DIR)/verilog/stdcell --out $@

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------
# DIR/sim.f holds the whole command line. The run passes on exit 0 with a
# BENCH PASS line and no BENCH FAIL line.
define sim_run
	@rm -f $(1)/sim.passed
	@start=$$(date +%s); status=0; \
	$(SIM) sim -f $(1)/sim.f --threads $(SIM_THREADS) > $(1)/sim.log 2>&1 || status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	if [ $$status -eq 0 ] && grep -qx 'BENCH PASS' $(1)/sim.log && ! grep -q 'BENCH FAIL' $(1)/sim.log; then \
	  echo "$(1): passed in $$seconds s"; \
	else \
	  tail -n 20 $(1)/sim.log; \
	  echo "$(1): FAILED in $$seconds s (exit $$status), log in $(1)/sim.log"; \
	  exit 1; \
	fi
	@touch $(1)/sim.passed
endef

# A run that a check script set up; the script removes the stamp first
$(BUILD)/%/sim.passed: $(BUILD)/%/sim.f $(SIM_CELLS)
	$(call sim_run,$(@D))

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
scan_shift_inputs = --cells $(SIM_CELLS) $(addprefix --model ,$(SIM_MACROS)) \
  --chains $(BUILD)/$(1)/reports/scan_chains.txt \
  $(foreach part,$(sim_partitions_$(1)),--partition $(call level_design,$(part))=$(call stitched_netlist,$(part)),$(BUILD)/$(part)/reports/scan_chains.txt) \
  $(if $(sim_partitions_$(1)),--define SCAN_TOP)

define scan_shift_rules
.PHONY: sim-scan-shift-$(1) sim-scan-shift-selftest-$(1)
sim-scan-shift-$(1): $(SIM_CELLS)
	python3 scripts/scan_shift.py run --block $(call level_design,$(1)) --netlist "$$(call stitched_netlist,$(1))" \
	  $$(call scan_shift_inputs,$(1)) --out $(BUILD)/$(1)/scan_shift

# One scan input reconnected in a copy of the netlist must fail both the
# trace and the simulation
sim-scan-shift-selftest-$(1): $(SIM_CELLS)
	@rm -rf $(BUILD)/$(1)/scan_shift_broken
	python3 scripts/scan_shift.py break --block $(1) --netlist "$$(call stitched_netlist,$(1))" \
	  $$(call scan_shift_inputs,$(1)) --chain 0 --position 100 --out $(BUILD)/$(1)/scan_shift_broken/$(1).v
	! python3 scripts/scan_shift.py run --block $(1) --netlist $(BUILD)/$(1)/scan_shift_broken/$(1).v \
	  $$(call scan_shift_inputs,$(1)) --out $(BUILD)/$(1)/scan_shift_broken \
	  > $(BUILD)/$(1)/scan_shift_broken/check.log 2>&1
	grep -E '^ +0 .* flops in the netlist' $(BUILD)/$(1)/scan_shift_broken/check.log
	grep -E '^chain 0: .* [1-9][0-9]* wrong' $(BUILD)/$(1)/scan_shift_broken/sim.log
	grep -x 'BENCH FAIL' $(BUILD)/$(1)/scan_shift_broken/sim.log
	@echo "sim-scan-shift-selftest-$(1): the broken chain fails the trace and the simulation"
endef
$(foreach level,$(LEVELS),$(eval $(call scan_shift_rules,$(level))))

# ----------------------------------------------------------------------------
# Four-state reset
# ----------------------------------------------------------------------------
xcheck_bench_dpd_lane       := tb/xcheck/lane_xcheck_tb.sv
xcheck_bench_dpd_ident      := tb/xcheck/top_xcheck_tb.sv
xcheck_bench_dpd_ident_eco1  = $(CAPTURE_130_SRC)/tb/xcheck/top_xcheck_tb.sv
xcheck_top_dpd_lane         := lane_xcheck_tb
xcheck_top_dpd_ident        := top_xcheck_tb
xcheck_top_dpd_ident_eco1   := top_xcheck_tb

# The 140 GBd grade runs the benches of its RTL: the released partition's and
# the top's of the ECO1 copy
xcheck_bench_dpd_lane_140gbd  := $(xcheck_bench_dpd_lane)
xcheck_bench_dpd_ident_140gbd  = $(BUILD)/eco1/src/tb/xcheck/top_xcheck_tb.sv
xcheck_top_dpd_lane_140gbd    := lane_xcheck_tb
xcheck_top_dpd_ident_140gbd   := top_xcheck_tb

# Runs of a level: its RTL and a netlist. The 130 GBd top of release 1.6
# also runs its final netlist.
xcheck_runs_of              = $(or $(xcheck_runs_$(1)),rtl synth)
xcheck_runs_dpd_ident_eco1 := rtl synth final

# The 140 GBd levels also run their final netlists, which hold the spare cells
xcheck_runs_dpd_lane_140gbd  := rtl synth final
xcheck_runs_dpd_ident_140gbd := rtl synth final
xcheck_netlist_synth        = $(call level_synth,$(1))
xcheck_netlist_final        = $(BUILD)/$(1)/flow/5_final.v

# Low-power derivative: the benches of its own copy, with a monitor of the
# memory clock gates compiled as a second top. Results go to
# build/low_power/xcheck_LEVEL/, beside the copy.
xcheck_bench_dpd_lane_140gbd_lp   = $(LOW_POWER_SRC)/tb/xcheck/lane_xcheck_tb.sv
xcheck_bench_dpd_ident_140gbd_lp  = $(CAPTURE_LP_SRC)/tb/xcheck/top_xcheck_tb.sv
xcheck_top_dpd_lane_140gbd_lp    := lane_xcheck_tb
xcheck_top_dpd_ident_140gbd_lp   := top_xcheck_tb
xcheck_runs_dpd_lane_140gbd_lp   := rtl synth final
xcheck_runs_dpd_ident_140gbd_lp  := rtl synth final
xcheck_dir_dpd_lane_140gbd_lp     = $(LOW_POWER)/xcheck_dpd_lane_140gbd_lp
xcheck_dir_dpd_ident_140gbd_lp    = $(LOW_POWER)/xcheck_dpd_ident_140gbd_lp

MEMORY_GATE_MONITOR := low_power/memory_gate_xcheck.sv
memory_gates_dpd_lane_140gbd_lp  := 5
memory_gates_dpd_ident_140gbd_lp := 24
memory_gate_monitor = --top memory_gate_xcheck +define+BENCH_MODULE=$(xcheck_top_$(1)) \
  +define+MEMORY_GATES=$(memory_gates_$(1)) $(MEMORY_GATE_MONITOR)
xcheck_monitor_dpd_lane_140gbd_lp  = $(call memory_gate_monitor,dpd_lane_140gbd_lp)
xcheck_monitor_dpd_ident_140gbd_lp = $(call memory_gate_monitor,dpd_ident_140gbd_lp)

xcheck_dir = $(or $(xcheck_dir_$(1)),$(BUILD)/$(1)/xcheck)

# Partitions of a netlist run: their synthesized netlist, else their RTL
xcheck_partition = $(or $(wildcard $(call level_synth,$(1))),$(call sim_rtl,$(1)))

# Argument file: DIR, top module, files
define xcheck_args
	@mkdir -p $(1)
	@printf '%s\n' "// Generated by tools/sim.mk" "--top $(2)" "--timescale 1ns/1ps" -nospecify \
	  $(3) > $(1)/sim.f
endef

# The design description is a prerequisite, since the patched copy's is built
sim-xcheck-%-rtl: $$(call design_json,$$*) $$(filter %.sv,$$(xcheck_monitor_$$*))
	$(call xcheck_args,$(call xcheck_dir,$*)/rtl,$(xcheck_top_$*),$(call sim_rtl,$*) $(SIM_ICG) $(SIM_MACROS) \
	  $(xcheck_bench_$*) $(xcheck_monitor_$*))
	$(call sim_run,$(call xcheck_dir,$*)/rtl)

# Netlist run: run name, as in xcheck_netlist_RUN
define xcheck_netlist_rule
sim-xcheck-%-$(1): $$(SIM_CELLS) $$$$(call design_json,$$$$*) $$$$(filter %.sv,$$$$(xcheck_monitor_$$$$*))
	@test -f $$(call xcheck_netlist_$(1),$$*) || { echo "$$@: no $$(call xcheck_netlist_$(1),$$*)"; exit 1; }
	@if [ -n "$$$$(find $$(call sim_rtl,$$*) -newer $$(call xcheck_netlist_$(1),$$*))" ]; then \
	  echo "$$@: note: $$(call xcheck_netlist_$(1),$$*) is older than its RTL"; fi
	$$(call xcheck_args,$$(call xcheck_dir,$$*)/$(1),$$(xcheck_top_$$*),$$(SIM_CELLS) $$(SIM_MACROS) \
	  $$(foreach part,$$(sim_partitions_$$*),$$(call xcheck_partition,$$(part))) $$(call xcheck_netlist_$(1),$$*) \
	  $$(xcheck_bench_$$*) $$(xcheck_monitor_$$*))
	$$(call sim_run,$$(call xcheck_dir,$$*)/$(1))
endef
$(foreach run,synth final,$(eval $(call xcheck_netlist_rule,$(run))))

define xcheck_level
.PHONY: sim-xcheck-$(1)
sim-xcheck-$(1): $(addprefix sim-xcheck-$(1)-,$(call xcheck_runs_of,$(1)))
endef
$(foreach level,$(LEVELS),$(eval $(call xcheck_level,$(level))))

# ----------------------------------------------------------------------------
# Memory clock gate monitor on an unknown enable
# ----------------------------------------------------------------------------
# The RTL and synthesized runs of a low-power level again, with one gate's
# enable forced to X from the tenth edge after reset. Both must fail on it.
unknown_gate_dpd_lane_140gbd_lp  := u_tap_mem1.u_write_gate
unknown_gate_dpd_ident_140gbd_lp := u_lpb_mem2.u_gate

sim-xcheck-gate-selftest-%: $(SIM_CELLS) $$(call design_json,$$*) $(MEMORY_GATE_MONITOR)
	@test -n "$(unknown_gate_$*)" || { echo "$@: $* has no memory clock gate monitor"; exit 1; }
	@test -f $(call xcheck_netlist_synth,$*) || { echo "$@: no $(call xcheck_netlist_synth,$*)"; exit 1; }
	rm -rf $(call xcheck_dir,$*)_unknown_enable
	$(call xcheck_args,$(call xcheck_dir,$*)_unknown_enable/rtl,$(xcheck_top_$*),$(call sim_rtl,$*) $(SIM_ICG) \
	  $(SIM_MACROS) $(xcheck_bench_$*) $(xcheck_monitor_$*) +unknown_gate_enable=$(unknown_gate_$*))
	$(call xcheck_args,$(call xcheck_dir,$*)_unknown_enable/synth,$(xcheck_top_$*),$(SIM_CELLS) $(SIM_MACROS) \
	  $(foreach part,$(sim_partitions_$*),$(call xcheck_partition,$(part))) $(call xcheck_netlist_synth,$*) \
	  $(xcheck_bench_$*) $(xcheck_monitor_$*) +unknown_gate_enable=$(unknown_gate_$*))
	@for run in rtl synth; do \
	  log=$(call xcheck_dir,$*)_unknown_enable/$$run/sim.log; \
	  if $(MAKE) --no-print-directory -s $(call xcheck_dir,$*)_unknown_enable/$$run/sim.passed > /dev/null 2>&1; then \
	    result=passed; else result=failed; fi; \
	  echo "$@: $$run run with $(unknown_gate_$*) unknown $$result"; \
	  grep -E 'enable is|memory clock gates:' $$log | head -n 3 || true; \
	  if [ $$result = passed ] || ! grep -q 'enable is x' $$log; then exit 1; fi; \
	done
	@echo "$@: the monitor fails on the unknown enable in both runs"

# ----------------------------------------------------------------------------
# Memory access traces
# ----------------------------------------------------------------------------
# A bench folder holds bench.txt (the bench's top module), files.txt (design
# and bench files) and runs.txt (one plusargs entry a line). Run N writes
# run_N/sim.log, run_N/trace.gz and run_N/access.status (exit status, seconds,
# plusargs). The verdicts are left to the comparison, so that a failing run
# does not stop the others. Each run takes one thread, so make -j4 keeps four
# cores busy.
MEMORY_ACCESS_TRACE := low_power/memory_access_trace.sv
TRACE_THREADS       ?= 1

$(BUILD)/%/access.f: $(BUILD)/%/bench.txt $(BUILD)/%/files.txt $(MEMORY_ACCESS_TRACE)
	@printf '%s\n' "// Generated by tools/sim.mk" "--top $$(cat $(@D)/bench.txt)" "--top memory_access_trace" \
	  "+define+BENCH_MODULE=$$(cat $(@D)/bench.txt)" "--timescale 1ns/1ps" $(SIM_MACROS) > $@
	@cat $(@D)/files.txt >> $@
	@echo $(MEMORY_ACCESS_TRACE) >> $@

$(BUILD)/%/access.status: $(BUILD)/$$(dir $$*)access.f $(BUILD)/$$(dir $$*)runs.txt
	@mkdir -p $(@D)
	@rm -f $(@D)/trace $(@D)/trace.gz
	@folder=$(dir $(@D)); args=$$(sed -n "$(patsubst run_%,%,$(notdir $*))p" $${folder}runs.txt); \
	start=$$(date +%s); status=0; \
	$(SIM) sim -f $${folder}access.f --threads $(TRACE_THREADS) --build-threads $(TRACE_THREADS) \
	  $$args +memory_trace=$(@D)/trace > $(@D)/sim.log 2>&1 || status=$$?; \
	if [ -f $(@D)/trace ]; then gzip -1 $(@D)/trace; fi; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$status $$seconds $$args" > $@; \
	echo "$(@D): $$(grep -E '^BENCH (PASS|FAIL)' $(@D)/sim.log | tail -n 1) in $$seconds s"

# ----------------------------------------------------------------------------
# Top bench runs
# ----------------------------------------------------------------------------
# BENCH_DIR/files.txt lists the design and bench files, BENCH_DIR/runs.txt
# one plusargs entry a line. Each entry runs with BENCH_ARGS added and writes
# run_N.log and run_N.status (exit status, seconds, plusargs). A failing run
# does not stop the others, so the caller reads every verdict from the logs.
BENCH_TOP       ?= dpd_ident_tb
BENCH_TIMESCALE ?= 1ns/1ps

.PHONY: sim-bench-runs
sim-bench-runs:
	@test -s $(BENCH_DIR)/files.txt && test -s $(BENCH_DIR)/runs.txt
	@printf '%s\n' "// Generated by tools/sim.mk" "--top $(BENCH_TOP)" "--timescale $(BENCH_TIMESCALE)" \
	  $(SIM_MACROS) > $(BENCH_DIR)/sim.f
	@cat $(BENCH_DIR)/files.txt >> $(BENCH_DIR)/sim.f
	@run=0; while read -r args; do \
	  run=$$((run + 1)); start=$$(date +%s); status=0; \
	  $(SIM) sim -f $(BENCH_DIR)/sim.f --threads $(SIM_THREADS) $$args $(BENCH_ARGS) \
	    > $(BENCH_DIR)/run_$$run.log 2>&1 || status=$$?; \
	  echo "$$status $$(( $$(date +%s) - start )) $$args" > $(BENCH_DIR)/run_$$run.status; \
	  echo "$(BENCH_DIR) run $$run ($$args): $$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/run_$$run.log | tail -n 1)"; \
	done < $(BENCH_DIR)/runs.txt

# ----------------------------------------------------------------------------
# Four-state reset on a broken copy
# ----------------------------------------------------------------------------
# The patch of tests/cases/xcheck is applied to a copy of the level's RTL,
# which is also synthesized. Every run named in xcheck_fails_LEVEL must fail.
# The RTL run of the partition's patch passes, because an unknown clock gate
# still gives its registers an edge in RTL, so only the netlist is held to it.
xcheck_patch_dpd_lane  := tests/cases/xcheck/lane_gate_without_reset.patch
xcheck_patch_dpd_ident := tests/cases/xcheck/top_irq_status_without_reset.patch
xcheck_fails_dpd_lane  := synth
xcheck_fails_dpd_ident := rtl synth

sim-xcheck-selftest-%: $(SIM_CELLS) $(DONT_USE_LIST)
	rm -rf $(BUILD)/$*/xcheck_broken
	mkdir -p $(BUILD)/$*/xcheck_broken/src
	cp --parents $(call sim_rtl,$*) $(BUILD)/$*/xcheck_broken/src
	patch -s -d $(BUILD)/$*/xcheck_broken/src -p1 < $(xcheck_patch_$*)
	$(GATESYN) tools/synth.tcl -top $* -out $(BUILD)/$*/xcheck_broken/netlist \
	  -reports $(BUILD)/$*/xcheck_broken/reports -sdc constraints/$*/flow.sdc -dont_use $(DONT_USE_LIST) \
	  -flavours "$(SYNTH_FLAVOURS)" -effort $(SYNTH_EFFORT) -threads $(THREADS) -budget $(EQCHECK_BUDGET) \
	  $(addprefix -blackbox ,$(blackboxes_$*)) -- $(addprefix $(BUILD)/$*/xcheck_broken/src/,$(call sim_rtl,$*)) \
	  > $(BUILD)/$*/xcheck_broken/synth.log 2>&1 || { tail -n 20 $(BUILD)/$*/xcheck_broken/synth.log; exit 1; }
	$(call xcheck_args,$(BUILD)/$*/xcheck_broken/rtl,$(xcheck_top_$*),$(addprefix $(BUILD)/$*/xcheck_broken/src/,$(call sim_rtl,$*)) \
	  $(SIM_ICG) $(SIM_MACROS) $(xcheck_bench_$*))
	$(call xcheck_args,$(BUILD)/$*/xcheck_broken/synth,$(xcheck_top_$*),$(SIM_CELLS) $(SIM_MACROS) \
	  $(foreach part,$(sim_partitions_$*),$(call xcheck_partition,$(part))) $(BUILD)/$*/xcheck_broken/netlist/$*.v \
	  $(xcheck_bench_$*))
	@for run in rtl synth; do \
	  if $(MAKE) --no-print-directory -s $(BUILD)/$*/xcheck_broken/$$run/sim.passed > /dev/null 2>&1; then \
	    result=passed; else result=failed; fi; \
	  echo "$@: $$run run of the broken copy $$result"; \
	  grep -E 'after reset|: read|unknown control' $(BUILD)/$*/xcheck_broken/$$run/sim.log | head -n 3 || true; \
	  if [ $$result = passed ] && echo " $(xcheck_fails_$*) " | grep -q " $$run "; then exit 1; fi; \
	done
	@echo "$@: the broken copy fails as expected ($(xcheck_fails_$*))"
