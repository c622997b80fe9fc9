.. ============================================================================
.. model_results.rst : model runs and their findings
.. ============================================================================

========================
Likasite-LDC Model Runs
========================

1 Models
========

The slot protocol of an eye (Likasite-LDC Specification, sections 4.3 to 5.3
and 7.1 to 7.3) is checked by two Murphi models in ``model/``, run with the
Rumur checker. ``make -C model`` runs every configuration below, checks that
the reference vectors match their generator, and fails on any error, time-out
or missing tool. ``make -C model broken`` runs each model with one rule
deliberately wrong and passes only when the expected check fails, printing the
counterexample. Each run is limited to 300 s on four threads. The fill path's
throughput is studied separately with a cycle model (section 5).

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

Positions carry two frame bits inside the model, so that the checks can tell
frame ``f`` from frame ``f + 2``, while the design compares only the low one
as section 2.3 of the specification states. The model runs through two line
ends and a frame wrap in each frame and loops over four frames.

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
window     every two positions that the design compares lie within a frame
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

Both models shrink the design to the smallest sizes at which requests collide:
a ring of two or three slots, two lines of two segments, and two words per
segment in the message model and per bank in the pipeline model. The message
model leaves out beats within a burst, rows beyond one or two bursts per
segment (a split row is two bursts), error responses, word addresses, pairs
outside the eye buffer and the wait of a frame start. Both lanes issue and
read in lockstep. One read position and one progress value therefore stand for
both, while their fill writes and acknowledges are separate. The pipeline
model shrinks the eight banks to the two word banks. A footprint enables the
four row banks of a word bank together, and the four queues of a word bank
therefore become one. Its pipeline has two stages from issue to cache read
instead of fourteen, each segment serves one pair, and the other lane and the
AXI port appear only as free inputs. Neither model covers the fitter, the
configuration copy or the shadow registers.

2 Runs
======

The runs of ``make -C model`` are given in the following table, with the
changes to the default sizes (two slots, two lines of two segments, two
words per bank).

=================  ===================================  ========  ======  ========
Run                Configuration                        States    Time    Result
=================  ===================================  ========  ======  ========
msg_ring2          default                              20,395    1 s     no error
msg_straddle       last pair needs two segments         14,260    0 s     no error
msg_ring3          three slots                          359,488   10 s    no error
msg_short_frame    three slots, one line of one         3,397     0 s     no error
                   segment (three pairs) per frame
pipe_ring2         default, three samples per pair      23,474    4 s     no error
pipe_long_segment  five words per bank                  186,788   42 s    no error
pipe_ring3         three slots                          479,510   124 s   no error
=================  ===================================  ========  ======  ========

Times include the liveness pass. Compiling each verifier takes about 3 s,
and the whole target about 3.5 minutes. In ``pipe_long_segment`` a bank
queue fills to four words and a credit count reaches zero, which a separate
run with cover statements confirmed. With two words per bank the queues never
fill.

3 Decisions
===========

Writing the models forced the following decisions. Items 1 and 2 are new
rules, found as counterexamples against the specification as written. The
others confirm or make exact what the specification states.

1. **Planner lead below one frame.** The wrap-around compare orders two
   positions only when they lie less than a frame apart. For full-size frames
   the ring keeps the planner within 14 segments, less than a line. A frame
   that needs fewer segments than the ring holds lets the planner run a frame
   or more ahead. A release point a frame ahead compares at or before the
   progress of the lanes, and its slot is then freed at once. The planner
   therefore does not plan an interval, and a segment does not take its slot,
   while the interval's end position compares at or before either lane's
   progress. The wait ends as the lanes move on.

2. **Slot table entries end with their line.** An entry stays valid until
   the slot's next header (section 4.3). When a frame needs fewer than seven
   segments, the same ``{frame bit, line, sc}`` is headed into another slot
   two frames later while the old entry is still valid, and the lookup hits
   both, one of them with data two frames old. Each lane therefore
   invalidates every entry of a line when the B sample of that line's last
   pair passes the cache read. With item 1, no header of the same line two
   frames later can arrive before that.

