.. ============================================================================
.. interface.rst : ports, registers and ordering rules
.. ============================================================================

=====================================
Likasite-LDC Interface Specification
=====================================

1 Ports
=======

The top ``ldc_top`` has the ports in the following table. Directions are seen
from the block. All ports except the APB group are synchronous to ``clk``.

======================  =====  ====  =============================================
Port                    Dir    Bits  Function
======================  =====  ====  =============================================
clk                     in     1     core clock, 909 ps
rst_n                   in     1     core reset, active low, asynchronous assertion
pclk                    in     1     APB clock, 10 ns, asynchronous to clk
presetn                 in     1     APB reset, active low, acts at pclk edges
m_axi_arid              out    1     0 for eye 0, 1 for eye 1
m_axi_araddr            out    40    byte address, 16-byte aligned
m_axi_arlen             out    8     beats - 1 (5 for a whole segment row)
m_axi_arsize            out    3     always 4 (16 bytes)
m_axi_arburst           out    2     always 1 (INCR)
m_axi_arvalid           out    1     request valid
m_axi_arready           in     1     request accepted
m_axi_rid               in     1     response ID
m_axi_rdata             in     128   read data
m_axi_rresp             in     2     response; other than 0 is an error
m_axi_rlast             in     1     last beat of a burst
m_axi_rvalid            in     1     beat valid
m_axi_rready            out    1     high whenever the core is out of reset
gazeE_valid             in     1     gaze sample valid (E = 0, 1)
gazeE_ready             out    1     high whenever the core is out of reset
gazeE_data              in     32    gy in 31:16, gx in 15:0, signed Q0.15
apb_psel                in     1     APB select
apb_penable             in     1     APB enable
apb_pwrite              in     1     APB write
apb_paddr               in     12    byte address
apb_pwdata              in     32    write data
apb_prdata              out    32    read data
apb_pready              out    1     transfer complete
apb_pslverr             out    1     transfer error
pixE_valid              out    1     beat valid (E = 0, 1)
pixE_ready              in     1     beat accepted
pixE_data               out    60    pixel 2k in 29:0, pixel 2k+1 in 59:30
pixE_sof                out    1     first beat of a frame
pixE_eol                out    1     last beat of a line
scan_en                 in     1     scan shift enable, 0 in functional mode
scan_in                 in     9     chains 0 to 7 on clk, chain 8 on pclk
scan_out                out    9     chain outputs
======================  =====  ====  =============================================

``presetn`` must be held low for at least two ``pclk`` cycles with ``pclk``
running. The register bank takes its reset at a rising edge of ``pclk``,
through a clock gate whose enable must settle while ``pclk`` is low. Until
then the bank keeps its power-up state, and the core can see ``CTRL.ENABLE``
set from it.

2 Registers
===========

The registers are 32 bits wide, at byte addresses on ``apb_paddr``.
``apb_paddr[1:0]`` are ignored, so an offset selects the 32-bit word that
holds it (a write to 0x02D writes SCALE). Bits not listed read as 0 and ignore
writes. The words between 0x7F0 and 0x7FF, and all other words not listed,
read as 0 and ignore writes without an error.
Configuration registers are copied into the core at each frame start. Status
registers are snapshots, renewed by the status handshake a few ``pclk`` cycles
apart. The register map is given in the following table.

======  ===========  ====  ===========================================  =========
Offset  Name         Type  Fields                                       Reset
======  ===========  ====  ===========================================  =========
0x000   CTRL         RW    0: ENABLE, 1: COMMIT                         0
0x004   STATUS       RO    0: AXI error eye 0, 1: AXI error eye 1,      0
                           2: row clamp, 3: segment miss,
                           4: tag mismatch, 8: core in reset,
                           9: core busy (frame in progress),
                           10: table load open
