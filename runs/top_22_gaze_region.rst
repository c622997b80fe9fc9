.. ============================================================================
.. top_22_gaze_region.rst : gaze region and slew buffers; runs top_22a, top_22
.. ============================================================================

Runs top_22a and top_22: the gaze region, the slew buffers and the lane of lane_12
==================================================================================

Run ``top_19`` missed setup at sign-off by 9.7 ps on the gaze input paths
and left two pins over the slew bar, and the lane it read (``lane_11``)
missed its static drop bar. Run ``lane_12`` met the lane's drop. This
record gives the changes made for the top's two open classes and the runs
that carried them, both on the views of ``lane_12``'s ECO round, which the
main build folder took over from the second checkout that had built them
(the committed flow builds that lane).

Changes
-------

- Gaze region (commit ca471b4). The gaze ports enter at the west edge,
  through the 10.8 um channel between lanes 0 and 2, and the gaze capture
  registers stood in the spine 220 um from them: the worst gaze path of
  ``top_19`` spent 175 ps of its 589 ps on the channel's wire and
  repeaters. An inclusive region at the channel's west end, 21.6 um long,
  now holds the capture registers, the gaze ports' reset synchronizers
  and the logic between them and the gaze ports (280 cells, found from the
  ports up to the first register, six cells deep at most). After the first
  global placement its members move into the region and are held while a
  second global placement places the rest, as the merge region's members
  already were (``flow/top/post_global_place.tcl``).
- Slew buffers (commits ca471b4 and ef0fffb). Each ECO pass now reads
  the slew violators in the extraction and again with the placement
  estimate; each signal net with a pin over the 300 ps aim in the first
  and not in the second gets a BUFx12f halfway between its driver pin and
  the centre of its load pins (``flow/rules/slew_nets.tcl``). The repair
  leaves such nets, because it times what it changes with that estimate.

Run top_22a: the region's end of the channel opened
----------------------------------------------------

The first attempt also took the channel's soft blockage off the region.
The placer then filled the open end with APB registers, the APB reset
synchronizer, part of the table handshake and part of the frame counter
``u_frame_ctrl.perf_cycles``'s carry chain (with the gaze logic, 368
unnamed gates stood in the channel's first 30 um): the
chain's OR gates stood at x = 3 to 220 um, with five repeaters between
them, and the tree's repair stalled at -351.5 ps on
``u_frame_ctrl.perf_cycles[31]`` (-661.4 ps before it). The run was
stopped in the tree stage. The blockage now covers the whole channel
again; the region's members and the cells found from the ports are held
in it while the placer places the rest, and otherwise only buffers (port
and repair buffers) join them.

Run top_22 to detailed routing
------------------------------

