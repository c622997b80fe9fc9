.. ============================================================================
.. top_14_grid.rst : top grid for the lanes' current, and the kept registers
.. ============================================================================

Top run 14: a grid for the lanes' current and the kept registers
================================================================

Run top_14 rebuilds the top from synthesis against the routed lane views of
run lane_09's ECO round, with two changes against run top_13: the top grid
over the lanes and the M8 straps (this record's first part), and the RTL
and synthesis changes that keep registers under their RTL names (record
``runs/top_12_rtl_comparison.rst``, README section RTL freeze).

Cause of top_13's drop
----------------------

The whole sign-off run on top_13's ECO round failed its static drop check
at 6.03% on VDD and 4.52% on VSS against 2.5%, with each lane drawing its
own run's 99.1 mW. The drop analysis script that the sign-off command wrote
for that run was run again on the same database with its voltage and
current files kept, and read:

- The worst VDD node is the lane's own terminal, at the middle of the lane
  (u_lane3, 400.242 and 74.337 um); the four lanes' terminals are the four
  lowest voltages.
- The lane's current enters its 27 M6 pins at their middles: in u_lane3
  the currents on the M6 segments meeting x = 400.242 um, one node on each
  VDD pin, add up to 141.6 mA, the lane's 99.1 mW at 0.7 V. At the worst
  pin, 4.2 and 2.7 mA run along the M6 pin away from the middle, and each
  M7 stub beside it takes 0.9 to 1.9 mA.

The same script was then run with one layer's resistance set to a
millionth of an ohm, to weigh each layer's share:

=================================  ===========
Layers held ideal                  VDD drop
=================================  ===========
none                               6.03%
M6 (the lanes' pins)               2.05%
M7                                 4.12%
M7, V6 and V7                      3.35%
M8                                 3.92%
M9                                 5.65%
V6                                 5.84%
V7                                 5.88%
M6 to M9 with V6 to V8             1.20%
=================================  ===========

So the feed from each pin's middle along M6 to the sparse M7 stubs (one
pair every 3.84 um), and the M8 straps (1.6 um every 10.8 um), gave most of
the drop.

Grid trials
-----------

Each trial drew a grid again on the global route database of run top_13
(``pdngen -ripup``, the M7 reserve's obstructions removed so that the
stubs could be drawn, then the trial's grid) and ran the same drop script
on VDD and VSS. The top_13 grid gave the sign-off figures again (6.03% and
4.52%). These are trial figures outside the sign-off, on a database that
was not routed with the trial grid.

=====  ===========================================================  =======  =======
Trial  Grid against top_13's                                        VDD      VSS
=====  ===========================================================  =======  =======
B      M8 2.0 um every 5.4 um, 0.7 um apart (below the deck's       4.54%    2.79%
       1.0 um spacing for wide M8, so not usable)
C      over the lanes, a stub pair every 0.576 um                   3.49%    2.54%
D      B and C, M8 offset 2.7 um                                    2.75%    1.81%
H      over the lanes, stubs on every free track (0.192 um a net);  2.32%    1.94%
       M8 1.7 um every 5.4 um, 1.0 um apart, offset 2.7 um; the
       lane stubs 8 nm off their tracks
J      H with the lane stubs on their tracks                        2.56%    1.94%
K      J with M8 offset 2.6 um (VSS straps over the lanes' VDD      2.56%    1.84%
       pins)
L      K with VDD first (VDD straps over the lanes' VDD pins)       2.23%    1.61%
=====  ===========================================================  =======  =======

With M6 held ideal, L gives 1.70% on VDD. Trial L is the grid of
``flow/top/pdn.tcl`` in this run, with each lane's stub offset worked out
from its place.

Between H and J the stubs moved by 8 nm, with the same count of vias, and
the east lanes' drop rose from 1.79% to 2.56% while the west lanes' stayed
at 2.29%. The analysis feeds each lane at one node per pin, so its figure
depends on where that node falls against the stubs; the margin of L
(0.27% on VDD) is of that size.

Grid clean-up
-------------

In the first floorplan of this run the east lanes stood 1.404 um further
east than in top_13 (293.652 um, as the spine grew with the kept
registers), and the last VSS stub of each east lane was trimmed at the
lane's edge to 20 nm, below M7's 32 nm. ``flow/top/post_pdn.tcl`` now
removes any M7 supply shape below the minimum width and the vias on it
(2 stubs and 54 vias here) before drawing the M7 reserve, and the run
restarted from the grid.

Flow
----

The run went from synthesis to GDS under ``make top-final`` at eight
threads (RTL and flow of commit e83609b, lanes of run lane_09's ECO round),
and took its ECO round with ``make top-eco``.

``Synthesis``
  11,763 flops against 11,660 in run top_13: the kept registers of the
  RTL comparison record. The spine grew by 1.404 um, so the die is
  510.732 x 303.480 um (154,997 um2, within the goal of 157,000 um2) and
  the east lanes stand at x = 293.652 um.

``Clock tree``
  The tree scripts put the lane pins at 190.5 ps and set the register
  target to 432.3 ps (top_13: 189.9 and 431.7 ps). The setup repair after
  the tree ended at -40.2 ps on 61 endpoints, the worst at the merges'
  pixel data registers (top_13: +0.1 ps); 4,674 hold buffers (5,285).

``Global route``
  No overflow. The flow's repair ended at +0.004 ps of setup.

``Detailed route``
  0 violations after 75 minutes at 29.2 GB. The final report of the
  routed base reads setup -22.4 ps (TNS -780.6 ps) and hold met, the worst
  path from the input ``pix0_ready`` to ``u_merge0.pix_data[34]``.

``ECO round``
  Its own session read -29.2 ps before and +4.1 ps after its repair (183
  changed and 122 new nets, routed with 0 violations); the final report
  after extraction reads -25.6 ps (TNS -583.4 ps) on the same path. The
  nets that the round changes or adds have no parasitics in its session
  until they are routed and extracted, the likely cause of its high
  reading (not verified; top_13: +3.6 against -16.4 ps).

Sign-off
--------

The sign-off command's whole run on the ECO round (``--record``, pending
list of the working tree after the quick runs below) ended SIGNOFF FAIL
with 21 checks passing, among them LVS, equivalence, the RTL comparison,
crossings, structure, the clocks, power, the static drop, routing, the grid
and the lane abstract. A run of the RTL comparison, the macros, power and
drop checks alone came first and found all four passing, so their pending
rows (``ldc_top:rtl``, ``ldc_top:macros:lef/ldc_lane``, ``ldc_top:ir``)
were removed before the whole run.

=====================  ===================================  ===================================
Item                   Run top_13 (ECO round)               Run top_14 (ECO round)
=====================  ===================================  ===================================
Static drop            VDD 6.03%, VSS 4.52% (fail)          VDD 2.175% at ``u_lane1``, VSS
                                                            1.691% at a leaf clock buffer (pass)
RTL comparison         634 next states, 58 macro inputs,    every register paired and every
                       173 and 66 registers unpaired        next state equal (pass); 8 of
                                                            36,514 points rest on 20,000
                                                            random cycles
Lane abstract          12 obstruction differences           pass
Setup at SS            -16.4 ps on 3 endpoints              -21.9 ps on 58 endpoints (366.5 ps
                                                            in all), ``pix*_ready`` to the
                                                            merges' pixel data registers
Hold                   +3.9 ps                              +5.9 ps (FF)
Slew                   met                                  1 pin at 331.5 ps against 320 ps
                                                            (``smp_data_q[14]/D``, SS)
Port register skew     21.7 ps                              35.7 ps at SS (45.45 ps allowed)
DRC                    0 markers beyond the stock rules     260 markers in two rules at the
                                                            lane edges (below)
Levels                 open                                 fail: the lane's report predates
                                                            the top's RTL change (below)
Power                  465.8 mW                             467.0 mW
Cells at synthesis     72,244                               73,935
Cell area              11,350.1 um2                         11,506.8 um2
=====================  ===================================  ===================================

Two checks failed outside the pending list:

``DRC``
  M7.S.2 (46 markers) and V7.M7.EN.1 (214 markers) in the windows that the
  deck drew (323 of 1,612), all at the lanes' north and south edges. The
  lane grids' M7 stubs end at the lane's edge. Where an M8 strap crosses
  that edge, the V7 array on the stub ends flush with the stub's end, and
  where the spine grid's stub in the channel continues on the same track,
  the two ends stand 32 nm apart against 40 nm. ``flow/top/post_pdn.tcl``
  now carries every lane stub end 48 nm past the lane's edge (4,496 ends
  on the floorplan of this run), which joins the two stubs and encloses
  the arrays; it takes effect when the top is run again from its
  floorplan. Both rules stand in the pending list for the routed database
  of this run.

``Levels``
  The check found the lane's sign-off report older than five top RTL
  files (the third RTL change), which the lane's run counts among its
  inputs although the lane does not read them. The lane's whole sign-off
  was run again on the same database to renew its report, and ended
  SIGNOFF OPEN with 23 checks passing, as before. The top's levels check
  alone (``--only levels``) then read OPEN: the lane's report says OPEN,
  listed at the lane's level.

Flat timing and own checks
--------------------------

Flat timing through both levels (``make flat-sta-top``) gives 456.0 ps of
insertion and 60.7 ps of skew at SS and 324.9 ps and 68.7 ps at FF (run
top_13: 460.2 and 76.7 ps at SS). It misses setup at SS by 36.5 ps on the
same ``pix0_ready`` paths, with the mean arrival taken over the lanes'
registers too, and hold at FF by 0.6 ps and 0.1 ps on two top-to-lane
paths into ``u_lane2`` (``cfg_valid_q``, ``rst_n_q``), which the lane's own
view meets; shift mode passes. SLVT is 11.6% of the top's cells and 12.4%
of the chip's. The rule check finds 149.1 um of clock trunk wire below M5
on 96 nets (173.1 um in top_13), every padded cell with its free sites,
and all 2,660 reserved M7 tracks free (98.0% of all M7 tracks free of
signal and clock wiring). The scan shift simulation passes through all
nine chains (45,583 flops) on the routed netlists.

Second ECO round
----------------

A second round from the first one's extraction, with a setup margin of
30 ps for the gap above (``make top-eco TOP_ECO_FROM=eco
TOP_ECO_VARIANT=eco2 TOP_ECO_SPEF=... ECO_SETUP_MARGIN=30``), read the
same -25.6 ps as the final report at its start and +14.8 ps after its
repair (412 cells resized, 11 cloned, 1,106 changed and 21 new nets routed
with 0 violations). Its first detailed route was stopped by the machine's
memory limit while the sign-off run's DRC ran beside it; the second ran
through. The flow's final report reads -21.2 ps (TNS -512.4 ps), and the
sign-off command's slack and electrical checks alone on it (``--only
slack,electrical -D variant=eco2``) read setup -16.8 ps on 50 endpoints
(245 ps in all), the same ``pix*_ready`` paths, with hold met and no pin
over the slew bar. It is not the signed variant, which stays the first
round.

Where the gap comes from
------------------------

The project's constraints take the port budgets from the clock pin of the
register nearest the mean clock arrival, and that register is chosen when
the constraints are read. In the flow's sessions (the ECO round and the
final report) they are read before the extraction, so the register is
chosen from arrivals without wire parasitics. On the second round's
database at SS, the same session read -27.1 ps with the constraints read
before the extraction and -16.8 ps with them read after it, the sign-off
figure; the mean is 386.5 ps either way. The ECO round therefore repairs
the port paths against a reference that can sit tens of picoseconds away
from the sign-off's. ``flow/rules/eco.tcl`` now reads the constraints after
the extraction; that order has not yet been run in an ECO round.

Run top_15 (started)
--------------------

With the lane stub ends of ``flow/top/post_pdn.tcl`` (commit 4ebebf5), the
top was run again from its floorplan on top_14's synthesis. The grid step
carried 4,496 lane stub ends (all VSS; the VDD stubs end inside the lanes)
past the lane edges; on its database the stub at x = 216.272 um now runs
on from the lane into the channel stub, and every M7 supply shape lies on a
free track. The clock tree step repeated top_14's figures exactly. Global
route had no overflow, and the flow's repair after it ended at -37.8 ps
(top_14: +0.004 ps), the worst again at ``u_merge0.pix_data[34]``.
Detailed route, the ECO round with the constraints read after the
extraction, and sign-off were not run yet.
