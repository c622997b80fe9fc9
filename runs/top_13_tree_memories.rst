.. ============================================================================
.. top_13_tree_memories.rst : top tree with the memories on the register tree
.. ============================================================================

Top run 13: memories on the register tree and trimmed gate chains
=================================================================

Run top_13 (RTL 61e8461, flow 250da30) takes the placement of run top_12
and builds its clock tree again against the lane views of run lane_09's ECO
round. Synthesis and placement were not repeated, so the top was placed with
the timing of the lane views written at lane_09's clock tree stage; a rebuild
from a clean checkout synthesizes against the routed views instead.

Cause
-----

Flat timing of run top_12's routed base put the skew at 145.8 ps at SS, and
the new listing of the flat script (commit 705cff4) shows where::

  tree  lane registers   33860 sinks: first 439.2, tenth percentile 447.1, median 460.4, ninetieth 472.6, last 487.5 ps
  tree  lane memories       32 sinks: first 449.8, tenth percentile 458.2, median 467.9, ninetieth 480.2, last 486.1 ps
  tree  top registers    11039 sinks: first 446.8, tenth percentile 480.6, median 490.0, ninetieth 540.4, last 565.9 ps
  tree  top memories         3 sinks: first 518.3, tenth percentile 518.3, median 569.1, ninetieth 569.1, last 585.1 ps

Tracing the latest sinks back to the port gave two causes.

``Memories``
  The tree builder put the staging buffers and the calibration table on
  the macro tree with the lanes' clock pins and balanced them to the lane
  pins plus the lanes' own latency, behind chains of up to 14 delay
  buffers (staging buffers at 585.1 and 569.1 ps, calibration table at
  518.3 ps).

``Clock gates``
  The clock gates hang on the macro tree too. The fitter's gate sat
  behind a chain of eight delay buffers, and its registers arrived at
  565.9 ps, 76 ps after the median top register.

The register branch itself was balanced to the view written at lane_09's
clock tree stage, whose mid rise latency (303.8 ps) is 62 ps above that of
the routed lane's view (241.8 ps).

Fixes
-----

As in the lane, the memories' clock pins are held off the tree
(``flow/top/pre_cts.tcl``) and joined to the nearest register leaf net once
it is built. The tree script trims every chain of delay buffers that leads
only to ``clk`` registers, gated ones included, until the median arrival of
its registers lies within half a buffer of the lanes' pins plus the routed
view's mid rise latency::

  [INFO FLW-0922] Register latency: lane pins 189.9 ps, lane registers +241.8 ps, target 431.7 ps; 1 delay buffers removed from 3 chains.
  [INFO FLW-0928] Delay chain of 4 buffers (27.9 ps each) to 621 registers: median 442.7 ps, 0 removed, now 446.1 ps.
  [INFO FLW-0928] Delay chain of 4 buffers (26.5 ps each) to 829 registers: median 427.6 ps, 0 removed, now 431.0 ps.
  [INFO FLW-0928] Delay chain of 3 buffers (30.9 ps each) to 9627 registers: median 467.0 ps, 1 removed, now 444.6 ps.
  [INFO FLW-0912] Clock tree: memories on register leaf nets: u_broadcaster0.u_staging.u_macro on clknet_leaf_135_clk_regs (4.8 um), u_broadcaster1.u_staging.u_macro on clknet_leaf_187_clk_regs (2.3 um), u_fitter.u_cal.u_macro on clknet_leaf_335_clk_regs (2.4 um).

With the memories off the macro tree the builder made the gate chains four
buffers long, within half a buffer of the target, so only the register
branch lost a buffer.

Global and detailed routing
---------------------------

Global routing ended without overflow (M2 38.4%, M3 38.0%, M7 3.4% of
capacity). After its repair, which added 1,019 hold buffers, the flow's
view read setup +0.008 ns and hold met with its 12 ps margin (top_12 -25.0
ps and -36.5 ps). The tree stage's hold repair had added 5,285 hold buffers,
against 319 in top_12, whose repair had stopped at -78.9 ps on the fitter's
scan input. The trunk rule put its spacing rule on 123 trunk nets and held
1,181 tree cells.

