# Likasite-LDC

Likasite-LDC is the gaze-dependent lens distortion corrector of a headset
display processor. It resamples the two rendered eye buffers through a
polynomial lens model, re-evaluated from the latest gaze position at every
frame, and a 4 x 4 bicubic filter, so that the headset's lenses show an
undistorted, color-aligned image. Four hardened lanes (`ldc_lane`), two per
eye, each produce one color sample per cycle at 1.1 GHz. The top (`ldc_top`)
holds the AXI4 read master, the fetch planners and fill broadcasters, the
fitter with its calibration table, the APB registers and the merge onto two
pixel streams. The design is built for ASAP7 with OpenROAD-flow-scripts.

![Routed lane](runs/lane_06_routed.png)

The picture is the routed lane of run `lane_06`: the eight tile-cache banks
stand in two groups in the west half, each pair of columns facing a shared
channel, and the map and filter pipeline fills the east half up to the port
edge that faces the spine. The top after its clock tree (run `top_05`) is
in `runs/top_05_tree.png`.

**Status: not signed off.** The specification, models, RTL and bench are
complete, and the bench passes at both levels. The lane has been taken to
GDS and through two ECO rounds, and a whole `signoff run` of it has been
recorded; it fails on a few timing endpoints, 13 slew pins, four M4 spacing
errors between stacked banks and its share of the IR drop. The top has its
clock tree, but its global routing stopped on a pin-access error at the
lanes, whose cause is fixed in the floorplan generator and not yet run. No
top GDS exists, and RTL freeze is not declared.

## Targets and measured results

Figures come from the run and commit named in the last column; each run's
record is under `runs/` and its row in `runs/runs.csv`. Timing is at the slow corner with 5% OCV and 27 ps of setup
uncertainty. Bench figures are from the sign-off command's bench check on
commit 796ebee. Figures that pass through the banks' typical-only
timing and power views are estimates.

