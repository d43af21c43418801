# Bluebill-DPD

Bluebill-DPD is the transmit predistortion identifier of one optical carrier
of a 1.6T coherent DSP. It captures a 2,048-sample window of loopback and
reference samples for the four output lanes (XI, XQ, YI, YQ) and trains the
512 taps of a widely-linear 4x4 real butterfly FIR by normalized LMS with
indirect learning, then exports the taps, rounded to 16 bits, to the
transmit predistorter. It is hardened on ASAP7 as four identical `dpd_lane`
partitions under the `dpd_ident` top, at 1.0156 GHz for a 130 GBd carrier
and at 1.09375 GHz for a 140 GBd carrier on the same outlines. The
specification is [doc/spec.rst](doc/spec.rst), the ports and registers are
in [doc/interface.rst](doc/interface.rst), the integration notes are
[doc/integration.rst](doc/integration.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

![Routed dpd_ident_140gbd_eco2 of run c10: the 140 GBd top after ECO2, with the four dpd_lane_140gbd partitions in the east column](runs/eco2-layout.png)

## Status

Release 1.4 is the current release, commit 0ece439,
signed off by run c10: a whole `make signoff` of commit fdc2e30 from a clean
checkout, SIGNOFF PASS at the five earlier levels, whose six ECO2 steps
that failed for a missing make prerequisite passed again on 0ece439 in the
same build, with SIGNOFF PASS at `dpd_ident_140gbd_eco2`
(`runs/release-1.4.rst`). It is ECO2, a
metal-only change of release 1.3's routed 140 GBd top (level
`dpd_ident_140gbd_eco2`), which adds IRQ_STATUS bit 4 CANCELLED and
IRQ_ENABLE bit 4, so that a STOP that cancels a capture raises an interrupt
of its own. The change connects 16 spare cells and routes 37 nets again, and
adds, removes, moves or resizes no cell (run
c10). The four partitions and everything
at the boundary are release 1.3's. Bit 4 of IRQ_ENABLE is live from this
release, so software must write 0 to every bit that it does not use
(integration notes, section 15). Releases 1.0 to 1.3, with their commits and
sign-off runs, are given in the integration notes, section 16. The RTL is
frozen at commit ca79bf0, and each functional ECO is a patch applied to a
copy of it.

## Targets and results

The targets are the requirements', and each result names the check that
measured it. The 130 GBd column gives release 1.0 from run c1 (commit
8943034), except where the top after ECO1 (release 1.1, run c2 of commit
851d84c) differs in three rows: 26,579 routed cells of its own logic,
coverage of 99.3% lines and 98.3% branches, and 16 of 20 control mutants
caught. The 140 GBd column gives release 1.4, with release 1.3's partition
from run c9 (commit 567b210) and the top after ECO2 from run
c10. The spare cells count in every figure of
that column. Where the grade's target differs, the Required column says so.
Memory views are typical-only, so power, IR and memory timing are estimates.

| Target | Required | 130 GBd: dpd_lane / dpd_ident | 140 GBd, release 1.4: dpd_lane_140gbd / dpd_ident_140gbd_eco2 | Measured by |
|--------|----------|-------------------------------|----------------------------------------------------------------|-------------|
| Core clock at SS, 5% OCV, 30 ps | 984.6 ps; 914.2 ps at 140 GBd | +37.9 ps / +19.4 ps setup | +22.6 ps / +40.8 ps setup | signoff slack |
| Hold at SS and FF, 10 ps | >= 0 | +15.9 ps / +18.1 ps (FF) | +15.8 ps / +11.6 ps (FF) | signoff slack |
| Register clock | 1969.2 ps; 1828.4 ps at 140 GBd | - / met | - / met, worst `axi_clk` capture +297.6 ps | signoff slack |
| Scan shift | 10 ns | +5.76 ns / +0.74 ns setup | +5.76 ns / +0.66 ns setup | signoff slack, mode shift |
| Flat timing across the hierarchy | >= 0 | - / +19.4 ps setup (SS), +15.7 ps hold (FF) | - / +18.9 ps setup (SS), +9.0 ps hold (FF) | `make flat-timing-LEVEL` on the sign-off parasitics |
| Port budgets | 390 ps, 1,080 ps, partition 600/650 ps; 600/580 ps at 140 GBd | met / met | met / met | signoff sdc, clocks |
| SLVT share | <= 28% | 4.93% worst (placed), 0.84% routed / 4.17% worst (placed), 3.32% routed | 4.22% worst (routed) / 4.33% routed | `scripts/vt_mix.py` on every handed-off netlist |
| Excluded cells | 0 | 0 in 4 netlists / 0 in 4 netlists | 0 in 4 netlists / 0 in 2 netlists | `scripts/cell_list.py report` |
| Outline | 2:1, long edge west; release 1.1's at 140 GBd | 69.12 x 69.12 um / 158.76 x 317.52 um | 69.12 x 69.12 um / 158.76 x 317.52 um | signoff placement, goals |
| Drop-in: abstracts against release 1.1's | equal outline, pins, layers, positions | - | equal (296 pins) / equal to release 1.3's (931 pins) | `make compare-abstracts-LEVEL` |
| Partition utilization | 53% | 53.5% at floorplan, 54.9% placed | 54.0% at floorplan with the spares, 55.5% placed | `scripts/check_floorplan.py` |
| Channels | <= 12 um | 11.90 um | 11.90 um | `scripts/check_floorplan.py` |
| Routing layers | M6 / M7, M8-M9 power | M2-M6 / M2-M7, M8-M9 power | M2-M6 / M2-M7, M8-M9 power | signoff routing |
| Static IR | 0.5% + 2.5% <= 3% | 0.27% / 2.15% (2.42% with the partition) | 0.29% / 2.32% (2.61% with the partition) | signoff ir; `make ir-split-LEVEL` |
| DRC, LVS | clean | clean / clean (sampled windows) | clean / clean (sampled windows, every window of the change in five draws) | signoff drc, lvs |
| Throughput | <= 44 cycles per update | - / 44 | - / 44 | top bench, `FIGURE cycles_per_update` |
| Cells placed / routed (estimate) | about 24,000 / 16,000; 112,000 in all | 10,546 / 11,638 and 22,422 / 26,522 own; 73,074 routed in all | 10,763 / 12,096 (192 spares) and - / 27,075 own (1,152 spares, 16 used); 75,459 routed in all (1,920 spares) | flow summaries |
| Coverage | 90% lines, branches | 100% / 98.8% and 99.2% / 98.0% | 100% / 98.8% and 99.3% / 98.3% | signoff coverage |
| Mutants | 85% all, 70% control | 30 of 30, 14 of 20 / 26 of 30, 15 of 20 | 30 of 30, 14 of 20 / 26 of 30, 16 of 20 | signoff mutants |
| Power at TT, workload | - | 31.6 mW / 167.6 mW | 34.1 mW / 181.3 mW | signoff power |
| ECO1 size: cells added / removed, nets routed again | <= 101 / 47 / 310 (specification, 13.2) | 66 / 9 / 124 at the top (release 1.1, run c2) | - | signoff frozen, goals |
| ECO2 size: cells added, removed, moved, resized; nets routed again | 0 each, <= 37 nets (specification, 16.4) | - | 0 each, 37 nets at the top (run c10) | signoff frozen, goals |

