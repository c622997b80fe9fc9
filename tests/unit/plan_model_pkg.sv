// ============================================================================
// plan_model_pkg.sv : reference map arithmetic for the planning benches
// ============================================================================
package plan_model_pkg;

  localparam int F = ldc_pkg::FRAC_W;

  typedef struct {
    longint cx [3];
    longint cy [3];
    longint k1 [3];
    longint k2 [3];
    longint k3 [3];
    longint p1 [3];
    longint p2 [3];
    longint scale;
    longint src_cx;
    longint src_cy;
  } coef_t;

  function automatic longint rs(input longint v, input int s);
    if (s == 0) return v;
    return (v + (64'sd1 <<< (s - 1))) >>> s;
  endfunction

  function automatic longint sat(input longint v, input int n);
    longint hi;
    longint lo;
    hi = (64'sd1 <<< (n - 1)) - 1;
    lo = -(64'sd1 <<< (n - 1));
    if (v > hi) return hi;
    if (v < lo) return lo;
    return v;
  endfunction

  function automatic longint sext24(input longint v);
    return (v >= 64'sd8388608) ? v - 64'sd16777216 : v;
  endfunction

  // Inverse map
  function automatic void map(input coef_t cf, input int x, input int y, input int c,
                              output longint xs, output longint ys);
    longint u, v, uu, vv, uv, d2;
    longint k1, k2, k3, p1, p2;
    longint h1, h2, r, tx, ty, xd, yd;
    u  = 16 * longint'(x) - cf.cx[c];
    v  = 16 * longint'(y) - cf.cy[c];
    uu = rs(u * u, 30 - F);
    vv = rs(v * v, 30 - F);
    uv = rs(u * v, 30 - F);
    d2 = uu + vv;
    k1 = rs(sext24(cf.k1[c]), 20 - F);
    k2 = rs(sext24(cf.k2[c]), 20 - F);
    k3 = rs(sext24(cf.k3[c]), 20 - F);
    p1 = rs(sext24(cf.p1[c]), 20 - F);
    p2 = rs(sext24(cf.p2[c]), 20 - F);
    h1 = sat(rs(k3 * d2, F) + k2, F + 5);
    h2 = sat(rs(h1 * d2, F) + k1, F + 5);
    r  = sat(rs(h2 * d2, F) + (64'sd1 <<< F), F + 5);
    tx = sat(rs(2 * p1 * uv + p2 * (d2 + 2 * uu), F), F + 5);
    ty = sat(rs(p1 * (d2 + 2 * vv) + 2 * p2 * uv, F), F + 5);
    xd = sat(rs(u * r, 15) + tx, F + 5);
    yd = sat(rs(v * r, 15) + ty, F + 5);
    xs = sat(rs(xd * cf.scale, F) + cf.src_cx, 24);
    ys = sat(rs(yd * cf.scale, F) + cf.src_cy, 24);
  endfunction

  // Random coefficient sets, from gentle lenses to extreme corners
  function automatic longint pick24(input int mode);
    case (mode)
      0: return longint'($urandom_range(0, 32'hFFFFFF));
      1: return 64'h7FFFFF;
      2: return 64'h800000;
      3: return 0;
      4: return longint'($urandom_range(0, 32'h3FFFF));
      5: return 64'h1000000 - longint'($urandom_range(0, 32'h3FFFF));
      default: return longint'($urandom_range(0, 32'h1FFFF));
    endcase
  endfunction

  function automatic void random_coef(output coef_t cf, input int style);
    for (int c = 0; c < 3; c++) begin
      if (style == 0) begin
        // Nominal lens near the panel centre
        cf.cx[c] = 19200 + $urandom_range(0, 400) - 200;
        cf.cy[c] = 19200 + $urandom_range(0, 400) - 200;
        cf.k1[c] = 64'd209715 + $urandom_range(0, 40000);
        cf.k2[c] = 64'd52428 + $urandom_range(0, 20000);
        cf.k3[c] = $urandom_range(0, 20000);
        cf.p1[c] = sext24(64'h1000000 - $urandom_range(0, 3000)) & 64'hFFFFFF;
        cf.p2[c] = $urandom_range(0, 3000);
      end else begin
        cf.cx[c] = (style == 2) ? (($urandom & 1) ? 64'hFFFF : 0) : $urandom_range(0, 16'hFFFF);
        cf.cy[c] = (style == 2) ? (($urandom & 1) ? 64'hFFFF : 0) : $urandom_range(0, 16'hFFFF);
        cf.k1[c] = pick24(style == 2 ? $urandom_range(0, 3) : $urandom_range(0, 6));
        cf.k2[c] = pick24(style == 2 ? $urandom_range(0, 3) : $urandom_range(0, 6));
        cf.k3[c] = pick24(style == 2 ? $urandom_range(0, 3) : $urandom_range(0, 6));
        cf.p1[c] = pick24(style == 2 ? $urandom_range(0, 3) : $urandom_range(0, 6));
        cf.p2[c] = pick24(style == 2 ? $urandom_range(0, 3) : $urandom_range(0, 6));
      end
    end
    if (style == 0) begin
      cf.scale  = 64'h37A00;
      cf.src_cx = 64'h23F80;
      cf.src_cy = 64'h23F80;
    end else begin
      cf.scale  = (style == 2) ? 64'hFFFFF : $urandom_range(0, 20'hFFFFF);
      cf.src_cx = (style == 2) ? 64'hFFFFF : $urandom_range(0, 20'hFFFFF);
      cf.src_cy = (style == 2) ? 0 : $urandom_range(0, 20'hFFFFF);
    end
  endfunction

endpackage
