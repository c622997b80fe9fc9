// ============================================================================
// ldc_map_unit.sv : planner map evaluation on one shared multiplier
// ============================================================================
module ldc_map_unit
  import ldc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,

  // Map requests and results
  input  logic                     req_valid,
  output logic                     req_ready,
  input  logic [11:0]              req_x,
  input  logic [11:0]              req_y,
  input  logic [1:0]               req_color,
  input  logic [7:0]               req_tag,
  output logic                     resp_valid,
  output logic signed [23:0]       resp_xs,
  output logic signed [23:0]       resp_ys,
  output logic [7:0]               resp_tag,

  // Coefficient working set
  input  logic [2:0][15:0]         cf_cx,
  input  logic [2:0][15:0]         cf_cy,
  input  logic [2:0][23:0]         cf_k1,
  input  logic [2:0][23:0]         cf_k2,
  input  logic [2:0][23:0]         cf_k3,
  input  logic [2:0][23:0]         cf_p1,
  input  logic [2:0][23:0]         cf_p2,
  input  logic [19:0]              cf_scale,
  input  logic [19:0]              cf_src_cx,
  input  logic [19:0]              cf_src_cy,

  // Multiplier borrow port
  input  logic                     bor_valid,
  input  logic signed [32:0]       bor_a,
  input  logic signed [24:0]       bor_b,
  output logic                     bor_ready,
  output logic                     bor_p_valid,
  output logic signed [57:0]       bor_p
);

  // --------------------------------------------------------------------------
  // Widths
  // --------------------------------------------------------------------------
  localparam int F    = FRAC_W;
  localparam int W    = F + 5;
  localparam int RV_W = (W > 24) ? W : 24;
  localparam int A_W  = 33;
  localparam int B_W  = 25;
  localparam int C_W  = 2 * F + 7;
  localparam int P_W  = 58;

  localparam logic signed [C_W-1:0] RND_Q  = C_W'(1) << (29 - F);
  localparam logic signed [C_W-1:0] RND_F  = C_W'(1) << (F - 1);
  localparam logic signed [C_W-1:0] ONE_FF = (C_W'(1) << (2 * F)) | RND_F;

  // --------------------------------------------------------------------------
  // Micro-program
  // --------------------------------------------------------------------------
  // Each point and color runs 14 products over 24 slots, two rounds of 16.
  // Every product sits on its own slot modulo 16, so a request started each
  // round shares the multiplier with the one before it. A product's shifted
  // and saturated result is usable four slots after its own, and the exact
  // sum of a tangential pair is chained from the product register after three.
  typedef enum logic [3:0] {
    OP_NONE, OP_UU, OP_VV, OP_UV, OP_K3, OP_H1, OP_H2, OP_TXA, OP_TXB,
    OP_TYA, OP_TYB, OP_UR, OP_VR, OP_XS, OP_YS
  } op_e;

  function automatic op_e slot_op(input logic [3:0] slot);
    case (slot)
      4'd0:    return OP_UU;
      4'd1:    return OP_VV;
      4'd2:    return OP_UR;
      4'd3:    return OP_VR;
      4'd4:    return OP_UV;
      4'd5:    return OP_K3;
      4'd6:    return OP_XS;
      4'd7:    return OP_YS;
      4'd8:    return OP_TXA;
      4'd9:    return OP_H1;
      4'd11:   return OP_TXB;
      4'd12:   return OP_TYA;
      4'd13:   return OP_H2;
      4'd15:   return OP_TYB;
      default: return OP_NONE;
    endcase
  endfunction

  // Coefficient to F fraction bits, rs(k, 20 - F)
  function automatic logic signed [W-1:0] conv(input logic [23:0] k);
    logic [24:0] sum;
    sum = {k[23], k};
    if (F < 20) begin
      sum = sum + (25'(1) << (19 - F));
    end
    return W'(sum >> (20 - F));
  endfunction

  // Saturate to a signed width by the bits above it
  function automatic logic signed [RV_W-1:0] sat_w(input logic signed [P_W-16:0] v,
                                                   input int width);
    logic signed [P_W-16:0] top;
    logic signed [RV_W-1:0] hi;
    top = v >>> (width - 1);
    hi  = RV_W'((64'(1) << (width - 1)) - 1);
    if (top == '0 || top == '1) begin
      return RV_W'(v);
    end else if (v[P_W-16]) begin
      return ~hi;
    end
    return hi;
  endfunction

  // --------------------------------------------------------------------------
  // Slot counter and decode
  // --------------------------------------------------------------------------
  logic [3:0] slot;
  logic [3:0] next_slot;
  op_e        next_op;
  op_e        cur_op;

  assign next_slot = slot + 4'd1;
  assign next_op   = slot_op(next_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot   <= 4'd0;
      cur_op <= OP_NONE;
    end else begin
      slot   <= next_slot;
      cur_op <= next_op;
    end
  end

  // --------------------------------------------------------------------------
  // Request registers
  // --------------------------------------------------------------------------
  // The request of the running round is new; the one of the round before is
  // late and only reaches its last products and its result. Values that live
  // within sixteen slots need one copy, the rest are handed on at the
  // round boundary.
  logic               new_valid;
  logic [1:0]         new_color;
  logic [7:0]         new_tag;
  logic signed [17:0] new_u;
  logic signed [17:0] new_v;
  logic               late_valid;
  logic [7:0]         late_tag;
  logic signed [17:0] late_u;
  logic signed [17:0] late_v;

  logic [F+2:0]       d2;
  logic [F+3:0]       sx;
  logic [F+3:0]       sy;
  logic [F+2:0]       uv;
  logic [W-1:0]       radial;
  logic [W-1:0]       tx;

  logic        boundary;
  logic        accept;
  logic [15:0] req_cx;
  logic [15:0] req_cy;

  // A request starts at the round boundary; the fitter goes first.
  assign boundary  = (slot == 4'd15);
  assign req_ready = boundary && !bor_valid;
  assign accept    = req_valid && req_ready;
  assign req_cx    = cf_cx[req_color];
  assign req_cy    = cf_cy[req_color];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_valid  <= 1'b0;
      late_valid <= 1'b0;
    end else if (boundary) begin
      new_valid  <= accept;
      late_valid <= new_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (boundary) begin
      late_tag <= new_tag;
      late_u   <= new_u;
      late_v   <= new_v;
    end
    if (accept) begin
      new_tag   <= req_tag;
    end
  end

  // Kept, so that synthesis does not merge new_color with the tag's low
  // bits or new_u's sign bits, and the RTL comparison pairs them by name.
  (* keep *)
  always_ff @(posedge clk) begin
    if (accept) begin
      new_color <= req_color;
      new_u     <= 18'({req_x, 4'd0}) - 18'(req_cx);
      new_v     <= 18'({req_y, 4'd0}) - 18'(req_cy);
    end
  end

  // --------------------------------------------------------------------------
  // Coefficient prefetch, one slot ahead
  // --------------------------------------------------------------------------
  logic [23:0] kb_q;
  logic [23:0] kc_q;

  always_ff @(posedge clk) begin
    case (next_op)
      OP_K3:         kb_q <= cf_k3[new_color];
      OP_TXA,
      OP_TYB:        kb_q <= cf_p1[new_color];
      default:       kb_q <= cf_p2[new_color];
    endcase
    if (next_op == OP_K3) begin
      kc_q <= cf_k2[new_color];
    end else begin
      kc_q <= cf_k1[new_color];
    end
  end

  // --------------------------------------------------------------------------
  // Operand select
  // --------------------------------------------------------------------------
  logic signed [W-1:0]    pp;
  logic signed [P_W-1:0]  pr;
  logic signed [A_W-1:0]  sel_a;
  logic signed [B_W-1:0]  sel_b;
  logic signed [C_W-1:0]  sel_c;
  logic signed [W-1:0]    kb_conv;
  logic signed [W-1:0]    kc_conv;

  assign kb_conv = conv(kb_q);
  assign kc_conv = conv(kc_q);

  always_comb begin
    case (cur_op)
      OP_UU,
      OP_UV:         sel_a = A_W'(new_u);
      OP_VV:         sel_a = A_W'(new_v);
      OP_UR:         sel_a = A_W'(late_u);
      OP_VR:         sel_a = A_W'(late_v);
      OP_K3,
      OP_H1,
      OP_H2:         sel_a = A_W'({1'b0, d2});
      OP_TXA:        sel_a = A_W'($signed({pp, 1'b0}));
      OP_TXB:        sel_a = A_W'({1'b0, sx});
      OP_TYA:        sel_a = A_W'($signed({uv, 1'b0}));
      OP_TYB:        sel_a = A_W'({1'b0, sy});
      default:       sel_a = A_W'(pp);
    endcase
  end

  always_comb begin
    case (cur_op)
      OP_UU:         sel_b = B_W'(new_u);
      OP_VV,
      OP_UV:         sel_b = B_W'(new_v);
      OP_H1,
      OP_H2:         sel_b = B_W'(pp);
      OP_UR,
      OP_VR:         sel_b = B_W'($signed(radial));
      OP_XS,
      OP_YS:         sel_b = B_W'({1'b0, cf_scale});
      default:       sel_b = B_W'(kb_conv);
    endcase
  end

  always_comb begin
    case (cur_op)
      OP_UU,
      OP_VV,
      OP_UV:         sel_c = RND_Q;
      OP_K3,
      OP_H1:         sel_c = C_W'($signed({kc_conv, 1'b1, {(F-1){1'b0}}}));
      OP_H2:         sel_c = ONE_FF;
      OP_TXB,
      OP_TYB:        sel_c = C_W'(pr);
      OP_UR:         sel_c = C_W'($signed({tx, 1'b1, 14'd0}));
      OP_VR:         sel_c = C_W'($signed({pp, 1'b1, 14'd0}));
      OP_XS:         sel_c = C_W'({1'b0, cf_src_cx, 1'b1, {(F-1){1'b0}}});
      OP_YS:         sel_c = C_W'({1'b0, cf_src_cy, 1'b1, {(F-1){1'b0}}});
      default:       sel_c = RND_F;
    endcase
  end

  // --------------------------------------------------------------------------
  // Operand registers and multiplier
  // --------------------------------------------------------------------------
  logic signed [A_W-1:0] op_a;
  logic signed [B_W-1:0] op_b;
  logic signed [C_W-1:0] op_c;
  logic                  borrow;

  // The fitter runs only while no request is live, so it never meets a slot.
  assign bor_ready = !new_valid && !late_valid;
  assign borrow    = bor_valid && bor_ready;

  // Kept, so that the operands' sign-extension copies stay registers of
  // their own names.
  (* keep *)
  always_ff @(posedge clk) begin
    if (borrow) begin
      op_a <= bor_a;
      op_b <= bor_b;
      op_c <= '0;
    end else begin
      op_a <= sel_a;
      op_b <= sel_b;
      op_c <= sel_c;
    end
  end

  ldc_map_mul #(
    .A_W (A_W),
    .B_W (B_W),
    .C_W (C_W),
    .P_W (P_W)
  ) u_mul (
    .clk (clk),
    .a   (op_a),
    .b   (op_b),
    .c   (op_c),
    .p   (pr)
  );

  // Product tracking, aligned with op_a, the first stage and pr
  op_e  [2:0] trk_op;
  logic [2:0] trk_bor;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trk_op  <= {OP_NONE, OP_NONE, OP_NONE};
      trk_bor <= '0;
    end else begin
      trk_op  <= {trk_op[1:0], borrow ? OP_NONE : cur_op};
      trk_bor <= {trk_bor[1:0], borrow};
    end
  end

  // --------------------------------------------------------------------------
  // Result scaling
  // --------------------------------------------------------------------------
  op_e                      done_op;
  logic signed [P_W-F-1:0]  pr_f;
  logic signed [P_W-16:0]   pr_d;
  logic signed [RV_W-1:0]   result;

  assign done_op = trk_op[2];
  assign pr_f    = pr[P_W-1:F];
  assign pr_d    = pr[P_W-1:15];

  always_comb begin
    case (done_op)
      OP_UU,
      OP_VV,
      OP_UV:         result = RV_W'(pr[P_W-1:30-F]);
      OP_UR,
      OP_VR:         result = sat_w(pr_d, W);
      OP_XS,
      OP_YS:         result = sat_w((P_W-15)'(pr_f), 24);
      default:       result = sat_w((P_W-15)'(pr_f), W);
    endcase
  end

  // Squared radius and the tangential sums, from UU in pp and VV in pr
  logic [F+1:0] uu_term;
  logic [F+1:0] vv_term;
  logic [F+2:0] d2_sum;

  assign uu_term = pp[F+1:0];
  assign vv_term = pr[30-F +: F+2];
  assign d2_sum  = (F+3)'(uu_term) + (F+3)'(vv_term);

  // Kept, so that the result stage's equal low bits are not merged.
  (* keep *)
  always_ff @(posedge clk) begin
    pp <= result[W-1:0];
    case (done_op)
      OP_VV: begin
        d2 <= d2_sum;
        sx <= (F+4)'(d2_sum) + {1'b0, uu_term, 1'b0};
        sy <= (F+4)'(d2_sum) + {1'b0, vv_term, 1'b0};
      end
      OP_UV:   uv     <= result[F+2:0];
      OP_H2:   radial <= result[W-1:0];
      OP_TXB:  tx     <= result[W-1:0];
      default: ;
    endcase
  end

  // --------------------------------------------------------------------------
  // Responses
  // --------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      resp_valid <= 1'b0;
    end else begin
      resp_valid <= (done_op == OP_YS) && late_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (done_op == OP_XS) begin
      resp_xs <= result[23:0];
    end
    if (done_op == OP_YS) begin
      resp_ys  <= result[23:0];
      resp_tag <= late_tag;
    end
  end

  // --------------------------------------------------------------------------
  // Borrowed products
  // --------------------------------------------------------------------------
  assign bor_p       = pr;
  assign bor_p_valid = trk_bor[2];

endmodule
