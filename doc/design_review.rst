.. ============================================================================
.. design_review.rst : review findings and their cover
.. ============================================================================

==========================
Likasite-LDC Design Review
==========================

1 First review
==============

The architecture was reviewed before design work, by reading alone, against
the requirements. Each finding below was shown with a concrete failing case,
and the architecture was corrected before the specification was written. The
following table gives the failing case, its severity, the fix in the
specification, and the bench run (``+test=NAME`` of the top-level testbench),
model or flow run that covers it.

====  ======================================  ========  ======================================  ==============================
No.   Failing case                            Severity  Fix                                     Covered by
====  ======================================  ========  ======================================  ==============================
R1    Lanes at x = 2380 of line 1200 while    serious   Limit, progress and release points are  model ``ldc_slot_msg``; bench
      segment 0 of line 1201 is filled.                 (frame bit, line, pair) positions in    ``model_cases``
      Progress by x alone frees the slot at             wrap-around order (spec 2.3, 5.3).
      once and line 1201 starts on
      overwritten data.
R2    presetn held low with the bus idle.     serious   Each clock gate's functional enable     bench ``gated_reset``;
      The bank's gate never opens and the               includes its domain's reset (spec       four-state reset simulation
      bank keeps stale values, and the                  9.5).
      lanes' coefficient shadows stay
      unknown.
R3    rst_n falls just after an edge with     serious   arvalid, rready, gaze ready and pixel   bench ``rst_core``
      gaze valid and ready high. A sample is            valid are gated by the reset
      taken during reset, and arvalid stays             synchronizer's output, which asserts
      high with the interconnect in reset.              asynchronously (spec 9.4).
R4    On the first line, with the source at   serious   The planner clips to the buffer, taps   bench ``edges`` and ``axi``
      (0.4, 0.3), the planner asks for                  outside it read as 0, error responses
      segment -1 and rows before the buffer,            are stored as zero with a sticky flag
      and DECERR data is written as pixels.             (spec 4.4, 5.2, 7.1).
R5    One shared multiplier with 4,032        serious   One multiplier per eye's planner, the   bench ``workload``
      products per 3,600-cycle line caps                fitter borrows eye 0's (spec 5.1, 6).
      issue near 89%.
R6    Two-entry queues with a fixed bank      serious   Four-entry queues per bank, and the     bench ``workload``;
      rotation take about 0.68 words per                broadcaster sends the lowest pending    model ``ldc_slot_pipe``
      cycle against 0.8 needed.                         word with credit in both lanes (spec
                                                        4.5, 7.3).
R7    239 to 279 mW on 0.094 mm2 gives 2.1%   serious   Split 0.5% in a lane and 2.5% at the    IR runs of both levels
      to 2.4% at the top, above a 2.0%                  top, with M8 and M9 carrying power
      share.                                            alone (spec 10.3).
R8    Outline sized on synthesized area       serious   Outline from the synthesized area       utilization of the routed lane
      lands at 54.5% to 58% once routed.                times 1.16, corrected after the first
                                                        routed run (spec 10.1).
R9    Issue at the top with both sides        minor     Each lane issues from registered        bench ``workload``
      registered gives 27 cycles of latency.            inputs, and the count starts at issue
                                                        (spec 8.1).
R10   A segment's last word waits 28 cycles   minor     Acknowledge after the last bank write.  model ``ldc_slot_pipe``; bench
      in a queue while its first footprint              The limit moves only when both lanes    ``model_cases``
      is read 16 cycles after issue.                    have acknowledged (spec 4.5, 5.3).
R11   A rise of 6 rows with a 2-row spread    minor     Rows = 4 + rise + spread + 1, at most   bench ``edges``
      needs 13 rows.                                    12 (spec 4.2, 5.2).
R12   The core restarts idle after rst_n      minor     Each side of a handshake waits to see   bench ``rst_core``
      while the APB side still holds ack,               the other idle after its own reset
      and the stale ack is taken.                       (spec 9.3).
R13   A write completes at the second pclk    minor     apb_pready stays low until the          bench ``rst_apb``
      edge while the synchronized reset                 synchronized presetn has released the
      still holds the bank.                             bank (spec 9.4).