0x008   FRAME_COUNT  RO    31:0 frames started since core reset         0
0x010   BASE0_LO     RW    31:12 eye 0 buffer base, 11:0 read as 0      0
0x014   BASE0_HI     RW    7:0 eye 0 buffer base, bits 39:32            0
0x018   BASE1_LO     RW    31:12 eye 1 buffer base, 11:0 read as 0      0
0x01C   BASE1_HI     RW    7:0 eye 1 buffer base, bits 39:32            0
0x020   STRIDE       RW    15:4 row stride in bytes, 3:0 read as 0      0x1200
0x024   SRC_SIZE     RW    11:0 SRC_W, 27:16 SRC_H                      1152, 1152
0x028   OUT_SIZE     RW    11:0 OUT_W, 27:16 OUT_H                      2400, 2400
0x02C   SCALE        RW    19:0 SCALE, Q12.8                            0x37A00
0x030   SRC_CX       RW    19:0 SRC_CX, Q12.8                           0x23F80
0x034   SRC_CY       RW    19:0 SRC_CY, Q12.8                           0x23F80
0x038   STEP         RW    11:1 planner step in output pixels, 0 is 0   48
0x040   PERF_CYCLES  RO    31:0 core cycles with ENABLE set since       0
                           core reset
0x044   PERF_ISSUE   RO    31:0 lane 0 samples issued since core reset  0
0x048   LAT_MAX      RO    7:0 largest issue-to-output latency in       0
                           cycles since core reset
0x400   CAL[0]       RW    31:0 calibration weight 0                    kept
...     ...          ...   ...                                          ...
0x7EC   CAL[251]     RW    31:0 calibration weight 251                  kept
======  ===========  ====  ===========================================  =========

The configuration registers (0x010 to 0x038) reach the core only through a
commit. Writing 1 to ``CTRL.COMMIT`` asks for them, and the next frame start
copies all of them at once and clears the bit, which reads 1 until then.
Writing 0 to it has no effect. A frame start that finds ``COMMIT`` clear
keeps the previous copy. This prevents a frame from running on half of a
multi-register update, such as a 40-bit base. After ``presetn`` the copy
offered holds the reset values until the first commit. Because a core reset
keeps the register bank, the first frame after it takes the last committed
values.

A calibration-table write that the core performs opens a table load, shown in
``STATUS[10]`` from the end of the write. A write that ends with
``apb_pslverr`` opens none. A frame start whose copy finds ``COMMIT`` set
closes the load, also when ``COMMIT`` was written before the table writes.
A frame start that finds ``COMMIT`` clear skips the fit while a load is open
or a table write waits for the core, and the lanes then keep the coefficients
of the last fit. A frame therefore does not mix two calibrations. The first
frame after a core reset has no earlier fit and always fits. Software
therefore writes the whole table and then sets ``COMMIT``, usually together
with ``ENABLE``.

SRC_W must be a multiple of 24 and at least 24, SRC_H and OUT_H at least 1,
OUT_W even and at least 2, and STEP even and at least 2. Frames complete for
every legal setting. A lens beyond the planner's bound (section 5.2 of the
specification), with colors more than eight segments apart or with source
columns that fall along a line, reads some taps as 0 and sets ``STATUS[3]``.

Because each line fetches its source rows again over the AXI port and sends
them again to the lanes, the sustained rate depends on the buffer size and the
lens. With the nominal lens of the specification, the full rate is reached
only where the scan line is flat, near mid-frame. On the steepest lines the
issue rate falls to 61% with 768 x 768 buffers (measured), and the port alone
allows 62% with 1,152 x 1,152 buffers.

``LAT_MAX`` is measured by the block itself. For each eye, the latency monitor
starts on an R sample issued by the even lane when it is idle, and stops when
the beat carrying that sample is presented on ``pixE_data``. The count is the
number of ``clk`` edges from the issue to the first cycle of the beat.

3 Transfers
===========

3.1 APB
-------

An access to a register below 0x400 completes in its first access cycle,
with ``apb_pslverr`` low. An access to the calibration window (0x400 to
0x7EF) is carried to the core by the table handshake and completes when the
core has performed it, with ``apb_pready`` low until then. While the core is
in reset, such an access completes with ``apb_pslverr`` high and has no
effect. A write is lost, and a read returns 0. ``apb_pready`` stays low until
the synchronized ``presetn`` has released the register bank.

