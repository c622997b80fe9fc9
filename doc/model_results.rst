.. ============================================================================
.. model_results.rst : model runs and their findings
.. ============================================================================

========================
Likasite-LDC Model Runs
========================

1 Models
========

The slot protocol of an eye (Likasite-LDC Specification, sections 4.3 to 5.3,
7.1 to 7.3 and 9.2) is checked by two Murphi models in ``model/``, run with
the Rumur checker. ``make -C model`` runs every configuration below, checks
that the reference vectors match their generator, and fails on any error,
time-out or missing tool. ``make -C model broken`` runs each model with one
rule deliberately wrong and passes only when the expected check fails,
printing the counterexample. Each run is limited to 300 s. The number of
threads (``THREADS``, four by default) and the output folder (``BUILD``) can
be given on the command line. The fill path's throughput is studied
separately with a cycle model (section 5).

1.1 Message model
-----------------

``ldc_slot_msg.m`` holds one eye's fetch unit (planner, slot ring, staging
areas, residency limit and slot release), the AXI read channel with bursts of
ID 0 and interfering beats of ID 1, the broadcaster, and both lanes with their
slot tables, word counters and one fill queue entry per bank. Each step is
one message or one action of one unit, taken in any order. A message that its
receiver does not expect is an error: a beat with no burst outstanding, a
fill word for a slot with no header or another segment, a bank write for a
segment that the slot no longer holds, and an acknowledge for a slot that is
not being filled.

The sizes are set by the constants in the following table. Each interval
touches ``TOUCH`` segment columns, and the next interval starts ``SHIFT``
columns higher, so that two consecutive intervals share ``TOUCH - SHIFT``
columns. A segment's release point is the last pair of the last interval that
touches it. With ``WIDEN`` above 0, the lines of odd frames are wider than
those of even frames, and a frame of one line is followed by a wider one.

=========  =======  ==================================================
Constant   Default  Meaning
=========  =======  ==================================================
SLOTS      2        slots of the ring (14 in the design)
LINES      2        lines of a frame
INTERVALS  2        intervals of a line
WIDTH      1        pairs of an interval in even frames
WIDEN      0        pairs added to each interval in odd frames
TOUCH      1        segment columns that an interval touches
SHIFT      1        columns from one interval's first column to the next
BANKS      2        words of a segment, one per bank
INFLIGHT   2        pairs between issue and cache read
AREAS      2        staging areas (3 in the design)
OTHER      1        bursts of the other eye
=========  =======  ==================================================

The model counts positions through four frames, so that the checks can tell
frame ``f`` from frame ``f + 2``. The compares of the design are made on the
``{frame bit, line, pair}`` code of section 2.3 of the specification. Its
pair field has one value that no line reaches, as pair 2,047 does in the
design, and the reset value is the highest code. A frame starts once the
lanes have issued the first pair of the frame before. The first segment and
the first limit of a frame then wait until the progress carries the other
frame bit, and that limit also waits until the progress equals the limit in
force. The lanes receive the last pair of a frame as their limit before any
limit of the next frame. The model runs through line ends and frame wraps
and loops over four frames.

The following table lists the checks of the message model.

=========  ===================================================================
Kind       Check
=========  ===================================================================
ownership  no header reaches a slot while a lane may still read its segment
data       every cache read hits exactly one slot, which holds the segment its
           pair needs with every word written
order      no pair issues before both lanes acknowledged its segments, ID 0
           beats arrive in request order, and the lanes' limit never passes
           the fetch unit's
window     the design's release and limit compares agree with raster order,
           and every held segment and the limit lie in the frame of the
           progress or in the next one
deadlock   Rumur's deadlock detection, the ring invariant below, and a
           liveness property that from every state the lanes can issue the
           last pair of the fourth frame again
=========  ===================================================================

The ring invariant is the condition for progress. It states that the planner
waits only on the oldest slot, and that this slot is released by positions
whose segments are all planned, so its release never waits for a fill that
itself needs a slot. The liveness property then shows that no interleaving of
the AXI, the broadcaster and the lanes leaves the eye stuck.

