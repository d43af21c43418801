# Bluebill-DPD

Bluebill-DPD is the transmit predistortion identifier of one optical carrier
of a 1.6T coherent DSP. It captures a 2,048-sample window of loopback and
reference samples for the four output lanes (XI, XQ, YI, YQ) and trains the
512 taps of a widely-linear 4x4 real butterfly FIR by normalized LMS with
indirect learning, then exports the taps, rounded to 16 bits, to the
transmit predistorter. It is hardened on ASAP7 at 1.0156 GHz as four
identical `dpd_lane` partitions under the `dpd_ident` top.

![Routed dpd_ident: west strip with the four loopback memories, the four dpd_lane partitions in the east column](doc/layout.png)

The specification is [doc/spec.rst](doc/spec.rst), the ports and registers
are in [doc/interface.rst](doc/interface.rst), and the review table is
[doc/design_review.rst](doc/design_review.rst).

## Status

Neither level is signed off yet. The partition `dpd_lane` gives
SIGNOFF PASS (`signoff run signoff/dpd_lane.toml`, commit c7f7f6c, figures
recorded in `runs/signoff.csv`, as are the top's). The top `dpd_ident` passed
27 checks, `levels` included, at commit 29fd462. Its `power` and `ir` checks,
run again at commit 6dd6792 on the same layout with the corrected power
table, pass: 167.3 mW at TT on the workload, and a static drop of 2.14% (VSS)
and 1.68% (VDD) against the top's 2.5% share. The figures below come from
the whole sign-off run of each level at commit 29fd462 (top) and c7f7f6c
(partition), and from the project's own scripts on those databases. Memory
views are typical-only, so power, IR and memory timing are estimates.

The top's DRC passes on the 103 of 512 windows that the deck samples; an
earlier run, on other windows, found 216 markers of rule M4.W.3 over a tap
memory's M4 supply bars inside a partition, where the top's run takes the
partition from its GDS without the memory's pin shapes, while the
partition's own run passes there. That is a known risk, not a measured
pass. `make signoff` has not yet been run end to end from a clean checkout.

The RTL is frozen at commit ca79bf0. The die is 158.76 um by 317.52 um
(50,409 um2), derived in the specification, section 10.2.

## Targets and results

The targets are the requirements'; each result names the check that
measured it.

| Target | Required | dpd_lane | dpd_ident | Measured by |
|--------|----------|----------|-----------|-------------|
| Core clock at SS, 5% OCV, 30 ps | 984.6 ps | +37.9 ps setup | +23.8 ps setup | signoff slack |
| Hold at SS and FF, 10 ps | >= 0 | +8.1 ps (FF) | +12.7 ps (FF) | signoff slack |
| Register clock | 1969.2 ps, synchronous | - | met | signoff slack |
| Scan shift | 10 ns | +5.76 ns setup | +0.66 ns setup | signoff slack, mode shift |
| Flat timing across the hierarchy | >= 0 | - | +31.7 ps setup, +4.8 ps hold (FF) | `make flat-timing` (flow extraction) |
| Port budgets | 390 ps, 1,080 ps, partition 600/650 ps | met | met | signoff sdc, clocks |
| SLVT share | <= 28% | 0.86% | 5.35% | `scripts/vt_mix.py` on the routed netlists |
| Excluded cells | 0 | 0 | 0 | `scripts/cell_list.py check` on the routed netlists |
| Outline | 2:1, long edge west | 69.12 x 69.12 um | 158.76 x 317.52 um | signoff placement |
| Partition utilization | 53% | 53.4% at floorplan, 56.8% routed | - | floorplan script, signoff placement |
| Channels | <= 12 um | - | 11.90 um | floorplan script |
| Routing layers | M6 / M7, M8-M9 power | M2-M6 | M2-M7, M8-M9 power | signoff routing |
| Static IR | 0.5% + 2.5% <= 3% | 0.27% | 2.14% (estimate) | signoff ir |
| DRC, LVS | clean | clean | clean | signoff drc, lvs |
| Throughput | <= 44 cycles per update | - | 44 | top bench, `FIGURE cycles_per_update` |
| Cells (estimate) | 24,000 / 16,000 | 9,788 synthesized | 17,852 synthesized | signoff size |
| Coverage | 90% lines, branches | 100% / 98.8% | 99.2% / 98.0% | signoff coverage |
| Mutants | 26 of 30, 14 of 20 | 29 / 14 | 26 / 15 | signoff mutants |

The cell counts are far below the plan's estimate for the partition; the
specification's sizes were corrected from the first synthesis, and no
function was added or removed. Run records are in `runs/`.

## Building and testing

The test command, which CI runs on every landing, is

    bash .ci/run

It installs what is missing and runs `make ci`: the model's self-test, the
cell-list and Vt-mix self-tests, the sign-off command's `lock`, `design`,
`bench` and `mutants` checks at both levels, synthesis of both levels, the
partition's flow through global placement with its floorplan and scan
check, equivalence of that netlist with the RTL, the scan shift and
four-state reset simulations, and the early sign-off of both levels. It ends
with a line `N passed, N failed`.

Other targets:

| Target | Result |
|--------|--------|
| `make layout-dpd_lane`, `make layout-dpd_ident` | each level to GDS and its views, in `build/BLOCK/` |
| `make signoff` | both levels rebuilt, the sign-off command at each level, and the project's own checks |
| `make flat-timing` | flat timing of the top with the four routed partitions, SS and FF, both modes |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level in `build/handoff/` |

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
| `scripts/` | cell list, floorplan, Vt-mix, scan and flat-timing checks |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table, run records and sign-off excerpts |
| `doc/` | specification, interface and design review |
