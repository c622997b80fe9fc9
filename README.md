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

![Routed lane](runs/lane_12_routed.png)

The picture is the routed lane of run `lane_12` (ECO round): the eight
tile-cache banks stand in two groups in the west half, each pair of columns
facing a shared channel, and the map and filter pipeline fills the east half
up to the port edge that faces the spine. The red strips are the placement
blockages at the row ends without a via stack. The top of run `top_22`
reads this lane's views. The routed top of run `top_25b` (ECO round, RTL
of the sixth change) is in `runs/top_25b_routed.png`: the four lanes
around the spine, the staging buffers at its north end, the merges at its
south end and the gaze capture at the west end of the channel between
lanes 0 and 2 (earlier tops in `runs/top_24_routed.png`,
`runs/top_23_routed.png`, `runs/top_22_routed.png`, `runs/top_19_routed.png`, `runs/top_17_routed.png`, `runs/top_14_routed.png`,
`runs/top_13_routed.png`, `runs/top_12_routed.png`, `runs/top_11_routed.png`
and `runs/top_07_placed.png`; the lane of run `lane_11`, which `top_19`
read, in `runs/lane_10_routed.png`).

**Status: not signed off.** The specification, models, RTL and bench are
complete. Eleven of the bench's twelve runs pass; the steepest lines' issue
rate (70.86% against 95%) fails as a listed miss after a fourth attempt at
its cause, and while it fails the sign-off command judges neither coverage
nor mutants. The RTL was frozen at commit e645ca7; six later changes, the
table handshake fix, the distributed core reset, the registers kept under
their RTL names, the mends of six defects found at the top's ports, the
planner's search register without a constant bit and the mends of the slot
ring stop and of a frame start lost to `presetn`, followed from failing
bench runs and sign-off reports (section RTL freeze).
The layout runs named below were made on the RTL before the six mends,
except where a run says otherwise. The layout of the sixth change's RTL
(commit d8f5a47), run `top_25b`, is routed and through its ECO round, and
its whole sign-off fails on 8.5 ps of setup, two slew pins, the AXI port
registers' skew and one router spacing violation. These four items now
stand in `signoff/pending` as listed misses with their figures; the
sign-off was not run again after the rows were added. The targets table gives
its figures, and those of run `top_24` (RTL before the sixth change, whose
sign-off failed only on stale pending rows) beside them where they differ.

The lane's latest sign-off is that of run `lane_12` (RTL 3df33e4, flow
806d998, ECO round of 4a736d4; record `runs/top_21_eco_sources.rst`). It keeps the
row ends beside the banks free of cells up to their first via stack, where
a tree buffer had drawn its current from one stack only, and its static
drop is met on both rails (VDD 0.322%, VSS 0.338%; run `lane_11`: VSS
0.561%). Setup (+5.1 ps), hold (+5.5 ps), slew, the port registers' skew,
DRC, LVS and equivalence pass, and the lane's tree has 281.0 ps of
insertion and 33.1 ps of skew at SS, within its share of the flat budget.
Its first whole `signoff run` ended SIGNOFF FAIL only on the static drop's
pending row, under which nothing failed any more (removed); run again, it
ends SIGNOFF OPEN with 24 checks passing, open only on the bench items. Its open items are
123.48 um of clock trunk wire below M5 and the bench items above. Run
`lane_13` rebuilt it from the committed flow on a new build machine (flow
ef0fffb, ECO round of one pass); its whole `signoff run` ends SIGNOFF OPEN
with 24 checks passing and gives every sign-off figure of `lane_12` again
(setup +5.1 ps, hold +5.5 ps, static drop 0.338%, cell area 10,059.5 um2),
while its own checks were not run again. The top of run `top_22` read the
views of `lane_12`, and run `top_23` those of `lane_13`.

