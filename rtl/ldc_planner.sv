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
  localparam int PT_W  = 14;
  localparam int DEPTH = 2;

  // An interval spans STEP output pixels, about STEP * SRC_W / OUT_W source
  // columns plus the footprint and the color spread. At the reset STEP of 48
  // and a 1152-column buffer that is under 40 columns, so at most three
  // segments are open at once and four entries leave one spare. If a wider
  // interval finds the window full, the lowest open segment is closed early.
  localparam int WIN   = 4;

  typedef struct packed {
    logic signed [PT_W-1:0] xmin;
    logic signed [PT_W-1:0] xmax;
    logic signed [PT_W-1:0] ymin;
    logic signed [PT_W-1:0] ymax;
  } point_t;

  typedef struct packed {
    logic                 valid;
    logic [SEGCOL_W-1:0]  col;
    logic [11:0]          lo;
    logic signed [12:0]   hi;
    logic [PAIR_W-1:0]    rel;
    logic [PAIR_W-1:0]    first;
  } entry_t;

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

  // --------------------------------------------------------------------------
  // Frame state
  // --------------------------------------------------------------------------
  logic       running;
  logic       gen_active;
  logic [1:0] reserved;
  logic       pop;

  assign busy = running;

  // --------------------------------------------------------------------------
  // Map requests: three colors per point, points of each line in order
  // --------------------------------------------------------------------------
  logic [11:0] rq_line;
  logic [11:0] rq_lines_left;
  logic [11:0] rq_x;
  logic [1:0]  rq_color;
  logic        rq_take;
  logic        rq_last_x;
  logic [11:0] rq_x_step;
  logic        rq_step_last;

  assign rq_take       = map_req_valid && map_req_ready;
  assign map_req_x     = rq_x;
  assign map_req_y     = rq_line;
  assign map_req_color = rq_color;
  assign map_req_tag   = {6'd0, rq_color};

  // Next point, one cycle behind rq_x; requests are never taken back to back.
  always_ff @(posedge clk) begin
    rq_step_last <= (13'(rq_x) + 13'(cfg_step) >= 13'(cfg_out_w - 12'd1));
    rq_x_step    <= rq_x + cfg_step;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gen_active    <= 1'b0;
      map_req_valid <= 1'b0;
      rq_line       <= '0;
      rq_lines_left <= '0;
      rq_x          <= '0;
      rq_last_x     <= 1'b0;
      rq_color      <= '0;
    end else if (start && !running) begin
      gen_active    <= (cfg_out_h != 12'd0);
      map_req_valid <= 1'b0;
      rq_line       <= '0;
      rq_lines_left <= cfg_out_h;
      rq_x          <= '0;
      rq_last_x     <= 1'b0;
      rq_color      <= '0;
    end else begin
      // A point is requested only while the point buffer has room for it.
      if (gen_active && !map_req_valid && (rq_color != 2'd0 || reserved < 2'(DEPTH)
                                           || (reserved == 2'(DEPTH) && pop))) begin
        map_req_valid <= 1'b1;
      end
      if (rq_take) begin
        map_req_valid <= 1'b0;
        if (rq_color != 2'd2) begin
          rq_color <= rq_color + 2'd1;
        end else begin
          rq_color <= 2'd0;
          if (!rq_last_x) begin
            rq_x      <= rq_step_last ? cfg_out_w - 12'd1 : rq_x_step;
            rq_last_x <= rq_step_last;
          end else begin
            rq_x          <= '0;
            rq_last_x     <= 1'b0;
            rq_lines_left <= rq_lines_left - 12'd1;
            if (rq_lines_left == 12'd1) begin
              gen_active <= 1'b0;
            end else begin
              rq_line <= rq_line + 12'd1;
            end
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
      rs_valid <= map_resp_valid && running;
    end
  end

  always_ff @(posedge clk) begin
    rs_color <= map_resp_tag[1:0];
    rs_xi    <= clamp_pt(map_resp_xs[23:8]);
    rs_yi    <= clamp_pt(map_resp_ys[23:8]);
  end

  point_t [DEPTH-1:0] pt_buf;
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
  end

  always_ff @(posedge clk) begin
    if (!rst_n || (start && !running)) begin
      pt_tail  <= 1'b0;
      pt_head  <= 1'b0;
      pt_count <= '0;
      reserved <= '0;
    end else begin
      if (point_done) begin
        pt_tail <= ~pt_tail;
      end
      if (pop) begin
        pt_head <= ~pt_head;
      end
      pt_count <= pt_count + 2'(point_done) - 2'(pop);
      reserved <= reserved + 2'(rq_take && rq_color == 2'd0) - 2'(pop);
    end
  end

  // --------------------------------------------------------------------------
  // Interval sequencing
  // --------------------------------------------------------------------------
  typedef enum logic [3:0] {
    S_IDLE, S_WAIT, S_BOUNDS, S_MARGIN, S_CLIP, S_SEG, S_CLOSE_FIND, S_CLOSE_SPAN,
    S_CLOSE_EMIT, S_COLUMN, S_LIMIT_FIND, S_LIMIT_CAND, S_LIMIT_EMIT, S_LINE_END, S_FRAME_END
  } state_e;

  state_e                 state;
  logic [LINE_W-1:0]      line;
  logic                   fbit;
  logic                   line_first;
  logic [11:0]            x_left;
  logic [11:0]            x_right;
  logic                   last_interval;
  logic                   closing_line;
  point_t                 prev_pt;
  point_t                 next_pt;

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
  logic [1:0]             pick;

  // Limits
  logic                   limit_any;
  logic [PAIR_W-1:0]      limit_last;
  logic                   lim_open;
  logic [PAIR_W-1:0]      lim_first;
  logic                   cand_ok;
  logic [PAIR_W-1:0]      cand;

  logic [12:0]            x_step;
  logic                   x_step_last;
  logic                   out_free;

  assign out_free    = !ev_valid || ev_ready;

  // The right end of an interval is popped once its bounds are used.
  assign next_pt     = pt_buf[pt_head];
  assign pop         = ((state == S_WAIT) && line_first && (pt_count != 2'd0))
                    || ((state == S_LIMIT_EMIT) && out_free && !closing_line);
  assign x_step      = 13'(x_left) + 13'(cfg_step);
  assign x_step_last = (x_step >= 13'(cfg_out_w - 12'd1));

  // Lowest open segment below a column, and lowest of all, as pairwise trees
  logic [SEGCOL_W:0]      close_below;
  logic [WIN-1:0]         below;
  logic [WIN-1:0]         open_any;
  logic                   low_found;
  logic [1:0]             low_index;
  logic [1:0]             all_low_index;

  assign close_below = closing_line ? {1'b1, {SEGCOL_W{1'b0}}} : {1'b0, seg_a};

  always_comb begin
    for (int i = 0; i < WIN; i++) begin
      open_any[i] = win[i].valid;
      below[i]    = win[i].valid && ({1'b0, win[i].col} < close_below);
    end
  end

  function automatic logic [1:0] lowest(input logic [WIN-1:0] mask, input entry_t [WIN-1:0] w);
    logic       pick01;
    logic       pick23;
    logic       any01;
    logic       any23;
    logic [1:0] i01;
    logic [1:0] i23;
    any01  = mask[0] || mask[1];
    any23  = mask[2] || mask[3];
    pick01 = !mask[0] || (mask[1] && w[1].col < w[0].col);
    pick23 = !mask[2] || (mask[3] && w[3].col < w[2].col);
    i01    = pick01 ? 2'd1 : 2'd0;
    i23    = pick23 ? 2'd3 : 2'd2;
    if (!any01 || (any23 && w[i23].col < w[i01].col)) begin
      return i23;
    end
    return i01;
  endfunction

  assign low_found     = |below;
  assign low_index     = lowest(below, win);
  assign all_low_index = lowest(open_any, win);

  // Column lookup
  logic                   col_match;
  logic [1:0]             col_index;
  logic                   col_free;
  logic [1:0]             free_index;
  logic                   col_closed;

  always_comb begin
    col_match  = 1'b0;
    col_index  = '0;
    col_free   = 1'b0;
    free_index = '0;
    for (int i = 0; i < WIN; i++) begin
      if (win[i].valid && win[i].col == column) begin
        col_match = 1'b1;
        col_index = 2'(i);
      end
      if (!win[i].valid && !col_free) begin
        col_free   = 1'b1;
        free_index = 2'(i);
      end
    end
  end

  assign col_closed = touched_any && column >= touched_lo && column <= touched_hi;

  // Earliest interval still holding an open segment
  logic                   first_any;
  logic [PAIR_W-1:0]      first_min;

  always_comb begin
    logic [PAIR_W-1:0] f01;
    logic [PAIR_W-1:0] f23;
    logic [PAIR_W-1:0] f0;
    logic [PAIR_W-1:0] f1;
    logic [PAIR_W-1:0] f2;
    logic [PAIR_W-1:0] f3;
    f0 = win[0].valid ? win[0].first : '1;
    f1 = win[1].valid ? win[1].first : '1;
    f2 = win[2].valid ? win[2].first : '1;
    f3 = win[3].valid ? win[3].first : '1;
    f01 = (f1 < f0) ? f1 : f0;
    f23 = (f3 < f2) ? f3 : f2;
    first_any = |open_any;
    first_min = (f23 < f01) ? f23 : f01;
  end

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
            x_left     <= '0;
            state      <= (cfg_out_h == 12'd0) ? S_FRAME_END : S_WAIT;
          end
        end

        S_WAIT: begin
          if (pt_count != 2'd0) begin
            if (line_first) begin
              prev_pt     <= next_pt;
              line_first  <= 1'b0;
              touched_any <= 1'b0;
              limit_any   <= 1'b0;
            end else begin
              x_right       <= x_step_last ? cfg_out_w - 12'd1 : x_step[11:0];
              last_interval <= x_step_last;
              state         <= S_BOUNDS;
            end
          end
        end

        S_BOUNDS: begin
          cmin  <= (prev_pt.xmin < next_pt.xmin) ? (PT_W+1)'(prev_pt.xmin) : (PT_W+1)'(next_pt.xmin);
          cmax  <= (prev_pt.xmax > next_pt.xmax) ? (PT_W+1)'(prev_pt.xmax) : (PT_W+1)'(next_pt.xmax);
          rmin  <= (prev_pt.ymin < next_pt.ymin) ? (PT_W+1)'(prev_pt.ymin) : (PT_W+1)'(next_pt.ymin);
          rmax  <= (prev_pt.ymax > next_pt.ymax) ? (PT_W+1)'(prev_pt.ymax) : (PT_W+1)'(next_pt.ymax);
          state <= S_MARGIN;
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
          state        <= none ? S_LIMIT_FIND : S_CLOSE_FIND;
        end

        // Segments left below the interval close in column order.
        S_CLOSE_FIND: begin
          pick <= low_index;
          if (low_found) begin
            state <= S_CLOSE_SPAN;
          end else if (closing_line) begin
            state <= S_LIMIT_FIND;
          end else begin
            state <= S_COLUMN;
          end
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
            state <= S_CLOSE_FIND;
          end
        end

        S_COLUMN: begin
          if (col_match) begin
            win[col_index].lo  <= (row_lo < win[col_index].lo) ? row_lo : win[col_index].lo;
            win[col_index].hi  <= (row_hi > win[col_index].hi) ? row_hi : win[col_index].hi;
            win[col_index].rel <= x_right[11:1];
          end else if (!col_closed) begin
            if (col_free) begin
              win[free_index] <= '{1'b1, column, row_lo, row_hi, x_right[11:1], x_left[11:1]};
            end
          end
          if (!col_match && !col_closed && !col_free) begin
            // Window full: close the lowest open segment and retry.
            pick  <= all_low_index;
            state <= S_CLOSE_SPAN;
          end else if (column == seg_b) begin
            touched_any <= 1'b1;
            touched_lo  <= (!touched_any || seg_a < touched_lo) ? seg_a : touched_lo;
            touched_hi  <= (!touched_any || seg_b > touched_hi) ? seg_b : touched_hi;
            state       <= S_LIMIT_FIND;
          end else begin
            column <= column + 1'b1;
          end
        end

        S_LIMIT_FIND: begin
          lim_open  <= first_any;
          lim_first <= first_min;
          state     <= S_LIMIT_CAND;
        end

        S_LIMIT_CAND: begin
          if (lim_open) begin
            cand_ok <= (lim_first != '0);
            cand    <= lim_first - 1'b1;
          end else begin
            cand_ok <= 1'b1;
            cand    <= last_interval ? PAIR_W'(cfg_out_w[11:1] - 11'd1) : x_right[11:1] - 1'b1;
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
            if (!last_interval) begin
              prev_pt <= next_pt;
              x_left  <= x_right;
              state   <= S_WAIT;
            end else if (!closing_line) begin
              closing_line <= 1'b1;
              state        <= S_CLOSE_FIND;
            end else begin
              state <= S_LINE_END;
            end
          end
        end

        S_LINE_END: begin
          line_first <= 1'b1;
          x_left     <= '0;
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
