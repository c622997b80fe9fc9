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

![Routed lane](runs/lane_07_routed.png)

The picture is the routed lane of run `lane_07`: the eight tile-cache banks
stand in two groups in the west half, each pair of columns facing a shared
channel, and the map and filter pipeline fills the east half up to the port
edge that faces the spine. The placed top of run `top_07` is in
`runs/top_07_placed.png`: the four lanes around the spine, the staging
buffers at its north end and the merges at its south end. The routed top of
run `top_09` is in `runs/top_09_routed.png`.

**Status: not signed off.** The specification, models, RTL and bench are
complete. Ten of the bench's twelve runs pass; two fail as listed misses, the
steepest lines' issue rate and a table write that ends with an error though
it took effect when a short core reset meets it. RTL freeze is declared at
commit e645ca7, the RTL of both routed levels; the one change already known
to follow is the handshake fix behind the second miss (review row R22). The
lane is routed clean (DRC and LVS pass) and its whole `signoff run` is
recorded; it fails on 2 ps of setup and hold, 67 slew pins and two port
registers' skew, because its ECO round stopped in detailed routing, and on
the VSS drop. The top (run `top_09`) is routed to GDS with two M6 spacing violations at
a pin edge; sign-off's timing checks on it read -61.7 ps of setup (96
endpoints, at the AXI read data inputs), one hold miss of 28 ps on a scan
input and 78 slew pins. Flat timing through both levels misses hold by
72 ps, whose cause is not yet read, and the 600 ps insertion and 100 ps skew
limits, since the top's registers are clocked up to 200 ps after the lanes'
banks. No whole sign-off run of the top exists yet.

## Targets and measured results

Figures come from the run and commit named in the last column; each run's
record is under `runs/` and its row in `runs/runs.csv`. Timing is at the
slow corner with 5% OCV and 27 ps of setup uncertainty. Bench figures are
from the sign-off command's bench check on commit 9d2cf86. Figures that pass
through the banks' typical-only timing and power views are estimates.