Detailed routing started once an ECO round on top_12's routed base had been
stopped in its own detailed routing, since the two would not fit in memory
together. With a continuous-integration run and other checks beside it, it
took 97 minutes and ended clean::

  [INFO DRT-0199]   Number of violations = 26779.
  [INFO DRT-0199]   Number of violations = 3542.
  [INFO DRT-0199]   Number of violations = 2740.
  [INFO DRT-0199]   Number of violations = 31.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 0.

Routed base
-----------

The sign-off command ran on the routed base (``--only`` lock, design,
parasitics, slack, corners, electrical and clocks, ``-D variant=t13``; not a
whole run). The clocks check passes in full. The misses::

  fail setup/func/SS: -0.05301 ns (at least 0), north_rst_n$_DFF_P_/QN to u_planner1.state[3]$_SDFFE_PN0P_/D; 34 of 24115 endpoints miss, by 0.3767 ns in all
  fail hold/func/FF: -0.007209 ns (at least 0), scan_in[4] to progress_q[94]$_SDFF_PN1_/SI; 1 of 24099 endpoints miss, by 0.007209 ns in all
  fail slew/func/SS: 75 pins over; worst input153/A 0.4792 ns (at most 0.32), input119/A 0.4455 ns (at most 0.32)

Flat timing through both levels now meets the insertion and skew limits
at both corners and in both modes. Only setup at SS misses, with the same
worst endpoint as the sign-off view::

  tree  insertion 460.3 ps at u_lane1/u_issue.g_word[7].shadow[1]$_DFF_P_/CLK
  tree  earliest  383.1 ps at u_broadcaster1.ent_pix[89]$_DFFE_PP_/CLK
  tree  skew      77.2 ps (77.2 ps among the registers alone)
  tree  lane registers   33860 sinks: first 427.7, tenth percentile 434.5, median 439.8, ninetieth 447.1, last 460.3 ps
  tree  lane memories       32 sinks: first 438.3, tenth percentile 440.6, median 450.8, ninetieth 456.4, last 458.7 ps
  tree  top registers    11039 sinks: first 383.1, tenth percentile 416.1, median 425.2, ninetieth 439.4, last 455.3 ps
  tree  top memories         3 sinks: first 434.2, tenth percentile 434.2, median 434.9, ninetieth 434.9, last 443.0 ps

ECO round
---------

The scripted round (``make top-eco TOP_ECO_FROM=t13``) read the routed
base with the flow's extraction at both corners::

  worst slack max -53.0
  worst slack min 3.0
  [INFO RSZ-0038] Inserted 109 buffers in 91 nets.
  [INFO RSZ-0051] Resized 70 instances: 15 up, 0 up match, 0 down, 55 VT
  [INFO RSZ-0032] Inserted 12 hold buffers.
  [INFO FLW-0906] ECO: 324 changed and 122 new nets to route.
  worst slack max 3.6
  worst slack min 8.0
  [INFO FLW-0907] ECO: database written.
  [INFO FLW-0907] ECO: constraints written.

Its detailed routing took 48 minutes (2,724, 200, 168, 3 and 0
violations, 29.6 GB at its peak). The error that had ended the lane's round
of run lane_09 after its writes did not come back, and the round went on
to its report and GDS without a hand step.

Sign-off of the ECO round
-------------------------

The sign-off command's whole run on the ECO round (``--record``) ends
SIGNOFF FAIL. Twenty checks pass, among them DRC (258 rules, 0 markers),
LVS, equivalence, crossings, structure, the clocks (every port register
within 21.7 ps of the mean arrival at SS, clock slew at most 39.5 ps at
TT), slew, power, routing and the grid. Setup, the RTL comparison, the
lane abstract, the level below and the bench items are open and on the
pending list::

  fail setup/func/SS: -0.016431 ns (at least 0), u_broadcaster0.ent_row2[0]$_SDFFE_PN0P_/QN to u_broadcaster0.fill_data[57]$_SDFF_PP0_/D; 3 of 24115 endpoints miss, by 0.0261 ns in all
  fail lef/ldc_lane: 12 differences from the LEF that the layout was made with: the obstructions on LVTN, the obstructions on LVTP, the obstructions on RVTN, the obstructions on RVTP, the obstructions on SLVTN and 7 more
  fail registers: 634 of 11724 registers' next states differ from the RTL

