// ============================================================================
// ldc_tb.sv : self-checking top-level testbench of ldc_top
// ============================================================================
`timescale 1ns/1ps
module ldc_tb;
  import ldc_pkg::*;
  import ldc_tb_pkg::*;

  // ==========================================================================
  // Clocks and resets
  // ==========================================================================
  real  period_ns = 0.909;
  real  clk_low_ns;
  real  clk_high_ns;
  bit   clk_run = 1'b1;
  logic clk     = 1'b0;
  logic pclk    = 1'b0;
  logic rst_n   = 1'b0;
  logic presetn = 1'b0;

  // Core clock period while the bench fills the register bank and the table
  // of an idle core. Those accesses are paced by pclk, so the slower clock
  // saves most of the simulated cycles of a run's set-up. It still leaves
  // more than five clk periods in a pclk period, as the handshakes need
  // (Likasite-LDC Specification, section 9.3). The issue rate runs keep the
  // nominal clock throughout, because the workload's activity also gives
  // the power figure.
  localparam real SETUP_NS = 1.8;

  function automatic void core_clock(real ns);
    clk_high_ns = $floor(ns * 500.0) / 1000.0;
    clk_low_ns  = ns - clk_high_ns;
  endfunction

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clock(period_ns);
    forever begin
      #(clk_low_ns);
      if (clk_run)
        clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  localparam real PCLK_NS = 10.0;

  // A test can lengthen one low phase of pclk, to move its edges against clk
  real     pclk_delay_ns = 0.0;
  realtime pclk_rise     = 0.0;

  initial begin
    #(1.3);
    forever begin
      #(PCLK_NS / 2.0) pclk = 1'b1;
      #(PCLK_NS / 2.0) pclk = 1'b0;
      if (pclk_delay_ns > 0.0) begin
        #(pclk_delay_ns);
        pclk_delay_ns = 0.0;
      end
    end
  end

  always @(posedge pclk)
    pclk_rise = $realtime;

  // ==========================================================================
  // Design under test
  // ==========================================================================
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
  logic [8:0]   scan_out;

  ldc_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .gaze0_valid   (gaze0_valid),
    .gaze0_ready   (gaze0_ready),
    .gaze0_data    (gaze0_data),
    .gaze1_valid   (gaze1_valid),
    .gaze1_ready   (gaze1_ready),
    .gaze1_data    (gaze1_data),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_paddr     (apb_paddr),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .pix0_valid    (pix0_valid),
    .pix0_ready    (pix0_ready),
    .pix0_data     (pix0_data),
    .pix0_sof      (pix0_sof),
    .pix0_eol      (pix0_eol),
    .pix1_valid    (pix1_valid),
    .pix1_ready    (pix1_ready),
    .pix1_data     (pix1_data),
    .pix1_sof      (pix1_sof),
    .pix1_eol      (pix1_eol),
    .scan_en       (1'b0),
    .scan_in       (9'h0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Bench models
  // ==========================================================================
  ldc_tb_axi u_axi (
    .clk     (clk),
    .rst_n   (rst_n),
    .arid    (m_axi_arid),
    .araddr  (m_axi_araddr),
    .arlen   (m_axi_arlen),
    .arvalid (m_axi_arvalid),
    .arready (m_axi_arready),
    .rid     (m_axi_rid),
    .rdata   (m_axi_rdata),
    .rresp   (m_axi_rresp),
    .rlast   (m_axi_rlast),
    .rvalid  (m_axi_rvalid),
    .rready  (m_axi_rready)
  );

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

  ldc_tb_gaze u_gaze0 (
    .clk   (clk),
    .ready (gaze0_ready),
    .valid (gaze0_valid),
    .data  (gaze0_data)
  );

  ldc_tb_gaze u_gaze1 (
    .clk   (clk),
    .ready (gaze1_ready),
    .valid (gaze1_valid),
    .data  (gaze1_data)
  );

  ldc_tb_sink u_sink0 (
    .clk   (clk),
    .ready (pix0_ready)
  );

  ldc_tb_sink u_sink1 (
    .clk   (clk),
    .ready (pix1_ready)
  );

  // ==========================================================================
  // Errors and run end
  // ==========================================================================
  string test_name = "workload";
  int    seed      = 1;
  int    errors    = 0;
  string first_error = "";

  function automatic void fail(string message);
    errors++;
    if (errors == 1)
      first_error = message;
    if (errors <= 20)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endfunction

  longint cycle = 0;
  always @(posedge clk)
    cycle <= cycle + 1;

  // ==========================================================================
  // Configuration history
  // ==========================================================================
  // Every APB event that a frame start can depend on, in time order. A
  // table write has two: its start, which opens the load, and its end.
  typedef enum int {
    EVENT_WRITE,
    EVENT_CAL_START,
    EVENT_CAL_MAYBE,
    EVENT_CAL,
    EVENT_COMMIT,
    EVENT_APB_RESET
  } event_kind_t;

  typedef struct {
    longint      cycle;
    event_kind_t kind;
    int          version;
  } history_t;

  config_version versions [$];
  history_t      history [$];
  bit            enable_written = 1'b0;

  // Table words written since power-up, words that a run reads back, and
  // whether the run has left the gaze terms of the table unwritten
  bit            cal_written [CAL_WORDS];
  bit            cal_read_back [CAL_WORDS];
  bit            gaze_terms_unwritten = 1'b0;

  logic [31:0] gaze_value [2][$];
  longint      gaze_cycle [2][$];

  function automatic void add_event(longint at, event_kind_t kind, int version);
    history.push_back('{at, kind, version});
  endfunction

  function automatic void record_write(int address, int unsigned data, longint started);
    config_version v;
    if (address == REG_CTRL) begin
      enable_written = data[0];
      if (data[1]) begin
        add_event(cycle, EVENT_COMMIT, versions.size() - 1);
      end
      return;
    end
    if (address < REG_CAL && reg_field_mask(address) == 0)
      return;
    if (address >= REG_CAL + 4 * CAL_WORDS)
      return;
    v = versions[$].copy();
    if (address < REG_CAL) begin
      v.regs[address / 4] = data & reg_field_mask(address);
    end else begin
      v.cal[(address - REG_CAL) / 4] = data;
      cal_written[(address - REG_CAL) / 4] = 1'b1;
    end
    v.cycle = cycle;
    versions.push_back(v);
    if (address < REG_CAL) begin
      add_event(cycle, EVENT_WRITE, versions.size() - 1);
    end else begin
      add_event(started, EVENT_CAL_START, versions.size() - 2);
      add_event(cycle, EVENT_CAL, versions.size() - 1);
    end
  endfunction

  // Register bank back at its reset values
  function automatic void record_apb_reset();
    config_version v;
    v = versions[$].copy();
    for (int i = 0; i < REG_WORDS; i++)
      v.regs[i] = reg_reset_value(4 * i) & reg_field_mask(4 * i);
    v.cycle = cycle;
    versions.push_back(v);
    add_event(cycle, EVENT_APB_RESET, versions.size() - 1);
    enable_written = 1'b0;
  endfunction

  // Table word as last written; a word never written has no known value
  function automatic int unsigned cal_model(int index);
    if (!cal_written[index])
      fail($sformatf("table word %0d read back before it was written", index));
    return versions[$].cal[index];
  endfunction

  // Last version written before a cycle
  function automatic int version_at(longint at);
    for (int v = versions.size() - 1; v > 0; v--)
      if (versions[v].cycle < at)
        return v;
    return 0;
  endfunction

  // ==========================================================================
  // Scoreboard state
  // ==========================================================================
  bit         expect_sof [2];
  int         line_now [2];
  int         pair_now [2];
  frame_model candidates [2][$];
  frame_model chains [2][$];
  bit         fit_forced [2];
  bit         end_pending [2];
  int         ready_run [2];
  longint     take_floor [2];
  bit         resolved [2];
  bit         frame_broken [2];
  int         gaze_low [2];
  longint     beat_count;
  int         frames_done [2];
  int         frames_since_reset [2];
  longint     frame_first_cycle [2];
  longint     frame_last_cycle [2];
  longint     last_beat_cycle [2];
  longint     issue_expected;
  bit         clamp_expected;
  bit         clamp_maybe;
  bit         miss_expected;
  bit         miss_maybe;
  longint     unsure_total;
  longint     samples_checked;
  int         candidates_max;
  int         ambiguous_frames;

  burst_t     bursts_expected [2][$];
  burst_t     bursts_seen [2][$];
  bit         bursts_broken [2];
  longint     bursts_checked;
  int         bursts_split;
  bit         axi_error_seen [2];
  longint     requests_since_reset [2];
  longint     requests_compared [2];
  longint     beat_cycle [2][$];

  // One record per finished frame, for the runs' own checks
  typedef struct {
    int              snap_low;
    int              snap_high;
    int              fit_low;
    int              fit_high;
    bit              fitted;
    bit              kept;
    longint unsigned base;
    int              out_w;
    longint          first_cycle;
    int              other_line;
  } frame_record_t;

  frame_record_t frame_log [2][$];
  int            other_line_at_start [2];

  bit         latency_bound_enable = 1'b0;
  longint     latency_bound = 1000;

  function automatic void scoreboard_reset();
    for (int e = 0; e < 2; e++) begin
      // A frame cut by the reset, and frame starts not yet seen at the
      // port, can have taken commits
      if (!expect_sof[e] && candidates[e].size() > 0)
        chains[e] = candidates[e];
      for (int k = 0; k < 2; k++)
        unseen_starts(e);
      fit_forced[e]         = 1'b1;
      end_pending[e]        = 1'b0;
      take_floor[e]         = cycle;
      expect_sof[e]         = 1'b1;
      line_now[e]           = 0;
      pair_now[e]           = 0;
      candidates[e].delete();
      resolved[e]           = 1'b0;
      frame_broken[e]       = 1'b0;
      frames_since_reset[e] = 0;
      bursts_expected[e].delete();
      bursts_seen[e].delete();
      bursts_broken[e]      = 1'b0;
      axi_error_seen[e]     = 1'b0;
      beat_cycle[e].delete();
      requests_since_reset[e] = 0;
      requests_compared[e]    = 0;
      gaze_value[e].push_back(32'h0);
      gaze_cycle[e].push_back(cycle);
      gaze_low[e]           = gaze_value[e].size() - 1;
    end
    issue_expected = 0;
    clamp_expected = 1'b0;
    clamp_maybe    = 1'b0;
    miss_expected  = 1'b0;
    miss_maybe     = 1'b0;
  endfunction

  // ==========================================================================
  // Beat check
  // ==========================================================================
  function automatic bit beat_matches(frame_model m, int y, int k, logic [59:0] data, output string why);
    int  expected;
    int  got;
    bit  unsure;
    bit  clamped;
    bit  missed;
    bit  ok;
    ok  = 1'b1;
    why = "";
    for (int p = 0; p < 2; p++) begin
      for (int c = 0; c < 3; c++) begin
        expected = m.sample(2 * k + p, y, c, unsure, clamped, missed);
        got      = int'(data[30 * p + 10 * c +: 10]);
        m.clamp_seen  |= clamped;
        m.miss_seen   |= missed;
        m.unsure_seen |= unsure;
        if (unsure)
          m.unsure_samples++;
        if (!unsure && got != expected && ok) begin
          ok  = 1'b0;
          why = $sformatf("eye %0d line %0d pixel %0d color %0d: got %0d, expected %0d", m.eye, y, 2 * k + p, c, got, expected);
        end
      end
    end
    return ok;
  endfunction

  function automatic void resolve(int e);
    frame_model m;
    burst_t     list [$];
    m = candidates[e][0];
    for (int y = 0; y < m.out_h; y++)
      m.line_bursts(y, list);
    foreach (list[i]) begin
      bursts_expected[e].push_back(list[i]);
      if (list[i].length != 6)
        bursts_split++;
    end
    resolved[e] = 1'b1;

    // Latency bound: the frame's first pixel waits for every beat of the
    // segments that its interval needs, which are the first ones requested
    if (latency_bound_enable && frames_since_reset[e] == 0) begin
      int needed;
      int beats;
      int bound;
      m.plan(0);
      needed = -1;
      foreach (m.close_order[i]) begin
        int s;
        s = m.close_order[i];
        if (m.seg_first[s] <= m.pair_interval[0] && m.seg_lo[s] <= m.seg_hi[s])
          needed = i;
      end
      beats = 0;
      for (int i = 0; i <= needed; i++)
        beats += 6 * (m.seg_hi[m.close_order[i]] - m.seg_lo[m.close_order[i]] + 1);
      if (beats > 0 && beats <= beat_cycle[e].size()) begin
        bound = int'(frame_first_cycle[e] - beat_cycle[e][beats - 1]);
        if (bound < latency_bound)
          latency_bound = bound;
      end
    end
  endfunction

  // ==========================================================================
  // Frame starts
  // ==========================================================================
  // The bench cannot see a frame start's copy, only the frame's first beat.
  // Each candidate of a frame is therefore one chain of starts: the one
  // before it, a take at some cycle after that and before the first beat,
  // and the gaze sample that its fit used. History events split the cycles
  // into intervals of one outcome, so one take cycle per interval is tried.
  longint     start_low = 0;
  longint     take_list [$];
  frame_model gathered [$];

  function automatic bit same_chain(frame_model a, frame_model b);
    return a.take_cycle == b.take_cycle && a.snap_version == b.snap_version && a.load_open == b.load_open
        && a.fit_version == b.fit_version && a.gaze == b.gaze && a.fitted == b.fitted;
  endfunction

  function automatic void add_candidate(frame_model m);
    foreach (gathered[i])
      if (same_chain(gathered[i], m))
        return;
    gathered.push_back(m);
  endfunction

  // Take cycles to try after a chain's last take, up to the present
  function automatic void take_points(longint after);
    longint low;
    low = after > start_low ? after : start_low;
    take_list.delete();
    take_list.push_back(low);
    foreach (history[i])
      if (history[i].cycle >= low && history[i].cycle < cycle && history[i].cycle + 1 != take_list[$])
        take_list.push_back(history[i].cycle + 1);
  endfunction

  // Distinct gaze samples that a fit after a take at cycle at can use: the
  // last one accepted before it and every one since, up to the present
  function automatic void gaze_after(int e, longint at, output logic [31:0] values [$], output int indices [$]);
    int  low;
    int  high;
    int  middle;
    bit  seen;
    low  = gaze_low[e];
    high = gaze_value[e].size() - 1;
    while (low < high) begin
      middle = (low + high + 1) / 2;
      if (gaze_cycle[e][middle] < at)
        low = middle;
      else
        high = middle - 1;
    end
    values.delete();
    indices.delete();
    for (int g = low; g < gaze_value[e].size() && gaze_cycle[e][g] < cycle && values.size() < 64; g++) begin
      seen = 1'b0;
      foreach (values[i])
        if (values[i] == gaze_value[e][g])
          seen = 1'b1;
      if (!seen) begin
        values.push_back(gaze_value[e][g]);
        indices.push_back(g);
      end
    end
  endfunction

  // One more take at cycle at. With fit set the take may run the fitter,
  // on any gaze value listed; otherwise the fit is left as it was.
  function automatic void advance(frame_model last, longint at, int e, bit forced, bit fit);
    logic [31:0] values [$];
    int          indices [$];
    bit          taken;
    int          snap;
    int          open;
    int          table_versions [$];
    bit          may_fit;
    bit          may_keep;
    frame_model  m;
    taken = 1'b0;
    snap  = last.snap_version;
    open  = last.load_open;
    foreach (history[i]) begin
      if (history[i].cycle < last.take_cycle || history[i].cycle >= at)
        continue;
      case (history[i].kind)
        EVENT_APB_RESET: begin
          snap  = history[i].version;
          taken = 1'b0;
          open  = 0;
        end
        EVENT_COMMIT:    taken = 1'b1;
        EVENT_CAL_START: open = 1;
        EVENT_CAL_MAYBE: if (open == 0) open = 2;
        default: ;
      endcase
    end
    if (taken)
      snap = version_at(at);

    // Table that a fit reads: the one at the take, or one more write that
    // had started and still waited for the core
    table_versions.push_back(version_at(at));
    foreach (history[i])
      if (history[i].kind == EVENT_CAL_START && history[i].cycle < at && i + 1 < history.size()
          && history[i + 1].cycle >= at && history[i + 1].version != table_versions[0])
        table_versions.push_back(history[i + 1].version);

    may_fit  = fit && (forced || taken || open != 1);
    may_keep = !fit || (!forced && !taken && open != 0);
    if (may_keep) begin
      m = new(versions[snap], versions[last.fit_version], e, last.gaze);
      m.gaze_index   = last.gaze_index;
      m.take_cycle   = at;
      m.snap_version = snap;
      m.fit_version  = last.fit_version;
      m.load_open    = taken ? 0 : open;
      m.fitted       = 1'b0;
      add_candidate(m);
    end
    if (may_fit) begin
      gaze_after(e, at, values, indices);
      foreach (table_versions[t]) begin
        foreach (values[g]) begin
          m = new(versions[snap], versions[table_versions[t]], e, values[g]);
          m.gaze_index   = indices[g];
          m.take_cycle   = at;
          m.snap_version = snap;
          m.fit_version  = table_versions[t];
          m.load_open    = taken ? 0 : open;
          m.fitted       = 1'b1;
          add_candidate(m);
        end
      end
    end
  endfunction

  // Starts that a core reset cut before their first beat
  function automatic void unseen_starts(int e);
    gathered.delete();
    foreach (chains[e][i]) begin
      add_candidate(chains[e][i]);
      take_points(chains[e][i].take_cycle > take_floor[e] ? chains[e][i].take_cycle : take_floor[e]);
      foreach (take_list[p])
        advance(chains[e][i], take_list[p], e, 1'b0, 1'b0);
    end
    chains[e] = gathered;
  endfunction

  function automatic void start_frame(int e);
    frame_model  m;
    candidates[e].delete();
    resolved[e]     = 1'b0;
    frame_broken[e] = 1'b0;

    gathered.delete();
    foreach (chains[e][i]) begin
      take_points(chains[e][i].take_cycle > take_floor[e] ? chains[e][i].take_cycle : take_floor[e]);
      foreach (take_list[p])
        advance(chains[e][i], take_list[p], e, fit_forced[e], 1'b1);
    end
    candidates[e] = gathered;
    fit_forced[e] = 1'b0;

    // The next frame starts after every lane has shown this frame's first
    // sample at its output, which is at most a few cycles before this beat
    // when the port has been ready throughout
    take_floor[e] = ready_run[e] >= 64 ? cycle - 16 : 0;
    if (candidates[e].size() > 20000) begin
      fail($sformatf("eye %0d: %0d candidate configurations, too many to check", e, candidates[e].size()));
      finish_run();
    end

    // Candidates of one output share the first of them for checking
    foreach (candidates[e][i]) begin
      m = candidates[e][i];
      for (int j = 0; j < i; j++) begin
        if (candidates[e][j].rep == candidates[e][j] && candidates[e][j].same(m)) begin
          m.rep = candidates[e][j];
          break;
        end
      end
    end
    if (candidates[e].size() > candidates_max)
      candidates_max = candidates[e].size();
    if (candidates[e].size() == 0)
      fail($sformatf("eye %0d: frame starts with no configuration written", e));
  endfunction

  // Table load and COMMIT as a chain's last take and the writes since left them
  function automatic int load_after(frame_model last, output bit pending);
    int open;
    open    = last.load_open;
    pending = 1'b0;
    foreach (history[i]) begin
      if (history[i].cycle < last.take_cycle)
        continue;
      case (history[i].kind)
        EVENT_APB_RESET: begin
          open    = 0;
          pending = 1'b0;
        end
        EVENT_COMMIT:    pending = 1'b1;
        EVENT_CAL_START: open = 1;
        EVENT_CAL_MAYBE: if (open == 0) open = 2;
        default: ;
      endcase
    end
    return open;
  endfunction

  function automatic bit one_output(int e);
    foreach (candidates[e][i])
      if (candidates[e][i].rep != candidates[e][0].rep)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic void finish_frame(int e);
    frame_model    m;
    string         fit_note;
    frame_record_t record;
    if (!resolved[e]) begin
      ambiguous_frames++;
      resolve(e);
    end
    m = candidates[e][0].rep;
    chains[e]   = candidates[e];
    gaze_low[e] = m.gaze_index;
    foreach (candidates[e][i])
      if (candidates[e][i].gaze_index < gaze_low[e])
        gaze_low[e] = candidates[e][i].gaze_index;
    clamp_expected |= m.clamp_seen;
    miss_expected  |= m.miss_seen;
    clamp_maybe    |= m.unsure_seen;
    miss_maybe     |= m.unsure_seen;
    unsure_total   += m.unsure_samples;
    if (e == 0)
      issue_expected += longint'(m.out_h) * (m.out_w / 2) * 3;
    frames_done[e]++;
    frames_since_reset[e]++;
    frame_last_cycle[e] = cycle;
    expect_sof[e] = 1'b1;

    record.snap_low    = m.snap_version;
    record.snap_high   = m.snap_version;
    record.fit_low     = m.fit_version;
    record.fit_high    = m.fit_version;
    record.fitted      = 1'b1;
    record.kept        = 1'b1;
    record.base        = m.base;
    record.out_w       = m.out_w;
    record.first_cycle = frame_first_cycle[e];
    record.other_line  = other_line_at_start[e];
    foreach (candidates[e][i]) begin
      if (candidates[e][i].snap_version < record.snap_low)  record.snap_low  = candidates[e][i].snap_version;
      if (candidates[e][i].snap_version > record.snap_high) record.snap_high = candidates[e][i].snap_version;
      if (candidates[e][i].fit_version < record.fit_low)    record.fit_low   = candidates[e][i].fit_version;
      if (candidates[e][i].fit_version > record.fit_high)   record.fit_high  = candidates[e][i].fit_version;
      record.fitted &= candidates[e][i].fitted;
      record.kept   &= !candidates[e][i].fitted;
    end
    frame_log[e].push_back(record);
    fit_note = m.fitted ? "" : " kept";
    $display("eye %0d frame %0d done at cycle %0d: %0dx%0d, base %010x, gaze %08x, registers v%0d, table v%0d%s, chains %0d, taps outside %0d, clamped %0d, missed %0d, unsure samples %0d",
             e, frames_done[e], cycle, m.out_w, m.out_h, m.base, m.gaze, m.snap_version, m.fit_version,
             fit_note, candidates[e].size(),
             m.taps_outside, m.taps_clamped, m.taps_missed, m.unsure_samples);
  endfunction

  // Candidates whose frame has the given number of lines, or more
  function automatic void keep_lines(int e, int lines, bit more);
    frame_model keep [$];
    foreach (candidates[e][i])
      if (more ? candidates[e][i].out_h > lines : candidates[e][i].out_h == lines)
        keep.push_back(candidates[e][i]);
    if (keep.size() == 0)
      fail($sformatf("eye %0d: frame %s after %0d lines, which no configuration gives", e, more ? "goes on" : "ends", lines));
    else
      candidates[e] = keep;
  endfunction

  // A frame whose candidates differ in height ends where the next beat or
  // the stream's end shows it
  function automatic void end_frame(int e, bit more);
    end_pending[e] = 1'b0;
    keep_lines(e, line_now[e], more);
    if (!more)
      finish_frame(e);
  endfunction

  function automatic void check_beat(int e, logic [59:0] data, logic sof, logic eol);
    frame_model keep [$];
    frame_model m;
    string      why;
    string      first_why;
    int         ending;
    if (end_pending[e])
      end_frame(e, !sof);
    if (expect_sof[e]) begin
      if (!sof)
        fail($sformatf("eye %0d: first beat of a frame without sof", e));
      expect_sof[e]   = 1'b0;
      line_now[e]     = 0;
      pair_now[e]     = 0;
      frame_first_cycle[e] = cycle;
      other_line_at_start[e] = expect_sof[1 - e] ? -1 : line_now[1 - e];
      start_frame(e);
      if (candidates[e].size() == 0)
        return;
    end else if (sof) begin
      fail($sformatf("eye %0d: sof at line %0d pair %0d", e, line_now[e], pair_now[e]));
    end
    last_beat_cycle[e] = cycle;
    samples_checked += 6;

    // Candidates whose lines are this wide
    foreach (candidates[e][i])
      if (pair_now[e] < candidates[e][i].out_w / 2 && eol == (pair_now[e] == candidates[e][i].out_w / 2 - 1))
        keep.push_back(candidates[e][i]);
    if (keep.size() == 0) begin
      fail($sformatf("eye %0d line %0d pair %0d: eol %0d", e, line_now[e], pair_now[e], eol));
      return;
    end
    candidates[e] = keep;
    keep.delete();

    first_why = "";
    beat_count++;
    foreach (candidates[e][i]) begin
      m = candidates[e][i].rep;
      if (m.beat_stamp != beat_count) begin
        m.beat_stamp = beat_count;
        m.beat_ok    = beat_matches(m, line_now[e], pair_now[e], data, why);
        m.beat_why   = why;
      end
      if (m.beat_ok)
        keep.push_back(candidates[e][i]);
      else if (first_why == "")
        first_why = m.beat_why;
    end
    if (keep.size() == 0) begin
      fail($sformatf("frame %0d %s", frames_done[e], first_why));
      frame_broken[e] = 1'b1;
      keep.push_back(candidates[e][0]);
    end
    candidates[e] = keep;
    if (!resolved[e] && one_output(e))
      resolve(e);

    pair_now[e]++;
    if (eol) begin
      pair_now[e] = 0;
      line_now[e]++;
      ending = 0;
      foreach (candidates[e][i])
        if (candidates[e][i].out_h == line_now[e])
          ending++;
      if (ending == candidates[e].size())
        finish_frame(e);
      else if (ending > 0)
        end_pending[e] = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Port monitors
  // ==========================================================================
  // Bursts counted in two address windows
  longint unsigned watch_low [2]   = '{0, 0};
  longint unsigned watch_high [2]  = '{0, 0};
  int              watch_count [2] = '{0, 0};

  function automatic void watch(int w, longint unsigned base, longint unsigned size);
    watch_low[w]   = base;
    watch_high[w]  = base + size;
    watch_count[w] = 0;
  endfunction

  int          rst_high_cycles = 0;
  bit          ar_hold = 1'b0;
  bit          burst_open = 1'b0;
  logic [0:0]  burst_id;
  logic [48:0] ar_held;
  logic        hold_valid [2];
  logic [61:0] hold_beat [2];

  always @(posedge clk) begin
    logic        valid [2];
    logic        ready [2];
    logic [61:0] beat [2];
    valid[0] = pix0_valid;
    valid[1] = pix1_valid;
    ready[0] = pix0_ready;
    ready[1] = pix1_ready;
    beat[0]  = {pix0_sof, pix0_eol, pix0_data};
    beat[1]  = {pix1_sof, pix1_eol, pix1_data};

    if (!rst_n) begin
      rst_high_cycles = 0;
      // Flops start unknown at power-up, so the first edges are not judged
      if (cycle > 3 && (m_axi_arvalid || m_axi_rready || gaze0_ready || gaze1_ready || pix0_valid || pix1_valid))
        fail("a port handshake is live during rst_n");
      hold_valid[0] = 1'b0;
      hold_valid[1] = 1'b0;
    end else begin
      rst_high_cycles++;
      if (rst_high_cycles > 6 && (!m_axi_rready || !gaze0_ready || !gaze1_ready))
        fail("rready or a gaze ready is low out of reset");

      // Pixel streams
      for (int e = 0; e < 2; e++) begin
        ready_run[e] = ready[e] ? ready_run[e] + 1 : 0;
        if (end_pending[e] && !valid[e] && cycle - last_beat_cycle[e] > 2000)
          end_frame(e, 1'b0);
        if (hold_valid[e] && (!valid[e] || beat[e] != hold_beat[e]))
          fail($sformatf("eye %0d: beat changed while pixE_ready was low", e));

        // The output register loads only beats, so between beats the port
        // keeps the last one with its flags
        if (rst_high_cycles > 6 && !valid[e] && beat[e] != hold_beat[e])
          fail($sformatf("eye %0d: data, sof or eol changed while pixE_valid was low", e));
        hold_valid[e] = valid[e] && !ready[e];
        hold_beat[e]  = beat[e];
        if (valid[e] && ready[e])
          check_beat(e, beat[e][59:0], beat[e][61], beat[e][60]);
      end

      // Gaze samples
      if (gaze_terms_unwritten && ((gaze0_valid && gaze0_ready && gaze0_data != 0)
                                   || (gaze1_valid && gaze1_ready && gaze1_data != 0)))
        fail("gaze sample taken in a run that left the table's gaze terms unwritten");
      if (gaze0_valid && gaze0_ready) begin
        gaze_value[0].push_back(gaze0_data);
        gaze_cycle[0].push_back(cycle);
      end
      if (gaze1_valid && gaze1_ready) begin
        gaze_value[1].push_back(gaze1_data);
        gaze_cycle[1].push_back(cycle);
      end

      // AXI requests
      if (m_axi_arvalid) begin
        if (m_axi_arsize != 3'd4 || m_axi_arburst != 2'd1)
          fail($sformatf("AR size %0d burst %0d", m_axi_arsize, m_axi_arburst));
        if (m_axi_araddr[3:0] != 4'h0)
          fail($sformatf("AR address %010x not 16-byte aligned", m_axi_araddr));
        if (int'(m_axi_araddr[11:0]) + 16 * (int'(m_axi_arlen) + 1) > 4096)
          fail($sformatf("AR address %010x length %0d crosses 4 KB", m_axi_araddr, m_axi_arlen + 1));
      end
      if (ar_hold && (!m_axi_arvalid || {m_axi_arid, m_axi_araddr, m_axi_arlen} != ar_held))
        fail("AR request changed before it was accepted");
      ar_hold = m_axi_arvalid && !m_axi_arready;
      ar_held = {m_axi_arid, m_axi_araddr, m_axi_arlen};
      if (m_axi_arvalid && m_axi_arready) begin
        bursts_seen[m_axi_arid].push_back('{longint'(m_axi_araddr), int'(m_axi_arlen) + 1});
        requests_since_reset[m_axi_arid]++;
        for (int w = 0; w < 2; w++)
          if (longint'(m_axi_araddr) >= watch_low[w] && longint'(m_axi_araddr) < watch_high[w])
            watch_count[w]++;
      end

      // AXI beats, each burst's on consecutive cycles in the whole-burst order
      if (u_axi.interleave == ORDER_BURSTS && burst_open && !(m_axi_rvalid && m_axi_rid == burst_id))
        fail("the AXI slave broke a burst in the whole-burst order");
      if (m_axi_rvalid && m_axi_rready) begin
        if (m_axi_rresp != 2'd0)
          axi_error_seen[m_axi_rid] = 1'b1;
        if (beat_cycle[m_axi_rid].size() < 20000)
          beat_cycle[m_axi_rid].push_back(cycle);
        burst_open = !m_axi_rlast;
        burst_id   = m_axi_rid;
      end

      // Requests against the planner's order
      for (int e = 0; e < 2; e++) begin
        while (bursts_seen[e].size() > 0 && bursts_expected[e].size() > 0) begin
          burst_t seen;
          burst_t wanted;
          seen   = bursts_seen[e].pop_front();
          wanted = bursts_expected[e].pop_front();
          bursts_checked++;
          requests_compared[e]++;
          if (!bursts_broken[e] && (seen.address != wanted.address || seen.length != wanted.length)) begin
            fail($sformatf("eye %0d burst %0d after reset: got %010x x %0d, expected %010x x %0d", e, requests_compared[e],
                           seen.address, seen.length, wanted.address, wanted.length));
            bursts_broken[e] = 1'b1;
          end
        end
      end
    end
  end

  // Outputs fall with rst_n, before any clock edge
  always @(negedge rst_n) begin
    #(0.01);
    if (m_axi_arvalid || m_axi_rready || gaze0_ready || gaze1_ready || pix0_valid || pix1_valid)
      fail("arvalid, rready, gaze ready or pixel valid still high 10 ps after rst_n fell");
  end

  // A pulse between two clock edges is not seen by the port monitor's
  // own reset branch
  always @(negedge rst_n) begin
    rst_high_cycles = 0;
    hold_valid[0]   = 1'b0;
    hold_valid[1]   = 1'b0;
    ar_hold         = 1'b0;
    burst_open      = 1'b0;
    scoreboard_reset();
  end

  // pready stays low through presetn and the first edge after it
  bit presetn_seen = 1'b0;
  always @(posedge pclk) begin
    if (!presetn || !presetn_seen) begin
      if (apb_pready && apb_psel)
        fail("apb_pready high while the register bank is in reset");
    end
    presetn_seen = presetn;
  end

  // ==========================================================================
  // APB helpers
  // ==========================================================================
  task automatic apb_write(int address, int unsigned data, output bit error);
    logic [31:0] rdata;
    bit done;
    int waits;
    longint started;
    started = cycle;
    u_apb.access(1'b1, address[11:0], data, rdata, error, done, waits);
    if (!done)
      fail($sformatf("APB write to %03x abandoned", address));
    else if (!error)
      record_write(address, data, started);
    else if (address >= REG_CAL)
      add_event(started, EVENT_CAL_MAYBE, versions.size() - 1);
  endtask

  task automatic apb_read(int address, output int unsigned data, output bit error);
    logic [31:0] rdata;
    bit done;
    int waits;
    u_apb.access(1'b0, address[11:0], 32'h0, rdata, error, done, waits);
    data = rdata;
    if (!done)
      fail($sformatf("APB read of %03x abandoned", address));
  endtask

  task automatic reg_write(int address, int unsigned data);
    bit error;
    apb_write(address, data, error);
    if (error)
      fail($sformatf("APB write to %03x answered with pslverr", address));
  endtask

  task automatic reg_read(int address, output int unsigned data);
    bit error;
    apb_read(address, data, error);
    if (error)
      fail($sformatf("APB read of %03x answered with pslverr", address));
  endtask

  // Read back against the last values written
  task automatic reg_check(int address);
    int unsigned data;
    int unsigned want;
    int unsigned care;
    reg_read(address, data);
    if (address >= REG_CAL && address < REG_CAL + 4 * CAL_WORDS) begin
      want = cal_model((address - REG_CAL) / 4);
      care = 32'hFFFF_FFFF;
    end else if (address == REG_CTRL) begin
      // COMMIT reads 1 until a frame start that the bench cannot time
      want = {31'h0, enable_written};
      care = ~CTRL_COMMIT;
    end else if (reg_field_mask(address) != 0) begin
      want = versions[$].regs[address / 4];
      care = ~reg_free_mask(address);
    end else begin
      want = 0;
      care = 32'hFFFF_FFFF;
    end
    if ((data & care) != (want & care))
      fail($sformatf("register %03x reads %08x, expected %08x", address, data, want));
  endtask

  // After a core reset the handshakes settle before the table can be
  // reached, and STATUS shows the core in reset until then. The wait is
  // bounded by the 20 pclk cycles that the gated_reset run allows.
  task automatic wait_core_ready();
    int unsigned status;
    for (int i = 0; i < 10; i++) begin
      reg_read(REG_STATUS, status);
      if (!status[8])
        return;
    end
    fail("STATUS shows the core in reset 20 pclk cycles after rst_n rose");
  endtask

  task automatic cal_write(int index, int value);
    reg_write(REG_CAL + 4 * index, value);
  endtask

  // ==========================================================================
  // Set-ups
  // ==========================================================================
  typedef struct {
    longint unsigned base0;
    longint unsigned base1;
    int stride;
    int src_w;
    int src_h;
    int out_w;
    int out_h;
    int scale;
    int src_cx;
    int src_cy;
    int step;
  } geometry_t;

  // One call of reg_write in a loop, since the simulator inlines each call
  // into the test process, whose compile time grows faster than its size
  task automatic configure(geometry_t g);
    int          address [11];
    int unsigned value [11];
    address = '{REG_BASE0_LO, REG_BASE0_HI, REG_BASE1_LO, REG_BASE1_HI, REG_STRIDE, REG_SRC_SIZE,
                REG_OUT_SIZE, REG_SCALE, REG_SRC_CX, REG_SRC_CY, REG_STEP};
    value   = '{32'(g.base0), 32'(g.base0 >> 32), 32'(g.base1), 32'(g.base1 >> 32), g.stride,
                (g.src_h << 16) | g.src_w, (g.out_h << 16) | g.out_w, g.scale, g.src_cx, g.src_cy, g.step};
    foreach (address[i])
      reg_write(address[i], value[i]);
  endtask

  // A run that never sends a gaze sample fits with gaze terms of zero, so
  // only the T0 weight of each coefficient reaches the lanes. Such a run
  // leaves the other words at their unknown power-up values, unless it
  // wants them nonzero or reads them back, which saves most of the table
  // accesses.
  task automatic load_cal(int cal [CAL_WORDS], bit gaze_zero = 1'b0);
    if (gaze_zero)
      gaze_terms_unwritten = 1'b1;
    for (int i = 0; i < CAL_WORDS; i++)
      if (cal_written[i] ? cal[i] != versions[$].cal[i] : !gaze_zero || i % 6 == 0 || cal[i] != 0 || cal_read_back[i])
        cal_write(i, cal[i]);
  endtask

  // Nominal geometry of 1,152 x 1,152 buffers and 2,400-pixel lines
  function automatic geometry_t geometry_nominal(int lines);
    geometry_t g;
    g.base0  = 40'h00_1000_0000;
    g.base1  = 40'h01_2000_0000;
    g.stride = 1152 * 4;
    g.src_w  = 1152;
    g.src_h  = 1152;
    g.out_w  = 2400;
    g.out_h  = lines;
    g.scale  = 32'h37A00;
    g.src_cx = 32'h23F80;
    g.src_cy = 32'h23F80;
    g.step   = 48;
    return g;
  endfunction

  // Small frames: 96 x 6 output pixels from 48 x 48 buffers
  function automatic geometry_t geometry_small();
    geometry_t g;
    g.base0  = 40'h00_0123_4000;
    g.base1  = 40'h80_0000_0000;
    g.stride = 256;
    g.src_w  = 48;
    g.src_h  = 48;
    g.out_w  = 96;
    g.out_h  = 6;
    g.scale  = 853 * 256;
    g.src_cx = 24 * 256;
    g.src_cy = 24 * 256;
    g.step   = 48;
    return g;
  endfunction

  // Mid-size frames: 240 x 8 output pixels from 96 x 96 buffers
  function automatic geometry_t geometry_medium();
    geometry_t g;
    g = geometry_small();
    g.src_w  = 96;
    g.src_h  = 96;
    g.stride = 512;
    g.out_w  = 240;
    g.out_h  = 8;
    g.scale  = 750 * 256;
    g.src_cx = 48 * 256;
    g.src_cy = 48 * 256;
    return g;
  endfunction

  // Mild lens centred on the window; gaze moves it by 16 pixels per unit of gx
  function automatic void cal_window(output int cal [CAL_WORDS], input int cx, input int cy);
    int n;
    for (int i = 0; i < CAL_WORDS; i++)
      cal[i] = 0;
    for (int e = 0; e < 2; e++) begin
      for (int c = 0; c < 3; c++) begin
        n = (3 * e + c) * 42;
        cal[n + 0]  = cx + 8 * e;
        cal[n + 1]  = 16 * 16;
        cal[n + 6]  = cy;
        cal[n + 8]  = 24 * 16;
        cal[n + 12] = 524288 + 20000 * c;
        cal[n + 15] = 40000;
        cal[n + 18] = 300000;
        cal[n + 24] = 100000;
        cal[n + 30] = 3000;
        cal[n + 36] = -2000;
        cal[n + 41] = 9000;
      end
    end
  endfunction

  // Strong lens with the window off its centre, so that the buffer's edges,
  // corners and rows beyond a slot's twelve are all reached
  function automatic void cal_strong(output int cal [CAL_WORDS], input int k1, input int k2, input int k3);
    int n;
    for (int i = 0; i < CAL_WORDS; i++)
      cal[i] = 0;
    for (int e = 0; e < 2; e++) begin
      for (int c = 0; c < 3; c++) begin
        n = (3 * e + c) * 42;
        cal[n + 0]  = (120 + 614) * 16 - 40 * e;
        cal[n + 1]  = 400 * 16;
        cal[n + 6]  = (4 + 614) * 16;
        cal[n + 8]  = 400 * 16;
        cal[n + 12] = k1 + 30000 * c;
        cal[n + 18] = k2;
        cal[n + 24] = k3;
        cal[n + 30] = 10486;
        cal[n + 36] = -10486;
      end
    end
  endfunction

  // CX and CY from weights of 2**27 to 2**29 with mixed signs, whose sum
  // for the given gazes is the base table's value, so that each running sum
  // in the fitter crosses zero and carries through the whole accumulator
  function automatic void cal_wide(input int base [CAL_WORDS], input logic [31:0] gaze0, input logic [31:0] gaze1,
                                   output int cal [CAL_WORDS]);
    logic [31:0] gaze;
    longint      gx;
    longint      gy;
    longint      t [6];
    longint      want;
    longint      sum;
    longint      weight;
    int          n;
    cal = base;
    for (int e = 0; e < 2; e++) begin
      gaze = e == 0 ? gaze0 : gaze1;
      gx   = longint'($signed(gaze[15:0]));
      gy   = longint'($signed(gaze[31:16]));
      t[0] = 32768;
      t[1] = gx;
      t[2] = gy;
      t[3] = rs(gx * gx, 15);
      t[4] = rs(gx * gy, 15);
      t[5] = rs(gy * gy, 15);
      for (int c = 0; c < 3; c++) begin
        for (int i = 0; i < 2; i++) begin
          n    = ((3 * e + c) * 7 + i) * 6;
          want = 0;
          for (int k = 0; k < 6; k++)
            want += longint'(base[n + k]) * t[k];
          want = rs(want, 15);
          sum  = 0;
          for (int k = 1; k < 6; k++) begin
            weight = (longint'(1) << 27) + longint'($urandom % (3 << 27));
            if ($urandom % 2 == 1)
              weight = -weight;
            cal[n + k] = int'(weight);
            sum += weight * t[k];
          end
          cal[n] = int'(want - floor_div(sum, 32768));
        end
      end
    end
  endfunction

  // Gaze streams that offer a new sample every cycle from sixteen values
  task automatic stream_gaze();
    for (int i = 0; i < 16; i++) begin
      u_gaze0.stream_values[i] = {16'((i * 5 % 16 - 8) * 1024), 16'((i - 8) * 2048)};
      u_gaze1.stream_values[i] = {16'((i * 7 % 16 - 8) * 1024), 16'((8 - i) * 2048)};
    end
    u_gaze0.stream = 1'b1;
    u_gaze1.stream = 1'b1;
  endtask

  // Gaze traffic of zero samples, for which only the table's T0 weights count
  task automatic stream_zero_gaze();
    for (int i = 0; i < 16; i++) begin
      u_gaze0.stream_values[i] = 32'h0;
      u_gaze1.stream_values[i] = 32'h0;
    end
    u_gaze0.stream = 1'b1;
    u_gaze1.stream = 1'b1;
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================
  task automatic clocks(int n);
    repeat (n)
      @(posedge clk);
  endtask

  task automatic pclocks(int n);
    repeat (n)
      @(posedge pclk);
  endtask

  task automatic power_on();
    // A power-on after another test falls between clock edges, since at an
    // edge the port monitor would see rst_n low before the outputs fall
    if (rst_n)
      #(0.1);
    rst_n = 1'b0;
    if (presetn) begin
      presetn = 1'b0;
      record_apb_reset();
    end
    pclocks(4);
    #(2.1);
    presetn = 1'b1;
    pclocks(3);
    #(0.3);
    rst_n = 1'b1;
    clocks(20);
  endtask

  // The core is idle, so no frame starts before this cycle, and its first
  // fit takes the latest gaze sample or a later one
  function automatic void settle();
    start_low = cycle;
    for (int e = 0; e < 2; e++)
      gaze_low[e] = gaze_value[e].size() - 1;
  endfunction

  task automatic start();
    settle();
    reg_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
  endtask

  task automatic commit();
    reg_write(REG_CTRL, enable_written ? CTRL_ENABLE | CTRL_COMMIT : CTRL_COMMIT);
  endtask

  task automatic wait_frames(int n);
    int target0;
    int target1;
    target0 = frames_done[0] + n;
    target1 = frames_done[1] + n;
    wait (frames_done[0] >= target0 && frames_done[1] >= target1);
  endtask

  // n more frames and no further one: ENABLE is cleared once the last of
  // them has shown its first beat, which is after its frame start
  task automatic frames_then_stop(int n);
    int target;
    target = (frames_done[0] > frames_done[1] ? frames_done[0] : frames_done[1]) + n;
    wait (frames_done[0] + !expect_sof[0] >= target || frames_done[1] + !expect_sof[1] >= target);
    reg_write(REG_CTRL, 0);
    wait (frames_done[0] >= target && frames_done[1] >= target);
  endtask

  task automatic wait_line(int e, int line);
    wait (!expect_sof[e] && line_now[e] >= line);
  endtask

  // Both streams at a frame boundary, past the given number of frames
  function automatic bit stream_done(int unsigned started);
    for (int e = 0; e < 2; e++)
      if (!expect_sof[e] || end_pending[e] || frames_since_reset[e] < started)
        return 1'b0;
    return 1'b1;
  endfunction

  // Stop at the next frame start and wait for the stream to drain. Once
  // ENABLE has reached the core and a copy in flight has ended, FRAME_COUNT
  // counts every frame still to come. It is read again after they have
  // passed, since the first read can be a snapshot from before the copy.
  task automatic drain();
    int unsigned status;
    int unsigned started;
    int unsigned count;
    longint      quiet;
    bit          stalled;
    reg_write(REG_CTRL, 0);
    pclocks(10);
    reg_read(REG_FRAME_COUNT, count);
    stalled = 1'b0;
    do begin
      started = count;
      while (!stream_done(started) && !stalled) begin
        clocks(20);
        quiet = cycle - (last_beat_cycle[0] > last_beat_cycle[1] ? last_beat_cycle[0] : last_beat_cycle[1]);
        if (quiet > 5000) begin
          fail($sformatf("stream stopped at line %0d/%0d of frame %0d/%0d, with %0d frames started",
                         line_now[0], line_now[1], frames_since_reset[0] + 1, frames_since_reset[1] + 1, started));
          stalled = 1'b1;
        end
      end
      pclocks(10);
      reg_read(REG_FRAME_COUNT, count);
    end while (count != started && !stalled);
    for (int i = 0; i < 40; i++) begin
      reg_read(REG_STATUS, status);
      if (!status[9])
        break;
      pclocks(10);
    end
    if (status[9])
      fail("STATUS still busy after the stream drained");
  endtask

  // Flags, counters and request order at the end of a run
  task automatic final_check();
    int unsigned status;
    int unsigned count;
    int unsigned ctrl;
    int          open_now;
    int          open_first;
    bit          pending_now;
    bit          pending_first;
    bit          open_known;
    bit          pending_known;
    pclocks(20);
    reg_read(REG_STATUS, status);
    $display("STATUS %03x, frames %0d/%0d, samples checked %0d, unsure %0d, bursts %0d (split %0d), candidates at most %0d, ambiguous frames %0d",
             status, frames_done[0], frames_done[1], samples_checked, unsure_total, bursts_checked, bursts_split,
             candidates_max, ambiguous_frames);
    if (status[0] != axi_error_seen[0] || status[1] != axi_error_seen[1])
      fail($sformatf("STATUS AXI error flags %0d%0d, expected %0d%0d", status[1], status[0], axi_error_seen[1], axi_error_seen[0]));
    if (status[2] != clamp_expected && !clamp_maybe)
      fail($sformatf("STATUS row clamp %0d, expected %0d", status[2], clamp_expected));
    if (!status[2] && clamp_expected)
      fail("STATUS row clamp clear after a clamped tap");
    if (status[3] != miss_expected && !miss_maybe)
      fail($sformatf("STATUS segment miss %0d, expected %0d", status[3], miss_expected));
    if (!status[3] && miss_expected)
      fail("STATUS segment miss clear after a missed tap");
    if (status[4])
      fail("STATUS tag mismatch set");
    if (status[8] || status[9])
      fail($sformatf("STATUS core in reset %0d, busy %0d at the end", status[8], status[9]));

    // Load and COMMIT, where every chain agrees on them
    reg_read(REG_CTRL, ctrl);
    open_known    = 1'b1;
    pending_known = 1'b1;
    foreach (chains[0][i]) begin
      open_now = load_after(chains[0][i], pending_now);
      if (i == 0) begin
        open_first    = open_now;
        pending_first = pending_now;
      end
      if (open_now != open_first || open_now == 2)
        open_known = 1'b0;
      if (pending_now != pending_first)
        pending_known = 1'b0;
    end
    if (open_known && status[10] != open_first[0])
      fail($sformatf("STATUS table load open %0d, expected %0d", status[10], open_first));
    if (pending_known && ctrl[1] != pending_first)
      fail($sformatf("CTRL.COMMIT %0d at the end, expected %0d", ctrl[1], pending_first));
    reg_read(REG_FRAME_COUNT, count);
    if (count != frames_since_reset[0] || count != frames_since_reset[1])
      fail($sformatf("FRAME_COUNT %0d, frames seen %0d and %0d", count, frames_since_reset[0], frames_since_reset[1]));
    reg_read(REG_PERF_ISSUE, count);
    if (count != issue_expected)
      fail($sformatf("PERF_ISSUE %0d, expected %0d", count, issue_expected));
    for (int e = 0; e < 2; e++) begin
      if (bursts_expected[e].size() != 0)
        fail($sformatf("eye %0d: %0d bursts never requested, first %010x", e, bursts_expected[e].size(), bursts_expected[e][0].address));
      if (bursts_seen[e].size() != 0)
        fail($sformatf("eye %0d: %0d bursts requested beyond the frames, first %010x", e, bursts_seen[e].size(), bursts_seen[e][0].address));
    end
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================
  // Rows of the fetched segments of a frame's lines, as a histogram
  function automatic void segment_rows(frame_model m, string what);
    int    count [SLOT_ROWS + 1];
    int    total;
    string text;
    foreach (count[i])
      count[i] = 0;
    total = 0;
    for (int y = 0; y < m.out_h; y++) begin
      m.plan(y);
      foreach (m.close_order[i]) begin
        int s;
        s = m.close_order[i];
        if (m.seg_lo[s] <= m.seg_hi[s]) begin
          count[m.seg_hi[s] - m.seg_lo[s] + 1]++;
          total++;
        end
      end
    end
    text = "";
    for (int r = 1; r <= SLOT_ROWS; r++)
      if (count[r] > 0)
        text = {text, $sformatf(" %0d x %0d rows", count[r], r)};
    $display("%s: %0d segments in %0d lines:%s", what, total, m.out_h, text);
  endfunction

  // One frame of 16 lines of 2,400 pixels, both eyes, with its issue rate
  // measured at the pixel ports. The frame runs once with the AXI slave's IDs
  // alternating at every beat and once with each burst whole, and the worse
  // of the two is the figure.
  bit powered = 1'b0;

  localparam int ORDERS = 2;
  localparam int ORDER_SETTING [ORDERS] = '{ORDER_ALTERNATE, ORDER_BURSTS};
  string order_name [ORDERS] = '{"IDs alternating at every beat", "whole bursts"};

  task automatic run_workload(geometry_t g, int cal [CAL_WORDS], string figure, real floor_pct);
    int unsigned latency [ORDERS];
    longint      bound [ORDERS];
    real         percent [ORDERS];
    int          worst;
    int          slowest;
    longint      first;
    longint      last;
    if (!powered)
      power_on();
    powered = 1'b1;
    configure(g);
    load_cal(cal, 1'b1);
    latency_bound_enable = 1'b1;
    for (int order = 0; order < ORDERS; order++) begin
      // A core reset clears LAT_MAX, and makes the frame the first after a
      // reset again, which the latency bound needs
      if (order > 0) begin
        short_core_reset();
        wait_core_ready();
      end
      latency_bound = 1000;
      u_axi.interleave = ORDER_SETTING[order];
      start();
      wait (!expect_sof[0] && !expect_sof[1]);
      reg_write(REG_CTRL, 0);
      wait_frames(1);
      if (order == 0)
        segment_rows(chains[0][0], $sformatf("eye 0 %s", figure));
      drain();
      final_check();
      first = frame_first_cycle[0] < frame_first_cycle[1] ? frame_first_cycle[0] : frame_first_cycle[1];
      last  = frame_last_cycle[0] > frame_last_cycle[1] ? frame_last_cycle[0] : frame_last_cycle[1];
      // A lane spends three cycles on each beat, the last beat's included
      percent[order] = 100.0 * real'(g.out_h * (g.out_w / 2) * 3) / real'(last - first + 3);
      reg_read(REG_LAT_MAX, latency[order]);
      latency[order] &= 8'hFF;
      bound[order] = latency_bound;
      if (figure == "lane_issue_pct")
        $display("%s with %s: %0.2f%%, LAT_MAX %0d cycles, latency bound seen at the ports %0d cycles",
                 figure, order_name[order], percent[order], latency[order], bound[order]);
      else
        $display("%s with %s: %0.2f%%", figure, order_name[order], percent[order]);
    end

    worst = percent[1] < percent[0] ? 1 : 0;
    $display("FIGURE %s %0.2f", figure, percent[worst]);
    if (percent[worst] < floor_pct)
      fail($sformatf("%s %0.2f%% with %s, below %0.1f%%", figure, percent[worst], order_name[worst], floor_pct));
    if (figure == "lane_issue_pct") begin
      slowest = latency[1] > latency[0] ? 1 : 0;
      $display("FIGURE max_latency_cycles %0d", latency[slowest]);
      for (int order = 0; order < ORDERS; order++) begin
        if (latency[order] == 0 || latency[order] > bound[order])
          fail($sformatf("LAT_MAX %0d with %s, outside 1 to %0d", latency[order], order_name[order], bound[order]));
        if (latency[order] > 28)
          fail($sformatf("LAT_MAX %0d with %s, above the limit of 28 cycles", latency[order], order_name[order]));
      end
    end
  endtask

  // Map depends on y only through 16 y - CY, so a 16-line frame with CY
  // lowered by 16 L gives lines L to L + 15
  task automatic run_nominal(int line, string figure, real floor_pct);
    int cal [CAL_WORDS];
    nominal_cal(cal, line * 16);
    run_workload(geometry_nominal(16), cal, figure, floor_pct);
  endtask

  // Lines 2,280 to 2,295 from 768 x 768 buffers. CY cannot be lowered below
  // a frame's first line, so the frame runs their mirror image instead:
  // lines 104 to 119 with P1 negated and the source center on the buffer's
  // middle row map to the same columns and mirrored rows. Only rounding at
  // the buffer's edges differs, which the plans compared below bound.
  task automatic run_steep();
    int        cal [CAL_WORDS];
    geometry_t g;
    frame_model real_lines;
    frame_model mirrored;
    config_version v;
    int        rows_real;
    int        rows_mirrored;
    g = geometry_nominal(16);
    g.src_w  = 768;
    g.src_h  = 768;
    g.stride = 768 * 4;
    g.scale  = (890 * 768 * 256) / 1152;
    g.src_cx = 383 * 256 + 128;
    g.src_cy = 383 * 256 + 128;
    nominal_cal(cal, 104 * 16);
    for (int n = 0; n < CAL_WORDS; n += 42)
      cal[n + 30] = -cal[n + 30];

    // Fetched rows of the true lines against the mirrored frame's
    v = versions[0].copy();
    v.regs[REG_SRC_SIZE / 4] = (768 << 16) | 768;
    v.regs[REG_STRIDE / 4]   = g.stride;
    v.regs[REG_SCALE / 4]    = g.scale;
    v.regs[REG_SRC_CX / 4]   = g.src_cx;
    v.regs[REG_SRC_CY / 4]   = g.src_cy;
    nominal_cal(v.cal, 0);
    real_lines = new(v, v, 0, 32'h0);
    v.regs[REG_OUT_SIZE / 4] = (16 << 16) | 2400;
    v.cal = cal;
    mirrored = new(v, v, 0, 32'h0);
    rows_real     = 0;
    rows_mirrored = 0;
    for (int k = 0; k < 16; k++) begin
      real_lines.plan(2280 + k);
      foreach (real_lines.close_order[i])
        rows_real += real_lines.seg_hi[real_lines.close_order[i]] - real_lines.seg_lo[real_lines.close_order[i]] + 1;
      mirrored.plan(15 - k);
      foreach (mirrored.close_order[i])
        rows_mirrored += mirrored.seg_hi[mirrored.close_order[i]] - mirrored.seg_lo[mirrored.close_order[i]] + 1;
    end
    $display("segment rows fetched: %0d for lines 2280 to 2295, %0d for the mirrored frame", rows_real, rows_mirrored);
    if (200 * (rows_real > rows_mirrored ? rows_real - rows_mirrored : rows_mirrored - rows_real) > rows_real)
      fail("the mirrored frame fetches more than 0.5% more or fewer rows than lines 2280 to 2295");
    run_workload(g, cal, "steep_issue_pct", 95.0);
  endtask

  task automatic bring_up(geometry_t g, bit gaze_zero = 1'b0);
    int cal [CAL_WORDS];
    power_on();
    core_clock(SETUP_NS);
    configure(g);
    cal_window(cal, (g.out_w / 2) * 16, (g.out_h / 2) * 16);
    load_cal(cal, gaze_zero);
    core_clock(period_ns);
  endtask

  task automatic outputs_low(string when);
    if (m_axi_arvalid || m_axi_rready || gaze0_ready || gaze1_ready || pix0_valid || pix1_valid)
      fail($sformatf("a port handshake is live %s", when));
  endtask

  // Five-cycle rst_n pulse, released just after a core edge
  task automatic short_core_reset();
    rst_n = 1'b0;
    clocks(5);
    #(0.2);
    rst_n = 1'b1;
  endtask

  // Core reset alone, between clock edges, in mid-traffic
  task automatic run_rst_core();
    int unsigned data;
    int unsigned old_value;
    bit error;
    int tries;
    bring_up(geometry_small());
    stream_gaze();
    start();
    wait_frames(1);
    wait_line(0, 2);
    tries = 0;
    do begin
      @(posedge clk);
      tries++;
    end while (!(pix0_valid && pix0_ready && gaze0_valid && gaze0_ready &&
                 u_axi.pending[0].size() + u_axi.pending[1].size() > 0) && tries < 20000);
    if (tries >= 20000)
      fail("no cycle with pixel, gaze and AXI traffic together");
    #(period_ns * 0.3);
    rst_n = 1'b0;
    clocks(2);
    pclocks(6);

    // Table access while the core is in reset
    old_value = versions[$].cal[5];
    apb_write(REG_CAL + 4 * 5, old_value + 16, error);
    if (!error)
      fail("table write during core reset completed without pslverr");
    apb_read(REG_CAL + 4 * 5, data, error);
    if (!error || data != 0)
      fail($sformatf("table read during core reset: pslverr %0d, data %08x", error, data));
    reg_read(REG_STATUS, data);
    if (!data[8])
      fail("STATUS does not show the core in reset");

    // Release between edges, with a table write in the first APB cycle
    #(0.37);
    rst_n = 1'b1;
    apb_write(REG_CAL + 4 * 0, versions[$].cal[0] + 16, error);
    $display("table write in the first cycle after rst_n: pslverr %0d", error);
    wait_core_ready();
    reg_check(REG_CAL + 4 * 0);
    reg_check(REG_CAL + 4 * 5);
    wait_frames(2);

    // Reset with the clock stopped
    wait_line(0, 3);
    @(posedge clk);
    #(0.1);
    clk_run = 1'b0;
    #(3.0);
    rst_n = 1'b0;
    #(0.05);
    outputs_low("50 ps after rst_n fell with the clock stopped");
    #(20.0);
    outputs_low("with the clock stopped in reset");
    clk_run = 1'b1;
    clocks(12);
    #(0.2);
    rst_n = 1'b1;
    wait_frames(2);

    // Core reset pulse during a table handshake
    fork
      begin
        apb_read(REG_CAL + 4 * 7, data, error);
      end
      begin
        pclocks(1);
        #(1.7);
        short_core_reset();
      end
    join
    if (!error || data != 0)
      fail($sformatf("table read across a core reset: pslverr %0d, data %08x", error, data));
    wait_core_ready();
    cal_write(7, versions[$].cal[7] + 1);
    reg_check(REG_CAL + 4 * 7);
    cal_write(7, versions[$].cal[7] - 1);
    reg_check(REG_CAL + 4 * 7);
    commit();
    frames_then_stop(2);
    drain();
    final_check();
  endtask

  // Register bank reset alone, in mid-traffic
  task automatic run_rst_apb();
    int unsigned data;
    logic [31:0] rdata;
    bit error;
    bit done;
    int waits;
    int frames;
    int unsigned old_value;
    geometry_t g;
    // A frame too large for the slots keeps the planner inside it, so the
    // next frame start is still far away when presetn falls
    g = geometry_medium();
    g.out_h = 12;
    cal_read_back[3] = 1'b1;
    bring_up(g, 1'b1);
    start();
    wait_frames(1);
    wait (!expect_sof[0]);

    // presetn falls during a table write
    old_value = cal_model(3);
    fork
      u_apb.access(1'b1, 12'(REG_CAL + 4 * 3), old_value + 32, rdata, error, done, waits);
      begin
        pclocks(1);
        #(2.0);
        presetn = 1'b0;
      end
    join
    record_apb_reset();
    pclocks(5);

    // Release, with a write in the first APB cycle after it
    #(3.3);
    presetn = 1'b1;
    reg_write(REG_SCALE, g.scale + 256);
    for (int a = 0; a < REG_CAL; a += 4)
      if (reg_field_mask(a) != 0 || a == REG_CTRL)
        reg_check(a);
    reg_read(REG_CAL + 4 * 3, data);
    if (data != old_value && data != old_value + 32)
      fail($sformatf("table word 3 reads %08x after an abandoned write", data));
    cal_write(3, old_value);

    // The core ends its frame on the copied configuration and stops
    frames = frames_done[0];
    drain();
    if (frames_done[0] > frames + 1)
      fail($sformatf("%0d frames ran after presetn", frames_done[0] - frames));
    configure(g);
    start();
    frames_then_stop(1);
    drain();

    final_check();
  endtask

  // ==========================================================================
  // Core reset pulse over a table access
  // ==========================================================================
  typedef enum int {
    ACCESS_ENDED,
    ACCESS_WAITING,
    ACCESS_PERFORMED,
    ACCESS_UNDECIDED
  } access_kind_t;

  // One access to table word 8 with a core reset pulse offset ns after its
  // pclk edge edge_index (1 is the setup edge), checked against the kind of
  // access that the pulse met. The request reaches the core through two clk
  // flops, so a pulse within a clk period of the setup edge meets it
  // waiting. The acknowledge returns through two pclk flops, so in an
  // undisturbed access of the same kind just before, the core had performed
  // it by the edge two before pready was seen. A clk period is added there
  // for the drift of clk against pclk between the two accesses. Between the
  // bounds a write's effect on the word decides, and a read may end either
  // way, but whole.
  task automatic pulse_over_access(bit write, int edge_index, real offset, output access_kind_t kind);
    logic [31:0] rdata;
    logic [31:0] word;
    int unsigned status;
    bit          error;
    bit          done;
    int          waits;
    int          waits_before;
    int unsigned old_word;
    int unsigned new_word;
    realtime     setup_at;
    realtime     pulse_at;
    realtime     ended_at;
    realtime     performed_by;
    longint      started;
    bit          effect;
    bit          effect_wanted;
    string       operation;
    string       seen;
    string       what;

    operation = write ? "write" : "read";
    old_word  = cal_model(8);
    new_word  = old_word ^ 32'h0000_5A5A;

    // Undisturbed access of the same kind
    started = cycle;
    u_apb.access(write, 12'(REG_CAL + 4 * 8), old_word, rdata, error, done, waits_before);
    if (!done || error)
      fail($sformatf("undisturbed table %s: done %0d, pslverr %0d", operation, done, error));
    else if (write)
      record_write(REG_CAL + 4 * 8, old_word, started);
    else if (rdata != old_word)
      fail($sformatf("undisturbed table read returned %08x, expected %08x", rdata, old_word));

    // Access with the pulse
    started = cycle;
    fork
      begin
        u_apb.access(write, 12'(REG_CAL + 4 * 8), new_word, rdata, error, done, waits);
        ended_at = u_apb.ended_at;
      end
      begin
        pclocks(1);
        setup_at = $realtime;
        pclocks(edge_index - 1);
        #(offset);
        pulse_at = $realtime;
        short_core_reset();
      end
    join

    // STATUS shows the reset a few pclk cycles after the pulse, so a read
    // just after it can still find the core ready. The next table access
    // waits until the reset has been seen and has ended.
    status = 0;
    for (int i = 0; i < 5 && !status[8]; i++)
      reg_read(REG_STATUS, status);
    wait_core_ready();

    // The next access is served normally, and shows a write's effect
    reg_read(REG_CAL + 4 * 8, word);
    effect = write && word == new_word;
    if (word != old_word && !effect)
      fail($sformatf("table word 8 reads %08x after a %s across a core reset, neither %08x nor %08x",
                     word, operation, old_word, new_word));
    if (effect)
      record_write(REG_CAL + 4 * 8, new_word, started);
    else if (write)
      add_event(started, EVENT_CAL_MAYBE, versions.size() - 1);

    // Kind of access that the pulse met
    performed_by = setup_at + (waits_before - 1) * PCLK_NS + period_ns + 0.1;
    if (!done)
      kind = ACCESS_UNDECIDED;
    else if (ended_at < pulse_at)
      kind = ACCESS_ENDED;
    else if (pulse_at < setup_at + period_ns)
      kind = ACCESS_WAITING;
    else if (pulse_at >= performed_by)
      kind = ACCESS_PERFORMED;
    else
      kind = ACCESS_UNDECIDED;
    case (kind)
      ACCESS_ENDED:     seen = "ended before the pulse";
      ACCESS_WAITING:   seen = "waiting";
      ACCESS_PERFORMED: seen = "performed";
      default:          seen = write ? (effect ? "performed, by its effect" : "waiting, by its effect") : "undecided";
    endcase
    $display("rst_n pulse %0.1f ns after pclk edge %0d of a table %s: pslverr %0d, data %08x, word %08x, %0d wait cycles (%0d undisturbed), %s",
             offset, edge_index, operation, error, rdata, word, waits, waits_before, seen);

    // Outcome of that kind: an error with no effect, or a normal completion
    what = $sformatf("table %s across a core reset pulse %0.1f ns after pclk edge %0d", operation, offset, edge_index);
    if (!done) begin
      fail($sformatf("%s abandoned", what));
    end else if (write) begin
      effect_wanted = kind == ACCESS_UNDECIDED ? effect : kind != ACCESS_WAITING;
      if (effect && !effect_wanted)
        fail($sformatf("%s took effect, although it was still waiting", what));
      if (!effect && effect_wanted)
        fail($sformatf("%s had no effect, although the core had performed it", what));
      if (effect && error)
        fail($sformatf("%s ended with pslverr, and took effect", what));
      if (!effect && !error)
        fail($sformatf("%s ended without pslverr, and had no effect", what));
    end else begin
      if (kind == ACCESS_WAITING && !error)
        fail($sformatf("%s ended without pslverr, although it was still waiting", what));
      if ((kind == ACCESS_ENDED || kind == ACCESS_PERFORMED) && error)
        fail($sformatf("%s ended with pslverr, although the core had performed it", what));
      if (error && rdata != 0)
        fail($sformatf("%s returned %08x with pslverr", what, rdata));
      if (!error && rdata != old_word)
        fail($sformatf("%s returned %08x, expected %08x", what, rdata, old_word));
    end
  endtask

  // Resets against the crossings: presetn swept over a configuration copy
  // and over a table write, and short rst_n pulses over table accesses
  task automatic run_cdc_resets();
    int unsigned  data;
    logic [31:0]  rdata;
    bit           error;
    bit           done;
    int           waits;
    int unsigned  old_value;
    geometry_t    g;
    int           ran;
    int           committed;
    int           started [2];
    longint       written;
    access_kind_t kind;
    int           sure [2][2];
    sure = '{'{0, 0}, '{0, 0}};
    cal_read_back[8] = 1'b1;
    for (int i = 20; i < 30; i++)
      cal_read_back[i] = 1'b1;
    g = geometry_medium();
    bring_up(g, 1'b1);

    // presetn from before the take to after the core's copy of a frame
    // start from idle: the frame runs on the whole committed snapshot or
    // does not start
    g.out_w = 48;
    g.out_h = 2;
    ran     = 0;
    for (int trial = 0; trial < 9; trial++) begin
      configure(g);
      committed = versions.size() - 1;
      started   = frames_done;
      settle();
      reg_write(REG_CTRL, CTRL_ENABLE | CTRL_COMMIT);
      written = cycle;
      #(29.0 + 2.0 * trial);
      presetn = 1'b0;
      record_apb_reset();
      pclocks(3);
      #(3.3);
      presetn = 1'b1;
      clocks(1000);
      while (!expect_sof[0] || !expect_sof[1] || end_pending[0] || end_pending[1] || frames_done[0] != frames_done[1])
        clocks(100);
      if (frames_done[0] == started[0]) begin
        $display("presetn %0d ns after the commit: no frame", 30 + 2 * trial);
      end else begin
        ran++;
        $display("presetn %0d ns after the commit: frame on v%0d, first beat %0d cycles after the commit",
                 30 + 2 * trial, frame_log[0][started[0]].snap_low, frame_log[0][started[0]].first_cycle - written);
        if (frames_done[0] != started[0] + 1)
          fail($sformatf("%0d frames ran after presetn", frames_done[0] - started[0]));
        for (int e = 0; e < 2; e++)
          expect_snap(e, started[e], committed, committed, "copy cut by presetn");
      end
    end
    if (ran == 0 || ran == 9)
      fail($sformatf("the presetn sweep gave %0d frames in 9 trials, so it missed the copy", ran));

    // presetn swept over a table write: the word is written whole or not
    ran = 0;
    for (int trial = 0; trial < 10; trial++) begin
      old_value = cal_model(20 + trial);
      fork
        u_apb.access(1'b1, 12'(REG_CAL + 4 * (20 + trial)), old_value ^ 32'h5A5A_A5A5, rdata, error, done, waits);
        begin
          pclocks(1);
          #(0.5 + 4.1 * trial);
          presetn = 1'b0;
          record_apb_reset();
        end
      join
      pclocks(3);
      #(3.3);
      presetn = 1'b1;
      reg_read(REG_CAL + 4 * (20 + trial), data);
      if (data != old_value && data != (old_value ^ 32'h5A5A_A5A5))
        fail($sformatf("table word %0d reads %08x after a write cut by presetn, neither %08x nor %08x",
                       20 + trial, data, old_value, old_value ^ 32'h5A5A_A5A5));
      if (data != old_value)
        ran++;
      cal_write(20 + trial, old_value);
    end
    $display("table writes cut by presetn: %0d of 10 written", ran);
    if (ran == 0 || ran == 10)
      fail("the presetn sweep over a table write never split its outcomes");

    // rst_n pulses of five cycles over table accesses to the idle core,
    // after pclk edges 1 to 6 of the access. The first point is tried with
    // both kinds, since no other is surely met while waiting.
    for (int k = 0; k < 19; k++) begin
      int point;
      point = k == 0 ? 0 : k - 1;
      pulse_over_access(k % 2 == 1, 1 + point / 3, 0.4 + 2.3 * (point % 3), kind);
      if (kind == ACCESS_WAITING || kind == ACCESS_PERFORMED)
        sure[k % 2][kind == ACCESS_PERFORMED]++;
    end
    if (sure[0][0] == 0 || sure[1][0] == 0 || sure[0][1] == 0 || sure[1][1] == 0)
      fail($sformatf("the rst_n pulses met %0d and %0d waiting, %0d and %0d performed reads and writes, not at least one of each",
                     sure[0][0], sure[1][0], sure[0][1], sure[1][1]));

    // Table and a frame afterwards
    cal_write(8, versions[$].cal[8] + 16);
    reg_check(REG_CAL + 4 * 8);
    g = geometry_medium();
    configure(g);
    start();
    frames_then_stop(1);
    drain();
    final_check();
  endtask

  task automatic run_backpressure();
    bring_up(geometry_medium(), 1'b1);
    stream_zero_gaze();
    u_sink0.ready_percent = 50;
    u_sink1.ready_percent = 70;
    u_sink1.stall_max     = 60;
    start();
    frames_then_stop(2);
    u_sink0.ready_percent = 100;
    u_sink1.ready_percent = 100;
    u_sink1.stall_max     = 0;
    drain();
    final_check();
  endtask

  // Random latency and acceptance, interleaving, 4 KB splits and errors on eye 1
  task automatic run_axi();
    geometry_t g;
    g = geometry_medium();
    g.stride = 4000;
    u_axi.latency_min   = 0;
    u_axi.latency_max   = 150;
    u_axi.ready_percent = 60;
    u_axi.interleave    = ORDER_RANDOM;
    axi_error_enable = 1'b1;
    axi_error_low    = g.base1;
    axi_error_high   = g.base1 + 96 * g.stride;
    bring_up(g, 1'b1);
    stream_zero_gaze();
    start();
    frames_then_stop(3);
    drain();
    final_check();
    if (bursts_split == 0)
      fail("no burst was split at a 4 KB boundary");
  endtask

  // Table and register writes racing the fitter and the frame starts
  task automatic run_apb_cal();
    int index;
    geometry_t g;
    g = geometry_small();
    bring_up(g);
    stream_gaze();
    start();
    for (int f = 0; f < 6; f++) begin
      clocks(100 + int'($urandom % 800));
      index = int'($urandom % 2) * 126 + int'($urandom % 3) * 42;
      cal_write(index, versions[$].cal[index] + 16 - 32 * int'($urandom % 2));
      reg_check(REG_CAL + 4 * index);
      clocks(int'($urandom % 400));
      if (f % 2 == 1)
        reg_write(REG_SRC_CX, versions[$].regs[REG_SRC_CX / 4] + 64);
      else
        reg_write(REG_SCALE, versions[$].regs[REG_SCALE / 4] - 512);
      clocks(int'($urandom % 400));
      commit();
      wait_frames(1);
    end
    drain();
    final_check();
  endtask

  // Strong lenses at the buffer's edges and corners
  task automatic run_edges();
    int cal [CAL_WORDS];
    geometry_t g;
    logic [31:0] gaze [4];
    int          fraction [4];
    g = geometry_medium();
    g.scale  = 400 * 256;
    g.src_cx = 227 * 256;
    g.src_cy = 227 * 256;
    power_on();
    core_clock(SETUP_NS);
    configure(g);
    cal_strong(cal, 2097152, 4194304, 524288);
    load_cal(cal);
    core_clock(period_ns);
    gaze[0] = 32'h0000_0000;
    gaze[1] = 32'hE000_E000;
    gaze[2] = 32'h2000_1800;
    gaze[3] = 32'hF000_3000;
    fraction = '{'hA5, 'h5A, 'h36, 'hC9};

    // Each frame's SCALE has other fraction bits, so that the low Booth
    // digits of the source multiplies take every value at large YD
    for (int i = 0; i < 4; i++) begin
      fork
        u_gaze0.send(gaze[i]);
        u_gaze1.send(gaze[i] ^ 32'h0800_0800);
      join
      reg_write(REG_SCALE, g.scale + fraction[i]);
      start();
      frames_then_stop(1);
      drain();
    end

    // Saturating radial factor, with a tiny scale to keep it in the buffer
    cal_strong(cal, 8388607, 8388607, 8388607);
    core_clock(SETUP_NS);
    load_cal(cal);
    reg_write(REG_SCALE, 3 * 256);
    reg_write(REG_SRC_CX, 40 * 256);
    reg_write(REG_SRC_CY, 40 * 256);
    core_clock(period_ns);
    fork
      u_gaze0.send(32'h8000_8000);
      u_gaze1.send(32'h7FFF_7FFF);
    join
    start();
    frames_then_stop(1);
    drain();

    // One planner interval per line, lens centred on the line. The interval
    // bound takes its rows from the line's ends, which lie above the buffer
    // on the first lines, so the bowed middle reads unfetched segments.
    cal_strong(cal, 8388607, 8388607, 524288);
    for (int n = 0; n < CAL_WORDS; n += 42)
      cal[n] -= 614 * 16;
    g.out_h  = 6;
    g.src_cx = 48 * 256;
    g.src_cy = 215 * 256;
    g.step   = g.out_w;
    core_clock(SETUP_NS);
    load_cal(cal);
    configure(g);
    core_clock(period_ns);
    fork
      u_gaze0.send(32'h0);
      u_gaze1.send(32'h0);
    join
    start();
    wait (!expect_sof[0] && !expect_sof[1]);
    reg_write(REG_CTRL, 0);
    wait_frames(1);
    drain();
    if (!miss_expected)
      fail("no segment miss predicted by the single-interval frame");

    // Tangential term strong enough that the columns turn back within each
    // line, so that later intervals reach a segment already closed, which
    // must not be fetched again
    for (int n = 0; n < CAL_WORDS; n += 42) begin
      cal[n + 6] = 4 * 16;
      for (int i = 2; i < 6; i++)
        cal[n + 6 * i] = 0;
      cal[n + 36] = -8388608;
    end
    g.out_h  = 2;
    g.src_cy = 48 * 256;
    g.step   = 48;
    core_clock(SETUP_NS);
    load_cal(cal);
    reg_write(REG_OUT_SIZE, (g.out_h << 16) | g.out_w);
    reg_write(REG_SRC_CY, g.src_cy);
    reg_write(REG_STEP, g.step);
    core_clock(period_ns);
    start();
    frames_then_stop(1);
    drain();
    for (int y = 0; y < g.out_h; y++) begin
      chains[0][0].plan(y);
      if (chains[0][0].closed_reached == 0)
        fail($sformatf("line %0d of the turning frame reaches no closed segment", y));
    end
    final_check();
  endtask

  // Slot protocol cases: line ends with the planner ahead, and bank-busy streaks
  task automatic run_model_cases();
    geometry_t g;
    int cal [CAL_WORDS];
    g = geometry_small();
    g.out_h = 16;
    bring_up(g, 1'b1);
    u_sink0.ready_percent = 90;
    u_sink0.stall_max     = 150;
    start();
    frames_then_stop(3);
    u_sink0.ready_percent = 100;
    u_sink0.stall_max     = 0;
    drain();

    // Eight-fold zoom: footprints straddle words for long runs while fills wait
    g.out_w = 192;
    g.out_h = 8;
    g.scale = 256 * 256;
    core_clock(SETUP_NS);
    configure(g);
    cal_window(cal, 96 * 16, 4 * 16);
    load_cal(cal, 1'b1);
    core_clock(period_ns);
    u_axi.latency_min = 1;
    u_axi.latency_max = 1;
    start();
    frames_then_stop(2);
    drain();
    final_check();
  endtask

  // Registers of a finished frame within versions low to high
  function automatic void expect_snap(int e, int index, int low, int high, string what);
    frame_record_t r;
    if (index >= frame_log[e].size()) begin
      fail($sformatf("eye %0d frame %0d (%s) never finished", e, index + 1, what));
      return;
    end
    r = frame_log[e][index];
    if (r.snap_low < low || r.snap_high > high)
      fail($sformatf("eye %0d frame %0d (%s): registers of v%0d to v%0d, expected v%0d to v%0d",
                     e, index + 1, what, r.snap_low, r.snap_high, low, high));
  endfunction

  // Commit rules: a 40-bit base written in halves, a table load across
  // frame starts, one eye held back at its frame end, and table weights
  // wide enough to carry through the whole fitter accumulator
  task automatic run_frame_sync();
    geometry_t   g;
    int          first [2];
    int          last [2];
    int          half;
    int          full;
    int          loaded;
    int          held;
    int          skew_line;
    longint      released;
    int unsigned status;
    int unsigned latency;
    int          wide [CAL_WORDS];

    // Every commit also changes the fraction bits of SCALE, so that the low
    // Booth digits of the source multiplies take values other than zero
    g = geometry_small();
    g.base0 = 40'h00_F000_0000;
    g.scale = 853 * 256 + 'hA5;
    bring_up(g);
    stream_gaze();
    start();
    wait_frames(1);

    // BASE0 from 00_F000_0000 to 01_1000_0000, low word first, with frame
    // starts between the two writes
    watch(0, 40'h00_1000_0000, g.src_h * g.stride);
    watch(1, 40'h01_1000_0000, g.src_h * g.stride);
    reg_write(REG_BASE0_LO, 32'h1000_0000);
    half  = versions.size() - 1;
    first = frames_done;
    wait_frames(2);
    reg_write(REG_BASE0_HI, 32'h01);
    reg_write(REG_SCALE, 853 * 256 + 'h5A);
    full = versions.size() - 1;
    commit();
    last = frames_done;
    wait_frames(2);
    for (int f = first[0]; f < last[0]; f++)
      expect_snap(0, f, 0, half - 1, "between the base halves");
    expect_snap(0, frames_done[0] - 1, full, versions.size() - 1, "after the commit");
    $display("BASE0 in halves: %0d frames between the writes, bursts at 00_1000_0000: %0d, at 01_1000_0000: %0d",
             last[0] - first[0], watch_count[0], watch_count[1]);
    if (watch_count[0] != 0)
      fail($sformatf("%0d bursts at the half-written base 00_1000_0000", watch_count[0]));
    if (watch_count[1] == 0)
      fail("no burst at the committed base 01_1000_0000");

    // Table load across frame starts, which keep the last fit
    reg_read(REG_STATUS, status);
    if (status[10])
      fail("STATUS shows a table load open before any table write");
    loaded = versions.size() - 1;
    for (int n = 0; n < CAL_WORDS; n += 42)
      cal_write(n + 12, versions[$].cal[n + 12] + 60000);
    reg_read(REG_STATUS, status);
    if (!status[10])
      fail("STATUS shows no table load open after a table write");
    first = frames_done;
    wait_frames(3);
    for (int n = 0; n < CAL_WORDS; n += 42)
      cal_write(n + 1, versions[$].cal[n + 1] + 96);
    reg_write(REG_SCALE, 853 * 256 + 'h36);
    full = versions.size() - 1;
    commit();
    last = frames_done;
    wait_frames(2);
    for (int e = 0; e < 2; e++) begin
      for (int f = first[e]; f < last[e]; f++)
        if (frame_log[e][f].fit_high > loaded)
          fail($sformatf("eye %0d frame %0d fitted v%0d during the open table load", e, f + 1, frame_log[e][f].fit_high));
      if (!frame_log[e][last[e] - 1].kept)
        fail($sformatf("eye %0d frame %0d, started during the open table load, did not keep the last fit", e, last[e]));
      if (!frame_log[e][frames_done[e] - 1].fitted || frame_log[e][frames_done[e] - 1].fit_low < full)
        fail($sformatf("eye %0d frame %0d after the commit did not fit the whole table", e, frames_done[e]));
    end
    reg_read(REG_STATUS, status);
    if (status[10])
      fail("STATUS shows the table load open after its commit was taken");

    // Eye 1 held early in a frame while a commit waits: its lanes keep the
    // frame's coefficients, and eye 0 stops at the frame end
    g.out_h = 16;
    reg_write(REG_OUT_SIZE, (g.out_h << 16) | g.out_w);
    commit();
    wait_frames(2);
    reg_read(REG_LAT_MAX, latency);
    if (latency == 0 || latency > 28)
      fail($sformatf("LAT_MAX %0d with both pixel ports ready, outside 1 to 28", latency));
    wait (!expect_sof[1] && line_now[1] >= 1);
    u_sink1.ready_percent = 0;
    held   = frames_done[1];
    loaded = versions.size() - 1;
    reg_write(REG_BASE1_LO, 32'h6789_A000);
    reg_write(REG_BASE1_HI, 32'h45);
    for (int n = 0; n < CAL_WORDS; n += 42)
      cal_write(n + 6, versions[$].cal[n + 6] - 48);
    reg_write(REG_SCALE, 853 * 256 + 'hC9);
    full = versions.size() - 1;
    commit();
    wait (frames_done[0] > held);
    skew_line = line_now[1];
    clocks(1500);
    if (!expect_sof[0] || frames_done[0] != held + 1)
      fail($sformatf("eye 0 began frame %0d while eye 1 was held at line %0d", held + 2, line_now[1]));
    released = cycle;
    u_sink1.ready_percent = 100;
    wait (frames_done[0] >= held + 2 && frames_done[1] >= held + 2);
    $display("eye 1 held at line %0d of %0d when eye 0 ended frame %0d; eye 0 began frame %0d %0d cycles after the release, with eye 1 at line %0d",
             skew_line, g.out_h, held + 1, held + 2, frame_log[0][held + 1].first_cycle - released, frame_log[0][held + 1].other_line);
    if (g.out_h - skew_line < 4)
      fail($sformatf("eye 1 only %0d lines behind at eye 0's frame end", g.out_h - skew_line));
    expect_snap(1, held, 0, loaded, "held back");

    // Eye 0 stayed ready, so only eye 1's monitor can have seen the hold,
    // which stalled its sample under measurement for over 1,500 cycles
    reg_read(REG_LAT_MAX, latency);
    if (latency != 8'hFF)
      fail($sformatf("LAT_MAX %0d after eye 1 was held, expected 255", latency));
    for (int e = 0; e < 2; e++) begin
      expect_snap(e, held + 1, full, full, "after the held frame");
      if (!frame_log[e][held + 1].fitted || frame_log[e][held + 1].fit_low < full)
        fail($sformatf("eye %0d frame %0d after the held frame did not fit the committed table", e, held + 2));
    end

    // Wide table weights for two fixed gazes
    u_gaze0.stop();
    u_gaze1.stop();
    fork
      u_gaze0.send(32'h2A19_4B3D);
      u_gaze1.send(32'h3A2B_C38F);
    join
    cal_wide(versions[$].cal, 32'h2A19_4B3D, 32'h3A2B_C38F, wide);
    load_cal(wide);
    full = versions.size() - 1;
    commit();
    frames_then_stop(2);
    for (int e = 0; e < 2; e++)
      if (!frame_log[e][frames_done[e] - 1].fitted || frame_log[e][frames_done[e] - 1].fit_low < full)
        fail($sformatf("eye %0d frame %0d did not fit the wide table", e, frames_done[e]));
    drain();
    final_check();
  endtask

  // Resets with the bus and the core idle, so no clock gate opens for traffic
  task automatic run_gated_reset();
    int unsigned data;
    int cal [CAL_WORDS];
    geometry_t g;
    g = geometry_small();
    power_on();
    configure(g);
    pclocks(2);
    presetn = 1'b0;
    record_apb_reset();
    pclocks(8);
    #(1.1);
    presetn = 1'b1;
    pclocks(4);
    for (int a = 0; a < REG_CAL; a += 4)
      if (reg_field_mask(a) != 0 || a == REG_CTRL)
        reg_check(a);

    // Zero table: every coefficient is zero
    for (int i = 0; i < CAL_WORDS; i++)
      cal[i] = 0;
    cal_read_back[100] = 1'b1;
    core_clock(SETUP_NS);
    load_cal(cal, 1'b1);
    configure(g);
    core_clock(period_ns);
    start();
    frames_then_stop(1);
    drain();
    final_check();

    // Core reset while idle, then counters at zero and one more frame
    clocks(5);
    #(0.4);
    rst_n = 1'b0;
    clocks(10);
    rst_n = 1'b1;
    clocks(10);
    pclocks(20);
    reg_read(REG_STATUS, data);
    if (data != 0)
      fail($sformatf("STATUS %08x after core reset", data));
    reg_read(REG_FRAME_COUNT, data);
    if (data != 0)
      fail($sformatf("FRAME_COUNT %0d after core reset", data));
    reg_read(REG_PERF_CYCLES, data);
    if (data != 0)
      fail($sformatf("PERF_CYCLES %0d after core reset", data));
    reg_read(REG_PERF_ISSUE, data);
    if (data != 0)
      fail($sformatf("PERF_ISSUE %0d after core reset", data));
    reg_read(REG_LAT_MAX, data);
    if (data != 0)
      fail($sformatf("LAT_MAX %0d after core reset", data));
    reg_check(REG_CAL + 4 * 100);
    start();
    frames_then_stop(1);
    drain();
    final_check();
  endtask

  // ==========================================================================
  // Planner, fetch and control cases
  // ==========================================================================
  // T0 weights CX, CY, K1, K2, K3, P1 and P2 of one eye and color
  function automatic void cal_t0(inout int cal [CAL_WORDS], input int eye, input int color, input int weight [7]);
    for (int i = 0; i < 7; i++)
      cal[((3 * eye + color) * 7 + i) * 6] = weight[i];
  endfunction

  function automatic string stream_state();
    string text [2];
    for (int e = 0; e < 2; e++) begin
      text[e] = $sformatf("eye %0d at line %0d pair %0d of frame %0d, %0d bursts requested since reset",
                          e, line_now[e], pair_now[e], frames_since_reset[e] + 1, requests_since_reset[e]);
      if (resolved[e])
        text[e] = {text[e], $sformatf(" and %0d more planned", bursts_expected[e].size())};
    end
    return {text[0], "; ", text[1]};
  endfunction

  // Frames up to the targets before the deadline, or a failure that tells
  // where the streams stopped
  task automatic frames_by(int target [2], longint deadline, string what, output bit done);
    while ((frames_done[0] < target[0] || frames_done[1] < target[1]) && cycle < deadline)
      @(posedge clk);
    done = frames_done[0] >= target[0] && frames_done[1] >= target[1];
    if (!done)
      fail($sformatf("%s: frames not complete by cycle %0d, %s", what, deadline, stream_state()));
  endtask

  // n frames and no further one, within limit cycles. ENABLE is cleared once
  // both eyes have begun the last of them.
  task automatic frames_within(int n, longint limit, string what, output bit done);
    int     target [2];
    longint deadline;
    target[0] = frames_done[0] + n;
    target[1] = frames_done[1] + n;
    deadline  = cycle + limit;
    start();
    while (!(frames_done[0] + !expect_sof[0] >= target[0] && frames_done[1] + !expect_sof[1] >= target[1])
           && cycle < deadline)
      @(posedge clk);
    reg_write(REG_CTRL, 0);
    frames_by(target, deadline, what, done);
  endtask

  // Planner statistics of one line
  function automatic void plan_note(frame_model m, int y);
    m.plan(y);
    $display("eye %0d line %0d: %0d intervals, step halved %0d times, %0d segments, %0d closed early, last point %0d",
             m.eye, y, m.points, m.halved_intervals, m.close_order.size(), m.early_closes, m.xj[m.points]);
  endfunction

  // Eye 0's colors lie far apart in the source, so that each of its pairs
  // spans more than eight segment columns. Its intervals shrink to two
  // pixels and the lowest open segments close early. Eye 1's first interval
  // keeps five segments open. The requests must follow the planner model.
  // The same lens then runs on a buffer of one row, with eye 0's stream
  // held back at random.
  task automatic run_planner_window();
    int        cal [CAL_WORDS];
    int        weight [6][7];
    geometry_t g;
    bit        done;
    g.base0  = 40'h4E_9761_1000;
    g.base1  = 40'h2B_703E_4000;
    g.stride = 2400;
    g.src_w  = 576;
    g.src_h  = 4;
    g.out_w  = 72;
    g.out_h  = 4;
    g.scale  = 32'hA651A;
    g.src_cx = 32'h1B119;
    g.src_cy = 0;
    g.step   = 48;
    weight[0] = '{1352, 1663, 263108, 344769, 93975, -8279, 3182};
    weight[1] = '{3679, 0, 261196, 353014, 99226, -16417, -17530};
    weight[2] = '{1210, 549, 253200, 332224, 99336, -1794, -14488};
    weight[3] = '{487, 0, 431330, 317715, 34573, 18163, 15814};
    weight[4] = '{497, 617, 443714, 313442, 39557, 4998, 14975};
    weight[5] = '{0, 0, 423845, 297750, 16373, -2980, 2227};
    for (int i = 0; i < CAL_WORDS; i++)
      cal[i] = 0;
    for (int k = 0; k < 6; k++)
      cal_t0(cal, k / 3, k % 3, weight[k]);
    power_on();
    core_clock(SETUP_NS);
    configure(g);
    wait_core_ready();
    load_cal(cal, 1'b1);
    core_clock(period_ns);
    frames_within(1, 30000, "planner window, 576 x 4 buffers", done);
    if (!done)
      return;
    plan_note(chains[0][0], 1);
    plan_note(chains[1][0], 0);
    if (chains[0][0].early_closes == 0 || chains[0][0].halved_intervals == 0)
      fail("eye 0's lens neither halves the step nor closes a segment early");
    drain();

    // One row, eye 0 stalled in runs of up to 183 cycles. A core reset
    // starts the request check again.
    short_core_reset();
    wait_core_ready();
    g.src_h = 1;
    reg_write(REG_SRC_SIZE, (g.src_h << 16) | g.src_w);
    u_sink0.ready_percent = 90;
    u_sink0.stall_max     = 184;
    frames_within(1, 30000, "planner window, 576 x 1 buffers", done);
    u_sink0.ready_percent = 100;
    u_sink0.stall_max     = 0;
    if (!done)
      return;
    drain();
    final_check();
  endtask

  // STEP of 400 on 2,400-pixel lines, whose intervals of a whole step touch
  // more than eight segment columns and are halved
  task automatic run_slot_ring();
    int  cal [CAL_WORDS];
    bit  done;
    nominal_cal(cal, 1192 * 16);
    power_on();
    core_clock(SETUP_NS);
    reg_write(REG_OUT_SIZE, (2 << 16) | 2400);
    reg_write(REG_STEP, 400);
    wait_core_ready();
    load_cal(cal, 1'b1);
    core_clock(period_ns);
    frames_within(1, 25000, "STEP 400", done);
    if (!done)
      return;
    plan_note(chains[0][0], 0);
    if (chains[0][0].halved_intervals == 0)
      fail("STEP 400 is never halved");
    drain();
    final_check();
  endtask

  // One line that closes more segments than the ring has slots. At its end
  // a segment waits for a slot that only the limit published after the
  // previous close frees. Eye 0's lens runs first, then eye 1's, each with
  // the other eye's map below its buffer.
  task automatic run_line_end_limit();
    int        cal [CAL_WORDS];
    int        lens [2][7];
    int        hidden [7];
    geometry_t g;
    bit        done;
    g.base0  = 40'hFC_2423_B000;
    g.base1  = 40'h60_8B18_4000;
    g.stride = 5200;
    g.src_w  = 1296;
    g.src_h  = 84;
    g.out_w  = 400;
    g.out_h  = 1;
    g.scale  = 32'hF59DC;
    g.src_cx = 32'h50A84;
    g.src_cy = 32'h3C36;
    g.step   = 72;
    lens[0] = '{8627, 125, -308030, 47996, 22318, -424, 1284};
    lens[1] = '{2935, 88, 293902, -31533, -4119, -496, -2896};
    for (int eye = 0; eye < 2; eye++) begin
      for (int i = 0; i < CAL_WORDS; i++)
        cal[i] = 0;
      hidden    = lens[0];
      hidden[1] = 65535;
      for (int c = 0; c < 3; c++) begin
        cal_t0(cal, eye, c, lens[eye]);
        cal_t0(cal, 1 - eye, c, hidden);
      end
      power_on();
      core_clock(SETUP_NS);
      configure(g);
      wait_core_ready();
      load_cal(cal, 1'b1);
      core_clock(period_ns);
      frames_within(1, 12000, $sformatf("line end with eye %0d's lens", eye), done);
      if (!done)
        continue;
      plan_note(chains[eye][0], 0);
      if (chains[eye][0].close_order.size() <= SLOTS)
        fail($sformatf("eye %0d's line closes only %0d segments", eye, chains[eye][0].close_order.size()));
      drain();
      final_check();
    end
  endtask

  // A line whose source columns fall. Eye 0's lens folds its map with K1
  // near -3, so that its intervals touch ever lower segment columns, the
  // window closes its lowest segment each time a new one is needed, and the
  // first interval's segments close after fourteen others. The ring must run
  // on by raised limits (specification 5.3), and frames must follow. Eye 1
  // maps below its buffer and fetches nothing.
  task automatic run_falling_ring();
    int        cal [CAL_WORDS];
    int        lens [4][7];
    geometry_t g;
    bit        done;
    g.base0  = 40'hCB_3474_2000;
    g.base1  = 40'hBD_67B7_F000;
    g.stride = 3952;
    g.src_w  = 984;
    g.src_h  = 90;
    g.out_w  = 162;
    g.out_h  = 1;
    g.scale  = 32'h8DE7C;
    g.src_cx = 32'hCA97;
    g.src_cy = 32'h2BEA;
    g.step   = 112;
    lens[0] = '{21301, 0, -3102676, -760369, -186826, -1287, -4188};
    lens[1] = '{21301, 0, -3105720, -760369, -186826, -1287, -4188};
    lens[2] = '{21301, 0, -3124647, -760369, -186826, -1287, -4188};
    lens[3] = '{22076, 1279, 2385180, -756120, 481975, 1529, -1010};
    for (int i = 0; i < CAL_WORDS; i++)
      cal[i] = 0;
    for (int c = 0; c < 3; c++) begin
      cal_t0(cal, 0, c, lens[c]);
      cal_t0(cal, 1, c, lens[3]);
    end
    power_on();
    core_clock(SETUP_NS);
    configure(g);
    wait_core_ready();
    load_cal(cal, 1'b1);
    core_clock(period_ns);
    frames_within(3, 24000, "frames of a falling line", done);
    if (!done)
      return;
    plan_note(chains[0][0], 0);
    $display("eye 0 line 0: %0d raised limits, %0d segments not fetched",
             chains[0][0].raised_to.size(), skipped_count(chains[0][0]));
    if (chains[0][0].raised_to.size() == 0)
      fail("eye 0's falling line raises no limit");
    drain();
    final_check();
  endtask

  // presetn while frames of 2 x 1 pixels run back to back, placed so that
  // the serving side's ready falls at a pclk edge just ahead of the next
  // frame start. In steady state a frame's end at the pixel port follows
  // the next frame's copy start by one cycle, and the frame after starts
  // 688 cycles after that copy start. The frame controller decides the
  // start one cycle before its copy start. A ready that falls at a pclk edge
  // in the cycle before that decision reaches the core through two
  // flip-flops as the start reaches the handshake. One pclk low phase is
  // lengthened so that an edge lands there, and the point is swept over five
  // cycles. The commit after the release must start frames again.
  localparam int PRESETN_EDGE   = 684;
  localparam int PRESETN_TRIALS = 10;

  task automatic run_presetn_start();
    int        cal [CAL_WORDS];
    int        target [2];
    geometry_t g;
    bit        done;
    int        seen;
    int        shift;
    realtime   anchor;
    realtime   edge_at;
    realtime   next_rise;
    g.base0  = 40'h12_3456_7000;
    g.base1  = 40'h45_6789_A000;
    g.stride = 96;
    g.src_w  = 24;
    g.src_h  = 8;
    g.out_w  = 2;
    g.out_h  = 1;
    g.scale  = 32'h10000;
    g.src_cx = 12 * 256;
    g.src_cy = 4 * 256;
    g.step   = 48;
    for (int i = 0; i < CAL_WORDS; i++)
      cal[i] = 0;
    for (int n = 0; n < CAL_WORDS; n += 42) begin
      cal[n]     = 16;
      cal[n + 6] = 8;
    end
    power_on();
    core_clock(SETUP_NS);
    configure(g);
    wait_core_ready();
    load_cal(cal, 1'b1);
    core_clock(period_ns);
    start();
    target[0] = frames_done[0] + 2;
    target[1] = frames_done[1] + 2;
    frames_by(target, cycle + 8000, "frames of 2 x 1", done);
    if (!done)
      return;

    for (int trial = 0; trial < PRESETN_TRIALS; trial++) begin
      shift = trial % 5 - 2;
      seen  = frames_done[0];
      wait (frames_done[0] > seen);
      anchor = $realtime;

      // Move the pclk edge, once this frame's copy has ended
      clocks(300);
      edge_at   = anchor + (PRESETN_EDGE + shift + 0.5) * period_ns;
      next_rise = pclk_rise + PCLK_NS;
      pclk_delay_ns = edge_at - next_rise - PCLK_NS * $floor((edge_at - next_rise) / PCLK_NS);
      #(edge_at - 4.0 - $realtime);

      presetn = 1'b0;
      record_apb_reset();
      #(30.0);
      presetn = 1'b1;
      clocks(100);
      configure(g);
      start();
      target[0] = frames_done[0] + 2;
      target[1] = frames_done[1] + 2;
      frames_by(target, cycle + 8000, $sformatf("presetn with a pclk edge %0d cycles from a frame start", shift), done);
      if (!done)
        return;
    end
    drain();
    final_check();
  endtask

  function automatic int skipped_count(frame_model m);
    int n;
    n = 0;
    foreach (m.close_skipped[i])
      n += m.close_skipped[i];
    return n;
  endfunction

  // Frames of 2 x 1 pixels, then a commit of 8 x 1
  task automatic run_resize();
    int          cal [CAL_WORDS];
    int          target [2];
    geometry_t   g;
    bit          done;
    longint      deadline;
    g.base0  = 0;
    g.base1  = 0;
    g.stride = 192;
    g.src_w  = 48;
    g.src_h  = 16;
    g.out_w  = 2;
    g.out_h  = 1;
    g.scale  = 32'h40000;
    g.src_cx = 24 * 256;
    g.src_cy = 8 * 256;
    g.step   = 48;
    for (int i = 0; i < CAL_WORDS; i++)
      cal[i] = 0;
    for (int n = 0; n < CAL_WORDS; n += 42) begin
      cal[n]     = 64;
      cal[n + 6] = 8;
    end
    power_on();
    core_clock(SETUP_NS);
    configure(g);
    wait_core_ready();
    load_cal(cal, 1'b1);
    core_clock(period_ns);
    start();
    target[0] = frames_done[0] + 2;
    target[1] = frames_done[1] + 2;
    frames_by(target, cycle + 5000, "frames of 2 x 1", done);
    if (!done)
      return;
    reg_write(REG_OUT_SIZE, (1 << 16) | 8);
    commit();

    deadline = cycle + 5000;
    while (!(frame_log[0][$].out_w == 8 && frame_log[1][$].out_w == 8) && cycle < deadline)
      @(posedge clk);
    if (cycle >= deadline) begin
      fail($sformatf("no frame of 8 x 1 pixels within 5000 cycles of the commit, %s", stream_state()));
      return;
    end
    target[0] = frames_done[0] + 2;
    target[1] = frames_done[1] + 2;
    frames_by(target, cycle + 5000, "frames of 8 x 1", done);
    if (!done)
      return;
    drain();
    final_check();
  endtask

  // Table writes that an rst_n pulse of 0.1 to 2 ns meets while they wait
  // for the core. Each ends with pslverr and no effect, so no table load
  // opens and the frames after the pulse fit a new gaze sample.
  task automatic run_aborted_load();
    logic [31:0] rdata;
    logic [31:0] gaze;
    int unsigned status;
    int unsigned word;
    int unsigned old_value;
    int          target [2];
    bit          error;
    bit          done;
    int          waits;
    real         offset [3];
    real         width [3];
    int          errors_before;
    offset = '{0.2, 0.5, 0.8};
    width  = '{0.1, 1.0, 2.0};
    cal_read_back[9] = 1'b1;
    bring_up(geometry_small());
    fork
      u_gaze0.send(32'h0C00_F400);
      u_gaze1.send(32'hF400_0C00);
    join
    start();
    target[0] = frames_done[0] + 1;
    target[1] = frames_done[1] + 1;
    frames_by(target, cycle + 5000, "first frame", done);
    if (!done)
      return;
    reg_read(REG_STATUS, status);
    if (status[10])
      fail("STATUS shows a table load open after the commit");

    errors_before = errors;
    for (int trial = 0; trial < 3 && errors == errors_before; trial++) begin
      old_value = cal_model(9);
      fork
        u_apb.access(1'b1, 12'(REG_CAL + 4 * 9), old_value ^ 32'h0000_0F0F, rdata, error, done, waits);
        begin
          pclocks(1);
          #(offset[trial]);
          rst_n = 1'b0;
          #(width[trial]);
          rst_n = 1'b1;
        end
      join
      if (!done || !error)
        fail($sformatf("table write with a %0.1f ns rst_n pulse %0.1f ns after its setup edge: done %0d, pslverr %0d",
                       width[trial], offset[trial], done, error));
      wait_core_ready();
      reg_read(REG_CAL + 4 * 9, word);
      if (word != old_value)
        fail($sformatf("table word 9 reads %08x after a write aborted by rst_n, expected %08x", word, old_value));
      pclocks(60);
      reg_read(REG_STATUS, status);
      $display("rst_n pulse of %0.1f ns, %0.1f ns after the setup edge of a table write: pslverr %0d, STATUS %03x 60 pclk cycles later",
               width[trial], offset[trial], error, status);
      if (status[10])
        fail($sformatf("STATUS %03x shows a table load open after a table write aborted by a %0.1f ns rst_n pulse",
                       status, width[trial]));

      // The frames after a new gaze sample fit it
      gaze = {16'(16'h1000 * (trial + 1)), 16'(16'hE800 + 16'h0400 * trial)};
      fork
        u_gaze0.send(gaze);
        u_gaze1.send(~gaze);
      join
      target[0] = frames_done[0] + 3;
      target[1] = frames_done[1] + 3;
      frames_by(target, cycle + 8000, "frames after the pulse", done);
      if (!done)
        return;
      for (int e = 0; e < 2; e++)
        foreach (chains[e][i])
          if (chains[e][i].gaze != (e == 0 ? gaze : ~gaze) || !chains[e][i].fitted)
            fail($sformatf("eye %0d frame %0d did not fit gaze %08x after an aborted table write",
                           e, frames_done[e], e == 0 ? gaze : ~gaze));
    end
    drain();
    final_check();
  endtask

  // A run may list several tests, separated by commas
  function automatic void split_tests(string list, output string names [$]);
    int from;
    names.delete();
    from = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(from, i - 1));
        from = i + 1;
      end
    end
  endfunction

  // Bench models as a test expects them at its start. The test's own
  // power-on then resets the core and the register bank.
  task automatic bench_defaults();
    u_axi.latency_min     = 40;
    u_axi.latency_max     = 40;
    u_axi.ready_percent   = 100;
    u_axi.interleave      = ORDER_ALTERNATE;
    u_sink0.ready_percent = 100;
    u_sink0.stall_max     = 0;
    u_sink0.stall_left    = 0;
    u_sink1.ready_percent = 100;
    u_sink1.stall_max     = 0;
    u_sink1.stall_left    = 0;
    u_gaze0.stop();
    u_gaze1.stop();
    axi_error_enable      = 1'b0;
    gaze_terms_unwritten  = 1'b0;
    latency_bound_enable  = 1'b0;
    latency_bound         = 1000;
    clk_run               = 1'b1;
    powered               = 1'b0;
    core_clock(period_ns);
  endtask

  initial begin
    config_version v;
    string tests [$];
    int    errors_before;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    v = new();
    for (int i = 0; i < REG_WORDS; i++)
      v.regs[i] = reg_reset_value(4 * i) & reg_field_mask(4 * i);
    for (int i = 0; i < CAL_WORDS; i++) begin
      v.cal[i]         = 0;
      cal_written[i]   = 1'b0;
      cal_read_back[i] = 1'b0;
    end
    v.cycle = 0;
    versions.push_back(v);
    for (int e = 0; e < 2; e++) begin
      frame_model m;
      m = new(v, v, e, 32'h0);
      m.gaze_index   = 0;
      m.take_cycle   = 0;
      m.snap_version = 0;
      m.fit_version  = 0;
      m.load_open    = 0;
      chains[e].push_back(m);
    end
    scoreboard_reset();
    for (int e = 0; e < 2; e++) begin
      frames_done[e]       = 0;
      ready_run[e]         = 0;
      expect_sof[e]        = 1'b1;
      last_beat_cycle[e]   = 0;
      frame_first_cycle[e] = 0;
      frame_last_cycle[e]  = 0;
    end
    samples_checked  = 0;
    unsure_total     = 0;
    bursts_checked   = 0;
    bursts_split     = 0;
    candidates_max   = 0;
    ambiguous_frames = 0;
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    split_tests(test_name, tests);
    foreach (tests[i]) begin
      if (i > 0)
        bench_defaults();
      errors_before = errors;
      case (tests[i])
        "workload":       run_nominal(1192, "lane_issue_pct", 95.0);
        "top_edge": begin
          run_nominal(0, "top_edge_issue_pct", 0.0);
          run_steep();
        end
        "cdc_resets":     run_cdc_resets();
        "rst_core":       run_rst_core();
        "rst_apb":        run_rst_apb();
        "backpressure":   run_backpressure();
        "axi":            run_axi();
        "apb_cal":        run_apb_cal();
        "edges":          run_edges();
        "model_cases":    run_model_cases();
        "gated_reset":    run_gated_reset();
        "frame_sync":     run_frame_sync();
        "planner_window": run_planner_window();
        "slot_ring":      run_slot_ring();
        "line_end_limit": run_line_end_limit();
        "falling_ring":   run_falling_ring();
        "presetn_start":  run_presetn_start();
        "resize":         run_resize();
        "aborted_load":   run_aborted_load();
        default:          fail($sformatf("unknown test %s", tests[i]));
      endcase
      if (tests.size() > 1)
        $display("test %s ended at cycle %0d with %0d errors", tests[i], cycle, errors - errors_before);
    end
    finish_run();
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================
  // About twice each test's length, so that a hung run ends early
  function automatic longint test_limit(string name);
    case (name)
      "workload":       return 280000;
      "top_edge":       return 640000;
      "rst_core":       return 70000;
      "rst_apb":        return 50000;
      "backpressure":   return 80000;
      "axi":            return 40000;
      "apb_cal":        return 70000;
      "edges":          return 130000;
      "model_cases":    return 110000;
      "gated_reset":    return 25000;
      "frame_sync":     return 130000;
      "cdc_resets":     return 70000;
      "planner_window": return 80000;
      "slot_ring":      return 30000;
      "line_end_limit": return 40000;
      "falling_ring":   return 50000;
      "presetn_start":  return 60000;
      "resize":         return 20000;
      "aborted_load":   return 70000;
      default:          return 400000;
    endcase
  endfunction

  initial begin
    string  list;
    string  names [$];
    longint limit;
    list = "workload";
    void'($value$plusargs("test=%s", list));
    split_tests(list, names);
    limit = 0;
    foreach (names[i])
      limit += test_limit(names[i]);
    void'($value$plusargs("watchdog=%d", limit));
    wait (cycle >= limit);
    fail($sformatf("watchdog: %0d cycles without the run ending", limit));
    finish_run();
  end

endmodule
