# Bluebill-DPD

Bluebill-DPD is the transmit predistortion identifier of one optical carrier
of a 1.6T coherent DSP. It captures a 2,048-sample window of loopback and
reference samples for the four output lanes (XI, XQ, YI, YQ) and trains the
512 taps of a widely-linear 4x4 real butterfly FIR by normalized LMS with
indirect learning, then exports the taps, rounded to 16 bits, to the
transmit predistorter. It is hardened on ASAP7 at 1.0156 GHz as four
identical `dpd_lane` partitions under the `dpd_ident` top, and again at
1.09375 GHz for a 140 GBd carrier (release 1.2) on the same outlines, since
release 1.3 with spare cells in its base layers for metal-only changes. The
140 GBd top of release 1.3 is drawn in `runs/grade-140gbd-layout.png`
(`make grade-140gbd-picture`), and the spare
groups of release 1.3's top and partition, highlighted, in
`runs/spares-140gbd-top.png` and `runs/spares-140gbd-lane.png` (drawn by
`make spare-pictures` from the layouts of run v1, which run c9 rebuilt
byte for byte).

![Routed dpd_ident of run c1 (commit 8943034): west strip with the four loopback memories, the four dpd_lane partitions in the east column; drawn by make readme-picture](doc/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), the integration notes are
[doc/integration.rst](doc/integration.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## Status

Release 1.3 is the current release, commit 567b210, signed off by run c9
(`runs/release-1.3.rst`). It is release 1.2 with groups of spare cells in
the base layers of `dpd_lane_140gbd` and `dpd_ident_140gbd`, so that a later
change of function or timing can be made on metal and via layers alone
(specification, section 15). A group is 16 LVT cells in one row (inverters,
a buffer, NAND, NOR, AND, OR, XOR, AO22 and OA22 gates, two scan flops and
their tie cells). The flow places the groups on a grid of at most 20 um
pitch after the floorplan (`flow/common/spares.tcl`): 12 in each partition
and 72 in the top's strip, 120 groups and 1,920 cells on the die. Their
inputs are tied, their outputs unloaded, and the spare flops sit on the
ungated clock and in scan chains of their own clock. Nothing changes at the
boundary, and both abstracts still equal release 1.1's. The RTL, benches,
limits, level names, outlines, pins, layers and macro and partition places
are release 1.2's. The runs that decided the spares, with release 1.2's
figures before and each loss explained, are in `runs/spares-140gbd.rst`.

Release 1.2 is commit 21803f0, superseded by release 1.3 at the same grade.
It stays buildable: with the spares off, both grade levels rebuild in build
folders of their own (`build/dpd_lane_140gbd_release_1.2`,
`build/dpd_ident_140gbd_release_1.2`) to the final DEF and GDS of runs c7
and c8 by checksum (`runs/release-layouts.sha256`, checked by `make
signoff`). It is not signed off again at the head, and its hand-off stays at
its commit. Release 1.2 is the 140 GBd speed grade of release
1.1's function, at a `clk` period of 914.2 ps (1.09375 GHz) with `axi_clk`
at 1828.4 ps, as levels `dpd_lane_140gbd` and `dpd_ident_140gbd`. It is a
drop-in for release 1.1: the same RTL (the partition's released RTL, the
top's ECO1 copy), ports, pins, outlines, layers, bump model and partition
places, built afresh from synthesis to GDS. The constraints take the grade
from `constraints/grades.tcl` (`GRADE=140gbd`), and the blocks' configs
hold the grade's settings, so the released grade reads the same numbers as
before. The grade met its period by its own synthesis and repair at 914.2
ps; the clock tree needed a trim of the partitions' clock pins, and the top's
repair a buffer at one port (`runs/grade-140gbd.rst`). The gap list of
release 1.1 at the new period (run g0, `runs/gap-list-140gbd.rst`) is
kept as the record of what the grade had to close. The grade is specified
in section 14 of the specification.

All five levels are signed off. One `make signoff SIGNOFF_ARGS=--record`
from a clean checkout of commit 567b210 (run c9 of 2026-12-24,
`runs/release-1.3.rst`) rebuilt `dpd_lane`, `dpd_ident`, `dpd_ident_eco1`,
`dpd_lane_140gbd` and `dpd_ident_140gbd` to GDS, and release 1.2's two
levels without spares, gave SIGNOFF PASS at each of the five levels, and
passed every check of the project's own at each level, 52 steps in all.
Releases 1.0, 1.1 and 1.2 rebuilt to the final DEF and GDS of their
sign-off (`runs/release-layouts.sha256`, `make release-layouts-check`).
`signoff run --release` passed on both 140 GBd levels, and `make handoff`
collected releases 1.0, 1.1 and 1.3 in `build/handoff/`. The sign-off
configurations needed no entry for the spare cells: structure, equivalence
and the RTL check pass with them, since nothing observes them in
functional mode. Releases are named by their commit, because a tag does not
travel with the branch. Release 1.2's sign-off is run c7 of commit
21803f0, confirmed by run c8 (`runs/release-1.2.rst`).

Release 1.1 is commit 851d84c, signed off by run c2 (`runs/release-1.1.rst`).
It is release 1.0 with one functional ECO on the top (ECO1): a STOP cancels
an armed capture whose loopback snapshot has not started, and STOP_PENDING
clears at every return to PHASE 0 (interface specification, section 4.1).
The change is the patches of `eco/eco1/`, which `make eco1-source` applies
to a copy, and the stage `flow/dpd_ident/eco1.tcl` on release 1.0's routed
top, with its own sign-off configuration `signoff/dpd_ident_eco1.toml`.
Release 1.0 is commit a5896ec, signed off by run c1 of commit 8943034
(`runs/closure-signoff.rst`).

The figures below come from runs c1 and c2 for releases 1.0 and 1.1 and
from run c9 for release 1.3, as the table says, and are recorded in
`runs/signoff.csv`; runs c7 and c9 gave the released levels the same
figures. Memory views are typical-only, so power, IR
and memory timing are estimates.

Open points and known weaknesses:

- Release 1.3 holds release 1.2's figures except these, each explained in
  `runs/spares-140gbd.rst`: the top's setup at SS (+40.9 ps against +43.3
  ps), its hold at FF (+13.2 ps against +18.1 ps, an AXI4-Lite write-data
  input), flat hold at FF (+9.8 ps against +15.7 ps), the worst `axi_clk`
  capture (+297.7 ps against +329.4 ps) and the partition's routed SLVT
  share (4.22% against 1.77%). Every target is met.
- The spare reach figure of 25 um was set after the first top layout with
  spares, which placed a repair inverter 21.8 um from the nearest group, in
  a channel between partitions where the grid has no sites. A gate deeper
  in a channel would be held only by the measurement. The grid is uniform,
  not denser at the register port and the stream logic, and one group (two
  flops) serves `axi_clk`, by the register count.
- The spare flops of a clock fall into one chain of that clock (chain 3 of
  the partition, chains 1 and 3 at the top), because the stitcher keeps the
  flops of one clock gate together. The top's chains 0 and 2 gained an odd
  number of flops, so their shift-out data is inverted against release 1.2
  (integration notes, section 14.2).
- The spare check holds each spare to the record of its insertion (master,
  place, orientation, fixed status), since the dont_touch mark is not
  written to the DEF. No metal-only change has used a spare yet, so the
  base-layer rule of specification section 15.5 has no sign-off run.
- The top's DRC checks 103 of its 512 windows. Draws with `--seed 1`, `2`
  and `3` on release 1.0 and 1.1 find 42, 420 and 364 markers of rule
  M4.W.3, every one over the `u_ref_mem` of a partition (`runs/drc-draws.rst`):
  the kit has no layout for the 256x64 memory, and the sign-off command
  fills a black box with its LEF pins only at the level it checks. A check
  of every window would find about 6,160. On the 140 GBd top, seeds 1 to 5
  found 42, 420, 364, 586 and 340 such markers, all over the same memories
  and none elsewhere (runs d7 to d11). With the default draw they checked
  251 of the 512 windows, but only 80 of the 256 that touch a partition
  (`scripts/drc_coverage.py`). On its own, each partition passed six
  draws (runs d12, d13) that checked 43 of its 49 windows; five of the six
  never drawn lie mostly over the reference memory, which has no layout in
  the kit, and one over a register file's halo (`dpd_lane`) or over filler
  and 100 cells at the north edge (`dpd_lane_140gbd`).
- The 256x64 memories are empty cells in the GDS of every level, because
  the kit has no layout for them; the integrator merges the memory's own
  GDS over its LEF outline (integration notes, section 9.2).
- The partition's control mutants are caught at exactly the bar (14 of
  20), at both grades. No test written from the specification can catch the
  survivors (specification, section 12.5, `runs/mutants-seed1.rst`).