The one failing item outside the list is the static drop::

  fail drop/VDD: 6.0279 % (at most 2.5), 42.2 mV at u_lane3 (400.242, 74.337)
  fail drop/VSS: 4.5159 % (at most 2.5), 31.6 mV at u_lane2 (109.08, 73.953)

The drop figures of top_12's routed base (2.43% and 2.44%) came from an
``--only`` run that left out the power check, whose drop script gave each
lane no power, so they left the lanes' current out. Whether top_11's
figures (2.75% and 3.00%) counted the lanes was not read. With each lane at
99.1 mW (466 mW in all) the drop is far over the top's 2.5% share, and the
row removed after top_12 is on the pending list again. Where the drop
arises, in the top's M7 stubs and M8 straps over the lanes or at the lanes'
pins, was not read.

A first whole run was stopped early, because the slew row of the pending
list had nothing left under it and the lane abstract's difference was not
yet listed. The run above started after both were put right. A repeat
with the drop's row on the pending list was started after it and stopped in
its DRC, unfinished, so the recorded verdict is the FAIL above.

The table gives the figures before and after, from the sign-off command and
the project's own checks.

===========================  =====================  =====================  =====================
Check                        top_12 routed base     top_13 routed base     top_13 ECO round
===========================  =====================  =====================  =====================
Setup, SS (sign-off)         -38.8 ps, 62 endp.     -53.0 ps, 34 endp.     -16.4 ps, 3 endp.
Hold, worst corner           -23.0 ps, 2 endp.      -7.2 ps, 1 endp.       +3.9 ps
Slew pins over 320 ps, SS    72                     75                     0
Lane clock pins, SS          184.4 to 205.7 ps      not read               169.8 to 171.5 ps
Static drop VDD / VSS        2.43/2.44%, no lanes   not measured           6.03% / 4.52%
Flat insertion, SS           585.1 ps               460.3 ps               460.2 ps
Flat skew, SS / FF           145.8 / 85.0 ps        77.2 / 76.3 ps         76.7 / 75.8 ps
Flat hold, func SS / FF      -30.6 / -21.0 ps       +4.8 / +3.0 ps         +11.8 / +7.1 ps
Trunk wire below M5          179.0 um, 107 nets     not read               173.1 um, 100 nets
Padding, cells without       0 of 10,017            not read               0 of 10,017
Reserved M7 tracks free      2,653 of 2,653         not read               2,653 of 2,653
SLVT, top / chip             9.8% / 12.0%           not read               9.9% / 12.0%
===========================  =====================  =====================  =====================

The project's scan shift simulation passes through all nine chains of the
ECO round's netlists (45,480 flops).

Open and not checked
--------------------

- The remaining setup misses are broadcaster paths from ``ent_row2`` to
  ``fill_data`` and ``fill_bank`` (sign-off, read in the timing report of
  the stopped repeat on the same database); flat timing also misses by
  4.7 ps at ``u_axi_master.g_eye[1].beat_index[7]``, which the top's own
  view meets. The ECO round's own session read +3.6 ps
  after routing, with estimated parasitics on its 468 rerouted nets, and the
  extracted routes read about 20 ps worse. A second round was not run.
- The layout keeps top_12's placement, made with the tree-stage lane LEF,
  so the sign-off finds 12 obstruction differences against the routed
  lane's LEF (pending). A top built by ``make signoff`` from a clean
  checkout synthesizes and places against the routed views, and was not
  run.
- Timed flat, the lanes' registers arrive 257 to 290 ps after their pins,
  about 30 ps later than the lane's Liberty view gives (222.1 to 261.4 ps),
  so the top's registers (median 425.3 ps) came out earlier than the lanes'
  (median 439.7 ps) instead of level with them. The cause of the difference
  was not read.
- Trunk wire below M5 stays at 173.1 um on 100 nets.

The picture of the ECO round is ``runs/top_13_routed.png``.
