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

The routed base's worst setup path in the flow's final report (-228.6 ps)
runs inside ``u_broadcaster1``, from the read-ahead head pointer
``ahead_head[0]`` to the group buffer register ``ent_pix[43]``, through two
BUFx2 cells that each drive ten loads on 52 fF, with 290 and 505 ps of
slew at their loads. The report's first path, from the core reset
synchronizer to ``u_enable_sync`` (a recovery check), meets by 549.5 ps.
The worst slew slack is -571 ps.

ECO round
---------

``make top-eco`` ran its three passes on the routed base (14 threads;
221 minutes with the final report and the GDS). The first pass's own
extraction counted 1,507 load pins over the slew limit, of which the
placement estimate that the repair uses saw 213; the pass split 274 nets
halfway, and its slew repair, setup repair and hold repair added 84, 14
and 49 buffers. The following table gives each pass's extraction.

====  ====================  =========  =========  =====================
Pass  Nets routed           Setup      Hold       Pins over 320 ps slew
====  ====================  =========  =========  =====================
1     1,698 changed,        -33.9 ps   +2.9 ps    8
      421 new
2     291 changed, 27 new   -22.5 ps   -0.2 ps    16
3     108 changed, 12 new   -8.5 ps    +8.1 ps    8
====  ====================  =========  =========  =====================

Each pass's detailed route left one to three metal spacing violations on
M2 at x = 249.57 um, where two nets' wires (``slew_split_net_25811825``,
split by the first pass, and ``net2511``) pass beside
``u_broadcaster0``'s staging memory at y = 260.4 to 264.0 um; the router's
stubborn-tile iterations did not clear them. The flow's final report reads
-8.46 ps of setup (TNS -45.8 ps), worst from ``u_fetch0.row_addr[5]`` to
``u_axi_master.g_eye[0].run_start[2][2]``: 840 ps from the launch clock
pin to the data pin, through a chain of majority and XOR cells, and the
capture register's clock arrives 58 ps before the launch register's
(446.8 ps against 388.4 ps after the edge).

Sign-off and own checks
-----------------------

The whole ``signoff run`` on the ECO round (``-j 12``, ``--record``, 55
minutes) ends SIGNOFF FAIL with 20 checks passing, failing routing, slack,
clocks and electrical, and open on the bench, coverage, mutants, gatesim
and levels items. The own checks (``make -k own-checks-top``) and the scan
shift simulation (``make scan-shift-top``) ran beside it. The following
table gives the figures.

=====================================  =======================================
Figure (ECO round of top_25b)          Result
=====================================  =======================================
Setup, SS (sign-off)                   -8.5 ps, 13 of 32,648 endpoints miss
                                       (TNS -45.8 ps); the report's five
                                       worst are ``run_start`` registers of
                                       ``u_axi_master``'s eye 0 fed from
                                       ``u_fetch0``; TT +120.4 ps, FF +165.9
                                       ps
Hold (sign-off)                        +8.1 ps at FF, +9.2 ps at SS
Slew (sign-off)                        2 pins over 320 ps at SS (393.6 ps at
                                       ``slew_split_212027/A``, 366.1 ps at
                                       ``_093292_/Y``); none at TT and FF
Port registers' skew (sign-off)        20 of 466 over 45.45 ps at SS, worst
                                       77.1 ps at ``u_axi_master.wdata_q[73]``,
                                       which the ECO round's late-sink rule
                                       moved to a later leaf
Routing (sign-off)                     one M2 spacing violation between
                                       ``net2511`` and ``u_broadcaster0``'s
                                       staging memory at (249.576, 260.433) um
DRC and LVS (sign-off)                 pass (DRC on 323 of 1,612 windows)
Static drop (sign-off, est.)           VDD 2.02% at lane 1, VSS 1.92% at
                                       lane 3
RTL comparison (sign-off)              pass; 24 of 49,008 compare points
                                       rest on 20,000 random cycles (the
                                       note names ``u_fetch0.row_addr[0]``
                                       to ``[2]`` and 21 more)
Die and cells (sign-off)               156,931 um2 (goal 157,000 um2); 94,045
                                       cells at synthesis
Power (sign-off, est.)                 485.0 mW
SLVT share (own check)                 top 11.3%, chip 12.3% of 392,736 cells
Clock trunks (own check)               218.30 um of trunk wire on M2 to M4 on
                                       145 nets (fails)
Padding and M7 reserve (own check)     0 of 12,962 padded cells without a free
                                       site; all 2,694 reserved tracks free
Flat timing (own check)                setup -8.5 ps (func, SS), hold +6.6 ps
                                       (FF); skew 112.2 ps at SS and 109.8 ps
                                       at FF against 100 ps (fails), insertion
                                       544.7 ps at SS, latest at
                                       ``u_axi_master.wdata_q[73]``
Scan shift (own check)                 ``SCAN_SHIFT PASS``, 49,739 flops, all
                                       on chains
Levels (sign-off)                      open: the lane's recorded report
                                       says OPEN and, by the check's reading,
                                       predates three files of the sixth
                                       change (``ldc_cdc_handshake``,
                                       ``ldc_planner``, ``ldc_fetch``) that
                                       the lane's design does not list; the
                                       lane's sign-off was not run again
=====================================  =======================================

The gate-level runs pass on both netlists except the steepest lines' run,
which fails on the RTL too. The mutant check's run without a mutant fails
the workload on the RTL as Yosys reads it, as on run ``top_24``.

Open after this run: the 8.5 ps of setup (worst on the AXI run-start registers),
two slew pins, the AXI port registers' skew and the flat skew (both worst
at a register that the late-sink rule moved; which of the other 19 port
registers over the bar it moved was not read), and the one spacing
violation beside the staging memory. The next step is a second ECO round from the sign-off
extraction (``make top-eco TOP_ECO_FROM=eco TOP_ECO_VARIANT=eco2``) with
the late-sink moves held within the port skew bar; neither was run.
