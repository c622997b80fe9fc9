// ============================================================================
// fitter_tb.sv : fitter and calibration table against a reference fit
// ============================================================================
module fitter_tb;
  import plan_model_pkg::*;

  logic              clk = 1'b0;
  logic              rst_n;
  logic              scan_en;
  logic              start;
  logic [31:0]       gaze0, gaze1;
  logic              busy, done;
  logic              bor_valid, bor_ready, bor_p_valid;
  logic              map_bor_ready;
  logic              allow;
  int                allow_pct = 100;
  logic signed [32:0] bor_a;
  logic signed [24:0] bor_b;
  logic signed [57:0] bor_p;
  logic              coef_valid, coef_eye;
  logic [4:0]        coef_addr;
  logic [23:0]       coef_data;
  logic              tbl_req, tbl_we, tbl_done, tbl_written;
  logic [7:0]        tbl_addr;
  logic [31:0]       tbl_wdata, tbl_rdata;

  // Planner side of the map unit, used only to disturb the borrow
  logic              req_valid, req_ready, resp_valid;
  logic signed [23:0] resp_xs, resp_ys;
  logic [7:0]        resp_tag;
  logic [2:0][15:0]  cf_cx, cf_cy;
  logic [2:0][23:0]  cf_k1, cf_k2, cf_k3, cf_p1, cf_p2;

  ldc_fitter dut (.*);

  ldc_map_unit u_map (
    .clk        (clk),
    .rst_n      (rst_n),
    .req_valid  (req_valid),
    .req_ready  (req_ready),
    .req_x      (12'd100),
    .req_y      (12'd200),
    .req_color  (2'd1),
    .req_tag    (8'd0),
    .resp_valid (resp_valid),
    .resp_xs    (resp_xs),
    .resp_ys    (resp_ys),
    .resp_tag   (resp_tag),
    .cf_cx      (cf_cx),
    .cf_cy      (cf_cy),
    .cf_k1      (cf_k1),
    .cf_k2      (cf_k2),
    .cf_k3      (cf_k3),
    .cf_p1      (cf_p1),
    .cf_p2      (cf_p2),
    .cf_scale   (20'h37A00),
    .cf_src_cx  (20'h23F80),
    .cf_src_cy  (20'h23F80),
    .bor_valid  (bor_valid && allow),
    .bor_a      (bor_a),
    .bor_b      (bor_b),
    .bor_ready  (map_bor_ready),
    .bor_p_valid(bor_p_valid),
    .bor_p      (bor_p)
  );

  always #5 clk = ~clk;

  // Random gaps in the borrow grant
  assign bor_ready = map_bor_ready && allow;

  always @(negedge clk) begin
    allow <= ($urandom_range(0, 99) < allow_pct);
  end

  // --------------------------------------------------------------------------
  // Reference
  // --------------------------------------------------------------------------
  longint cal [256];
  longint expect_coef [2][21];
  int     errors = 0;
  int     got [2][21];
  int     coef_count = 0;
  int     passes = 0;

  function automatic longint s32(input longint v);
    return (v >= 64'sd2147483648) ? v - 64'sd4294967296 : v;
  endfunction

  function automatic longint s16(input longint v);
    return (v >= 64'sd32768) ? v - 64'sd65536 : v;
  endfunction

  task automatic model(input logic [31:0] g0, input logic [31:0] g1);
    for (int e = 0; e < 2; e++) begin
      longint gx, gy;
      longint t [6];
      gx = s16(e ? g1[15:0] : g0[15:0]);
      gy = s16(e ? g1[31:16] : g0[31:16]);
      t[0] = 32768;
      t[1] = gx;
      t[2] = gy;
      t[3] = rs(gx * gx, 15);
      t[4] = rs(gx * gy, 15);
      t[5] = rs(gy * gy, 15);
      for (int c = 0; c < 3; c++) begin
        for (int i = 0; i < 7; i++) begin
          longint acc, v;
          int n;
          n = ((3 * e + c) * 7 + i) * 6;
          acc = 0;
          for (int k = 0; k < 6; k++) acc += s32(cal[n + k]) * t[k];
          v = rs(acc, 15);
          if (i < 2) v = (v < 0) ? 0 : (v > 65535) ? 65535 : v;
          else       v = sat(v, 24);
          expect_coef[e][7 * c + i] = v & 64'hFFFFFF;
        end
      end
    end
  endtask

  always @(posedge clk) begin
    if (rst_n && coef_valid) begin
      coef_count <= coef_count + 1;
      got[coef_eye][coef_addr] <= got[coef_eye][coef_addr] + 1;
      if (64'(coef_data) != expect_coef[coef_eye][coef_addr]) begin
        errors <= errors + 1;
        if (errors < 10)
          $display("coefficient eye %0d addr %0d: got %h expected %h", coef_eye, coef_addr,
                   coef_data, expect_coef[coef_eye][coef_addr]);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Write marker
  // --------------------------------------------------------------------------
  // The table handshake acknowledges a write on tbl_written alone when a core
  // reset follows it, so the marker must come exactly once for each write that
  // reaches the table, and never for a read, during a pass or in reset.
  int written_count = 0;

  always @(posedge clk) begin
    if (tbl_written) begin
      written_count <= written_count + 1;
      if (!rst_n || busy || !tbl_req || !tbl_we) begin
        errors <= errors + 1;
        $display("tbl_written with rst_n %b busy %b tbl_req %b tbl_we %b", rst_n, busy, tbl_req, tbl_we);
      end
    end
  end

  // --------------------------------------------------------------------------
  // Access and pass apart
  // --------------------------------------------------------------------------
  // An access is performed while the fitter is idle, and a pass asked for
  // during an access begins only once the access has completed, so a pass
  // never runs in the cycle of an access's tbl_done.
  always @(posedge clk) begin
    if (rst_n && busy && tbl_done) begin
      errors <= errors + 1;
      $display("pass running in the cycle of a table access's tbl_done");
    end
  end

  // --------------------------------------------------------------------------
  // Table access as the handshake performs it
  // --------------------------------------------------------------------------
  task automatic table_access(input bit we, input int addr, input longint data,
                              output longint rdata);
    int marks;
    @(negedge clk);
    marks     = written_count;
    tbl_req   = 1'b1;
    tbl_we    = we;
    tbl_addr  = 8'(addr);
    tbl_wdata = 32'(data);
    while (!tbl_done) @(negedge clk);
    rdata = longint'(tbl_rdata);
    if (written_count - marks != int'(we)) begin
      string kind;
      kind = we ? "write" : "read";
      errors++;
      $display("table %s of %0d: tbl_written seen %0d times", kind, addr, written_count - marks);
    end
    @(negedge clk);
    tbl_req = 1'b0;
  endtask

  // A core reset lands a few cycles into a write. The word must change exactly
  // when tbl_written was seen, since the requester reads the marker as done.
  task automatic write_with_reset(input int addr, input longint data, input int delay);
    int     marks;
    longint old_word;
    longint rd;
    bit     landed;
    old_word = cal[addr];
    @(negedge clk);
    marks     = written_count;
    tbl_req   = 1'b1;
    tbl_we    = 1'b1;
    tbl_addr  = 8'(addr);
    tbl_wdata = 32'(data);
    repeat (delay) @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    tbl_req = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    landed = (written_count != marks);
    if (written_count - marks > 1) begin
      errors++;
      $display("reset after %0d cycles: tbl_written seen %0d times", delay, written_count - marks);
    end
    cal[addr] = landed ? data : old_word;
    table_access(1'b0, addr, 0, rd);
    if (rd != cal[addr]) begin
      errors++;
      $display("reset after %0d cycles: word %0d reads %h, expected %h", delay, addr, rd, cal[addr]);
    end
  endtask

  // The gaze changes in the cycle after start, which the pass must not see.
  // A start that waits for a table access may take the gaze when the pass
  // begins, so with wait_begin the gaze holds until busy has risen.
  task automatic run_pass(input logic [31:0] g0, input logic [31:0] g1, output int cycles,
                          input bit wait_begin = 1'b0);
    int t0;
    passes++;
    model(g0, g1);
    for (int e = 0; e < 2; e++) for (int a = 0; a < 21; a++) got[e][a] = 0;
    @(negedge clk);
    gaze0 = g0;
    gaze1 = g1;
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    if (wait_begin) begin
      while (!busy) @(negedge clk);
    end
    gaze0 = ~g0;
    gaze1 = ~g1;
    t0 = $time;
    while (!done) @(negedge clk);
    cycles = ($time - t0) / 10;
    @(negedge clk);
    for (int e = 0; e < 2; e++) for (int a = 0; a < 21; a++) begin
      if (got[e][a] != 1) begin
        errors++;
        $display("coefficient eye %0d addr %0d seen %0d times", e, a, got[e][a]);
      end
    end
    if (busy) begin
      errors++;
      $display("busy after done");
    end
  endtask

  function automatic logic [31:0] pick_gaze(input int mode);
    case (mode)
      0: return 32'h80008000;
      1: return 32'h7FFF7FFF;
      2: return 32'h80007FFF;
      3: return 32'h0;
      default: return $urandom;
    endcase
  endfunction

  initial begin
    repeat (1000000) @(posedge clk);
    $display("FAIL fitter_tb timeout");
    $finish;
  end

  initial begin
    int     cycles;
    longint rd;
    rst_n     = 1'b0;
    scan_en   = 1'b0;
    start     = 1'b0;
    gaze0     = '0;
    gaze1     = '0;
    tbl_req   = 1'b0;
    tbl_we    = 1'b0;
    tbl_addr  = '0;
    tbl_wdata = '0;
    req_valid = 1'b0;
    for (int i = 0; i < 3; i++) begin
      cf_cx[i] = 16'd19200;
      cf_cy[i] = 16'd19200;
      cf_k1[i] = 24'd200000;
      cf_k2[i] = 24'd0;
      cf_k3[i] = 24'd0;
      cf_p1[i] = 24'd0;
      cf_p2[i] = 24'd0;
    end
    repeat (5) @(posedge clk);
    rst_n = 1'b1;

    for (int round = 0; round < 40; round++) begin
      // Load a table: random, small, or extreme weights
      for (int a = 0; a < 256; a++) begin
        longint w;
        case (round % 4)
          0: w = $urandom;
          1: w = $urandom_range(0, 65535) - 32768;
          2: w = ($urandom & 1) ? 64'h7FFFFFFF : 64'h80000000;
          default: w = ((a % 6) == 0) ? $urandom_range(0, 4000000) : ($urandom_range(0, 20000) - 10000);
        endcase
        w = w & 64'hFFFFFFFF;
        cal[a] = w;
        table_access(1'b1, a, w, rd);
      end
      for (int k = 0; k < 8; k++) begin
        int a;
        a = $urandom_range(0, 255);
        table_access(1'b0, a, 0, rd);
        if (rd != cal[a]) begin
          errors++;
          $display("table read %0d: got %h expected %h", a, rd, cal[a]);
        end
      end

      // A pass, with a table write held off until it ends
      fork
        run_pass(pick_gaze(round % 6), pick_gaze((round + 3) % 6), cycles);
        begin
          longint old;
          int a;
          repeat (20) @(negedge clk);
          a = $urandom_range(0, 251);
          old = cal[a];
          table_access(1'b1, a, 64'h12345678, rd);
          if (busy) begin
            errors++;
            $display("table write performed during a pass");
          end
          cal[a] = 64'h12345678;
        end
        begin
          // Borrowed multiplier disturbed in some passes
          if (round % 5 == 4) begin
            repeat (30) @(negedge clk);
            req_valid = 1'b1;
            while (!req_ready) @(negedge clk);
            @(negedge clk);
            req_valid = 1'b0;
          end
        end
      join
      if (round == 0) $display("pass: %0d cycles", cycles);
      allow_pct = (round % 3 == 1) ? 60 : 100;
      table_access(1'b0, 0, 0, rd);
      if (rd != cal[0]) begin
        errors++;
        $display("table read 0 after the pass: got %h expected %h", rd, cal[0]);
      end
    end

    // A pass asked for 0 to 3 cycles after a table access is requested. At 0
    // the pass goes first and the access waits for it; at 1 the start comes
    // in the cycle that reads the table. Writes go to words that the fit does
    // not read, so the coefficients are the same in either order.
    for (int delay = 0; delay < 4; delay++) begin
      for (int we = 0; we < 2; we++) begin
        int     a;
        int     cycles;
        longint rd;
        longint word;
        a    = we ? $urandom_range(252, 255) : $urandom_range(0, 251);
        word = longint'($urandom);
        fork
          table_access(we[0], a, word, rd);
          begin
            repeat (delay) @(negedge clk);
            run_pass(pick_gaze(delay), pick_gaze(delay + 2), cycles, 1'b1);
          end
        join
        if (we) begin
          cal[a] = word;
          table_access(1'b0, a, 0, rd);
        end
        if (rd != cal[a]) begin
          errors++;
          $display("start %0d cycles after a table %s of %0d: word reads %h, expected %h",
                   delay, we ? "write" : "read", a, rd, cal[a]);
        end
      end
    end

    // Table writes cut by a core reset
    for (int delay = 0; delay < 6; delay++) begin
      write_with_reset($urandom_range(0, 251), $urandom, delay);
    end
    begin
      longint rd;
      int     marks;
      @(negedge clk);
      marks     = written_count;
      rst_n     = 1'b0;
      tbl_req   = 1'b1;
      tbl_we    = 1'b1;
      tbl_addr  = 8'd7;
      tbl_wdata = 32'hA5A5_5A5A;
      repeat (4) @(negedge clk);
      tbl_req = 1'b0;
      @(negedge clk);
      rst_n = 1'b1;
      repeat (2) @(negedge clk);
      if (written_count != marks) begin
        errors++;
        $display("table write taken in reset");
      end
      table_access(1'b0, 7, 0, rd);
      if (rd != cal[7]) begin
        errors++;
        $display("table word 7 after a write in reset: got %h expected %h", rd, cal[7]);
      end
    end

    if (errors == 0 && passes == 48 && coef_count == passes * 42)
      $display("PASS fitter_tb %0d coefficients", coef_count);
    else
      $display("FAIL fitter_tb errors=%0d passes=%0d coefficients=%0d", errors, passes, coef_count);
    $finish;
  end

endmodule
