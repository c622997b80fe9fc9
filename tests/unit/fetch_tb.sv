// ============================================================================
// fetch_tb.sv : unit bench for the fetch unit slot ring
// ============================================================================
module fetch_tb;

  localparam int PAIRS  = 8;
  localparam int LINES  = 6;
  localparam int FRAMES = 3;
  localparam int SHORT_FRAMES = 24;
  localparam logic [39:0] BASE   = 40'h12_3400_0000;
  localparam logic [15:0] STRIDE = 16'h1230;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  always #5 clk = ~clk;

  // ------------------------------------------------------------------------
  // Device under test
  // ------------------------------------------------------------------------
  logic        ev_valid;
  logic        ev_ready;
  logic        ev_limit;
  logic [23:0] ev_pos;
  logic [7:0]  ev_sc;
  logic [11:0] ev_lo;
  logic [3:0]  ev_n;
  logic [23:0] progress_a;
  logic [23:0] progress_b;
  logic [13:0] seg_ack_a;
  logic [13:0] seg_ack_b;
  logic [23:0] res_limit;
  logic        br_valid;
  logic        br_ready;
  logic [39:0] br_addr;
  logic [7:0]  br_len;
  logic [7:0]  br_stage_addr;
  logic        sd_valid;
  logic        sd_ready;
  logic [3:0]  sd_slot;
  logic [12:0] sd_fbit_line;
  logic [7:0]  sd_sc;
  logic [11:0] sd_lo;
  logic [3:0]  sd_n;
  logic [1:0]  sd_area;
  logic [2:0]  area_free;
  logic        idle;

  ldc_fetch dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_limit      (ev_limit),
    .ev_pos        (ev_pos),
    .ev_sc         (ev_sc),
    .ev_lo         (ev_lo),
    .ev_n          (ev_n),
    .progress_a    (progress_a),
    .progress_b    (progress_b),
    .seg_ack_a     (seg_ack_a),
    .seg_ack_b     (seg_ack_b),
    .cfg_base      (BASE),
    .cfg_stride    (STRIDE),
    .res_limit     (res_limit),
    .br_valid      (br_valid),
    .br_ready      (br_ready),
    .br_addr       (br_addr),
    .br_len        (br_len),
    .br_stage_addr (br_stage_addr),
    .sd_valid      (sd_valid),
    .sd_ready      (sd_ready),
    .sd_slot       (sd_slot),
    .sd_fbit_line  (sd_fbit_line),
    .sd_sc         (sd_sc),
    .sd_lo         (sd_lo),
    .sd_n          (sd_n),
    .sd_area       (sd_area),
    .area_free     (area_free),
    .idle          (idle)
  );

  // ------------------------------------------------------------------------
  // Helpers
  // ------------------------------------------------------------------------
  int errors = 0;
  bit break_check;
  bit short_run;
  bit fold_run;

  // Lines and pairs of each frame of the script
  int frame_lines[$];
  int frame_pairs[$];

  // Wrap-around order of section 2.3, as the lanes compare
  function automatic bit at_or_after(logic [23:0] a, logic [23:0] b);
    logic [23:0] d;
    d = a - b;
    return !d[23];
  endfunction

  // Positions counted from the first frame, -1 before it
  function automatic longint whole(int frame, logic [23:0] p);
    return (frame < 0) ? -1 : (longint'(frame) << 23) | longint'(p[22:0]);
  endfunction

  // A lane's next pair, and the frame it lies in
  function automatic logic [23:0] next_pos(logic [23:0] p, int frame, output int next_frame);
    logic        f;
    logic [11:0] l;
    logic [10:0] q;
    next_frame = frame;
    if (frame < 0) begin
      next_frame = 0;
      return 24'h0;
    end
    {f, l, q} = p;
    if (q == 11'(frame_pairs[frame] - 1)) begin
      q = 0;
      if (l >= 12'(frame_lines[frame] - 1)) begin
        l = 0;
        f = !f;
        next_frame = frame + 1;
      end else begin
        l = l + 1;
      end
    end else begin
      q = q + 1;
    end
    return {f, l, q};
  endfunction

  task automatic fail(string msg);
    errors++;
    if (errors < 20) begin
      $display("ERROR %0t: %s", $time, msg);
    end
  endtask

  // ------------------------------------------------------------------------
  // Planner script
  // ------------------------------------------------------------------------
  typedef struct {
    bit          limit;
    logic [23:0] pos;
    logic [7:0]  sc;
    logic [11:0] lo;
    logic [3:0]  n;
    int          segs_before;
    int          frame;
  } event_t;

  typedef struct {
    logic [39:0] addr;
    logic [7:0]  len;
    logic [7:0]  stage;
  } burst_t;

  event_t      events[$];
  burst_t      bursts[$];
  event_t      segs[$];
  logic [23:0] final_limit;
  int          split_rows = 0;

  // Raised limits, each with the segments allocated before it
  event_t      raises[$];

  task automatic add_segment(int frame, int line, int rel, int sc, int lo, int n, bit skipped = 1'b0);
    event_t e;
    int     k;
    logic   f;
    f = frame[0];
    e.frame = frame;
    e.limit = 0;
    e.pos   = {f, 12'(line), 11'(rel)};
    e.sc    = 8'(sc);
    e.lo    = 12'(lo);
    e.n     = 4'(n);
    e.segs_before = segs.size();
    k = segs.size();
    events.push_back(e);
    if (skipped) begin
      return;
    end
    segs.push_back(e);
    for (int r = lo; r < lo + n; r++) begin
      logic [39:0] a;
      int          first;
      burst_t      b;
      a = BASE + 40'(r) * 40'(STRIDE) + 40'(96 * sc);
      if (32'(a[11:0]) + 96 > 4096) begin
        first = (4096 - 32'(a[11:0])) / 16;
        b.addr = a;
        b.len = 8'(first - 1);
        b.stage = 8'(72 * (k % 3) + 6 * (r - lo));
        bursts.push_back(b);
        b.addr = {a[39:12] + 28'd1, 12'd0};
        b.len = 8'(6 - first - 1);
        b.stage = 8'(72 * (k % 3) + 6 * (r - lo) + first);
        bursts.push_back(b);
        split_rows++;
      end else begin
        b.addr = a;
        b.len = 8'd5;
        b.stage = 8'(72 * (k % 3) + 6 * (r - lo));
        bursts.push_back(b);
      end
    end
  endtask

  task automatic add_limit(int frame, int line, int pair);
    event_t e;
    logic   f;
    f = frame[0];
    e.frame = frame;
    e.limit = 1;
    e.pos   = {f, 12'(line), 11'(pair)};
    e.sc    = 0;
    e.lo    = 0;
    e.n     = 0;
    e.segs_before = segs.size();
    events.push_back(e);
    final_limit = e.pos;
  endtask

  // Each line closes four segments at pairs 2, 4, 6 and 7. The limit after a
  // segment stops one pair short of its release point. Line 1 of frame 1
  // has no segments, only limits.
  task automatic build_script();
    for (int fr = 0; fr < FRAMES; fr++) begin
      frame_lines.push_back(LINES);
      frame_pairs.push_back(PAIRS);
      for (int line = 0; line < LINES; line++) begin
        if (fr == 1 && line == 1) begin
          add_limit(fr, line, 3);
          add_limit(fr, line, PAIRS - 1);
        end else begin
          int rels[4] = '{2, 4, 6, PAIRS - 1};
          for (int s = 0; s < 4; s++) begin
            add_segment(fr, line, rels[s], $urandom_range(47), $urandom_range(1140), $urandom_range(1, 12));
            if (s == 3) begin
              add_limit(fr, line, PAIRS - 1);
            end else begin
              add_limit(fr, line, rels[s] - 1);
              if (s == 1) begin
                add_limit(fr, line, rels[s]);
              end
            end
          end
        end
      end
    end
  endtask

  // Frames of one line with one segment, far fewer segments than the ring
  // holds. Each slot comes back to the planner 14 frames after its last
  // use, when the lanes are in a frame of the other frame bit, so the slot
  // must have been freed while its frame ran. The first frames have one
  // pair, two and then four (OUT_W of 2, 2 and 8), so that the next
  // frame's segment and limits lie at higher pairs than the lanes' last
  // position. Later frames have one to eight pairs, and frames of eight
  // pairs with a single limit lie exactly half the position range after
  // the limit before.
  task automatic build_short_script();
    for (int fr = 0; fr < SHORT_FRAMES; fr++) begin
      int pairs;
      int rel;
      pairs = (fr < 2) ? 1 : (fr == 2) ? 4 : ($urandom_range(2) == 0) ? $urandom_range(1, PAIRS) : PAIRS;
      rel   = (pairs > 3) ? 3 : pairs - 1;
      frame_lines.push_back(1);
      frame_pairs.push_back(pairs);
      add_segment(fr, 0, rel, $urandom_range(47), $urandom_range(1140), $urandom_range(1, 12));
      if (!fr[0] && rel > 0) begin
        add_limit(fr, 0, rel - 1);
      end
      add_limit(fr, 0, pairs - 1);
    end
  endtask

  // Lines whose segments close out of the order in which their pairs need
  // them. Fourteen segments released at pair 3 fill the ring while the
  // limit stands at pair 1, so the fifteenth waits for a slot that no limit
  // frees. The unit raises the limit to pair 3, and the fifteenth, released
  // at pair 3 too, is then not fetched. The sixteenth takes the first slot.
  task automatic build_fold_script();
    for (int fr = 0; fr < FRAMES; fr++) begin
      frame_lines.push_back(2);
      frame_pairs.push_back(PAIRS);
      for (int line = 0; line < 2; line++) begin
        event_t r;
        for (int s = 0; s < 14; s++) begin
          add_segment(fr, line, 3, $urandom_range(47), $urandom_range(1140), $urandom_range(1, 12));
        end
        add_limit(fr, line, 1);
        r = events[$];
        r.pos[10:0] = 11'd3;
        r.segs_before = segs.size();
        raises.push_back(r);
        add_segment(fr, line, 3, $urandom_range(47), $urandom_range(1140), $urandom_range(1, 12), 1'b1);
        add_segment(fr, line, PAIRS - 1, $urandom_range(47), $urandom_range(1140), $urandom_range(1, 12));
        add_limit(fr, line, PAIRS - 1);
      end
    end
  endtask

  // ------------------------------------------------------------------------
  // Event driver
  // ------------------------------------------------------------------------
  // In short frames the planner sometimes stalls before a segment, so that
  // the lanes run on past the release frame of the slot it will take.
  int ev_index = 0;
  int ev_stall = 0;
  int ev_stalled = -1;
  int stalls = 0;

  always @(posedge clk) begin
    if (!rst_n) begin
      ev_valid <= 1'b0;
    end else begin
      int i;
      i = ev_index + ((ev_valid && ev_ready) ? 1 : 0);
      if (ev_valid && ev_ready) begin
        ev_index <= ev_index + 1;
      end
      if (ev_stall > 0 && (!ev_valid || ev_ready)) begin
        ev_stall <= ev_stall - 1;
        ev_valid <= 1'b0;
      end else if (short_run && (!ev_valid || ev_ready) && i < events.size() && !events[i].limit &&
                   ev_stalled != i && $urandom_range(1) == 0) begin
        ev_stalled <= i;
        ev_stall   <= $urandom_range(150, 300);
        ev_valid   <= 1'b0;
        stalls++;
      end else if ((!ev_valid || ev_ready) && ($urandom_range(3) != 0)) begin
        if (i < events.size()) begin
          ev_valid <= 1'b1;
          ev_limit <= events[i].limit;
          ev_pos   <= events[i].pos;
          ev_sc    <= events[i].sc;
          ev_lo    <= events[i].lo;
          ev_n     <= events[i].n;
        end else begin
          ev_valid <= 1'b0;
        end
      end else if (ev_valid && ev_ready) begin
        ev_valid <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Burst and descriptor sinks
  // ------------------------------------------------------------------------
  int burst_index = 0;
  int sd_index = 0;
  int area_timer[3];
  bit area_used[3];
  int ack_timer_a[14];
  int ack_timer_b[14];
  int slot_seg[14];
  bit acked_a[$];
  bit acked_b[$];
  bit released[$];
  int area_waits = 0;

  always @(posedge clk) begin
    br_ready <= ($urandom_range(4) != 0);
    sd_ready <= ($urandom_range(2) != 0);
  end

  always @(posedge clk) begin
    if (rst_n && br_valid && br_ready) begin
      if (burst_index >= bursts.size()) begin
        fail("unexpected burst");
      end else begin
        burst_t b;
        b = bursts[burst_index];
        if (break_check && burst_index == 5) begin
          b.addr = b.addr + 40'h10;
        end
        if (br_addr !== b.addr || br_len !== b.len || br_stage_addr !== b.stage) begin
          fail($sformatf("burst %0d: got %h len %0d stage %0d, expected %h len %0d stage %0d",
                         burst_index, br_addr, br_len, br_stage_addr, b.addr, b.len, b.stage));
        end
      end
      burst_index <= burst_index + 1;
    end
  end

  always @(posedge clk) begin
    area_free <= '0;
    seg_ack_a <= '0;
    seg_ack_b <= '0;
    if (rst_n) begin
      for (int a = 0; a < 3; a++) begin
        if (area_timer[a] == 1) begin
          area_free[a] <= 1'b1;
          area_used[a] <= 1'b0;
        end
        if (area_timer[a] > 0) begin
          area_timer[a] <= area_timer[a] - 1;
        end
      end
      for (int s = 0; s < 14; s++) begin
        if (ack_timer_a[s] == 1) begin
          seg_ack_a[s] <= 1'b1;
          acked_a[slot_seg[s]] = 1'b1;
        end
        if (ack_timer_b[s] == 1) begin
          seg_ack_b[s] <= 1'b1;
          acked_b[slot_seg[s]] = 1'b1;
        end
        if (ack_timer_a[s] > 0) begin
          ack_timer_a[s] <= ack_timer_a[s] - 1;
        end
        if (ack_timer_b[s] > 0) begin
          ack_timer_b[s] <= ack_timer_b[s] - 1;
        end
      end

      if (sd_valid && sd_ready) begin
        event_t e;
        e = segs[sd_index];
        if (sd_slot !== 4'(sd_index % 14) || sd_area !== 2'(sd_index % 3) ||
            sd_fbit_line !== e.pos[23:11] || sd_sc !== e.sc || sd_lo !== e.lo || sd_n !== e.n) begin
          fail($sformatf("descriptor %0d: slot %0d area %0d line %h sc %0d lo %0d n %0d",
                         sd_index, sd_slot, sd_area, sd_fbit_line, sd_sc, sd_lo, sd_n));
        end
        // Long area holds make the unit wait for a free area.
        area_timer[sd_area] <= ((sd_index % 10 == 4) || $urandom_range(15) == 0) ? $urandom_range(60, 150) : $urandom_range(1, 20);
        ack_timer_a[sd_slot] <= $urandom_range(1, 90);
        ack_timer_b[sd_slot] <= $urandom_range(1, 90);
        slot_seg[sd_slot] <= sd_index;
        sd_index <= sd_index + 1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Lanes
  // ------------------------------------------------------------------------
  // Each lane steps its own progress up to the residency limit, compared in
  // wrap-around order, and keeps the frame it is in.
  int frame_a = -1;
  int frame_b = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      progress_a <= '1;
      progress_b <= '1;
    end else begin
      logic [23:0] next;
      int          frame;
      next = next_pos(progress_a, frame_a, frame);
      if ($urandom_range(23) == 0 && frame < frame_pairs.size() && at_or_after(res_limit, next)) begin
        progress_a <= next;
        frame_a    <= frame;
      end
      next = next_pos(progress_b, frame_b, frame);
      if ($urandom_range(27) == 0 && frame < frame_pairs.size() && at_or_after(res_limit, next)) begin
        progress_b <= next;
        frame_b    <= frame;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Slot ring checks
  // ------------------------------------------------------------------------
  int alloc_count = 0;
  int line_turn_waits = 0;
  int frame_wrap_allocs = 0;
  int late_reuse_allocs = 0;
  int frame_turn_waits = 0;
  int lim_index = 0;

  // Release model: a slot is released once both lanes' progress has been at
  // or after its release point, and must be free in the unit by the third
  // edge after that, before a lane's next progress value can arrive. It must
  // not be free before.
  bit          slot_held[14];
  bit          slot_released[14];
  int          slot_release_age[14];
  longint      slot_release_at[14];

  always @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < 14; s++) begin
        slot_held[s]        = 1'b0;
        slot_released[s]    = 1'b0;
        slot_release_age[s] = 0;
      end
    end else begin
      for (int s = 0; s < 14; s++) begin
        if (slot_held[s] && !slot_released[s] && whole(frame_a, progress_a) >= slot_release_at[s]
            && whole(frame_b, progress_b) >= slot_release_at[s]) begin
          slot_released[s]    = 1'b1;
          slot_release_age[s] = 0;
        end
        if (slot_held[s] && !slot_released[s] && !dut.slot_busy[s] && !(dut.allocate && dut.alloc_slot == 4'(s))) begin
          fail($sformatf("slot %0d freed before progress %h %h reached its release point", s, progress_a, progress_b));
          slot_held[s] = 1'b0;
        end
        if (slot_held[s] && slot_released[s] && dut.slot_busy[s]) begin
          slot_release_age[s]++;
          if (slot_release_age[s] == 4) begin
            fail($sformatf("slot %0d not freed three cycles after progress %h %h passed its release point",
                           s, progress_a, progress_b));
          end
        end
      end
    end
  end

  always @(posedge clk) begin
    if (rst_n) begin
      // Allocation in ring order, only after release by both lanes
      if (dut.allocate) begin
        int k;
        longint at;
        k = alloc_count;
        at = whole(segs[k].frame, segs[k].pos);
        if (dut.alloc_slot !== 4'(k % 14)) begin
          fail($sformatf("segment %0d allocated slot %0d", k, dut.alloc_slot));
        end
        if (area_used[dut.area_ptr]) begin
          fail($sformatf("segment %0d reserved busy area %0d", k, dut.area_ptr));
        end
        area_used[dut.area_ptr] <= 1'b1;
        if (whole(frame_a, progress_a) >= at || whole(frame_b, progress_b) >= at) begin
          fail($sformatf("segment %0d allocated after the lanes passed its release point", k));
        end
        if (segs[k].frame > frame_a + 1 || segs[k].frame > frame_b + 1) begin
          fail($sformatf("segment %0d of frame %0d allocated with the lanes in frames %0d and %0d", k,
                         segs[k].frame, frame_a, frame_b));
        end
        if (k >= 14) begin
          logic [23:0] rel;
          rel = segs[k - 14].pos;
          if (!slot_released[k % 14]) begin
            fail($sformatf("slot %0d reused before release %h (progress %h %h)", k % 14, rel, progress_a, progress_b));
          end
          if (!acked_a[k - 14] || !acked_b[k - 14]) begin
            fail($sformatf("slot %0d reused before acknowledge", k % 14));
          end
          if (rel[23] != segs[k].pos[23]) begin
            frame_wrap_allocs++;
          end
          if (frame_a > segs[k - 14].frame || frame_b > segs[k - 14].frame) begin
            late_reuse_allocs++;
          end
        end
        slot_held[k % 14]       = 1'b1;
        slot_released[k % 14]   = 1'b0;
        slot_release_at[k % 14] = at;
        alloc_count <= alloc_count + 1;
      end

      // Line turn with the planner ahead: the head slot's release pair is
      // already passed on an older line, so a pair-only compare would free it.
      if (dut.state == 2'd1 && !dut.allocated && alloc_count >= 14) begin
        logic [23:0] rel;
        longint      at;
        rel = segs[alloc_count - 14].pos;
        at  = whole(segs[alloc_count - 14].frame, rel);
        if (progress_a[10:0] >= rel[10:0] && progress_b[10:0] >= rel[10:0] &&
            !(whole(frame_a, progress_a) >= at && whole(frame_b, progress_b) >= at)) begin
          line_turn_waits++;
        end
      end
      if (dut.state == 2'd1 && !dut.allocated && area_used[dut.area_ptr]) begin
        area_waits++;
      end

      // A frame's first limit waiting for the lanes to finish the frame before
      if (dut.state == 3'd4 && dut.sd_fbit_line[12] != dut.lim_newest[23] && !dut.limit_go) begin
        frame_turn_waits++;
      end

      if (res_limit != dut.res_limit) begin
        fail("res_limit port mismatch");
      end
    end
  end

  // Residency limit: published only after both lanes acknowledged every
  // earlier segment, never backwards, and never read as behind by a lane.
  logic [23:0] last_limit = 24'hFFFFFF;
  longint last_limit_at = -1;
  int raise_index = 0;
  int limit_updates = 0;
  int half_range_limits = 0;
  int last_event = 0;

  always @(posedge clk) begin
    #1;
    if (rst_n && res_limit !== last_limit) begin
      int     found;
      event_t e;
      found = -1;
      for (int i = events.size() - 1; i >= last_event; i--) begin
        if (events[i].limit && events[i].pos == res_limit) begin
          found = i;
        end
      end
      if (found >= 0) begin
        e = events[found];
        last_event = found;
      end else if (raise_index < raises.size() && raises[raise_index].pos == res_limit) begin
        // A raise comes only with the lanes on the limit in force
        e = raises[raise_index];
        found = 0;
        raise_index++;
        if (progress_a != last_limit || progress_b != last_limit) begin
          fail($sformatf("limit raised to %h with the lanes at %h %h", res_limit, progress_a, progress_b));
        end
      end
      if (found < 0) begin
        fail($sformatf("res_limit %h is no limit event", res_limit));
      end else begin
        for (int k = 0; k < e.segs_before; k++) begin
          if (!acked_a[k] || !acked_b[k]) begin
            fail($sformatf("res_limit %h published before segment %0d acknowledged", res_limit, k));
          end
        end
        if (whole(e.frame, res_limit) <= last_limit_at) begin
          fail($sformatf("res_limit moved back from %h to %h", last_limit, res_limit));
        end
        if (e.frame > frame_a + 1 || e.frame > frame_b + 1) begin
          fail($sformatf("res_limit %h published two frames ahead of progress %h %h", res_limit, progress_a, progress_b));
        end
        last_limit_at = whole(e.frame, res_limit);
      end
      // A lane must not read a limit ahead of its next pair as behind it
      if (found >= 0) begin
        logic [23:0] next;
        int          frame;
        longint      at;
        at   = whole(e.frame, res_limit);
        next = next_pos(progress_a, frame_a, frame);
        if (at >= whole(frame, next) && !at_or_after(res_limit, next)) begin
          fail($sformatf("res_limit %h reads as behind lane a at %h", res_limit, progress_a));
        end
        next = next_pos(progress_b, frame_b, frame);
        if (at >= whole(frame, next) && !at_or_after(res_limit, next)) begin
          fail($sformatf("res_limit %h reads as behind lane b at %h", res_limit, progress_b));
        end
      end
      if (res_limit - last_limit == 24'h800000) begin
        half_range_limits++;
      end
      last_limit = res_limit;
      limit_updates++;
    end
  end

  // ------------------------------------------------------------------------
  // Sequence
  // ------------------------------------------------------------------------
  initial begin
    int cycles;
    break_check = $test$plusargs("break");
    short_run   = $test$plusargs("short");
    fold_run    = $test$plusargs("fold");
    if (short_run) begin
      build_short_script();
    end else if (fold_run) begin
      build_fold_script();
    end else begin
      build_script();
    end
    for (int k = 0; k < segs.size(); k++) begin
      acked_a.push_back(1'b0);
      acked_b.push_back(1'b0);
    end
    for (int a = 0; a < 3; a++) begin
      area_timer[a] = 0;
      area_used[a] = 0;
    end
    for (int s = 0; s < 14; s++) begin
      ack_timer_a[s] = 0;
      ack_timer_b[s] = 0;
    end
    repeat (4) @(posedge clk);
    if (res_limit !== 24'hFFFFFF) begin
      fail("res_limit reset value");
    end
    rst_n <= 1'b1;

    cycles = 0;
    while (!(ev_index == events.size() && idle && progress_a == final_limit && progress_b == final_limit) &&
           cycles < 200000) begin
      @(posedge clk);
      cycles++;
    end
    repeat (5) @(posedge clk);

    if (cycles >= 200000) begin
      fail($sformatf("time-out: res_limit %h progress %h %h ack_seq %0d alloc_seq %0d lim_count %0d pend %b %b busy %b",
                     res_limit, progress_a, progress_b, dut.ack_seq, dut.alloc_seq, dut.lim_count, dut.pend_a, dut.pend_b, dut.slot_busy));
    end
    if (burst_index != bursts.size()) fail($sformatf("%0d of %0d bursts", burst_index, bursts.size()));
    if (sd_index != segs.size()) fail($sformatf("%0d of %0d descriptors", sd_index, segs.size()));
    if (res_limit !== final_limit) fail("final limit not published");
    if (short_run) begin
      if (late_reuse_allocs == 0) fail("no slot reused after progress left its release frame");
      if (half_range_limits == 0) fail("no limit published half the range after the one before");
      if (stalls == 0) fail("no planner stall");
      if (frame_turn_waits == 0) fail("no frame's first limit waited for the frame before");
    end else if (fold_run) begin
      if (raise_index != raises.size()) fail($sformatf("%0d of %0d limits raised", raise_index, raises.size()));
    end else begin
      if (split_rows == 0) fail("no 4 KB split exercised");
      if (line_turn_waits == 0) fail("no line-turn wait exercised");
      if (frame_wrap_allocs == 0) fail("no frame wrap exercised");
      if (area_waits == 0) fail("no area wait exercised");
    end

    $display("fetch_tb: %0d segments, %0d bursts, %0d split rows, %0d limit updates, %0d raised, %0d half-range limits, %0d line-turn wait cycles, %0d area wait cycles, %0d frame-turn limit wait cycles, %0d late slot reuses, %0d planner stalls, %0d cycles",
             segs.size(), bursts.size(), split_rows, limit_updates, raise_index, half_range_limits, line_turn_waits, area_waits, frame_turn_waits, late_reuse_allocs, stalls, cycles);
    if (errors == 0) begin
      $display("PASS fetch_tb");
    end else begin
      $display("FAIL fetch_tb (%0d errors)", errors);
    end
    $finish;
  end

endmodule
