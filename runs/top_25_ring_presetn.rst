.. ============================================================================
.. top_25_ring_presetn.rst : runs top_25 and top_25b, the sixth RTL change
.. ============================================================================

Runs top_25 and top_25b: the raised limit and the aborted start
================================================================

Both runs lay out the top on the RTL of commit d8f5a47, which mends two
defects found by driving the top's ports. The lanes are those of run
``lane_13``, whose RTL the change does not touch.

RTL change
----------

===================================  ==========================================
Defect                               Cause and change
===================================  ==========================================
The slot ring stops for good on a    Eye 0's lens folds its map (K1 near -3,
line whose source columns fall       STEP 112, 162 x 1 pixels), so its
                                     intervals touch columns 27 to 32, 23 to
                                     28, 19 to 24 and lower, and the window of
                                     eight closes 14 other segments before the
                                     first interval's. Limit p_0 needs those,
                                     no slot is freed before it, and eye 0
                                     stopped after 79 bursts. The fetch unit
                                     now raises the limit to the waiting
                                     slot's release point once nothing else
                                     can free it, and leaves unfetched a
                                     segment whose release point the limit
                                     has passed (specification section 5.3).
A ``presetn`` at a frame start       The frame controller decides a start on
leaves the core in the copy          the handshake's idle and raises the copy
                                     start a cycle later. When ``presetn`` has
                                     cleared the serving side's ready in
                                     between, the requesting side dropped the
                                     start without a done or an abort. A start
                                     that is not taken now ends at once in an
                                     abort.
===================================  ==========================================

The bench checks each mend at the ports. The following table gives the two
new tests on the RTL before and after the change (Verilator, clk 909 ps).

==================  ==========================================  ==========================================
Test                RTL of 792d8f8                              RTL of d8f5a47
==================  ==========================================  ==========================================
``falling_ring``    fails: eye 0 requests 79 bursts, no frame   passes: one raised limit, seven segments
                    within 24,000 cycles                        not fetched, three frames, STATUS 0x008
``presetn_start``   fails: no frame after the commit at the     passes all ten trials (34,000 cycles,
                    sweep point one cycle after the aimed edge  5.6 s)
==================  ==========================================  ==========================================

The other bench runs give the same results as before (15 of 16 items in the
sign-off command's bench check of commit d8f5a47; top_edge 70.86%). The
fetch unit bench (``tests/unit/run_top_fetch.sh``) failed its short-frame
run with 216 errors on a first version whose skip compare did not wait for
the frame clear, since that bench starts frames without the top's wait for
idle fetch units, and the limit in force then lay two frames behind a
frame's first segment with the same frame bit; the committed version passes it.
A new run of that bench, ``+fold``, closes fifteen segments of a line before
its limit can pass their release point. It raises the limit six times in
three frames and passes, and it times out on the RTL before the change. The
bench finds all eight seeded faults, among them a missing raise, a missing
skip and a skip without the frame clear. The planner unit bench raises limits in 94 of its 132 frames
beyond the planner's bound and in none within it. The four-state reset
simulation passes (0 unknown in 83,068 samples). A review of the raise is
recorded in the design review, section 4.

Run top_25
----------

Synthesis gives a spine of 82.9 um and a die of 517.1 x 303.5 um (156,931
um2, against the 157,000 um2 goal). Placement ends at -560.3 ps, and the
tree stage's repair at +0.003 ps with 3,616 hold buffers. Global routing
did not converge. The router ran seven rounds of 30 extra iterations,
dropping the trunk spacing rule of one clock net after each, and the
overflow in its congestion reports stayed between 134 and 1,131 gcell
edges. Every overflowed gcell lay at x = 240 to 280 um and y = 270 to 300
um, in the 26 um strip between the staging buffers and the north edge, on
the horizontal layers. Run ``top_24`` had cleared the same strip after 8
iterations. The run was stopped in its seventh round.

Run top_25b
-----------

Run ``top_25b`` places the staging buffers 30 um from the north edge
instead of 26 um (commit 37e8c53), so that the strip above them holds four
more micrometres of horizontal tracks. It ran from synthesis to global
routing on 10 threads and detailed routing on 14. The following table gives
its flow figures beside those of run ``top_24``.

===========================================  ===============  ===============
Figure (flow, SS)                            top_24           top_25b
===========================================  ===============  ===============
Cells at synthesis (hierarchy count)         91,848           94,052
Die area                                     156,537 um2      156,931 um2
Setup WNS after detailed placement           -265.5 ps        -466.2 ps
Tree repair, setup WNS before and after      -341.7,          -513.8,
                                             +0.02 ps         +0.19 ps
Hold buffers of the tree stage               4,618            5,117
Global route overflow                        0                0
Extra iterations of the global route         8                25
Setup WNS after the repair at global route   +7.0 ps          +0.04 ps
Hold after the repair at global route        met              -20.3 ps on
                                                              scan inputs
Detailed route: violations, time, memory     0, 85 min,       0, 101 min,
                                             35.9 GB          38.9 GB
Routed base, setup WNS and TNS (ORFS)        -28.0 ps,        -228.6 ps,
                                             -561.4 ps        -35,463 ps
===========================================  ===============  ===============

The overflow of its congestion reports fell from 87,505 gcell edges at the
fifth extra iteration to 371 at the fifteenth and 1 to 3 at the twentieth
and twenty-fifth. The hold left after the global route's repair lies on the
scan inputs of the broadcasters' read-ahead registers, for the ECO round.
The routed base's worst path in the flow's final report runs from the core
reset synchronizer's output to the copy handshake's ready synchronizer, and
its worst slew slack is -571 ps. These paths were not read further. The
ECO round, the whole sign-off, the own checks, the scan shift simulation,
the layout picture and the hand-off views were not run on this run.