| Target | Requirement | Measured | State | Source |
|---|---|---|---|---|
| Sustained issue rate, 16 mid-frame lines | at least 95% | 95.29% | met (small margin) | bench `workload`, commit 796ebee |
| Issue rate, 16 lines at the top edge | reported | 99.90% | reported | bench `top_edge`, commit 796ebee |
| Issue rate, steepest lines, 768 x 768 buffers | at least 95% | 61.14% | open: the fill of tall segments limits these lines too (listed miss) | bench `top_edge`, commit 796ebee |
| Latency, issue to pixel out | at most 28 cycles | 26 cycles | met | bench `workload`, commit 796ebee |
| Full frame at 120 Hz | 94.3% over the frame | port bound 83.3% over the frame with 1,152-pixel buffers; steepest lines 61.1% even with 768 x 768 (fill-limited) | open: rows are fetched and sent again on every line (spec 11.2) | `model/fetch_envelope.py` (commit 73911f8), bench `top_edge` (796ebee) |
| Core clock, lane, routed | 909 ps | -4.8 ps before the ECO rounds, +4.2 ps after them; hold +7.2 ps at FF | open | run `lane_06` (RTL 3df33e4, flow bed7efe) |
| Core clock, top | 909 ps | -135.0 ps after the tree (TNS -73 ns), placement -63.3 ps | open | runs `top_04` (73911f8), `top_05` (87bff34) |
| Lane size | 28,000 cells | 64,872 cells at synthesis, `FRAC_W` 16 | over the estimate | run `lane_05` (3df33e4) |
| Top size | 15,000 cells | 71,244 cells at synthesis with buffers | over the estimate and the size bar | run `top_05` (87bff34) |
| Lane utilization, routed | 52% | 52.6% | met | run `lane_06` (bed7efe) |
| SLVT share | at most 28% of cells | lane 11.2% routed, top 11.3% placed | met | runs `lane_06` (bed7efe), `top_05` (87bff34) |
| Clock skew, lane | 100 ps | 111.4 ps slow, 89.4 ps fast (83.6 ps among flops; the banks are early) | open | run `lane_06` (bed7efe) |
| Insertion delay, lane | 600 ps | 382.2 ps slow | met in the lane; the top is not routed | run `lane_06` (bed7efe) |
| Static IR drop, lane | 0.5% of the 3% | 1.18% VDD, 1.14% VSS (before the second ECO round) | open (local, at the tree's delay buffers) | run `lane_06` (bed7efe), `runs/signoff.csv` |
| Clock trunks on M5 and above | held | 366.6 um of trunk wire on M2 to M4 in the lane | open | run `lane_06` (bed7efe) |
| Padding | one site each side | 0 of 7,996 padded cells without it (lane) | met in the lane | run `lane_06` (bed7efe) |
| M7 reserve on the top | a third free | all reserved tracks free at placement; not routed | open | run `top_05` (87bff34) |
| Scan shift | every chain | lane: 4 chains of 2,116 and 2,117 flops pass on the routed netlist; top: 9 chains pass at placement | met at the lane | `make scan-shift-lane` on `lane_06` after the ECO rounds (91ed34f); top on the placement of `top_04` |
| Four-state reset | no unknown control output | 0 unknown in 84,134 samples over six phases | met | `make reset-xcheck`, commit 8ccc75d |
| Mutants | 26 of 30 and 14 of 20 in control | top 28 of 30 and 15 of 20, lane 30 of 30 and 20 of 20, over the ten passing runs | not judged by the committed configuration while two runs fail | bench of commit 796ebee, with a configuration that leaves the two failing runs out |
| Coverage | 90% of lines and branches | top 98.9% lines, 96.8% branches; lane 100% and 99.0%, over the ten passing runs | not judged by the committed configuration while two runs fail | as for mutants |
| Bench run time | 40 s for all runs | 134 s for the twelve runs on a loaded machine (93 s for the first ten) | open | sign-off bench check, commit 796ebee |
| Sign-off | SIGNOFF PASS at every level | lane: whole run recorded, SIGNOFF FAIL on the first ECO round's database; top: not run | open | lane run recorded at c7b2b66 in `runs/signoff.csv`; `signoff/pending` |

Both levels are well above the requirements' size estimates with their
function complete; `FRAC_W` is at its smallest accepted value. Open items
stand in `signoff/pending` with their figures.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, port and register interface, design review, slot protocol model results |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and its reference model |
| `tests/` | unit benches (`tests/unit`) and generated reference vectors (`tests/cases`) |
| `model/` | Murphi models of the slot protocol and the bit-exact Python reference model |
| `constraints/` | SDC by level and mode |
| `flow/` | ORFS configurations, Tcl hooks, floorplan generators, rule and scan scripts |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `designs/` | design descriptions of both levels |
| `runs/` | run table (`runs.csv`), run records and layout pictures |

## Tools

The project needs the installed `signoff` command, which is its sign-off,
OpenROAD-flow-scripts with OpenROAD and Yosys, Verilator and Python 3.
`make model` also needs the Debian package `rumur`.

## Use

The test command, which continuous integration runs, is

    make test

It runs the bench at both levels (`signoff run --only lock,design,bench`),
the mutant check at both levels, the lane's flow through legal placement,
the floorplan and scan check on the placed lane, `signoff run --early` on the
placed lane, and the top's synthesis with black-box lanes followed by
`signoff run --early` on that netlist. It takes about 50 minutes on the build
machine, most of it in the lane's detailed placement.

| Target | Does |
|---|---|
| `make bench` | the bench at both levels |
| `make mutants` | the sign-off command's mutant check at both levels |
| `make model` | the Murphi models and the reference-vector check (outside CI) |
| `make lane-legal lane-repair` | the lane through legal placement and a setup repair |
| `make lane-cts lane-grt lane-route lane-final` | the lane's clock tree, global and detailed routing, and GDS |
| `make lane-eco`, `make lane-eco2` | the two ECO rounds on the routed lane |
| `make lane-abstract` | the lane's LEF and Liberty, one corner a session |
| `make top-legal top-repair` | the top through legal placement and a setup repair |
| `make top-cts top-grt top-route top-final` | the top's clock tree, routing and GDS |
| `make own-checks-lane own-checks-top` | utilization, SLVT share, the three rules and flat timing with skew and insertion |
| `make scan-shift reset-xcheck` | the scan shift simulation of every chain and the four-state reset simulation |
| `make -k signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the checks above |
