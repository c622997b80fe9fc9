.. ============================================================================
.. top_06_merges_and_staging.rst : top placed, then routed to GDS
.. ============================================================================

Top runs 06 to 09: pixel ready, merge region, staging channel, routing
=======================================================================

Runs 06 to 09 placed the top on the 2.16 um lane grid of run 05's fix, with
the routed lane's views, and built its tree with clock wires estimated on
M5 (``flow/rules/pre_cts.tcl``), as the routed trunks are.

Pixel ready
-----------

In run 05 the pixel ready inputs drove the merges' buffer pointers and
latency monitors (-135 ps after the tree). The merge now has a skid
register behind its output register, so ``pixE_ready`` selects only what
the output register loads. Run 06 (RTL of e645ca7 without the stride
register, no merge region) placed at -3.4 ps, but after the tree the worst
endpoints were again the pixel data registers of eye 0::

  -43.5    7 pix0_ready    u_merge0.pix_data[29]$_SDFFE_PN0P_/D

     1   30.4   79.0  102.0 1192.2 v pix0_ready (in)

Eye 0's merge had been placed half way up the spine (y 153 to 188 um),
150 um from its ports on the south edge, and the port's own wire took
102 ps. The floorplan generator now writes an inclusive region that holds
both merges at the spine's south end (21.6 um deep, 1,612 cells). Run 07
(e645ca7) also registers the fetch stride beside its row adder, which
changes only with the configuration copy, at least seven cycles before the
planners start a frame.

Stage reports
-------------

The stage report (``make top-report``) reads the sign-off SDC with the tree
built; from the tree on it also estimates clock wires on M5, as the flow
does. Read with the platform's clock wire estimate, the same run 06
database gave -59.2 ps and a hold miss of -49.0 ps at the lane outputs;
the clock wire estimate is the only difference between the two readings.

Global routing, run 07
----------------------

Global routing of run 07 ended with 38 overflows. The entries read in its
congestion report lie at the north end of the 10 um channel between the two
staging buffers (x 247 to 250 um, y 271 to 301 um), whose pin edges face
each other there::

  violation type: Horizontal congestion
    comment: capacity:22 usage:24 overflow:2
    bbox = (249.6600, 300.3900) - (250.2300, 300.9600) on Layer -

  [ERROR GRT-0116] Global routing finished with congestion.

Run 08 widened the channel to 14 um and moved the buffers 16 um from the
north edge (12 before). It was stopped after placement: the lane had been
routed again meanwhile (run lane_07), its pins had moved, and the top's
database keeps the lane's LEF from the floorplan on. Run 09 is the same
floorplan (flow of c512e9f, RTL of e645ca7) with the new lane's views, from
synthesis on. Its global route
had no overflow at 26.4% of the resources (M7 2.5%, with a third of its
tracks reserved).

Run 09
------

Run 09's placement read -99.8 ps after the setup repair, on the fetch
unit's slot allocation (20 cells) and the core reset into the merges, which
now stand at the spine's south end. The repair after the tree recovered
both::

  -24.9   12 u_core_reset_sync.rst_out_n$_DFF_PN0_/QN   u_frame_ctrl.g_coef[0].u_coef_gate.u_icg/ENA
   -7.9    7 pix0_ready                                u_merge0.pix_data[24]$_SDFFE_PN0P_/D

At global routing, with the routing's parasitics, the AXI read data inputs
lead (410 ps of input budget)::

  -36.8   12 m_axi_rdata[67]    u_axi_master.wdata_q[67]$_SDFF_PP0_/D

Detailed routing of run 09 stopped after nine minutes on nets into the
west staging buffer's pins::

  [WARNING DRT-0418] Term u_broadcaster0.u_staging.u_macro/rd_out[0] has no pins on routing grid
  [ERROR DRT-0255] Maze Route cannot find path of net net1693 in worker of routeBox ( 247380 255360 ) ( 251370 259350 ).

