// ============================================================================
// planner_tb.sv : planner events against a reference planner
// ============================================================================
module planner_tb;
  import plan_model_pkg::*;

  logic              clk = 1'b0;
  logic              rst_n;
  logic              start;
  logic              start_fbit;
  logic [11:0]       cfg_out_w, cfg_out_h, cfg_src_w, cfg_src_h, cfg_step;
  logic              done, busy;
  logic              map_req_valid, map_req_ready;
  logic [11:0]       map_req_x, map_req_y;
  logic [1:0]        map_req_color;
  logic [7:0]        map_req_tag;
  logic              map_resp_valid;
  logic signed [23:0] map_resp_xs, map_resp_ys;
  logic [7:0]        map_resp_tag;
  logic              ev_valid, ev_ready, ev_limit;
  logic [23:0]       ev_pos;
  logic [7:0]        ev_sc;
  logic [11:0]       ev_lo;
  logic [3:0]        ev_n;
  logic [2:0][15:0]  cf_cx, cf_cy;
  logic [2:0][23:0]  cf_k1, cf_k2, cf_k3, cf_p1, cf_p2;
  logic [19:0]       cf_scale, cf_src_cx, cf_src_cy;
  logic              bor_ready, bor_p_valid;
  logic signed [57:0] bor_p;

  ldc_planner dut (.*);

  ldc_map_unit u_map (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (map_req_valid),
    .req_ready  (map_req_ready),
    .req_x      (map_req_x),
    .req_y      (map_req_y),
    .req_color  (map_req_color),
    .req_tag    (map_req_tag),
    .resp_valid (map_resp_valid),
    .resp_xs    (map_resp_xs),
    .resp_ys    (map_resp_ys),
    .resp_tag   (map_resp_tag),
    .cf_cx      (cf_cx),
    .cf_cy      (cf_cy),
    .cf_k1      (cf_k1),
    .cf_k2      (cf_k2),
    .cf_k3      (cf_k3),
    .cf_p1      (cf_p1),
    .cf_p2      (cf_p2),
    .cf_scale   (cf_scale),
    .cf_src_cx  (cf_src_cx),
    .cf_src_cy  (cf_src_cy),
    .bor_valid  (1'b0),
    .bor_a      (33'sd0),
    .bor_b      (25'sd0),
    .bor_ready  (bor_ready),
    .bor_p_valid(bor_p_valid),
    .bor_p      (bor_p)
  );

  always #5 clk = ~clk;

  // --------------------------------------------------------------------------
  // Reference planner
  // --------------------------------------------------------------------------
  typedef struct {
    bit     limit;
    longint pos;
    longint sc;
    longint lo;
    longint n;
  } event_t;

  typedef struct {
    longint col;
    longint rmin;
    longint rmax;
    longint rel;
    longint first;
  } seg_t;

  typedef struct {
    longint line;
    longint a;
    longint b;
    longint rmin;
    longint rmax;
    longint rel;
  } span_t;

  event_t expect_q [$];
  span_t  spans_q [$];
  int     forced;
  int     max_open;
  int     retouched;
  int     halvings;

  function automatic longint floor_div(input longint a, input longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0))) q = q - 1;
    return q;
  endfunction

  function automatic longint position(input longint fbit, input longint line, input longint pair);
    return (fbit << 23) | (line << 11) | pair;
  endfunction

  task automatic close_seg(input seg_t s, input longint fbit, input longint line,
                           input longint src_h);
    longint lo, hi;
    lo = (s.rmin > 0) ? s.rmin : 0;
    hi = (s.rmax < src_h - 1) ? s.rmax : src_h - 1;
    if (hi - lo + 1 > 12) hi = lo + 11;
    if (lo <= hi) begin
      expect_q.push_back('{1'b0, position(fbit, line, s.rel), s.col, lo, hi - lo + 1});
    end
  endtask

  // Limit after a close or an interval: the pair before the earliest open
  // segment's first pair, else the bound of the step reached
  task automatic send_limit(input seg_t open_q [$], input bit bound_ok, input longint bound,
                            input longint fbit, input longint line, inout longint last_limit);
    longint p;
    bit     ok;
    ok = bound_ok;
    p  = bound;
    if (open_q.size() > 0) begin
      longint k;
      k = open_q[0].first;
      foreach (open_q[i]) if (open_q[i].first < k) k = open_q[i].first;
      ok = (k != 0);
      p  = k - 1;
    end
    if (ok && p > last_limit) begin
      last_limit = p;
      expect_q.push_back('{1'b1, position(fbit, line, p), 0, 0, 0});
    end
  endtask

  task automatic bounds_at(input coef_t cf, input longint x, input int line,
                           output longint a0, output longint a1, output longint b0, output longint b1);
    a0 = 1 << 40; a1 = -(1 << 40); b0 = 1 << 40; b1 = -(1 << 40);
    for (int c = 0; c < 3; c++) begin
      longint xs, ys, xi, yi;
      map(cf, int'(x), line, c, xs, ys);
      xi = xs >>> 8;
      yi = ys >>> 8;
      if (xi < a0) a0 = xi;
      if (xi > a1) a1 = xi;
      if (yi < b0) b0 = yi;
      if (yi > b1) b1 = yi;
    end
  endtask

  task automatic model_frame(input coef_t cf, input int fbit, input int out_w, input int out_h,
                             input int src_w, input int src_h, input int step);
    for (int line = 0; line < out_h; line++) begin
      seg_t   open_q [$];
      bit     closed [longint];
      longint last_limit;
      longint x, size, cap;
      longint la0, la1, lb0, lb1;
      last_limit = -1;
      x    = 0;
      size = step;
      cap  = step;
      bounds_at(cf, x, line, la0, la1, lb0, lb1);
      while (x != out_w - 1) begin
        longint nx, cmin, cmax, rmin, rmax, a, b, rel;
        longint ra0, ra1, rb0, rb1;
        bit     none, last;
        // Next point, halved while the interval is too wide
        while (1) begin
          nx = x + size;
          if (cap < nx) nx = cap;
          if (out_w - 1 < nx) nx = out_w - 1;
          bounds_at(cf, nx, line, ra0, ra1, rb0, rb1);
          cmin = ((la0 < ra0) ? la0 : ra0) - 1;
          cmax = ((la1 > ra1) ? la1 : ra1) + 2;
          rmin = ((lb0 < rb0) ? lb0 : rb0) - 2;
          rmax = ((lb1 > rb1) ? lb1 : rb1) + 2;
          none = (cmax < 0) || (cmin >= src_w);
          a = floor_div((cmin > 0) ? cmin : 0, 24);
          b = floor_div((cmax < src_w - 1) ? cmax : src_w - 1, 24);
          if (none || b - a + 1 <= 8 || size <= 2) break;
          size = (size / 2 + 1) & ~longint'(1);
          halvings++;
        end
        last = (nx == out_w - 1);
        rel  = last ? (out_w / 2 - 1) : (nx / 2 - 1);
        if (!none) begin
          spans_q.push_back('{line, a, b, rmin, rmax, rel});
          // Close segments wholly below the interval, lowest first
          open_q.sort() with (item.col);
          while (open_q.size() > 0 && open_q[0].col < a) begin
            close_seg(open_q[0], fbit, line, src_h);
            closed[open_q[0].col] = 1;
            open_q.delete(0);
            send_limit(open_q, x / 2 != 0, x / 2 - 1, fbit, line, last_limit);
          end
          for (longint s = a; s <= b; s++) begin
            int hit;
            hit = -1;
            foreach (open_q[i]) if (open_q[i].col == s) hit = i;
            if (hit >= 0) begin
              if (rmin < open_q[hit].rmin) open_q[hit].rmin = rmin;
              if (rmax > open_q[hit].rmax) open_q[hit].rmax = rmax;
              open_q[hit].rel = rel;
            end else if (closed.exists(s)) begin
              retouched++;
            end else begin
              if (open_q.size() == 8) begin
                // Fallback for a full window
                open_q.sort() with (item.col);
                close_seg(open_q[0], fbit, line, src_h);
                closed[open_q[0].col] = 1;
                open_q.delete(0);
                forced++;
                send_limit(open_q, x / 2 != 0, x / 2 - 1, fbit, line, last_limit);
              end
              open_q.push_back('{s, rmin, rmax, rel, x / 2});
              if (open_q.size() > max_open) max_open = open_q.size();
            end
          end
        end
        send_limit(open_q, 1'b1, rel, fbit, line, last_limit);
        if (nx == cap) begin
          size = step;
          cap  = cap + step;
        end
        x = nx;
        la0 = ra0; la1 = ra1; lb0 = rb0; lb1 = rb1;
      end
      // End of line
      open_q.sort() with (item.col);
      while (open_q.size() > 0) begin
        close_seg(open_q[0], fbit, line, src_h);
        open_q.delete(0);
        send_limit(open_q, 1'b1, out_w / 2 - 1, fbit, line, last_limit);
      end
      send_limit(open_q, 1'b1, out_w / 2 - 1, fbit, line, last_limit);
    end
  endtask

  // --------------------------------------------------------------------------
  // Event checker
  // --------------------------------------------------------------------------
  int errors = 0;
  int events = 0;
  int ready_pct = 100;

  always @(negedge clk) begin
    ev_ready <= ($urandom_range(0, 99) < ready_pct);
  end

  // Slot ring of the fetch unit with ideal lanes: a segment takes the slot
  // of the segment 14 before it, which is free once the lanes can reach its
  // release point, that is once a limit at or after it came earlier. Where
  // none did, the fetch unit raises the limit to that release point, and a
  // segment whose release point the limit has passed takes no slot.
  longint ring_limit = -1;
  longint ring_rel [$];
  int     ring_stops = 0;
  int     frame_ring_stops = 0;

  // Segments of the running frame by line and column, for the cover check
  longint got_rel [longint];
  longint got_lo [longint];
  longint got_n [longint];

  always @(posedge clk) begin
    if (rst_n && ev_valid && ev_ready) begin
      event_t e;
      longint at;
      events <= events + 1;
      at = (longint'(frames) << 24) | longint'(ev_pos[22:0]);
      if (ev_limit) begin
        if (at > ring_limit) ring_limit = at;
      end else begin
        if (at > ring_limit && ring_rel.size() >= 14 && ring_rel[ring_rel.size() - 14] > ring_limit) begin
          ring_stops++;
          frame_ring_stops++;
          if (frame_ring_stops == 1)
            $display("limit raised at segment %0d (line %0d sc %0d): slot released at pair %0d of line %0d, limit pair %0d of line %0d",
                     ring_rel.size(), ev_pos[22:11], ev_sc, ring_rel[ring_rel.size() - 14] & 2047,
                     (ring_rel[ring_rel.size() - 14] >> 11) & 4095, ring_limit & 2047, (ring_limit >> 11) & 4095);
          ring_limit = ring_rel[ring_rel.size() - 14];
        end
        if (at > ring_limit)
          ring_rel.push_back(at);
        got_rel[(longint'(ev_pos[22:11]) << 8) | ev_sc] = ev_pos[10:0];
        got_lo[(longint'(ev_pos[22:11]) << 8) | ev_sc]  = ev_lo;
        got_n[(longint'(ev_pos[22:11]) << 8) | ev_sc]   = ev_n;
      end
      if (expect_q.size() == 0) begin
        errors <= errors + 1;
        if (errors < 10) $display("unexpected event limit=%0d pos=%h sc=%0d", ev_limit, ev_pos, ev_sc);
      end else begin
        e = expect_q.pop_front();
        if (ev_limit != e.limit || ev_pos != 24'(e.pos)
            || (!e.limit && (ev_sc != 8'(e.sc) || ev_lo != 12'(e.lo) || ev_n != 4'(e.n)))) begin
          errors <= errors + 1;
          if (errors < 10)
            $display("event mismatch: got limit=%0d pos=%h sc=%0d lo=%0d n=%0d, expected limit=%0d pos=%h sc=%0d lo=%0d n=%0d",
                     ev_limit, ev_pos, ev_sc, ev_lo, ev_n, e.limit, 24'(e.pos), e.sc, e.lo, e.n);
        end
      end
    end
  end

  // Every column of every interval is held by a segment of its line up to
  // the interval's last pair, over the interval's rows unless clipped to 12
  function automatic int uncovered(input int src_h);
    int misses;
    misses = 0;
    foreach (spans_q[i]) begin
      longint lo, hi;
      lo = (spans_q[i].rmin > 0) ? spans_q[i].rmin : 0;
      hi = (spans_q[i].rmax < src_h - 1) ? spans_q[i].rmax : src_h - 1;
      if (lo > hi) continue;
      for (longint s = spans_q[i].a; s <= spans_q[i].b; s++) begin
        longint key;
        key = (spans_q[i].line << 8) | s;
        if (!got_rel.exists(key) || got_rel[key] < spans_q[i].rel || got_lo[key] > lo
            || (got_lo[key] + got_n[key] - 1 < hi && got_n[key] != 12)) begin
          misses++;
          if (misses == 1)
            $display("line %0d column %0d not held to pair %0d over rows %0d to %0d", spans_q[i].line, s,
                     spans_q[i].rel, lo, hi);
        end
      end
    end
    return misses;
  endfunction

  // --------------------------------------------------------------------------
  // Frames
  // --------------------------------------------------------------------------
  coef_t cf;
  int    frames = 0;
  int    cycles_line = 0;

  task automatic load_coef(input coef_t c);
    for (int i = 0; i < 3; i++) begin
      cf_cx[i] = 16'(c.cx[i]);
      cf_cy[i] = 16'(c.cy[i]);
      cf_k1[i] = 24'(c.k1[i]);
      cf_k2[i] = 24'(c.k2[i]);
      cf_k3[i] = 24'(c.k3[i]);
      cf_p1[i] = 24'(c.p1[i]);
      cf_p2[i] = 24'(c.p2[i]);
    end
    cf_scale  = 20'(c.scale);
    cf_src_cx = 20'(c.src_cx);
    cf_src_cy = 20'(c.src_cy);
  endtask

  // One coefficient set for all colors
  task automatic set_lens(input longint cx, input longint cy, input longint k1, input longint k2,
                          input longint k3, input longint p1, input longint p2);
    for (int c = 0; c < 3; c++) begin
      cf.cx[c] = cx;
      cf.cy[c] = cy;
      cf.k1[c] = k1 & 64'hFFFFFF;
      cf.k2[c] = k2 & 64'hFFFFFF;
      cf.k3[c] = k3 & 64'hFFFFFF;
      cf.p1[c] = p1 & 64'hFFFFFF;
      cf.p2[c] = p2 & 64'hFFFFFF;
    end
  endtask

  int    exact_frames = 0;
  int    exact_retouched = 0;
  int    frame_misses = 0;
  int    loose_ring_stops = 0;

  // A strict frame must keep the ring running, as must every frame the
  // window of eight holds.
  task automatic run_frame(input int out_w, input int out_h, input int src_w, input int src_h,
                           input int step, input int fbit, input bit strict = 1'b0);
    int t0;
    int forced0;
    int retouched0;
    forced0 = forced;
    retouched0 = retouched;
    spans_q.delete();
    got_rel.delete();
    got_lo.delete();
    got_n.delete();
    frame_ring_stops = 0;
    load_coef(cf);
    cfg_out_w = 12'(out_w);
    cfg_out_h = 12'(out_h);
    cfg_src_w = 12'(src_w);
    cfg_src_h = 12'(src_h);
    cfg_step  = 12'(step);
    model_frame(cf, fbit, out_w, out_h, src_w, src_h, step);
    @(negedge clk);
    start_fbit = 1'(fbit);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    t0 = $time;
    while (!done) @(negedge clk);
    cycles_line = ($time - t0) / 10 / ((out_h > 0) ? out_h : 1);
    if (expect_q.size() != 0) begin
      errors++;
      $display("frame ended with %0d events missing", expect_q.size());
      expect_q.delete();
    end
    if (busy) begin
      errors++;
      $display("busy after done");
    end
    frame_misses = uncovered(src_h);
    if (forced == forced0 && retouched == retouched0) begin
      if (frame_misses != 0) begin
        errors++;
        $display("frame %0d: %0d interval columns not held", frames, frame_misses);
      end
    end else if (strict) begin
      errors++;
      $display("frame %0d: window of eight exceeded (%0d forced closes, %0d closed segments touched again)", frames,
               forced - forced0, retouched - retouched0);
    end
    if (frame_ring_stops != 0) begin
      if (strict || (forced == forced0 && retouched == retouched0)) begin
        errors++;
        $display("frame %0d: %0d limits raised", frames, frame_ring_stops);
      end else begin
        loose_ring_stops++;
      end
    end
    frames++;
    if (forced == forced0) begin
      exact_frames++;
      exact_retouched += retouched - retouched0;
    end
  endtask

  initial begin
    repeat (60000000) @(posedge clk);
    $display("FAIL planner_tb timeout in frame %0d, state %0d, %0d events expected", frames, dut.state, expect_q.size());
    $finish;
  end

  initial begin
    int h0;
    rst_n = 1'b0;
    start = 1'b0;
    start_fbit = 1'b0;
    forced = 0;
    max_open = 0;
    retouched = 0;
    halvings = 0;
    random_coef(cf, 0);
    load_coef(cf);
    cfg_out_w = 12'd2400;
    cfg_out_h = 12'd2400;
    cfg_src_w = 12'd1152;
    cfg_src_h = 12'd1152;
    cfg_step  = 12'd48;
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    // Nominal lens, reset geometry, full rate and then with fetch backpressure
    ready_pct = 100;
    run_frame(2400, 24, 1152, 1152, 48, 0, 1'b1);
    $display("nominal: %0d cycles per line, max open %0d, forced %0d", cycles_line, max_open, forced);
    if (cycles_line > 3000) begin
      errors++;
      $display("planning slower than 3000 cycles per line");
    end
    ready_pct = 30;
    run_frame(2400, 6, 1152, 1152, 48, 1, 1'b1);

    // Lens centers 150 pixels apart by color: an interval of STEP 400
    // touches more than eight columns, and the next starts columns below the
    // top of the one before. Halved, the intervals fit the window.
    h0 = halvings;
    set_lens(19192, 120, 228590, 251658, 0, 524, -315);
    cf.cx[0]  = 19192 - 2400;
    cf.cx[2]  = 19192 + 2400;
    cf.scale  = 64'h37A00;
    cf.src_cx = 64'h23F80;
    cf.src_cy = 64'h23F80;
    ready_pct = 100;
    run_frame(2400, 2, 1152, 1152, 400, 0, 1'b1);
    if (halvings == h0) begin
      errors++;
      $display("wide interval not halved");
    end

    // Nominal lens with the center on line 1192.5: two intervals of STEP
    // 400 share columns 8 and 9 and need 17 segments for the first limit
    set_lens(19192, 120, 228590, 251658, 0, 524, -315);
    cf.k1[1]  = 230687;
    cf.k1[2]  = 232784;
    cf.scale  = 64'h37A00;
    cf.src_cx = 64'h23F80;
    cf.src_cy = 64'h23F80;
    run_frame(2400, 2, 1152, 1152, 400, 1, 1'b1);

    // A line that ends with more open segments than its limit can release
    set_lens(8627, 125, -308030, 47996, 22318, -424, 1284);
    cf.scale  = 64'hF59DC;
    cf.src_cx = 64'h50A84;
    cf.src_cy = 64'h3C36;
    run_frame(400, 1, 1296, 84, 72, 0, 1'b1);
    ready_pct = 35;
    run_frame(400, 1, 1296, 84, 72, 1, 1'b1);

    // Random geometry and lenses
    for (int n = 0; n < 400; n++) begin
      int ow, oh, sw, sh, st;
      random_coef(cf, (n % 3 == 0) ? 0 : 1);
      ow = 2 * $urandom_range(1, (n % 4 == 0) ? 2047 : 300);
      oh = $urandom_range(1, 4);
      sw = 24 * $urandom_range(1, (n % 2) ? 170 : 10);
      sh = $urandom_range(1, (n % 2) ? 4095 : 200);
      st = 2 * $urandom_range(1, (n % 5 == 0) ? 400 : 40);
      if (n % 7 == 0) begin
        cf.scale  = $urandom_range(0, 20'h7FFF);
        cf.src_cx = $urandom_range(0, 20'h3FFFF);
        cf.src_cy = $urandom_range(0, 20'h3FFFF);
      end
      ready_pct = (n % 3 == 0) ? 40 : 100;
      run_frame(ow, oh, sw, sh, st, n % 2);
    end

    // A lens that folds back, so the scan line turns and meets closed segments
    for (int n = 0; n < 6; n++) begin
      random_coef(cf, 0);
      for (int c = 0; c < 3; c++) begin
        cf.k1[c] = 64'h1000000 - 64'd1800000 - 64'(n * 40000);
        cf.k2[c] = 0;
        cf.k3[c] = 0;
      end
      cf.scale = 64'h37A00 * 3;
      ready_pct = 100;
      run_frame(2400, 3, 4080, 4080, 48 + 8 * n, n % 2);
    end

    // A mild fold at the right end that stays within the touched columns
    for (int n = 0; n < 4; n++) begin
      int f0;
      int r0;
      f0 = forced;
      r0 = retouched;
      random_coef(cf, 0);
      for (int c = 0; c < 3; c++) begin
        cf.cx[c] = 6554 + 40 * c;
        cf.cy[c] = 0;
        cf.k1[c] = 64'h1000000 - 64'd1782579;
        cf.k2[c] = 0;
        cf.k3[c] = 0;
      end
      run_frame(1640 + 16 * n, 4, 1152, 1152, 48, n % 2);
      if (forced != f0 || retouched == r0) begin
        errors++;
        $display("mild fold did not meet closed segments inside the window");
      end
    end

    // One whole frame of the reset geometry
    random_coef(cf, 0);
    ready_pct = 100;
    run_frame(2400, 2400, 1152, 1152, 48, 0, 1'b1);
    $display("full frame: %0d cycles per line", cycles_line);

    $display("forced closes %0d, max open %0d, halvings %0d, frames within the window %0d (%0d closed segments touched again), frames beyond it with raised limits %0d",
             forced, max_open, halvings, exact_frames, exact_retouched, loose_ring_stops);
    if (errors == 0)
      $display("PASS planner_tb %0d frames %0d events", frames, events);
    else
      $display("FAIL planner_tb errors=%0d frames=%0d events=%0d", errors, frames, events);
    $finish;
  end

endmodule