1.2 Pipeline model
------------------

``ldc_slot_pipe.m`` models one lane cycle by cycle, with one rule firing per
clock edge. It holds the issue counters and the residency limit register, the
lookup and cache read stages, the progress register, the slot table, the
per-slot word counter and ``seg_ack`` register, two bank write queues of four
entries with their credit returns, and on the top side the planner, slot
release, limit register and the broadcaster with its credit counters. The
broadcaster sends the lowest pending word whose bank has credit in both lanes.
Reads always win a bank, and a queued word writes in the first cycle in which
its bank is not read. The inputs of each cycle are left free. They are the
word banks read by the footprint, an output credit stall, the arrival of a
segment's last beat, the other lane's credits and the other lane's
acknowledge.

Release points are compared with the progress by frame bit, as in the message
model. The first limit of a frame waits until the progress equals the limit
in force, and the first segment of a frame waits until the progress carries
the other frame bit. The segment wait cannot act in this model, because its
ring holds fewer segments than a frame, and ``pipe_ring2`` reaches the same
states without it.

The following table lists the checks of the pipeline model.

=========  ===================================================================
Kind       Check
=========  ===================================================================
ack        ``seg_ack`` never reaches the fetch unit before the last bank write
           of its segment
limit      the lane's limit never covers a segment with a word still queued
data       the cache read sees every word of the segment its pair needs, and
           the slot is not rewritten between lookup and read
ownership  no header reaches a slot that a sample in flight or a queued word
           still uses
credits    credits plus queued, travelling and returning words equal four,
           and no word reaches a full queue
deadlock   Rumur's deadlock detection, and a liveness property that the lane
           can always issue the last pair of the frame again
=========  ===================================================================

1.3 What the models leave out
-----------------------------

Both models shrink the design to the smallest sizes at which requests
collide: a ring of two or three slots, frames of one or two lines of one to
three segment columns, and two words per segment in the message model and
per bank in the pipeline model. The message model leaves out beats within a
burst, rows beyond one or two bursts per segment (a split row is two
bursts), error responses, word addresses, pairs outside the eye buffer, and
the frame start's waits for the fitter and for idle fetch units. A fixed
number of columns per interval stands for the halving of section 5.1, and
the columns only rise, so segments close in the order in which their
intervals need them. The raised limit of section 5.3, the segments it leaves
unfetched and the limits it drops are therefore not modelled, and the
models' order and data checks hold only for lines without a raise. A
segment closes, takes its slot and is requested in one step. Both lanes issue
and read in lockstep. One read position and one progress value therefore
stand for both, while their fill writes and acknowledges are separate.

The pipeline model shrinks the eight banks to the two word banks. A footprint
enables the four row banks of a word bank together, and the four queues of a
word bank therefore become one. Its pipeline has two stages from issue to
cache read instead of fourteen, each segment serves one pair, and the other
lane and the AXI port appear only as free inputs. Its positions span two
frames and its checks compare them in wrap-around order, so it runs only with
a ring smaller than a frame. Frames shorter than the ring are checked in the
message model alone. Neither model covers the fitter, the configuration copy
or the shadow registers.

2 Runs
======

The runs of ``make -C model`` are given in the following table, with the
changes to the default sizes.

=================  ========================================  ========  ======  ========
Run                Configuration                             States    Time    Result
=================  ========================================  ========  ======  ========
msg_ring2          default                                   20,323    1 s     no error
msg_overlap        intervals touch two columns, one of them  8,914     0 s     no error
                   shared with the next interval
msg_ring3          three slots                               351,712   45 s    no error
msg_short_frame    three slots, one line of one segment      13,441    1 s     no error
                   (three pairs) per frame
msg_frame_widths   one line per frame, of two pairs in even  16,741    2 s     no error
                   frames and six in odd frames
pipe_ring2         default, three samples per pair           23,378    5 s     no error
pipe_long_segment  five words per bank                       186,692   46 s    no error
pipe_ring3         three slots                               436,268   133 s   no error
=================  ========================================  ========  ======  ========

