.. ============================================================================
.. top_16_merge_region.rst : the merge region kept; runs top_16, lane_10, top_17
.. ============================================================================

Top runs 16 and 17: the merge region kept
=========================================

Run top_15 took the top from its floorplan to global route again with the
lane stub ends of ``flow/top/post_pdn.tcl`` (record
``runs/top_14_grid.rst``, last section). Its flow repair after global
route ended at -37.8 ps on ``u_merge0.pix_data[34]``, the pixel ready path
that sign-off had found at -21.9 ps on top_14. This record reads that path,
gives the change it led to, and follows run top_16 with the change through
global route, and the rebuild of both levels (runs lane_10 and top_17)
that took it through detailed routing, its ECO round and sign-off.

The ready path of run top_15
----------------------------

On top_15's global route database at SS, the path from ``pix0_ready`` to
``u_merge0.pix_data[34]`` reads as follows (cells and their places in um).

==========================  ==================  =================  =========
Cell                        Type                Place              Delay
==========================  ==================  =================  =========
``pix0_ready`` port                             290.9, 0.0
``input344``                BUFx12f, SLVT       290.7, 1.1         20.4 ps
``_108741_``                NOR2x2, SLVT        290.4, 99.4        70.0 ps
``wire821``                 BUFx6f, SLVT        289.4, 28.4        49.0 ps
``_108742_`` to the D pin   seven cells         259 to 285, 8-15   180.4 ps
==========================  ==================  =================  =========

The NOR2 gate joins the ready input with the register ``u_merge0.out_valid``,
which stood at 290.0 and 99.6 um, 99 um north of the merge region at the
spine's south end; the placer drew the gate to it, and the path ran up and
back, about 120 ps of wire and repeaters. The floorplan script writes the
merge region as an inclusive region of the merges' cells, but the region
was never kept: the global placer reads a region only through a group, and
509 of the region's 1,612 members (all registers, the only cells that keep
the merges' names after synthesis) stood outside it after placement, up to
128 um north. Made a group, the region stopped the global placer
(GPL-0305: the region's free area read as negative, and it diverged).

The change
----------

``flow/top/post_global_place.tcl`` (commit 93e079a) runs after global
placement. It moves each member left outside to the nearest place inside
the region (551 moved in run top_16, the furthest by 111.4 um), holds the
members while a second global placement from the first one's places moves
the logic around them, and releases them for detailed placement, which
left 155 of them just north of the region (23.2 to 40 um).

Run top_16 to global route
--------------------------

Run top_16 repeats top_15 from global placement on (same synthesis,
floorplan, grid and pins). The figures after the flow's repair at global
route, read in a timing session on each database with the global route
parasitics:

=======================================  ===================  ===================
Figure                                   top_15               top_16
=======================================  ===================  ===================
Setup WNS after the setup repair         -37.8 ps             -0.6 ps
Setup WNS after the hold repair          -37.8 ps             -24.4 ps
Setup TNS after the hold repair          not read             -106.1 ps
Worst endpoint                           ``u_merge0.pix_data  ``u_broadcaster0.
                                         [34]``               fill_addr[6]``
Pixel ready paths, worst                 -37.8 ps             -5.0 ps
Hold buffers added                       962                  1,879
Global route overflow                    0                    0
=======================================  ===================  ===================

The new worst path runs inside broadcaster 0, from ``ent_row2[1]`` to
``fill_addr[6]``, 810 ps of logic with its launch register clocked 97 ps
after its capture register (507.1 against 410.3 ps, 27.8 ps of it given
back as common path pessimism): at the tree's north end the level 3 and
level 5 branch buffers take 86.5 and 57.8 ps, against 64.0 and 32.5 ps on
the capture branch. The hold repair's start also rose (-35.1 ps on 1,260
endpoints against -20.1 ps on 848 in top_15, most on broadcaster 0's scan
inputs and the staging memory's inputs), and its buffers took the setup
figure from -0.6 to -24.4 ps. The tree's north end was not changed.

Run top_15 was stopped in its detailed route's third iteration, once
top_16 had reached global route. Run top_16's detailed routing ended with
the build machine's shutdown in its third iteration (2,987 violations
after the second).

