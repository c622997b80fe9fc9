.. ============================================================================
.. lane_07_bank_gap_and_grid.rst : lane routed again with the floorplan fixes
.. ============================================================================

Lane run 07: bank gap, denser M5 straps and the clock wire estimate
===================================================================

Run 07 took the lane RTL of run 06 (3df33e4) from its synthesized netlist to
GDS again with three changes of revision e645ca7. Stacked banks now stand
0.576 um apart (two rows, rounded up to the M4 pitch), the M5 straps of the
grid run every 2.7 um instead of 5.4 um, and the tree is built with clock
wires estimated on M5 (``flow/rules/pre_cts.tcl``).

Flow
----

The tree's repair met setup in the flow's view (+0.15 ps) and inserted
4,534 hold buffers (6,818 in run 06). Global routing had no overflow at
23.8% of the resources and inserted 2,271 more hold buffers in its repair.
Detailed routing took 68 minutes and 26.8 GB and ended clean::

  [INFO DRT-0199]   Number of violations = 0.

The four M4 spacing errors of run 06 between stacked banks are gone.

ECO round
---------

The ECO round (``make lane-eco``) repaired 29 slew violations with 46
buffers and 8 hold endpoints, then stopped in detailed routing::

  [ERROR DRT-1231] Pin u_front.out_tag\[6\]$_DFF_P_/SE does not have access point

It stopped on the same pin with the wires of every net beside the 62
changed cells destroyed (4,443 nets) and again with those beside every cell
on a rerouted net as well (14,111 nets). The pin's net is a leaf of the
scan enable tree (``scan_en_leaf_211_net``); the cause was not found, and
the rerouting of neighbouring nets, which did not help, was taken out of
the ECO script again. The routed base
database is therefore the final one of this run; the ECO targets stay, out
of the sign-off chain.

Sign-off
--------

The whole ``signoff run`` of the routed base database was recorded in
``runs/signoff.csv`` (SIGNOFF FAIL, 18 checks pass). DRC, LVS, parasitics,
equivalence, crossings, macros, corners, constraints, power and SDC pass.
The bench, coverage, mutant and gate-level items stay open on the two
listed bench runs, and routing failed only on a pending row that no longer
matched anything (the M4 spacing errors are gone; the row is removed). It
fails on these items::

  fail slew/func/SS: 67 pins over; worst output221/A 0.3837 ns (at most 0.32)
  fail setup/func/SS: -0.00218 ns (at least 0), u_horner.u_xs.y[17]$_DFF_P_/QN to u_cache.s1a_first[18]$_DFF_P_/D
  fail hold/func/FF: -0.002268 ns (at least 0), fill_bank[1] to fill_bank_q[1]$_DFF_P_/D; 4 of 17511 endpoints miss
  fail port_skew/func/SS/clk: 0.052937 ns (at most 0.04545), fill_data_q[4]$_DFF_P_/CLK at 0.3438, mean 0.2909

The slew, setup and hold misses are of the kind the ECO round repairs; its
run stopped before any of its repairs was kept. The port skew is new: the
tree is shorter (mean port register arrival 291 ps at SS), and two fill
data registers arrive 53 ps after the mean.

Own checks
----------

The own checks ran on the routed base database.

==============================================  ===================  ===========  ======
Check                                           Measured             Limit        Result
==============================================  ===================  ===========  ======
Utilization (cells, taps and banks over core)   52.5%                48% to 56%   pass
SLVT share of logic cells                       11.4%                28%          pass
Clock trunk wire on M2 to M4 beyond pin access  202.3 um on 70 nets  0            fail
Padded cells without a free site each side      0 of 7,996           0            pass
Clock insertion delay, slow / fast              372.3 / 255.6 ps     600 ps       pass
Clock skew, slow / fast                         98.7 / 85.1 ps       100 ps       pass
Flat setup, slow (func)                         -2.2 ps              0            fail
Flat hold, fast (func / shift)                  -2.1 / -1.1 ps       0            fail
==============================================  ===================  ===========  ======

The table compares the two lane runs.

==================================  ==============  ==============
Figure                              Run 06          Run 07
==================================  ==============  ==============
Hold buffers, tree and routing      6,818 and more  4,534 + 2,271
Route DRC (signoff)                 4 M4 spacing    0
Setup WNS, slow, sign-off (ps)      -4.8            -2.2
Hold WNS, fast, sign-off (ps)       -3.8            -2.3
Pins over the 320 ps slew limit     52              67
Clock trunk wire on M2 to M4 (um)   366.6           202.3
Clock skew, slow (ps)               111.4           98.7
Static drop VDD / VSS               1.15% / 1.14%   0.48% / 0.99%
==================================  ==============  ==============

The VSS drop is worst in the row below a bank column, at
``u_cache.out_taps[73]`` (54.675, 29.16). That row's VSS rail lies on the
edge of the banks' 1.08 um grid halo and gets no via stack over the 33.5 um
of the two abutting columns (6 stacks between x = 40 and 90 um, against 18
on the rail below), so it is fed from the columns' ends. A bank grid halo
smaller than the row halo is the next fix.

Run 06's figures are of its base routing, before its ECO rounds. Not done
in this run: the ECO round and a second one, the lane's views from an ECO
database (the top takes the base database's views).