The times were taken on two threads of a loaded machine and include the
liveness pass. Compiling each verifier takes about 3 s, and the whole target
about 5 minutes. In ``pipe_long_segment`` a bank queue fills to four words
and a credit count reaches zero, which cover statements confirm. With two
words per bank neither happens.

3 Decisions
===========

Writing the models forced the following decisions.

1. **Release by frame bit, after a wait at the frame's start.** The fetch
   unit compares a release point with the progress by line and pair when
   their frame bits are equal, and a release point with the other frame bit
   has not been passed. This is right only while no segment is more than a
   frame ahead of the progress. The progress lags issue by the pipeline down
   to the cache read, and the frame start, which waits for the issue of the
   first sample of the frame before (section 9.2), does not keep it there.
   Right after reset the progress is ``24'hFFFFFF`` with frame bit 1, and a
   segment of frame 1 planned as soon as pair 0 of frame 0 issues would be
   freed unfilled (row 3). The first segment and the first limit of a frame
   therefore wait until both lanes' progress carries the other frame bit.
   The model checks that every held segment and the limit then lie in the
   frame of the progress or in the next one.

2. **First limit of a frame.** A lane compares its position with the limit in
   wrap-around order (section 2.3), and a lane still in line 0 reads a limit
   of the next frame with a higher pair as behind it. The first limit of a
   frame therefore also waits until both lanes' progress equals the limit in
   force, the last pair of the frame before. Items 1 and 2 replace a hold of
   every segment whose release point compared at or before a lane's progress.
   After a frame of one line followed by a wider one, that hold never ends,
   because the next frame's first release point ``{!fb, 0, p}`` compares at
   or before the lanes' last position ``{fb, 0, q}`` when ``p > q`` (row 13).

3. **Slot table entries end with their line.** An entry stays valid until
   the slot's next header (section 4.3). When a frame needs fewer than seven
   segments, the same ``{frame bit, line, sc}`` is headed into another slot
   two frames later while the old entry is still valid, and the lookup hits
   both, one of them with data two frames old (row 4). Each lane therefore
   invalidates every entry of a line when the B sample of that line's last
   pair passes the cache read. With item 1, no header of the same line two
   frames later can arrive before that.

4. **Release point at the last pair that reads the segment.** A segment's
   release point is the last pair of the last interval that touched it. With
   the release one pair later, at the first pair of the next interval, the
   slots of two consecutive intervals' segments are held at once, and
   intervals that touch more segments together than the ring holds stop it
   for good (row 11).

5. **Limit after every close.** The limit is the pair before the first pair
   of the oldest segment, in closing order, that both lanes have not yet
   acknowledged, and never beyond the last planned interval. Because the
   fills of the two lanes complete in different orders, the acknowledges of
   later segments are held per slot until the older ones arrive. A limit is
   sent after every close, also between the closes at a line end, because a
   segment closing there can wait for a slot that only the limit after the
   closes before it frees (row 12).

6. **Release in the next cycle.** The fetch unit frees every slot that a
   progress value releases before the next value arrives, which the three
   cycles of a pair allow. A slot left in place until the progress has moved
   a frame past its release point compares as not released, and the ring
   stops.

7. **No acknowledge test at release.** Progress at or after a release point
   implies that both lanes acknowledged the segment, because the lanes issue
   only up to the limit. The release needs only the progress compare, and the
   model asserts the implication at every release.

8. **Progress after the cache read.** Progress follows the B sample past the
   cache read (section 8.4). A report taken at issue frees a slot up to 14
   cycles early, and a fast refill then rewrites it under samples in flight
   (row 5).

9. **Acknowledge on the last bank write.** The word count restarts at the
   slot's header and counts bank writes, not queue entries (finding R10). A
   header reaches a lane only after every word of the slot's previous segment
   is written, and never while a sample between lookup and read uses the
   slot.