3. **Release in the next cycle.** The fetch unit frees every slot that a
   progress value releases before the next value arrives, which the three
   cycles of a pair allow. A slot left in place until the progress has moved
   a frame past its release point compares as not released, and the ring
   stops. An earlier version of the message model, in which the release
   could wait any number of steps, deadlocked this way.

4. **No acknowledge test at release.** Progress at or after a release point
   implies that both lanes acknowledged the segment, because the lanes issue
   only up to the limit. The release needs only the progress compare, and the
   model asserts the implication at every release.

5. **Limit in closing order.** The limit is the pair before the first pair of
   the oldest segment, in closing order, that both lanes have not yet
   acknowledged, and never beyond the last planned interval. Because the
   fills of the two lanes complete in different orders, the acknowledges of
   later segments are held per slot until the older ones arrive.

6. **Progress after the cache read.** Progress follows the B sample past the
   cache read (section 8.4). A report taken at issue frees a slot up to 14
   cycles early, and a fast refill then rewrites it under samples in flight.

7. **Acknowledge on the last bank write.** The word count restarts at the
   slot's header and counts bank writes, not queue entries (finding R10). A
   header reaches a lane only after every word of the slot's previous segment
   is written, and never while a sample between lookup and read uses the
   slot.

8. **AXI bookkeeping.** The fetch unit matches ID 0 beats to its list of
   outstanding bursts in request order, with a split row counted as two
   bursts, and beats of ID 1 never touch it. It relies on the interconnect
   keeping one ID in order and on nothing else.

9. **Ring size.** The ring must hold one more segment than a pair can need,
   two where footprints straddle two segments. Fourteen slots hold this. A
   ring of one slot waits for a slot that only the next fill can release.

Outside the models, item 1 still lets a frame start of frame ``f + 2`` write
the lanes' shadow registers before a lane has issued the first sample of
frame ``f + 1``, in frames shorter than the planner's lead. A frame start
should also wait until every lane has issued the first sample of the frame
before. This was not model-checked.

4 Counterexamples
=================

The ``broken`` target runs the wrong rules of the following table. Each was
caught by the check named, with a trace of the number of steps given (the
count changes by a few steps from run to run, since the four threads search
in a different order). Rows 3 and 4 are the specification as first written.

===  =====================  ==========================================  =====================================  =====
No.  Run                    Wrong rule                                  Check that failed                      Steps
===  =====================  ==========================================  =====================================  =====
1    msg_progress_pair      progress compared by pair alone (R1)        slot freed before both lanes           22
                                                                        acknowledged it
2    msg_limit_pair         limit compared by pair alone (R1)           pair issued before its segments are    29
                                                                        resident
3    msg_no_hold            no planner hold (short frames)              slot freed before both lanes           3
                                                                        acknowledged it
4    msg_stale_entry        entries kept past their line (short         slot lookup hits two slots             61
                            frames)
5    msg_progress_at_issue  progress taken at issue                     slot rewritten while a lane may still  27
                                                                        read it
6    msg_ack_on_enqueue     acknowledge when the last word is queued    cache read of a slot not yet written   16
7    msg_axi_reorder        interconnect returns ID 0 out of order      ID 0 beats out of request order        4
8    msg_ring1              ring of one slot, straddling footprints     ring waits only on planned positions   1
9    pipe_ack_on_enqueue    acknowledge when the last word is queued    segment acknowledged before its last   18
                            (R10)                                       bank write
10   pipe_limit_on_send     limit advanced when the last word is sent   limit never ahead of queued fill       16
                                                                        writes
===  =====================  ==========================================  =====================================  =====

With the ring invariant removed, run 8 ends in a deadlock that Rumur reports
after 18 steps. Run 7 is a fault of the interconnect, not of the design, and
shows only that the order check works. Run 8 needs no bench case, since the
ring size is fixed.

