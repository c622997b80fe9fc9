// ============================================================================
// ldc_fitter.sv : gaze polynomial fit and calibration table
// ============================================================================
module ldc_fitter (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // Pass control
  input  logic                start,
  input  logic [31:0]         gaze0,
  input  logic [31:0]         gaze1,
  output logic                busy,
  output logic                done,

  // Multiplier borrowed from eye 0
  output logic                bor_valid,
  output logic signed [32:0]  bor_a,
  output logic signed [24:0]  bor_b,
  input  logic                bor_ready,
  input  logic                bor_p_valid,
  // A weight times a term needs 49 bits
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic signed [57:0]  bor_p,
  /* verilator lint_on UNUSEDSIGNAL */

  // Coefficients
  output logic                coef_valid,
  output logic                coef_eye,
  output logic [4:0]          coef_addr,
  output logic [23:0]         coef_data,

  // Calibration table access
  input  logic                tbl_req,
  input  logic                tbl_we,
  input  logic [7:0]          tbl_addr,
  input  logic [31:0]         tbl_wdata,
  output logic                tbl_done,
  output logic                tbl_written,
  output logic [31:0]         tbl_rdata
);

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------
  localparam int WEIGHTS = 252;
  localparam int ACC_W   = 51;

  // Sklansky adder for the accumulator
  function automatic logic [ACC_W-1:0] add_fast(input logic [ACC_W-1:0] x,
                                                input logic [ACC_W-1:0] y);
    logic [ACC_W-1:0] gen;
    logic [ACC_W-1:0] prop;
    gen  = x & y;
    prop = x ^ y;
    for (int k = 0; (1 << k) < ACC_W; k++) begin
      for (int i = ACC_W - 1; i >= 0; i--) begin
        if (((i >> k) & 1) == 1) begin
          gen[i]  = gen[i] | (prop[i] & gen[((i >> k) << k) - 1]);
          prop[i] = prop[i] & prop[((i >> k) << k) - 1];
        end
      end
    end
    return (x ^ y) ^ {gen[ACC_W-2:0], 1'b0};
  endfunction

  // --------------------------------------------------------------------------
  // Clock gate
  // --------------------------------------------------------------------------
  // Every register below runs on the gated clock. Reset opens the gate so
  // that the synchronous reset reaches them.
  logic gclk;
  logic active;
  logic gate_enable;

  assign gate_enable = !rst_n || start || tbl_req || active;

  ldc_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (gclk)
  );

  // --------------------------------------------------------------------------
  // Pass sequencing
  // --------------------------------------------------------------------------
  typedef enum logic [1:0] {
    P_IDLE, P_GAZE, P_WEIGHTS, P_DRAIN
  } phase_e;

  phase_e             phase;
  logic               start_pend;
  logic               tbl_busy;
  logic               begin_pass;
  logic signed [15:0] gx [2];
  logic signed [15:0] gy [2];

  // Gaze terms T3 to T5 of each eye
  logic signed [16:0] term_sq [2][3];

  // Products coming back
  logic                    p_valid;
  logic signed [ACC_W-1:0] p_q;
  logic [2:0]              ret_n;
  logic                    terms_ready;
  logic [2:0]              acc_t;
  logic [ACC_W-1:0]        acc;
  logic                    acc_full;
  logic [5:0]              coef_n;
  logic [2:0]              coef_i;
  logic                    coef_last;
  logic signed [16:0]      sq_round;

  assign busy       = (phase != P_IDLE);
  assign begin_pass = (phase == P_IDLE) && (start || start_pend) && !tbl_busy;

  // --------------------------------------------------------------------------
  // Issue side: gaze products, then weight times term
  // --------------------------------------------------------------------------
  logic        consume;
  logic        stall;
  logic [2:0]  gaze_n;
  logic [7:0]  rd_n;
  logic [2:0]  rd_t;
  logic        rd_pend;
  logic [7:0]  pend_n;
  logic [2:0]  pend_t;
  logic        cal_ce;
  logic [31:0] cal_rdata;

  assign consume = bor_valid && bor_ready;
  assign stall   = bor_valid && !bor_ready;

  // A read lands one cycle after it is issued. If the operand register is
  // still held then, the weight is dropped and read again.
  assign cal_ce = (phase == P_WEIGHTS) && (rd_n != 8'(WEIGHTS)) && !stall;

  function automatic logic signed [24:0] term(input logic [2:0] t, input logic eye);
    case (t)
      3'd0:    return 25'sd32768;
      3'd1:    return 25'(gx[eye]);
      3'd2:    return 25'(gy[eye]);
      3'd3:    return 25'(term_sq[eye][0]);
      3'd4:    return 25'(term_sq[eye][1]);
      default: return 25'(term_sq[eye][2]);
    endcase
  endfunction

  // Kept, so that synthesis does not merge the operands' equal low and
  // sign-extension bits and the RTL comparison of sign-off pairs every
  // register by name.
  (* keep *)
  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      phase      <= P_IDLE;
      start_pend <= 1'b0;
      bor_valid  <= 1'b0;
      rd_pend    <= 1'b0;
      gaze_n     <= '0;
      rd_n       <= '0;
      rd_t       <= '0;
    end else begin
      if (start && !begin_pass && phase == P_IDLE) begin
        start_pend <= 1'b1;
      end
      if (consume) begin
        bor_valid <= 1'b0;
      end
      rd_pend <= cal_ce;
      pend_n  <= rd_n;
      pend_t  <= rd_t;

      case (phase)
        P_IDLE: begin
          if (begin_pass) begin
            start_pend <= 1'b0;
            gx[0]      <= gaze0[15:0];
            gy[0]      <= gaze0[31:16];
            gx[1]      <= gaze1[15:0];
            gy[1]      <= gaze1[31:16];
            gaze_n     <= '0;
            rd_n       <= '0;
            rd_t       <= '0;
            phase      <= P_GAZE;
          end
        end

        // gx*gx, gx*gy, gy*gy of each eye
        P_GAZE: begin
          if ((!bor_valid || consume) && gaze_n != 3'd6) begin
            bor_valid <= 1'b1;
            bor_a     <= (gaze_n == 3'd2 || gaze_n == 3'd5) ? 33'(gy[gaze_n >= 3'd3])
                                                             : 33'(gx[gaze_n >= 3'd3]);
            bor_b     <= (gaze_n == 3'd0 || gaze_n == 3'd3) ? 25'(gx[gaze_n >= 3'd3])
                                                             : 25'(gy[gaze_n >= 3'd3]);
            gaze_n    <= gaze_n + 3'd1;
          end
          if (terms_ready) begin
            phase <= P_WEIGHTS;
          end
        end

        P_WEIGHTS: begin
          if (cal_ce) begin
            rd_n <= rd_n + 8'd1;
            rd_t <= (rd_t == 3'd5) ? 3'd0 : rd_t + 3'd1;
          end
          if (rd_pend) begin
            if (!stall) begin
              bor_valid <= 1'b1;
              bor_a     <= 33'($signed(cal_rdata));
              bor_b     <= term(pend_t, pend_n >= 8'(WEIGHTS / 2));
            end else begin
              rd_n <= pend_n;
              rd_t <= pend_t;
            end
          end
          if (coef_last) begin
            phase <= P_DRAIN;
          end
        end

        default: begin
          if (coef_valid) begin
            phase <= P_IDLE;
          end
        end
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Return side
  // --------------------------------------------------------------------------

  assign terms_ready = (ret_n == 3'd6);
  assign coef_last   = acc_full && (coef_n == 6'd41);
  assign sq_round    = 17'((p_q + ACC_W'(16384)) >>> 15);

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      p_valid <= 1'b0;
    end else begin
      p_valid <= bor_p_valid;
    end
    p_q <= ACC_W'(bor_p);
  end

  always_ff @(posedge gclk) begin
    if (!rst_n || begin_pass) begin
      ret_n    <= '0;
      acc_t    <= '0;
      acc_full <= 1'b0;
    end else begin
      acc_full <= 1'b0;
      if (p_valid && !terms_ready) begin
        term_sq[ret_n >= 3'd3][2'((ret_n >= 3'd3) ? ret_n - 3'd3 : ret_n)] <= sq_round;
        ret_n <= ret_n + 3'd1;
      end else if (p_valid) begin
        // rs(acc, 15) rounds through the first addend
        acc      <= add_fast((acc_t == 3'd0) ? ACC_W'(16384) : acc, p_q);
        acc_t    <= (acc_t == 3'd5) ? 3'd0 : acc_t + 3'd1;
        acc_full <= (acc_t == 3'd5);
      end
    end
  end

  // Scaling, clamping and the coefficient bus
  logic signed [ACC_W-16:0] scaled;

  assign scaled = (ACC_W-15)'($signed(acc) >>> 15);

  always_ff @(posedge gclk) begin
    if (!rst_n || begin_pass) begin
      coef_valid <= 1'b0;
      coef_n     <= '0;
      coef_i     <= '0;
      coef_eye   <= 1'b0;
      coef_addr  <= '0;
      done       <= 1'b0;
    end else begin
      coef_valid <= acc_full;
      done       <= coef_last;
      if (acc_full) begin
        coef_eye  <= (coef_n >= 6'd21);
        coef_addr <= (coef_n >= 6'd21) ? 5'(coef_n - 6'd21) : 5'(coef_n);
        coef_n    <= coef_n + 6'd1;
        coef_i    <= (coef_i == 3'd6) ? 3'd0 : coef_i + 3'd1;
        if (coef_i < 3'd2) begin
          coef_data <= (scaled < 0) ? 24'd0 : (scaled > 65535) ? 24'd65535 : 24'(scaled);
        end else begin
          coef_data <= (scaled < -(36'sd1 <<< 23)) ? 24'h800000
                     : (scaled > (36'sd1 <<< 23) - 1) ? 24'h7FFFFF : 24'(scaled);
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Calibration table
  // --------------------------------------------------------------------------
  // An access is taken only while no pass runs, and the next one only after
  // the request has fallen. None is taken in reset, so a write either lands
  // with tbl_written, which the handshake keeps as its acknowledge through a
  // short core reset, or not at all.
  logic tbl_go;
  logic tbl_read;
  logic tbl_hold;

  assign tbl_go      = rst_n && tbl_req && !tbl_busy && !tbl_hold && (phase == P_IDLE) && !start && !start_pend;
  assign tbl_busy    = tbl_read;
  assign tbl_written = tbl_go && tbl_we;

  always_ff @(posedge gclk) begin
    if (!rst_n) begin
      tbl_read <= 1'b0;
      tbl_hold <= 1'b0;
      tbl_done <= 1'b0;
    end else begin
      tbl_read <= tbl_go;
      tbl_done <= tbl_read;
      if (tbl_go) begin
        tbl_hold <= 1'b1;
      end else if (!tbl_req && !tbl_read && !tbl_done) begin
        tbl_hold <= 1'b0;
      end
    end
    if (tbl_read) begin
      tbl_rdata <= cal_rdata;
    end
  end

  ldc_sram_256x32 u_cal (
    .clk   (clk),
    .ce    (cal_ce || tbl_go),
    .we    (tbl_go && tbl_we),
    .addr  (tbl_go ? tbl_addr : rd_n),
    .wdata (tbl_wdata),
    .rdata (cal_rdata)
  );

  assign active = busy || start_pend || tbl_read || tbl_hold || tbl_done || p_valid
               || coef_valid || done || bor_valid;

endmodule