10. **AXI bookkeeping.** The fetch unit matches ID 0 beats to its list of
    outstanding bursts in request order, with a split row counted as two
    bursts, and beats of ID 1 never touch it. It relies on the interconnect
    keeping one ID in order and on nothing else.

11. **Ring size.** The ring must hold the segments that one interval touches.
    With intervals that touch two columns, a ring of two slots runs
    (``msg_overlap``), and a ring of one slot waits for a slot that only the
    next fill can release (row 8). In the design, the planner holds at most
    eight open segments (section 5.2), fewer than the 14 slots. That is
    enough only while segments close in the order in which their intervals
    need them. Otherwise the fetch unit raises the limit (section 5.3),
    which these models do not cover.

4 Counterexamples
=================

The ``broken`` target runs the wrong rules of the following table. Each is
caught by the check named, with a trace of the number of steps given. The
count changes from run to run, since the threads search in a different
order. Rows 11 to 13 are the release point, the limit and the frame hold of
earlier forms of the specification.

===  =====================  ==========================================  =====================================  =====
No.  Run                    Wrong rule                                  Check that failed                      Steps
===  =====================  ==========================================  =====================================  =====
1    msg_progress_pair      progress compared by pair alone (R1)        slot freed before both lanes           20
                                                                        acknowledged it
2    msg_limit_pair         limit compared by pair alone (R1)           pair issued before its segments are    30
                                                                        resident
3    msg_no_frame_wait      no wait of a frame's first segment and      slot freed before both lanes           15
                            limit for the progress frame bit (short     acknowledged it
                            frames)
4    msg_stale_entry        entries kept past their line (short         slot lookup hits two slots             59
                            frames)
5    msg_progress_at_issue  progress taken at issue                     slot rewritten while a lane may still  25
                                                                        read it
6    msg_ack_on_enqueue     acknowledge when the last word is queued    cache read of a slot not yet written   10
7    msg_axi_reorder        interconnect returns ID 0 out of order      ID 0 beats out of request order        4
8    msg_ring1              ring of one slot, intervals touching two    ring waits only on planned positions   1
                            columns
9    pipe_ack_on_enqueue    acknowledge when the last word is queued    segment acknowledged before its last   14
                            (R10)                                       bank write
10   pipe_limit_on_send     limit advanced when the last word is sent   limit never ahead of queued fill       17
                                                                        writes
11   msg_old_release        release point one pair after the last       deadlock                               34
                            pair that reads the segment, intervals
                            touching two columns
12   msg_old_line_end       limit at a line end only after the line's   deadlock                               21
                            last close, intervals touching two columns
13   msg_old_hold           half-range release compare and hold, a      deadlock                               16
                            frame of one line before a wider one
===  =====================  ==========================================  =====================================  =====

Window checks are left out of the runs of rows 1 to 3 and 13, and the ring
invariant out of rows 11 to 13, so that each run reaches the failure named. With the ring invariant removed, run 8 ends in a deadlock after 11
steps. Run 7 is a fault of the interconnect, not of the design, and shows
only that the order check works. The top-level testbench does not replay
these traces at the ports of ``ldc_top``.

4.1 Line end with the planner ahead (rows 1 and 2)
--------------------------------------------------

The trace of row 1 has the lanes on pair 0 of line 0 while the planner, one
line ahead, gives the slot just released to segment 0 of line 1, whose
release point is also pair 0. Compared by pair alone, that slot is released
again before it is filled. Row 2 has the lanes at the end of line 0 with the
limit there, and pair 0 of line 1 passes the limit by pair alone before its
segment is acknowledged. In the design, both need the lanes to stop near a
line end while the planner fills the ring with the first segments of the
next line.

4.2 Frames shorter than the ring (rows 3 and 4)
-----------------------------------------------

The trace of row 3 has a frame of one segment. Once pair 0 of frame 0 has
issued, the frame start lets the planner give a slot to the segment of
frame 1, whose release point ``{1, 0, 2}`` compares as passed by the reset
progress ``24'hFFFFFF``, and the slot is freed unfilled. The trace of row 4
has frame 2's segment headed into slot 2 while slot 0 still holds frame 0's
entry for the same frame bit, line and column, and the cache read hits both.

