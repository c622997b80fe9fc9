.. ============================================================================
.. top_21_eco_sources.rst : ECO parasitics and late leaves; top_20, top_21, lane_12
.. ============================================================================

Runs top_20, top_21 and lane_12: the ECO round's timing and the lane's row ends
===============================================================================

Run ``top_19`` missed setup at sign-off by 9.7 ps on the gaze input paths
and left two pins over the slew bar, and the lane of run ``lane_11`` missed
its VSS drop bar at a tree buffer. This record gives the causes read on
those databases, the changes made for them, and the runs that tried them:
``top_20`` and ``top_21`` (new ECO rounds on ``top_19``'s routed base,
against the views of ``lane_11``) and ``lane_12`` (the lane with the row-end
blockages).

Causes read
-----------

The gaze input paths. The budgets of the ``clk`` ports count from the
register nearest the mean arrival of the top's registers, which sign-off
chose as ``u_planner1.span[12]`` (0.418 ns, late). The worst gaze path
starts there, crosses the west channel from the pin at x = 0 to the spine
(``input177``, ``wire949``, ``wire948``, 0.175 ns for 216 um) and reaches
``u_gaze_capture0.gaze_latest[30]``, whose leaf arrives at 0.345 ns
(early). Leaves within 40 um of the capture registers arrived up to 15 ps
later than theirs (timing session on the ECO database of ``top_19``).

The ECO round's own timing. ``read_spef`` sets no parasitics source for
the resizer, so the round's repairs timed every net they changed with wire
load models, that is without wire (``EST-0027`` in the log). A
placement estimate under the extraction removes the warning, but reads far
short of the extraction on the long nets that remain:

===============================  ==============  ==================
Pin (ECO database of top_19)     Extraction      Placement estimate
===============================  ==============  ==================
``_073353_/Y``                   338.6 ps        120.4 ps
``_104857_/B``                   330.0 ps        78.0 ps
``u_lane1/res_limit[22]``        416.4 ps        120.8 ps
Worst setup slack                -9.2 ps         -16.0 ps
===============================  ==============  ==================

The slew repair of a pass therefore finds 18 or 19 violations in the
extraction, buffers four or five nets, and counts the rest repaired once
it has timed them with the estimate.

The lane's VSS drop. The worst point, ``clkbuf_5_13_0_clk_regs`` (a BUFx24,
3.93 mV), and the next, at 2.39 mV, stand at the west end of the rows east
of the bank columns. Those rows begin at x = 109.944 um, the strap at
109.38 um lies in the bank's grid halo without a via stack, and the first
stacks are at 112.08 (VSS) and 112.272 um (VDD). Cells there draw from one
stack only, over up to 2.3 um of M1 and M2 rail. The east end of the
channel rows between the first two bank columns has 1.75 um without a
stack. Every other row end is within half a strap pitch (1.35 um) of a
stack.

Changes
-------

- ECO parasitics (commit ffb3f98): the placement estimate is the resizer's
  source and the extraction is read over it, in every pass.
- Late leaves (commits ed4ce6f, aa66a3d; ``flow/rules/late_sinks.tcl``): in
  each pass, a register that misses setup from an input port moves to the
  leaf of its tree within 40 um that makes up the miss and 5 ps by the
  least shift, when its own paths and its hold from the ports have room.
  On ``top_19``'s ECO database, before any repair, it moved 11 registers
  (the gaze capture registers by 6.2 to 14.3 ps) and the worst setup slack
  went from -9.2 to -1.4 ps. The worst hold slack went from 8.1 to 3.9 ps
  (the paths were not read), which the round's hold repair follows.
- Three repair passes on the top (commit 6616b1a), as on the lane.
- Lane row ends (commits ffb3f98, 806d998; ``flow/lane/post_pdn.tcl``): each
  row end whose first via stack on either rail lies more than half a strap
  pitch in gets a placement blockage up to that stack, after its end cap.
  On ``lane_11``'s floorplan that gives 322 blockages of 2.22 um east of the
  bank columns and 322 of 1.64 um at the channel's east end. The first
  version covered the end caps, and detailed placement stopped on them
  (``DPL-0004 Placed in rows check failed (644)``).

Run top_20
----------

Run ``top_20`` is ``top_19``'s routed base with the ECO round of commit
ffb3f98 (two passes, no late leaves). It was stopped in the final report
after the round, since its own extraction read no better than
``top_19``'s, and was not signed off.

