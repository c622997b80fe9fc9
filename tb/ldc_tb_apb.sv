// ============================================================================
// ldc_tb_apb.sv : APB master for register and table accesses
// ============================================================================
module ldc_tb_apb (
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  initial begin
    psel    = 1'b0;
    penable = 1'b0;
    pwrite  = 1'b0;
    paddr   = '0;
    pwdata  = '0;
  end

  // Outputs change this long after a pclk edge. The bank's clock gate takes
  // its enable from them, and the simulator resolves a gated clock after the
  // bench's updates of the same edge, so they must not change at the edge.
  localparam real HOLD_NS = 1.0;

  // pclk edge at which the last transfer completed or was abandoned
  realtime ended_at = 0.0;

  // One transfer; abandoned (done low) when presetn falls before it completes
  task automatic access(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit error, output bit done, output int waits);
    #(HOLD_NS);
    psel    <= 1'b1;
    penable <= 1'b0;
    pwrite  <= write;
    paddr   <= address;
    pwdata  <= write ? wdata : 32'h0;
    waits = 0;
    done  = 1'b0;
    error = 1'b0;
    rdata = '0;
    @(posedge pclk);
    #(HOLD_NS);
    penable <= 1'b1;
    forever begin
      @(posedge pclk);
      if (pready && presetn) begin
        rdata = prdata;
        error = pslverr;
        done  = 1'b1;
        break;
      end
      if (!presetn)
        break;
      waits++;
      // A hung transfer is abandoned, so the run fails well before its watchdog
      if (waits == 5000)
        break;
    end
    ended_at = $realtime;
    #(HOLD_NS);
    psel    <= 1'b0;
    penable <= 1'b0;
    pwrite  <= 1'b0;
  endtask

endmodule