| Target | Requirement | Measured | State | Source |
|---|---|---|---|---|
| Sustained issue rate, 16 mid-frame lines | at least 95% | 95.29% | met (small margin) | bench `workload`, commit 9d2cf86 |
| Issue rate, 16 lines at the top edge | reported | 99.90% | reported | bench `top_edge`, commit 9d2cf86 |
| Issue rate, steepest lines, 768 x 768 buffers | at least 95% | 61.14% | open: the fill of tall segments limits these lines too (listed miss) | bench `top_edge`, commit 9d2cf86 |
| Latency, issue to pixel out | at most 28 cycles | 26 cycles | met | bench `workload`, commit 9d2cf86 |
| Full frame at 120 Hz | 94.3% over the frame | port bound 83.3% over the frame with 1,152-pixel buffers; steepest lines 61.1% even with 768 x 768 (fill-limited) | open: rows are fetched and sent again on every line (spec 11.2) | `model/fetch_envelope.py` (commit 73911f8), bench `top_edge` (9d2cf86) |
| Core clock, lane, routed | 909 ps | setup -2.2 ps, hold -2.3 ps (sign-off, routed, no ECO round) | open | run `lane_07` (RTL 3df33e4, flow e645ca7), `runs/signoff.csv` |
| Core clock, top | 909 ps | placed -5.0 ps (run `top_07`); after the tree -24.9 ps, global route -36.8 ps (run `top_09`); routed -61.7 ps setup (96 endpoints), hold -28.1 ps (one scan input), sign-off's timing checks | open | runs `top_07` and `top_09` (RTL e645ca7, flow c512e9f, memories moved by the script of fa889ac) |
| Lane size | 28,000 cells | 64,864 cells at synthesis, `FRAC_W` 16 | over the estimate | run `lane_07` (3df33e4) |
| Top size | 15,000 cells | 71,244 cells at synthesis with buffers | over the estimate and the size bar | run `top_05` (87bff34) |
| Lane utilization, routed | 52% | 52.5% | met | run `lane_07` (e645ca7) |
| SLVT share | at most 28% of cells | lane 11.4%, top 11.7%, chip 11.4% of 379,097 cells, routed | met | runs `lane_07` (e645ca7) and `top_09` (c512e9f) |
| Clock skew, lane | 100 ps | 98.7 ps slow, 85.1 ps fast | met | run `lane_07` (e645ca7) |
| Insertion delay and skew, flat | 600 ps and 100 ps | lane alone 372.3 ps and 98.7 ps slow; flat through the routed top 657.9 ps and 196.7 ps slow (setup -29.6 ps, hold -72.0 ps flat) | open at the top | runs `lane_07` (e645ca7), `top_09` (c512e9f), `make flat-sta-top` |
| Static IR drop, lane | 0.5% of the 3% | VDD 0.48%, VSS 0.99% (the rail beside a bank's grid halo) | open (VSS) | run `lane_07`, `runs/signoff.csv` |
| Clock trunks on M5 and above | held | trunk wire on M2 to M4 beyond pin access: 202.3 um in the lane, 162.8 um in the top | open | runs `lane_07` (e645ca7), `top_09` (c512e9f) |
| Padding | one site each side | 0 of 7,996 padded cells without it in the lane, 0 of 9,974 in the top | met | runs `lane_07` (e645ca7), `top_09` (c512e9f) |
| M7 reserve on the top | a third free | all 2,652 reserved tracks free; 97.6% of all M7 tracks free of signal and clock wiring | met | run `top_09` (c512e9f) |
| Scan shift | every chain | lane: 4 chains of 2,116 and 2,117 flops pass on the routed netlist; top: 9 chains passed at placement (run `top_04`) | met at the lane | `make scan-shift-lane` on `lane_07` (fa889ac) |
| Four-state reset | no unknown control output | 0 unknown in 84,134 samples over six phases | met | `make reset-xcheck` on the RTL of e645ca7 |
| Mutants | 26 of 30 and 14 of 20 in control | top 28 of 30 and 15 of 20, lane 30 of 30 and 20 of 20, over the ten runs that passed then | not judged by the committed configuration while two runs fail | bench of commit 796ebee, with a configuration that left the failing runs out |
| Coverage | 90% of lines and branches | top 98.9% lines, 96.8% branches; lane 100% and 99.0%, over the ten runs that passed then | not judged by the committed configuration while two runs fail | as for mutants |
| Bench run time | 40 s for all runs | 94 s for the twelve runs, 115 s on a loaded machine (656,730 simulated cycles, 18.8% fewer than before) | open: the two figure runs alone take about 34 s | sign-off bench check, commit 9d2cf86 |
| Sign-off | SIGNOFF PASS at every level | lane: whole run recorded, SIGNOFF FAIL (18 checks pass; fails routing on a stale pending row, slack, clocks, electrical; open bench, coverage, mutants, gatesim, ir); top: not run | open | lane run recorded at c512e9f in `runs/signoff.csv`; `signoff/pending` |

Both levels are well above the requirements' size estimates with their
function complete; `FRAC_W` is at its smallest accepted value. Open items
stand in `signoff/pending` with their figures.

## RTL freeze

The RTL is frozen at commit e645ca7, the RTL of the routed lane and top.
A later change needs a reason from a report, a review or a failing test.
One is known: the table access handshake must keep its acknowledge through
a short core reset (review row R22, bench run `cdc_resets`).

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
| `make lane-eco`, `make lane-eco2` | the two ECO rounds on the routed lane (out of the sign-off chain while the first stops on DRT-1231) |
| `make top-eco` | an ECO round on the routed top (not yet run) |
| `make top-memory-tracks` | moves spine memories placed off the M4 pitch onto it in a global-route database (run `top_09`) |
| `make lane-abstract` | the lane's LEF and Liberty, one corner a session |
| `make top-legal top-repair` | the top through legal placement and a setup repair |
| `make top-cts top-grt top-route top-final` | the top's clock tree, routing and GDS |
| `make own-checks-lane own-checks-top` | utilization, SLVT share, the three rules and flat timing with skew and insertion |
| `make scan-shift reset-xcheck` | the scan shift simulation of every chain and the four-state reset simulation |
| `make -k signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the checks above |
