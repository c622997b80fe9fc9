// ============================================================================
// ldc_xcheck_tb.sv : four-state reset bench for the top
// ============================================================================
`timescale 1ps/1ps
module ldc_xcheck_tb;

  localparam int CLK_HALF    = 455;
  localparam int PCLK_HALF   = 5000;
  localparam int SETTLE      = 4;
  localparam int FRAME_LINES = 6;
  localparam int FRAME_LIMIT = 40000;

  // ==========================================================================
  // Ports
  // ==========================================================================
  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n;
  logic         presetn;

  logic [0:0]   m_axi_arid;
  logic [39:0]  m_axi_araddr;
  logic [7:0]   m_axi_arlen;
  logic [2:0]   m_axi_arsize;
  logic [1:0]   m_axi_arburst;
  logic         m_axi_arvalid;
  logic         m_axi_arready;
  logic [0:0]   m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0]   m_axi_rresp;
  logic         m_axi_rlast;
  logic         m_axi_rvalid;
  logic         m_axi_rready;

  logic         gaze0_valid;
  logic         gaze0_ready;
  logic [31:0]  gaze0_data;
  logic         gaze1_valid;
  logic         gaze1_ready;
  logic [31:0]  gaze1_data;

  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [11:0]  apb_paddr;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic         pix0_valid;
  logic         pix0_ready;
  logic [59:0]  pix0_data;
  logic         pix0_sof;
  logic         pix0_eol;
  logic         pix1_valid;
  logic         pix1_ready;
  logic [59:0]  pix1_data;
  logic         pix1_sof;
  logic         pix1_eol;

  logic         scan_en;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  ldc_top dut (.*);

  // ==========================================================================
  // Drivers of the main bench
  // ==========================================================================
  // The gaze sources stream zeros once started, and the sinks are always
  // ready.
  ldc_tb_apb u_apb (
    .pclk    (pclk),
    .presetn (presetn),
    .psel    (apb_psel),
    .penable (apb_penable),
    .pwrite  (apb_pwrite),
    .paddr   (apb_paddr),
    .pwdata  (apb_pwdata),
    .prdata  (apb_prdata),
    .pready  (apb_pready),
    .pslverr (apb_pslverr)
  );

  ldc_tb_gaze u_gaze0 (.clk(clk), .ready(gaze0_ready), .valid(gaze0_valid), .data(gaze0_data));
  ldc_tb_gaze u_gaze1 (.clk(clk), .ready(gaze1_ready), .valid(gaze1_valid), .data(gaze1_data));
  ldc_tb_sink u_sink0 (.clk(clk), .ready(pix0_ready));
  ldc_tb_sink u_sink1 (.clk(clk), .ready(pix1_ready));

  always #(CLK_HALF) clk = ~clk;
  always #(PCLK_HALF) pclk = ~pclk;

  // ==========================================================================
  // Unknown monitors
  // ==========================================================================
  // Outputs are sampled at the falling edge of their clock. Payloads count
  // only while their valid is high.
  int    lines [2] = '{0, 0};
  int    beats = 0;
  string phase = "power_on";
  bit    armed = 1'b0;
  int    samples = 0;
  int    unknowns = 0;
  int    phase_samples = 0;
  int    phase_unknowns = 0;
  int    reported = 0;

  task automatic sample(input string name, input logic [127:0] value, input bit unknown);
    if (!armed)
      return;
    samples++;
    phase_samples++;
    if (unknown) begin
      unknowns++;
      phase_unknowns++;
      if (reported < 8) begin
        reported++;
        $display("UNKNOWN %s = %0h at %0t ps in %s", name, value, $time, phase);
      end
    end
  endtask

  // Closes the running phase with its counts and opens the next
  task automatic next_phase(input string name);
    $display("PHASE %s samples %0d unknown %0d lines %0d %0d beats %0d until %0t ps",
             phase, phase_samples, phase_unknowns, lines[0], lines[1], beats, $time);
    $fflush();
    phase          = name;
    phase_samples  = 0;
    phase_unknowns = 0;
    reported       = 0;
  endtask

  always @(negedge clk) begin
    sample("m_axi_arvalid", m_axi_arvalid, $isunknown(m_axi_arvalid));
    sample("m_axi_rready",  m_axi_rready,  $isunknown(m_axi_rready));
    sample("gaze0_ready",   gaze0_ready,   $isunknown(gaze0_ready));
    sample("gaze1_ready",   gaze1_ready,   $isunknown(gaze1_ready));
    sample("pix0_valid",    pix0_valid,    $isunknown(pix0_valid));
    sample("pix1_valid",    pix1_valid,    $isunknown(pix1_valid));
    sample("pix0_sof",      pix0_sof,      $isunknown(pix0_sof));
    sample("pix0_eol",      pix0_eol,      $isunknown(pix0_eol));
    sample("pix1_sof",      pix1_sof,      $isunknown(pix1_sof));
    sample("pix1_eol",      pix1_eol,      $isunknown(pix1_eol));
    sample("scan_out",      scan_out,      $isunknown(scan_out));
    if (m_axi_arvalid === 1'b1) begin
      sample("m_axi_arid",    m_axi_arid,    $isunknown(m_axi_arid));
      sample("m_axi_araddr",  m_axi_araddr,  $isunknown(m_axi_araddr));
      sample("m_axi_arlen",   m_axi_arlen,   $isunknown(m_axi_arlen));
      sample("m_axi_arsize",  m_axi_arsize,  $isunknown(m_axi_arsize));
      sample("m_axi_arburst", m_axi_arburst, $isunknown(m_axi_arburst));
    end
    if (pix0_valid === 1'b1)
      sample("pix0_data", pix0_data, $isunknown(pix0_data));
    if (pix1_valid === 1'b1)
      sample("pix1_data", pix1_data, $isunknown(pix1_data));
  end

  always @(negedge pclk) begin
    sample("apb_pready",  apb_pready,  $isunknown(apb_pready));
    sample("apb_pslverr", apb_pslverr, $isunknown(apb_pslverr));
    sample("scan_out",    scan_out,    $isunknown(scan_out));
    if (apb_psel && apb_penable && !apb_pwrite && apb_pready === 1'b1)
      sample("apb_prdata", apb_prdata, $isunknown(apb_prdata));
  end

  // ==========================================================================
  // AXI read slave
  // ==========================================================================
  // Bursts are served in request order, one beat a cycle, and dropped when
  // rst_n falls, since the interconnect resets with the core.
  logic [39:0] burst_addr [$];
  logic [7:0]  burst_len [$];
  logic [0:0]  burst_id [$];
  logic [39:0] head_addr;
  int          beat = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_addr.delete();
      burst_len.delete();
      burst_id.delete();
      beat = 0;
      m_axi_arready <= 1'b0;
      m_axi_rvalid  <= 1'b0;
      m_axi_rlast   <= 1'b0;
    end else begin
      if (m_axi_arvalid && m_axi_arready) begin
        burst_addr.push_back(m_axi_araddr);
        burst_len.push_back(m_axi_arlen);
        burst_id.push_back(m_axi_arid);
      end
      if (m_axi_rvalid && m_axi_rready) begin
        if (m_axi_rlast) begin
          void'(burst_addr.pop_front());
          void'(burst_len.pop_front());
          void'(burst_id.pop_front());
          beat = 0;
        end else begin
          beat++;
        end
      end
      m_axi_arready <= 1'b1;
      if (burst_addr.size() > 0) begin
        head_addr = burst_addr[0];
        m_axi_rvalid <= 1'b1;
        m_axi_rid    <= burst_id[0];
        m_axi_rlast  <= beat == int'(burst_len[0]);
        m_axi_rdata  <= {4{head_addr[31:0] + 32'(16 * beat)}};
      end else begin
        m_axi_rvalid <= 1'b0;
        m_axi_rlast  <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // APB accesses
  // ==========================================================================
  // The driver must be called at a pclk edge, since it times its outputs
  // from there. An abandoned access counts as a time-out.
  int timeouts = 0;

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    bit          done;
    int          waits;
    @(posedge pclk);
    u_apb.access(write, address, data, rdata, error, done, waits);
    if (!done) begin
      $display("TIMEOUT APB access to %03h at %0t ps", address, $time);
      timeouts++;
    end
  endtask

  // ==========================================================================
  // Frame set-up
  // ==========================================================================
  // The calibration table is SRAM that no reset clears, so the bench fills
  // it directly with a mild lens centred on the 96 x 6 window.
  task automatic load_table();
    int table_word [256];
    int base;
    for (int i = 0; i < 256; i++)
      table_word[i] = 0;
    for (int e = 0; e < 2; e++) begin
      for (int c = 0; c < 3; c++) begin
        base = (3 * e + c) * 42;
        table_word[base + 0]  = 48 * 16 + 8 * e;
        table_word[base + 1]  = 16 * 16;
        table_word[base + 6]  = 3 * 16;
        table_word[base + 8]  = 24 * 16;
        table_word[base + 12] = 524288 + 20000 * c;
        table_word[base + 15] = 40000;
        table_word[base + 18] = 300000;
        table_word[base + 24] = 100000;
        table_word[base + 30] = 3000;
        table_word[base + 36] = -2000;
        table_word[base + 41] = 9000;
      end
    end
    for (int i = 0; i < 256; i++)
`ifdef LDC_NETLIST
      dut.\u_fitter.u_cal.u_macro .mem[i] = table_word[i];