R14   Fetch demand floor and coefficient      minor     Corrected to 12.8 bytes per cycle       spec 11.2, 6
      count misstated.                                  (80%) and 42 coefficients.
R15   Sustained workload at 75.8% issue. The  serious   The broadcaster reads groups in two     bench ``workload``
      broadcaster fed one row's two banks at            passes over rows 0, 1, 4, 5, 8, 9 and
      a time, and a 5-row segment loads one             then 2, 3, 6, 7, 10, 11, halves first
      row bank twice (0.152 words per cycle,            (spec 7.3). The budget is corrected
      above the 0.10 budgeted).                         (spec 11.3). Measured 95.4%.
R16   Cache lookup and bank addressing in     serious   A second cache stage ahead of the       bench ``workload``; placed
      one cycle miss by 600 ps at placement,            macro read. Latency is 26 of 28, with   lane timing
      with the banks far from the Horner                one spare cycle spent (spec 8.1,
      outputs.                                          11.1).
====  ======================================  ========  ======================================  ==============================

2 Second review
===============

A second review, again by reading alone, raised six cases after the RTL was
written. Each was run on the design as it stood. The following table gives
the case, the outcome and what covers it now.

====  ======================================  ========  ======================================  ==============================
No.   Failing case                            Severity  Fix or reason                           Covered by
====  ======================================  ========  ======================================  ==============================
R17   Lines away from mid-frame need up to    serious   Open. The port envelope is stated       ``model/fetch_envelope.py``;
      10 rows a segment. With 1,152-pixel               (spec 11.2, interface section 2), but   bench ``top_edge``
      buffers the steepest line gets 62% of             the steepest lines from 768 x 768       (``steep_issue_pct`` 61.1%,
      the port it needs and the frame 83%,              buffers measured 61.1%, so the fill of  failing)
      below the panels' 94.3%.                          tall segments limits them too. Reusing
                                                        rows between lines is not built.
R18   The broadcaster's free word order       serious   Already handled by R15. Two passes      bench ``workload`` (five-row
      feeds one row bank twice in a five-row            over the rows and two groups held       segments)
      segment and stalls the fill.                      measured 95.4% with five-row segments.
R19   One eye held back by its pixel ready    serious   Already handled. A frame starts only    bench ``frame_sync``
      while the other ends its frame. The               when both fetch units have finished,
      shared copy could change the held                 and new coefficients wait in the lane
      eye's base in mid-frame.                          shadows (spec 9.2, interface 4).
R20   A frame starts between the two writes   serious   Fixed by ``CTRL.COMMIT`` and the table  bench ``frame_sync``
      of a 40-bit base, or in the middle of             load flag (spec 9.3, interface 2).
      a calibration load, and runs on half
      an update.
R21   ``presetn`` clears the configuration    serious   Already handled. The core copies a      bench ``cdc_resets``
      while the core captures it.                       snapshot that changes only at the take
                                                        and holds a ``pclk`` period after the
                                                        acknowledge, and the core takes it
                                                        within five ``clk`` cycles (spec 9.3).
R22   A five-cycle ``rst_n`` pulse between    serious   Fixed. A waiting access ends with       bench ``cdc_resets``
      two ``pclk`` edges during a table                 ``apb_pslverr`` (spec 9.4), and a read
      access. The APB side never sees it and            already performed keeps its data. The
      the bus hangs.                                    handshake's acknowledge is no longer
                                                        cleared by the serving side's reset.
                                                        It rises at the table write itself
                                                        (``dst_commit``) and falls once the
                                                        request is seen low, and the requester
                                                        takes a seen acknowledge before a lost
                                                        ready. The fitter takes no table
                                                        access in reset, so a write either
                                                        lands with its acknowledge or not at
                                                        all.
====  ======================================  ========  ======================================  ==============================

3 Third review
==============

A candidate change of the fill path was reviewed after its RTL was written
and before any placement. It gives each lane bank a write queue of six
entries, and the broadcaster eight group buffers, taken oldest first
through an age matrix, with the row order 0, 2, 1, 3, 4, 6, 5, 7, 8, 10, 9,
11. It is the candidate fix for R17 and would replace the queues, group
buffers and row order of R6, R15 and R18. Because of R23, R25 and R32 it is
not taken into the RTL, and the specification describes the design without
it. Its bench figures (95.95% on the steepest lines, 99.99% sustained, 26
cycles of latency) are as reported with it, since the top-level testbench
was not run in this review. The following table gives each case found, its
fix or the reason for none, and what shows it.

