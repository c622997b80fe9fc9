.. ============================================================================
.. top_04_port_syncs_and_tree.rst : top placed, then taken through the tree
.. ============================================================================

Top runs 04 and 05: port synchronizers, the tree, and the first route
=====================================================================

Run 04 placed the top of revision 73911f8, which gives each port group its
own reset synchronizer, registers the configuration copy's events and
splits the planner's row span into a cycle of its own. Its clock-tree
attempt ran on revision d8d6ae3. Run 05 took revision 87bff34 through the
clock tree towards routing, around the routed lane of run 06 (views of its
base routing, before the ECO rounds).

Placement
---------

The first placement of run 04 read -218 ps after repair, with the port
gating still worst: synthesis had merged the five new synchronizers, which
are equal, into the one flop ``u_pix1_reset_sync``, so one flop gated ports
on three edges again::

  -218.4   13 u_pix1_reset_sync.rst_out_n$_DFF_PN0_/QN   m_axi_arvalid
  -216.3   12 u_pix1_reset_sync.rst_out_n$_DFF_PN0_/QN   pix0_valid

With the five instances kept apart (``SYNTH_KEEP_MODULES``) the same
placement repair reached -63.3 ps (TNS -5.9 ns). The worst endpoints were
then the AXI read channel into the burst queue (17 to 18 cells behind
``m_axi_rvalid``) and the fetch unit's lead check into its state
(24 cells). Revision d8d6ae3 took both out of a single cycle: a burst now
starts from the registered slot allocation, and the queue extends only runs
behind its head. The sustained workload measured 95.29% with both. A
register on the whole read channel was tried first and lowered the workload
to 94.81%, below its goal, so it was not kept.

Clock tree, first attempt
-------------------------

With the spine of run 03 (59.7 um) the repair after the tree could not
legalize its result::

  [INFO DPL-0034] Detailed placement failed on the following 327 instances:
  [INFO DPL-0035]  u_fetch0.seg_pair\[1\]$_DFFE_PP_
  [ERROR DPL-0036] Detailed placement failed.

The floorplan generator had counted the two lane channels as spine area,
though soft blockages keep the placer out of them, so the spine's cells
stood near 63% before padding, repair and hold buffers. The generator now
sizes the spine on its own area (74.7 um). The same attempt also showed
``scan_en`` timed into the APB bank through the clk to pclk bound of
909 ps: the flow leaves ``scan_en`` free, and its whole tree failed by up to
680 ps. Its paths into ``pclk`` are no longer timed in the flow, since the
enable changes only with both clocks stopped (sign-off holds it by case
analysis and is unaffected).

Clock tree, run 05
------------------

On the wider spine the tree and its repair completed. The repair left
setup failing, and hold repair inserted 11,535 buffers::

  final |  49 | 1494 | 130 | 5 | 114 | +0.0% | -132.277 | -20531.4 | ... | u_merge1.u_latency.target\[2\]
  [INFO RSZ-0032] Inserted 11535 hold buffers.

In the sign-off view (stage report with the tree built, slow corner,
placement parasitics) the worst endpoints are the pixel readies into the
merges' latency monitors, with 500 ps of the cycle spent outside::

  -135.0    9 pix1_ready    u_merge1.u_latency.target[2]$_SDFFE_PN0P_/D
  -131.7    8 pix0_ready    u_merge0.u_latency.lat_max[0]$_SDFFE_PN0P_/D

Global routing stopped before routing, on one pin of every lane::

  [ERROR DRT-0073] No access point for u_lane2/cfg_addr[0] (ldc_lane).

The lanes stood at y = 1.08 and 156.06 um, so their M4 pins, which lie on
the lane's own M4 tracks (0.012 + 0.048 k um), fell half a pitch and a
quarter of a pitch off the top's tracks. The floorplan generator now puts
the lane origins on a 2.16 um grid, a common multiple of the row height and
the M4 pitch (lanes at 2.16 and 157.68 um, channel 10.8 um). That change is
not yet run.

==================================  ===============  ===============  ==============
Figure                              Run 03           Run 04 placed    Run 05 tree
==================================  ===============  ===============  ==============
Spine width (um)                    59.4             59.7             74.7
Setup WNS, slow (ps)                -252.6           -63.3            -135.0
Setup TNS, slow (ns)                -18.5            -5.9             -73.2
Hold WNS, fast (ps)                 +0.7             +1.4             +10.5
Hold buffers                        none             none             11,535
Global route                        no overflow      not run          pin access
==================================  ===============  ===============  ==============

The run 03 and run 04 figures are after a setup repair on the legal
placement, with ideal clocks and the lanes' views of their placement. Run
05 uses the routed lane's views and the built tree. Not run: routing, GDS
and sign-off of the top.