- The timing ECO (`flow/BLOCK/eco.tcl`) repaired hold at every level's
  own layout: 587 and 602 nets touched in the partitions of 130 and 140
  GBd, 2,164 and 2,311 at the tops (`build/LEVEL/reports/4_eco.txt` of run
  c8; `runs/closure-eco.rst`). Its setup and slew/capacitance branches
  have never run, since nothing missed setup by its 10 ps margin or broke a
  limit, and after ECO1 and in the ECO stage's new-register test it found
  nothing to repair, so no repair has run on a functionally patched top.
  The ECO stage stops on a register that the patch removes or that sits on
  a clock net with no released register (`runs/eco-new-registers.rst`).
- The self-contained hand-off SDCs of releases 1.0 and 1.1 now carry the
  grade table's numbers as plain assignments where the committed SDCs
  source `constraints/grades.tcl`, so their text differs from the files
  handed off before, with the same constraints.
- The planned 112,000 placed cells were an estimate from 24,000 cells per
  partition; the design places 73,074 in release 1.1 and 72,254 in release
  1.2 (specification, section 10.2).

The RTL is frozen at commit ca79bf0. The die is 158.76 um by 317.52 um
(50,409.5 um2) at both grades, within the outline goals of the limits.

## Targets and results

The targets are the requirements'; each result names the check that
measured it. The released grade's columns give release 1.0 from run c1
(commit 8943034), except where the top after ECO1 (release 1.1, run c2 of
commit 851d84c) differs in three rows: 26,579 routed cells of its own
logic, coverage of 99.3% lines and 98.3% branches, and 16 of 20 control
mutants caught. The 140 GBd column gives the partition and then the top of
release 1.3, from run c9 (commit 567b210), with the spare cells counted in
every figure and their count beside the cell counts. Release 1.2's figures
at the same grade (run c7, commit 21803f0) are set against them in
`runs/spares-140gbd.rst`. Where the grade's target differs, the column says
so.