====  ======================================  ========  ======================================  ==============================
No.   Failing case                            Severity  Fix or reason                           Covered by
====  ======================================  ========  ======================================  ==============================
R23   Word choice at 909 ps. A trial          serious   Open, and it blocks the change.         trial synthesis with the unit
      synthesis of ``ldc_broadcaster`` (SS,             ``bank_ok``, the choice and             scripts ``top_plan_synth.tcl``
      RVT, ideal clock, 27 ps uncertainty)              ``bank_sent`` form a one-cycle loop,    and ``top_plan_sta.tcl``;
      misses setup by 635 ps at the credit              so the choice over 48 words has to be   placement not run
      counters and ``bank_ok``, on a path of            split, for example into a registered
      30 cells from ``ent_row2`` through the            oldest candidate per bank, or a pick
      word choice into ``bank_sent`` and                made a cycle ahead with the word just
      ``credit_a``. ``fill_data`` misses by             sent masked. Fewer groups alone do not
      336 ps, ``fill_addr`` by 271 ps and               suffice, since the fill cycle model
      ``fill_bank`` by 108 ps. The RTL                  gives 94.36% with six groups and
      before the change has +61 ps in the               90.83% with four on the steepest
      same run.                                         lines, segments in runs.
R24   Read step timing. The row bank and      minor     Open. The step, its row and its         trial synthesis as R23
      ``(r >> 2) mod 3`` of each group are              address offsets can be kept in
      now formed from ``rd_step`` by adders,            registers for the next group, as
      where the earlier RTL formed every                before.
      candidate from registers. ``rd_row``
      to ``area_beats`` failed at placement
      in run ``top_03`` (-51.6 ps), and
      ``rd_mod3`` was the worst placed
      endpoint of run ``top_07`` (-5.0 ps).
      In the trial of R23 ``ent_pend``
      misses by 34 ps and ``area_beats`` by
      28 ps (+152 ps before).
R25   Area. In the trial, a broadcaster       serious   Open. The size table of spec 1          trial synthesis; hierarchical
      grows from 5,508 to 16,940 cells,                 predates the change and must be         synthesis and layout runs not
      1,082 to 3,413 flip-flops and 703 to              redone. The lane's outline (spec 10.1)  repeated
      2,145 um2, or about 22,900 cells for              is to be checked against the new area
      both eyes against the top's 71,816 at             before the lane is run again, and
      synthesis (run ``top_10``). A bank                every lane and top run, sign-off
      queue grows from 279 to 418                       included, describes the RTL before the
      flip-flops, 1,112 more and 623 um2                change.
      more per lane, 6% of the routed lane's
      10,262 um2 of cells, in the channel
      between the banks.
R26   The age matrix keeps 64 flip-flops, of  minor     Open. One bit per pair of groups        trial synthesis as R23
      which 28 carry the order, because the             suffices, and the requirements want
      eight diagonal bits are always 0 and              every cell to serve the function.
      each other pair is complementary. The
      trial netlist keeps all 64.
R27   Credit widths. ``credit_a`` and         minor     Open. Size the counters from            ``broadcaster_tb`` with
      ``credit_b`` are 3 bits and their sum             ``QUEUE_DEPTH``, or stop elaboration    ``QUEUE_DEPTH`` 8 fails in the
      with a returned credit 4 bits,                    above 7.                                first cycles (copy of the
      whatever ``QUEUE_DEPTH``. At six the                                                      package, not kept)
      counters hold 0 to 6 and the sums at
      most 7, so nothing overflows. With
      ``QUEUE_DEPTH`` at 8 (an option of the
      fill cycle model) the reset value
      truncates to 0, lint stays clean, and
      no word would ever be sent.
R28   ``broadcaster_tb`` takes the age order  minor     Open. The bench needs its own order of  copy of ``broadcaster_tb``
      from the design's own ``ent_older``. A            group reads. A copy that keeps one      (not kept)
      design that makes a newly read group              fails that design at the first group
      the oldest instead of the youngest                read and passes the RTL on eight
      passes all its order checks on three              seeds.
      seeds.
