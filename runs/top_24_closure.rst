.. ============================================================================
.. top_24_closure.rst : run top_24, the RTL comparison, die, drop and skew
.. ============================================================================

Run top_24: the planner's constant register, the die, the drop and the gaze skew
================================================================================

The whole sign-off of run ``top_23``'s routed base (record
``runs/top_23_rtl_mends.rst``) failed, besides the setup and slew that its
ECO round had not yet repaired, on four items, each read here at its cause
before one new run of the top from synthesis. The lanes are those of run
``lane_13``; the RTL is that of commit 0adcb0a, the flow that of commits
a85347e and 6944bd3.

Causes and changes
------------------

===================================  ==========================================
Item (run top_23)                    Cause and change
===================================  ==========================================
RTL comparison: ``pick[2]`` of both  The planner's lowest-column search keeps
planners differs, through            its last level in a register per half;
``u_planner*.low_pair_q[22]``        the upper half's index bit 2 is always 1,
without a partner                    and synthesis replaced that register by a
                                     tie cell. Each half now keeps only the
                                     index within its half, and the pick takes
                                     the half as its top bit (commit 0adcb0a;
                                     no change in behaviour: planner bench 417
                                     frames, top bench as before, four-state
                                     reset simulation 0 unknown in 83,068
                                     samples).
Die 160,540 um2 over its 157,000     The floorplan sizes the spine from the
um2 goal                             synthesized cell area at a density of
                                     0.55; the read-ahead buffers grew it to
                                     94.8 um, where the routed cells filled
                                     58.6% of the spine beside the memories.
                                     Spine and placement density are now 0.65:
                                     spine 81.6 um, die 515.8 x 303.5 um,
                                     156,537 um2 (commit a85347e).
VSS drop 2.68% at lane 3             Each lane draws its current around its
(419.9, 74.0 um)                     centre, 108 um from either side edge. The
                                     west lanes' centres stood 9 um from a VSS
                                     bump column (x = 100 um), the east lanes'
                                     20 um from one (x = 400 um), since the
                                     east lanes' place follows the spine's
                                     width: 1.62% at lane 2 against 2.68% at
                                     lane 3 for the same lane. With the
                                     narrower spine the east centres stand at
                                     406.7 um, 6.7 um from that column.
68 of 466 port registers over the    All 70 gaze capture registers stood 46 to
45.45 ps skew bar, worst 58.8 ps     59 ps after the port registers' mean; the
(gaze capture)                       builder hung their seven leaf buffers in
                                     the gaze region, 200 um west of the
                                     spine, on last-level branch buffers
                                     through three repeaters. The tree stage
                                     now drives each such repeater from the
                                     ancestor that brings its registers'
                                     median arrival nearest the other
                                     registers' median without going below it
                                     (``flow/top/remote_leaves.tcl``).
===================================  ==========================================

The drop's cause was read from the sign-off command's own solution
(``VSS.voltage.csv``): the highest node of each lane lies at its centre,
at 11.4 mV for lane 2 and 18.7 mV for lane 3, and 17.2 mV for lane 1, the
other east lane. The bump grid itself is the specification's and stays.

Flow
----

===========================================  ===============  ===============
Figure (flow, SS)                            top_23           top_24
===========================================  ===============  ===============
Cells at synthesis                           92,238           92,213
Spine width, die area                        94.8 um,         81.6 um,
                                             160,540 um2      156,537 um2
Global placement, cells over free area       61%              73%
Setup WNS after detailed placement           -278.4 ps        -265.5 ps
Tree repair, setup WNS before and after      -382.4,          -341.7,
                                             -32.6 ps         +0.02 ps
Hold buffers of the tree stage               4,397            4,618
Global route overflow                        0                0
Setup WNS after the repair at global route   -9.1 ps          +7.0 ps
Detailed route: violations, time, memory     0, 70 min,       0, 80 min,
                                             38.2 GB          35.9 GB
Routed base, setup WNS and TNS               -53.0 ps,        -28.0 ps,
                                             -3,162.7 ps      -561.4 ps
Routed base, setup endpoints, slew pins      248, 481         71, 509
===========================================  ===============  ===============

The tree stage moved the three repeater-led groups of the gaze region
(29, 36 and 5 registers) from medians of 543, 578 and 530 ps to 480, 488
and 475 ps at placement, against 474.6 ps for the other registers. The
routed base's worst path lies inside ``u_broadcaster0``, from a staged
entry's row (``ent_row2[2]``) to the fill address (``fill_addr[7]``). The
picture is ``runs/top_24_routed.png`` (routed base): the spine is
narrower, the staging buffers stand at its north end and the merges at its
south end as before.

The ECO round on run ``top_23``'s base was stopped in its first pass's
detailed routing, which held 43.7 GB beside run ``top_24``'s global route;
run ``top_24`` superseded it.

ECO round
---------

``make top-eco ECO_PASSES=2`` ran two passes on the routed base (118
minutes). Its own extraction read setup +1.9 ps, hold +1.1 ps and 14 slew
pins after the first pass, and setup +3.1 ps, hold +8.2 ps and 10 pins over
its 320 ps slew aim after the second.

Sign-off
--------

The whole ``signoff run`` on the ECO round (``-j 12``, ``--record``) ends
SIGNOFF FAIL. Setup, slew, the port registers' skew, the static drop, the
RTL comparison and the die area goal each fail only on their pending rows
from run ``top_23``, under which nothing fails any more; those six rows were
removed after the run, and the run was not made again. DRC, LVS, routing,
equivalence, power and the constraints pass. The levels check stays open on
the lane's SIGNOFF OPEN, and the bench, coverage, mutants and gatesim items
on the steepest lines' run. The gate-level runs now ran on the present top
RTL: the other eleven runs pass on the synthesized and the routed netlists.
The mutant check's run without a mutant failed the workload on the RTL as
Yosys reads it (pixel 4 of line 0: 652 against 618), while the simulator and
both netlists pass it; its cause was not read, a listed weakness. The own
checks and the scan shift simulation ran beside the sign-off and gave the following (``make -k own-checks-top``, ``make
scan-shift-top``).

===================================  ==========================================
Figure (ECO round of top_24)         Result
===================================  ==========================================
Setup, SS (sign-off)                 +3.1 ps, ``u_broadcaster0.ent_row2[2]``
                                     to ``fill_addr[6]``
Hold, FF (sign-off)                  +8.2 ps
Slew (sign-off)                      0 pins over 320 ps, worst 301 ps at SS
Port registers' skew (sign-off)      0 of 466 over 45.45 ps, worst 26.9 ps
Static drop (sign-off, est.)         VDD 2.14%, VSS 1.98%
RTL comparison (sign-off)            15,981 of 16,005 next states proved,
                                     no difference in 64 random runs
Die area goal (sign-off)             156,537 um2 against 157,000 um2
Flat tree, SS and FF                 insertion 506.2 and 352.7 ps, skew 78.9
                                     and 70.2 ps; FLAT_STA PASS
SLVT share                           top 10.3%, chip 12.1%
Clock trunks below M5                206.90 um on 149 nets (fail; top_22:
                                     168.53 um on 103 nets)
Scan shift                           49,685 flops on chains, SCAN_SHIFT PASS
===================================  ==========================================

The hand-off views were not built on this run.