| Target | Required | dpd_lane | dpd_ident | 140 GBd: dpd_lane_140gbd / dpd_ident_140gbd (release 1.3, run c9) | Measured by |
|--------|----------|----------|-----------|-----------------------------------|-------------|
| Core clock at SS, 5% OCV, 30 ps | 984.6 ps; 914.2 ps at 140 GBd | +37.9 ps setup | +19.4 ps setup | +22.6 ps / +40.9 ps setup | signoff slack |
| Hold at SS and FF, 10 ps | >= 0 | +15.9 ps (FF) | +18.1 ps (FF) | +15.8 ps / +13.2 ps (FF) | signoff slack |
| Register clock | 1969.2 ps; 1828.4 ps at 140 GBd | - | met | - / met, worst `axi_clk` capture +297.7 ps | signoff slack; `runs/grade-140gbd.rst` |
| Scan shift | 10 ns | +5.76 ns setup | +0.74 ns setup | +5.76 ns / +0.66 ns setup | signoff slack, mode shift |
| Flat timing across the hierarchy | >= 0 | - | +19.4 ps setup (SS), +15.7 ps hold (FF) | - / +18.9 ps setup (SS), +9.8 ps hold (FF) | `make flat-timing-LEVEL` on the sign-off parasitics |
| Port budgets | 390 ps, 1,080 ps, partition 600/650 ps; 600/580 ps at 140 GBd | met | met | met / met | signoff sdc, clocks |
| SLVT share | <= 28% | 4.93% worst (placed), 0.84% routed | 4.17% worst (placed), 3.32% routed | 4.22% worst (routed) / 4.49% worst (placed), 4.33% routed | `scripts/vt_mix.py` on every handed-off netlist |
| Excluded cells | 0 | 0 in 4 netlists | 0 in 4 netlists | 0 in 4 netlists / 0 in 4 netlists | `scripts/cell_list.py report` |
| Outline | 2:1, long edge west; release 1.1's at 140 GBd | 69.12 x 69.12 um | 158.76 x 317.52 um | 69.12 x 69.12 um / 158.76 x 317.52 um | signoff placement, goals |
| Drop-in: abstracts against release 1.1's | equal outline, pins, layers, positions | - | - | equal (296 pins) / equal (931 pins), with the spares | `make compare-abstracts-LEVEL` |
| Partition utilization | 53% | 53.5% at floorplan, 54.9% placed | - | 54.0% at floorplan with the spares, 55.5% placed / - | `scripts/check_floorplan.py` |
| Channels | <= 12 um | - | 11.90 um | - / 11.90 um | `scripts/check_floorplan.py` |
| Routing layers | M6 / M7, M8-M9 power | M2-M6 | M2-M7, M8-M9 power | M2-M6 / M2-M7, M8-M9 power | signoff routing |
| Static IR | 0.5% + 2.5% <= 3% | 0.27% | 2.15% (2.42% with the partition) | 0.29% / 2.32% (2.61% with the partition) | signoff ir; `make ir-split-LEVEL` |
| DRC, LVS | clean | clean | clean (sampled windows, see above) | clean / clean (sampled windows) | signoff drc, lvs |
| Throughput | <= 44 cycles per update | - | 44 | - / 44 | top bench, `FIGURE cycles_per_update` |
| Cells placed / routed (estimate) | about 24,000 / 16,000; 112,000 in all | 10,546 / 11,638 | 22,422 / 26,522 own; 73,074 routed in all | 10,763 / 12,096 (192 spares) and 23,760 / 27,075 (1,152 spares) own; 75,459 routed in all (1,920 spares) | flow summaries |
| Coverage | 90% lines, branches | 100% / 98.8% | 99.2% / 98.0% | 100% / 98.8% and 99.3% / 98.3% | signoff coverage |
| Mutants | 85% all, 70% control | 30 of 30, 14 of 20 | 26 of 30, 15 of 20 | 30 of 30, 14 of 20 / 26 of 30, 16 of 20 | signoff mutants |
| Power at TT, workload | - | 31.6 mW | 167.6 mW | 34.1 mW / 181.3 mW | signoff power |
| ECO1 size: cells added / removed, nets routed again | <= 101 / 47 / 310 (specification, 13.2) | - | 66 / 9 / 124 (release 1.1, run c2) | - | signoff frozen, goals |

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
self-tests of the cell-list, Vt-mix, clock-tree, DRC-marker, DRC-coverage, hand-off,
hand-off SDC, abstract, combined IR, released-layout and gap-list scripts,
the sign-off command's `lock`, `design`, `bench`, `mutants` and `coverage`
checks at both released levels, `lock`, `design` and `bench` on the patched
copy of ECO1 and the self-test of its bench's case folder, the ECO stage's
new-register test, synthesis of both released levels, the partition's flow
through global placement with its floorplan and scan check, equivalence of
that netlist with the RTL, the scan shift and four-state reset simulations,
`lock` and `design` at both 140 GBd levels, the 140 GBd partition's
synthesis and flow through detailed placement with its spare cells, its
floorplan check with the spare part, the self-tests of the spare check and
the spare report, and equivalence, and the early sign-off of both released
levels and of the 140 GBd partition. The 140 GBd top's flow is left to `make signoff`, because it
needs the routed partition. It ends with a line `N passed, N failed` (41
steps, 15 minutes 46 seconds on commit e28e982 from a fresh clone with an
empty HOME; 27 minutes 38 seconds on commit afb4486 in a later session,
whose machine took 2 hours 17 minutes for run c8, with two DRC draws
beside it, against run c7's 79 minutes; 42 steps, with the DRC-coverage
self-test, 26 minutes 51 seconds on commit 203ec8d from a fresh clone with
an empty HOME, on the same slower machine; 45 steps, with the grade
partition's spare cells and the spare self-tests, 24 minutes 2 seconds on
commit b536548 from a fresh clone with an empty HOME).

