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

![Routed dpd_ident_eco1 of release 1.6 (run m1, equal to run c13's): the 130 GBd top with the capture mend, with the four dpd_lane partitions in the east column](runs/capture-130gbd-layout.png)

## Status

Release 1.6 is the current release, commit 7677a65, signed off by run
c13: one uninterrupted `make signoff` of that commit from a clean checkout,
with SIGNOFF PASS at its four levels and every own check passing
(`runs/release-1.6.rst`). It mends the capture sequencer of both delivered
tops, so that a capture is ended and failed by its own snapshots alone
(integration notes, section 17). The 130 GBd top (`dpd_ident_eco1`, over
release 1.0's `dpd_lane`) replaces release 1.1, and the 140 GBd low-power
top (`dpd_ident_140gbd_lp`, over release 1.5's `dpd_lane_140gbd_lp`)
replaces release 1.5. Both tops are new layouts from a fresh synthesis,
with the registers, ports, pins, outlines and abstracts of the releases they
replace. Releases 1.0 to 1.5 keep the capture fault. Their commits and
sign-off runs are given in the integration notes, section 18. The layouts
of releases 1.0, 1.2 and 1.3 and release 1.5's partition still rebuild to
their checksums. The RTL is frozen at commit ca79bf0, and every later change
is a patch applied to a copy of it.

The ECO1 stage on release 1.0's database (`flow/dpd_ident/eco1.tcl`,
`eco1_cones.tcl`, `eco1_image.tcl`, `eco/tests/stitch.patch`) and ECO2's
metal-only stage (`flow/dpd_ident/eco2.tcl`, `eco2_connections.txt`,
`scripts/net_function.py`, `mk/eco2_handoff.mk`) are no longer needed by
the layouts and are outside the build and CI. They run at commit 7068d33,
which builds the tops of releases 1.1, 1.4 and 1.5.

## Targets and results

The targets are the requirements', and each result names the check that
measured it. Both columns give release 1.6 from run c13. The 140 GBd column
counts the spare cells in every figure. Where the grade's target differs,
the Required column says so. Memory views are typical-only, so power, IR and
memory timing are estimates.

| Target | Required | 130 GBd: dpd_lane / dpd_ident_eco1 | 140 GBd: dpd_lane_140gbd_lp / dpd_ident_140gbd_lp | Measured by |
|--------|----------|------------------------------------|---------------------------------------------------|-------------|
| Core clock at SS, 5% OCV, 30 ps | 984.6 ps; 914.2 ps at 140 GBd | +37.9 ps / +40.2 ps setup | +43.8 ps / +37.8 ps setup | signoff slack |
| Hold at SS and FF, 10 ps | >= 0 | +15.9 ps / +18.1 ps (FF) | +15.0 ps / +17.4 ps (FF) | signoff slack |
| Register clock | 1969.2 ps; 1828.4 ps at 140 GBd | - / met | - / met | signoff slack |
| Scan shift | 10 ns | +5.76 ns / +0.73 ns setup | +5.78 ns / +0.68 ns setup | signoff slack, mode shift |
| Flat timing across the hierarchy | >= 0 | - / +37.8 ps setup (SS), +15.9 ps hold (FF) | - / +37.8 ps setup (SS), +15.3 ps hold (FF) | `make flat-timing-LEVEL` on the sign-off parasitics |
| Port budgets | 390 ps, 1,080 ps, partition 600/650 ps; 600/580 ps at 140 GBd | met / met | met / met | signoff sdc, clocks |
| Memory clock pins | within -30 to +80 ps of the registers; rclk to wclk <= 10 ps at SS | - | +33.3 to +52.2 ps; 3.0 ps / +16.6 to +37.3 ps (SS) | `make clock-check-dpd_ident_140gbd_lp` |
| SLVT share | <= 28% | 4.93% worst (placed), 0.84% routed / 3.86% worst (placed), 3.81% routed | 5.07% worst (placed), 4.82% routed / 4.41% worst (placed), 3.59% routed | `scripts/vt_mix.py` on every handed-off netlist |
| Excluded cells | 0 | 0 in 4 netlists / 0 in 4 netlists | 0 in 4 netlists / 0 in 4 netlists | `scripts/cell_list.py report` |
| Outline | 2:1, long edge west; release 1.1's at 140 GBd | 69.12 x 69.12 um / 158.76 x 317.52 um | 69.12 x 69.12 um / 158.76 x 317.52 um | signoff placement, goals |
| Drop-in: abstracts | equal outline, pins, layers, positions | - / equal to release 1.1's | equal to release 1.3's (296 pins) / to release 1.5's (931 pins) | `make compare-abstracts-LEVEL`; signoff frozen at 130 GBd |
| Partition utilization | 53% | 53.5% at floorplan, 54.9% placed | 53% setting, 55.6% placed with the spares | `scripts/check_floorplan.py` |
| Channels | <= 12 um | 11.90 um | 11.90 um | `scripts/check_floorplan.py` |
| Routing layers | M6 / M7, M8-M9 power | M2-M6 / M2-M7, M8-M9 power | M2-M6 / M2-M7, M8-M9 power | signoff routing |
| Static IR | 0.5% + 2.5% <= 3% | 0.27% / 2.15% (2.42% with the partition) | 0.21% / 1.80% (2.02% with the partition) | signoff ir; `make ir-split-LEVEL` |
| DRC, LVS | clean | clean / clean (sampled windows) | clean / clean (sampled windows) | signoff drc, lvs |
| Throughput | <= 44 cycles per update | - / 44 | - / 44 | top bench, `FIGURE cycles_per_update` |
| Capture mend | every case fails before and passes after | 5 of 6 parts fail before, 6 of 6 pass after | 6 of 6 fail before, 6 of 6 pass after | `make capture-bench-check` |
| Cells routed (estimate) | about 24,000 / 16,000; 112,000 in all | 11,638 / 26,556 own | 12,357 (192 spares) / 28,876 own (1,152 spares) | signoff placement |
| Coverage | 90% lines, branches | 100% / 98.8% and 99.3% / 98.3% | 100% / 98.8% and 99.3% / 98.3% | signoff coverage |
| Mutants | 85% all, 70% control | 30 of 30, 14 of 20 / 26 of 30, 17 of 20 | 30 of 30, 14 of 20 / 26 of 30, 17 of 20 | signoff mutants |
| Power at TT, workload | <= 28.97 mW / 154.1 mW at 140 GBd | 31.55 mW / 167.44 mW | 26.50 mW / 139.63 mW | signoff power, goals |

The planned cell counts were estimates. The partition's size is set by the
four taps it updates each cycle and by its tap state, which lies in the two
32x46 memories (specification, section 10.2). Run records are in `runs/`,
with the run table in `runs/runs.rst`.

## Building and testing

The test command, which CI runs on every landing, is

    bash .ci/run

It installs what is missing and runs `make ci` in six lanes side by side:
the self-tests of the project's scripts, lock, design and bench of every
level's source with mutants and coverage where they apply, the capture
mend's bench on the unmended and mended RTL, the sign-off command's early
checks of every level, synthesis, the partitions' flows through placement,
equivalence, and the scan shift and four-state reset simulations. The
routed tops are left to `make signoff`. The run ends with a line
`N passed, N failed`: 60 of 60 steps passed in 7 minutes 1 second on
commit 7677a65, from a fresh clone with an empty HOME and beside a whole
sign-off run.

`make signoff` rebuilds release 1.0's levels and release 1.3's 140 GBd
levels and release 1.2's layouts as references, lays out the four levels of
the current release, checks the earlier releases' layouts by checksum, runs
the sign-off command at each current level in two chains side by side, one
for each grade, and then the project's own checks (`SIGNOFF_ARGS=--record`
records the figures). `make handoff` then collects the views of release 1.6
in `build/handoff/release-1.6/GRADE/BLOCK/`. The main targets are given
below.

| Target | Result |
|--------|--------|
| `make layout-LEVEL` | a level to GDS with its views in `build/LEVEL/` (`dpd_lane`, `dpd_ident`, `dpd_ident_eco1`, `dpd_lane_140gbd`, `dpd_ident_140gbd`, `dpd_lane_140gbd_lp`, `dpd_ident_140gbd_lp`) |
| `make eco1-source`, `make eco2-source`, `make low-power-source`, `make capture-source` | the patched source copy of each change |
| `make capture-bench-check`, `make capture-bench-record` | the capture mend's bench parts on the unmended and mended RTL of both tops |
| `make capture-pictures` | the pictures of both release 1.6 tops in `runs/` |
| `make low-power-access` | each memory's access sequence under every bench run, release 1.4's copy against release 1.5's |
| `make release-layouts-check` | the final DEF and GDS of earlier releases against `runs/release-layouts.sha256` |
| `make compare-abstracts-LEVEL` | a level's abstract against the release it replaces |
| `make flat-timing-TOP`, `make ir-split-TOP`, `make clock-check-TOP` | flat timing of a top with its four partitions, its combined static IR drop and its clock trees |
| `make spare-report-LEVEL` | the spare-cell report of a 140 GBd level from its final DEF |
| `make drc-draw-N`, `make drc-coverage` | a level's DRC on draw N of its windows, and the windows that its draws checked |
| `make signoff-excerpts` | the run-record excerpts of the last `make signoff` in `runs/excerpts/` |

`build/` is a link to a folder outside the checkout (for example
`ln -s /var/cache/bluebill/build build`), and nothing in it is committed.

## Open points

- Releases 1.0 to 1.5 keep the capture fault at their commits (integration notes, section 17.1).
- At 130 GBd the mend's STOP part passes before and after the mend, because without CANCELLED a cancel and a second failure look the same at the ports (integration notes, section 18.8).
- The 256x64 memories are empty cells in every GDS, to be merged by the integrator (integration notes, section 9.2).
- The top's DRC checks a sample of its windows, and every marker found lies over an empty memory (integration notes, section 18.8).
- The partition's control mutants are caught at exactly the bar, 14 of 20 (integration notes, section 18.8).
- The top's sign-off power counts each partition at its own run's power on the partition testbench's workload, not at its activity in the top's workload (integration notes, section 18.8).
- ECO2's `~capture_complete` term and its set-over-clear priority cannot be reached from the ports, so an assertion alone holds the priority (integration notes, section 18.8).

## Tools

The project needs these installed tools: the sign-off command `signoff`
(its verdict `SIGNOFF PASS` is the only sign-off), OpenROAD, Yosys with
read_slang, KLayout, Verilator and Python 3 with NumPy, and the ASAP7
platform of OpenROAD-flow-scripts in `$FLOW_HOME`. The team's own synthesis,
place-and-route, simulation and equivalence tools, with their versions and
the steps each one runs, are described in [tools/README.rst](tools/README.rst).