Run `top_23` lays out the RTL of the six mends (RTL of commit 46e7418,
flow of commit ccb5973, lanes of run `lane_13`; record
`runs/top_23_rtl_mends.rst`, picture `runs/top_23_routed.png`). The top
grows to 92,238 cells at synthesis. Its tree stage splits each branch
buffer that drives more than 12 leaf buffers (14 split), and its staging
buffers stand 26 um from the north edge with an 18 um channel between
them, since the first attempt (`top_23a`) overflowed in global routing
along the west buffer's pin edge and never cleared. Global routing ends
with no overflow and -9.1 ps of setup, detailed routing with no violation
(70 minutes, 38.2 GB at peak), and the routed base reads -53.0 ps of setup
(TNS -3,162.7 ps) and 481 pins over the 320 ps slew bar in the flow's final
report. Its ECO round, own checks, scan shift and hand-off views were not
run. The whole `signoff run` on the routed base (`-D variant=base`) ends SIGNOFF FAIL with 18 checks passing (DRC on the 329 of 1,643 windows that the command drew, LVS, routing, equivalence and the timing constraints among them): setup -53.0 ps at SS (248 endpoints, worst inside `u_broadcaster0`'s read-ahead buffer) and 481 slew pins, both left for the ECO round; hold meets; the VSS drop is 2.68% against 2.5% at lane 3; the RTL comparison finds `u_planner*.low_pair_q[22]` dropped by synthesis; the die, 160,540 um2, is over its 157,000 um2 goal; the AXI and gaze port registers' skew is open (68 of 466, worst 58.8 ps, against 89 and 69.3 ps on `top_22`); the levels check stays open on the lane's SIGNOFF OPEN.

Run `top_24` (RTL of commit 0adcb0a, flow of commits a85347e and 6944bd3, lanes of run `lane_13`; record `runs/top_24_closure.rst`, picture `runs/top_24_routed.png`) supersedes `top_23` and is the latest top on the RTL before the sixth change: spine and placement density 0.65 (die 156,537 um2), the gaze region's leaf groups tapped higher in the tree, the planner's search register without its constant bit. Its ECO round of two passes ends at setup +3.1 ps and hold +8.2 ps in its own extraction. The whole `signoff run` on it ends SIGNOFF FAIL only on six stale pending rows of `top_23` (setup, slew, port skew, VSS drop, RTL comparison, die area), under which nothing fails and which were removed after the run, and stays open on the levels and bench items; DRC, LVS, routing, equivalence and power pass. The run was not made again after the rows were removed. Its own checks pass except the clock trunk rule (206.90 um of trunk wire below M5), flat timing passes (skew 78.9 ps, insertion 506.2 ps at SS), and the scan shift simulation passes; its hand-off views were not built. The targets table gives `top_24`'s figures beside those of run `top_25b` where they differ.

Run `top_25` lays out the RTL of the sixth change (commit d8f5a47, the
raised limit and the aborted copy start; record
`runs/top_25_ring_presetn.rst`). Its global route did not converge: the
overflow stayed between 134 and 1,131 gcell edges over seven rounds of 30
iterations, all of it in the strip between the staging buffers and the north
edge, and the run was stopped. Run `top_25b` places the staging buffers 30 um
from the north edge instead of 26 um (commit 37e8c53). Its global route
ends with no overflow after 25 extra iterations, at +0.04 ps of setup and
-20.3 ps of hold on scan inputs after its repair. Detailed routing ends
with no violation (101 minutes, 38.9 GB), and the flow's final report reads
-228.6 ps of setup (TNS -35,463 ps) on the routed base, worst inside
`u_broadcaster1` through two BUFx2 cells with 290 and 505 ps of slew at
their loads; the ECO round's own extraction counted 1,507 pins over the slew
limit where the placement estimate saw 213. The ECO round (`make top-eco`,
three passes, 221 minutes) ends at -8.5 ps of setup, +8.1 ps of hold and 8
pins over 320 ps in its own extraction (passes 1 and 2: -33.9 and -22.5
ps). The whole `signoff run` on it ends SIGNOFF FAIL with 20 checks passing:
setup -8.5 ps at SS on 13 endpoints (TNS -45.8 ps), the worst five of them
`run_start` registers of `u_axi_master`'s eye 0 fed from `u_fetch0`, 2 slew pins at SS (worst 393.6 ps), the AXI port registers'
skew (20 of 466 over 45.45 ps, worst 77.1 ps at `u_axi_master.wdata_q[73]`,
which the round's late-sink rule moved to a later leaf) and one M2 spacing
violation between a net and `u_broadcaster0`'s staging memory; hold (+8.1
ps), DRC, LVS, the static drop (VDD 2.02%, VSS 1.92%), equivalence, the RTL
comparison, power and the die goal (156,931 um2) pass, and the levels and
bench items stay open. Its own checks fail on the flat skew (112.2 ps
against 100 ps, at the same moved register) and the clock trunk rule
(218.30 um), and pass SLVT share, padding and the M7 reserve; the scan shift
simulation passes (49,739 flops). Record `runs/top_25_ring_presetn.rst`,
picture `runs/top_25b_routed.png`. The four failing items stand in
`signoff/pending` with these figures. A second ECO round from the sign-off
extraction, with the late-sink moves held within the port skew bar, was
not run, nor was a rule written to reroute the net beside the staging
memory; the hand-off views were not built on it.

The top's latest run with an ECO round before it is `top_22` (RTL of commit e83609b, flow of commits
ca471b4 and ef0fffb, lanes of run `lane_12`'s ECO round; record
`runs/top_22_gaze_region.rst`). Against run `top_19`, the gaze capture
registers, the gaze ports' reset synchronizers and the logic between them
and the gaze ports stand in a region at the west end of the channel
between lanes 0 and 2, beside their ports, where `top_19` had them in the
spine 220 um away; and each ECO pass buffers halfway the nets that are over
the slew aim in its extraction but not in the placement estimate that its
repair uses. Its ECO round ran two passes (`ECO_PASSES=2` on the command
line; the committed default is three). The sign-off command's whole run on
it ends SIGNOFF FAIL: setup (+10.0 ps at SS), hold (+8.0 ps at FF) and slew
(worst 297.6 ps) now meet, and their checks failed only on the pending rows
left from `top_19`, which nothing failed under and which were removed after
the run; DRC, LVS, the static drop (VDD 2.17%, VSS 1.69%), routing,
equivalence and the RTL comparison pass. The clock check fails on the AXI
port registers' skew (89 of 466 over 45.45 ps, worst 69.3 ps), and the
levels check on the lane's recorded report (run `lane_12`'s first sign-off,
which failed only on its stale static drop row; the lane's sign-off run
again after the top's ends SIGNOFF OPEN, 24 checks passing). Flat timing
through both levels meets setup and hold in both modes at SS and FF, and
fails on the tree's skew, 112.1 ps against 100 ps, with the latest register
at the spine's north end on one of the 31 leaf buffers of a single
last-level tree buffer (`top_19`: 67.4 ps). The scan shift simulation
passes through all nine chains. The hand-off views were built on it, and
their read-back check fails on the clock to output of `pix1_valid` at TT
and FF (22.28 and 16.88 ps under the routed timing), a listed miss; the gaze
ready arcs that failed on `top_19`'s views pass. Run `top_19` (views of `lane_11`) remains
on record with setup -9.7 ps on the gaze paths, two slew pins and the tree
within its bar; the ECO rounds `top_20` and `top_21` on its base are in
`runs/top_21_eco_sources.rst`.