Other targets:

| Target | Result |
|--------|--------|
| `make layout-dpd_lane`, `make layout-dpd_ident` | each level of release 1.0 to GDS through the timing ECO stage, with its views, in `build/BLOCK/` |
| `make layout-dpd_lane_140gbd`, `make layout-dpd_ident_140gbd` | each level of the 140 GBd grade with its spare cells (release 1.3) to GDS, in `build/LEVEL/` |
| `make gds-dpd_ident_140gbd_release_1.2` | both 140 GBd levels of release 1.2, without spares, to GDS in `build/LEVEL_release_1.2/` |
| `make spare-check-selftest-LEVEL` | faulty copies of a 140 GBd level's placed DEF (a group removed, a spare output loaded, an `axi_clk` spare in a `clk` chain at the top, and more), each of which must fail the floorplan check's spare items |
| `make spare-report-LEVEL`, `make spare-report-selftest` | the spare-cell report of a 140 GBd level from its final DEF, and its self-test on bad inputs |
| `make spare-pictures` | the pictures of the spare groups of both 140 GBd levels in `runs/` |
| `make grade-140gbd-source` | the grade's design descriptions, with its periods and `+period_ns=0.9142` on every bench run, in `build/grade_140gbd/` |
| `make gap-list-140gbd` | the paths of a build's release 1.1 levels that miss the grade's budgets, by cause (`GAP_FROM=` the build folder, `runs/gap-list-140gbd.rst`) |
| `make compare-abstracts-LEVEL` | a 140 GBd level's abstract against release 1.1's: outline, pins, layers, positions |
| `make ir-split-LEVEL` | a top's and its partition's static drop added, against 3% |
| `make release-layouts-check` | the final DEF and GDS of releases 1.0, 1.1 and 1.2 against `runs/release-layouts.sha256` |
| `make grade-140gbd-picture` | the picture of the 140 GBd top, `runs/grade-140gbd-layout.png` |
| `make eco1-source`, `make layout-dpd_ident_eco1` | the patched source copy of ECO1, and the top after ECO1 from release 1.0's routed top, in `build/dpd_ident_eco1/` |
| `make eco1-bench-record` | the ECO1 bench on the released and the patched RTL (`runs/eco1-bench.rst`) |
| `make eco-stitch-test` | the ECO stage on a test patch that adds a register on each clock, in `build/eco_stitch_test`, with scan shift and equivalence of its final netlist (`runs/eco-new-registers.rst`) |
| `make eco1-cases-selftest` | the ECO1 bench with the copy's test cases, a changed case and an empty case folder; the last two must fail |
| `make eco1-picture` | the pictures of the top after ECO1 in `runs/`, with the added cells highlighted |
| `make drc-draw-N` | a level's DRC on draw N of its windows, each marker placed on the layout; the top of release 1.0 by default, `DRC_CONFIG=signoff/LEVEL.toml` for another level (the top after ECO1, the 140 GBd top, a partition) |
| `make drc-coverage` | the windows that a level's default draw and its draws in the build checked, together and over each partition (same `DRC_CONFIG`) |
| `make signoff` | all five levels rebuilt (both released levels, the top after ECO1, both 140 GBd levels) and release 1.2's layouts, the sign-off command at each level, and the project's own checks; `SIGNOFF_ARGS=--record` records the figures |
| `make signoff-excerpts` | the run-record excerpts of the last `make signoff` in `runs/excerpts/` |
| `make flat-timing-TOP` | flat timing of a top (`dpd_ident`, `dpd_ident_eco1`, `dpd_ident_140gbd`) with the four routed partitions of its grade, SS and FF, both modes |
| `make clock-check-TOP` | clock tree spread and insertion of a top and its partition against the specification, section 10.4 |
| `make handoff` | GDS, LEF, Liberty (SS, TT, FF), netlists, SPEF, self-contained SDCs and the cell-list report of each level of releases 1.0, 1.1 and 1.3, and the spare report of release 1.3's levels, in `build/handoff/release-R/BLOCK/` |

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
| `constraints/` | SDC per level and mode, and the speed grades' periods and boundary budgets (`grades.tcl`) |
| `flow/` | layout flow, one folder per level |
| `scripts/` | cell list, floorplan, Vt-mix, clock-tree, scan and flat-timing checks, hand-off and run-record excerpts |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table, run records and sign-off excerpts |
| `doc/` | specification, interface, integration notes and design review |
| `eco/` | patches of each functional ECO (`eco1/`), applied to a copy, and the ECO stage's test patch (`tests/`) |
| `mk/` | make rules of the ECO, the 140 GBd grade, its gap list and abstract check, sign-off steps and hand-off |
