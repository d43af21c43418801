# Bluebill-DPD

Bluebill-DPD is the transmit predistortion identifier of one optical carrier
of a 1.6T coherent DSP. It captures a 2,048-sample window of loopback and
reference samples for the four output lanes (XI, XQ, YI, YQ) and trains the
512 taps of a widely-linear 4x4 real butterfly FIR by normalized LMS with
indirect learning, then exports the taps, rounded to 16 bits, to the
transmit predistorter. It is hardened on ASAP7 at 1.0156 GHz as four
identical `dpd_lane` partitions under the `dpd_ident` top.

![Routed dpd_ident of run c1 (commit 8943034): west strip with the four loopback memories, the four dpd_lane partitions in the east column; drawn by make readme-picture](doc/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes are
[doc/integration.rst](doc/integration.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.1 is the current release. It is release 1.0 with one functional
ECO on the top (ECO1): a STOP now cancels an armed capture whose loopback
snapshot has not started, so a loopback that never delivers can no longer
hold the block in PHASE 1, and STOP_PENDING clears at every return to
PHASE 0 (interface specification, section 4.1). The released RTL, flow and
constraints are unchanged. The change is the patches of `eco/eco1/`, which
`make eco1-source` applies to a copy, and the stage
`flow/dpd_ident/eco1.tcl`, which patches release 1.0's routed top: 66 cells
added, 9 removed, 124 nets routed again, with the four partitions of
release 1.0 reused unchanged (`runs/eco1-layout.rst`, specification section
13.2). Its sign-off configuration is `signoff/dpd_ident_eco1.toml`.

All three levels are signed off. One `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of commit 851d84c (run c2 of 2026-12-23,
`runs/release-1.1.rst`) rebuilt `dpd_lane`, `dpd_ident` and the top after
ECO1 from the RTL to GDS, gave SIGNOFF PASS at `dpd_lane`, `dpd_ident` and
`dpd_ident_eco1`, and passed every check of the project's own at each
level: scan shift through all 20 chains, four-state reset, flat timing at
SS and FF in both modes, the Vt mix and the cell list on every handed-off
netlist, the floorplan check and the clock tree check. `signoff run
--release` passed on `dpd_ident_eco1`, and `make handoff` collected both
releases. Release 1.1 is commit 851d84c, the commit that run c2 signed
off. Releases are named by their commit, because a tag does not travel with
the branch.

After release 1.1, the ECO1 bench reads the test cases of its patched copy
(`eco/eco1/tb_cases.patch`, checked by `make eco1-cases-selftest`), and the
ECO stage makes, clocks and stitches a register that a patch adds, which
`make eco-stitch-test` runs on a test patch with a new register on each
clock (`runs/eco-new-registers.rst`). Neither changes a design file. Run c4,
the same whole `make signoff` from a clean checkout of commit 403e3eb, gave
SIGNOFF PASS at all three levels and every own check, with the figures and
the final DEF and GDS of run c2 (`runs/release-1.1.rst`); `signoff run
--release` and `make handoff` were not run again there.

Release 1.0 is commit a5896ec, signed off by run c1 of commit 8943034
(`runs/closure-signoff.rst`), and `make` still rebuilds its databases
exactly. The figures below come from run c1 for release 1.0 and from run c2
for the top after ECO1 unless the row says otherwise, and are recorded in
`runs/signoff.csv`. Memory views are typical-only, so power, IR and memory
timing are estimates.

Open points and known weaknesses:

- The top's DRC checks 103 of its 512 windows. Draws with `--seed 1`, `2`
  and `3` find 42, 420 and 364 markers of rule M4.W.3, every one over the
  `u_ref_mem` of a partition (`runs/drc-draws.rst`): the kit has no layout
  for the 256x64 memory, and the sign-off command fills a black box with its
  LEF pins only at the level it checks, so inside a partition the grid's via
  pads over that memory's bars stand alone. A check of every window would
  find 6,160. The same draws on the top after ECO1 find the same markers
  at the same places. Drawing its LEF pins
  in the GDS exposes the LEF's own 24 nm gaps between bars and pins
  (M4.S.2). The partition's own run, which fills that memory and passes,
  stands in for its interior (`runs/closure-drc.rst`). The register files'
  pins are drawn in the GDS, which cleared the 216 markers of the earlier
  top runs.
- The 256x64 memories are empty cells in the GDS of both levels, because
  the kit has no layout for them; the integrator merges the memory's own
  GDS over its LEF outline (integration notes, section 9.2).
- The partition's control mutants are caught at exactly the bar (14 of
  20) in the default draw. A draw with `--seed 1` at both levels gave two
  survivors that a port can show, and both are now caught; no test written
  from the specification can catch the others (specification, section 12.5,
  `runs/mutants-seed1.rst`).
- The top's timing ECO found nothing to repair in ECO1 and in the ECO
  stage's new-register test, so on the top its repair branch has not run;
  its procedures are those that repaired hold in the partition's release 1.0
  ECO. The ECO stage stops on a register that the patch removes or that
  sits on a clock net with no released register (`runs/eco-new-registers.rst`).
- The planned 112,000 placed cells were an estimate from 24,000 cells per
  partition; the design places 73,074 (specification, section 10.2).

The RTL is frozen at commit ca79bf0. The die is 158.76 um by 317.52 um
(50,409.5 um2), within the outline goal of the limits.

## Targets and results

The targets are the requirements'; each result names the check that
measured it, in run c1 (commit 8943034) unless stated. The top after ECO1
(release 1.1, run c2 of commit 851d84c) gives the `dpd_ident` figures in
every row but three: 26,579 routed cells of its own logic, coverage of
99.3% lines and 98.3% branches, and 16 of 20 control mutants caught. Its
own goals are in the last row.

| Target | Required | dpd_lane | dpd_ident | Measured by |
|--------|----------|----------|-----------|-------------|
| Core clock at SS, 5% OCV, 30 ps | 984.6 ps | +37.9 ps setup | +19.4 ps setup | signoff slack |
| Hold at SS and FF, 10 ps | >= 0 | +15.9 ps (FF) | +18.1 ps (FF) | signoff slack |
| Register clock | 1969.2 ps, synchronous | - | met | signoff slack |
| Scan shift | 10 ns | +5.76 ns setup | +0.74 ns setup | signoff slack, mode shift |
| Flat timing across the hierarchy | >= 0 | - | +19.4 ps setup (SS), +15.7 ps hold (FF) | `make flat-timing` on the sign-off parasitics |
| Port budgets | 390 ps, 1,080 ps, partition 600/650 ps | met | met | signoff sdc, clocks |
| SLVT share | <= 28% | 4.93% worst (placed), 0.84% routed | 4.17% worst (placed), 3.32% routed | `scripts/vt_mix.py` on every handed-off netlist |
| Excluded cells | 0 | 0 in 4 netlists | 0 in 4 netlists | `scripts/cell_list.py report` |
| Outline | 2:1, long edge west | 69.12 x 69.12 um | 158.76 x 317.52 um | signoff placement, goals |
| Partition utilization | 53% | 53% at floorplan, 54.9% placed | - | `scripts/check_floorplan.py` |
| Channels | <= 12 um | - | 11.90 um | `scripts/check_floorplan.py` |
| Routing layers | M6 / M7, M8-M9 power | M2-M6 | M2-M7, M8-M9 power | signoff routing |
| Static IR | 0.5% + 2.5% <= 3% | 0.27% | 2.15% (2.42% with the partition) | signoff ir |
| DRC, LVS | clean | clean | clean (sampled windows, see above) | signoff drc, lvs |
| Throughput | <= 44 cycles per update | - | 44 | top bench, `FIGURE cycles_per_update` |
| Cells placed / routed (estimate) | about 24,000 / 16,000; 112,000 in all | 10,546 / 11,638 | 22,422 / 26,522 own; 73,074 routed in all | flow summaries |
| Coverage | 90% lines, branches | 100% / 98.8% | 99.2% / 98.0% | signoff coverage |
| Mutants | 85% all, 70% control | 30 of 30, 14 of 20 | 26 of 30, 15 of 20 | signoff mutants |
| Power at TT, workload | - | 31.6 mW | 167.6 mW | signoff power |
| ECO1 size: cells added / removed, nets routed again | <= 101 / 47 / 310 (specification, 13.2) | - | 66 / 9 / 124 (release 1.1, run c2) | signoff frozen, goals |

The planned cell counts were estimates. The partition's size is set by the
four taps it updates each cycle and by its tap state, which lies in the two
32x46 memories, so it places about 11,600 cells; the specification gives
the derivation (section 10.2). No function was added or removed to reach
any figure. Run records are in `runs/`, with the run table in
`runs/runs.rst`.

## Building and testing

The test command, which CI runs on every landing, is

    bash .ci/run

It installs what is missing and runs `make ci`: the model's self-test, the
self-tests of the cell-list, Vt-mix, clock-tree, DRC-marker, hand-off and
hand-off SDC scripts, the sign-off command's `lock`, `design`, `bench`,
`mutants` and `coverage` checks at both levels, `lock`, `design` and `bench`
on the patched copy of ECO1 and the self-test of its bench's case folder,
the ECO stage's new-register test, synthesis of both levels, the partition's flow through
global placement with its floorplan and scan check, equivalence of that
netlist with the RTL, the scan shift and four-state reset simulations, and
the early sign-off of both levels. It ends with a line `N passed, N failed`
(28 steps, 14 minutes on commit 403e3eb beside a sign-off run).

Other targets:

| Target | Result |
|--------|--------|
| `make layout-dpd_lane`, `make layout-dpd_ident` | each level of release 1.0 to GDS through the timing ECO stage, with its views, in `build/BLOCK/` |
| `make eco1-source`, `make layout-dpd_ident_eco1` | the patched source copy of ECO1, and the top after ECO1 from release 1.0's routed top, in `build/dpd_ident_eco1/` |
| `make eco1-bench-record` | the ECO1 bench on the released and the patched RTL (`runs/eco1-bench.rst`) |
| `make eco-stitch-test` | the ECO stage on a test patch that adds a register on each clock, in `build/eco_stitch_test`, with scan shift and equivalence of its final netlist (`runs/eco-new-registers.rst`) |
| `make eco1-cases-selftest` | the ECO1 bench with the copy's test cases, a changed case and an empty case folder; the last two must fail |
| `make eco1-picture` | the pictures of the top after ECO1 in `runs/`, with the added cells highlighted |
| `make drc-draw-N` | the top's DRC on draw N of its windows, each marker placed on the layout; `DRC_CONFIG=signoff/dpd_ident_eco1.toml` for the top after ECO1 |
| `make signoff` | both levels and the top after ECO1 rebuilt, the sign-off command at each level, and the project's own checks; `SIGNOFF_ARGS=--record` records the figures |
| `make signoff-excerpts` | the run-record excerpts of the last `make signoff` in `runs/excerpts/` |
| `make flat-timing`, `make flat-timing-dpd_ident_eco1` | flat timing of the top, or of the top after ECO1, with the four routed partitions, SS and FF, both modes |
| `make clock-check`, `make clock-check-dpd_ident_eco1` | clock tree spread and insertion of each top and the partition against the specification, section 10.4 |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlists, SPEF, self-contained SDCs and the cell-list report of each level of releases 1.0 and 1.1 in `build/handoff/release-R/BLOCK/` |

`build/` is a link to a folder outside the checkout (for example
`ln -s /var/cache/bluebill/build build`); nothing in it is committed.

## Tools

The project needs these installed tools: the sign-off command `signoff`
(its verdict `SIGNOFF PASS` is the only sign-off), OpenROAD, Yosys with
read_slang, KLayout, Verilator and Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The team's own synthesis,
place-and-route, simulation and equivalence tools, with their versions and
the steps each one runs, are described in [tools/README.rst](tools/README.rst).

## Repository

| Folder | Content |
|--------|---------|
| `rtl/` | SystemVerilog RTL: `common/` (package, memory, clock-gate and reset wrappers), `lane/`, `top/`, `macros/` (simulation models of the memories) |
| `tb/` | benches of both levels, scan shift and four-state reset benches |
| `model/` | bit-exact Python model, vector generator and closed-loop study |
| `tests/cases/` | generated vectors and the inputs of the project's own checks |
| `constraints/` | SDC per level and mode |
| `flow/` | layout flow, one folder per level |
| `scripts/` | cell list, floorplan, Vt-mix, clock-tree, scan and flat-timing checks, hand-off and run-record excerpts |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table, run records and sign-off excerpts |
| `doc/` | specification, interface, integration notes and design review |
| `eco/` | patches of each functional ECO (`eco1/`), applied to a copy, and the ECO stage's test patch (`tests/`) |
| `mk/` | make rules of the ECO, sign-off steps and hand-off |
