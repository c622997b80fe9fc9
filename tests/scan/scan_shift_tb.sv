// ============================================================================
// scan_shift_tb.sv : random pattern through every scan chain
// ============================================================================
`timescale 1ns/1ps
module scan_shift_tb;

`ifdef LDC_TOP
  localparam int CHAINS = 9;
`else
  localparam int CHAINS = 4;
`endif

  logic              clk;
  logic              pclk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

`ifdef LDC_TOP
  ldc_top dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .pclk     (pclk),
    .presetn  (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`else
  ldc_lane dut (
    .clk      (clk),
    .rst_n    (1'b1),
    .scan_en  (scan_en),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );
`endif

  int    cycles;
  int    seed;
  int    log_file;
  string log_name;

  // One shift cycle: new bits in, then the chain outputs sampled before the
  // edge that takes them, so a chain of N flops shows a bit N cycles later
  task automatic shift(input string phase);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++)
        scan_in[chain] = 1'($urandom);
      #2;
      $fdisplay(log_file, "%s %b %b", phase, scan_in, scan_out);
      #1;
      if (phase == "clk")
        clk = 1'b1;
      else
        pclk = 1'b1;
      #2;
      clk  = 1'b0;
      pclk = 1'b0;
      #1;
    end
  endtask

  initial begin
    clk     = 1'b0;
    pclk    = 1'b0;
    scan_en = 1'b1;
    scan_in = '0;
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("log=%s", log_name))
      $fatal(1, "scan_shift_tb needs +cycles and +log");
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    log_file = $fopen(log_name, "w");
    #5;

    // Each clock shifts alone, so a flop on the other clock stops its chain
    shift("clk");
`ifdef LDC_TOP
    shift("pclk");
`endif
    $fclose(log_file);
    $finish;
  end

endmodule
