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

![Routed lane](runs/lane_09_routed.png)

The picture is the routed lane of run `lane_09` (ECO round): the eight
tile-cache banks stand in two groups in the west half, each pair of columns
facing a shared channel, and the map and filter pipeline fills the east half
up to the port edge that faces the spine. The routed top of run `top_13`
(ECO round) is in `runs/top_13_routed.png`: the four lanes around the spine,
the staging buffers at its north end and the merges at its south end
(earlier tops in `runs/top_12_routed.png`, `runs/top_11_routed.png` and
`runs/top_07_placed.png`).

**Status: not signed off.** The specification, models, RTL and bench are
complete. Eleven of the bench's twelve runs pass; the steepest lines' issue
rate (61.14% against 95%) fails as a listed miss after a third attempt at
its cause, and while it fails the sign-off command judges neither coverage
nor mutants. The RTL was frozen at commit e645ca7; two later changes, the
table handshake fix and the distributed core reset, followed from a failing
bench run and a sign-off report (section RTL freeze).

The lane's sign-off takes its ECO round (run `lane_09`, ECO variant, with
the grid halo, clock tree and trunk rule of commit 6a95608). Setup, hold,
slew, the port registers' skew, DRC, LVS and equivalence pass; the lane's
tree has 285.4 ps of insertion and 30.1 ps of skew at SS, within its share
of the flat budget. Its open items are the VSS drop at the clock tree
buffers (0.561% against 0.5%) and 113.9 um of clock trunk wire below M5,
besides the bench items above. Its whole `signoff run` ends SIGNOFF OPEN,
with every failing item on the pending list.

The top's latest run is `top_13` (RTL 61e8461, flow 250da30). It keeps the
synthesis and placement of run `top_12` and builds the clock tree again
against the routed lane views of run `lane_09`: the memories are held off
the macro tree and hang on the register tree's leaf nets, and every chain of
delay buffers ahead of the registers and the clock gates is trimmed to the
lanes' register arrival. It routed with no violation and took its ECO round.
Flat timing through both levels now holds the insertion and skew limits
(460.2 ps and 76.7 ps at SS, against 585.1 ps and 145.8 ps in run `top_12`)
and hold at both corners. On the ECO round, the sign-off command's whole run
ends SIGNOFF FAIL with 20 checks passing, DRC, LVS, equivalence,
crossings, the clocks, slew, power and routing among them. Setup misses by
16.4 ps on three broadcaster paths from `ent_row2` (to `fill_data` and
`fill_bank`), and hold is met. The one failing item that was not on the
pending list is the static drop: with each lane drawing its 99.1 mW it is
6.03% on VDD and 4.52% on VSS against 2.5%. The earlier 2.43% and 2.44% of
run `top_12` came from a run without the power check, in which the lanes
drew nothing, so the drop is open again and listed. Because the
placement was made with the lane abstract of lane_09's clock tree stage,
the sign-off finds the layout's lane obstructions different from the
routed lane's LEF, an item that a top synthesized against the routed views
clears. The RTL comparison's 934 open points were traced to registers that
synthesis merged, widened or copied into memory read ports
(`runs/top_12_rtl_comparison.rst`); the fixes wait for the next synthesis of
the top.

## Targets and measured results

Figures come from the run and commit named in the last column; each run's
record is under `runs/` and its row in `runs/runs.csv`. Timing is at the
slow corner with 5% OCV and 27 ps of setup uncertainty. Bench figures are
from the sign-off command's bench check on commits d50d62c and 0277573
(RTL 61e8461).
Figures that pass through the banks' typical-only timing and power views
are estimates.