## Targets and measured results

Figures come from the run and commit named in the last column; each run's
record is under `runs/` and its row in `runs/runs.csv`. Timing is at the
slow corner with 5% OCV and 27 ps of setup uncertainty. Bench figures are
from the sign-off command's bench check on commits d50d62c and 0277573
(RTL 61e8461), and again on commit d8f5a47 (15 of 16 items, workload
97.54%, latency 26 cycles, top_edge 70.86%).
Figures that pass through the banks' typical-only timing and power views
are estimates.

| Target | Requirement | Measured | State | Source |
|---|---|---|---|---|
| Sustained issue rate, 16 mid-frame lines | at least 95% | 97.54% with whole bursts, the worse AXI order (97.66% with the IDs alternating at every beat); before the broadcaster's read-ahead buffer 83.98% with whole bursts | met | bench `workload`, commit 2b528a3 (RTL b7570ff) |
| Issue rate, 16 lines at the top edge | reported | 99.91% in both AXI orders | reported | bench `top_edge`, commit 2b528a3 |
| Issue rate, steepest lines, 768 x 768 buffers | at least 95% | 70.86% in both AXI orders (61.14% before the read-ahead buffer) | open after a fourth attempt: words waiting for bank credit while footprint reads hold the banks, 26.3% of the fill bus (`doc/model_results.rst`, section 5) | bench `top_edge`, commit 2b528a3; `model/lane_fill_cycles.py` (commit 2f13dff) |
| Latency, issue to pixel out | at most 28 cycles | 26 cycles in both AXI orders | met | bench `workload`, commit 2b528a3 |
| Full frame at 120 Hz | 94.3% over the frame | port bound 83.3% over the frame with 1,152-pixel buffers; steepest lines 61.1% even with 768 x 768 | open: rows are fetched and sent again on every line (spec 11.2) | `model/fetch_envelope.py` (commit 73911f8), bench `top_edge` (d50d62c) |
| Core clock, lane, routed | 909 ps | setup +5.1 ps at SS, hold +5.5 ps (sign-off, routed, after the ECO round); run `lane_11`, read by the top: +4.3 ps and +6.5 ps | met | run `lane_12` ECO round (RTL 3df33e4, flow 806d998, ECO script 4a736d4, on 14 threads), `runs/signoff.csv` |
| Core clock, top | 909 ps | run `top_25b` after its ECO round (three passes): setup -8.5 ps at SS on 13 endpoints (TNS -45.8 ps), hold +8.1 ps at FF, 2 pins over the 320 ps slew bar at SS (worst 393.6 ps) (sign-off); routed base -228.6 ps (ORFS final report); run `top_24` (RTL 0adcb0a, before the sixth change): +3.1 ps, +8.2 ps, worst slew 301 ps | open on the RTL of d8f5a47 (met on `top_24`'s RTL) | runs `top_25b` (RTL d8f5a47, flow 37e8c53, ECO round at ee3a488, lanes of run `lane_13`; whole sign-off, `runs/top_25_ring_presetn.rst`) and `top_24` (`runs/top_24_closure.rst`) |
| Lane size | 28,000 cells (planned 130,000 at RTL freeze) | 64,864 cells at synthesis, `FRAC_W` 16 | within the planned size | run `lane_07` (3df33e4), size table in the specification, section 1 |
| Top size | 15,000 cells (planned 126,000 at RTL freeze) | 94,045 cells at synthesis with buffers (92,213 on `top_24`; 73,935 before the six mends, 64,865 then without buffers and ties); die 156,931 um2 against its 157,000 um2 goal | within the planned size and the die goal | run `top_25b` (d8f5a47), whole sign-off |
| Lane utilization, routed | 52% | 51.8% (the same in run `lane_11`) | met | run `lane_12` ECO round |
| SLVT share | at most 28% of cells | lane 12.7%, top 11.3%, chip 12.3% of 392,736 cells, routed | met | runs `lane_12` and `top_25b` ECO rounds, `make own-checks-top` |
| Clock skew, lane | 100 ps (60 ps as the lane's share of the flat budget) | 33.1 ps slow, 40.3 ps fast (run `lane_11`: 30.0 and 35.5 ps); port registers within their bar at sign-off | met | run `lane_12` ECO round, `make own-checks-lane` and sign-off |
| Insertion delay and skew, flat | 600 ps and 100 ps | flat through the routed top of run `top_25b` (ECO round): 544.7 ps and 112.2 ps slow, 386.4 ps and 109.8 ps fast, latest at `u_axi_master.wdata_q[73]`, which the round's late-sink rule moved to a later leaf; flat setup -8.5 ps (func, slow), hold +6.6 ps (fast), `FLAT_STA FAIL`; port registers' skew at sign-off 77.1 ps (20 of 466 over the 45.45 ps bar); run `top_24`: 506.2 ps and 78.9 ps, port skew 26.9 ps | open on `top_25b` (met on `top_24`) | run `top_25b` ECO round, `make flat-sta-top` and sign-off |
| Static IR drop, lane | 0.5% of the 3% | VDD 0.322%, VSS 0.338% (est.) with placement blockages at the row ends without a via stack; run `lane_11`, read by the top: VSS 0.561% and VDD 0.477% at a tree buffer at such a row end (0.985% in run `lane_07` beside the banks' grid halo) | met on `lane_12` | run `lane_12` ECO round, whole sign-off; `runs/top_21_eco_sources.rst` |
| Static IR drop, top | 2.5% of the 3% | run `top_25b`: VDD 2.02% at lane 1, VSS 1.92% at lane 3, from the specification's bump sources with each lane drawing its 99.55 mW (est.); run `top_24`: VDD 2.14%, VSS 1.98%; run `top_23`: VSS 2.68% at lane 3 | met | run `top_25b` ECO round, whole sign-off |
| Clock trunks on M5 and above | held | trunk wire on M2 to M4 beyond pin access: 123.48 um on 77 nets in the lane, 218.30 um on 145 nets in the top (`top_24`: 206.90 um on 149 nets) | open | runs `lane_12` and `top_25b` ECO rounds, `make own-checks-top` |
| Padding | one site each side | 0 of 7,996 padded cells without it in the lane, 0 of 12,962 in the top | met | runs `lane_12` and `top_25b` ECO rounds |
| M7 reserve on the top | a third free | all 2,694 reserved tracks free; 92.2% of all M7 tracks free of signal and clock wiring | met | run `top_25b` ECO round |
| Scan shift | every chain | lane: 4 chains of 2,116 and 2,117 flops (run `lane_12`); top: 49,739 flops, all on chains through the four lanes, `SCAN_SHIFT PASS` on the routed netlist of run `top_25b` | met | `make scan-shift` on the ECO rounds of runs `lane_12` and `top_25b` |
| Four-state reset | no unknown control output | 0 unknown in 83,068 samples over six phases | met | `make reset-xcheck` on the RTL of d8f5a47 |
| Mutants | 26 of 30 and 14 of 20 in control | top 29 of 30 and 18 of 20 over the eleven runs that pass (three survivors argued equivalent in `signoff/pending`); lane 30 of 30 and 20 of 20 over the ten runs that passed before the handshake fix | not judged by the committed configuration while a run fails; the check's run without a mutant fails on every run, because Verilator misreads the part-selects that Yosys writes for one write of the broadcaster's group buffer (`signoff/pending`) | RTL 61e8461 and benches d50d62c and 1e4ed38 (top), RTL e645ca7 (lane), with a scratch configuration that left the failing run out |
| Coverage | 90% of lines and branches | top 99.0% lines, 97.2% branches over eleven runs; lane 100% and 99.0% over ten | not judged by the committed configuration while a run fails | as for mutants |
| Bench run time | 40 s for all runs | 106 s of simulation for the top's twelve runs in `.ci/run` beside the top's global route (67 s on 0277573 before the runs `falling_ring` and `presetn_start` were added); the lane's runs were not timed again | open: workload and top_edge alone need about 40 s | sign-off bench check in `.ci/run`, commit d8f5a47 |
| Hand-off views | GDS, LEF, Liberty, netlists, SPEF and SDC of each level, read back once | top: built by `make views-top` on the ECO round of run `top_22`; `make check-views-top` fails on 2 Liberty arcs, the clock to output of `pix1_valid` at TT and FF (22.28 and 16.88 ps under the routed timing against a 1% bar; within it at SS); every other arc, among them the gaze ready arcs that failed on `top_19`'s views, the LEF, netlist and SDC pass; `make figures-top` wrote its figures; lane: built and checked (pass) on the ECO round of run `lane_11` | open (top Liberty, 2 arcs) | runs `lane_11` and `top_22` ECO rounds |
| Continuous integration | about 20 minutes | whole `.ci/run` 38 min 17 s from a clean clone with an empty HOME, the machine otherwise idle, with the RTL lint and the fitter's unit bench (27 min 57 s on 6c52558 without them, on an earlier build machine) | open | `.ci/run`, commit b0b8385 |
| Sign-off | SIGNOFF PASS at every level | top ECO round of run `top_25b` (RTL d8f5a47): SIGNOFF FAIL with 20 checks passing; fails setup (-8.5 ps), slew (2 pins), the AXI port registers' skew (77.1 ps) and routing (one M2 spacing violation beside `u_broadcaster0`'s staging memory), which now stand in `signoff/pending` as listed misses (rows added after the run, which was not made again); DRC, LVS, equivalence, the RTL comparison (24 of 49,008 compare points on random cycles), the static drop, power and the die goal pass; open the levels check (the lane's recorded report is OPEN and predates three files of the sixth change) and the bench, coverage, gatesim and mutant items (the mutant check ends in an error: its run without a mutant fails the workload on the RTL as Yosys reads it); run `top_24` (RTL 0adcb0a) failed only on six stale pending rows of `top_23`; lane ECO rounds of runs `lane_12` and `lane_13`: SIGNOFF OPEN, 24 checks pass, open only the bench, coverage, mutants and gatesim items of the steepest lines; `signoff run --release` on the lane of run `lane_11`: SIGNOFF FAIL (a release run admits no open item); the top's release run was not made | open | `runs/signoff.csv`; `signoff/pending`; release run of commit 8b6fac8 |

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

A fourth change mends six defects found by driving the top's ports, each
with a bench test that fails on the RTL before it and passes after it
(commits cb0bab8 to 2b528a3). The broadcaster reads up to 12 beats ahead
into a buffer of flip-flops, so that a segment's beats arriving in one run
no longer stop the broadcast (sustained workload with whole AXI bursts
83.98% before, 97.54% after). The planner halves an interval's step while
the interval touches more than eight segment columns and holds eight open
segments (four before, the lowest closed early), a release point is the
last pair that reads the segment, and a limit follows every segment close,
also at a line end, so that the slot ring no longer stops at STEP 400 or at
a line end. The fetch unit compares release points and progress by frame
bit, so that a frame after a one-line frame starts. A table write that an
`rst_n` pulse aborts no longer opens a table load. The specification
(sections 5.1 to 5.3, 7.2, 7.3, 9.2 and 11.4), the Murphi models, the
reference model and the fill cycle model follow the new rules. It changes
top modules only (`ldc_planner`, `ldc_fetch`, `ldc_broadcaster`,
`ldc_apb_regs`), so the lane's RTL is unchanged; the top grows to 92,238
cells at synthesis. A lens beyond the planner's bound (a pair whose colors
span more than eight segments, or source columns that fall along a line)
still closes segments early, a listed limit of its output (`planner_bound` in
`signoff/pending`).

A fifth change, at commit 0adcb0a, keeps only the index within each half
in the last register level of the planner's lowest-column search, the half
itself giving the index's top bit. The upper half's index bit 2 was a
register always at 1, which synthesis replaced by a tie cell, and the
sign-off RTL comparison of run `top_23` found it without a partner and the
planners' `pick[2]` differing. No function changes: the planner bench (417
frames), the bench's eleven passing runs and the four-state reset
simulation (0 unknown in 83,068 samples) give the same results.

A sixth change, at commit d8f5a47, mends two defects found at the top's
ports, each with a bench test that fails on the RTL before it and passes
after it. Where a line's segments close out of the order in which its
intervals need them (source columns falling along the line), a limit could
need more segments than the 14 slots hold, and the ring stopped for good
(bench `falling_ring`: 79 bursts and no frame before). The fetch unit now
raises the limit to the waiting slot's release point once nothing else can
free it, and leaves unfetched a segment whose release point the limit has
passed (specification section 5.3; one raise and three frames after). A
core-side start of the configuration handshake that met the serving side's
ready falling under `presetn` was dropped, and the core waited in the copy
for good (bench `presetn_start`); such a start now ends at once in an
abort. It changes top modules only (`ldc_fetch`, `ldc_cdc_handshake`). The
bench's other runs give the same results as before.

A candidate change for the steepest lines (six-entry bank write queues and
eight group buffers in the broadcaster) passed all twelve bench runs before
the read-ahead buffer, but its review found a 635 ps miss in a trial
synthesis of the new word choice and about 22,900 more top cells (design
review, rows R23 to R33), so it is not in the RTL.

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

It runs Verilator's lint with every warning on both levels' RTL (`make
lint`, which fails on any warning but five unused package sizes, and
which also lints the top once with the fitter's `tbl_busy` driver removed
and fails unless the lint reports it), the fitter's unit bench (`make
unit-fitter`, which also runs the bench once on that seeded fault and
fails unless the bench fails there; both seen to fail on the RTL without that line, record
`runs/lint_fitter_fault.rst`), the bench at both levels (`signoff run --only
lock,design,bench`), the mutant check at both levels, the lane's flow through global placement,
the floorplan, scan and supply check and `signoff run --early` on that
placement, and the top's synthesis with black-box lanes followed by
`signoff run --early` on that netlist. Without the lint, the fitter bench, the bench and the mutants it
takes about 20 minutes on the build machine, most of it in the two
syntheses and the lane's global placement. Legal placement and the later
stages run in `make signoff`.

| Target | Does |
|---|---|
| `make lint` | Verilator lint of both levels' RTL with every warning, and of the top with one seeded undriven net |
| `make unit-fitter` | the fitter's unit bench against a reference fit, and once more on a fitter whose `tbl_busy` has no driver |
| `make bench` | the bench at both levels |
| `make mutants` | the sign-off command's mutant check at both levels |
| `make model` | the Murphi models and the reference-vector check (outside CI) |
| `make lane-legal lane-repair` | the lane through legal placement and a setup repair |
| `make lane-cts lane-grt lane-route lane-final` | the lane's clock tree, global and detailed routing, and GDS |
| `make lane-eco`, `make lane-eco2` | the ECO round on the routed lane (repair, route and extraction in passes until it meets, three at most; on the top, input capture registers that miss setup move to later leaves in each pass), which sign-off and the top take, and a second round from the first one's sign-off extraction (not run) |
| `make top-eco` | the ECO round on the routed top, which sign-off and the own checks take; with `TOP_ECO_FROM=eco TOP_ECO_VARIANT=eco2 TOP_ECO_SPEF=DIR ECO_SETUP_MARGIN=30` a second round from a sign-off extraction with a setup margin (outside the chain) |
| `make top-memory-tracks` | moves spine memories placed off the M4 pitch onto it in a global-route database; it runs at commit fa889ac, written for run `top_09`'s database (flow c512e9f); from that commit on the floorplan generator places them on the pitch, so later runs do not call it |
| `make lane-abstract` | the lane's LEF and Liberty that the top reads, one corner a session, without driving cells |
| `make views`, `make check-views` | the hand-off views of both levels in `build/views` and their read-back check |
| `make figures-top` | the integration notes' figures (clock arrivals by corner, outline, pins, straps) from the routed top and its views |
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
and a long run such as `make -k signoff` can go on from its last finished
stage in a later session. This was seen on file times in a second clone
(194 of 195 times restored, the changed file recorded anew), not yet on a
flow resumed after a new checkout. Stages run outside make (ORFS called
directly) are not seen by the table.