4.3 Fast refill (row 5)
-----------------------

The trace of row 5 frees the slot of pair 0 as soon as the pair issues, and
the next segment's header reaches the slot before the pair's cache read. In
the design this needs a freed slot to be refilled within about as many
cycles as lie between issue and cache read.

4.4 Bank-busy streak (rows 6, 9 and 10)
---------------------------------------

The trace of row 9 sends the last word of segment 1 into the word bank that
the samples of pair 0 read in consecutive cycles. The word waits in its
queue, and an acknowledge raised on the queue entry reaches the fetch unit
first. In row 10 the limit covers the segment while the word still waits,
and in row 6 the pair's cache read comes before the write.

4.5 Overlapping intervals (rows 11 and 12)
------------------------------------------

In both traces, interval 0 touches columns 0 and 1 and interval 1 touches
columns 1 and 2, with a ring of two slots. In row 11, column 0 is released
only at the first pair of interval 1, which needs column 2, and column 2
waits for the slot of column 0. In row 12, column 1 closes at the line end
with column 2 behind it. Its limit, which lets the lanes finish interval 0
and free column 0's slot, waits for column 2 to close, and column 2 waits
for that slot.

4.6 A frame of one line before a wider one (row 13)
---------------------------------------------------

The trace of row 13 has frames of one line, of one pair in even frames and
two in odd frames. After the lanes have read pair 0 of frame 0, the first
release point of frame 1, ``{1, 0, 1}``, compares at or before the progress
``{0, 0, 0}`` in wrap-around order. The segment is held for good, and the
ring stops.

5 Fill cycle model
==================

``model/lane_fill_cycles.py`` runs one bench frame of 16 lines for both eyes
cycle by cycle, from issue through the planner, the fetch unit, the AXI port,
the staging buffer and the broadcaster to both lanes' write queues, with the
register stages of the RTL between them. Like the bench's AXI slave, it
returns the first beat of a burst a fixed latency after the request, or after
the ID's previous burst (40 cycles unless ``--latency`` gives another). When
both IDs have beats due, it orders them as ``--order`` gives: alternating at
every beat (``alternate``), in whole bursts with the IDs taking turns between
bursts (``bursts``), or drawn at random at every beat (``random``). Each order
is run with eye 1's planner starting 0 and 150 cycles after eye 0's. Each
cycle of eye 0's broadcast from its first issue counts as a word or a header
sent, or else against the first of these causes that holds: a pending word
without credit for its bank, a staging read blocked by a beat write, a group
read under way, and no complete segment.

The command ``python3 lane_fill_cycles.py`` runs the sustained workload and
the steepest lines (Likasite-LDC Specification, sections 12.2 and 11.2) in
every order, and ``--accounts`` adds the counts. It runs the design as built
(``--design built``), with four-entry queues, two group buffers, rows read
two row banks at a time and a read-ahead buffer of 12 beats. With
``--set read_ahead=0`` the broadcaster has no read-ahead buffer, and a group
is read from the staging buffer only into a free group buffer. The command
also runs the candidate fix of the Likasite-LDC Design Review, section 3
(``--design fix``), which has no read-ahead buffer. A run takes about 3 s.

The following table gives the issue rate of the sustained workload in
percent, both eyes, by AXI order, delay of eye 1 in cycles and AXI latency in
cycles, without the read-ahead buffer and as built.

=========  =====  =======  =======  =======  =======  =======  =======
AXI order  Eye 1  Without  Without  Without  Built    Built    Built
           late   at 2     at 40    at 100   at 2     at 40    at 100