The rebuild: runs lane_10 and top_17
------------------------------------

The build folder did not survive the machine's replacement, so both
levels were built again from the committed files, each alone on the
machine with the flows on 14 threads (commit 6da6dc3) in place of 8.

Run lane_10 is lane_09's RTL and flow. Up to global route it repeated
lane_09 exactly (3,597 hold buffers at the tree, 498 at global route, -0.66
ps, 52% utilization); detailed routing ended clean after 30 minutes, and
the routed base and the ECO round read the same slacks in their own
sessions (-4.3 ps, then +4.3 ps and +8.0 ps). The whole sign-off on the ECO
round ends SIGNOFF OPEN with 23 checks passing, as on lane_09; its figures
differ from lane_09's in the last digits (routed cell area 10,066.1 against
10,066.4 um2, wire 462,131 against 462,128 um):

=====================================  ==============  ==============
Figure (sign-off, ECO round)           lane_09         lane_10
=====================================  ==============  ==============
Setup WNS at SS                        +4.3 ps         +4.3 ps
Hold WNS                               +7.9 ps         +6.5 ps
VSS static drop                        0.561%          0.561%
Trunk wire below M5 (rules script)     113.9 um        115.35 um
Tree insertion and skew at SS          285.4, 30.1 ps  285.4, 30.0 ps
=====================================  ==============  ==============

The utilization (51.8%), SLVT share (12.7%), padding, flat timing in both
modes and corners, scan shift and the hand-off views' read-back check pass
on lane_10 as on lane_09; only the trunk rule fails, as before. The lane
views of lane_10's ECO round (one corner a session) fed the top.

Run top_17 is top_16's RTL and flow (commit e5e00d4 with the 30 ps ECO
margin) against lane_10's views. Its synthesis, placement, tree and global
route repeated top_16 exactly (the same -0.578 ps after the setup repair
and 1,879 hold buffers after global route, 0 overflow), so the figures of
the section above are also top_17's. Detailed routing ended with no
violation after 46 minutes (peak 31.1 GB). The ECO round, aiming 30 ps past
met, resized 398 cells (246 by threshold voltage), added 121 repair and 17
hold buffers and routed 1,267 changed and 141 new nets without a violation:

===================================  ==================  ==================
Figure (flow's final report, SS)     Routed base         ECO round
===================================  ==================  ==================
Setup WNS                            -29.2 ps            -16.9 ps
Setup TNS                            -249.2 ps           -19.2 ps
ECO's own session, setup and hold                        +30.0 ps, +8.0 ps
===================================  ==================  ==================

Sign-off of run top_17
----------------------

The whole ``signoff run`` on top_17's ECO round ends SIGNOFF FAIL with 20
checks passing, read from its report:

- Setup misses by 16.9 ps on 2 of 24,336 endpoints at SS (19.1 ps in all),
  both inside ``u_broadcaster1``; the pixel ready paths meet. Hold is met
  (+6.9 ps).
- Eight pins exceed the 320 ps slew bar at SS, the worst at 350.2 ps.
- The port skew check fails: 22 of the 466 AXI port registers at SS stand
  more than 45.45 ps from their mean clock arrival, the worst
  ``u_axi_master.wdata_q[123]`` 54.6 ps late (3 at TT, 2 at FF).
- DRC finds no marker; the check fails only on the two pending rows of
  run top_14's lane edge markers, which the lane stub ends of
  ``flow/top/post_pdn.tcl`` removed and which are now taken off the
  pending list.
- The static drop, LVS, equivalence, the RTL comparison and routing pass.

The project's checks on the same database: flat timing fails at SS in
both modes on the two setup paths and on 101.8 ps of skew against 100 ps
(488.3 ps of insertion, latest at ``u_broadcaster0``), and passes at FF
(337.9 ps and 90.6 ps); the SLVT share passes; the rules script fails on
155.46 um of clock trunk wire below M5 on 104 nets. The scan shift
simulation and the hand-off views were not run on top_17.

The tree's north end (broadcaster 0 and the AXI port registers) is the
next class to read; its branch delays were not read on this run.
