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
- The lane's current enters its 27 M6 pins at their middles. At the worst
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
