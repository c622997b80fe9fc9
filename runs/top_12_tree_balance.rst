.. ============================================================================
.. top_12_tree_balance.rst : top tree balanced to the lanes' registers
.. ============================================================================

Top run 12: the tree balanced to the lanes' registers
=====================================================

Run top_12 (RTL 61e8461) is the top of run top_11 with the lanes of run
lane_09 and three changes to its clock tree. It was synthesized, placed and
built against the lane views written from lane_09's clock tree stage (``make
lane-abstract LANE_ABSTRACT_STAGE=4_cts``), so that the top could be placed
while the lane was routed. Read against the routed lane's LEF, the view has
the same outline and pins, and its full-area blockages end 0.084 um lower
(143.663 against 143.747 um). Its sign-off reads the views of lane_09's ECO
round. The trunk rule of the lane holds the top's clock trunks on M5 to M7
for the first time.

First tree
----------

The first tree of top_12 was built with the settings of top_11 and read
before global routing. Arrivals at SS with placement parasitics, in ps
from the ``clk`` port::

  lane clock pins     202.3 to 224.1
  top registers       p10 570.2, median 588.5, p90 604.4, latest 643.2
  AXI port registers  581.0 to 642.0 (mean 595.0)

Three causes stood out.

``Register latency``
  The tree builder balances the top's registers to each lane's clock pin
  plus the mean of the lane view's rise and fall ``max_clock_tree_path``
  arcs (344.2 and 382.9 ps). The lanes' registers take the rise edge,
  between the min and max rise arcs (263.5 and 344.2 ps). Eight delay
  buffers of 26 ps ahead of the register branch put the top's registers
  about 70 ps after the lanes' registers.

``North end``
  With obstruction awareness, the level-6 branch buffers of the north end
  stood south of the staging buffers (y up to 266 um), and their leaves
  at y = 275 to 297 um hung on up to 70 um of wire. The stage from such a
  branch buffer to its leaf took up to 105 ps (about 40 ps elsewhere), so
  the AXI port registers there arrived up to 47 ps after the mean.

``Remote sinks``
  The APB and gaze 1 reset synchronizers stand in the channel between the
  west lanes, beside their ports. The builder hung them on branch nets 95
  to 103 um away (93 ps of slew at SS with placement parasitics).

Fixes
-----

The top's tree script (``flow/top/post_cts.tcl``) takes delay buffers out
of the register branch until the median register arrival lies within half
a buffer of the lanes' clock pins plus the view's mid rise latency, and
puts a buffer beside each register clock pin more than 40 um from its
driver, with a repeater halfway beyond 80 um. The builder now runs without
obstruction awareness, as in the lane::

  [INFO FLW-0922] Register latency: lane pins 214.5 ps, lane registers +303.8 ps, register median 586.6 ps; 3 of 8 delay buffers removed, median now 516.6 ps.
  [INFO FLW-0923] Remote clock sink u_apb_reset_sync.meta$_DFF_PN0_/CLK, 97.8 um from its driver.
  [INFO FLW-0923] Remote clock sink u_apb_reset_sync.rst_out_n$_DFF_PN0_/CLK, 95.3 um from its driver.
  [INFO FLW-0923] Remote clock sink u_gaze1_reset_sync/rst_out_n$_DFF_PN0_/CLK, 103.0 um from its driver.

A clock input buffer at the port, as in the lane, was tried on the first
tree and left out. The tree's root wire already holds a repeater, and the
buffer made the roots 5 ps later.

The table gives the arrivals after the tree, with placement parasitics.

=========================  =================  =================
Sinks                      First tree         Tree of top_12
=========================  =================  =================
Lane clock pins            202.3 to 224.1     202.9 to 225.3
Top registers, 10th pct.   570.2              505.1
Top registers, median      588.5              515.6
Top registers, 90th pct.   604.4              527.1
Top registers, latest      643.2              578.5
Worst clock slew           93.1 ps            55.8 ps
=========================  =================  =================

The latest registers are now those behind the fitter's clock gate
(``u_fitter.gclk``, 578.5 ps), whose own subtree adds about 60 ps. They
left one hold miss at global route that the repair did not clear
(``u_fitter.p_q[32]`` SI, -36.5 ps).

Global route
------------

