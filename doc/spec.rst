.. ============================================================================
.. spec.rst : Likasite-LDC block specification
.. ============================================================================

==============================
Likasite-LDC Specification
==============================

1 Overview
==========

Likasite-LDC resamples the two rendered eye buffers of a headset display
processor so that the lenses show an undistorted, color-aligned image. Each
output pixel of each color is mapped through a gaze-dependent polynomial lens
model to a position in the eye buffer, and a 4 x 4 bicubic filter reads the
sample there from an on-chip tile cache.

The block runs on one core clock ``clk`` of 1.1 GHz (909 ps) and an APB clock
``pclk`` of 100 MHz. It is built from two levels:

* ``ldc_lane``, a hardened partition placed four times (``u_lane0`` to
  ``u_lane3``). Each lane produces one color sample per cycle.
* ``ldc_top``, which holds the shared logic in a central spine: the AXI4 read
  master, one fetch unit and fill broadcaster per eye, the fitter with its
  calibration table, the APB registers, gaze capture and the two merges onto
  the pixel streams.

Lanes 0 and 1 serve eye 0 (the left eye), lanes 2 and 3 serve eye 1. In each
pair the first lane computes the even output pixels and the second the odd
ones. The three colors of a pixel issue on three consecutive cycles in the
order R, G, B. The four lanes together give 4.4 Gsamples/s. Two 2400 x 2400
panels at 120 Hz need 4.15 Gsamples/s, which is 94.3% of that.

The planned size is given in the following table.

==========  =========  ==========================  ===============================
Level       Instances  Logic cells (estimate)      Macros
==========  =========  ==========================  ===============================
ldc_lane    4          28,000 each                 8 x fakeram_256x64
ldc_top     1          15,000                      2 x fakeram_256x128,
                                                   1 x fakeram7_256x32
Total                  127,000                     35
==========  =========  ==========================  ===============================

The unit figures below come from a hierarchical synthesis with the settings
of the flow, in which each module instance is kept and mapped separately.
Their totals exceed those of the flat synthesis that the flow runs by 25,418
cells in the lane and 9,441 in the top, because flat synthesis merges and
optimizes logic across units. The figure of a unit therefore shows its share
of the level, not the cells it adds to the flat netlist. The cell count
includes all standard cells (flip-flops, buffers, ties and clock gates among
them) and no macros. Without its buffers and ties, the flat top has 63,347
cells. The top's rows give its RTL before the planner, fetch, broadcaster
and register bank took the rules of sections 5.1 to 5.3, 7.2 and 9.2 in
their present form. With those rules the flat synthesis of the top has
92,238 cells, and the hierarchical synthesis was not repeated. The size of
each unit after synthesis, with ``FRAC_W`` at 16, is given in the following
table.

==============================  ===============================  ==========  ========  ======
Unit                            Instance                         Flip-flops  Buffers    Cells
                                                                             and ties
==============================  ===============================  ==========  ========  ======
``ldc_lane``, each
Reset and input registers       (own logic)                             172         7     379
Issue                           ``u_issue``                           1,197       143   3,065
Front end                       ``u_front``                             461     2,085  10,182
Horner                          ``u_horner``                          2,566     7,365  32,515
Cache control                   ``u_cache``                             787       616   7,815
Slot table                      ``u_cache.u_table``                     658       416   5,138
Bank queues, 8                  ``u_cache.g_queue[*].u_queue``        2,232       840  11,560
Filter                          ``u_filter``                            680     3,893  19,628
Total, hierarchical synthesis                                         8,753    15,365  90,282
Flat synthesis                                                        8,465     5,140  64,864
Planned estimate                                                                       28,000

``ldc_top``
AXI read master                 ``u_axi_master``                        410       288   2,337
Fetch, eye 0                    ``u_fetch0``                            807       487   5,669
Fetch, eye 1                    ``u_fetch1``                            807       458   5,648
Planner, eye 0                  ``u_planner0``                          787       456   6,397
Planner, eye 1                  ``u_planner1``                          787       449   6,306
Broadcaster, eye 0              ``u_broadcaster0``                    1,082       359   5,066
Broadcaster, eye 1              ``u_broadcaster1``                    1,082       364   5,067
Fitter                          ``u_fitter``                            431       255   2,969
Frame control                   ``u_frame_ctrl``                      1,461     1,884   8,188
Map unit, eye 0                 ``u_map_unit0``                         649       861   8,790
Map unit, eye 1                 ``u_map_unit1``                         649       855   8,676
Merge, eye 0                    ``u_merge0``                            806     1,200   5,302
Merge, eye 1                    ``u_merge1``                            806     1,200   5,302
APB registers                   ``u_apb_regs``                          568       699   3,260
Gaze capture, eye 0             ``u_gaze_capture0``                      33        46     182
Gaze capture, eye 1             ``u_gaze_capture1``                      33        46     182
Copy handshake                  ``u_copy_handshake``                     38        13     155
Status handshake                ``u_status_handshake``                   38        13     155
Table handshake                 ``u_table_handshake``                    38        12     156
Reset and enable synchronizers  ``u_*_sync``                             16         8      40
Spine registers and glue        (own logic)                             575        72   1,838
Total, hierarchical synthesis                                        11,903    10,025  81,685
Flat synthesis                                                       11,660     8,897  72,244
Planned estimate                                                                       15,000
==============================  ===============================  ==========  ========  ======

2 Data formats
==============

2.1 Eye buffer
--------------

Each eye buffer is a raster of ``SRC_W x SRC_H`` pixels of 32 bits in memory,
reached through the AXI port. The pixel in column ``q`` and row ``r`` lies at
byte address ``BASE + r * STRIDE + 4 * q``. ``BASE`` is 4 KB aligned,
``STRIDE`` is a multiple of 16 bytes, and ``SRC_W`` is a multiple of 24. The
fields of a pixel are given in the following table.

