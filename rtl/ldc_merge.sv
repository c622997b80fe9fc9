// ============================================================================
// ldc_merge.sv : even and odd lane samples to pixel beats
// ============================================================================
module ldc_merge
  import ldc_pkg::*;
#(
  parameter int ISSUE_DELAY = 1
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  out_gate_n,

  // Even lane, after the spine register
  input  logic                  even_valid,
  input  logic [SAMPLE_W-1:0]   even_data,
  input  logic [1:0]            even_color,
  input  logic [POS_W-1:0]      even_pos,
  input  logic                  even_sof,
  input  logic                  even_eol,
  input  logic                  even_issue_first,

  // Odd lane, after the spine register
  input  logic                  odd_valid,
  input  logic [SAMPLE_W-1:0]   odd_data,
  input  logic [1:0]            odd_color,
  input  logic [POS_W-1:0]      odd_pos,

  // Pixel stream
  output logic                  pix_valid,
  input  logic                  pix_ready,
  output logic [2*PIXEL_W-1:0]  pix_data,
  output logic                  pix_sof,
  output logic                  pix_eol,

  output logic                  credit_return,
  output logic                  flag_tag_mismatch,
  output logic [7:0]            lat_max
);

  // Ten pixels, thirty samples, per lane
  localparam int DEPTH = 10;
  localparam int PTR_W = 4;

  logic [1:0]                   in_valid;
  logic [1:0][SAMPLE_W-1:0]     in_data;
  logic [1:0][1:0]              in_color;

  logic [1:0][DEPTH-1:0][SAMPLE_W-1:0] red;
  logic [1:0][DEPTH-1:0][SAMPLE_W-1:0] green;
  logic [1:0][DEPTH-1:0][SAMPLE_W-1:0] blue;
  logic [1:0][DEPTH-1:0]               done;
  logic [DEPTH-1:0]                    sof;
  logic [DEPTH-1:0]                    eol;
  logic [1:0][PTR_W-1:0]               write_ptr;
  logic [PTR_W-1:0]                    read_ptr;

  logic [1:0]                   head_ready;
  logic [1:0]                   head_bypass;
  logic [1:0][PIXEL_W-1:0]      head_pixel;
  logic                         out_valid;
  logic                         out_advance;
  logic                         skid_valid;
  logic [2*PIXEL_W-1:0]         skid_data;
  logic                         skid_sof;
  logic                         skid_eol;
  logic                         beat_load;
  logic                         beat_taken;
  logic                         mismatch;

  assign in_valid = {odd_valid, even_valid};
  assign in_data  = {odd_data, even_data};
  assign in_color = {odd_color, even_color};

  // ==========================================================================
  // Sample buffers
  // ==========================================================================
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic last_color;

    assign last_color = in_valid[lane] && (in_color[lane] == 2'd2);

    // The beat's last color can go straight to the output register
    assign head_bypass[lane] = !done[lane][read_ptr]
                            && last_color
                            && (write_ptr[lane] == read_ptr);
    assign head_ready[lane]  = done[lane][read_ptr] || head_bypass[lane];
    assign head_pixel[lane]  = {head_bypass[lane] ? in_data[lane] : blue[lane][read_ptr],
                                green[lane][read_ptr],
                                red[lane][read_ptr]};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_ptr[lane] <= '0;
        done[lane]      <= '0;
        red[lane]       <= '0;
        green[lane]     <= '0;
        blue[lane]      <= '0;
      end else begin
        if (in_valid[lane]) begin
          case (in_color[lane])
            2'd0:    red[lane][write_ptr[lane]]   <= in_data[lane];
            2'd1:    green[lane][write_ptr[lane]] <= in_data[lane];
            default: blue[lane][write_ptr[lane]]  <= in_data[lane];
          endcase
        end

        if (last_color) begin
          done[lane][write_ptr[lane]] <= 1'b1;
          if (write_ptr[lane] == PTR_W'(DEPTH - 1)) begin
            write_ptr[lane] <= '0;
          end else begin
            write_ptr[lane] <= write_ptr[lane] + PTR_W'(1);
          end
        end

        if (beat_load) begin
          done[lane][read_ptr] <= 1'b0;
        end
      end
    end
  end

  // Line and frame marks travel with the even lane's R sample
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sof <= '0;
      eol <= '0;
    end else if (even_valid && (even_color == 2'd0)) begin
      sof[write_ptr[0]] <= even_sof;
      eol[write_ptr[0]] <= even_eol;
    end
  end

  // ==========================================================================
  // Output register and skid register
  // ==========================================================================
  // A beat leaves the buffers whenever the skid register is empty, so
  // pixE_ready only selects what the output register loads and never reaches
  // the buffers' pointers or the latency monitor. With pixE_ready high the
  // beat goes straight to the output register, as without the skid register;
  // a beat that meets a held output waits in the skid register.
  assign pix_valid     = out_valid && out_gate_n;
  assign beat_taken    = pix_valid && pix_ready;
  assign out_advance   = !out_valid || pix_ready;
  assign beat_load     = (head_ready == 2'b11) && !skid_valid;
  assign credit_return = beat_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
    end else if (beat_load) begin
      if (read_ptr == PTR_W'(DEPTH - 1)) begin
        read_ptr <= '0;
      end else begin
        read_ptr <= read_ptr + PTR_W'(1);
      end
    end
  end

  // The skid register takes every beat that leaves the buffers; it counts
  // as holding one only while the output register could not take it.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      skid_data  <= '0;
      skid_sof   <= 1'b0;
      skid_eol   <= 1'b0;
    end else begin
      skid_valid <= (skid_valid || beat_load) && !out_advance;
      if (beat_load) begin
        skid_data <= {head_pixel[1], head_pixel[0]};
        skid_sof  <= sof[read_ptr];
        skid_eol  <= eol[read_ptr];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      pix_data  <= '0;
      pix_sof   <= 1'b0;
      pix_eol   <= 1'b0;
    end else if (out_advance) begin
      out_valid <= skid_valid || beat_load;
      if (skid_valid) begin
        pix_data <= skid_data;
        pix_sof  <= skid_sof;
        pix_eol  <= skid_eol;
      end else if (beat_load) begin
        pix_data <= {head_pixel[1], head_pixel[0]};
        pix_sof  <= sof[read_ptr];
        pix_eol  <= eol[read_ptr];
      end
    end
  end

  // ==========================================================================
  // Tag check
  // ==========================================================================
  // A sample without its partner also counts, since the lanes issue in
  // lockstep.
  assign mismatch = (even_valid != odd_valid)
                 || (even_valid && ((even_pos != odd_pos) || (even_color != odd_color)));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      flag_tag_mismatch <= 1'b0;
    end else if (mismatch) begin
      flag_tag_mismatch <= 1'b1;
    end
  end

  // ==========================================================================
  // Latency monitor
  // ==========================================================================
  ldc_merge_latency #(
    .ISSUE_DELAY (ISSUE_DELAY)
  ) u_latency (
    .clk         (clk),
    .rst_n       (rst_n),
    .issue_first (even_issue_first),
    .beat_load   (beat_load),
    .lat_max     (lat_max)
  );

endmodule
