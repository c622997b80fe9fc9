// ============================================================================
// ldc_tb_pkg.sv : reference model and eye buffer contents
// ============================================================================
package ldc_tb_pkg;
  import ldc_pkg::*;

  // ==========================================================================
  // Register map
  // ==========================================================================
  localparam int REG_CTRL        = 12'h000;
  localparam int REG_STATUS      = 12'h004;
  localparam int REG_FRAME_COUNT = 12'h008;
  localparam int REG_BASE0_LO    = 12'h010;
  localparam int REG_BASE0_HI    = 12'h014;
  localparam int REG_BASE1_LO    = 12'h018;
  localparam int REG_BASE1_HI    = 12'h01C;
  localparam int REG_STRIDE      = 12'h020;
  localparam int REG_SRC_SIZE    = 12'h024;
  localparam int REG_OUT_SIZE    = 12'h028;
  localparam int REG_SCALE       = 12'h02C;
  localparam int REG_SRC_CX      = 12'h030;
  localparam int REG_SRC_CY      = 12'h034;
  localparam int REG_STEP        = 12'h038;
  localparam int REG_PERF_CYCLES = 12'h040;
  localparam int REG_PERF_ISSUE  = 12'h044;
  localparam int REG_LAT_MAX     = 12'h048;
  localparam int REG_CAL         = 12'h400;

  localparam int CTRL_ENABLE = 1;
  localparam int CTRL_COMMIT = 2;

  // Beat order of the AXI slave when both IDs have beats due
  localparam int ORDER_ALTERNATE = 0;
  localparam int ORDER_RANDOM    = 1;
  localparam int ORDER_BURSTS    = 2;

  localparam int REG_WORDS = 19;
  localparam int CAL_WORDS = 252;

  // Field and read-back masks of the RW registers, by word
  function automatic int unsigned reg_field_mask(int offset);
    case (offset)
      REG_CTRL:     return 32'h0000_0003;
      REG_BASE0_LO: return 32'hFFFF_F000;
      REG_BASE0_HI: return 32'h0000_00FF;
      REG_BASE1_LO: return 32'hFFFF_F000;
      REG_BASE1_HI: return 32'h0000_00FF;
      REG_STRIDE:   return 32'h0000_FFF0;
      REG_SRC_SIZE: return 32'h0FFF_0FFF;
      REG_OUT_SIZE: return 32'h0FFF_0FFF;
      REG_SCALE:    return 32'h000F_FFFF;
      REG_SRC_CX:   return 32'h000F_FFFF;
      REG_SRC_CY:   return 32'h000F_FFFF;
      REG_STEP:     return 32'h0000_0FFE;
      default:      return 32'h0;
    endcase
  endfunction

  // Bits that may read either way (ignored low bits of a listed field)
  function automatic int unsigned reg_free_mask(int offset);
    case (offset)
      REG_BASE0_LO, REG_BASE1_LO: return 32'h0000_0FFF;
      REG_STRIDE:                 return 32'h0000_000F;
      REG_STEP:                   return 32'h0000_0001;
      default:                    return 32'h0;
    endcase
  endfunction

  function automatic int unsigned reg_reset_value(int offset);
    case (offset)
      REG_STRIDE:   return 32'h0000_1200;
      REG_SRC_SIZE: return (1152 << 16) | 1152;
      REG_OUT_SIZE: return (2400 << 16) | 2400;
      REG_SCALE:    return 32'h0003_7A00;
      REG_SRC_CX:   return 32'h0002_3F80;
      REG_SRC_CY:   return 32'h0002_3F80;
      REG_STEP:     return 32'd48;
      default:      return 32'h0;
    endcase
  endfunction

  // ==========================================================================
  // Arithmetic helpers
  // ==========================================================================
  function automatic longint rs(longint v, int s);
    if (s <= 0)
      return v;
    return (v + (longint'(1) << (s - 1))) >>> s;
  endfunction

  function automatic longint sat(longint v, int n);
    longint top;
    longint bottom;
    top    = (longint'(1) << (n - 1)) - 1;
    bottom = -(longint'(1) << (n - 1));
    if (v > top)
      return top;
    if (v < bottom)
      return bottom;
    return v;
  endfunction

  function automatic longint clampv(longint v, longint lo, longint hi);
    if (v < lo)
      return lo;
    if (v > hi)
      return hi;
    return v;
  endfunction

  function automatic longint floor_div(longint a, longint b);
    longint q;
    q = a / b;
    if ((a % b != 0) && ((a < 0) != (b < 0)))
      q = q - 1;
    return q;
  endfunction

  // ==========================================================================
  // Eye buffer contents
  // ==========================================================================
  // Every byte address holds a fixed pseudo-random pixel, so the AXI slave
  // needs no memory and the model reads the same values.
  function automatic logic [31:0] pixel_word(longint unsigned address);
    longint unsigned h;
    h = (address >> 2) ^ 64'h5D8E_2B71_33A4_C0F1;
    h = h * 64'h9E37_79B9_7F4A_7C15;
    h = h ^ (h >> 29);
    h = h * 64'hBF58_476D_1CE4_E5B9;
    h = h ^ (h >> 32);
    return h[31:0];
  endfunction

  // Error responses, by beat address, when the run enables them
  bit axi_error_enable = 1'b0;
  longint unsigned axi_error_low  = 0;
  longint unsigned axi_error_high = 0;

  function automatic bit beat_error(longint unsigned address);
    longint unsigned h;
    if (!axi_error_enable)
      return 1'b0;
    if (address < axi_error_low || address >= axi_error_high)
      return 1'b0;
    h = ((address >> 4) + 64'h1234_5678) * 64'hD6E8_FEB8_6659_FD93;
    h = h ^ (h >> 31);
    return (h % 13) == 0;
  endfunction

  function automatic logic [127:0] beat_data(longint unsigned address);
    logic [127:0] data;
    for (int i = 0; i < 4; i++)
      data[32*i +: 32] = pixel_word(address + 4 * i);
    return data;
  endfunction

  // ==========================================================================
  // Kernel weights
  // ==========================================================================
  function automatic void kernel(int p, output longint w [4]);
    longint p1;
    p1 = p;
    w[0] = floor_div(-p1*p1*p1 + 128*p1*p1 - 4096*p1 + 1024, 2048);
    w[2] = floor_div(-3*p1*p1*p1 + 256*p1*p1 + 4096*p1 + 1024, 2048);
    w[3] = floor_div(p1*p1*p1 - 64*p1*p1 + 1024, 2048);
    w[1] = 256 - w[0] - w[2] - w[3];
  endfunction

  // ==========================================================================
  // Fitter
  // ==========================================================================
  function automatic void fit(input int cal [CAL_WORDS], input int eye, input logic [31:0] gaze,
                              output longint coef [3][7]);
    longint gx;
    longint gy;
    longint t [6];
    longint acc;
    int n;
    gx = longint'($signed(gaze[15:0]));
    gy = longint'($signed(gaze[31:16]));
    t[0] = 32768;
    t[1] = gx;
    t[2] = gy;
    t[3] = rs(gx * gx, 15);
    t[4] = rs(gx * gy, 15);
    t[5] = rs(gy * gy, 15);
    for (int c = 0; c < 3; c++) begin
      for (int i = 0; i < 7; i++) begin
        n = ((3 * eye + c) * 7 + i) * 6;
        acc = 0;
        for (int k = 0; k < 6; k++)
          acc += longint'(cal[n + k]) * t[k];
        if (i < 2)
          coef[c][i] = clampv(rs(acc, 15), 0, 65535);
        else
          coef[c][i] = sat(rs(acc, 15), 24);
      end
    end
  endfunction

  // ==========================================================================
  // Configuration versions
  // ==========================================================================
  // One version per change of the register bank or the table, seen from APB
  class config_version;
    int unsigned regs [REG_WORDS];
    int          cal  [CAL_WORDS];
    longint      cycle;

    function config_version copy();
      config_version v;
      v = new();
      v.regs  = regs;
      v.cal   = cal;
      v.cycle = cycle;
      return v;
    endfunction
  endclass

  // ==========================================================================
  // Frame model
  // ==========================================================================
  typedef struct {
    longint unsigned address;
    int              length;
  } burst_t;

  localparam int OPEN_SEGMENTS = 8;

  class frame_model;
    int          eye;
    logic [31:0] gaze;
    int          gaze_index;

    // Place in the chain of frame starts: the take's cycle, the versions
    // that gave the registers and the fitted table, and the table load state
    // left by the take (0 closed, 1 open, 2 either)
    longint      take_cycle;
    int          snap_version;
    int          fit_version;
    int          load_open;
    bit          fitted;

    // First candidate with the same output, which does the checking
    frame_model  rep;
    longint      beat_stamp;
    bit          beat_ok;
    string       beat_why;

    longint unsigned base;
    int     stride;
    int     src_w;
    int     src_h;
    int     out_w;
    int     out_h;
    int     scale;
    int     src_cx;
    int     src_cy;
    int     step;
    longint coef [3][7];
    longint lens [3][7];

    // Plan of one line
    int     plan_y;
    int     points;
    int     xj [];
    int     limit_pair [];
    int     pair_interval [];
    int     segments;
    int     seg_state [];
    int     seg_first [];
    int     seg_last [];
    int     seg_rmin [];
    int     seg_rmax [];
    int     seg_lo [];
    int     seg_hi [];
    int     close_order [$];
    // Per close: the planner's limit sent before it, the segments that the
    // fetch unit leaves unfetched, and the pair ranges that a raised limit
    // lets the lanes read without their segments (specification 5.3)
    int     close_limit [$];
    bit     close_skipped [$];
    int     raised_from [$];
    int     raised_to [$];
    int     line_limit;
    int     closed_reached;
    int     early_closes;
    int     halved_intervals;
    int     open_count;

    // Statistics and flags of the samples checked
    longint taps_outside;
    longint taps_clamped;
    longint taps_missed;
    longint unsure_samples;
    bit     clamp_seen;
    bit     miss_seen;
    bit     unsure_seen;

    function new(config_version snap, config_version table_source, int eye_index, logic [31:0] gaze_value);
      int unsigned r [REG_WORDS];
      r = snap.regs;
      eye    = eye_index;
      gaze   = gaze_value;
      if (eye_index == 0)
        base = (longint'(r[REG_BASE0_HI/4] & 32'hFF) << 32) | longint'(r[REG_BASE0_LO/4] & 32'hFFFF_F000);
      else
        base = (longint'(r[REG_BASE1_HI/4] & 32'hFF) << 32) | longint'(r[REG_BASE1_LO/4] & 32'hFFFF_F000);
      stride = r[REG_STRIDE/4] & 32'hFFF0;
      src_w  = r[REG_SRC_SIZE/4] & 32'hFFF;
      src_h  = (r[REG_SRC_SIZE/4] >> 16) & 32'hFFF;
      out_w  = r[REG_OUT_SIZE/4] & 32'hFFF;
      out_h  = (r[REG_OUT_SIZE/4] >> 16) & 32'hFFF;
      scale  = r[REG_SCALE/4] & 32'hFFFFF;
      src_cx = r[REG_SRC_CX/4] & 32'hFFFFF;
      src_cy = r[REG_SRC_CY/4] & 32'hFFFFF;
      step   = r[REG_STEP/4] & 32'hFFE;
      fit(table_source.cal, eye_index, gaze_value, coef);
      for (int c = 0; c < 3; c++) begin
        lens[c][0] = coef[c][0];
        lens[c][1] = coef[c][1];
        for (int i = 2; i < 7; i++)
          lens[c][i] = rs(coef[c][i], 20 - FRAC_W);
      end
      plan_y = -1;
      rep    = this;
      beat_stamp = -1;
      taps_outside = 0;
      taps_clamped = 0;
      taps_missed  = 0;
      unsure_samples = 0;
      clamp_seen   = 1'b0;
      miss_seen    = 1'b0;
      unsure_seen  = 1'b0;
    endfunction

    // Same output for every input
    function bit same(frame_model other);
      if (base != other.base || stride != other.stride || src_w != other.src_w || src_h != other.src_h)
        return 1'b0;
      if (out_w != other.out_w || out_h != other.out_h || scale != other.scale)
        return 1'b0;
      if (src_cx != other.src_cx || src_cy != other.src_cy || step != other.step)
        return 1'b0;
      for (int c = 0; c < 3; c++)
        for (int i = 0; i < 7; i++)
          if (coef[c][i] != other.coef[c][i])
            return 1'b0;
      return 1'b1;
    endfunction

    // ------------------------------------------------------------------------
    // Inverse map
    // ------------------------------------------------------------------------
    function void map(int x, int y, int c, output longint xs, output longint ys);
      localparam int F = FRAC_W;
      longint u;
      longint v;
      longint uu;
      longint vv;
      longint uv;
      longint d2;
      longint h1;
      longint h2;
      longint radial;
      longint tx;
      longint ty;
      longint xd;
      longint yd;
      u  = 16 * longint'(x) - lens[c][0];
      v  = 16 * longint'(y) - lens[c][1];
      uu = rs(u * u, 30 - F);
      vv = rs(v * v, 30 - F);
      uv = rs(u * v, 30 - F);
      d2 = uu + vv;
      h1 = sat(rs(lens[c][4] * d2, F) + lens[c][3], F + 5);
      h2 = sat(rs(h1 * d2, F) + lens[c][2], F + 5);
      radial = sat(rs(h2 * d2, F) + (longint'(1) << F), F + 5);
      tx = sat(rs(2 * lens[c][5] * uv + lens[c][6] * (d2 + 2 * uu), F), F + 5);
      ty = sat(rs(lens[c][5] * (d2 + 2 * vv) + 2 * lens[c][6] * uv, F), F + 5);
      xd = sat(rs(u * radial, 15) + tx, F + 5);
      yd = sat(rs(v * radial, 15) + ty, F + 5);
      xs = sat(rs(xd * scale, F) + src_cx, 24);
      ys = sat(rs(yd * scale, F) + src_cy, 24);
    endfunction

    // ------------------------------------------------------------------------
    // Planner
    // ------------------------------------------------------------------------
    // Columns and rows that the interval from x0 to x1 reads
    function void interval_span(int x0, int x1, int y, output int cmin, output int cmax,
                                output int rmin, output int rmax);
      longint xs;
      longint ys;
      int     ends [2];
      ends = '{x0, x1};
      cmin = 32'h7FFF_FFFF;
      cmax = -32'h7FFF_FFFF;
      rmin = 32'h7FFF_FFFF;
      rmax = -32'h7FFF_FFFF;
      foreach (ends[e]) begin
        for (int c = 0; c < 3; c++) begin
          map(ends[e], y, c, xs, ys);
          if (int'(xs >>> 8) - 1 < cmin) cmin = int'(xs >>> 8) - 1;
          if (int'(xs >>> 8) + 2 > cmax) cmax = int'(xs >>> 8) + 2;
          if (int'(ys >>> 8) - 2 < rmin) rmin = int'(ys >>> 8) - 2;
          if (int'(ys >>> 8) + 2 > rmax) rmax = int'(ys >>> 8) + 2;
        end
      end
    endfunction

    // Segment columns of a column range, none when it misses the buffer
    function bit touched(int cmin, int cmax, output int s0, output int s1);
      s0 = 0;
      s1 = -1;
      if (cmax < 0 || cmin >= src_w)
        return 1'b0;
      s0 = (cmin < 0 ? 0 : cmin) / SEG_PIXELS;
      s1 = (cmax > src_w - 1 ? src_w - 1 : cmax) / SEG_PIXELS;
      return 1'b1;
    endfunction

    function void close_segment(int sc);
      int lo;
      int hi;
      seg_state[sc] = 2;
      open_count--;
      lo = seg_rmin[sc] < 0 ? 0 : seg_rmin[sc];
      hi = seg_rmax[sc] > src_h - 1 ? src_h - 1 : seg_rmax[sc];
      if (hi - lo + 1 > SLOT_ROWS)
        hi = lo + SLOT_ROWS - 1;
      seg_lo[sc] = lo;
      seg_hi[sc] = hi;
      close_order.push_back(sc);
      close_limit.push_back(line_limit);
    endfunction

    // The planner's limit after an event: up to the earliest open segment's
    // first interval, else up to the end of what the event has entered
    // (j_done the last interval entered whole, -1 for none)
    function void send_limit(int j_done);
      int f;
      int cand;
      bit ok;
      f = -1;
      for (int s = 0; s < segments; s++)
        if (seg_state[s] == 1 && (f < 0 || seg_first[s] < f))
          f = seg_first[s];
      if (f >= 0) begin
        ok   = xj[f] / 2 != 0;
        cand = xj[f] / 2 - 1;
      end else if (j_done >= 0) begin
        ok   = 1'b1;
        cand = limit_pair[j_done];
      end else begin
        ok   = 1'b0;
        cand = -1;
      end
      if (ok && cand > line_limit)
        line_limit = cand;
    endfunction

    // Fetch unit's ring within the line: a segment waiting for a slot whose
    // release point no limit sent before it reaches raises the limit to that
    // point, and a segment whose release point the limit in force has passed
    // is not fetched. Segments of earlier lines never stop the ring, since
    // each line's last limit precedes the next line's segments.
    function void ring_line();
      int held [$];
      int in_force;
      int blocker;
      in_force = -1;
      foreach (close_order[i]) begin
        int s;
        int rel;
        s   = close_order[i];
        rel = limit_pair[seg_last[s]];
        close_skipped.push_back(1'b0);
        if (seg_lo[s] > seg_hi[s])
          continue;
        if (close_limit[i] > in_force)
          in_force = close_limit[i];
        if (rel > in_force && held.size() >= SLOTS) begin
          blocker = held[held.size() - SLOTS];
          if (blocker > in_force) begin
            raised_from.push_back(in_force + 1);
            raised_to.push_back(blocker);
            in_force = blocker;
          end
        end
        if (rel <= in_force) begin
          close_skipped[i] = 1'b1;
          continue;
        end
        held.push_back(rel);
      end
    endfunction

    function bit pair_raised(int k);
      foreach (raised_to[i])
        if (k >= raised_from[i] && k <= raised_to[i])
          return 1'b1;
      return 1'b0;
    endfunction

    function void plan(int y);
      int x;
      int size;
      int next;
      int bound;
      int s0;
      int s1;
      bit hit;
      int cmin;
      int cmax;
      int rmin;
      int rmax;
      int point_list [$];
      int cmin_list [$];
      int cmax_list [$];
      int rmin_list [$];
      int rmax_list [$];
      bit hit_list [$];
      if (plan_y == y)
        return;
      plan_y = y;

      // Points, with the step halved while an interval is too wide
      x    = 0;
      size = step;
      halved_intervals = 0;
      point_list.push_back(0);
      while (x < out_w - 1) begin
        if (x % step == 0)
          size = step;
        forever begin
          next  = x + size;
          bound = (x / step + 1) * step;
          if (next > bound)
            next = bound;
          if (next > out_w - 1)
            next = out_w - 1;
          interval_span(x, next, y, cmin, cmax, rmin, rmax);
          hit = touched(cmin, cmax, s0, s1);
          if (!hit || s1 - s0 + 1 <= OPEN_SEGMENTS || size <= 2)
            break;
          size = size / 2 + (size / 2) % 2;
          halved_intervals++;
        end
        cmin_list.push_back(cmin);
        cmax_list.push_back(cmax);
        rmin_list.push_back(rmin);
        rmax_list.push_back(rmax);
        hit_list.push_back(hit);
        point_list.push_back(next);
        x = next;
      end
      points = point_list.size() - 1;
      xj = new[points + 1];
      foreach (point_list[j])
        xj[j] = point_list[j];

      // Release point of each interval, and the first interval covering each pair
      limit_pair = new[points];
      for (int j = 0; j < points; j++)
        limit_pair[j] = j < points - 1 ? xj[j + 1] / 2 - 1 : out_w / 2 - 1;
      pair_interval = new[out_w / 2];
      begin
        int j;
        j = 0;
        for (int k = 0; k < out_w / 2; k++) begin
          while (limit_pair[j] < k)
            j++;
          pair_interval[k] = j;
        end
      end

      // Segments, at most eight open
      segments = src_w / SEG_PIXELS;
      seg_state = new[segments];
      seg_first = new[segments];
      seg_last  = new[segments];
      seg_rmin  = new[segments];
      seg_rmax  = new[segments];
      seg_lo    = new[segments];
      seg_hi    = new[segments];
      close_order.delete();
      close_limit.delete();
      close_skipped.delete();
      raised_from.delete();
      raised_to.delete();
      line_limit     = -1;
      closed_reached = 0;
      early_closes   = 0;
      open_count     = 0;
      for (int s = 0; s < segments; s++)
        seg_state[s] = 0;

      for (int j = 0; j < points; j++) begin
        if (!hit_list[j]) begin
          send_limit(j);
          continue;
        end
        rmin = rmin_list[j];
        rmax = rmax_list[j];
        void'(touched(cmin_list[j], cmax_list[j], s0, s1));
        for (int s = 0; s < s0; s++) begin
          if (seg_state[s] == 1) begin
            close_segment(s);
            send_limit(j - 1);
          end
        end
        for (int s = s0; s <= s1; s++) begin
          if (seg_state[s] == 0) begin
            if (open_count == OPEN_SEGMENTS) begin
              for (int lowest = 0; lowest < segments; lowest++) begin
                if (seg_state[lowest] == 1) begin
                  close_segment(lowest);
                  send_limit(j - 1);
                  early_closes++;
                  break;
                end
              end
            end
            seg_state[s] = 1;
            open_count++;
            seg_first[s] = j;
            seg_last[s]  = j;
            seg_rmin[s]  = rmin;
            seg_rmax[s]  = rmax;
          end else if (seg_state[s] == 1) begin
            seg_last[s] = j;
            if (rmin < seg_rmin[s]) seg_rmin[s] = rmin;
            if (rmax > seg_rmax[s]) seg_rmax[s] = rmax;
          end else begin
            closed_reached++;
          end
        end
        send_limit(j);
      end
      for (int s = 0; s < segments; s++) begin
        if (seg_state[s] == 1) begin
          close_segment(s);
          send_limit(points - 1);
        end
      end
      ring_line();
    endfunction

    // Bursts of one line, in request order
    function void line_bursts(int y, ref burst_t bursts [$]);
      longint unsigned address;
      int room;
      plan(y);
      foreach (close_order[i]) begin
        int s;
        s = close_order[i];
        if (close_skipped[i])
          continue;
        for (int r = seg_lo[s]; r <= seg_hi[s]; r++) begin
          address = base + longint'(r) * stride + 96 * s;
          room = (4096 - int'(address % 4096)) / 16;
          if (room < 6) begin
            bursts.push_back('{address, room});
            bursts.push_back('{address + 16 * room, 6 - room});
          end else begin
            bursts.push_back('{address, 6});
          end
        end
      end
    endfunction

    // ------------------------------------------------------------------------
    // Samples
    // ------------------------------------------------------------------------
    function int cached(int r, int q, int c);
      longint unsigned address;
      address = base + longint'(r) * stride + 4 * q;
      if (beat_error(address & ~64'hF))
        return 0;
      return (pixel_word(address) >> (10 * c)) & 10'h3FF;
    endfunction

    // One output sample; unsure marks a tap that depends on timing
    function int sample(int x, int y, int c, output bit unsure, output bit clamped, output bit missed);
      longint xs;
      longint ys;
      int xi;
      int yi;
      longint wx [4];
      longint wy [4];
      longint tap;
      longint sum;
      longint hs [4];
      int k;
      int interval;
      int r;
      int q;
      int s;
      int row;
      plan(y);
      unsure  = 1'b0;
      clamped = 1'b0;
      missed  = 1'b0;
      map(x, y, c, xs, ys);
      xi = int'(xs >>> 8);
      yi = int'(ys >>> 8);
      kernel(int'((xs & 8'hFF) >> 2), wx);
      kernel(int'((ys & 8'hFF) >> 2), wy);
      k = x / 2;
      interval = pair_interval[k];
      // A pair that a raised limit lets the lanes read may find any of its
      // segments not yet fetched
      if (pair_raised(k))
        unsure = 1'b1;
      for (int i = 0; i < 4; i++) begin
        sum = 0;
        for (int j = 0; j < 4; j++) begin
          r = yi - 1 + i;
          q = xi - 1 + j;
          tap = 0;
          if (q < 0 || q >= src_w || r < 0 || r >= src_h) begin
            taps_outside++;
          end else begin
            s = q / SEG_PIXELS;
            if (seg_state[s] == 0 || seg_lo[s] > seg_hi[s]) begin
              missed = 1'b1;
              taps_missed++;
            end else if (seg_first[s] > interval || limit_pair[seg_last[s]] < k) begin
              unsure = 1'b1;
            end else if (r >= seg_lo[s] && r <= seg_hi[s]) begin
              tap = cached(r, q, c);
            end else begin
              clamped = 1'b1;
              taps_clamped++;
              row = int'(clampv(r, seg_lo[s], seg_hi[s]));
              if (row >= yi - 1 && row <= yi + 2)
                tap = cached(row, q, c);
            end
          end
          sum += wx[j] * tap;
        end
        hs[i] = rs(sum, 5);
      end
      sum = 0;
      for (int i = 0; i < 4; i++)
        sum += wy[i] * hs[i];
      return int'(clampv(rs(sum, 11), 0, 1023));
    endfunction
  endclass

  // ==========================================================================
  // Calibration tables
  // ==========================================================================
  // Nominal lens, with its center moved up by cy_shift (Q12.4)
  function automatic void nominal_cal(output int cal [CAL_WORDS], input int cy_shift);
    int n;
    int k1 [3];
    k1 = '{228590, 230687, 232784};
    for (int i = 0; i < CAL_WORDS; i++)
      cal[i] = 0;
    for (int e = 0; e < 2; e++) begin
      for (int c = 0; c < 3; c++) begin
        n = (3 * e + c) * 7 * 6;
        cal[n + 0*6 + 0] = 19192;
        cal[n + 0*6 + 1] = 640;
        cal[n + 1*6 + 0] = 19192 - cy_shift;
        cal[n + 1*6 + 2] = 640;
        cal[n + 2*6 + 0] = k1[c];
        cal[n + 2*6 + 3] = 4194;
        cal[n + 3*6 + 0] = 251658;
        cal[n + 5*6 + 0] = 524;
        cal[n + 6*6 + 0] = -315;
      end
    end
  endfunction

endpackage