After ``rst_n`` rises, the core side of the table handshake waits 64 ``clk``
cycles before it serves again, and its ready level then crosses to ``pclk``
through a two-stage synchronizer. A table access that starts before
``STATUS[8]`` reads 0 again, at most 70 ``clk`` cycles plus 3 ``pclk`` cycles
after ``rst_n`` rises, also ends with ``apb_pslverr`` and has no effect.

Table accesses and ``STATUS[8]`` need ``clk`` running. With ``clk`` stopped,
a table access waits with ``apb_pready`` low until ``clk`` runs, and
``STATUS[8]`` is not renewed.

3.2 Gaze
--------

A sample is accepted in a cycle with ``gazeE_valid`` and ``gazeE_ready``
high. Each accepted sample replaces the eye's latest sample. Samples are not
queued.

3.3 Pixel streams
-----------------

A beat is transferred in a cycle with ``pixE_valid`` and ``pixE_ready`` high.
While ``pixE_valid`` is high and ``pixE_ready`` low, the beat and its flags
hold. ``pixE_ready`` may stay low for any time. The block then stops issuing
the samples of that eye and loses nothing.

3.4 AXI
-------

The block issues at most one request per cycle, and any number of bursts may
be outstanding. It needs responses of one ID in request order, and accepts
the two IDs interleaved at any beat. ``m_axi_rlast`` is not used to count
beats, which the block counts itself. An address with bits 3:0 set is never
issued.

4 Simultaneous requests
=======================

The following table lists each resource that two requests can reach in the
same cycle, and the outcome.

============================  =================================================
Case                          Outcome
============================  =================================================
APB table access while the    The access waits with ``apb_pready`` low until
fitter is running             the fitter's pass has ended, and is then
                              performed. The fitter's pass uses the table as
                              it was at its start.
APB table write and read of   Accesses are performed one at a time in APB
one word                      order. A read after a write returns the new
                              weight.
APB register write during a   The write takes effect at the first frame start
frame                         after ``COMMIT`` is set.
COMMIT written in the cycle   ``COMMIT`` stays set. The copy of that frame
of a copy                     start uses the state before the write, and the
                              next frame start takes the new values.
Table write during a frame    The load stays open until a commit. Frame
start                         starts in between keep the last fit's
                              coefficients.
One eye held back by its      Each eye's next frame starts only after both
``pixE_ready``                eyes' fetch units have planned and fetched the
                              last line of the current frame, so the other
                              eye stops at its frame end until then. A
                              consumer must not wait for one eye's next
                              frame before it takes the other eye's pixels.
``presetn`` during a copy     The core takes either the whole snapshot or
                              none of it (section 9.3 of the
                              specification), and a frame never starts on
                              a partly cleared copy.
``rst_n`` pulse during a      An access still waiting for the core ends with
table access                  ``apb_pslverr`` and no effect, however short
                              the pulse. One that the core had already
                              performed completes normally, a read with its
                              data. An access that starts after ``STATUS[8]``
                              reads 0 again (section 3.1) is served normally.
APB write to CTRL in the      Taken at the copy only if its synchronized value
cycles of a copy              has arrived, otherwise at the next frame start.
Fill write and footprint      The read always wins. The write waits in the
read in one bank              bank's queue of four and is performed in the
                              next cycle in which the bank is not read.
Two fill writes in one bank   Each bank has one queue, filled in broadcast
                              order.
Returning AXI beat and        The beat is written. The broadcaster's read
broadcaster read in one       takes the next free cycle.
staging buffer
Gaze sample accepted in the   The fitter uses the sample held before that
cycle of the fitter's         cycle. The new sample applies at the next frame
snapshot                      start.
Two gaze samples before a     Only the later one is used.
snapshot
Both eyes' requests on AR     Requests alternate between the eyes.
============================  =================================================