=====  =====  ==================================
Bits   Field  Meaning
=====  =====  ==================================
9:0    R      red sample, unsigned
19:10  G      green sample, unsigned
29:20  B      blue sample, unsigned
31:30         ignored
=====  =====  ==================================

A 128-bit AXI beat holds four consecutive pixels, the lowest address in bits
31:0.

2.2 Output pixels and beats
---------------------------

Each eye's output frame has ``OUT_H`` lines of ``OUT_W`` pixels (``OUT_W``
even). A beat of ``pixE_data`` carries pixel pair ``k`` of a line, with pixel
``2k`` in bits 29:0 and pixel ``2k+1`` in bits 59:30, each as R, G, B of
10 bits from the low end. ``pixE_sof`` marks the first beat of a frame and
``pixE_eol`` the last beat of each line.

2.3 Raster positions
--------------------

A position is the 24-bit value ``{frame bit, line[11:0], pair[10:0]}``. The
frame bit toggles at every frame. Positions are compared in wrap-around order,
in which ``a`` is at or after ``b`` when ``(a - b) mod 2**24 < 2**23``. The
value ``24'hFFFFFF`` is the position just before line 0, pair 0 of the first
frame after reset, whose frame bit is 0.

2.4 Fixed-point notation
------------------------

All arithmetic is on integers. ``rs(v, s)`` is ``v`` rounded by ``s`` bits,
half up, which is ``floor((v + 2**(s-1)) / 2**s)`` for ``s >= 1`` and ``v``
for ``s = 0``. ``sat(v, n)`` clamps ``v`` to the signed range
``[-2**(n-1), 2**(n-1) - 1]``, and ``clamp(v, lo, hi)`` to ``[lo, hi]``. A
format ``Qm.f`` has ``f`` fraction bits. ``F`` is the Horner fraction width
``FRAC_W``, 16 in this design (16 to 20 are accepted).

3 Map arithmetic
================

3.1 Coefficients
----------------

Each eye has one coefficient set per color ``c`` (0 = R, 1 = G, 2 = B), made
by the fitter (section 6) at each frame start, and a configuration shared by
its colors. The following table gives every input of the map.

==========  =====  ==========  ======================================
Name        Bits   Format      Meaning
==========  =====  ==========  ======================================
CX, CY      16     Q12.4 u     lens center, output pixels
K1, K2, K3  24     Q3.20 s     radial coefficients
P1, P2      24     Q3.20 s     tangential coefficients
SCALE       20     Q12.8 u     source pixels per normalized unit
SRC_CX      20     Q12.8 u     source position of the lens center, x
SRC_CY      20     Q12.8 u     source position of the lens center, y
==========  =====  ==========  ======================================

The lane converts each 24-bit coefficient ``k`` to ``F`` fraction bits as
``rs(k, 20 - F)``, a signed value of ``F + 5`` bits (the largest
coefficient rounds up to ``2**(F+3)``). Below, ``K1`` to ``P2``
name these converted values.

3.2 Inverse map
---------------

For output pixel ``x`` of line ``y`` and color ``c``, the map gives the
source position ``(XS, YS)`` in Q15.8, signed 24 bits. All steps are exact as
written. A multiply-add ``rs(A * B, s) + C`` may be computed as
``floor((A * B + C * 2**s + 2**(s-1)) / 2**s)``, which is the same value.

Front end, with ``u = U / 2**15`` and ``v = V / 2**15``::

    U  = 16 * x - CX                        signed 18 bits
    V  = 16 * y - CY
    UU = rs(U * U, 30 - F)                  unsigned F + 2 bits
    VV = rs(V * V, 30 - F)
    UV = rs(U * V, 30 - F)                  signed F + 3 bits
    D2 = UU + VV                            unsigned F + 3 bits

Radial factor, three multiply-adds in ``D2`` (Horner form of
``1 + k1 d^2 + k2 d^4 + k3 d^6``)::

    H1 = sat(rs(K3 * D2, F) + K2, F + 5)
    H2 = sat(rs(H1 * D2, F) + K1, F + 5)
    R  = sat(rs(H2 * D2, F) + 2**F, F + 5)

Tangential terms, beside the radial chain::

    TX = sat(rs(2 * P1 * UV + P2 * (D2 + 2 * UU), F), F + 5)
    TY = sat(rs(P1 * (D2 + 2 * VV) + 2 * P2 * UV, F), F + 5)

Distorted position and source position::

    XD = sat(rs(U * R, 15) + TX, F + 5)
    YD = sat(rs(V * R, 15) + TY, F + 5)
    XS = sat(rs(XD * SCALE, F) + SRC_CX, 24)
    YS = sat(rs(YD * SCALE, F) + SRC_CY, 24)

The five dependent multiplies run from ``K3`` through ``D2`` three times, the
position ``U`` and the scale. This is the model of the reference document
"Electronic Image Correction for Projection Displays", section 2.1, with the
optical center ``(CX, CY)``, normalized by 2048 output pixels, and applied as
the inverse map from output to source. ``P1`` and ``P2`` are exchanged against
its equations (1) and (2), so a calibration made for that model must swap
them.

3.3 Footprint and kernel phase
------------------------------

The integer parts and kernel phases are::

    XI  = XS >>> 8          (floor)
    YI  = YS >>> 8
    PHX = XS[7:2]           phase 0 to 63
    PHY = YS[7:2]

The footprint is columns ``XI - 1`` to ``XI + 2`` and rows ``YI - 1`` to
``YI + 2`` of color ``c``. Tap ``(i, j)`` is row ``YI - 1 + i`` and column
``XI - 1 + j``.

3.4 Kernel weights
------------------

The filter is the Catmull-Rom cubic (a = -0.5) in 64 phases. For phase
``p``, the four weights in units of 1/256 are::

    W0(p) = floor((-p**3 + 128 * p**2 - 4096 * p + 1024) / 2048)
    W2(p) = floor((-3 * p**3 + 256 * p**2 + 4096 * p + 1024) / 2048)
    W3(p) = floor((p**3 - 64 * p**2 + 1024) / 2048)
    W1(p) = 256 - W0(p) - W2(p) - W3(p)

