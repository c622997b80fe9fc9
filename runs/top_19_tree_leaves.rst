.. ============================================================================
.. top_19_tree_leaves.rst : tree leaves and ECO extraction; runs lane_11, top_18, top_19
.. ============================================================================

Runs lane_11, top_18 and top_19: the tree's leaves and the ECO's extraction
===========================================================================

The build folder was lost again with the build machine, so both levels were
built once more from the committed files. This record gives the causes read
on run ``top_17``'s open items, the changes made for them, and the runs that
carried them: ``lane_11`` (the lane rebuilt, with the new ECO round),
``top_18`` (the top to its clock tree against views of ``lane_11``'s tree,
to read the tree early) and ``top_19`` (the top to GDS with the changes).

Causes read on the tree
-----------------------

Run ``top_18`` took the top from synthesis to its clock tree against lane
views written from ``lane_11``'s clock tree database, in a second checkout.
Its placement is not ``top_19``'s (its lane views gave the lane registers
303.8 ps against 241.8 ps), but it built its tree with the same rules, so
its tree showed two causes, read at placement parasitics.

- The memories' clock pins. Each spine memory (the two staging buffers and
  the calibration table) joined the nearest register leaf net after the
  tree was built (``flow/top/post_cts.tcl``, from run ``top_12``). A memory
  clock pin loads 25 fF, as much as some 45 register clock pins, and the
  leaf buffer ``clkbuf_leaf_248_clk_regs`` that took broadcaster 1's
  staging memory drove its twelve registers at 511.6 ps, against 491.8 and
  497.3 ps on the leaves of the earliest and the median AXI register.
  Those registers were AXI write data registers
  (``u_axi_master.wdata_q[112]`` and others), the group that sign-off
  found up to 54.6 ps from the port registers' mean in run ``top_17``.
- The remote sink buffer. A register more than 40 um from its leaf buffer
  got a BUFx4 beside it (from run ``top_11``, for the APB reset
  synchronizers in the west channel). In ``top_18``'s tree four spine
  registers lay 40.4 to 41.4 um from their leaves, and the buffer put them
  22 to 30 ps after every other register: ``u_broadcaster0.ent_pix[522]``
  at 551.5 ps, ``u_fetch0.row_addr[5]`` at 543.7 ps, against 521.3 ps for
  the latest of the others. Flat timing had found the tree's latest register in
  ``u_broadcaster0`` (skew 101.8 ps against 100 ps).

The changes (commit 3ff7d1e): each memory gets a leaf buffer of its own,
of the leaf buffers' type, beside the nearest register leaf buffer and fed
from that buffer's input net; and a register more than 40 um from its leaf
moves to the nearest leaf net of its tree within 40 um, keeping the buffer
only where none lies so near. On ``top_18``'s placement the top's registers
then span 482.0 to 520.7 ps, against 482.0 to 551.5 ps with the old rules,
and the AXI port registers 492.3 to 511.7 ps.

The ECO round's extraction
--------------------------

The top's ECO round read +30.0 ps in its own session and -16.9 ps in the
final report of its routed result (run ``top_17``), and earlier rounds read
20 to 47 ps high the same way. The nets that a repair changes or adds carry
incremental global route parasitics in that session until they are routed
and extracted, and this design's global route reads short of the routed
extraction (``top_17``: -0.6 ps after the flow's repair at global route,
-29.2 ps on the routed base). The round now extracts its routed result
after each pass and starts another pass from that extraction while setup,
hold or a pin over the 320 ps slew bar misses (commit d0b0591; three passes
at most, two on the top).

The first lane round with it (run ``lane_11``) extracted in its own
session, which ordered the database's wires: the GDS written from that
database lost seven 3 nm M2 pin stubs that the database held, and the
sign-off LVS check failed on them (``gds/wires``, 7 of 7 items otherwise
passing). The round now writes a copy of the database, extracts it in a
child session and reads back the SPEF only (commit 09d51b8). The round was
run again; its database writes the wires as before and LVS passes. Both
rounds routed the same nets (94 changed, 86 new) and extracted at +4.3 ps
setup, +7.9 ps hold and no pin over 320 ps, and the lane views written
from the second are identical, byte for byte, to those written from the
first, which run ``top_19`` had already read.

Run top_19 to detailed routing
------------------------------

Run ``top_19`` is ``top_17``'s RTL and flow with the tree change above,
against the views of ``lane_11``'s ECO round. Its placement differs from
``top_18``'s, and in its tree no spine register lay more than 40 um from
its leaf; only the two APB reset synchronizers in the west channel kept
their buffers. The memories took leaf buffers of their own beside
``clkbuf_leaf_238``, ``clkbuf_leaf_355`` and ``clkbuf_leaf_329``. The
flow's repair at global route read as follows, against run ``top_17``
(the same as ``top_16``).

