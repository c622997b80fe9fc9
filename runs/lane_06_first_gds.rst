.. ============================================================================
.. lane_06_first_gds.rst : lane taken through the tree and routing to GDS
.. ============================================================================

Lane run 06: clock tree, routing, ECO rounds and GDS
====================================================

The lane RTL of revision 3df33e4 (64,872 cells at synthesis, as in run 05)
was taken from synthesis to GDS in one flow at eight threads, then through
two ECO rounds on the routed database (``flow/rules/eco.tcl``). The flow
and constraint files are those of revision bed7efe.

Clock tree
----------

The tree was built with M5 and M6 trunks and ``BUFx24`` buffers. After it,
the SDC was read again with the tree built, and one repair over every
failing endpoint brought setup from -203 ps to +0.02 ps in the flow's view.
Hold repair then inserted 6,818 buffers, most of them on scan paths, which
the flow times because it leaves ``scan_en`` free::

  [INFO RSZ-0046] Found 3486 endpoints with hold violations.
  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 6818 hold buffers.

ORFS's own report of this stage read -363 ps, because it times the port
budgets against ideal clocks. The stage report with the clock tree built
(``make lane-report LANE_STAGE=4_cts``) read -0.4 ps setup and -11.1 ps
hold.

Routing
-------

Global routing had no overflow at 23% of the resources (M2 40%, M3 32%,
M4 20%, M5 6%, M6 15%). Detailed routing took 79 minutes and 26 GB and
ended with four violations, all of the same kind::

  violation type: Metal Spacing
    srcs: inst:u_cache.u_bank4.u_macro net:u_cache.u_bank6.rdata\[0\]
    bbox = (37.6920, 72.2400) - (37.7160, 72.2880) on Layer M4

The banks of each column are stacked without a gap, and the lowest read
data pin of the upper bank lies 24 nm above the lower bank's outline, so
its M4 access comes too close to the lower bank's obstruction. A gap of two
rows between stacked banks in ``flow/lane_floorplan.py`` removes the cause.
It is not in this run.

Sign-off on the routed lane
---------------------------

``signoff run --only logic,layout,timing,decks`` on the routed database
passed placement, size, grid, equivalence, macros, crossings, LVS, DRC,
parasitics, corners, clocks, constraints, exceptions, SDC, power and the
RTL comparison, and failed these items::

  fail drop/VDD: 1.1491 % (at most 0.5), 8.04 mV at delaybuf_2_clk (74.25, 72.09)
  fail rules/Metal_Spacing/M4: 4 in .../routing/violations.txt
  fail slew/func/SS: 52 pins over; worst _068487_/B 0.4106 ns (at most 0.32)
  fail setup/func/SS: -0.004772 ns (at least 0); 3 of 17511 endpoints miss
  fail hold/func/FF: -0.003836 ns (at least 0), fill_addr[4] to fill_addr_q[4]

The drop is local. The grid is fed on all 27 M6 straps, the average drop is
0.04%, and the worst cells are the clock tree's delay buffers in the middle
of the lane, which draw their current through 18 nm M1 rails between M5
straps 5.4 um apart. A denser M5 pitch under the tree, or wider rails there,
is the next fix; it needs a new placement. The unread ``fill_data[63:60]``
inputs were listed as allowed, since the broadcaster drives them low.

ECO rounds
----------

The first round read the flow's extraction, repaired 31 slew and 2
capacitance violations (50 buffers), 8 setup and 23 hold endpoints, and
rerouted 125 nets. Sign-off then read +4.2 ps of setup in the flow's view
but -238.9 ps on ``fill_addr[6]`` in its own: the session had not applied
the flow's cell restrictions, so a weak ``HB1xp67`` served as a wire
buffer on that input (268 ps). The second round applies them and reads the
sign-off run's own extraction of each corner; its session read -230.3 ps
against sign-off's -238.9 ps at the start.

==================================  ==============  ==============  ==============
Figure (sign-off)                   Routed          ECO round 1     ECO round 2
==================================  ==============  ==============  ==============
Setup WNS, slow (ps)                -4.8            -238.9          +4.2
Hold WNS, fast (ps)                 -3.8            -3.6            +7.2
Pins over the 320 ps slew limit     52              13              0
Route DRC (spacing)                 4               4               4
Static drop, VDD / VSS              1.15% / 1.14%   1.18% / 1.14%   not rerun
==================================  ==============  ==============  ==============

The whole sign-off run recorded in ``runs/signoff.csv`` was made on the
first round's database, before the second round ended; its bench, coverage
and mutant items are those of the bench as it stood then. The second
round's figures above come from ``--only slack,electrical`` on its own
database.

Own checks on the routed lane (before the ECO rounds)
-----------------------------------------------------

==============================================  ===================  ===========  ======
Check                                           Measured             Limit        Result
==============================================  ===================  ===========  ======
Utilization (cells, taps and banks over core)   52.6%                48% to 56%   pass
SLVT share of logic cells                       11.2%                28%          pass
Clock trunk wire on M2 to M4 beyond pin access  366.6 um on 58 nets  0            fail
Padded cells without a free site each side      0 of 7,996           0            pass
Clock insertion delay, slow / fast              382.2 / 262.6 ps     600 ps       pass
Clock skew, slow / fast                         111.4 / 89.4 ps      100 ps       fail
==============================================  ===================  ===========  ======

The trunk nets' global-route guides already lie on M4 in places, so the
M5 and M6 range given to clock nets is lost at global routing. The skew at
the slow corner comes from the banks, whose clock pins arrive at 270.8 ps
against 382.2 ps for the latest flop; among the flops alone it is 83.6 ps.

Not run: the whole sign-off run with the bench, coverage and mutants on
this database, and the M7 rule, which applies to the top only.