R29   ``lane_cache_tb`` keeps four credits    minor     Open. The bench's credits are to        copy of ``lane_cache_tb`` (not
      per bank (start value and both                    follow ``QUEUE_DEPTH``. A copy with     kept)
      checks), so the lane's own bench never            six credits passes on three seeds with
      fills entries 4 and 5 of a queue. Its             queues reaching six entries.
      broadcaster model also sends a header
      only after every word of the previous
      segment.
R30   Spec 7.3 says a header may fall         minor     Done. The lane counts words per slot    copy of ``broadcaster_tb``
      between words of the previous segment.            and each of those segments holds        (not kept)
      With eight groups a header goes out               another slot, since a slot is reused
      while up to three earlier segments                only after both lanes' acknowledges,
      still have words to send (two of eight            so the design holds. Spec 7.3 says
      ``broadcaster_tb`` seeds reach three,             earlier segments, which the built
      all reach two).                                   read-ahead buffer also allows.
R31   The pipeline model no longer matches    minor     Open. The model's broadcaster is to     ``model/ldc_slot_pipe.m``, not
      the broadcast. Its broadcaster sends a            let a header and later words pass the   run in this review
      segment whole before the next header,             pending words of an earlier slot, and
      and its queues hold four entries,                 the runs of Likasite-LDC Model Runs,
      though at its size (two slots, two                section 2, be repeated.
      words per bank) a queue never holds
      more than four, so six entries would
      give the same states.
R32   Margin on the steepest lines. The       serious   Open. R17 stays open until the bench    ``lane_fill_cycles.py`` with
      bench is reported at 95.95% for one               meets 95% with eye 1 starting late and  ``--scan``; bench ``top_edge``
      AXI latency (40 cycles) and one start             at a second AXI latency.                at one setting
      of eye 1. The fill cycle model gives
      95.27% with segments in runs and
      95.00% at its worst of 28 starts of
      eye 1, and the broadcast and the port
      allow 97.5% and 98.4% on these lines
      (spec 11.3).
R33   The new order feeds one row bank twice  minor     Accepted. The candidate's spec 7.3      bench ``workload``; copy of
      in a row across the pass boundary when            claims different row banks only in a    ``broadcaster_tb`` (not kept)
      N is 4k + 1 (row 4k, then row 0 of the            pass, which holds, and the eight
      second half) and when N is 1, so the              groups and six-entry queues carry the
      five-row claim of R15 and R18 no                  hot bank. The sustained workload is
      longer holds. ``broadcaster_tb`` shows            reported at 99.99% in the bench, and
      9 to 21 such pairs in 60 segments.                the model gives 99.89% to 99.99%.
====  ======================================  ========  ======================================  ==============================

The following cases held. The credit counters of both lanes start at
``QUEUE_DEPTH``, a word goes only against a credit from both lanes, and the
queue pointers wrap at six. No queue therefore overflows. The age matrix is a
strict order of the eight groups from reset, with group 0 the oldest, and
after each group read. A reference kept apart from the design agreed with it
in each cycle of eight ``broadcaster_tb`` seeds, and all segments of those
runs were read in the stated row order. The lane acknowledges a slot on its
count of written words. Neither the row order nor interleaved segments
therefore reach the tap rules, and a slot is reused only after the
acknowledges of both lanes. A two-cycle core reset in mid-segment was traced
by reading. The region copies reset the broadcaster and the spine registers a
cycle before the registers of the lanes, and the synchronizer holds its output
low over two edges. No word or credit from before the reset outlives it. No
clock gate is added, and each new flip-flop has a synchronous reset or none.
The scan rules therefore hold.

The runs behind this review are given in the following table. Copies of the
benches were run outside the repository and are not kept.

==================================================  =========================================
Run                                                 Result
==================================================  =========================================
``tests/unit/run_top_fetch.sh``                     pass, with the planted and seeded faults
                                                    found
``tests/unit/run_lane_cache.sh``                    pass, with the seven seeded faults found
Verilator lint (``-Wall``) of ``ldc_broadcaster``,  clean, apart from the file names of the
``ldc_lane_bank_queue`` and ``ldc_lane_cache``      test RAM models
``broadcaster_tb`` with an order of group reads     pass on eight seeds, and fails a reversed
and a row order check added                         age update and a changed row order
``lane_cache_tb`` with six credits                  pass on three seeds
Trial synthesis of ``ldc_broadcaster`` and          R23 to R26
``ldc_lane_bank_queue``, before and after
``model/lane_fill_cycles.py``, steepest lines       95.95% and 95.27% in the two regimes, and
                                                    95.00% to 95.95% over 28 starts of eye 1