With the blockage back, the channel's first 30 um hold the 66 capture
registers, the two gaze reset synchronizers (14 cells with their tie
cells), 220 unnamed gates (the ports' logic among them) and the port
buffers (gaze and APB), and no register of the APB bank. The tree's repair started at -318.1 ps (top_19: -323.9 ps) and
ended met; the capture registers, now beside their ports, started the hold
repair at -72.6 ps (hold from the ports, whose budgets count from the mean
clock arrival), which the repair closed.

==========================================  ============  ============
Figure (flow)                               top_19        top_22
==========================================  ============  ============
Tree repair, setup WNS before and after     -323.9,       -318.1,
                                            -0.03 ps      +0.01 ps
Global route overflow                       0             0
Setup WNS after the repair at global route  +0.1 ps       +0.0 ps
Hold left at global route (12 ps margin)                  -18.7 ps WNS,
                                                          -27.0 ps TNS
Detailed route: violations, time, memory    0, 59 min,    0, 58 min,
                                            30.9 GB       31.5 GB
Routed base, setup WNS (final report)       -23.3 ps      -72.0 ps
==========================================  ============  ============

The routed base's worst path is new: inside ``u_broadcaster0``, from
``ent_row2[0]`` to ``fill_data[57]``. Its launch register's leaf,
``clkbuf_leaf_74_clk_regs``, arrives at 518.9 ps and the capture leaf at
420.8 ps: the launch leaf is one of 24 leaf buffers on
``clkbuf_6_62__f_clk_regs`` (67.7 fF, within 17 um at the spine's north
end), and its input net takes 38.0 ps and reaches it at 121.7 ps of slew.
The same launch leaf stood late at global route (557 ps against a capture
leaf at 425 ps on the worst path of its report, -52.0 ps). The tree
is not changed in this run.

ECO round of run top_22
-----------------------

Two rounds stopped before their first pass routed. The first ended on
``EST-0104`` when the slew buffers followed the late leaves without a new
estimate; the second on ``DPL-0006``, since the pass had taken its
masters after the slew buffers, held them as unchanged cells, and left
130 of them off the sites. The third ran with both fixed (commit ef0fffb)
and with ``ECO_PASSES=2`` given on the command line, to fit the session;
the committed default stays three.

The round took 79 minutes for two passes, each routing without a
violation:

====================================  ==================  ==================
Figure (round's log)                  Pass 1              Pass 2
====================================  ==================  ==================
Late leaves                           1 register moved,   none needed
                                      2 left
Slew pins over 300 ps: extraction,    469, 146, 367       24, 50, 13
estimate, extraction only
Slew buffers (nets split)             130                 4
Slew repair                           47 buffers in 37    11 violations
                                      nets, 5 resized
Setup repair                          828 endpoints,      221 endpoints,
                                      572 resized, 36     106 resized, 5
                                      buffers             buffers
Hold repair                           24 buffers          2 buffers
Nets routed again                     1,836 changed,      417 changed,
                                      239 new             11 new
Extracted setup and hold              -44.6 ps, +7.6 ps   +10.0 ps, +8.0 ps
Pins over 320 ps of slew              11                  11
====================================  ==================  ==================

The flow's final report on the round's result reads +10.0 ps of setup.
Its eleven pins over the slew bar are all ``apb_prdata`` output ports (up
to 727.0 ps on ``apb_prdata[6]``). Neither the slew buffers nor the repair
buffered them; why was not read. Sign-off's slew check does not list
them (below).

Sign-off of run top_22
----------------------

The whole ``signoff run`` on the ECO round ends SIGNOFF FAIL with 21
checks passing. Setup, hold and slew now meet; their checks failed only on
the pending rows that ``top_19`` had left for them, under which nothing
failed, and the rows were removed after the run. The clock check fails on
the AXI port registers' skew, and the levels check on the lane's recorded
report (run ``lane_12``, which failed only on its own stale static drop
row). The lane's sign-off, run again after the top's, ends SIGNOFF OPEN
with 24 checks passing, open only on the bench items. DRC (323 of 1,612 windows, as
the command draws them), LVS, the static drop, routing, equivalence and the
RTL comparison pass; the bench, coverage, mutants and gate simulation stay
open on the steepest lines' run, as at every level.

===================================  =====================  ==================
Figure (SS unless named)             top_19                 top_22
===================================  =====================  ==================
Setup WNS (sign-off, func)           -9.7 ps, 13            +10.0 ps
                                     endpoints
Worst setup path                     ``gaze0_valid`` to     ``u_broadcaster1``
                                     ``u_gaze_capture0``    ``ent_row2[0]`` to
                                                            ``fill_data[29]``
Hold WNS (sign-off, FF)              +8.1 ps                +8.0 ps
Worst slew (sign-off)                338.6 ps, 2 pins       297.6 ps, none
                                     over 320 ps            over 320 ps
AXI port registers over 45.45 ps     0 of 466               89 of 466, worst
                                                            69.3 ps
Static drop, VDD and VSS             2.17%, 1.61%           2.17%, 1.69%
Flat setup and hold (func SS)        -21.1 ps, met          +5.1 ps, +10.1 ps
Flat tree insertion and skew         455.1, 67.4 ps         535.7, 112.1 ps
Trunk wire below M5 (rules script)   150.62 um              168.53 um
Cell area (sign-off)                 11,551.2 um2           11,883.5 um2
===================================  =====================  ==================

Flat timing through both levels meets setup and hold in both modes at SS
and FF (FF hold +6.6 ps), and fails on the tree's skew only: 112.1 ps at
SS and 111.8 ps at FF against 100 ps. The top's registers arrive between
423.6 and 535.7 ps, with the ninetieth percentile at 488.9 ps; the latest
is ``u_axi_master.wdata_q[46]``, also the port registers' worst at
sign-off, on a leaf of ``clkbuf_6_61__f_clk_regs``, one buffer driving 31
leaf buffers up to 35.7 um away at the spine's north end. Its neighbour
``clkbuf_6_62__f_clk_regs`` drives 24 (67.7 fF) and reaches its furthest
leaf 38 ps late (the routed base's worst path above). These buffers of the
tree's last level before the leaves, with their long, heavily loaded nets,
are the cause to fix next in the tree stage; which buffers the other 88
late port registers hang on was not read. Of the three rules, padding
holds (0 of 9,895 padded cells without a free site), the M7 reserve holds
(2,660 reserved tracks free; 95.8% of all M7 tracks free of signal and
clock wiring) and the trunk rule fails (168.53 um on 103 nets). SLVT: top
11.4%, chip 12.4%. The picture is ``runs/top_22_routed.png``.

The gaze paths, which set ``top_19``'s worst slack, meet: sign-off's
worst paths are inside the broadcasters, and the round's late-leaves step
found no input capture register missing setup after its first pass.

The hand-off views were built on the ECO round (``make views-top``,
``make figures-top``). Their read-back check fails on two Liberty arcs,
the clock to output of ``pix1_valid`` at TT (22.28 ps under the routed
timing) and FF (16.88 ps), within the bar at SS; the cause was not read.
The gaze ready arcs that failed on ``top_19``'s views read within 1.2 ps.

Full ``.ci/run`` from a clean clone with an empty HOME passed on commit
ef0fffb in 28 min 35 s, beside the ECO round.