=====================================  ==============  ==============
Figure (round's log)                   top_19          top_20
=====================================  ==============  ==============
Slew repair, pass 1                    118 buffers     122 buffers
Setup repair, pass 1 (resized)         521             388
Extracted setup after pass 1           -13.1 ps        -17.7 ps
Extracted setup after pass 2           -9.3 ps         -11.8 ps
Extracted hold after pass 2            +8.1 ps         +8.2 ps
Pins over 320 ps after pass 2          16              16
=====================================  ==============  ==============

The setup repair ended each pass at +30 ps in its own session in both runs,
so the estimate did not narrow the gap to the extraction.

Run lane_12
-----------

Run ``lane_12`` took the lane of commit 806d998 (row-end blockages, ECO
round timed with the placement estimate) from its floorplan; its ECO round
ran the script of commit 4a736d4 (no buffer removal), in a second
checkout with a build folder of its own. Its first detailed routing ran
beside the first attempt of ``top_21``'s round, and the two together
(27 GB and 31 GB at 14 threads each) exceeded the machine's 47 GB: the
kernel stopped the top's round. The lane was then stopped too, and routed
again alone after ``top_21`` had ended. Its ECO round took one pass
(routed base -1.9 ps; 83 changed and 79 new nets; extracted +5.1 ps setup,
+6.5 ps hold, no pin over 320 ps). The picture is
``runs/lane_12_routed.png``, with the blockages in red at the east end of the
first channel and east of the fourth bank column.

=====================================  ========================  ========================
Figure (SS unless named)               lane_11                   lane_12
=====================================  ========================  ========================
Setup WNS (sign-off)                   +4.3 ps                   +5.1 ps
Hold WNS (sign-off)                    +6.5 ps                   +5.5 ps
VDD static drop (sign-off)             0.477%                    0.322%
VSS static drop (sign-off)             0.561%                    0.338%
Worst VSS point                        clkbuf_5_13_0_clk_regs    clkbuf_5_11_0_clk_regs
                                       (110.86, 100.44)          (62.37, 123.12)
Utilization, routed                    51.8%                     51.8%
Tree insertion and skew (flat, SS)     285.4, 30.0 ps            281.0, 33.1 ps
Trunk wire below M5 (rules script)     115.35 um, 85 nets        123.48 um, 77 nets
Cell area                              10,066.1 um2              10,059.5 um2
=====================================  ========================  ========================

The whole ``signoff run`` ends SIGNOFF FAIL with 23 checks passing, DRC,
LVS, setup, hold, slew and equivalence among them. The static drop check
failed only on its pending row, under which nothing failed any more, and
the row was removed. The bench, coverage, mutants and gate simulation stay
open on the steepest-lines run, as before. The project's checks pass on it
except the trunk rule (123.48 um), and the scan shift simulation passes.
The top has not been rebuilt on this lane: its views differ from those of
``lane_11`` that ``top_19`` read, so the top restarts from synthesis on
them.

Run top_21
----------

Run ``top_21`` is ``top_19``'s routed base with the ECO round of commit
aa66a3d (estimated wire, late leaves in each pass, three passes). Its
first attempt was stopped by the kernel beside ``lane_12``, as above. The
second attempt ran alone.

On the routed base the late leaves moved four AXI capture registers
(``u_axi_master.g_eye[0].q_count[1]`` by 19.2 ps, three others by 5.8 to
7.8 ps); the gaze capture paths did not miss on the base. After the first
pass the worst path was internal, ``u_broadcaster1.fill_data[50]`` through
``_104857_``, and no input path missed, so the second pass moved nothing.

=====================================  ==============  ==============
Figure (round's log)                   top_19          top_21
=====================================  ==============  ==============
Late leaves, pass 1                    none            4 registers
Setup repair, pass 1 (resized)         521             400
Nets routed again, pass 1              1,498 changed   1,255 changed
Extracted setup after pass 1           -13.1 ps        -23.2 ps
Extracted setup after pass 2           -9.3 ps         -10.1 ps
Extracted hold after pass 2            +8.1 ps         +8.2 ps
Pins over 320 ps after pass 2          16              16
=====================================  ==============  ==============

The third pass stopped in its setup repair on a segmentation fault
(``Resizer::stitchTrees`` under ``UnbufferMove``), and the round's
database, held only in that session, was lost. The round's setup repair
now runs without buffer removal (commit 4a736d4). The lane's round of run
``lane_12`` ran with it (its move sequence lists no ``UnbufferMove``); no
top round has.

Result
------

Neither round read better than ``top_19``'s in its own extraction, so
``top_19`` stays the top's best routed database, and its results were put
back in place in the build folder. The late leaves did what they were
written for on ``top_19``'s ECO database, but on the routed base the
misses are elsewhere, and whether they help at sign-off is not known. The
slew misses and the last setup misses come from nets that the repair
times with an estimate about a third of the extraction, which the next
change must address (for example a repair that reads the global route of
the nets it touches, or repeaters on the nets into lane pins).

Not run: sign-off of ``top_20`` and ``top_21``, a top round without buffer
removal, and a top on the views of ``lane_12``.