Each of the other counterexamples is replayed at the ports of ``ldc_top`` by
a case of the top-level testbench (``model_cases``), as listed below. Each
case compares all beats of ``pix0_data`` and ``pix1_data`` with the reference
model (``model/ldc_ref.py``) and requires STATUS bits 2 and 3 (row clamp,
segment miss) to match the flags of the model. It also requires the pixel
streams to keep moving.

4.1 Line end with the planner ahead (rows 1 and 2)
--------------------------------------------------

The trace of row 1 has the lanes on pair 0 of line 0 while the planner, one
line ahead, gives the slot just released to segment 0 of line 1, whose
release point is also pair 0. Compared by pair alone, that slot is released
again before it is filled. Row 2 has the lanes at the end of line 0 with the
limit there, and pair 0 of line 1 passes the limit by pair alone before its
segment is acknowledged.

Case ``line_end`` runs the sustained workload configuration (nominal lens,
1,152 x 1,152 buffers, lines 1,192 to 1,207). ``pix0_ready`` is held low from
the beat of pair 1,150 of line 1,199 for 3,000 cycles, so that the lanes stop
near the line end while the planner fills the ring with the first segments of
line 1,200, and is then raised. Case ``line_start_late`` runs the same
configuration with ``pix0_ready`` high, where the AXI slave withholds ID 0
responses for 600 cycles from the first ID 0 request of line 1,200 (the first
request whose segment column, ``(araddr - BASE0) mod STRIDE / 96``, is lower
than that of the request before it). ID 1 beats continue meanwhile. Pair 0 of
line 1,200 must not appear before those responses.

4.2 Frames shorter than the ring (rows 3 and 4)
-----------------------------------------------

The trace of row 3 has a frame of one segment. Right after reset the planner
gives a slot to the segment of frame bit 1, whose release point compares at
or before the reset progress value ``24'hFFFFFF``, and frees it unfilled. The
trace of row 4 has frame 2's segment headed into slot 2 while slot 0 still
holds frame 0's entry for the same frame bit, line and column, and the cache
read hits both.

Case ``short_frame`` uses ``OUT_SIZE`` 48 x 2, the nominal calibration with
the T0 weights of CX and CY set to 376 and 8 (lens center at 23.5, 0.5), other
registers at reset, 20 frames back to back with ``pixE_ready`` high and an
AXI slave of short latency. Each frame needs about four segments. Case
``frame_reuse`` uses ``OUT_SIZE`` 24 x 1 with CX at 184 and ``SRC_CX`` at 564.0,
so that each frame needs one segment, and three eye buffers of different
content whose bases are written to ``BASE0_LO`` in turn during each frame, so
that frames ``f`` and ``f + 2`` read different data through the same slot
table tag.

4.3 Fast refill (row 5)
-----------------------

The trace of row 5 frees the slot of pair 0 as soon as the pair issues, and
the next segment's header reaches the slot before the pair's cache read.

Case ``fast_axi`` runs the top-edge workload (lines 0 to 15), where segments
clipped at the buffer's top hold one to three rows, with an AXI slave that
returns the first beat in the cycle after each request and the rest without
gaps. A freed slot is then refilled within about as many cycles as lie between
issue and cache read.

4.4 Bank-busy streak (rows 6, 9 and 10)
---------------------------------------

The trace of row 9 sends the last word of segment 1 into word bank 0 while
the samples of pair 0 read word bank 0 in consecutive cycles. The word
waits in its queue, and an acknowledge raised on the queue entry reaches the
fetch unit first. In row 10 the limit covers the segment while the word still
waits, and in row 6 the pair's cache read comes before the write.

Case ``bank_busy`` uses the nominal lens with ``SCALE`` at 89.0 (0x05900), so
that about 23 output pixels map to each source column and footprints straddle
two words for runs of about 100 cycles, reading all eight banks, with AXI
latency drawn at random between 0 and 400 cycles for each burst. Segments then
arrive while the lanes are reading busy banks, and their last words wait in
the queues.