The memories' M4 pins lie on a 48 nm grid from their own origin, and the
floorplan generator had put both staging buffers at y = 202.500 um and the
table at 130.680 um, 12 nm and 24 nm off the top's M4 tracks. The generator
now snaps them to the M4 pitch. For run 09, ``flow/top/memory_tracks.py``
moved the three memories onto the pitch in the global-route database (run
by hand on a copy; ``make top-memory-tracks`` runs the same script), with the 1,424 M4 to M5 vias of their grid,
and detailed routing ran again from there.

Detailed routing then took 88 minutes at eight threads (27.6 GB) and ended
with two violations, both at the west edge between the ``pclk`` pin and
neighbouring gaze data pins on M6::

  violation type: Metal Spacing
    srcs: net:pclk net:gaze0_data[26]
    bbox = (0.0000, 151.4560) - (0.2270, 151.4880) on Layer M6

The GDS merge took the routed lane's GDS (no empty cell but the memories').
The flow's final report first stopped on the mesh layers' missing
resistance (PSM-0021); ``flow/top/pre_final_report.tcl`` now sets it.

``signoff run --only parasitics,slack,clocks,electrical`` on the routed
top (not the whole run, and not recorded) read::

  fail setup/func/SS: -0.061736 ns (at least 0), m_axi_rdata[67] to u_axi_master.wdata_q[67]$_SDFF_PP0_/D; 96 of 24161 endpoints miss, by 1.515 ns in all
  fail hold/func/SS: -0.028096 ns (at least 0), scan_in[4] to u_broadcaster1.credit_b[16]$_SDFF_PN0_/SI; 1 of 24148 endpoints miss
  fail slew/func/SS: 78 pins over; worst _070733_/Y 0.4222 ns (at most 0.32)

The own checks on the routed top: no padded cell without a free site
(9,974 cells), all 2,652 reserved M7 tracks free (97.6% of all M7 tracks
free of signal and clock wiring), 162.8 um of clock trunk wire on M2 to M4
beyond pin access (fail), and an SLVT share of 11.7% at the top and 11.4%
over the chip (379,097 cells).

The table compares the runs' stage reports.

==================================  ==============  ==============  ==============  ==============
Figure                              Run 05          Run 06          Run 07          Run 09
==================================  ==============  ==============  ==============  ==============
Placed setup WNS, slow (ps)         -63.3 (run 04)  -3.4            -5.0            -99.8
Placed setup TNS, slow (ns)         -5.9 (run 04)   -0.014          -0.020          -7.1
Tree setup WNS, slow (ps)           -135.0          -43.5           -37.0           -24.9
Tree setup TNS, slow (ns)           -73.2           -3.1            -0.55           -0.033
Tree hold WNS, fast (ps)            +10.5           +10.1           +7.6            +6.5
Hold buffers at the tree            11,535          7,941           9,202           4,378
Global route                        pin access      not completed   38 overflows    no overflow
Global route setup / hold (ps)      not reached     not reached     not reached     -36.8 / +4.2
Routed setup / worst hold (ps)      not reached     not reached     not reached     -61.7 / -28.1
Route DRC                           not reached     not reached     not reached     2 (M6 spacing)
==================================  ==============  ==============  ==============  ==============

Placed figures follow a setup repair of the legal placement
(``make top-repair``). Run 07's worst placed endpoint is in the fill
broadcaster (-5.0 ps, ``rd_mod3``); after the tree it is the core reset
into a coefficient clock gate's enable (-37.0 ps), followed by ``pix1_ready`` (-17.5 ps).

Flat timing of the routed top with its four lanes (``make flat-sta-top``,
func mode, SS) read setup -29.6 ps and hold -72.0 ps, with an insertion delay
of 657.9 ps at a broadcaster register and 196.7 ps of skew; the earliest
sink is a lane bank's clock pin at 461.2 ps. At FF it read hold -31.8 ps
and 144.9 ps of skew; shift mode read the same hold misses (-71.6 ps at SS,
-30.6 ps at FF). The top's own sign-off view shows no such hold miss.
The cause was not read in this run.

Not run on the routed top: the whole sign-off run, an ECO round, the scan
shift simulation of its netlist and sign-off's drop analysis at the bumps.
The flow's own final report read a drop of 16.2% and 14.5% with its own
feeds, which are not the bump sources that sign-off uses; it is not taken
as a figure.
