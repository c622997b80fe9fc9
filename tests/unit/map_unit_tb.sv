// ============================================================================
// map_unit_tb.sv : map unit against the reference inverse map
// ============================================================================
module map_unit_tb;
  import plan_model_pkg::*;

  logic              clk = 1'b0;
  logic              rst_n;
  logic              req_valid;
  logic              req_ready;
  logic [11:0]       req_x;
  logic [11:0]       req_y;
  logic [1:0]        req_color;
  logic [7:0]        req_tag;
  logic              resp_valid;
  logic signed [23:0] resp_xs;
  logic signed [23:0] resp_ys;
  logic [7:0]        resp_tag;
  logic [2:0][15:0]  cf_cx, cf_cy;
  logic [2:0][23:0]  cf_k1, cf_k2, cf_k3, cf_p1, cf_p2;
  logic [19:0]       cf_scale, cf_src_cx, cf_src_cy;
  logic              bor_valid;
  logic signed [32:0] bor_a;
  logic signed [24:0] bor_b;
  logic              bor_ready;
  logic              bor_p_valid;
  logic signed [57:0] bor_p;

  ldc_map_unit dut (.*);

  always #5 clk = ~clk;

  coef_t cf;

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

  // Expected results in request order
  typedef struct { longint xs; longint ys; int tag; } exp_t;
  exp_t   expect_q [$];
  longint bor_q [$];
  int     errors = 0;
  int     results = 0;
  int     products = 0;
  int     sent = 0;
  int     first_accept = -1;
  int     last_resp = 0;
  int     cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Watchdog
  initial begin
    repeat (2000000) @(posedge clk);
    $display("FAIL map_unit_tb timeout sent=%0d results=%0d", sent, results);
    $finish;
  end

  always @(posedge clk) begin
    if (rst_n && resp_valid) begin
      exp_t e;
      if (expect_q.size() == 0) begin
        errors <= errors + 1;
        $display("unexpected response tag %0d", resp_tag);
      end else begin
        e = expect_q.pop_front();
        results <= results + 1;
        last_resp <= cycle;
        if (resp_xs != 24'(e.xs) || resp_ys != 24'(e.ys) || resp_tag != 8'(e.tag)) begin
          errors <= errors + 1;
          if (errors < 10)
            $display("mismatch tag %0d: got (%0d, %0d) tag %0d expected (%0d, %0d)",
                     e.tag, resp_xs, resp_ys, resp_tag, e.xs, e.ys);
        end
      end
    end
    if (rst_n && bor_p_valid) begin
      longint e;
      e = bor_q.pop_front();
      products <= products + 1;
      if (bor_p != 58'(e)) begin
        errors <= errors + 1;
        $display("borrow mismatch %h expected %h", bor_p, 58'(e));
      end
    end
  end

  task automatic run_requests(input int count, input int gap_max, input int corner);
    for (int n = 0; n < count; n++) begin
      int x, y, c;
      longint xs, ys;
      x = $urandom_range(0, 4095);
      y = $urandom_range(0, 4095);
      c = $urandom_range(0, 2);
      if (corner != 0) begin
        x = ($urandom & 1) ? 4095 : (($urandom & 1) ? 0 : x);
        y = ($urandom & 1) ? 4095 : (($urandom & 1) ? 0 : y);
      end
      map(cf, x, y, c, xs, ys);
      @(negedge clk);
      req_valid = 1'b1;
      req_x     = 12'(x);
      req_y     = 12'(y);
      req_color = 2'(c);
      req_tag   = 8'(sent);
      expect_q.push_back('{xs, ys, sent & 255});
      sent++;
      while (!req_ready) @(negedge clk);
      if (first_accept < 0) first_accept = cycle;
      @(negedge clk);
      req_valid = 1'b0;
      repeat ($urandom_range(0, gap_max)) @(negedge clk);
    end
  endtask

  task automatic run_borrow(input int count);
    @(negedge clk);
    while (!bor_ready) @(negedge clk);
    for (int n = 0; n < count; n++) begin
      logic signed [32:0] a;
      logic signed [24:0] b;
      a = 33'({$urandom, $urandom});
      b = 25'($urandom);
      if (n % 5 == 0) a = -33'sd4294967296;
      if (n % 7 == 0) b = -25'sd16777216;
      bor_valid = 1'b1;
      bor_a     = a;
      bor_b     = b;
      bor_q.push_back(longint'(a) * longint'(b));
      while (!bor_ready) @(negedge clk);
      @(negedge clk);
    end
    bor_valid = 1'b0;
  endtask

  initial begin
    int t0;
    rst_n     = 1'b0;
    req_valid = 1'b0;
    bor_valid = 1'b0;
    bor_a     = '0;
    bor_b     = '0;
    req_x     = '0;
    req_y     = '0;
    req_color = '0;
    req_tag   = '0;
    random_coef(cf, 0);
    load_coef(cf);
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;
    repeat (3) @(posedge clk);

    // Back-to-back rate on a nominal lens
    t0 = sent;
    first_accept = -1;
    run_requests(300, 0, 0);
    while (expect_q.size() != 0) @(posedge clk);
    $display("rate: %0d results in %0d cycles", 300, last_resp - first_accept);
    if (last_resp - first_accept > 300 * 16 + 40) begin
      errors++;
      $display("rate below one result per 16 cycles");
    end
    run_borrow(200);

    // Random and corner coefficient sets
    for (int set = 0; set < 300; set++) begin
      random_coef(cf, 1 + (set % 2));
      load_coef(cf);
      run_requests(60, (set % 3 == 0) ? 20 : 0, set % 4 == 3);
      while (expect_q.size() != 0) @(posedge clk);
      if (set % 50 == 0) run_borrow(50);
    end
    repeat (10) @(posedge clk);
    if (errors == 0 && results == sent && products == 200 + 6 * 50)
      $display("PASS map_unit_tb %0d results %0d borrowed products", results, products);
    else
      $display("FAIL map_unit_tb errors=%0d results=%0d sent=%0d products=%0d", errors, results, sent, products);
    $finish;
  end

endmodule
