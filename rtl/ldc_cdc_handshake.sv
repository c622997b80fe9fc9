// ============================================================================
// ldc_cdc_handshake.sv : four-phase request and acknowledge crossing
// ============================================================================
module ldc_cdc_handshake #(
  // Cycles each side waits after its reset. Each wait must outlast five
  // cycles of the far side, so that the far side sees the reset and the
  // near side then sees the far side's answer to it.
  parameter int SRC_WAIT = 4,
  parameter int DST_WAIT = 4
) (
  // Requesting side
  input  logic src_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic src_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic src_peer_ready,
  input  logic src_start,
  output logic src_idle,
  output logic src_done,
  output logic src_abort,

  // Serving side
  input  logic dst_clk,
  /* verilator lint_off SYNCASYNCNET */
  input  logic dst_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  output logic dst_take,
  input  logic dst_done,
  input  logic dst_commit
);

  typedef enum logic [2:0] {
    SRC_SETTLE,
    SRC_WAIT_IDLE,
    SRC_IDLE,
    SRC_REQUEST,
    SRC_RELEASE
  } src_state_t;

  typedef enum logic [2:0] {
    DST_SETTLE,
    DST_WAIT_IDLE,
    DST_IDLE,
    DST_SERVE,
    DST_ACK
  } dst_state_t;

  src_state_t src_state;
  dst_state_t dst_state;
  logic [6:0] src_settle;
  logic [6:0] dst_settle;
  logic       dst_ready;
  logic       dst_idle;
  logic       peer_idle;
  logic       request;
  logic       acknowledge;
  logic       request_sync;
  logic       request_seen;
  logic       acknowledge_sync;

  // ==========================================================================
  // Synchronizers
  // ==========================================================================
  ldc_sync2 u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The same request for the acknowledge alone, which outlives this side's
  // reset: the request is cleared by the requester's reset only.
  ldc_sync2 u_request_seen (
    .clk   (dst_clk),
    .rst_n (1'b1),
    .d     (request),
    .q     (request_seen)
  );

  ldc_sync2 u_acknowledge_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  ldc_sync2 u_ready_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_ready),
    .q     (src_peer_ready)
  );

  ldc_sync2 u_idle_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (dst_idle),
    .q     (peer_idle)
  );

  // ==========================================================================
  // Requesting side
  // ==========================================================================
  // A request dropped by this side's reset may still be taken by the far
  // side, so after the wait the side starts only once the far side is seen
  // idle with its acknowledge low. A request is abandoned when the serving
  // side is seen in reset without its acknowledge. The acknowledge outlives
  // that reset, and it rises no later than the serving side's ready falls,
  // so an acknowledged request always ends done. A start that this side
  // does not take, because the serving side's ready has fallen since the
  // requester saw this side idle, ends at once in an abort, so every start
  // ends done or aborted whichever cycle the far side's reset arrives in.
  assign src_idle  = (src_state == SRC_IDLE) && src_peer_ready;
  assign src_done  = (src_state == SRC_REQUEST) && acknowledge_sync;
  assign src_abort = ((src_state == SRC_REQUEST) && !acknowledge_sync && !src_peer_ready)
                  || (src_start && !src_idle);

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      src_state  <= SRC_SETTLE;
      src_settle <= '0;
      request    <= 1'b0;
    end else begin
      case (src_state)
        SRC_SETTLE: begin
          src_settle <= src_settle + 7'd1;
          if (src_settle == 7'(SRC_WAIT - 1)) begin
            src_state <= SRC_WAIT_IDLE;
          end
        end

        SRC_WAIT_IDLE: begin
          if (!acknowledge_sync && peer_idle && src_peer_ready) begin
            src_state <= SRC_IDLE;
          end
        end

        SRC_IDLE: begin
          if (src_start && src_idle) begin
            request   <= 1'b1;
            src_state <= SRC_REQUEST;
          end
        end

        SRC_REQUEST: begin
          if (src_done || src_abort) begin
            request   <= 1'b0;
            src_state <= SRC_RELEASE;
          end
        end

        SRC_RELEASE: begin
          if (!acknowledge_sync) begin
            src_state <= SRC_IDLE;
          end
        end

        default: begin
          src_state <= SRC_SETTLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Serving side
  // ==========================================================================
  // A request still high when this side leaves reset may predate the reset,
  // so it is served only after the requester has been seen idle. Ready stays
  // low until then, which makes the requester abandon such a request. The
  // acknowledge is sampled from the cycle after the take.
  //
  // The acknowledge rises on dst_done, or on dst_commit at the cycle in
  // which the service takes an effect that a reset cannot undo (a table
  // write). It is left alone by this side's reset and falls once the request
  // is seen low, so a request served or committed just before a short reset
  // still ends done on the requesting side. It rises only while the request
  // is seen high, so a dst_done after a commit the requester has already
  // answered raises nothing.
  assign dst_take = (dst_state == DST_IDLE) && request_sync;

  always_ff @(posedge dst_clk) begin
    if (request_seen && (dst_commit || (dst_rst_n && (dst_state == DST_SERVE) && dst_done))) begin
      acknowledge <= 1'b1;
    end else if (!request_seen) begin
      acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_ready <= 1'b0;
      dst_idle  <= 1'b0;
    end else begin
      dst_ready <= (dst_state == DST_IDLE) || (dst_state == DST_SERVE) || (dst_state == DST_ACK);
      dst_idle  <= (dst_state == DST_IDLE) && !request_sync;
    end
  end

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      dst_state   <= DST_SETTLE;
      dst_settle  <= '0;
    end else begin
      case (dst_state)
        DST_SETTLE: begin
          dst_settle <= dst_settle + 7'd1;
          if (dst_settle == 7'(DST_WAIT - 1)) begin
            dst_state <= DST_WAIT_IDLE;
          end
        end

        DST_WAIT_IDLE: begin
          if (!request_sync) begin
            dst_state <= DST_IDLE;
          end
        end

        DST_IDLE: begin
          if (request_sync) begin
            dst_state <= DST_SERVE;
          end
        end

        DST_SERVE: begin
          if (dst_done) begin
            dst_state <= DST_ACK;
          end
        end

        DST_ACK: begin
          if (!request_sync) begin
            dst_state <= DST_IDLE;
          end
        end

        default: begin
          dst_state <= DST_SETTLE;
        end
      endcase
    end
  end

endmodule
