// ============================================================================
// ldc_frame_ctrl.sv : frame sequencing, core side of the handshakes
// ============================================================================
module ldc_frame_ctrl
  import ldc_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Register bank, held in the pclk domain during a copy
  input  logic                    enable_sync,
  input  logic [27:0]             snap_base0,
  input  logic [27:0]             snap_base1,
  input  logic [11:0]             snap_stride,
  input  logic [11:0]             snap_src_w,
  input  logic [11:0]             snap_src_h,
  input  logic [11:0]             snap_out_w,
  input  logic [11:0]             snap_out_h,
  input  logic [19:0]             snap_scale,
  input  logic [19:0]             snap_src_cx,
  input  logic [19:0]             snap_src_cy,
  input  logic [10:0]             snap_step,
  input  logic                    snap_fit,

  // Configuration handshake, requesting side
  output logic                    copy_start,
  input  logic                    copy_idle,
  input  logic                    copy_done,
  input  logic                    copy_abort,

  // Status handshake, requesting side
  output logic                    status_start,
  input  logic                    status_idle,
  input  logic [4:0]              status_flags,
  input  logic [7:0]              status_lat_max,
  output logic [109:0]            status_hold,

  // Table handshake, serving side
  input  logic                    table_take,
  output logic                    table_served,
  input  logic                    table_we_hold,
  input  logic [7:0]              table_addr_hold,
  input  logic [31:0]             table_wdata_hold,
  output logic [31:0]             table_rdata_hold,

  // Working configuration
  output logic [AXI_AW-1:0]       cfg_base0,
  output logic [AXI_AW-1:0]       cfg_base1,
  output logic [15:0]             cfg_stride,
  output logic [11:0]             cfg_src_w,
  output logic [11:0]             cfg_src_h,
  output logic [11:0]             cfg_out_w,
  output logic [11:0]             cfg_out_h,
  output logic [19:0]             cfg_scale,
  output logic [19:0]             cfg_src_cx,
  output logic [19:0]             cfg_src_cy,
  output logic [11:0]             cfg_step,

  // Fitter
  output logic                    fit_start,
  input  logic                    fit_busy,
  input  logic                    fit_done,
  input  logic                    coef_valid,
  input  logic                    coef_eye,
  input  logic [CFG_AW-1:0]       coef_addr,
  input  logic [CFG_DW-1:0]       coef_data,
  output logic                    tbl_req,
  output logic                    tbl_we,
  output logic [7:0]              tbl_addr,
  output logic [31:0]             tbl_wdata,
  input  logic                    tbl_done,
  input  logic [31:0]             tbl_rdata,

  // Map unit coefficient sets, index eye then color
  output logic [1:0][2:0][15:0]   cf_cx,
  output logic [1:0][2:0][15:0]   cf_cy,
  output logic [1:0][2:0][23:0]   cf_k1,
  output logic [1:0][2:0][23:0]   cf_k2,
  output logic [1:0][2:0][23:0]   cf_k3,
  output logic [1:0][2:0][23:0]   cf_p1,
  output logic [1:0][2:0][23:0]   cf_p2,

  // Lane configuration buses, one per lane
  output logic [3:0]              lane_cfg_valid,
  output logic [3:0][CFG_AW-1:0]  lane_cfg_addr,
  output logic [3:0][CFG_DW-1:0]  lane_cfg_data,

  // Planners and fetch units
  output logic                    plan_start,
  output logic                    plan_fbit,
  input  logic [1:0]              plan_done,
  input  logic [1:0]              plan_busy,
  input  logic [1:0]              fetch_idle,

  // First R sample of a frame seen at each lane's output
  input  logic [3:0]              lane_sof,

  // Counters
  input  logic                    lane0_issue
);

  typedef enum logic [2:0] {
    FRAME_IDLE,
    FRAME_COPY,
    FRAME_FIT_START,
    FRAME_FIT,
    FRAME_WORDS,
    FRAME_PLAN
  } frame_state_t;

  frame_state_t frame_state;
  logic [2:0]   word_index;
  logic [1:0]   plan_pending;
  logic [31:0]  frame_count;
  logic [31:0]  perf_cycles;
  logic [31:0]  perf_issue;
  logic         frame_go;
  logic         busy;
  logic         copy_clk;
  logic [1:0]   coef_clk;
  logic         table_done_q;
  logic [3:0]   lane_adopted;
  logic         fit_valid;
  logic         copy_taken;
  logic         copy_dropped;

  // Configuration copy
  logic [27:0]  copy_base0;
  logic [27:0]  copy_base1;
  logic [11:0]  copy_stride;
  logic [10:0]  copy_step;

  // ==========================================================================
  // Copy events
  // ==========================================================================
  // The handshake's done and abort are registered before their wide fanout.
  // The snapshot holds for a whole pclk period after the acknowledge rises,
  // so it is still settled a cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      copy_taken   <= 1'b0;
      copy_dropped <= 1'b0;
    end else begin
      copy_taken   <= copy_done;
      copy_dropped <= copy_abort;
    end
  end

  // ==========================================================================
  // Frame sequence
  // ==========================================================================
  // A frame also waits for both fetch units to drain, because they read the
  // buffer base and stride until their last burst is issued. It waits as
  // well until every lane has shown the first sample of the frame before,
  // because a lane adopts its shadow registers only at that sample, and a
  // frame shorter than the planner's lead would otherwise have them written
  // again before they are adopted.
  assign frame_go = enable_sync
                 && copy_idle
                 && (plan_pending == 2'b00)
                 && (plan_busy == 2'b00)
                 && (fetch_idle == 2'b11)
                 && (lane_adopted == 4'hF)
                 && !fit_busy;

  assign busy = (frame_state != FRAME_IDLE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_state  <= FRAME_IDLE;
      word_index   <= '0;
      copy_start   <= 1'b0;
      fit_start    <= 1'b0;
      plan_start   <= 1'b0;
      plan_fbit    <= 1'b0;
      plan_pending <= '0;
      frame_count  <= '0;
    end else begin
      copy_start <= 1'b0;
      fit_start  <= 1'b0;
      plan_start <= 1'b0;

      if (plan_start) begin
        plan_fbit <= !plan_fbit;
      end

      for (int e = 0; e < 2; e++) begin
        if (plan_done[e]) begin
          plan_pending[e] <= 1'b0;
        end
      end

      case (frame_state)
        FRAME_IDLE: begin
          if (frame_go) begin
            copy_start  <= 1'b1;
            frame_state <= FRAME_COPY;
          end
        end

        FRAME_COPY: begin
          if (copy_taken) begin
            frame_count <= frame_count + 32'd1;
            frame_state <= FRAME_FIT_START;
          end else if (copy_dropped) begin
            frame_state <= FRAME_IDLE;
          end
        end

        FRAME_FIT_START: begin
          if (snap_fit || !fit_valid) begin
            fit_start   <= 1'b1;
            frame_state <= FRAME_FIT;
          end else begin
            word_index  <= '0;
            frame_state <= FRAME_WORDS;
          end
        end

        FRAME_FIT: begin
          if (fit_done) begin
            word_index  <= '0;
            frame_state <= FRAME_WORDS;
          end
        end

        FRAME_WORDS: begin
          word_index <= word_index + 3'd1;
          if (word_index == 3'd5) begin
            plan_start   <= 1'b1;
            plan_pending <= 2'b11;
            frame_state  <= FRAME_PLAN;
          end
        end

        FRAME_PLAN: begin
          if (plan_pending == 2'b00) begin
            frame_state <= FRAME_IDLE;
          end
        end

        default: begin
          frame_state <= FRAME_IDLE;
        end
      endcase
    end
  end

  // The coefficients of the last fit stay in the lanes and planners while a
  // table load is open, but there are none to keep after a core reset.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_valid <= 1'b0;
    end else if (fit_done) begin
      fit_valid <= 1'b1;
    end
  end

  // Adoption by the lanes, set after reset so the first frame does not wait
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_adopted <= 4'hF;
    end else if ((frame_state == FRAME_COPY) && copy_taken) begin
      lane_adopted <= '0;
    end else begin
      lane_adopted <= lane_adopted | lane_sof;
    end
  end

  // ==========================================================================
  // Configuration copy
  // ==========================================================================
  ldc_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_taken || !rst_n),
    .test_enable (scan_en),
    .gclk        (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    if (!rst_n) begin
      copy_base0 <= '0;
      copy_base1 <= '0;
      copy_stride <= 12'h120;
      cfg_src_w  <= 12'd1152;
      cfg_src_h  <= 12'd1152;
      cfg_out_w  <= 12'd2400;
      cfg_out_h  <= 12'd2400;
      cfg_scale  <= 20'h37A00;
      cfg_src_cx <= 20'h23F80;
      cfg_src_cy <= 20'h23F80;
      copy_step  <= 11'd24;
    end else if (copy_taken) begin
      copy_base0  <= snap_base0;
      copy_base1  <= snap_base1;
      copy_stride <= snap_stride;
      cfg_src_w   <= snap_src_w;
      cfg_src_h   <= snap_src_h;
      cfg_out_w   <= snap_out_w;
      cfg_out_h   <= snap_out_h;
      cfg_scale   <= snap_scale;
      cfg_src_cx  <= snap_src_cx;
      cfg_src_cy  <= snap_src_cy;
      copy_step   <= snap_step;
    end
  end

  assign cfg_base0  = {copy_base0, 12'h000};
  assign cfg_base1  = {copy_base1, 12'h000};
  assign cfg_stride = {copy_stride, 4'h0};
  assign cfg_step   = {copy_step, 1'b0};

  // ==========================================================================
  // Map unit coefficients
  // ==========================================================================
  for (genvar e = 0; e < 2; e++) begin : g_coef
    logic            coef_write;
    logic [2:0][15:0] cx;
    logic [2:0][15:0] cy;
    logic [2:0][23:0] k1;
    logic [2:0][23:0] k2;
    logic [2:0][23:0] k3;
    logic [2:0][23:0] p1;
    logic [2:0][23:0] p2;

    assign coef_write = coef_valid && (coef_eye == e[0]);

    ldc_clock_gate u_coef_gate (
      .clk         (clk),
      .enable      (coef_write || !rst_n),
      .test_enable (scan_en),
      .gclk        (coef_clk[e])
    );

    always_ff @(posedge coef_clk[e]) begin
      if (!rst_n) begin
        cx <= '0;
        cy <= '0;
        k1 <= '0;
        k2 <= '0;
        k3 <= '0;
        p1 <= '0;
        p2 <= '0;
      end else if (coef_write) begin
        for (int c = 0; c < 3; c++) begin
          if (coef_addr == CFG_AW'(7 * c + 0)) cx[c] <= coef_data[15:0];
          if (coef_addr == CFG_AW'(7 * c + 1)) cy[c] <= coef_data[15:0];
          if (coef_addr == CFG_AW'(7 * c + 2)) k1[c] <= coef_data;
          if (coef_addr == CFG_AW'(7 * c + 3)) k2[c] <= coef_data;
          if (coef_addr == CFG_AW'(7 * c + 4)) k3[c] <= coef_data;
          if (coef_addr == CFG_AW'(7 * c + 5)) p1[c] <= coef_data;
          if (coef_addr == CFG_AW'(7 * c + 6)) p2[c] <= coef_data;
        end
      end
    end

    assign cf_cx[e] = cx;
    assign cf_cy[e] = cy;
    assign cf_k1[e] = k1;
    assign cf_k2[e] = k2;
    assign cf_k3[e] = k3;
    assign cf_p1[e] = p1;
    assign cf_p2[e] = p2;
  end

  // ==========================================================================
  // Lane configuration buses
  // ==========================================================================
  // Kept, so that synthesis does not merge the equal copies of lanes 0 and
  // 1 (2 and 3) and each lane's bus keeps its own registers by name.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_cfg_addr  <= '0;
      lane_cfg_data  <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (frame_state == FRAME_WORDS) begin
          lane_cfg_addr[lane]  <= CFG_AW'(21) + CFG_AW'(word_index);
          case (word_index)
            3'd0:    lane_cfg_data[lane] <= {cfg_out_h, cfg_out_w};
            3'd1:    lane_cfg_data[lane] <= {cfg_src_h, cfg_src_w};
            3'd2:    lane_cfg_data[lane] <= {4'h0, cfg_scale};
            3'd3:    lane_cfg_data[lane] <= {4'h0, cfg_src_cx};
            3'd4:    lane_cfg_data[lane] <= {4'h0, cfg_src_cy};
            default: lane_cfg_data[lane] <= CFG_DW'(lane % 2);
          endcase
        end else if (coef_valid && (coef_eye == lane[1])) begin
          lane_cfg_addr[lane]  <= coef_addr;
          lane_cfg_data[lane]  <= coef_data;
        end
      end
    end
  end

  // One block a lane, since keep alone does not stop synthesis from
  // folding lane 3's valid into lane 2's as a sign extension.
  for (genvar lane = 0; lane < 4; lane++) begin : g_cfg_valid
    (* keep *)
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_cfg_valid[lane] <= 1'b0;
      end else begin
        lane_cfg_valid[lane] <= (frame_state == FRAME_WORDS) || (coef_valid && (coef_eye == lane[1]));
      end
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      perf_cycles <= '0;
      perf_issue  <= '0;
    end else begin
      if (enable_sync) begin
        perf_cycles <= perf_cycles + 32'd1;
      end
      if (lane0_issue) begin
        perf_issue <= perf_issue + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Status snapshot
  // ==========================================================================
  // The snapshot holds while the request is up, which qualifies its capture
  // in the pclk domain.
  assign status_start = status_idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      status_hold <= '0;
    end else if (status_idle) begin
      status_hold <= {busy, status_flags, status_lat_max, perf_issue, perf_cycles, frame_count};
    end
  end

  // ==========================================================================
  // Calibration table access
  // ==========================================================================
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tbl_req          <= 1'b0;
      tbl_we           <= 1'b0;
      tbl_addr         <= '0;
      tbl_wdata        <= '0;
      table_done_q     <= 1'b0;
    end else begin
      table_done_q <= tbl_req && tbl_done;

      if (table_take) begin
        tbl_req   <= 1'b1;
        tbl_we    <= table_we_hold;
        tbl_addr  <= table_addr_hold;
        tbl_wdata <= table_wdata_hold;
      end else if (tbl_done) begin
        tbl_req <= 1'b0;
      end
    end
  end

  // The read data crosses to pclk once the acknowledge is seen there, which
  // can be after a short core reset, so the reset leaves it alone.
  always_ff @(posedge clk) begin
    if (tbl_req && tbl_done) begin
      table_rdata_hold <= tbl_we ? 32'h0 : tbl_rdata;
    end
  end

  assign table_served = table_done_q;

endmodule