4.5 Interleaved IDs (row 7)
---------------------------

Case ``axi_interleave`` runs both eyes at the sustained workload, with the AXI
slave alternating ID 0 and ID 1 at every beat and keeping each ID in request
order, with ``STRIDE`` at its reset value of 0x1200 so that segment rows that
cross a 4 KB boundary are split into two bursts.

5 Fill cycle model
==================

``model/lane_fill_cycles.py`` runs one bench frame of 16 lines for both eyes
cycle by cycle, from issue through the planner, the fetch unit, the AXI port,
the staging buffer and the broadcaster to both lanes' write queues, with the
register stages of the RTL between them. Like the bench's AXI slave, it
returns the first beat of a burst 40 cycles after the request, or after the
ID's previous burst, and alternates the two IDs when both have beats due.
Each cycle of eye 0's broadcast from its first issue counts as a word or a
header sent, or else against the first of these causes that holds: a pending
word without credit for its bank, a staging read blocked by a beat write, a
group read under way, and no complete segment. The command
``python3 lane_fill_cycles.py --accounts`` prints the counts for both bench
runs of the Likasite-LDC Specification, section 11.3. It runs the design as
built (``--design built``), with four-entry queues, two group buffers and rows
read two row banks at a time. It also runs a candidate fix (``--design fix``)
with six-entry queues, eight group buffers taken oldest first and rows 0, 2,
1, 3 of each block of four. The candidate is not in the RTL (Likasite-LDC
Design Review, section 3, rows R23 to R33). The command takes about 45 s.

The two eyes settle in one of two regimes, depending on how late eye 1 starts.
Either their beats alternate on the AXI port, or each eye's segment arrives as
one run of beats that holds its staging port. The model runs both (eye 1 late
by 0 and by 150 cycles). The following table gives the cycles per line on the
steepest lines (lines 2,280 to 2,295 from 768 x 768 buffers), for each design
in the regime whose rate matches the bench's.

=====================================  ================  =================
Cycles per line, eye 0                 As built,         Candidate fix,
                                       segments in runs  beats alternate
=====================================  ================  =================
Issue                                  3,600.0           3,600.0
Issue stalled                          2,282.3           151.8
Issue window                           5,882.3           3,751.8
Broadcast of a word                    3,659.2           3,659.2
Broadcast of a header                  32.0              32.0
Staging read blocked by a beat write   1,259.4           3.0
Words pending without bank credit      777.6             7.8
Group read under way                   114.1             2.8
No complete segment                    47.2              47.0
Broadcast cycles counted               5,889.5           3,751.8
Issue rate, both eyes                  61.12%            95.95%
Issue rate, bench                      61.14%            95.95%
=====================================  ================  =================

The broadcast is counted until both eyes have finished. In the run of the
design as built, eye 1 finishes last, and the broadcast rows therefore exceed
the issue window of eye 0 by 7.2 cycles per line.

In the other regime the design as built issues at 69.32% and the candidate at
95.27%. The sustained workload gives 95.37% and 82.04% as built (bench 95.29%)
and 99.99% and 99.89% with the candidate (bench 99.99%). Over 28 start offsets
of eye 1 from 0 to 300 cycles (``--scan``), the candidate issues at 95.00% to
95.95% on the steepest lines and 99.70% to 99.99% in the sustained workload.
The lowest figures come at the largest offsets, whose late start of eye 1
falls inside the measured window. Eye 0 alone issues at 95.48% with eye 1 300
cycles late.

The model's rates lie within 0.1 points of the bench's. It leaves out the
merge and its credits, which never hold issue while ``pixE_ready`` is high,
and runs with one AXI latency only. Its option ``--ideals`` removes one cause
at a time from the design as built, and ``--set`` changes one option of a
design (for example ``queue_depth=8``).