==========================================  ============  ============
Figure (flow's repair at global route)      top_17        top_19
==========================================  ============  ============
Setup WNS after the setup repair            -0.6 ps       +0.1 ps
Setup WNS after the hold repair             -24.4 ps      -11.0 ps
Setup TNS after the hold repair             -106.1 ps     -19.1 ps
Hold buffers added                          1,879         1,401
Global route overflow                       0             0
==========================================  ============  ============

Detailed routing ended with no violation after 59 minutes (peak 30.9 GB),
beside the lane's second ECO round and its sign-off. The lane views were
then written again from that round, identical in content to those the top
had read but with new file times, and ORFS took them as a newer lane
Liberty: the next ``make top-final`` redid the top from synthesis. It was
stopped in detailed placement, with the routed results still in place, and
the result files' times were set back in stage order (dry runs of the
synthesis, floorplan, placement and tree stages then found nothing to do,
and of the finishing stage only its own steps). The lane abstract now keeps a view
whose content is unchanged (commit 11a129d).

ECO round of run top_19
-----------------------

The routed base misses setup by 23.3 ps (74.3 ps in all) in the flow's
final report, against 29.2 ps (249.2 ps) in run ``top_17``; its worst
slews are on the lanes' fill data inputs (914.6 ps on
``u_lane1/fill_data[4]``). The round, aiming 30 ps past met, took two
passes:

====================================  ==================  ==================
Figure (round's log)                  Pass 1              Pass 2
====================================  ==================  ==================
Slew repair                           118 buffers, 12     4 buffers
                                      resized
Setup repair                          688 endpoints,      253 endpoints,
                                      521 resized         81 resized
Hold repair                           13 buffers          1 buffer
Nets routed again                     1,498 changed,      244 changed,
                                      142 new             7 new
Extracted setup and hold              -13.1 ps, -0.8 ps   -9.3 ps, +8.1 ps
Pins over 320 ps of slew              17                  16
====================================  ==================  ==================

Each pass routed without a violation. The second pass's slew repair
buffered only 19 nets, and 16 pins stayed over the sign-off bar; which
pins they are is read from sign-off below.

Sign-off of run top_19
----------------------

The whole ``signoff run`` on the ECO round ends SIGNOFF FAIL with 21
checks passing, DRC, LVS, the static drop (VDD 2.17%, VSS 1.61%) and the
RTL comparison among them. The clock check failed only on the pending row
of the port skew, under which nothing failed any more; the row was removed
after the run. The project's checks were run on the same databases.

===================================  ==================  ==================
Figure (SS)                          top_17              top_19
===================================  ==================  ==================
Setup WNS (sign-off)                 -16.9 ps, 2         -9.7 ps, 13
                                     endpoints           endpoints
Worst setup path                     ``u_broadcaster1``  ``gaze0_valid`` to
                                     fill data           ``u_gaze_capture0``
Pins over 320 ps of slew             8 (350.2 ps)        2 (338.6 ps)
AXI port registers over 45.45 ps     22 of 466           0
Flat tree insertion and skew         488.3, 101.8 ps     455.1, 67.4 ps
Flat setup (func)                    -16.9 ps            -21.1 ps
Trunk wire below M5 (rules script)   155.46 um           150.62 um
===================================  ==================  ==================

Of the two remaining slew pins, ``_073353_/Y`` is an INVx2 in the spine
driving one reset limit bit to both ``u_lane0`` and ``u_lane1``, on
opposite sides of the spine; the other was not read. The flow's report on
the routed top lists 21 pins over 300 ps, most of them lane fill data
inputs (777.1 ps on ``u_lane0/fill_data[24]``), which sign-off's slew
check does not list; the lane view gives 15 fill data inputs 5.6 to
35.2 fF of pin capacitance, against under 1 fF for a flop input, so the
lane's own input buffering is a cause to read in the next lane run.
The gaze input paths were not read. The scan shift simulation passes
through all nine chains. The hand-off views were built, and their
read-back check fails on 5 Liberty arcs (the gaze ready outputs' clock to
output, 5.2 to 10.5 ps under the routed timing against a 1% bar); the
lane's views pass.

Runs top_17 and top_19 have the same placement rules, so the port skew and
flat tree figures measure the tree change; the gain in setup comes from
the tree and the ECO's extracted second pass together, which these runs
do not separate.
