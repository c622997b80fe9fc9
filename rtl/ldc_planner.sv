// ============================================================================
// ldc_planner.sv : line planner, segments and residency limits
// ============================================================================
module ldc_planner
  import ldc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Frame control
  input  logic                  start,
  input  logic                  start_fbit,
  input  logic [11:0]           cfg_out_w,
  input  logic [11:0]           cfg_out_h,
  input  logic [11:0]           cfg_src_w,
  input  logic [11:0]           cfg_src_h,
  input  logic [11:0]           cfg_step,
  output logic                  done,
  output logic                  busy,

  // Map unit
  output logic                  map_req_valid,
  input  logic                  map_req_ready,
  output logic [11:0]           map_req_x,
  output logic [11:0]           map_req_y,
  output logic [1:0]            map_req_color,
  output logic [7:0]            map_req_tag,
  input  logic                  map_resp_valid,
  // Fractions and the upper tag bits are not needed
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [23:0]    map_resp_xs,
  input  logic signed [23:0]    map_resp_ys,
  input  logic [7:0]            map_resp_tag,
  /* verilator lint_on UNUSEDSIGNAL */

  // Events to the fetch unit
  output logic                  ev_valid,
  input  logic                  ev_ready,
  output logic                  ev_limit,
  output logic [POS_W-1:0]      ev_pos,
  output logic [SEGCOL_W-1:0]   ev_sc,
  output logic [11:0]           ev_lo,
  output logic [3:0]            ev_n
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  // Integer source positions are held in 14 bits. Clamping to that range
  // changes no column or row decision, because SRC_W and SRC_H stay below
  // 4096 and the footprint reaches only three beyond them.
  localparam int PT_W   = 14;
  localparam int DEPTH  = 2;
  localparam int WIN    = 8;
  localparam int WIN_W  = 3;
  localparam int SPAN_W = 13;

  typedef struct packed {
    logic signed [PT_W-1:0] xmin;
    logic signed [PT_W-1:0] xmax;
    logic signed [PT_W-1:0] ymin;
    logic signed [PT_W-1:0] ymax;
  } point_t;

  // A point's x and the step state that follows it
  typedef struct packed {
    logic [11:0]       x;
    logic              last;
    logic [11:0]       size;
    logic [SPAN_W-1:0] cap;
  } place_t;

  typedef struct packed {
    logic                 valid;
    logic [SEGCOL_W-1:0]  col;
    logic [11:0]          lo;
    logic signed [12:0]   hi;
    logic [PAIR_W-1:0]    rel;
    logic [PAIR_W-1:0]    first;
  } entry_t;

  typedef enum logic [1:0] {
    CTX_BELOW, CTX_FORCED, CTX_INTERVAL, CTX_LINE
  } context_e;

  function automatic logic signed [PT_W-1:0] clamp_pt(input logic signed [15:0] whole);
    if (whole > 16'sd8191) begin
      return 14'sd8191;
    end else if (whole < -16'sd8192) begin
      return -14'sd8192;
    end
    return PT_W'(whole);
  endfunction

  // floor(v / 24) from v / 8, for v below 4096
  function automatic logic [SEGCOL_W-1:0] seg_of(input logic [8:0] eighth);
    logic [19:0] prod;
    prod = 20'(eighth) * 20'd683;
    return SEGCOL_W'(prod >> 11);
  endfunction

  // Half a step, rounded up to even, from the step's bits 11:1
  function automatic logic [11:0] halved(input logic [10:0] half);
    return {1'b0, half} + {11'd0, half[0]};
  endfunction

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------
  logic       running;
  logic       gen_active;
  logic [1:0] reserved;
  logic       pop;
  logic       restart;
  logic       flush;

  assign busy = running;

  // Consumer state read by the request side on a restart
  logic [LINE_W-1:0]      line;
  logic [11:0]            x_left;
  logic [11:0]            size_left;
  logic [SPAN_W-1:0]      cap_left;

  // --------------------------------------------------------------------------
  // Map requests: three colors per point, points of each line in order
  // --------------------------------------------------------------------------
  place_t      rq_cur;
  place_t      rq_next;
  logic [11:0] rq_line;
  logic        rq_last_line;
  logic [1:0]  rq_color;
  logic        rq_epoch;
  logic        rq_skip;
  logic [1:0]  rq_settle;
  logic        rq_slot;
  logic        rq_take;
  logic [11:0] x_end;

  assign rq_take       = map_req_valid && map_req_ready;
  assign map_req_x     = rq_cur.x;
  assign map_req_y     = rq_line;
  assign map_req_color = rq_color;
  assign map_req_tag   = {5'd0, rq_epoch, rq_color};
  assign flush         = (start && !running) || restart;
  assign x_end         = cfg_out_w - 12'd1;

  // Next point, two register stages behind rq_cur
  logic [SPAN_W-1:0] next_sum;
  logic [SPAN_W-1:0] next_cap;
  logic              hit_end;
  logic              hit_cap;

  always_ff @(posedge clk) begin
    next_sum     <= SPAN_W'(rq_cur.x) + SPAN_W'(rq_cur.size);
    next_cap     <= rq_cur.cap + SPAN_W'(cfg_step);
    rq_last_line <= (rq_line == cfg_out_h - 12'd1);
  end

  assign hit_end = (SPAN_W'(x_end) <= next_sum) && (SPAN_W'(x_end) <= rq_cur.cap);
  assign hit_cap = (rq_cur.cap <= next_sum);

  always_ff @(posedge clk) begin
    if (hit_end) begin
      rq_next <= '{x_end, 1'b1, rq_cur.size, rq_cur.cap};
    end else if (hit_cap) begin
      rq_next <= '{12'(rq_cur.cap), 1'b0, cfg_step, next_cap};
    end else begin
      rq_next <= '{12'(next_sum), 1'b0, rq_cur.size, rq_cur.cap};
    end
  end

  // A restart loads the left point of the interval being halved and skips
  // it, so the next point is taken with the halved step. Its responses in
  // flight carry the old epoch and are dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_active    <= 1'b0;
      map_req_valid <= 1'b0;
      rq_line       <= '0;
      rq_cur        <= '0;
      rq_color      <= '0;
      rq_epoch      <= 1'b0;
      rq_skip       <= 1'b0;
      rq_settle     <= '0;
    end else if (start && !running) begin
      gen_active    <= (cfg_out_h != 12'd0);
      map_req_valid <= 1'b0;
      rq_line       <= '0;
      rq_cur        <= '{12'd0, 1'b0, cfg_step, SPAN_W'(cfg_step)};
      rq_color      <= '0;
      rq_skip       <= 1'b0;
      rq_settle     <= 2'd2;
    end else if (restart) begin
      gen_active    <= 1'b1;
      map_req_valid <= 1'b0;
      rq_line       <= 12'(line);
      rq_cur        <= '{x_left, 1'b0, halved(size_left[11:1]), cap_left};
      rq_color      <= '0;
      rq_epoch      <= !rq_epoch;
      rq_skip       <= 1'b1;
      rq_settle     <= 2'd2;
    end else begin
      if (rq_settle != 2'd0) begin
        rq_settle <= rq_settle - 2'd1;
      end

      if (rq_skip && rq_settle == 2'd0) begin
        rq_cur    <= rq_next;
        rq_skip   <= 1'b0;
        rq_settle <= 2'd2;
      end

      // A point is requested only while the point buffer has room for it.
      if (gen_active && !rq_skip && rq_settle == 2'd0 && !map_req_valid
          && (rq_color != 2'd0 || reserved < 2'(DEPTH) || (reserved == 2'(DEPTH) && pop))) begin
        map_req_valid <= 1'b1;
      end

      if (rq_take) begin
        map_req_valid <= 1'b0;
        if (rq_color != 2'd2) begin
          rq_color <= rq_color + 2'd1;
        end else begin
          rq_color  <= 2'd0;
          rq_settle <= 2'd2;
          if (!rq_cur.last) begin
            rq_cur <= rq_next;
          end else if (rq_last_line) begin
            gen_active <= 1'b0;
          end else begin
            rq_line <= rq_line + 12'd1;
            rq_cur  <= '{12'd0, 1'b0, cfg_step, SPAN_W'(cfg_step)};
          end
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Map results: integer positions, then per-point bounds
  // --------------------------------------------------------------------------
  logic                   rs_valid;
  logic [1:0]             rs_color;
  logic signed [PT_W-1:0] rs_xi;
  logic signed [PT_W-1:0] rs_yi;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rs_valid <= 1'b0;
    end else begin
      rs_valid <= map_resp_valid && running && !flush && (map_resp_tag[2] == rq_epoch);
    end
  end

  always_ff @(posedge clk) begin
    rs_color <= map_resp_tag[1:0];
    rs_xi    <= clamp_pt(map_resp_xs[23:8]);
    rs_yi    <= clamp_pt(map_resp_ys[23:8]);
  end

  point_t [DEPTH-1:0] pt_buf;
  place_t [DEPTH-1:0] pt_place;
  logic               pt_tail;
  logic               pt_head;
  logic [1:0]         pt_count;
  point_t             pt_cur;
  logic               point_done;

  assign pt_cur     = pt_buf[pt_tail];
  assign point_done = rs_valid && (rs_color == 2'd2);

  always_ff @(posedge clk) begin
    if (rs_valid) begin
      if (rs_color == 2'd0) begin
        pt_buf[pt_tail] <= '{rs_xi, rs_xi, rs_yi, rs_yi};
      end else begin
        pt_buf[pt_tail].xmin <= (rs_xi < pt_cur.xmin) ? rs_xi : pt_cur.xmin;
        pt_buf[pt_tail].xmax <= (rs_xi > pt_cur.xmax) ? rs_xi : pt_cur.xmax;
        pt_buf[pt_tail].ymin <= (rs_yi < pt_cur.ymin) ? rs_yi : pt_cur.ymin;
        pt_buf[pt_tail].ymax <= (rs_yi > pt_cur.ymax) ? rs_yi : pt_cur.ymax;
      end
    end
    if (rq_take && rq_color == 2'd2) begin
      pt_place[rq_slot] <= rq_cur;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || flush) begin
      pt_tail  <= 1'b0;
      pt_head  <= 1'b0;
      pt_count <= '0;
      reserved <= '0;
      rq_slot  <= 1'b0;
    end else begin
      if (point_done) begin
        pt_tail <= ~pt_tail;
      end
      if (pop) begin
        pt_head <= ~pt_head;
      end
      if (rq_take && rq_color == 2'd2) begin
        rq_slot <= ~rq_slot;
      end
      pt_count <= pt_count + 2'(point_done) - 2'(pop);
      reserved <= reserved + 2'(rq_take && rq_color == 2'd0) - 2'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Interval sequencing
  // --------------------------------------------------------------------------
  typedef enum logic [4:0] {
    S_IDLE, S_WAIT, S_BOUNDS, S_MARGIN, S_CLIP, S_SEG, S_WIDTH, S_HALVE,
    S_CLOSE_MASK, S_CLOSE_FIND, S_CLOSE_PICK, S_CLOSE_SPAN, S_CLOSE_EMIT, S_COLUMN, S_LIMIT_FIND,
    S_LIMIT_CAND, S_LIMIT_EMIT, S_LINE_END, S_FRAME_END
  } state_e;

  state_e                 state;
  context_e               ctx;
  logic                   fbit;
  logic                   line_first;
  logic [11:0]            x_right;
  logic [11:0]            size_right;
  logic [SPAN_W-1:0]      cap_right;
  logic [PAIR_W-1:0]      rel_right;
  logic                   last_interval;
  logic                   closing_line;
  point_t                 prev_pt;
  point_t                 right_pt;
  point_t                 next_pt;
  place_t                 next_place;

  // Interval bounds
  logic signed [PT_W:0]   cmin;
  logic signed [PT_W:0]   cmax;
  logic signed [PT_W:0]   rmin;
  logic signed [PT_W:0]   rmax;
  logic                   none;
  logic [8:0]             col_lo;
  logic [8:0]             col_hi;
  logic [11:0]            row_lo;
  logic signed [12:0]     row_hi;
  logic [SEGCOL_W-1:0]    seg_a;
  logic [SEGCOL_W-1:0]    seg_b;
  logic [SEGCOL_W-1:0]    column;

  // Columns touched so far in the line, always one contiguous range
  logic                   touched_any;
  logic [SEGCOL_W-1:0]    touched_lo;
  logic [SEGCOL_W-1:0]    touched_hi;

  // Open segments
  entry_t [WIN-1:0]       win;
  logic [WIN_W-1:0]       pick;

  // Limits
  logic                   limit_any;
  logic [PAIR_W-1:0]      limit_last;
  logic                   lim_open;
  logic [1:0][PAIR_W-1:0] lim_first;
  logic [PAIR_W-1:0]      lim_min;
  logic                   cand_ok;
  logic [PAIR_W-1:0]      cand;

  logic                   out_free;

  assign out_free   = !ev_valid || ev_ready;
  assign next_pt    = pt_buf[pt_head];
  assign next_place = pt_place[pt_head];
  assign restart    = (state == S_HALVE);

  // The right end of an interval is popped once its bounds are used.
  assign pop = ((state == S_WAIT) && line_first && (pt_count != 2'd0))
            || ((state == S_LIMIT_EMIT) && out_free && (ctx == CTX_INTERVAL));

  // Lowest open segment below a column, or lowest of all at a line end and
  // when the window is full. The search is a balanced tree whose last level
  // follows a register. Each half of that level holds only the index within
  // its half; the half supplies the index's top bit.
  typedef struct packed {
    logic                any;
    logic [WIN_W-1:0]    index;
    logic [SEGCOL_W-1:0] col;
  } low_t;

  typedef struct packed {
    logic                any;
    logic [WIN_W-2:0]    index;
    logic [SEGCOL_W-1:0] col;
  } half_t;

  logic                   close_all;
  logic [WIN-1:0]         below;
  logic [WIN-1:0]         below_q;
  logic                   low_half;
  half_t [1:0]            low_pair;
  half_t [1:0]            low_pair_q;

  assign close_all = closing_line || (ctx == CTX_FORCED);

  always_comb begin
    for (int i = 0; i < WIN; i++) begin
      below[i] = win[i].valid && (close_all || win[i].col < seg_a);
    end
  end

  always_comb begin
    low_t [WIN-1:0] level;
    for (int i = 0; i < WIN; i++) begin
      level[i] = '{below_q[i], WIN_W'(i), win[i].col};
    end
    for (int width = WIN / 2; width >= 2; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        if (!level[2*i].any || (level[2*i+1].any && level[2*i+1].col < level[2*i].col)) begin
          level[i] = level[2*i+1];
        end else begin
          level[i] = level[2*i];
        end
      end
    end
    for (int h = 0; h < 2; h++) begin
      low_pair[h] = '{level[h].any, level[h].index[WIN_W-2:0], level[h].col};
    end
  end

  assign low_half = !low_pair_q[0].any || (low_pair_q[1].any && low_pair_q[1].col < low_pair_q[0].col);

  // Column lookup
  logic [WIN-1:0]         hit;
  logic [WIN-1:0]         fill;
  logic                   col_match;
  logic                   col_free;
  logic                   col_closed;

  always_comb begin
    logic taken;
    taken = 1'b0;
    for (int i = 0; i < WIN; i++) begin
      hit[i]  = win[i].valid && (win[i].col == column);
      fill[i] = !win[i].valid && !taken;
      taken   = taken || !win[i].valid;
    end
  end

  assign col_match  = |hit;
  assign col_free   = |fill;
  assign col_closed = touched_any && column >= touched_lo && column <= touched_hi;

  // Earliest interval still holding an open segment, as a balanced tree
  // whose last level follows a register
  logic                   first_any;
  logic [1:0][PAIR_W-1:0] first_half;

  always_comb begin
    logic [WIN-1:0][PAIR_W-1:0] level;
    first_any = 1'b0;
    for (int i = 0; i < WIN; i++) begin
      level[i]  = win[i].valid ? win[i].first : '1;
      first_any = first_any || win[i].valid;
    end
    for (int width = WIN / 2; width >= 2; width = width / 2) begin
      for (int i = 0; i < width; i++) begin
        level[i] = (level[2*i+1] < level[2*i]) ? level[2*i+1] : level[2*i];
      end
    end
    first_half = {level[1], level[0]};
  end

  assign lim_min = (lim_first[1] < lim_first[0]) ? lim_first[1] : lim_first[0];

  // Segment event from the picked entry. The row span takes a cycle of its
  // own, since the pick's multiplexer and the subtraction fill one.
  logic signed [13:0]     span;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state    <= S_IDLE;
      running  <= 1'b0;
      done     <= 1'b0;
      ev_valid <= 1'b0;
      for (int i = 0; i < WIN; i++) begin
        win[i].valid <= 1'b0;
      end
    end else begin
      done <= 1'b0;
      if (ev_ready) begin
        ev_valid <= 1'b0;
      end

      case (state)
        S_IDLE: begin
          if (start) begin
            running    <= 1'b1;
            fbit       <= start_fbit;
            line       <= '0;
            line_first <= 1'b1;
            state      <= (cfg_out_h == 12'd0) ? S_FRAME_END : S_WAIT;
          end
        end

        S_WAIT: begin
          if (pt_count != 2'd0) begin
            if (line_first) begin
              prev_pt     <= next_pt;
              x_left      <= next_place.x;
              size_left   <= next_place.size;
              cap_left    <= next_place.cap;
              line_first  <= 1'b0;
              touched_any <= 1'b0;
              limit_any   <= 1'b0;
            end else begin
              right_pt      <= next_pt;
              x_right       <= next_place.x;
              size_right    <= next_place.size;
              cap_right     <= next_place.cap;
              last_interval <= next_place.last;
              state         <= S_BOUNDS;
            end
          end
        end

        S_BOUNDS: begin
          cmin      <= (prev_pt.xmin < right_pt.xmin) ? (PT_W+1)'(prev_pt.xmin) : (PT_W+1)'(right_pt.xmin);
          cmax      <= (prev_pt.xmax > right_pt.xmax) ? (PT_W+1)'(prev_pt.xmax) : (PT_W+1)'(right_pt.xmax);
          rmin      <= (prev_pt.ymin < right_pt.ymin) ? (PT_W+1)'(prev_pt.ymin) : (PT_W+1)'(right_pt.ymin);
          rmax      <= (prev_pt.ymax > right_pt.ymax) ? (PT_W+1)'(prev_pt.ymax) : (PT_W+1)'(right_pt.ymax);
          rel_right <= last_interval ? x_right[11:1] : x_right[11:1] - 1'b1;
          state     <= S_MARGIN;
        end

        S_MARGIN: begin
          cmin  <= cmin - (PT_W+1)'(1);
          cmax  <= cmax + (PT_W+1)'(2);
          rmin  <= rmin - (PT_W+1)'(2);
          rmax  <= rmax + (PT_W+1)'(2);
          state <= S_CLIP;
        end

        S_CLIP: begin
          none   <= (cmax < 0) || (cmin >= (PT_W+1)'($signed({1'b0, cfg_src_w})));
          col_lo <= (cmin < 0) ? 9'd0 : 9'(cmin >>> 3);
          col_hi <= (cmax >= (PT_W+1)'($signed({1'b0, cfg_src_w}))) ? 9'((cfg_src_w - 12'd1) >> 3) : 9'(cmax >>> 3);
          row_lo <= (rmin < 0) ? 12'd0 : (rmin > 4095) ? 12'd4095 : 12'(rmin);
          row_hi <= (rmax >= (PT_W+1)'($signed({1'b0, cfg_src_h}))) ? $signed({1'b0, cfg_src_h - 12'd1})
                  : (rmax < 0) ? -13'sd1 : 13'(rmax);
          state  <= S_SEG;
        end

        S_SEG: begin
          seg_a        <= seg_of(col_lo);
          seg_b        <= seg_of(col_hi);
          column       <= seg_of(col_lo);
          closing_line <= 1'b0;
          if (none) begin
            ctx   <= CTX_INTERVAL;
            state <= S_LIMIT_FIND;
          end else begin
            state <= S_WIDTH;
          end
        end

        // An interval over more than eight columns is taken again with half
        // the step, down to a step of 2.
        S_WIDTH: begin
          ctx <= CTX_BELOW;
          if ((seg_b - seg_a > SEGCOL_W'(7)) && (size_left > 12'd2)) begin
            state <= S_HALVE;
          end else begin
            state <= S_CLOSE_MASK;
          end
        end

        S_HALVE: begin
          size_left <= halved(size_left[11:1]);
          state     <= S_WAIT;
        end

        // Segments left below the interval close in column order.
        S_CLOSE_MASK: begin
          below_q <= below;
          state   <= S_CLOSE_FIND;
        end

        S_CLOSE_FIND: begin
          low_pair_q <= low_pair;
          if (|below_q) begin
            state <= S_CLOSE_PICK;
          end else if (closing_line) begin
            state <= S_LINE_END;
          end else begin
            state <= S_COLUMN;
          end
        end

        S_CLOSE_PICK: begin
          pick  <= {low_half, low_pair_q[low_half].index};
          state <= S_CLOSE_SPAN;
        end

        S_CLOSE_SPAN: begin
          span  <= 14'(win[pick].hi) - 14'($signed({1'b0, win[pick].lo}));
          state <= S_CLOSE_EMIT;
        end

        S_CLOSE_EMIT: begin
          if (out_free) begin
            win[pick].valid <= 1'b0;
            if (span >= 0) begin
              ev_valid <= 1'b1;
              ev_limit <= 1'b0;
              ev_pos   <= {fbit, line, win[pick].rel};
              ev_sc    <= win[pick].col;
              ev_lo    <= win[pick].lo;
              ev_n     <= (span >= 14'sd11) ? 4'd12 : 4'(span + 14'sd1);
            end
            state <= S_LIMIT_FIND;
          end
        end

        S_COLUMN: begin
          for (int i = 0; i < WIN; i++) begin
            if (hit[i]) begin
              win[i].lo  <= (row_lo < win[i].lo) ? row_lo : win[i].lo;
              win[i].hi  <= (row_hi > win[i].hi) ? row_hi : win[i].hi;
              win[i].rel <= rel_right;
            end
            if (fill[i] && !col_match && !col_closed) begin
              win[i] <= '{1'b1, column, row_lo, row_hi, rel_right, x_left[11:1]};
            end
          end
          if (!col_match && !col_closed && !col_free) begin
            // Window full: close the lowest open segment and retry.
            ctx   <= CTX_FORCED;
            state <= S_CLOSE_MASK;
          end else if (column == seg_b) begin
            touched_any <= 1'b1;
            touched_lo  <= (!touched_any || seg_a < touched_lo) ? seg_a : touched_lo;
            touched_hi  <= (!touched_any || seg_b > touched_hi) ? seg_b : touched_hi;
            ctx         <= CTX_INTERVAL;
            state       <= S_LIMIT_FIND;
          end else begin
            column <= column + 1'b1;
          end
        end

        S_LIMIT_FIND: begin
          lim_open  <= first_any;
          lim_first <= first_half;
          state     <= S_LIMIT_CAND;
        end

        // Up to the earliest open segment's first pair, and never into an
        // interval whose columns are not all entered yet.
        S_LIMIT_CAND: begin
          if (lim_open) begin
            cand_ok <= (lim_min != '0);
            cand    <= lim_min - 1'b1;
          end else begin
            case (ctx)
              CTX_INTERVAL: begin
                cand_ok <= 1'b1;
                cand    <= last_interval ? PAIR_W'(cfg_out_w[11:1] - 11'd1) : x_right[11:1] - 1'b1;
              end
              CTX_LINE: begin
                cand_ok <= 1'b1;
                cand    <= PAIR_W'(cfg_out_w[11:1] - 11'd1);
              end
              default: begin
                cand_ok <= (x_left[11:1] != '0);
                cand    <= x_left[11:1] - 1'b1;
              end
            endcase
          end
          state <= S_LIMIT_EMIT;
        end

        S_LIMIT_EMIT: begin
          if (out_free) begin
            if (cand_ok && (!limit_any || cand > limit_last)) begin
              limit_any  <= 1'b1;
              limit_last <= cand;
              ev_valid   <= 1'b1;
              ev_limit   <= 1'b1;
              ev_pos     <= {fbit, line, cand};
            end
            case (ctx)
              CTX_FORCED: begin
                state <= S_COLUMN;
              end
              CTX_INTERVAL: begin
                if (!last_interval) begin
                  prev_pt   <= right_pt;
                  x_left    <= x_right;
                  size_left <= size_right;
                  cap_left  <= cap_right;
                  state     <= S_WAIT;
                end else begin
                  closing_line <= 1'b1;
                  ctx          <= CTX_LINE;
                  state        <= S_CLOSE_MASK;
                end
              end
              default: begin
                state <= S_CLOSE_MASK;
              end
            endcase
          end
        end

        S_LINE_END: begin
          line_first <= 1'b1;
          if (line == cfg_out_h - 12'd1) begin
            state <= S_FRAME_END;
          end else begin
            line  <= line + 1'b1;
            state <= S_WAIT;
          end
        end

        S_FRAME_END: begin
          if (!ev_valid || ev_ready) begin
            running <= 1'b0;
            done    <= 1'b1;
            state   <= S_IDLE;
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

endmodule