The planned cell counts were estimates. The partition's size is set by the
four taps it updates each cycle and by its tap state, which lies in the two
32x46 memories, so it places about 11,600 cells (specification, section
10.2). Run records are in `runs/`, with the run table in `runs/runs.rst`.

## Building and testing

The test command, which CI runs on every landing, is

    bash .ci/run

It installs what is missing and runs `make ci`: the self-tests of the
project's scripts, the sign-off command's early checks, synthesis, the
partitions' flows through placement, equivalence, and the scan shift and
four-state reset simulations. The 140 GBd top and ECO2 are left to
`make signoff`, because they need routed layouts. The run ends with a line
`N passed, N failed`: 48 of 48 steps passed in 23 minutes 5 seconds on
commit 516d9db, from a fresh clone with an empty HOME and beside a whole
sign-off run. The ECO stage's new-register test runs in `make signoff`.

`make signoff` rebuilds every level to GDS, checks the layouts of earlier
releases by checksum, runs the sign-off command at each level and then the
project's own checks (`SIGNOFF_ARGS=--record` records the figures).
`make handoff` collects the views of each release in
`build/handoff/release-R/BLOCK/`. The main targets are given below.

| Target | Result |
|--------|--------|
| `make layout-LEVEL` | a level to GDS with its views in `build/LEVEL/` (`dpd_lane`, `dpd_ident`, `dpd_ident_eco1`, `dpd_lane_140gbd`, `dpd_ident_140gbd`, `dpd_ident_140gbd_eco2`) |
| `make eco1-source`, `make eco2-source` | the patched source copy of each functional ECO |
| `make eco2-nets-check` | each existing net of ECO2's connection list proved by its function on release 1.3's netlist |
| `make eco2-layers`, `make eco2-pictures` | the GDS layers that ECO2 changes against release 1.3, and the pictures of the ECO2 top in `runs/` |
| `make eco2-bench-record` | the ECO2 bench on release 1.3's and the patched RTL |
| `make release-layouts-check` | the final DEF and GDS of earlier releases against `runs/release-layouts.sha256` |
| `make compare-abstracts-LEVEL` | a 140 GBd level's abstract against release 1.1's |
| `make flat-timing-TOP`, `make ir-split-TOP` | flat timing of a top with its four partitions, and its combined static IR drop |
| `make spare-report-LEVEL` | the spare-cell report of a 140 GBd level from its final DEF |
| `make drc-draw-N`, `make drc-coverage` | a level's DRC on draw N of its windows, and the windows that its draws checked |
| `make signoff-excerpts` | the run-record excerpts of the last `make signoff` in `runs/excerpts/` |

`build/` is a link to a folder outside the checkout (for example
`ln -s /var/cache/bluebill/build build`), and nothing in it is committed.

## Open points

- The 256x64 memories are empty cells in every GDS, to be merged by the integrator (integration notes, section 9.2).
- The top's DRC checks a sample of its windows, and every marker found lies over an empty memory (integration notes, section 16.6).
- The partition's control mutants are caught at exactly the bar, 14 of 20 (integration notes, section 16.6).
- The spare flops of each clock lie in one chain, and a chain's growth is not its spare count (integration notes, section 14.2).
- Release 1.3 has less setup and hold margin at the top than release 1.2, with every target met (integration notes, section 16.4).
- ECO2's `~capture_complete` term and its set-over-clear priority cannot be reached from the ports, so an assertion alone holds the priority (integration notes, section 16.6).
- In a whole sign-off the ECO2 top's DRC checks 13 of the 17 windows of the change; four more draws checked the rest (integration notes, section 16.6).

## Tools

The project needs these installed tools: the sign-off command `signoff`
(its verdict `SIGNOFF PASS` is the only sign-off), OpenROAD, Yosys with
read_slang, KLayout, Verilator and Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The team's own synthesis,
place-and-route, simulation and equivalence tools, with their versions and
the steps each one runs, are described in [tools/README.rst](tools/README.rst).