At phase 32 the weights are -16, 144, 144 and -16.

3.5 Bicubic filter
------------------

With taps ``S[i][j]`` (10 bits, after the rules of section 4.4), horizontal
weights ``WX = W(PHX)`` and vertical weights ``WY = W(PHY)``::

    HS[i] = rs(WX0 * S[i][0] + WX1 * S[i][1] + WX2 * S[i][2] + WX3 * S[i][3], 5)
    OUT   = clamp(rs(WY0 * HS[0] + WY1 * HS[1] + WY2 * HS[2] + WY3 * HS[3], 11), 0, 1023)

``HS`` keeps three fraction bits of a sample. ``OUT`` is the output sample of
color ``c``.

4 Tile cache
============

4.1 Banks and words
-------------------

Each lane holds eight ``fakeram_256x64`` banks. Samples are stored as
per-color planes. A word holds six samples of one color and one row. Word
``W`` of row ``r`` holds columns ``6W`` to ``6W + 5``, column ``6W + k`` in
bits ``10k + 9 : 10k``, and bits 63:60 are zero. The bank of word ``W`` of
row ``r`` is::

    bank = 2 * (r mod 4) + (W mod 2)

Any four adjacent columns lie in at most two adjacent words, and any four
adjacent rows in four different row banks. A footprint therefore needs at
most one word from each bank and reads in one access.

4.2 Segments and slots
----------------------

A segment is 24 source columns wide (four words of each color and row).
Segment ``sc`` holds columns ``24 sc`` to ``24 sc + 23`` and words ``4 sc``
to ``4 sc + 3``. It holds rows ``R0`` to ``R0 + N - 1`` with ``1 <= N <= 12``.

The cache is a ring of 14 slots. A slot holds one segment of one output line
and takes 18 words in each bank. The address of word ``W`` of row ``r`` and
color ``c`` in slot ``s`` is::

    addr = 18 * s + 6 * c + 2 * ((r >> 2) mod 3) + ((W mod 4) >> 1)

Within any 12 consecutive rows, the rows of one row bank have three
consecutive values of ``r >> 2``, which are distinct modulo 3. Slots use
words 0 to 251 of each bank.

4.3 Slot table
--------------

Each lane keeps a table of 14 entries, one per slot. An entry holds the owning
line as ``{frame bit, line}``, the segment column ``sc``, ``R0`` and ``N``,
and is written by the header of each segment on the fill broadcast (section
7.3). An entry is valid from its header onwards, and ends at the slot's next
header or when the B sample of its line's last pair passes the cache read,
whichever comes first. The table is cleared by reset. Without the end at the
line, a frame that needs fewer than seven segments would head the same
``{frame bit, line, sc}`` into a second slot two frames later while the first
entry is still valid.

4.4 Tap rules
-------------

For a sample of output line ``L`` (with its frame bit), tap ``(i, j)`` at row
``r`` and column ``q`` reads as follows, in this order:

1. If ``q < 0``, ``q >= SRC_W``, ``r < 0`` or ``r >= SRC_H``, the tap is 0.
2. Otherwise, if no valid slot holds segment ``q div 24`` of line ``L``, the
   tap is 0 and the lane's segment-miss flag is set.
3. Otherwise, if ``R0 <= r <= R0 + N - 1`` for that slot, the tap is the
   cached sample.