=========  =====  =======  =======  =======  =======  =======  =======
alternate  0      95.64    95.37    92.92    97.31    97.36    96.64
alternate  150    77.68    82.04    80.78    97.21    97.06    97.06
bursts     0      77.78    84.01    79.27    97.30    97.34    96.88
bursts     150    77.08    81.80    79.31    97.21    96.84    96.78
random     0      77.38    87.79    79.22    97.29    96.85    96.82
random     150    77.15    87.73    78.81    97.21    97.06    96.91
=========  =====  =======  =======  =======  =======  =======  =======

Without the read-ahead buffer, a segment's beats that arrive in one run hold
the staging port, and the broadcaster's reads wait for them. With the IDs
alternating at every beat this happens only when eye 1 starts late, and in
the other orders whatever the start. The following table gives the cycles per
line of eye 0 in the sustained workload with whole bursts, eye 1 150 cycles
late and a latency of 40 cycles.

=====================================  =======  =======
Cycles per line, eye 0                 Without  Built
=====================================  =======  =======
Issue                                  3,600.0  3,600.0
Issue stalled                          794.9    109.0
Issue window                           4,394.9  3,709.0
Broadcast of a word                    2,877.8  2,877.9
Broadcast of a header                  47.8     47.8
Staging read blocked by a beat write   902.2    11.5
Words pending without bank credit      377.6    740.9
Group read under way                   179.6    21.2
No complete segment                    16.1     18.1
Broadcast cycles counted               4,401.1  3,717.4
Issue rate, both eyes                  81.80%   96.84%
=====================================  =======  =======

The broadcast is counted until both eyes have finished, and its rows
therefore exceed the issue window of eye 0 by a few cycles per line. As
built, the words wait for bank credit instead, while footprint reads hold the
banks (Likasite-LDC Specification, section 11.3). Over 28 start offsets of
eye 1 from 0 to 300 cycles (``--scan``), the sustained workload issues at
96.70% to 97.36% in every order at latencies of 2 and 40 cycles.

The following table gives the same runs on the steepest lines (lines 2,280
to 2,295 from 768 x 768 buffers), which the fill broadcast limits.

=========  =====  =======  =======  =======  =======  =======  =======
AXI order  Eye 1  Without  Without  Without  Built    Built    Built
           late   at 2     at 40    at 100   at 2     at 40    at 100
=========  =====  =======  =======  =======  =======  =======  =======
alternate  0      69.12    69.32    69.42    70.89    70.86    70.82
alternate  150    62.63    61.12    57.83    69.34    69.86    64.97
bursts     0      67.52    61.93    59.42    70.89    70.88    70.82
bursts     150    61.23    61.04    57.60    69.28    69.83    64.81
random     0      65.75    60.17    57.64    70.87    70.38    67.63
random     150    63.01    61.16    57.54    67.43    69.72    64.71
=========  =====  =======  =======  =======  =======  =======  =======

Two other sizes and one other structure were run in the model and are not
built. Read-ahead buffers of 6 and 9 beats give 89.12% and 95.19% at worst
over the 18 runs of the sustained workload above. A queue of beats in
flip-flops ahead of the staging port, in which reads take the port first and
the queue writes in free cycles or, when full, as a beat arrives
(``--set read_ahead=0 --set write_queue=N``), needs 10 entries of 128 bits to
stay above 95% in every order at latencies of 2 and 40 cycles (96.66% at
worst, 93.56% with 8 entries). At 100 cycles with the IDs alternating it gives
94.49%, because an area is then freed only when its last beat leaves the
staging buffer, later than with a read-ahead buffer.

The top-level testbench measures the sustained workload at 97.66% with the
IDs alternating and 97.54% with whole bursts (latency 40, eye 1 not late),
where the model gives 97.36% and 97.34%, and the steepest lines at 70.86% in
both orders, where the model gives 70.86% and 70.88%. The bench was not run at
latencies of 2 and 100 cycles, with random interleave in these two workloads
or with eye 1 starting late, and the idealizations below were not run with
the read-ahead buffer.

The model leaves out the merge and its credits, which never hold issue while
``pixE_ready`` is high. Its option ``--ideals`` removes one cause at a time
from the design as built, and ``--set`` changes one option of a design (for
example ``queue_depth=8``).