| Target | Requirement | Measured | State | Source |
|---|---|---|---|---|
| Sustained issue rate, 16 mid-frame lines | at least 95% | 95.29% | met (small margin) | bench `workload`, commit d50d62c |
| Issue rate, 16 lines at the top edge | reported | 99.90% | reported | bench `top_edge`, commit d50d62c |
| Issue rate, steepest lines, 768 x 768 buffers | at least 95% | 61.14%; a candidate with six-entry bank queues and eight group buffers reaches 95.95% in the bench but misses timing by 635 ps in a trial synthesis (review R23 to R33) and is not in the RTL | open after a third attempt: the staging port blocked by runs of beats and words waiting for bank credit (`doc/model_results.rst`, section 5) | bench `top_edge`, commit d50d62c; `model/lane_fill_cycles.py` (commit b2ff6bd) |
| Latency, issue to pixel out | at most 28 cycles | 26 cycles | met | bench `workload`, commit d50d62c |
| Full frame at 120 Hz | 94.3% over the frame | port bound 83.3% over the frame with 1,152-pixel buffers; steepest lines 61.1% even with 768 x 768 | open: rows are fetched and sent again on every line (spec 11.2) | `model/fetch_envelope.py` (commit 73911f8), bench `top_edge` (d50d62c) |
| Core clock, lane, routed | 909 ps | setup +4.3 ps at SS, hold +7.9 ps at FF (sign-off, routed, after the ECO round) | met | run `lane_09` ECO round (RTL 3df33e4, flow 6a95608), `runs/signoff.csv` |
| Core clock, top | 909 ps | run `top_13` after its ECO round: setup -16.4 ps (3 broadcaster endpoints, paths from `ent_row2`), hold and slew met in every mode and corner; routed base -53.0 ps (34 endpoints) | open | run `top_13` (flow 250da30, lanes of run `lane_09`), whole sign-off, `runs/top_13_tree_memories.rst` |
| Lane size | 28,000 cells (planned 130,000 at RTL freeze) | 64,864 cells at synthesis, `FRAC_W` 16 | within the planned size | run `lane_07` (3df33e4), size table in the specification, section 1 |
| Top size | 15,000 cells (planned 126,000 at RTL freeze) | 72,244 cells at synthesis with buffers, 63,347 without buffers and ties | within the planned size | run `top_13` (61e8461), whole sign-off |
| Lane utilization, routed | 52% | 51.8% | met | run `lane_09` ECO round (6a95608) |
| SLVT share | at most 28% of cells | lane 12.7%, top 9.9%, chip 12.0% of 366,234 cells, routed | met | runs `lane_09` and `top_13` ECO rounds |
| Clock skew, lane | 100 ps (60 ps as the lane's share of the flat budget) | 30.1 ps slow, 35.4 ps fast; port registers within 13.0 ps of their mean | met | run `lane_09` ECO round (6a95608), `make flat-sta-lane` and sign-off |
| Insertion delay and skew, flat | 600 ps and 100 ps | flat through the routed top of run `top_13` (ECO round): 460.2 ps and 76.7 ps slow, 326.7 ps and 75.8 ps fast; flat setup -16.4 ps at SS on the top's worst path, with one AXI master path (-4.7 ps) that the top's own view meets, flat hold +11.8 ps slow and +7.1 ps fast (run `top_12`: 585.1 ps and 145.8 ps slow); lane alone 285.4 ps and 30.1 ps slow | met (flat setup open) | runs `lane_09` and `top_13` ECO rounds, `make flat-sta-top` |
| Static IR drop, lane | 0.5% of the 3% | VSS 0.561% and VDD 0.477%, both at a clock tree buffer; the drop beside the banks' grid halo (0.985% in run `lane_07`) is gone | open (VSS) | run `lane_09` ECO round, `runs/signoff.csv` |
| Static IR drop, top | 2.5% of the 3% | VDD 6.03%, VSS 4.52% from the specification's bump sources with each lane drawing its 99.1 mW, both worst inside a lane's outline; run `top_12`'s 2.43% and 2.44% came from an `--only` run without the power check, whose lanes drew nothing, and whether run `top_11`'s 2.75% and 3.00% counted the lanes was not read | open | run `top_13` ECO round, whole sign-off |
| Clock trunks on M5 and above | held | trunk wire on M2 to M4 beyond pin access: 113.9 um on 85 nets in the lane (72.8 um before its ECO round; 236.5 um in run `lane_07`), 173.1 um on 100 nets in the top (179.0 um in run `top_12`, 332.6 um in run `top_11`) | open | runs `lane_09` and `top_13` ECO rounds |
| Padding | one site each side | 0 of 7,996 padded cells without it in the lane, 0 of 10,017 in the top | met | runs `lane_09` and `top_13` ECO rounds |
| M7 reserve on the top | a third free | all 2,653 reserved tracks free; 97.7% of all M7 tracks free of signal and clock wiring | met | run `top_13` ECO round |
| Scan shift | every chain | lane: 4 chains of 2,116 and 2,117 flops; top: 9 chains, 45,480 flops through the four lanes; both on the routed netlists | met | `make scan-shift` on the ECO rounds of runs `lane_09` and `top_13` |
| Four-state reset | no unknown control output | 0 unknown in 84,134 samples over six phases | met | `make reset-xcheck` on the RTL of 61e8461 |
| Mutants | 26 of 30 and 14 of 20 in control | top 29 of 30 and 18 of 20 over the eleven runs that pass (three survivors argued equivalent in `signoff/pending`); lane 30 of 30 and 20 of 20 over the ten runs that passed before the handshake fix | not judged by the committed configuration while a run fails | RTL 61e8461 and benches d50d62c and 1e4ed38 (top), RTL e645ca7 (lane), with a scratch configuration that left the failing run out |
| Coverage | 90% of lines and branches | top 99.0% lines, 97.2% branches over eleven runs; lane 100% and 99.0% over ten | not judged by the committed configuration while a run fails | as for mutants |
| Bench run time | 40 s for all runs | 67 s (top) and 78 s (lane) of simulation for the twelve runs in `.ci/run` on a loaded machine; the runs take 520,000 clock cycles, 10.3% fewer than before set-up ran at a slower core clock, and the two figure runs alone take 227,000 | open: workload and top_edge alone need about 40 s | sign-off bench check in `.ci/run`, commit 0277573 |
| Hand-off views | GDS, LEF, Liberty, netlists, SPEF and SDC of each level, read back once | built by `make views` on the ECO rounds of runs `lane_09` and `top_13`; `make check-views` passes on both (LEF pins on their GDS pins, Liberty arcs within 1% or 0.5 ps of routed timing, cell and port counts, SDC port slacks equal to the project SDC's) | met | runs `lane_09` and `top_13` ECO rounds, commit 80824dc |
| Continuous integration | about 20 minutes | whole `.ci/run` 33 min 47 s from a clean clone with an empty HOME, with the top's detailed route beside it on the same machine (22 min without them in an earlier session) | near | `.ci/run`, commit 80824dc |
| Sign-off | SIGNOFF PASS at every level | lane ECO round of run `lane_09`: SIGNOFF OPEN, 23 checks pass, every failing item pending; top ECO round of run `top_13`: SIGNOFF FAIL, 20 checks pass, failed only the static drop (6.03%, now pending), open setup, the RTL comparison, the lane abstract and the bench items | open | lane recorded at commit 0277573 and the top at commit e0dd070 in `runs/signoff.csv`; the top's run read the pending list before the drop's row was added; `signoff/pending` |

Open items stand in `signoff/pending` with their figures.

## RTL freeze

The RTL was frozen at commit e645ca7, the RTL of the routed lane. A later
change needs a reason from a report, a review or a failing test. One has
followed, at commit f297c87: the table access handshake keeps its
acknowledge through a short core reset, because bench run `cdc_resets`
failed on a table write that took effect and still ended with
`apb_pslverr` (review row R22, record `runs/bench_cdc_resets_fault.rst`).
It changes top modules only (`ldc_cdc_handshake`, `ldc_fitter`,
`ldc_top`), so the lane's RTL is that of e645ca7. The four-state reset
simulation passes on it (0 unknown in 84,134 samples).

A second change distributes the core reset. The worst setup path of run
`top_10` (-119.0 ps) ran from the single core reset synchronizer through
about 840 ps of buffers and wire to a merge register, so each spine region
(north, middle, south) and each lane pin now takes its own registered copy
of the synchronized reset (specification section 9.4). The same change
keeps the registers `u_gaze_capture*.ready_q` and `u_axi_master.rready_q`,
which synthesis merged with the other copies, because the sign-off RTL
comparison found them without a partner. It changes top modules only
(`ldc_top`, `ldc_gaze_capture`, `ldc_axi_master`). Eleven of the twelve
bench runs pass on it as before (workload 95.29%, latency 26 cycles), and
the four-state reset simulation passes (0 unknown in 84,134 samples).

A third change keeps registers under their RTL names, because the sign-off
RTL comparison of run `top_13` found 634 registers' next states and 58
macro inputs differing and 173 registers without a partner, all traced to
registers that synthesis merged, widened or folded into memory read ports
(record `runs/top_12_rtl_comparison.rst`). Keep attributes hold the lanes'
configuration copies (each lane's valid in a block of its own), the fetch
stride, the broadcasters' area read address and the operand, tag and result
stages of the map units and the fitter; `slot_release` is a packed array;
synthesis runs with `-nordff`. It changes top modules only
(`ldc_frame_ctrl`, `ldc_fetch`, `ldc_broadcaster`, `ldc_map_unit`,
`ldc_fitter`) and no function: eleven of the twelve bench runs pass as
before (workload 95.29%, latency 26 cycles), and the four-state reset
simulation passes (0 unknown in 84,134 samples).

A candidate change for the steepest lines (six-entry bank write queues and
eight group buffers in the broadcaster) passes all twelve bench runs, but
its review found a 635 ps miss in a trial synthesis of the new word choice
and about 22,900 more top cells (design review, rows R23 to R33), so it is
not in the RTL.

## Repository

| Folder | Content |
|---|---|
| `doc/` | specification, port and register interface, design review, model results, integration notes |
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking top-level testbench and its reference model |
| `tests/` | unit benches (`tests/unit`) and generated reference vectors (`tests/cases`) |
| `model/` | Murphi models of the slot protocol, the bit-exact Python reference model, the fetch envelope and the fill cycle model |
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
the mutant check at both levels, the lane's flow through global placement,
the floorplan, scan and supply check and `signoff run --early` on that
placement, and the top's synthesis with black-box lanes followed by
`signoff run --early` on that netlist. Without the bench and the mutants it
takes about 20 minutes on the build machine, most of it in the two
syntheses and the lane's global placement. Legal placement and the later
stages run in `make signoff`.

| Target | Does |
|---|---|
| `make bench` | the bench at both levels |
| `make mutants` | the sign-off command's mutant check at both levels |
| `make model` | the Murphi models and the reference-vector check (outside CI) |
| `make lane-legal lane-repair` | the lane through legal placement and a setup repair |
| `make lane-cts lane-grt lane-route lane-final` | the lane's clock tree, global and detailed routing, and GDS |
| `make lane-eco`, `make lane-eco2` | the ECO round on the routed lane, which sign-off and the top take, and a second round from the first one's sign-off extraction (not run) |
| `make top-eco` | the ECO round on the routed top, which sign-off and the own checks take |
| `make top-memory-tracks` | moves spine memories placed off the M4 pitch onto it in a global-route database (run `top_09`) |
| `make lane-abstract` | the lane's LEF and Liberty that the top reads, one corner a session, without driving cells |
| `make views`, `make check-views` | the hand-off views of both levels in `build/views` and their read-back check |
| `make top-legal top-repair` | the top through legal placement and a setup repair |
| `make top-cts top-grt top-route top-final` | the top's clock tree, routing and GDS |
| `make own-checks-lane own-checks-top` | utilization, SLVT share, the three rules and flat timing with skew and insertion |
| `make scan-shift reset-xcheck` | the scan shift simulation of every chain and the four-state reset simulation |
| `make -k signoff` | every level from a clean checkout to GDS, the sign-off command on each, and the checks above |

Every make run first gives each tracked file whose content the build
folder has seen the time at which it first saw that content
(`scripts/content_times.py`, table `build/content_times.json`). A build
folder kept from an earlier session is then judged by content after a new
checkout: a stage is redone only when the content of its inputs changed,
and a long run such as `make -k signoff` goes on from its last finished
stage in a later session.