4. Otherwise the row-clamp flag is set, and ``r' = clamp(r, R0, R0 + N - 1)``.
   If ``r'`` is a row of the footprint, the tap is the cached sample at
   ``(r', q)``. Otherwise the tap is 0.

The flags are sticky until the core is reset. With a planner bound that holds
(section 5), rules 2 and 4 are never met.

4.5 Reads and fill writes
-------------------------

The footprint's read enables, in one cycle, the banks of words
``floor((XI - 1) / 6)`` and ``floor((XI + 2) / 6)`` in all four rows, whether
or not its taps read as 0. Reads always win a bank. Each bank has a write
queue of four entries, and the head of a queue writes in any cycle in which
its bank is not read. The lane returns one credit to the broadcaster for each
word written, on ``fill_credit[bank]``.

The lane counts the words written into its banks for each slot. When the
count reaches ``12 N`` after the slot's header, the lane pulses
``seg_ack[s]`` for one cycle, two cycles after the last bank write. Several
slots may be acknowledged in one cycle. A new header for a slot restarts its
count, and a header naming slot 14 or 15 is ignored.

5 Fetch and residency
=====================

5.1 Planner
-----------

Each eye has a separate fetch unit. Its planner runs ahead of the lanes, one
output line at a time, and evaluates the map of section 3 bit-exactly at
points of the line, for all three colors, on a dedicated pipelined multiplier.

For line ``L``, the points run from ``x_0 = 0`` to ``x_J = OUT_W - 1``.
The point after ``x_j`` is ``x_j + S``, but at most the next multiple of
``STEP`` above ``x_j`` and at most ``OUT_W - 1``. ``S`` is ``STEP`` at
``x = 0`` and at every multiple of ``STEP``. When the interval up to that
point touches more than eight segment columns (section 5.2) and ``S`` is
above 2, ``S`` is halved and rounded up to an even value, and the point is
taken again. ``STEP`` is even (48 after reset). Interval ``j``
(``0 <= j < J``) covers output pixels ``x_j`` to ``x_(j+1)``. Over its two end
points and three colors, with ``XI`` and ``YI`` as in section 3.3::

    cmin_j = min(XI) - 1        cmax_j = max(XI) + 2
    rmin_j = min(YI) - 2        rmax_j = max(YI) + 2

The rows include the footprint's four rows and one row of margin above them.

5.2 Segments of a line
----------------------

Interval ``j`` touches segment columns ``max(cmin_j, 0) div 24`` to
``min(cmax_j, SRC_W - 1) div 24``, and none if ``cmax_j < 0`` or
``cmin_j >= SRC_W``. The planner keeps the segments of the current line open
from the lowest touched column upwards. A segment's rows are the union of the
rows of the intervals that touch it while it is open. A segment closes when an
interval touches only higher columns, or at the end of the line, and is then
requested. Segments that close together close in ascending column order. A
segment is never reopened, and a later interval's rows do not extend a closed
one.

The planner holds up to eight open segments. With the halving of section 5.1
that is enough wherever the source columns of a line rise with ``x``. A pair
whose colors span more than eight segments, or a line whose source columns
fall, can need more. The lowest open segment then closes early, and the taps
that need it later read by rules 2 and 4 of section 4.4. Segments of such a
line can also close out of the order in which its intervals need them, which
section 5.3 resolves with a raised limit.

For each closed segment::

    lo = max(min(rmin), 0)
    hi = min(max(rmax), SRC_H - 1)
    if hi - lo + 1 > 12:  hi = lo + 11

A segment with ``lo > hi`` lies wholly outside the buffer and is not fetched.
Its release point is the pair ``p_j`` (section 5.3) of the last interval
``j`` that touched it, the last pair that can read it. Segments are numbered
in the order they close, across lines and frames.

5.3 Slots, requests and residency
---------------------------------

Segments take slots in ring order. A segment waits until its slot is free.
A slot is free after reset, and is freed when both lanes' progress reports
(section 8.4) are at or after its release point. All slots that a progress
value releases are freed before the next value arrives. This is needed
because a slot left until progress has moved a frame past its release point
would compare as not released.

Once a segment holds its slot, the fetch unit sends one AXI burst of six
beats for each row ``lo`` to ``hi``, at ``BASE + r * STRIDE + 96 sc``. A burst
that would cross a 4 KB boundary is split in two, and its lower part is sent
first.

Acknowledges of later segments are held per slot until the older ones
arrive, since the two lanes complete their fills in different orders. When
both lanes have acknowledged every segment that intervals ``0`` to ``j``
of line ``L`` touched, the residency limit becomes ``{frame bit, L, p}`` with
``p = x_(j+1) / 2 - 1`` for ``j < J - 1`` and ``p = OUT_W / 2 - 1`` for the
last interval. The limit never moves backwards in raster order (frame,
line, pair). At a frame boundary its step in the wrap-around order of
section 2.3 can reach half the code space or more, which the lanes accept
because the first limit of a frame waits for them as described below. After
reset it is ``24'hFFFFFF``. The planner sends a limit after every segment that closes,
also between segments that close together at a line end, because a later
segment can wait for a slot that only that limit frees.

Where segments close out of the order in which their intervals need them, a
limit can need more segments than the ring holds before any of them may be
freed. A segment then waits for a slot whose release point lies after every
limit sent before it. Once every earlier segment has been acknowledged, no
limit waits for an acknowledge, and both lanes' progress equals the limit in
force, nothing else can free that slot. The fetch unit then raises the limit
to the slot's release point. The lanes read the pairs up to it with the
segments that are resident, the taps of the others read by rule 2 of section
4.4, and the slot is freed. A later limit below a raised one is dropped. A
segment whose release point the limit in force has passed is not fetched and
takes no slot, because both lanes may already have left its line, and a
header for such a line would leave its entry valid. Only a raise passes the
release point of a segment that has not been fetched. Every segment is
therefore fetched only after both lanes have passed the limit raised before
it, and is read only after its acknowledge. The ring therefore makes
progress for any order in which segments close.

The fetch unit compares a release point with a progress value by line and
pair when their frame bits are equal. A release point with the other frame
bit lies in the next frame and has not been passed. This holds only while no
segment is more than one frame ahead of the progress, which lags issue by
the pipeline down to the cache read. The first segment or limit of a frame
therefore waits until both lanes' progress carries the other frame bit, that
is, until both have passed the first pair of the frame before. A lane
compares its position with the limit in wrap-around order (section 2.3), and
would read a limit of the next frame with a higher pair as behind it while
it is still in the frame before. The first limit of a frame therefore also
waits until both lanes' progress equals the limit in force, the last pair of
the frame before.

6 Fitter and calibration
========================

At each frame start (section 9.2) the fitter takes the latest accepted gaze
sample of each eye. ``gazeE_data[15:0]`` is ``gx`` and ``gazeE_data[31:16]``
is ``gy``, both signed Q0.15. Before the first accepted sample after a core
reset both are 0. The six terms, each signed, are::

    T0 = 32768        T1 = gx             T2 = gy
    T3 = rs(gx * gx, 15)    T4 = rs(gx * gy, 15)    T5 = rs(gy * gy, 15)

For eye ``E``, color ``c`` and coefficient ``i`` (0 = CX, 1 = CY, 2 = K1,
3 = K2, 4 = K3, 5 = P1, 6 = P2)::

    n     = ((3 E + c) * 7 + i) * 6
    acc   = sum over t = 0..5 of CAL[n + t] * T_t
    coef  = rs(acc, 15), clamped to [0, 65535] for i < 2, else sat(., 24)

``CAL`` is the calibration table of 252 signed 32-bit weights at words 0 to
251 of the ``fakeram7_256x32``. A weight is in the units of its coefficient,
so that ``CAL[n]`` alone is the coefficient at zero gaze.

7 Top data path
===============

7.1 AXI read master
-------------------

Bursts use ``m_axi_arid`` 0 for eye 0 and 1 for eye 1, ``m_axi_arsize`` 4
(16 bytes), ``m_axi_arburst`` INCR and ``m_axi_arlen`` 5 for a whole segment
row. The two eyes' requests alternate when both are waiting. Space in the
eye's staging buffer is reserved before a burst is requested, so
``m_axi_rready`` is high whenever the core is out of reset. Beats of the two
IDs may interleave, and within an ID they return in request order. A beat with
``m_axi_rresp`` other than OKAY (0) is stored as zero data and sets the eye's
sticky AXI-error flag.

7.2 Staging buffers
-------------------

Each eye has a ``fakeram_256x128`` staging buffer with three areas of 72
beats, one segment (up to 12 rows of six beats) each. Beat ``b`` of row ``k``
of the segment in area ``a`` is at ``72 a + 6 k + b``. An area is reserved by
its segment's first request and freed when the broadcaster has read its last
beat. Returning beats always take the buffer's port, and the broadcaster
reads in the other cycles. It reads up to 12 beats ahead of its group
buffers (section 7.3) into a read-ahead buffer of flip-flops, so that the
broadcast goes on while a segment's beats arrive in one run and hold the
port (section 11.4).

7.3 Fill broadcast
------------------

Once all rows of a segment are in its area, the eye's broadcaster sends a
header, and then converts each group of three beats (12 pixels, two words of
each color) into six words and sends them to both lanes of the eye, at most
one word per cycle. It reads a segment's groups in two passes, rows 0, 1, 4,
5, 8 and 9 and then rows 2, 3, 6, 7, 10 and 11 (those below ``N``), and in
each block of rows first the groups of the first half of the row (pixels 0
to 11) and then those of the second. The two groups held then write four
different banks, and the row bank that a segment of five rows loads twice is
never fed twice in a row. A group's first-half words are offered once its
first two beats have arrived.

The broadcaster holds two groups at a time, loaded beat by beat from the
read-ahead buffer, and sends next the lowest pending word whose bank has
credit in both lanes, the older group first and within a group in the order
of word half, then color. A credit counter per lane and bank starts at 4.
The header goes out once every beat of the segment has arrived, before any
of its words, and may fall between words of earlier segments, which are
always in other slots. ``fill_bank`` and ``fill_addr`` are 0 with a header,
and ``fill_data[63:41]`` is 0. The broadcast signals are given in the
following table.

===========  =======  ==================================================
Signal       Bits     Meaning
===========  =======  ==================================================
fill_valid   1        a message this cycle
fill_header  1        1: header, 0: word
fill_bank    3        bank of a word
fill_addr    8        address of a word (section 4.2)
fill_data    64       the word, or the header fields below
===========  =======  ==================================================

The header's fields in ``fill_data`` are the following.

=======  ==========================================
Bits     Field
=======  ==========================================
3:0      slot
16:4     {frame bit, line} of the owning line
24:17    segment column sc
36:25    R0
40:37    N
=======  ==========================================

7.4 Merge
---------

The merge for each eye pairs the even and odd lanes' samples into beats. Each
lane's buffer in the merge holds 30 samples (ten pixels). A beat is presented
only when all six samples are present. When a beat is taken, the merge pulses
``credit_return`` to both lanes of the eye, worth three samples each. Both
lanes of an eye deliver a pixel's samples in the same cycles, and a pair
whose positions differ sets the sticky tag-mismatch flag.

The output stage holds two beats, the output register and a skid register
behind it. A beat leaves the buffers whenever the skid register is empty, so
``pixE_ready`` selects only what the output register loads and does not
reach the buffers' pointers. With ``pixE_ready`` high every beat passes
straight to the output register and the skid register stays empty.

8 Lane
======

8.1 Pipeline
------------

The stage budget counts from the issue cycle, in which the lane registers the
raster position. The budget is given in the following table, in which each
cycle is one register stage.

====================================================  ======  ======
Stage                                                 Unit    Cycles
====================================================  ======  ======
U, V, squares, U*V, D2                                front   3
H1, H2 and R, three multiply-adds in D2               horner  6
XD, YD with the tangential terms                      horner  2
XS, YS, scale and center offset                       horner  2
Footprint, slot lookup, phase                         cache   1
Bank addresses, enables and tap selects               cache   1
Macro read and tap select                             cache   1
Horizontal filters on four rows, weights ready        filter  2
Vertical filter, rounding, clamping                   filter  3
Lane output register                                  lane    1
Spine transport to the merge                          top     1
Beat assembly, wait for the beat's last color,        top     3
output register
Total                                                         26
====================================================  ======  ======

8.2 Issue
---------

Each lane steps its raster counters (line, pair, color) through a frame of
``OUT_H`` lines of ``OUT_W / 2`` pairs, three colors each. Lane parity 0
computes pixel ``2k`` of pair ``k`` and parity 1 pixel ``2k + 1``. A sample
issues when the pair's position is at or before ``res_limit`` and the lane's
credit count is above zero. The credit count starts at 30, falls by one at
each issue, and rises by three at each ``credit_return``. The issue decision
uses only registered inputs. Both lanes of an eye receive these inputs alike,
and the pair therefore issues in lockstep. Nothing stalls after issue.

The first sample of a frame issues only after 16 cycles without an issue, so
that every sample of the previous frame has passed the last stage that reads
the working set (the cache's second stage) before the new set is adopted. This
costs at most 17 cycles per frame.

8.3 Configuration bus
---------------------

The top writes each lane's shadow registers over ``cfg_valid``,
``cfg_addr`` and ``cfg_data``. The lane copies all shadow registers into its
working set at the first issue of each frame (line 0, pair 0, color R), so
that the whole frame uses one configuration. The addresses of the shadow
registers are given in the following table.

=========  ==========================================================
Address    Content
=========  ==========================================================
0 to 20    coefficient ``i`` of color ``c`` at ``7 c + i`` (CX, CY in
           bits 15:0)
21         OUT_W in 11:0, OUT_H in 23:12
22         SRC_W in 11:0, SRC_H in 23:12
23         SCALE in 19:0
24         SRC_CX in 19:0
25         SRC_CY in 19:0
26         bit 0: lane parity
=========  ==========================================================

8.4 Progress
------------

``progress`` is the position of the last pair whose B sample has passed the
cache read stage, ``24'hFFFFFF`` after reset. ``issue`` pulses with every
issued sample and ``issue_first`` with every issued R sample.

9 Control, clocks and resets
============================

9.1 Clocks
----------

``clk`` (909 ps) clocks everything except the APB register bank and its side
of the handshakes, which ``pclk`` (10 ns, asynchronous) clocks. Crossings use
only the wrappers: ``ldc_sync2``, ``ldc_reset_sync``, and the request and
acknowledge handshakes of section 9.3.

9.2 Frames
----------

While ``CTRL.ENABLE`` is set, the core runs frames back to back. At each frame
start it copies the committed configuration from the register bank (section
9.3), runs the fitter for both eyes, writes the coefficients and configuration
to the lanes and the planners, and then plans the frame's lines. The fit is
skipped while a calibration-table load is open or a table write waits for
the core, and the coefficients of the last fit then stay in the lanes and
planners. The first frame after a core
reset always fits, because there is no earlier fit. A frame start waits until
both planners have planned the previous frame's last line, the fetch units
are idle, and each lane has issued the previous frame's first sample, so that
no lane's shadow registers are rewritten before it has adopted them. The frame
boundary is therefore common to both eyes. An eye whose ``pixE_ready`` holds
it back keeps its lanes on the current frame's coefficients, because the new
ones wait in the shadow registers. The other eye waits at its frame end until
both fetch units have finished. When ``CTRL.ENABLE`` is clear at a
frame start, the core stays idle.

9.3 Handshakes
--------------

The configuration handshake copies a snapshot of the register bank into the
core at each frame start. The snapshot is renewed from the bank only when the
copy finds ``CTRL.COMMIT`` set, and ``COMMIT`` is then cleared. A write during
a frame therefore takes effect at the first frame start after the next commit.
The handshake also tells the core whether a fit may run. A fit runs at a copy
that finds ``COMMIT`` set, and otherwise only when no calibration-table write
has been performed since the last such copy and none waits for the core. The
status handshake copies the core's flags and counters into the register bank
continuously. The table handshake carries one calibration-table access from
APB to the core, which performs it when the fitter is idle. A fit that a frame
start asks for while an access is being performed waits until the access has
completed, and takes the gaze samples that are latest when it begins.

The snapshot changes only at the ``pclk`` edge of the take, one cycle ahead of
the acknowledge, and at an edge at which ``presetn`` clears it. The
acknowledge rises only while ``presetn`` is inactive and has no reset, so it
stays high when ``presetn`` clears the snapshot at a later edge. The snapshot therefore
holds for at least one ``pclk`` period after the acknowledge rises. The core
takes the configuration at most four ``clk`` periods after the acknowledge
rises, and samples ``snap_fit`` one cycle later, at most five ``clk`` periods
after it. A ``presetn`` during a copy therefore lets the core take the
whole snapshot or, when it comes before the acknowledge rises, abandon the
copy without a frame start. A start that reaches the requesting side after
the serving side's ready has fallen, which can happen in the cycle after the
core has seen the handshake idle and decided to start a frame, ends at once
in an abort, so every start ends done or abandoned. The same holds for the table handshake, whose
address and data the core captures at its take, at most three ``clk`` periods
after the request rises. These arguments need a ``pclk`` period of at least
six ``clk`` periods (5.45 ns), one more than the sampling takes. The core
side of each handshake waits 64 ``clk`` cycles after its reset, and this wait
must outlast five ``pclk`` cycles, which limits the ``pclk`` period to
11.6 ns. After its reset, each side of a handshake waits to see the other side
idle before it starts. This prevents a stale acknowledge from being taken for
a new one.

9.4 Resets
----------

``rst_n`` resets the core, the AXI, gaze and pixel ports, and the core's side
of each handshake. ``m_axi_arvalid``, ``m_axi_rready``, ``gazeE_ready`` and
``pixE_valid`` are low from the moment ``rst_n`` falls, without a clock,
because each is gated by the reset synchronizer's output, which asserts
asynchronously. Bursts outstanding at that moment are dropped, and the AXI
interconnect must therefore be reset with the core. The register bank keeps
its values, and the calibration table keeps its contents. A calibration-table
access while the core is in reset completes with ``apb_pslverr`` and no
effect. After its reset, the core side of the table handshake keeps its ready
level low until it has seen the request fall. An access that was waiting when
``rst_n`` pulsed therefore ends with ``apb_pslverr`` however short the pulse,
even when no ``pclk`` edge fell inside it.

``presetn`` resets only the register bank and its side of each handshake.
It acts at ``pclk`` edges and must be held low for at least two ``pclk``
cycles with ``pclk`` running. With ``pclk`` stopped from power-up, the bank
keeps its power-up state, and the core can see ``CTRL.ENABLE`` set from it.
The core finishes the current frame on its copied configuration, and then
stops, since ``CTRL.ENABLE`` is clear. A handshake half-way through is
abandoned on both sides without a false event. ``apb_pready`` is low until the
synchronized ``presetn`` has released the register bank.

The top synchronizes ``rst_n`` once, beside its port at the spine's north
end, and registers one copy of the synchronized reset for each region of the
spine and one for each lane, so that no reset net spans the spine within a
cycle. The handshakes' core sides and the enable synchronizer clear on the
synchronizer's output itself. All other flip-flops use a synchronous reset,
and all flip-flops except the synchronizers can therefore be scan flops. The
following table gives the units that each copy resets.

==============  ===========================================================
Copy            Units
==============  ===========================================================
north           AXI master, both fetch units, both planners, both
                broadcasters with their staging buffers
middle          fitter, frame control, both map units, gaze capture, the
                spine's lane port registers, status
south           both merges
lane (four)     the lane's ``rst_n`` pin
==============  ===========================================================

Each copy releases one cycle after the synchronizer. The lanes and the units
therefore leave reset in the same cycle.

9.5 Clock gates and scan
------------------------

Clock gates are ``ICGx1`` cells behind ``ldc_clock_gate``, with the test
enable on ``scan_en``. They gate the lane's coefficient and configuration
registers, the fitter and the APB register bank. The functional enable of
each gate includes the reset of its domain. A gated register therefore reaches
its reset value while its enable is low. The lane's main pipeline is not gated.

Each lane has four scan chains on ``clk``. The top has eight ``clk`` chains,
each a top segment followed by two lane chains, and one ``pclk`` chain. No
chain ends on a synchronizer's first stage.

10 Physical design
==================

10.1 Lane
---------

The lane is a rectangle of aspect 1.5:1, wider than tall, with a utilization
(standard cells, taps and macros over the core area) of 52% in the routed
database. Its ports lie on the east edge, which faces the spine in the placed
orientation R0. Because cell area grows by 8% to 24% from the scan netlist to
routing, the outline is sized from the synthesized area times 1.16 and is
corrected after the first routed run.

The eight banks stand in the west half as two groups of four. Each group is
two columns of two banks whose pins face each other across a channel of
tap-select and write-queue logic. Word bank 0 is in one group and word bank 1
in the other. The two banks of a column stand two rows apart, rounded up to
the M4 pitch (0.576 um), since abutted banks put the upper bank's lowest pins
closer to the lower bank than the M4 spacing rule allows. The bicubic filter
lies east of the banks, the Horner pipeline and front end fill the east half
around it, and the port registers line the east edge.

Signals and power use M1 to M6, with the power pins on M6 straps. The lane's
grid is the M1 and M2 rails of every row, vertical M5 straps every 2.7 um and
horizontal M6 straps every 5.4 um. The M5 pitch is half the M6 pitch because
the drop of a cell lies mostly in the rails and single-cut via stacks between
it and the nearest M5 strap.

10.2 Top
--------

The four lanes stand 2 x 2 around a vertical spine, with ``u_lane0`` in the
north-west, ``u_lane1`` in the north-east, ``u_lane2`` in the south-west and
``u_lane3`` in the south-east.
The east lanes are mirrored (MY), and the port edge of each lane faces the
spine.
No channel between lanes, or between a lane and the die edge, is wider than
12 um.

The spine is ordered along the data flow. The AXI ports are on the north
edge, with the AXI master, both planners and both staging buffers at the
north end. Eye 0's fill broadcast goes straight to lanes 0 and 1, and eye 1's
runs south along the spine to lanes 2 and 3. The fitter, the calibration
table and the APB registers lie in the middle, where the gaze and APB ports
enter from the west edge through the channel between lanes 0 and 2. The gaze
capture registers, the gaze ports' reset synchronizers and the logic between
them and the gaze ports stand at the west end of that channel, beside their
ports. Both merges and the pixel output registers lie at the south end
beside the pixel ports on the south edge. ``clk`` and ``rst_n`` enter on the
north edge at the spine, ``pclk`` and ``presetn`` on the west edge with APB,
and the scan ports on the south edge.

Signals use M1 to M7 and the top's power mesh M8 and M9 over the whole die.
Every third M7 track is kept free of the block's shapes over the whole die for
chip routing that crosses the block, power stubs included.

10.3 Clock tree and power
-------------------------

The flat clock tree holds 100 ps of skew and 600 ps of insertion delay from
the ``clk`` port to every register and macro pin, lanes included. The lane
tree is planned at about 280 ps. The top builds its tree to the four lane
clock pins first, and then delays its registers to match the arrival at a
lane register. All clock nets above the leaf buffers route on M5 or
higher (M5 and M6 in a lane, M5 to M7 at the top).

The static IR drop limit of 3% per rail is shared as 0.5% inside a lane (fed
at its M6 pins) and 2.5% at the top, because the drops of the two levels add.
The top is fed at the chip's bumps. The bumps of each rail lie on a 50 um
grid, the grids of the two rails are offset by 25 um, and each bump is a
source on the M9 straps under its pad. Macros
count 5 mW per ``fakeram_256x64``, 8 mW per ``fakeram_256x128`` and 3 mW per
``fakeram7_256x32``.

10.4 Manufacturability rules
----------------------------

Three rules tighten the stock ASAP7 set-up. They are applied by script at
build time at both levels, as the following table gives.

=================================================  ==================================================
Rule                                               Implementation
=================================================  ==================================================
Clock nets above the leaf buffers on M5 or higher  layer range on those nets before routing
One site of padding on each side of every cell     masters found by query, padding set before every
with five or more signal pins                      legalization
A third of the M7 tracks reserved                  M7 blockages on every third track over the die,
                                                   power stubs placed off them
=================================================  ==================================================

11 Budgets
==========

11.1 Latency and throughput
---------------------------

The stage table of section 8.1 sums to 26 cycles from issue to the beat on
the pixel port, against a limit of 28. The stage budget had three spare
cycles at first. One went to the cache, whose slot lookup and bank addressing
missed the period by 600 ps in one cycle at placement, because the banks stand
far from the Horner logic. The tap select still shares the macro read cycle.

Four lanes at one sample per cycle give 4.4 Gsamples/s. Two 2400 x 2400
panels at 120 Hz, three colors each, need 4.147 Gsamples/s, which is 94.3%.
The sustained issue target of 95% leaves 0.7 points above that need.

The credit loop of an eye runs from issue through the lane (22 stages), the
spine (1), the merge's output register when the beat's last color has
arrived (3), and the credit's return through registers on both sides of the
boundary (3), 29 cycles in all. A merge buffer of 30 samples per lane therefore
keeps issue running at one sample per cycle while ``pixE_ready`` is high.

11.2 Fetch bandwidth
--------------------

A mid-frame line of 2,400 output pixels from a 1,152-pixel-wide buffer needs
48 segments of 5 rows, the 4 footprint rows and one row of margin. The scan
line rises by less than a row over a segment there, and the color spread is
horizontal. With 96 bytes per row, an eye needs 23,040 bytes per line of 3,600
cycles (6.4 bytes per cycle), and both eyes need 12.8 bytes per cycle. A sixth
row on some segments raises this to 14 bytes per cycle. The AXI port gives 16
bytes per cycle, and the mid-frame load is therefore 80% to 88% of the port.

Away from mid-frame the scan line is steeper in the source, and a segment
needs up to 10 rows. Because each line fetches its rows again, the port then
limits issue. The following table gives, for square eye buffers framed like
the nominal lens (SCALE and the source center scaled with the width), the
fetch of one eye on the worst line of the frame and the issue that the port
allows there and averaged over the frame's lines. The figures come from the
reference planner (``model/fetch_envelope.py``), every fourth line, with the
port at 16 bytes per cycle shared by both eyes and 3,600 cycles per line.

======  ===============  ===========  ==============  ===============
Width   Mid-frame bytes  Worst bytes  Worst line (%)  Frame mean (%)
======  ===============  ===========  ==============  ===============
1,152   23,040           46,560       61.9            83.3
1,056   21,120           42,816       67.3            88.9
960     19,200           38,016       75.8            93.4
864     17,280           33,984       84.7            97.7
816     16,320           31,776       90.6            99.1
768     15,360           30,048       95.8            99.9
======  ===============  ===========  ==============  ===============

The panels need 94.3% over the whole frame, and the block has no frame
store with which to catch up. With the nominal lens, the port alone would
hold every line above 95% for eye buffers up to 768 x 768 pixels, and the
frame's mean above 94.3% up to 936 x 936. The fill broadcast limits tall
segments as well. On the steepest lines from 768 x 768 buffers, with
segments of up to 12 rows, each lane needs about 1.02 fill words per cycle
against one, and the bench measures 61.1% there. The 1,152 x 1,152 buffers
of the sustained workload are served at the full rate in the middle of the
frame alone. The block therefore does not yet meet a full frame at 120 Hz with
this lens. Reusing rows from one line to the next would remove both limits and
is not built.

11.3 Fill writes
----------------

The same line needs 48 x 5 x 12 = 2,880 words in each lane, 0.80 words per
cycle, or 0.10 words per cycle and bank. About half of all footprints lie in
one word and leave four banks free, in runs of about 9 cycles between busy
runs of about 28. A bank is therefore free in about 25% of cycles.

The load is not even across banks. A segment of five rows puts rows ``lo`` and
``lo + 4`` into one row bank, which then takes 576 words per line, or 0.152
words per cycle at 95% issue. With about 101 free runs per line, that bank
needs about 5.7 words per run. Because a credit returns to the broadcaster
seven register stages after its write, a bank writes at most its four queued
words and two more in a run of 9 cycles. The hot bank's need is therefore
about 95% of what four-entry queues can carry, and the sustained workload
measures 97.5% to 97.7% in the bench. The fill cycle model gives 99.9% with a
fifth entry per queue, at 544 more flip-flops per lane. The design keeps four
entries.

11.4 Staging
------------

Three areas of 72 beats (12 rows of six beats) use 216 of the 256 words of a
staging buffer. One area fills while the broadcaster sends another, and the
third absorbs AXI latency of up to about 200 cycles at the mid-frame rate.

Each beat takes the staging port twice, once written and once read. At 95%
issue a mid-frame line of 1,440 to 1,575 beats per eye lasts 3,790 cycles, so
the port is busy in 76% to 83% of cycles. The broadcaster sends two words per
beat and reads 0.38 beats per cycle. The AXI port may return a segment's
beats on consecutive cycles, 30 for five rows, and the broadcaster then
needs about 11.4 beats read ahead to keep sending while the writes hold the
port. The read-ahead buffer therefore holds 12 beats (four groups), 1,440
flip-flops per eye.

12 Nominal lens and workloads
=============================

12.1 Nominal calibration
------------------------

The nominal lens has its center on the middle of a 2400 x 2400 panel and
moves it by 40 output pixels per unit of gaze. The following table gives its
calibration weights, by coefficient and term. Weights not listed are 0. The
same values serve both eyes.

=====  ======  ==========  =========  =========  ==============
Coef.  Color   T0          T1 (gx)    T2 (gy)    T3 (gx^2)
=====  ======  ==========  =========  =========  ==============
CX     all     19192       640
CY     all     19192                  640
K1     R       228590                            4194
K1     G       230687                            4194
K1     B       232784                            4194
K2     all     251658
P1     all     524
P2     all     -315
=====  ======  ==========  =========  =========  ==============

These are CX = CY = 1199.5 pixels, K1 of 0.218, 0.220 and 0.222 for R, G and
B, K2 of 0.24, K3 of 0, P1 of 0.0005 and P2 of -0.0003. With the registers at
their reset values (1,152 x 1,152 buffers, SCALE 890.0, source center 575.5)
the middle of each edge of the panel maps to the edge of the buffer, and the
corners fall outside it and read as black.

12.2 Workloads
--------------

The sustained workload runs 16 consecutive mid-frame lines (1,192 to 1,207)
of 2,400 output pixels from 1,152 x 1,152 eye buffers with the nominal lens,
both eyes, ``pixE_ready`` high and an AXI port at full bandwidth. Such a port
may return the beats of each burst on consecutive cycles, with the two IDs in
any order that section 3.4 of the Likasite-LDC Interface Specification allows.
Since the map depends on ``y`` only through ``16 y - CY``, a frame of 16 lines
with ``CY`` lowered by 1,192 x 16 (to 120) gives the same lines. Its issue
rate, measured at the pixel ports as samples per lane cycle from the first
beat of its first line to the last beat of its last line, must be at least
95%, and its latency at most 28 cycles. The second workload runs lines 0 to
15 of the frame, at the top edge, and reports its issue rate.
