// ============================================================================
// lane_datapath_tb.sv : map and filter units against the formulas
// ============================================================================
`timescale 1ns / 1ps

module lane_datapath_tb #(
  parameter int FRAC_W       = 18,
  parameter int MAP_VECTORS  = 200000,
  parameter int TAP_VECTORS  = 200000,
  parameter int SEED         = 1,
  parameter bit INJECT_FAULT = 1'b0
);

  localparam int F     = FRAC_W;
  localparam int TAG_W = 26;

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================
  function automatic longint rs(input longint value, input int shift);
    if (shift == 0) begin
      return value;
    end
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat(input longint value, input int bits);
    longint high;
    longint low;
    high = (64'sd1 <<< (bits - 1)) - 1;
    low  = -(64'sd1 <<< (bits - 1));
    if (value > high) begin
      return high;
    end
    if (value < low) begin
      return low;
    end
    return value;
  endfunction

  function automatic longint coefficient(input logic [23:0] raw);
    return rs(longint'($signed(raw)), 20 - F);
  endfunction

  function automatic longint weight(input int p, input int tap);
    longint w0;
    longint w2;
    longint w3;
    longint pl;
    pl = longint'(p);
    w0 = (-pl * pl * pl + 128 * pl * pl - 4096 * pl + 1024) >>> 11;
    w2 = (-3 * pl * pl * pl + 256 * pl * pl + 4096 * pl + 1024) >>> 11;
    w3 = (pl * pl * pl - 64 * pl * pl + 1024) >>> 11;
    case (tap)
      0:       return w0;
      1:       return 256 - w0 - w2 - w3;
      2:       return w2;
      default: return w3;
    endcase
  endfunction

  // ==========================================================================
  // Clock and units
  // ==========================================================================
  logic clk = 1'b0;
  logic rst_n;

  always #0.5 clk = ~clk;

  logic                     map_valid;
  logic [11:0]              map_x;
  logic [11:0]              map_y;
  logic [1:0]               map_color;
  logic [TAG_W-1:0]         map_tag;
  logic [2:0][15:0]         wk_cx;
  logic [2:0][15:0]         wk_cy;
  logic [2:0][23:0]         wk_k1;
  logic [2:0][23:0]         wk_k2;
  logic [2:0][23:0]         wk_k3;
  logic [2:0][23:0]         wk_p1;
  logic [2:0][23:0]         wk_p2;
  logic [19:0]              wk_scale;
  logic [19:0]              wk_src_cx;
  logic [19:0]              wk_src_cy;

  logic                     front_valid;
  logic [1:0]               front_color;
  logic [TAG_W-1:0]         front_tag;
  logic signed [17:0]       front_u;
  logic signed [17:0]       front_v;
  logic [F+1:0]             front_uu;
  logic [F+1:0]             front_vv;
  logic signed [F+2:0]      front_uv;
  logic [F+2:0]             front_d2;

  logic                     horner_valid;
  logic [1:0]               horner_color;
  logic [TAG_W-1:0]         horner_tag;
  logic signed [23:0]       horner_xs;
  logic signed [23:0]       horner_ys;

  ldc_lane_front #(.TAG_W (TAG_W), .FRAC_W (F)) u_front (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (map_valid),
    .in_x      (map_x),
    .in_y      (map_y),
    .in_color  (map_color),
    .in_tag    (map_tag),
    .wk_cx     (wk_cx),
    .wk_cy     (wk_cy),
    .out_valid (front_valid),
    .out_color (front_color),
    .out_tag   (front_tag),
    .out_u     (front_u),
    .out_v     (front_v),
    .out_uu    (front_uu),
    .out_vv    (front_vv),
    .out_uv    (front_uv),
    .out_d2    (front_d2)
  );

  ldc_lane_horner #(.TAG_W (TAG_W), .FRAC_W (F)) u_horner (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (front_valid),
    .in_color  (front_color),
    .in_tag    (front_tag),
    .in_u      (front_u),
    .in_v      (front_v),
    .in_uu     (front_uu),
    .in_vv     (front_vv),
    .in_uv     (front_uv),
    .in_d2     (front_d2),
    .wk_k1     (wk_k1),
    .wk_k2     (wk_k2),
    .wk_k3     (wk_k3),
    .wk_p1     (wk_p1),
    .wk_p2     (wk_p2),
    .wk_scale  (wk_scale),
    .wk_src_cx (wk_src_cx),
    .wk_src_cy (wk_src_cy),
    .out_valid (horner_valid),
    .out_color (horner_color),
    .out_tag   (horner_tag),
    .out_xs    (horner_xs),
    .out_ys    (horner_ys)
  );

  logic                     tap_valid;
  logic [1:0]               tap_color;
  logic [TAG_W-1:0]         tap_tag;
  logic [3:0][3:0][9:0]     taps;
  logic [5:0]               phx;
  logic [5:0]               phy;
  logic                     filter_valid;
  logic [1:0]               filter_color;
  logic [TAG_W-1:0]         filter_tag;
  logic [9:0]               filter_sample;

  ldc_lane_filter #(.TAG_W (TAG_W)) u_filter (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_valid   (tap_valid),
    .in_color   (tap_color),
    .in_tag     (tap_tag),
    .in_taps    (taps),
    .in_phx     (phx),
    .in_phy     (phy),
    .out_valid  (filter_valid),
    .out_color  (filter_color),
    .out_tag    (filter_tag),
    .out_sample (filter_sample)
  );

  // ==========================================================================
  // Expected results
  // ==========================================================================
  typedef struct {
    longint     cycle;
    logic [1:0] color;
    logic [TAG_W-1:0] tag;
    longint     u;
    longint     v;
    longint     uu;
    longint     vv;
    longint     uv;
    longint     d2;
    longint     xs;
    longint     ys;
  } map_result_t;

  typedef struct {
    longint     cycle;
    logic [1:0] color;
    logic [TAG_W-1:0] tag;
    longint     sample;
  } tap_result_t;

  map_result_t front_queue[$];
  map_result_t horner_queue[$];
  tap_result_t filter_queue[$];

  longint cycle;
  longint errors;
  longint checked_map;
  longint checked_taps;
  longint hits_h1;
  longint hits_h2;
  longint hits_r;
  longint hits_t;
  longint hits_d;
  longint hits_s;
  longint hits_coef;
  longint hits_low;
  longint hits_high;

  function automatic bit clipped(input longint value, input int bits);
    return value != sat(value, bits);
  endfunction

  function automatic map_result_t map_model(input int x, input int y, input int c);
    map_result_t r;
    longint k1, k2, k3, p1, p2, h1, h2, radial, tx, ty, xd, yd, sum;
    r.u  = 16 * longint'(x) - longint'(wk_cx[c]);
    r.v  = 16 * longint'(y) - longint'(wk_cy[c]);
    r.uu = rs(r.u * r.u, 30 - F);
    r.vv = rs(r.v * r.v, 30 - F);
    r.uv = rs(r.u * r.v, 30 - F);
    r.d2 = r.uu + r.vv;
    k1 = coefficient(wk_k1[c]);
    k2 = coefficient(wk_k2[c]);
    k3 = coefficient(wk_k3[c]);
    p1 = coefficient(wk_p1[c]);
    p2 = coefficient(wk_p2[c]);
    if (clipped(k1, F + 4) || clipped(k2, F + 4) || clipped(k3, F + 4) || clipped(p1, F + 4) || clipped(p2, F + 4)) begin
      hits_coef++;
    end
    sum = rs(k3 * r.d2, F) + k2;
    hits_h1 += clipped(sum, F + 5);
    h1 = sat(sum, F + 5);
    sum = rs(h1 * r.d2, F) + k1;
    hits_h2 += clipped(sum, F + 5);
    h2 = sat(sum, F + 5);
    sum = rs(h2 * r.d2, F) + (64'sd1 <<< F);
    hits_r += clipped(sum, F + 5);
    radial = sat(sum, F + 5);
    sum = rs(2 * p1 * r.uv + p2 * (r.d2 + 2 * r.uu), F);
    hits_t += clipped(sum, F + 5);
    tx = sat(sum, F + 5);
    ty = sat(rs(p1 * (r.d2 + 2 * r.vv) + 2 * p2 * r.uv, F), F + 5);
    sum = rs(r.u * radial, 15) + tx;
    hits_d += clipped(sum, F + 5);
    xd = sat(sum, F + 5);
    yd = sat(rs(r.v * radial, 15) + ty, F + 5);
    sum = rs(xd * longint'(wk_scale), F) + longint'(wk_src_cx);
    hits_s += clipped(sum, 24);
    r.xs = sat(sum, 24);
    r.ys = sat(rs(yd * longint'(wk_scale), F) + longint'(wk_src_cy), 24);
    return r;
  endfunction

  function automatic longint filter_model(input logic [3:0][3:0][9:0] t, input int px, input int py);
    longint hs [4];
    longint acc;
    for (int i = 0; i < 4; i++) begin
      acc = 0;
      for (int j = 0; j < 4; j++) begin
        acc += weight(px, j) * longint'(t[i][j]);
      end
      hs[i] = rs(acc, 5);
    end
    acc = 0;
    for (int i = 0; i < 4; i++) begin
      acc += weight(py, i) * hs[i];
    end
    acc = rs(acc, 11);
    if (acc < 0) begin
      hits_low++;
      return 0;
    end
    if (acc > 1023) begin
      hits_high++;
      return 1023;
    end
    return acc;
  endfunction

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  function automatic logic [23:0] random_coefficient(input int regime);
    int pick;
    pick = $urandom_range(0, 9);
    case (regime)
      0:       return 24'($signed($urandom_range(0, 200000)) - 100000);
      1:       return 24'($urandom);
      default: begin
        case (pick)
          0:       return 24'h7FFFFF;
          1:       return 24'h800000;
          2:       return 24'h7FFFFE;
          3:       return 24'h000000;
          4:       return 24'hFFFFFF;
          5:       return 24'h000002;
          6:       return 24'h7FFFFD;
          default: return 24'($urandom);
        endcase
      end
    endcase
  endfunction

  function automatic logic [11:0] random_position();
    case ($urandom_range(0, 9))
      0:       return 12'd0;
      1:       return 12'd4095;
      2:       return 12'($urandom_range(0, 31));
      default: return 12'($urandom);
    endcase
  endfunction

  task automatic new_coefficients(input int regime);
    for (int c = 0; c < 3; c++) begin
      wk_cx[c] = (regime == 2 && $urandom_range(0, 1) == 0) ? 16'hFFFF : 16'($urandom_range(16000, 24000));
      wk_cy[c] = (regime == 2 && $urandom_range(0, 1) == 0) ? 16'h0000 : 16'($urandom_range(16000, 24000));
      if (regime == 1) begin
        wk_cx[c] = 16'($urandom);
        wk_cy[c] = 16'($urandom);
      end
      wk_k1[c] = random_coefficient(regime);
      wk_k2[c] = random_coefficient(regime);
      wk_k3[c] = random_coefficient(regime);
      wk_p1[c] = random_coefficient(regime);
      wk_p2[c] = random_coefficient(regime);
    end
    if (regime == 0) begin
      wk_k1[0] = 24'd250000;
      wk_scale  = 20'($urandom_range(200000, 300000));
      wk_src_cx = 20'($urandom_range(200000, 400000));
      wk_src_cy = 20'($urandom_range(200000, 400000));
    end else begin
      wk_scale  = ($urandom_range(0, 3) == 0) ? 20'hFFFFF : 20'($urandom);
      wk_src_cx = ($urandom_range(0, 3) == 0) ? 20'hFFFFF : 20'($urandom);
      wk_src_cy = ($urandom_range(0, 3) == 0) ? 20'h00000 : 20'($urandom);
    end
  endtask

  function automatic logic [9:0] random_sample();
    case ($urandom_range(0, 7))
      0:       return 10'd0;
      1:       return 10'd1023;
      default: return 10'($urandom);
    endcase
  endfunction

  function automatic logic [5:0] random_phase();
    case ($urandom_range(0, 7))
      0:       return 6'd0;
      1:       return 6'd32;
      2:       return 6'd63;
      default: return 6'($urandom);
    endcase
  endfunction

  // ==========================================================================
  // Checks
  // ==========================================================================
  task automatic fail(input string what);
    errors++;
    if (errors <= 10) begin
      $display("MISMATCH at cycle %0d: %s", cycle, what);
    end
  endtask

  task automatic check_outputs();
    map_result_t m;
    tap_result_t t;
    if (front_valid) begin
      if (front_queue.size() == 0) begin
        fail("front output without input");
      end else begin
        m = front_queue.pop_front();
        if (cycle != m.cycle + 3 || front_color != m.color || front_tag != m.tag
            || longint'(front_u) != m.u || longint'(front_v) != m.v
            || longint'(front_uu) != m.uu || longint'(front_vv) != m.vv
            || longint'(front_uv) != m.uv || longint'(front_d2) != m.d2) begin
          fail($sformatf("front u %0d/%0d v %0d/%0d uu %0d/%0d vv %0d/%0d uv %0d/%0d d2 %0d/%0d",
                         front_u, m.u, front_v, m.v, front_uu, m.uu, front_vv, m.vv,
                         front_uv, m.uv, front_d2, m.d2));
        end
      end
    end
    if (horner_valid) begin
      if (horner_queue.size() == 0) begin
        fail("map output without input");
      end else begin
        m = horner_queue.pop_front();
        checked_map++;
        if (INJECT_FAULT && checked_map == 1000) begin
          m.xs = m.xs ^ 1;
        end
        if (cycle != m.cycle + 13 || horner_color != m.color || horner_tag != m.tag
            || longint'(horner_xs) != m.xs || longint'(horner_ys) != m.ys) begin
          fail($sformatf("map color %0d xs %0d/%0d ys %0d/%0d", m.color, horner_xs, m.xs, horner_ys, m.ys));
        end
      end
    end
    if (filter_valid) begin
      if (filter_queue.size() == 0) begin
        fail("filter output without input");
      end else begin
        t = filter_queue.pop_front();
        checked_taps++;
        if (cycle != t.cycle + 5 || filter_color != t.color || filter_tag != t.tag
            || longint'(filter_sample) != t.sample) begin
          fail($sformatf("filter sample %0d/%0d", filter_sample, t.sample));
        end
      end
    end
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    map_result_t m;
    tap_result_t t;
    int          issued_map;
    int          issued_taps;
    int          burst;
    int          regime;

    void'($urandom(SEED));
    errors       = 0;
    checked_map  = 0;
    checked_taps = 0;
    cycle        = 0;
    rst_n        = 1'b0;
    map_valid    = 1'b0;
    tap_valid    = 1'b0;
    map_x        = '0;
    map_y        = '0;
    map_color    = '0;
    map_tag      = '0;
    taps         = '0;
    phx          = '0;
    phy          = '0;
    tap_color    = '0;
    tap_tag      = '0;
    new_coefficients(0);

    // Kernel weights at phase 32
    if (weight(32, 0) != -16 || weight(32, 1) != 144 || weight(32, 2) != 144 || weight(32, 3) != -16
        || weight(0, 1) != 256) begin
      fail("kernel weight formula");
    end

    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    issued_map  = 0;
    issued_taps = 0;
    burst       = 0;
    regime      = 0;
    while (issued_map < MAP_VECTORS || issued_taps < TAP_VECTORS
           || horner_queue.size() > 0 || filter_queue.size() > 0) begin
      @(negedge clk);
      cycle++;
      check_outputs();

      // Coefficients change only while the map pipeline is empty
      if (burst == 0 && front_queue.size() == 0 && horner_queue.size() == 0 && !map_valid) begin
        regime = (regime + 1) % 3;
        new_coefficients(regime);
        burst = $urandom_range(50, 400);
      end

      map_valid = 1'b0;
      if (burst > 0 && issued_map < MAP_VECTORS) begin
        burst--;
        if (burst > 0 && $urandom_range(0, 7) != 0) begin
          map_valid = 1'b1;
          map_x     = random_position();
          map_y     = random_position();
          map_color = 2'($urandom_range(0, 2));
          map_tag   = TAG_W'($urandom);
          m         = map_model(map_x, map_y, map_color);
          m.cycle   = cycle;
          m.color   = map_color;
          m.tag     = map_tag;
          front_queue.push_back(m);
          horner_queue.push_back(m);
          issued_map++;
        end
      end

      tap_valid = 1'b0;
      if (issued_taps < TAP_VECTORS && $urandom_range(0, 7) != 0) begin
        tap_valid = 1'b1;
        for (int i = 0; i < 4; i++) begin
          for (int j = 0; j < 4; j++) begin
            taps[i][j] = random_sample();
          end
        end
        if ($urandom_range(0, 15) == 0) begin
          taps = '1;
        end
        phx       = random_phase();
        phy       = random_phase();
        tap_color = 2'($urandom_range(0, 2));
        tap_tag   = TAG_W'($urandom);
        t.cycle   = cycle;
        t.color   = tap_color;
        t.tag     = tap_tag;
        t.sample  = filter_model(taps, phx, phy);
        filter_queue.push_back(t);
        issued_taps++;
      end

      if (cycle > 20 * longint'(MAP_VECTORS + TAP_VECTORS) + 1000) begin
        fail("time-out");
        break;
      end
    end

    repeat (20) @(negedge clk);
    if (front_valid || horner_valid || filter_valid) begin
      fail("output after the last input");
    end

    $display("F=%0d map vectors %0d, filter vectors %0d, errors %0d", F, checked_map, checked_taps, errors);
    $display("saturated: H1 %0d, H2 %0d, R %0d, TX %0d, XD %0d, XS %0d; coefficient at 2**(F+3) %0d; clamped low %0d, high %0d",
             hits_h1, hits_h2, hits_r, hits_t, hits_d, hits_s, hits_coef, hits_low, hits_high);
    if (errors != 0 || checked_map != MAP_VECTORS || checked_taps != TAP_VECTORS) begin
      $fatal(1, "FAIL");
    end
    $display("PASS");
    $finish;
  end

endmodule