Global routing ended without overflow. The trunk rule put a spacing rule
on 170 trunk nets and held 1,239 tree cells::

  [INFO FLW-0913] Clock trunks: spacing rule on 170 nets, 1239 cells held in place.

After the repair the flow's view read -25.0 ps setup (184 ps in all;
top_11 -4.8 ps) and one hold miss of -36.5 ps. M7 carried 2.0% of its
capacity.

Detailed routing
----------------

Detailed routing started after the lane's ECO round, since the two
together would not fit in memory (about 27 GB each). Under the load of the
lane's sign-off and a clean-clone build beside it, a pass took up to 25
minutes, and the route ended clean after 112 minutes::

  [INFO DRT-0199]   Number of violations = 26832.
  [INFO DRT-0199]   Number of violations = 3779.
  [INFO DRT-0199]   Number of violations = 2717.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 0.

The GDS merges the lanes of lane_09's ECO round.

Sign-off of the routed base
---------------------------

The sign-off command ran on the routed base database (``-D variant=base``)
with ``--only`` lock, design, placement, parasitics, slack, corners,
electrical, clocks, ir and routing. It is not a whole run and is not
recorded. No ECO round was run on top_12. The misses::

  fail setup/func/SS: -0.038844 ns (at least 0), u_broadcaster0.ent_row2[2]$_SDFFE_PN0P_/QN
       to u_broadcaster0.fill_data[54]$_SDFF_PP0_/D; 62 of 24115 endpoints miss, by 0.7939 ns in all
  fail hold/func/SS: -0.023014 ns (at least 0), u_map_unit0.u_mul.p[17]$_DFF_P_/QN
       to u_fitter.p_q[32]$_DFF_P_/SI; 2 of 24099 endpoints miss, by 0.02923 ns in all
  fail slew/func/SS: 72 pins over; worst input153/A 0.4797 ns (at most 0.32)

The clocks check passes in full. The AXI port registers now lie within
45.45 ps of their mean, and the clock slew at the reset synchronizers is
within 60 ps at TT (top_11: 72.9 ps and 173.5 ps).
The static drop passes on both rails for the first time::

  drop/VDD pass 2.428 % (at most 2.5), 17 mV at clkbuf_6_57_0_clk_regs (259.686, 242.19)
  drop/VSS pass 2.4379 % (at most 2.5), 17.1 mV at clkbuf_6_57_0_clk_regs (259.686, 242.46)

Its worst point is still a clock buffer between the staging buffers, with
little margin (top_11 base: VDD 2.75%, VSS 3.00%).

Correction, from the whole run on run top_13: this ``--only`` run left out
the power check, so the drop analysis gave the four lanes no power and left
their current out. With each lane drawing its 99.1 mW, the top's drop is
6.03% on VDD and 4.52% on VSS (run top_13, ECO round), so the drop does
not pass, and neither figure above is the top's drop.

The table gives the project's checks on the routed base.

===========================  =====================  =====================
Check                        top_11 ECO round       top_12 routed base
===========================  =====================  =====================
Flat insertion, SS           649.5 ps               585.1 ps
Flat skew, SS                222.6 ps               145.8 ps
Flat skew, FF                156.6 ps               85.0 ps
Flat setup, func SS          -14.8 ps               -38.8 ps
Flat hold, func SS / FF      -15.3 / -6.5 ps        -30.6 / -21.0 ps
Flat hold, shift SS          -15.2 ps               -31.7 ps
Trunk wire below M5          332.6 um, 106 nets     179.0 um, 107 nets
Padding, cells without       0 of 10,017            0 of 10,017
Reserved M7 tracks free      2,653 of 2,653         2,653 of 2,653
SLVT, top / chip             9.7% / 11.0%           9.8% / 12.0%
===========================  =====================  =====================

The flat skew at SS still exceeds 100 ps. Its earliest sink is a lane
register (439.2 ps, ``u_lane3``) and its latest the clock pin of a staging
buffer (585.1 ps), which hangs on the macro tree with the lanes' clock
pins. The flat script gives the hold slacks without their endpoints, and
the endpoints of the flat hold misses were not read.

Not run on top_12: the ECO round, DRC, LVS, equivalence, crossings, the
RTL comparison, the bench-based checks, the scan shift simulation and the
hand-off views. The picture of the routed base is
``runs/top_12_routed.png``.
