// ============================================================================
// ldc_fetch.sv : slot ring, burst requests and residency limit
// ============================================================================
module ldc_fetch
  import ldc_pkg::*;
#(
  // Pending limits, a power of two
  parameter int LIMIT_DEPTH = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,

  // Planner events
  input  logic                 ev_valid,
  output logic                 ev_ready,
  input  logic                 ev_limit,
  input  logic [POS_W-1:0]     ev_pos,
  input  logic [SEGCOL_W-1:0]  ev_sc,
  input  logic [11:0]          ev_lo,
  input  logic [3:0]           ev_n,

  // Lane feedback
  input  logic [POS_W-1:0]     progress_a,
  input  logic [POS_W-1:0]     progress_b,
  input  logic [SLOTS-1:0]     seg_ack_a,
  input  logic [SLOTS-1:0]     seg_ack_b,

  // Buffer geometry, base bits 11:0 and stride bits 3:0 ignored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [AXI_AW-1:0]    cfg_base,
  input  logic [15:0]          cfg_stride,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [POS_W-1:0]     res_limit,

  // Burst requests
  output logic                 br_valid,
  input  logic                 br_ready,
  output logic [AXI_AW-1:0]    br_addr,
  output logic [7:0]           br_len,
  output logic [7:0]           br_stage_addr,

  // Segment descriptor
  output logic                 sd_valid,
  input  logic                 sd_ready,
  output logic [SLOT_W-1:0]    sd_slot,
  output logic [LINE_W:0]      sd_fbit_line,
  output logic [SEGCOL_W-1:0]  sd_sc,
  output logic [11:0]          sd_lo,
  output logic [3:0]           sd_n,
  output logic [1:0]           sd_area,

  input  logic [2:0]           area_free,
  output logic                 idle
);

  localparam int SEQ_W = 5;
  localparam int LIM_W = $clog2(LIMIT_DEPTH);

  typedef enum logic [2:0] {
    S_IDLE,
    S_PREP,
    S_ISSUE,
    S_DESC,
    S_LIMIT
  } state_t;

  // Progress at or after a release point of its own frame. A release point
  // of the other frame bit lies in the next frame.
  function automatic logic passed_by(input logic [POS_W-1:0] progress, input logic [POS_W-1:0] point);
    return (progress[POS_W-1] == point[POS_W-1]) && (progress[POS_W-2:0] >= point[POS_W-2:0]);
  endfunction

  state_t               state;
  logic                 take_segment;
  logic                 take_limit;
  logic                 limit_go;
  logic                 limit_settled;
  logic                 limit_clear;
  logic                 limit_forward;
  logic                 allocate;
  logic                 burst_take;

  // ------------------------------------------------------------------------
  // Segment being prepared
  // ------------------------------------------------------------------------
  logic [PAIR_W-1:0]    seg_pair;
  logic [11:0]          mul_bits;
  logic [3:0]           mul_steps;
  logic                 addr_ready;
  logic                 allocated;

  logic [AXI_AW-1:0]    row_addr;
  logic [7:0]           row_stage;
  logic [3:0]           rows_left;
  logic                 split_second;
  logic                 row_split;
  logic [7:0]           first_beats;
  logic [27:0]          stride;

  // The stride comes from the configuration copy at the spine's middle. It
  // changes only with the copy, at least seven cycles before the planners
  // start the frame, so a register beside the row adder costs nothing.
  logic [11:0] stride_words;

  // Kept, so that synthesis does not merge the two fetch units' equal copies
  // and the RTL comparison of sign-off pairs each by name.
  (* keep *)
  always_ff @(posedge clk) begin
    stride_words <= cfg_stride[15:4];
  end

  assign stride = 28'({stride_words, 4'b0});

  // ------------------------------------------------------------------------
  // Slot ring and acknowledge frontier
  // ------------------------------------------------------------------------
  logic [SLOT_W-1:0]    alloc_slot;
  logic [SEQ_W-1:0]     alloc_seq;
  logic [SLOT_W-1:0]    ack_slot;
  logic [SEQ_W-1:0]     ack_seq;
  logic [SLOTS-1:0]     pend_a;
  logic [SLOTS-1:0]     pend_b;
  logic [SLOTS-1:0]     slot_busy;
  logic [SLOTS-1:0]     slot_seen_a;
  logic [SLOTS-1:0]     slot_seen_b;
  logic                 release_lane;
  logic [POS_W-1:0]     release_progress;
  // Packed, so that synthesis keeps it as registers rather than a memory
  // that it would widen and rename.
  logic [SLOTS-1:0][POS_W-1:0] slot_release;
  logic [POS_W-1:0]     held_pos;
  logic                 frame_fbit;
  logic                 frame_clear;

  logic [SEQ_W-1:0]     outstanding;
  logic                 slot_ok;
  logic                 frontier_step;

  // Stop of the ring and the raised limit that ends it
  logic                 stop_seen;
  logic [POS_W-1:0]     stop_release;
  logic                 raise;
  logic                 prep_fresh;
  logic                 prep_passed;
  logic                 skip;

  // ------------------------------------------------------------------------
  // Staging areas
  // ------------------------------------------------------------------------
  logic [1:0]           area_ptr;
  logic [2:0]           area_busy;

  // ------------------------------------------------------------------------
  // Pending limits
  // ------------------------------------------------------------------------
  logic [POS_W-1:0]     lim_pos [LIMIT_DEPTH];
  logic [SEQ_W-1:0]     lim_tag [LIMIT_DEPTH];
  logic [LIM_W-1:0]     lim_head;
  logic [LIM_W-1:0]     lim_tail;
  logic [LIM_W:0]       lim_count;
  logic [LIM_W-1:0]     lim_last;
  logic                 lim_merge;
  logic                 lim_push;
  logic                 lim_pop;
  logic [SEQ_W-1:0]     lim_wait;
  logic [POS_W-1:0]     lim_newest;
  logic                 lim_take;

  // ------------------------------------------------------------------------
  // Event intake
  // ------------------------------------------------------------------------
  assign ev_ready     = (state == S_IDLE);
  assign take_segment = ev_valid && ev_ready && !ev_limit;
  assign take_limit   = ev_valid && ev_ready && ev_limit;

  // A limit that follows no new segment replaces the newest entry. So does
  // any limit when the queue is full, which only delays the older limit.
  // A limit behind the newest of its frame is dropped. The first limit of a
  // frame waits until both lanes stand on the newest limit, the last pair of
  // the frame before, because a lane would read it as behind from any
  // earlier pair of a one-line frame. The queue is empty then, so a merge
  // never joins two frames.
  logic lim_next_frame;

  assign limit_go       = (state == S_LIMIT) && limit_settled && limit_clear;
  assign lim_next_frame = (held_pos[POS_W-1] != lim_newest[POS_W-1]);
  assign lim_last       = lim_tail - 1'b1;
  assign lim_merge      = (lim_count != '0) &&
                          ((lim_tag[lim_last] == alloc_seq) || (lim_count == (LIM_W+1)'(LIMIT_DEPTH)));
  assign lim_take       = limit_go && limit_forward;
  assign lim_push       = lim_take && !lim_merge;

  // A limit's compares are registered and taken from the second cycle in
  // S_LIMIT. The held limit and the newest one stand still there, and a
  // late progress compare only delays the limit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      limit_settled <= 1'b0;
      limit_clear   <= 1'b0;
      limit_forward <= 1'b0;
    end else begin
      limit_settled <= (state == S_LIMIT) && !limit_go;
      limit_clear   <= frame_clear && (!lim_next_frame || ((progress_a == lim_newest) && (progress_b == lim_newest)));
      limit_forward <= lim_next_frame || (held_pos[POS_W-2:0] >= lim_newest[POS_W-2:0]);
    end
  end

  // The head leaves only in cycles without a new limit, so a merge never
  // writes an entry that is leaving.
  assign lim_wait = lim_tag[lim_head] - ack_seq;
  assign lim_pop  = (lim_count != '0) && (lim_wait == '0 || lim_wait[SEQ_W-1]) && !limit_go;

  // ------------------------------------------------------------------------
  // Slot and area availability
  // ------------------------------------------------------------------------
  assign outstanding   = alloc_seq - ack_seq;
  assign frontier_step = (outstanding != '0) && !pend_a[ack_slot] && !pend_b[ack_slot];
  assign slot_ok       = (outstanding < SEQ_W'(SLOTS)) && !slot_busy[alloc_slot] && frame_clear;
  assign allocate      = (state == S_PREP) && !allocated && slot_ok && !area_busy[area_ptr]
                      && !prep_fresh && !prep_passed;
  assign skip          = (state == S_PREP) && !allocated && !prep_fresh && prep_passed;

  // ------------------------------------------------------------------------
  // Control
  // ------------------------------------------------------------------------
  // The issue starts from the registered allocation, because the slot and
  // lead checks ahead of it fill a cycle. It costs a cycle only when the
  // slot frees after the row address is formed.
  assign addr_ready = allocated && (mul_steps == '0);
  assign br_valid   = (state == S_ISSUE);
  assign burst_take = br_valid && br_ready;
  assign sd_valid   = (state == S_DESC);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_IDLE;
    end else begin
      case (state)
        S_IDLE: begin
          if (take_segment) begin
            state <= S_PREP;
          end else if (take_limit) begin
            state <= S_LIMIT;
          end
        end
        S_LIMIT: begin
          if (limit_go) begin
            state <= S_IDLE;
          end
        end
        S_PREP: begin
          if (skip) begin
            state <= S_IDLE;
          end else if (addr_ready) begin
            state <= S_ISSUE;
          end
        end
        S_ISSUE: begin
          if (burst_take && (rows_left == 4'd1) && (split_second || !row_split)) begin
            state <= S_DESC;
          end
        end
        S_DESC: begin
          if (sd_ready) begin
            state <= S_IDLE;
          end
        end
        default: begin
          state <= S_IDLE;
        end
      endcase
    end
  end

  // ------------------------------------------------------------------------
  // Segment fields
  // ------------------------------------------------------------------------
  // Segment fields, qualified by the state. A limit event holds its position
  // in the same register.
  always_ff @(posedge clk) begin
    if (take_segment || take_limit) begin
      seg_pair     <= ev_pos[PAIR_W-1:0];
      sd_fbit_line <= ev_pos[POS_W-1:PAIR_W];
    end
    if (take_segment) begin
      sd_sc        <= ev_sc;
      sd_lo        <= ev_lo;
      sd_n         <= ev_n;
    end
    if (allocate) begin
      sd_slot <= alloc_slot;
      sd_area <= area_ptr;
    end
  end

  // ------------------------------------------------------------------------
  // Row address
  // ------------------------------------------------------------------------
  // The first row's address is formed in row_addr over fifteen cycles that
  // overlap the wait for a slot: lo * STRIDE by shift and add, most
  // significant bit first, then 64 sc, 32 sc and BASE on the row adder.
  logic [AXI_AW-1:0] row_addend;
  logic [AXI_AW-1:0] row_advance;
  logic [28:0]       row_horner;
  logic [3:0]        steps_next;
  logic              step_horner;

  assign row_split   = (row_addr[11:4] >= 8'd251);
  assign first_beats = 8'd0 - row_addr[11:4];
  assign row_horner  = {row_addr[27:0], 1'b0} + (mul_bits[11] ? 29'(stride) : 29'd0);
  assign row_advance = row_addr + row_addend;

  always_comb begin
    if (take_segment) begin
      steps_next = 4'd15;
    end else if ((state == S_PREP) && (mul_steps != '0)) begin
      steps_next = mul_steps - 1'b1;
    end else begin
      steps_next = mul_steps;
    end
  end

  // The step decode and the row adder's addend are registered one step
  // ahead, so both adders start from flip-flops.
  always_ff @(posedge clk) begin
    case (steps_next)
      4'd3:    row_addend <= AXI_AW'({sd_sc, 6'b0});
      4'd2:    row_addend <= AXI_AW'({sd_sc, 5'b0});
      4'd1:    row_addend <= {cfg_base[AXI_AW-1:12], 12'b0};
      default: row_addend <= AXI_AW'(stride);
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mul_steps    <= '0;
      step_horner  <= 1'b0;
      split_second <= 1'b0;
    end else begin
      mul_steps   <= steps_next;
      step_horner <= (steps_next > 4'd3);

      if (burst_take) begin
        split_second <= row_split && !split_second;
      end
    end
  end

  // Row fields, qualified by the state
  always_ff @(posedge clk) begin
    if (take_segment) begin
      mul_bits <= ev_lo;
      row_addr <= '0;
    end else if ((state == S_PREP) && (mul_steps != '0)) begin
      mul_bits <= {mul_bits[10:0], 1'b0};
      row_addr <= step_horner ? AXI_AW'(row_horner) : row_advance;
    end else if (burst_take && (split_second || !row_split)) begin
      row_addr  <= row_advance;
      row_stage <= row_stage + 8'd6;
      rows_left <= rows_left - 1'b1;
    end

    if (allocate) begin
      row_stage <= (area_ptr == 2'd0) ? 8'd0 : (area_ptr == 2'd1) ? 8'd72 : 8'd144;
      rows_left <= sd_n;
    end
  end

  // ------------------------------------------------------------------------
  // Bursts
  // ------------------------------------------------------------------------
  // A row whose six beats cross a 4 KB boundary is split: the first burst
  // takes the beats up to the boundary, the second starts on it.
  always_comb begin
    if (split_second) begin
      br_addr       = {row_addr[AXI_AW-1:12] + 1'b1, 12'b0};
      br_len        = 8'd5 - first_beats;
      br_stage_addr = row_stage + first_beats;
    end else begin
      br_addr       = row_addr;
      br_len        = row_split ? first_beats - 8'd1 : 8'd5;
      br_stage_addr = row_stage;
    end
  end

  // ------------------------------------------------------------------------
  // Slot allocation
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_slot <= '0;
      alloc_seq  <= '0;
      allocated  <= 1'b0;
      area_ptr   <= '0;
    end else begin
      if (allocate) begin
        alloc_slot <= (alloc_slot == SLOT_W'(SLOTS - 1)) ? '0 : alloc_slot + 1'b1;
        alloc_seq  <= alloc_seq + 1'b1;
        area_ptr   <= (area_ptr == 2'd2) ? 2'd0 : area_ptr + 1'b1;
      end

      if (allocate) begin
        allocated <= 1'b1;
      end else if (state == S_IDLE) begin
        allocated <= 1'b0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Slot release
  // ------------------------------------------------------------------------
  // A release point compares as passed for one frame of positions only,
  // which may be a single progress value, so a slot tested only when the
  // ring comes back to it could stay busy for good. Every busy slot is
  // therefore compared with the two lanes' progress in turn, one lane per
  // cycle from a register, and each lane's pass is kept until the slot is
  // freed. A progress value lasts three cycles at least, so it is compared
  // with every slot and frees its slots by the third edge after it arrives.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_lane     <= 1'b0;
      release_progress <= '1;
    end else begin
      release_lane     <= !release_lane;
      release_progress <= release_lane ? progress_a : progress_b;
    end
  end

  for (genvar s = 0; s < SLOTS; s++) begin : g_release
    logic passed;
    logic seen_a;
    logic seen_b;

    assign passed = passed_by(release_progress, slot_release[s]);
    assign seen_a = slot_seen_a[s] || (passed && !release_lane);
    assign seen_b = slot_seen_b[s] || (passed && release_lane);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        slot_busy[s]   <= 1'b0;
        slot_seen_a[s] <= 1'b0;
        slot_seen_b[s] <= 1'b0;
      end else if (allocate && (alloc_slot == SLOT_W'(s))) begin
        slot_busy[s]   <= 1'b1;
        slot_seen_a[s] <= 1'b0;
        slot_seen_b[s] <= 1'b0;
      end else if (slot_busy[s]) begin
        slot_seen_a[s] <= seen_a;
        slot_seen_b[s] <= seen_b;
        if (seen_a && seen_b) begin
          slot_busy[s] <= 1'b0;
        end
      end
    end

    // The release point is written throughout the wait for a free slot's
    // allocation, not only in the allocating cycle, so that the slot and
    // lead checks stay out of its enable. A slot's release point is read
    // only while the slot is busy, and the held position stands still in
    // S_PREP, so the allocated slot holds the same value either way.
    always_ff @(posedge clk) begin
      if ((state == S_PREP) && !allocated && !slot_busy[s] && (alloc_slot == SLOT_W'(s))) begin
        slot_release[s] <= held_pos;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Planner lead
  // ------------------------------------------------------------------------
  // The first segment or limit of a frame waits until both lanes' progress
  // has left the frame bit it carries, that is, until both lanes have passed
  // the first pair of the frame before. Progress lags issue down to the
  // cache read, and a point two frames ahead of it would compare as passed.
  assign held_pos    = {sd_fbit_line, seg_pair};
  assign frame_clear = (held_pos[POS_W-1] == frame_fbit) ||
                       ((progress_a[POS_W-1] != held_pos[POS_W-1]) && (progress_b[POS_W-1] != held_pos[POS_W-1]));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_fbit <= 1'b1;
    end else if (allocate || limit_go) begin
      frame_fbit <= held_pos[POS_W-1];
    end
  end

  // ------------------------------------------------------------------------
  // Acknowledges and frontier
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pend_a   <= '0;
      pend_b   <= '0;
      ack_slot <= '0;
      ack_seq  <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (allocate && (alloc_slot == SLOT_W'(s))) begin
          pend_a[s] <= 1'b1;
          pend_b[s] <= 1'b1;
        end else begin
          if (seg_ack_a[s]) begin
            pend_a[s] <= 1'b0;
          end
          if (seg_ack_b[s]) begin
            pend_b[s] <= 1'b0;
          end
        end
      end

      if (frontier_step) begin
        ack_slot <= (ack_slot == SLOT_W'(SLOTS - 1)) ? '0 : ack_slot + 1'b1;
        ack_seq  <= ack_seq + 1'b1;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Staging areas
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      area_busy <= '0;
    end else begin
      for (int a = 0; a < 3; a++) begin
        if (allocate && (area_ptr == 2'(a))) begin
          area_busy[a] <= 1'b1;
        end else if (area_free[a]) begin
          area_busy[a] <= 1'b0;
        end
      end
    end
  end

  // ------------------------------------------------------------------------
  // Limit queue
  // ------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lim_head  <= '0;
      lim_tail  <= '0;
      lim_count <= '0;
    end else begin
      if (lim_push) begin
        lim_tail <= lim_tail + 1'b1;
      end
      if (lim_pop) begin
        lim_head <= lim_head + 1'b1;
      end
      if (lim_push && !lim_pop) begin
        lim_count <= lim_count + 1'b1;
      end else if (lim_pop && !lim_push) begin
        lim_count <= lim_count - 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (lim_take) begin
      lim_pos[lim_merge ? lim_last : lim_tail] <= held_pos;
      lim_tag[lim_merge ? lim_last : lim_tail] <= alloc_seq;
    end
  end

  // ------------------------------------------------------------------------
  // Ring stop
  // ------------------------------------------------------------------------
  // Segments that close out of the order in which their intervals need them
  // can leave a segment waiting for a slot whose release point lies after
  // every limit sent before it. With every earlier segment acknowledged, no
  // limit pending and both lanes' progress on the limit in force, nothing
  // else can free that slot. The limit is then raised to the slot's release
  // point. The lanes run on to it and read the taps of segments that are not
  // resident by rule 2, and the slot is freed. The waiting segment and those
  // after it take their slots only once both lanes have passed the raised
  // limit, so no lane reads a segment before its acknowledge.
  //
  // The stop is sampled into registers, and the raise follows a cycle
  // later. The stop holds until the raise, since every term stands still
  // while the segment waits, and a raise to a passed release point is
  // excluded by the compare, so a sample taken before a raise raises nothing
  // the cycle after. A segment that is not fetched raises nothing.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop_seen <= 1'b0;
    end else begin
      stop_seen <= (state == S_PREP) && !allocated && !prep_fresh && !prep_passed && frame_clear
                && slot_busy[alloc_slot]
                && (outstanding == '0) && (lim_count == '0)
                && (progress_a == res_limit) && (progress_b == res_limit);
    end
    stop_release <= slot_release[alloc_slot];
  end

  assign raise = stop_seen && !passed_by(res_limit, stop_release);

  // A segment whose release point the limit in force has passed is not
  // fetched, since its line may be behind both lanes, and a slot headed for
  // a line that the lanes have left would keep its entry valid. Only a raise
  // passes a release point of a segment not yet taken. The compare is
  // registered, so the first cycle of a segment's wait allocates nothing. A
  // raise changes the limit only while the slot it frees is still busy, and
  // the slot frees only after both lanes' progress has moved, which takes
  // more cycles than the compare. The compare counts only with the frame
  // clear, because the limit in force can be two frames behind the first
  // segment of a frame and carry its frame bit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prep_fresh <= 1'b0;
    end else begin
      prep_fresh <= take_segment;
    end
    prep_passed <= passed_by(res_limit, held_pos) && frame_clear;
  end

  // Limits are taken in order, so res_limit never moves backwards. A raise
  // comes only with the queue empty, and becomes the newest limit, so that
  // a later limit behind it is dropped.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lim_newest <= '1;
      res_limit  <= '1;
    end else begin
      if (raise) begin
        lim_newest <= stop_release;
        res_limit  <= stop_release;
      end else begin
        if (lim_take) begin
          lim_newest <= held_pos;
        end
        if (lim_pop) begin
          res_limit <= lim_pos[lim_head];
        end
      end
    end
  end

  assign idle = (state == S_IDLE) && (outstanding == '0) && (lim_count == '0);

endmodule