==================================================  =========================================

The top-level testbench, the Murphi models, the four-state reset and scan
shift simulations and the hierarchical synthesis were not run in this review,
and no layout run was made.

4 Fourth review
===============

The raised limit of specification section 5.3 was reviewed after its RTL
was written, by reading the specification and ``ldc_fetch`` against the
requirements, and with a random bench of ``ldc_fetch`` outside the
repository. That bench drove lines of one to seven pairs in frames of one to
three lines, with up to 60 segments a line closing in random order, and
ideal lanes in lockstep. Over 400 seeds it raised the limit 5,512 times and
left 46,719 segments unfetched, and it found no read of a slot before its
acknowledge, no segment headed after the lanes had reached its release
point, no slot reused while its segment was still needed, and no stop. The
following table gives each case found, its fix or the reason for none, and
what shows it.

====  ======================================  ========  ======================================  ==============================
No.   Failing case                            Severity  Fix or reason                           Covered by
====  ======================================  ========  ======================================  ==============================
R34   A line whose source columns fall and    serious   Open. The message model needs a free    not covered; the top-level
      that closes more than 14 segments. The            close order and the raise, skip and     bench ``falling_ring`` runs
      raise lets pairs issue while some of              drop rules, with checks that no slot    one such lens
      their segments are absent, which the              is read before its acknowledge and no
      message model's order and data checks             header comes for a line both lanes
      forbid. The model's columns only rise,            have left. The model results state
      so it never closes segments out of                that the raise is not covered.
      order and cannot show the change.
R35   The comment on the skip compare in      minor     Kept. In ``ldc_top`` a frame starts     ``fetch_tb +short`` fails
      ``ldc_fetch`` says the limit in force             only with both fetch units idle, so     without the term
      can lie two frames behind a frame's               the term changes nothing there. The
      first segment, which the top's frame              unit's own bench starts frames without
      start rule excludes.                              that wait, and fails without it.
R36   At a frame boundary the limit steps     minor     Fixed in the specification: the limit   reading
      from ``000005`` to ``800005``, half               never moves backwards in raster order,
      the code space, which section 2.3                 and the lanes accept the step because
      does not count as forwards, against               the first limit of a frame waits for
      "the limit never moves backwards".                them.
R37   No unit test drives a raise from the    minor     Partly done. ``fetch_tb +fold``         ``fetch_tb +fold``, and the
      reset limit, a raise into the next                raises the limit in each line of        seeded faults of
      frame, a skip of a frame's first                  three frames and skips a segment        ``run_top_fetch.sh``
      segment, or a limit merged after a                after each raise. A raise from the
      skipped segment.                                  reset limit or into the next frame
                                                        and a limit merged after a skip are
                                                        still not driven.
====  ======================================  ========  ======================================  ==============================

The following cases held. A raise needs every earlier segment acknowledged,
and every later segment waits for the slot that the raise frees, so no lane
reads a slot between its header and its acknowledge. A segment is headed
only while its release point is ahead of the limit, so its entry ends with
its line. A raise never moves the limit backwards, since it needs a release
point that the limit has not passed. A raise into the next frame comes only
with the lanes on the last pair of the frame before, so the first-limit rule
holds. A stop that nothing else can free always meets the raise condition,
and each raise moves the limit forwards, so the ring never stops for good.
The registered stop and skip compares race with no allocation or limit pop.

5 Cases that held
=================

The following items were worked through and held:

* word packing
* the bank map for footprints across two words or two segments
* slot geometry (18 words per bank, 14 slots)
* the three-beat to six-word conversion
* the 60-bit beat
* the 252-word calibration table
* the stage sum
* interleaved AXI IDs and 4 KB splits
* pixel ready held low
* a half-built beat at reset
* scan shift with synchronous resets and test-enabled gates
* the banks in the lane's west half
* the spine's area
* the tracks of the 12 um channel for gaze and APB
* the macro read cycle
