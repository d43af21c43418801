#!/usr/bin/env bash
# ============================================================================
# ci.sh : integration checks run on every landing
# ============================================================================
set -u
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
log_dir=build/ci
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "---- $name"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "pass $name ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 30 "$log_dir/$name.log"
  fi
}

verdict_ok() {
  # signoff exits 0 on PARTIAL and OPEN; the last line must be one of them
  local log=$1
  tail -n 1 "$log" | grep -Eq "SIGNOFF (PARTIAL|OPEN|PASS)"
}

signoff_step() {
  local name=$1
  shift
  "$@" >"$log_dir/$name.out" 2>&1
  local code=$?
  cat "$log_dir/$name.out"
  [ $code -eq 0 ] && verdict_ok "$log_dir/$name.out"
}

# Model and own checks
step model_selftest python3 model/dpd_model.py --selftest
step cell_list_rejects_bad make cell-list-selftest
step vt_mix_rejects_bad make vt-mix-selftest
step clock_check_rejects_bad make clock-check-selftest
step drc_markers_rejects_bad make drc-markers-selftest
step drc_coverage_rejects_bad make drc-coverage-selftest
step handoff_rejects_bad make handoff-selftest
step handoff_sdc_rejects_bad make handoff-sdc-selftest

# Sign-off: lock, design and bench at both levels, mutants once benches pass
step signoff_lane_bench signoff_step signoff_lane_bench signoff run signoff/dpd_lane.toml --only lock,design,bench,mutants,coverage -j 8 --out build/ci/signoff_lane
step signoff_top_bench signoff_step signoff_top_bench signoff run signoff/dpd_ident.toml --only lock,design,bench,mutants,coverage -j 8 --out build/ci/signoff_top

# ECO1: the patched copy's lock, design and bench
step eco1_source make eco1-source
step eco1_cases_rejects_bad make eco1-cases-selftest
step signoff_eco1_bench signoff_step signoff_eco1_bench signoff run signoff/dpd_ident_eco1.toml --only lock,design,bench -j 8 --out build/ci/signoff_eco1

# ECO2: the patched copy's lock, design and bench, and the proof of the
# connection list's net functions on a small netlist
step eco2_source make eco2-source build/grade_140gbd/dpd_ident_eco2.json
step eco2_nets_rejects_bad make eco2-nets-selftest
step gds_layers_rejects_bad make gds-layers-selftest
step signoff_eco2_bench signoff_step signoff_eco2_bench signoff run signoff/dpd_ident_140gbd_eco2.toml --only lock,design,bench -j 8 --out build/ci/signoff_eco2

# Partition flow through global placement, with its own checks
step lane_synth make synth-dpd_lane
step lane_excluded_cells make excluded-dpd_lane
step lane_global_place make gpl-dpd_lane
step lane_floorplan_check make check-floorplan-dpd_lane
step lane_equivalence make equivalence-dpd_lane
step lane_vt_mix make vt-mix-dpd_lane
step lane_scan_shift make scan-shift-dpd_lane
step lane_scan_shift_rejects_broken make scan-shift-selftest-dpd_lane
step lane_reset_xcheck make xcheck-dpd_lane

# Top synthesis
step top_synth make synth-dpd_ident
step top_excluded_cells make excluded-dpd_ident
step top_vt_mix make vt-mix-dpd_ident
step top_reset_xcheck make xcheck-dpd_ident

# 140 GBd grade: lock and design at both levels, and the partition's flow
# through detailed placement with its spare cells and checks. The top's grade
# layout is left to make signoff, since it needs the routed partition.
step grade_source make grade-140gbd-source
step signoff_lane_140gbd_design signoff_step signoff_lane_140gbd_design signoff run signoff/dpd_lane_140gbd.toml --only lock,design -j 8 --out build/ci/signoff_lane_140gbd
step signoff_top_140gbd_design signoff_step signoff_top_140gbd_design signoff run signoff/dpd_ident_140gbd.toml --only lock,design -j 8 --out build/ci/signoff_top_140gbd
step lane_140gbd_synth make synth-dpd_lane_140gbd
step lane_140gbd_excluded_cells make excluded-dpd_lane_140gbd
step lane_140gbd_global_place make gpl-dpd_lane_140gbd
step lane_140gbd_detail_place make place-dpd_lane_140gbd
step lane_140gbd_floorplan_check make check-floorplan-dpd_lane_140gbd
step lane_140gbd_spare_check_rejects_bad make spare-check-selftest-dpd_lane_140gbd
step lane_140gbd_spare_report_rejects_bad make spare-report-selftest
step lane_140gbd_equivalence make equivalence-dpd_lane_140gbd
step abstracts_rejects_bad make compare-abstracts-selftest
step ir_split_rejects_bad make ir-split-selftest
step release_layouts_rejects_bad make release-layouts-selftest
step gap_list_rejects_bad make gap-list-selftest

# Early sign-off on both levels, and on the grade's partition
step signoff_lane_early signoff_step signoff_lane_early signoff run signoff/dpd_lane.toml --early build/dpd_lane/flow/2_1_gpl.def -j 8 --out build/ci/early_lane
step signoff_top_early signoff_step signoff_top_early signoff run signoff/dpd_ident.toml --early build/dpd_ident/synth/dpd_ident.v -j 8 --out build/ci/early_top
step signoff_lane_140gbd_early signoff_step signoff_lane_140gbd_early signoff run signoff/dpd_lane_140gbd.toml --early build/dpd_lane_140gbd/flow/2_1_gpl.def -j 8 --out build/ci/early_lane_140gbd

echo
if [ $failed -gt 0 ]; then
  echo "failed: ${failures[*]}"
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