`else
      dut.u_fitter.u_cal.u_macro.mem[i] = table_word[i];
`endif
  endtask

  task automatic configure();
    apb_access(1'b1, 12'h010, 32'h0123_4000);
    apb_access(1'b1, 12'h014, 32'h0000_0000);
    apb_access(1'b1, 12'h018, 32'h0000_0000);
    apb_access(1'b1, 12'h01C, 32'h0000_0080);
    apb_access(1'b1, 12'h020, 32'd256);
    apb_access(1'b1, 12'h024, (32'd48 << 16) | 32'd48);
    apb_access(1'b1, 12'h028, (32'd6 << 16) | 32'd96);
    apb_access(1'b1, 12'h02C, 32'd853 * 256);
    apb_access(1'b1, 12'h030, 32'd24 * 256);
    apb_access(1'b1, 12'h034, 32'd24 * 256);
    apb_access(1'b1, 12'h038, 32'd48);
  endtask

  // ==========================================================================
  // Pixel counts
  // ==========================================================================
  always @(posedge clk) begin
    if (pix0_valid === 1'b1 && pix0_ready) begin
      beats++;
      if (pix0_eol === 1'b1)
        lines[0]++;
    end
    if (pix1_valid === 1'b1 && pix1_ready) begin
      beats++;
      if (pix1_eol === 1'b1)
        lines[1]++;
    end
  end

  task automatic clocks(input int count);
    repeat (count)
      @(posedge clk);
  endtask

  task automatic pclocks(input int count);
    repeat (count)
      @(posedge pclk);
  endtask

  task automatic run_frame();
    int start [2];
    start[0] = lines[0];
    start[1] = lines[1];
    for (int cycle = 0; cycle < FRAME_LIMIT; cycle += 100) begin
      if (lines[0] >= start[0] + FRAME_LINES && lines[1] >= start[1] + FRAME_LINES)
        break;
      clocks(100);
    end
  endtask

  // rst_n falls between clock edges, so the port gating is seen without one
  task automatic core_reset();
    #(123);
    rst_n = 1'b0;
    clocks(16);
    #(211);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset();
    #(3300);
    presetn = 1'b0;
    pclocks(4);
    #(1700);
    presetn = 1'b1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  initial begin
    rst_n         = 1'b0;
    presetn       = 1'b0;
    m_axi_rid     = '0;
    m_axi_rdata   = '0;
    m_axi_rresp   = 2'd0;
    scan_en       = 1'b0;
    scan_in       = 9'h0;

    // Both resets from power-on, every flop unknown
    pclocks(4);
    #(2100);
    presetn = 1'b1;
    pclocks(3);
    #(300);
    rst_n = 1'b1;
    clocks(SETTLE);
    armed = 1'b1;
    next_phase("idle");
    clocks(200);

    // Each reset alone on the idle core
    next_phase("idle_core_reset");
    core_reset();
    clocks(100);
    next_phase("idle_apb_reset");
    apb_reset();
    pclocks(SETTLE);
    apb_access(1'b0, 12'h004, 32'h0);
    clocks(100);

    // One small frame on both eyes
    next_phase("frame");
    load_table();
    configure();
    u_gaze0.stream = 1'b1;
    u_gaze1.stream = 1'b1;
    apb_access(1'b1, 12'h000, 32'h3);
    run_frame();

    // Core reset alone inside the next frame, then a whole frame
    next_phase("frame_core_reset");
    clocks(300);
    core_reset();
    run_frame();

    // APB reset alone, after which the core finishes its frame and stops
    next_phase("frame_apb_reset");
    pclocks(5);
    apb_reset();
    pclocks(SETTLE);
    apb_access(1'b0, 12'h004, 32'h0);
    apb_access(1'b0, 12'h000, 32'h0);
    clocks(2000);
    next_phase("end");

    $display("ldc_xcheck_tb: %0d samples, %0d unknown, %0d beats, lines %0d %0d, %0d APB time-outs",
             samples, unknowns, beats, lines[0], lines[1], timeouts);
    $finish;
  end

endmodule
