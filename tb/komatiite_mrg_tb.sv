// Komatiite-MRG top-level testbench

`timescale 1ns/1ps

package mrg_bench_pkg;

  // Failures found by checks bound into the design for a run by hand,
  // which the bench adds to its own count
  int check_failures = 0;

  function automatic void check_failed(string message);
    check_failures++;
    $display("BENCH FAIL: %s (%0t)", message, $time);
  endfunction

endpackage

module komatiite_mrg_tb;

  // Register map
  localparam logic [11:0] ADDR_ID             = 12'h000;
  localparam logic [11:0] ADDR_COMMIT         = 12'h004;
  localparam logic [11:0] ADDR_DEPTH          = 12'h008;
  localparam logic [11:0] ADDR_TIMEOUT        = 12'h00C;
  localparam logic [11:0] ADDR_STATUS         = 12'h010;
  localparam logic [11:0] ADDR_ETA            = 12'h040;
  localparam logic [11:0] ADDR_PHI            = 12'h044;
  localparam logic [11:0] ADDR_FRAME_ERR      = 12'h080;
  localparam logic [11:0] ADDR_OVERFLOW       = 12'h0A0;
  localparam logic [11:0] ADDR_LATE           = 12'h0C0;
  localparam logic [11:0] ADDR_DUP            = 12'h0C4;
  localparam logic [11:0] ADDR_NOSLOT         = 12'h0C8;
  localparam logic [11:0] ADDR_TIMEOUT_EVENTS = 12'h0CC;
  localparam logic [11:0] ADDR_TRUNC          = 12'h0D0;
  localparam logic [11:0] ADDR_BIST_LOST      = 12'h0D4;
  localparam logic [11:0] ADDR_EVENTS_OUT     = 12'h0D8;

  localparam logic [31:0] ID_VALUE     = 32'h4D524703;
  localparam logic [31:0] IDCODE_VALUE = 32'h24D52001;

  // TAP instructions and states
  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;

  localparam int TAP_RESET      = 0;
  localparam int TAP_IDLE       = 1;
  localparam int TAP_SELECT_DR  = 2;
  localparam int TAP_CAPTURE_DR = 3;
  localparam int TAP_SHIFT_DR   = 4;
  localparam int TAP_EXIT1_DR   = 5;
  localparam int TAP_PAUSE_DR   = 6;
  localparam int TAP_EXIT2_DR   = 7;
  localparam int TAP_UPDATE_DR  = 8;
  localparam int TAP_SELECT_IR  = 9;
  localparam int TAP_CAPTURE_IR = 10;
  localparam int TAP_SHIFT_IR   = 11;
  localparam int TAP_EXIT1_IR   = 12;
  localparam int TAP_PAUSE_IR   = 13;
  localparam int TAP_EXIT2_IR   = 14;
  localparam int TAP_UPDATE_IR  = 15;

  // Front-end frame states
  localparam int FE_IDLE = 0;
  localparam int FE_OPEN = 1;
  localparam int FE_DROP = 2;

  localparam int MAX_EVENTS    = 1024;
  localparam int GUARD         = 8;
  localparam int LATENCY_LIMIT = 15;
  localparam int IDLE_LIMIT    = 1024;

  typedef struct packed {
    logic [79:0] eta_lo;
    logic [79:0] eta_hi;
    logic [79:0] phi_lo;
    logic [79:0] phi_hi;
    logic [7:0]  depth;
    logic [8:0]  timeout;
  } settings_t;

  typedef struct packed {
    int          cycle;
    logic        user;
    logic        last;
    logic [63:0] data;
  } word_t;

  // Pins
  bit           clk = 0;
  bit           reg_clk = 0;
  bit           tck = 0;
  logic         rst_n = 0;
  logic         reg_rst_n = 0;
  logic         trst_n = 0;
  logic [7:0]   rgn_tvalid = '0;
  logic [7:0]   rgn_tuser = '0;
  logic [7:0]   rgn_tlast = '0;
  logic [511:0] rgn_tdata = '0;
  wire          list_tvalid;
  wire          list_tuser;
  wire          list_tlast;
  wire  [127:0] list_tdata;
  logic         axil_awvalid = 0;
  wire          axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 0;
  wire          axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  wire          axil_bvalid;
  logic         axil_bready = 0;
  wire  [1:0]   axil_bresp;
  logic         axil_arvalid = 0;
  wire          axil_arready;
  logic [11:0]  axil_araddr = '0;
  wire          axil_rvalid;
  logic         axil_rready = 0;
  wire  [31:0]  axil_rdata;
  wire  [1:0]   axil_rresp;
  logic         tms = 1;
  logic         tdi = 0;
  wire          tdo;
  wire          tdo_en;
  logic         scan_en = 0;
  logic         test_mode = 0;
  logic [15:0]  scan_in = '0;
  wire  [15:0]  scan_out;

  komatiite_mrg dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .reg_clk      (reg_clk),
    .reg_rst_n    (reg_rst_n),
    .rgn_tvalid   (rgn_tvalid),
    .rgn_tuser    (rgn_tuser),
    .rgn_tlast    (rgn_tlast),
    .rgn_tdata    (rgn_tdata),
    .list_tvalid  (list_tvalid),
    .list_tuser   (list_tuser),
    .list_tlast   (list_tlast),
    .list_tdata   (list_tdata),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .trst_n       (trst_n),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // Run options
  real    period_ns = 0.94118;
  real    drive_skew = 0.2;
  string  test_name = "";
  int     seed = 1;
  int     errors = 0;
  bit     finished = 0;

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  // Generate both core-side clocks in one process so that reg_clk rises in
  // the same scheduling step as clk and the two domains stay synchronous.
  // clk stays low, and reg_clk keeps its level, while clk_run is 0.
  bit clk_run = 1;

  initial begin : core_clocks
    real half;
    clk = 0;
    reg_clk = 0;
    void'($value$plusargs("period_ns=%f", period_ns));
    half = period_ns / 2.0;
    drive_skew = period_ns / 4.0;
    forever begin
      #(half);
      if (clk_run) begin
        clk = 1;
        reg_clk = !reg_clk;
      end
      #(half);
      clk = 0;
    end
  end

  // tck runs at 20 ns from an offset that shares no factor with the core period
  bit tck_run = 1;

  initial begin : test_clock
    tck = 0;
    #(3.713);
    forever begin
      #10.0;
      if (tck_run)
        tck = 1;
      #10.0;
      tck = 0;
    end
  end

  // ---------------------------------------------------------------------------
  // Run state
  // ---------------------------------------------------------------------------

  int        cycle = 0;
  int        events_sent = 0;
  int        frames_checked = 0;
  bit [31:0] rng_state = 32'h2545F491;

  // ---------------------------------------------------------------------------
  // Settings
  // ---------------------------------------------------------------------------

  function automatic logic [7:0] clamp_depth(logic [31:0] value);
    if (value[7:0] == 0)
      return 8'd1;
    if (value[7:0] > 128)
      return 8'd128;
    return value[7:0];
  endfunction

  function automatic logic [8:0] clamp_timeout(logic [31:0] value);
    if (value[8:0] < 96)
      return 9'd96;
    if (value[8:0] > 256)
      return 9'd256;
    return value[8:0];
  endfunction

  // Staging set as the bench wrote it, and the committed set the model uses.
  // While a commit or a register reset is in flight an allocation may take
  // either set, so the model keeps the previous one and a window.
  settings_t staged;
  settings_t committed;
  settings_t committed_before;
  int        settings_window_lo = -1;
  int        settings_window_hi = -1;

  // ---------------------------------------------------------------------------
  // Reference model of the block, at event level
  // ---------------------------------------------------------------------------

  bit          model_on = 1;
  int          n_events = 0;
  bit [7:0]    ev_number[MAX_EVENTS];
  int          ev_slot[MAX_EVENTS];
  int          ev_alloc[MAX_EVENTS];
  int          ev_first_trailer[MAX_EVENTS];
  int          ev_last_trailer[MAX_EVENTS];
  bit [7:0]    ev_frames[MAX_EVENTS];
  bit [7:0]    ev_committed[MAX_EVENTS];
  bit [7:0]    ev_frame_err[MAX_EVENTS];
  bit [7:0]    ev_l1_err[MAX_EVENTS];
  bit [7:0]    ev_overflow[2*MAX_EVENTS];
  int          ev_settings_count[MAX_EVENTS];
  settings_t   ev_settings[2*MAX_EVENTS];
  logic [63:0] ev_cands[2*MAX_EVENTS][$];
  bit          ev_launched[MAX_EVENTS];
  int          ev_launch_cycle[MAX_EVENTS];
  bit          ev_timed_out[MAX_EVENTS];
  bit          ev_optional[MAX_EVENTS];

  int          fe_state[8];
  int          fe_event[8];
  bit [15:0]   fe_count[8];
  int          fe_found[16];
  logic [63:0] fe_surv[16][$];

  int          slot_event[4];
  int          slot_release[4];
  int          pending[$];
  int          launched[$];
  bit          newest_valid = 0;
  bit [7:0]    newest = 0;
  bit          refused_valid = 0;
  bit [7:0]    refused = 0;
  int          idle_cycles = 0;
  bit          model_bist = 0;
  int          core_low_edges = 0;
  int          core_high_edges = 0;

  // Frame now leaving on the list output
  bit          mon_open = 0;
  int          mon_event = -1;

  // Counter model
  int          m_frame_err[8];
  int          m_overflow[8];
  bit          m_overflow_loose[8];
  int          m_late = 0;
  int          m_dup = 0;
  int          m_noslot = 0;
  int          m_timeout = 0;
  int          m_trunc = 0;
  bit          m_trunc_loose = 0;
  int          m_lost = 0;
  int          m_out = 0;

  function automatic int sat16(int value);
    return value > 65535 ? 65535 : value;
  endfunction

  function automatic void clear_model();
    for (int r = 0; r < 8; r++) begin
      fe_state[r] = FE_IDLE;
      fe_event[r] = -1;
      fe_count[r] = 0;
      fe_found[2*r] = 0;
      fe_found[2*r+1] = 0;
      fe_surv[2*r].delete();
      fe_surv[2*r+1].delete();
      m_frame_err[r] = 0;
      m_overflow[r] = 0;
      m_overflow_loose[r] = 0;
    end
    for (int s = 0; s < 4; s++) begin
      slot_event[s] = -1;
      slot_release[s] = -1000;
    end
    pending.delete();
    launched.delete();
    newest_valid = 0;
    refused_valid = 0;
    idle_cycles = 0;
    model_bist = 0;
    m_late = 0;
    m_dup = 0;
    m_noslot = 0;
    m_timeout = 0;
    m_trunc = 0;
    m_trunc_loose = 0;
    m_lost = 0;
    m_out = 0;
  endfunction

  function automatic int expire_cycle(int e);
    int start;
    start = ev_alloc[e] + 96;
    if (ev_first_trailer[e] >= 0 && ev_first_trailer[e] < start)
      start = ev_first_trailer[e];
    return start + int'(ev_settings[2*e].timeout);
  endfunction

  // Cycle at which the model will launch a pending event, counting the
  // older events that it must wait for.
  function automatic int predicted_launch(int e);
    int earlier;
    int at;
    earlier = -1;
    foreach (pending[i]) begin
      at = ev_committed[pending[i]] == 8'hFF ? cycle : expire_cycle(pending[i]);
      if (at < earlier)
        at = earlier;
      if (pending[i] == e)
        return at;
      earlier = at;
    end
    return -1;
  endfunction

  // A trailer commits a fixed two cycles after the pins, so the launch of the
  // oldest event is exact when its time-out starts from the first commit. The
  // allocation cycle is not given at the pins, so a start 96 cycles after it
  // is known only within the guard.
  function automatic bit launch_exact(int e);
    if (pending.size() == 0 || pending[0] != e || ev_settings_count[e] != 1)
      return 0;
    return ev_first_trailer[e] >= 0 && ev_first_trailer[e] + GUARD <= ev_alloc[e] + 96;
  endfunction

  // Trailers and data words may come up to the launch when it is exact
  function automatic void guard_event(int e, string what, bit exact_ok = 0);
    int at;
    if (ev_launched[e]) begin
      if (cycle - ev_launch_cycle[e] <= GUARD)
        stimulus_error($sformatf("%s %0d cycles after event %0d launched", what, cycle - ev_launch_cycle[e], ev_number[e]));
      return;
    end
    if (ev_committed[e] == 8'hFF || (exact_ok && launch_exact(e)))
      return;
    at = predicted_launch(e);
    if (at >= 0 && cycle >= at - GUARD)
      stimulus_error($sformatf("%s %0d cycles before event %0d times out", what, at - cycle, ev_number[e]));
    if (ev_settings_count[e] == 2 && ev_settings[2*e].timeout != ev_settings[2*e+1].timeout)
      stimulus_error($sformatf("event %0d may take either of two time-outs", ev_number[e]));
  endfunction

  function automatic int new_event(bit [7:0] number, int slot);
    int e;
    e = n_events;
    if (e >= MAX_EVENTS) begin
      fail("bench event table full");
      return 0;
    end
    n_events++;
    ev_number[e] = number;
    ev_slot[e] = slot;
    ev_alloc[e] = cycle;
    ev_first_trailer[e] = -1;
    ev_last_trailer[e] = -1;
    ev_frames[e] = 0;
    ev_committed[e] = 0;
    ev_frame_err[e] = 0;
    ev_l1_err[e] = 0;
    ev_overflow[2*e] = 0;
    ev_overflow[2*e+1] = 0;
    ev_cands[2*e].delete();
    ev_cands[2*e+1].delete();
    ev_launched[e] = 0;
    ev_launch_cycle[e] = -1;
    ev_timed_out[e] = 0;
    ev_optional[e] = 0;
    ev_settings[2*e] = committed;
    ev_settings[2*e+1] = committed;
    ev_settings_count[e] = 1;
    if (settings_window_lo >= 0 && cycle >= settings_window_lo && cycle <= settings_window_hi
        && committed_before != committed) begin
      ev_settings[2*e+1] = committed_before;
      ev_settings_count[e] = 2;
    end
    slot_event[slot] = e;
    pending.push_back(e);
    return e;
  endfunction

  function automatic void open_frame(int r, int e);
    fe_state[r] = FE_OPEN;
    fe_event[r] = e;
    fe_count[r] = 0;
    for (int k = 0; k < 2; k++) begin
      fe_found[2*r+k] = 0;
      fe_surv[2*r+k].delete();
    end
    ev_frames[e][r] = 1;
  endfunction

  function automatic void close_frame(int r, bit frame_err, bit [7:0] l1_flags);
    int e;
    e = fe_event[r];
    guard_event(e, $sformatf("region %0d closes its frame", r), 1);
    ev_committed[e][r] = 1;
    ev_frame_err[e][r] = frame_err;
    ev_l1_err[e] |= l1_flags;
    if (ev_first_trailer[e] < 0)
      ev_first_trailer[e] = cycle;
    ev_last_trailer[e] = cycle;
    for (int k = 0; k < 2; k++) begin
      for (int i = 0; i < fe_surv[2*r+k].size(); i++)
        ev_cands[2*e+k].push_back(fe_surv[2*r+k][i]);
      if (fe_found[2*r+k] > 32)
        ev_overflow[2*e+k][r] = 1;
    end
    if (frame_err)
      m_frame_err[r] = sat16(m_frame_err[r] + 1);
    if (fe_found[2*r] > 32)
      m_overflow[r] = sat16(m_overflow[r] + 1);
    if (ev_settings_count[e] == 2 && ((fe_found[2*r] > 32) != (fe_found[2*r+1] > 32)))
      m_overflow_loose[r] = 1;
    fe_state[r] = FE_IDLE;
    fe_event[r] = -1;
  endfunction

  function automatic int free_slot();
    for (int s = 0; s < 4; s++)
      if (slot_event[s] < 0)
        return s;
    return -1;
  endfunction

  function automatic void admit(int r, bit [7:0] number, int idle_before);
    int e;
    int s;
    int busy;
    bit [7:0] ahead;

    // Check the outcomes that depend on timing the specification leaves open
    for (int i = n_events - 1; i >= 0 && i >= n_events - 8; i--)
      if (ev_number[i] == number && ev_launched[i] && cycle - ev_launch_cycle[i] <= GUARD)
        stimulus_error($sformatf("header of event %0d right after its launch", number));
    if (idle_before >= IDLE_LIMIT - GUARD && idle_before <= IDLE_LIMIT + GUARD)
      stimulus_error($sformatf("header after %0d idle cycles", idle_before));

    // Join a pending event
    e = -1;
    foreach (pending[i])
      if (ev_number[pending[i]] == number)
        e = pending[i];
    if (e >= 0) begin
      guard_event(e, $sformatf("region %0d header", r));
      if (ev_frames[e][r]) begin
        m_dup = sat16(m_dup + 1);
        fe_state[r] = FE_DROP;
        return;
      end
      open_frame(r, e);
      return;
    end

    // Discard late numbers, counting those of the refused number as refused
    ahead = number - newest;
    if (newest_valid && (ahead == 0 || ahead > 127)) begin
      if (refused_valid && number == refused)
        m_noslot = sat16(m_noslot + 1);
      else
        m_late = sat16(m_late + 1);
      fe_state[r] = FE_DROP;
      return;
    end

    // Allocate a slot
    newest = number;
    newest_valid = 1;
    s = free_slot();
    if (s < 0) begin
      for (int i = 0; i < 4; i++)
        if (ev_launched[slot_event[i]])
          stimulus_error($sformatf("event %0d finds every slot taken while one is being released", number));
      refused = number;
      refused_valid = 1;
      m_noslot = sat16(m_noslot + 1);
      fe_state[r] = FE_DROP;
      return;
    end
    busy = 0;
    for (int i = 0; i < 4; i++)
      if (i != s && slot_event[i] >= 0)
        busy++;
    if (busy == 3 && cycle - slot_release[s] <= GUARD)
      stimulus_error($sformatf("event %0d takes a slot just released", number));
    e = new_event(number, s);
    open_frame(r, e);
  endfunction

  function automatic void model_data(int r, logic [63:0] word);
    int e;
    case (fe_state[r])
      FE_OPEN: begin
        e = fe_event[r];
        guard_event(e, $sformatf("region %0d data", r), 1);
        fe_count[r] = fe_count[r] + 1;
        for (int k = 0; k < ev_settings_count[e]; k++) begin
          if (passes(ev_settings[2*e+k], r, word)) begin
            fe_found[2*r+k]++;
            if (fe_surv[2*r+k].size() < 32)
              fe_surv[2*r+k].push_back(word);
          end
        end
        if (ev_settings_count[e] == 1) begin
          fe_found[2*r+1] = fe_found[2*r];
          fe_surv[2*r+1] = fe_surv[2*r];
        end
      end
      FE_DROP: ;
      default: m_frame_err[r] = sat16(m_frame_err[r] + 1);
    endcase
  endfunction

  function automatic void model_trailer(int r, bit [15:0] count, bit [7:0] flags, bit forced_err);
    case (fe_state[r])
      FE_OPEN: close_frame(r, forced_err || count != fe_count[r], flags);
      FE_DROP: fe_state[r] = FE_IDLE;
      default: m_frame_err[r] = sat16(m_frame_err[r] + 1);
    endcase
  endfunction

  function automatic void model_header(int r, bit [7:0] number, int idle_before);
    if (fe_state[r] == FE_OPEN)
      close_frame(r, 1, 8'h00);
    fe_state[r] = FE_IDLE;
    admit(r, number, idle_before);
  endfunction

  function automatic void launch_event(int e, bit timed);
    int total;
    ev_launched[e] = 1;
    ev_launch_cycle[e] = cycle;
    ev_timed_out[e] = timed;
    foreach (pending[i])
      if (pending[i] == e) begin
        pending.delete(i);
        break;
      end
    for (int r = 0; r < 8; r++)
      if (fe_state[r] == FE_OPEN && fe_event[r] == e) begin
        fe_state[r] = FE_DROP;
        fe_event[r] = -1;
        m_late = sat16(m_late + 1);
      end
    if (timed)
      m_timeout = sat16(m_timeout + 1);
    total = ev_cands[2*e].size();
    if (total > int'(ev_settings[2*e].depth))
      m_trunc = sat16(m_trunc + 1);
    if (ev_settings_count[e] == 2
        && ((total > int'(ev_settings[2*e].depth)) != (ev_cands[2*e+1].size() > int'(ev_settings[2*e+1].depth))))
      m_trunc_loose = 1;
    launched.push_back(e);
  endfunction

  function automatic void model_launch();
    int e;
    while (pending.size() > 0) begin
      e = pending[0];
      if (ev_committed[e] == 8'hFF)
        launch_event(e, 0);
      else if (cycle >= expire_cycle(e))
        launch_event(e, 1);
      else
        break;
    end
  endfunction

  function automatic void model_core_reset();
    clear_model();
  endfunction

  // Called at the edge where the core samples the region pins
  function automatic void model_cycle();
    int idle_before;
    if (!rst_n) begin
      if (core_low_edges == 0)
        model_core_reset();
      core_low_edges++;
      core_high_edges = 0;
      return;
    end
    core_low_edges = 0;
    if (core_high_edges < 3)
      core_high_edges++;
    if (core_high_edges < 3 || !model_on || model_bist)
      return;
    idle_before = idle_cycles;
    if (rgn_tvalid != 0)
      idle_cycles = 0;
    else if (idle_cycles < 1000000)
      idle_cycles++;
    if (idle_cycles == IDLE_LIMIT) begin
      newest_valid = 0;
      refused_valid = 0;
    end
    for (int r = 0; r < 8; r++) begin
      if (rgn_tvalid[r]) begin
        if (rgn_tuser[r] && rgn_tlast[r]) begin
          model_header(r, rgn_tdata[64*r +: 8], idle_before);
          model_trailer(r, 16'h0000, 8'h00, 1);
        end else if (rgn_tuser[r]) begin
          model_header(r, rgn_tdata[64*r +: 8], idle_before);
        end else if (rgn_tlast[r]) begin
          model_trailer(r, rgn_tdata[64*r +: 16], rgn_tdata[64*r+16 +: 8], 0);
        end else begin
          model_data(r, rgn_tdata[64*r +: 64]);
        end
      end
    end
    model_launch();
  endfunction

  // Frames that a BIST run may close early or drop
  function automatic void mark_abortable();
    foreach (launched[i])
      ev_optional[launched[i]] = 1;
    if (mon_open && mon_event >= 0)
      ev_optional[mon_event] = 1;
  endfunction

  // A BIST run clears the slots and the front ends. Launched events whose
  // frames have not finished may be aborted or dropped.
  function automatic void model_bist_start();
    m_lost += pending.size();
    for (int i = 0; i < pending.size(); i++)
      slot_event[ev_slot[pending[i]]] = -1;
    pending.delete();
    mark_abortable();
    for (int r = 0; r < 8; r++) begin
      fe_state[r] = FE_IDLE;
      fe_event[r] = -1;
    end
    newest_valid = 0;
    refused_valid = 0;
    model_bist = 1;
  endfunction

  function automatic void model_bist_end();
    while (launched.size() > 0 && ev_optional[launched[0]]) begin
      slot_event[ev_slot[launched[0]]] = -1;
      m_lost++;
      void'(launched.pop_front());
    end
    for (int s = 0; s < 4; s++)
      if (slot_event[s] >= 0 && ev_optional[slot_event[s]])
        slot_event[s] = -1;
    newest_valid = 0;
    refused_valid = 0;
    idle_cycles = 0;
    model_bist = 0;
  endfunction

  // ---------------------------------------------------------------------------
  // List output monitor
  // ---------------------------------------------------------------------------

  bit          out_check = 0;
  logic [127:0] mon_header = '0;
  logic [63:0] mon_got[$];
  int          mon_beats = 0;
  int          mon_first_data = -1;
  int          prev_trailer_cycle = -1;
  int          mon_header_prev_trailer = -1;
  int          header_cycles[$];
  int          worst_latency = -1;
  int          aborted_frames = 0;
  int          incomplete_headers = 0;
  bit          keys_only = 0;
  logic [63:0] exp_list[$];
  logic [63:0] got_list[$];
  bit [7:0]    last_header_event = 0;
  int          last_header_cycle = -1;
  logic [127:0] last_trailer_beat = '0;

  // Model-file mode: expected beats read from the reference model's vectors
  bit          file_mode = 0;
  logic [129:0] file_expected[$];

  function automatic void sort_exp_list();
    logic [63:0] item;
    int j;
    for (int i = 1; i < exp_list.size(); i++) begin
      item = exp_list[i];
      j = i - 1;
      while (j >= 0 && exp_list[j][63:48] < item[63:48]) begin
        exp_list[j+1] = exp_list[j];
        j--;
      end
      exp_list[j+1] = item;
    end
  endfunction

  // Compare the first n candidates of got_list with exp_list. Keys must agree
  // in order. Within a group of equal pT the words must come from the group,
  // and a whole group must match as a set. With keys_only the group that is
  // cut at the end is checked by key alone.
  function automatic string compare_lists(int n);
    int i;
    int j;
    int a;
    int b;
    bit used[$];
    bit found;
    logic [15:0] key;
    if (exp_list.size() < n || got_list.size() < n)
      return $sformatf("expected %0d candidates, have %0d", exp_list.size(), n);
    for (i = 0; i < n; i++)
      if (got_list[i][63:48] != exp_list[i][63:48])
        return $sformatf("candidate %0d has pT %h, expected %h (word %h, expected %h)",
                         i, got_list[i][63:48], exp_list[i][63:48], got_list[i], exp_list[i]);
    i = 0;
    while (i < n) begin
      key = got_list[i][63:48];
      j = i;
      while (j < n && got_list[j][63:48] == key)
        j++;
      a = i;
      b = i;
      while (b < exp_list.size() && exp_list[b][63:48] == key)
        b++;
      if (!(keys_only && j == n && b > j)) begin
        used.delete();
        for (int k = a; k < b; k++)
          used.push_back(0);
        for (int g = i; g < j; g++) begin
          found = 0;
          for (int k = a; k < b && !found; k++)
            if (!used[k-a] && exp_list[k] == got_list[g]) begin
              used[k-a] = 1;
              found = 1;
            end
          if (!found)
            return $sformatf("candidate %0d, word %h, is not among the expected words of pT %h", g, got_list[g], key);
        end
      end
      i = j;
    end
    return "";
  endfunction

  function automatic logic [7:0] depth_code(logic [7:0] depth);
    return depth == 128 ? 8'd0 : depth;
  endfunction

  function automatic int next_expected(bit [7:0] number);
    int e;
    while (launched.size() > 0) begin
      e = launched[0];
      if (ev_number[e] == number)
        return e;
      if (!ev_optional[e])
        return -1;
      slot_event[ev_slot[e]] = -1;
      m_lost++;
      void'(launched.pop_front());
    end
    return -1;
  endfunction

  function automatic void release_slot(int e);
    if (slot_event[ev_slot[e]] == e) begin
      slot_event[ev_slot[e]] = -1;
      slot_release[ev_slot[e]] = cycle;
    end
  endfunction

  function automatic void on_header(logic [127:0] beat);
    int e;
    if (mon_open)
      fail($sformatf("header beat %h inside the frame of event %0d", beat, mon_header[7:0]));
    mon_open = 1;
    mon_header = beat;
    mon_got.delete();
    mon_beats = 0;
    mon_first_data = -1;
    mon_event = -1;
    last_header_event = beat[7:0];
    last_header_cycle = cycle;
    header_cycles.push_back(cycle);
    if (beat[16])
      incomplete_headers++;
    if (file_mode || !model_on)
      return;
    if (beat[127:17] != 0)
      fail($sformatf("header beat %h has bits set above bit 16", beat));
    e = next_expected(beat[7:0]);
    // The model launches a timed-out event at its nominal cycle, and the
    // block may launch a few cycles earlier.
    if (e < 0 && pending.size() > 0 && ev_number[pending[0]] == beat[7:0]
        && cycle >= predicted_launch(pending[0]) - GUARD) begin
      launch_event(pending[0], 1);
      e = next_expected(beat[7:0]);
    end
    if (e < 0) begin
      if (launched.size() > 0)
        fail($sformatf("frame of event %0d arrived, expected event %0d", beat[7:0], ev_number[launched[0]]));
      else
        fail($sformatf("frame of event %0d arrived, none expected", beat[7:0]));
      return;
    end
    void'(launched.pop_front());
    mon_event = e;
    if (ev_timed_out[e] && mon_header_prev_trailer < ev_launch_cycle[e] - GUARD
        && (cycle < ev_launch_cycle[e] - GUARD || cycle > ev_launch_cycle[e] + GUARD))
      fail($sformatf("event %0d launched by time-out leaves its header at cycle %0d, the time-out ends at %0d",
                     beat[7:0], cycle, ev_launch_cycle[e]));
    if (beat[15:8] != depth_code(ev_settings[2*e].depth) && beat[15:8] != depth_code(ev_settings[2*e+1].depth))
      fail($sformatf("event %0d header gives depth code %0d, expected %0d", beat[7:0], beat[15:8],
                     depth_code(ev_settings[2*e].depth)));

    // Incomplete when a region had not committed at launch
    if (beat[16] != (ev_committed[e] != 8'hFF))
      fail($sformatf("event %0d header has incomplete bit %0d, but regions %b had committed at launch",
                     beat[7:0], beat[16], ev_committed[e]));
  endfunction

  function automatic void on_data(logic [127:0] beat);
    if (!mon_open) begin
      fail($sformatf("data beat %h outside a frame", beat));
      return;
    end
    if (mon_first_data < 0)
      mon_first_data = cycle;
    mon_got.push_back(beat[127:64]);
    mon_got.push_back(beat[63:0]);
    mon_beats++;
  endfunction

  // Test mode: every region sends one word over and over, so the write port
  // of its staging buffer carries that word, and the bypass word read back
  // differs from it in bits 15 to 0 only. Once the region's trailer has
  // committed, the port idles at the address of the last survivor, so bits
  // 7 to 0 then differ by {0, slot, last index}. At most the two pairs that a
  // reader prefetches before the commit are read while the port writes.
  // Where bit 15 shows a read in the cycle of the capture, that read is of
  // the same slot, so bits 14 to 8 differ by {slot, an index up to the last}.
  bit          bypass_check = 0;
  logic [63:0] bypass_words[int];
  int          bypass_last_index[int];
  int          bypass_candidates = 0;
  int          bypass_settled = 0;
  int          bypass_reading = 0;

  function automatic string check_bypass_frame(int n);
    string problem;
    int key;
    logic [15:0] fold;
    int groups[int];
    int settled[4][int];
    int total[4];
    int best;
    for (int i = 0; i < exp_list.size(); i++)
      exp_list[i][15:0] = 0;
    for (int i = 0; i < got_list.size(); i++)
      got_list[i][15:0] = 0;
    problem = compare_lists(n);
    if (problem != "")
      return {problem, " (bits 15 to 0 left out in test mode)"};

    // Count the candidates of each region whose low byte fits each slot
    for (int i = 0; i < n; i++) begin
      key = int'(mon_got[i][63:48]);
      if (!bypass_words.exists(key))
        return $sformatf("candidate %0d, word %h, has a pT that no region sent", i, mon_got[i]);
      fold = mon_got[i][15:0] ^ bypass_words[key][15:0];
      if (!groups.exists(key)) begin
        groups[key] = 0;
        for (int slot = 0; slot < 4; slot++)
          settled[slot][key] = 0;
      end
      groups[key]++;
      for (int slot = 0; slot < 4; slot++)
        if (fold[7:0] == {1'b0, 2'(slot), 5'(bypass_last_index[key])})
          settled[slot][key]++;
    end
    bypass_candidates += n;

    // One slot must fit every region but for its prefetched candidates
    best = 0;
    for (int slot = 0; slot < 4; slot++) begin
      total[slot] = 0;
      foreach (groups[k])
        total[slot] += settled[slot][k];
      if (total[slot] > total[best])
        best = slot;
    end
    foreach (groups[k])
      if (settled[best][k] < groups[k] - 4)
        return $sformatf("only %0d of the %0d candidates of pT %h show the write port idle at index %0d in bits 7 to 0",
                         settled[best][k], groups[k], 16'(k), bypass_last_index[k]);
    bypass_settled += total[best];

    // Reads under way when a candidate was taken
    for (int i = 0; i < n; i++) begin
      key = int'(mon_got[i][63:48]);
      fold = mon_got[i][15:0] ^ bypass_words[key][15:0];
      if (fold[15]) begin
        if (fold[14:13] != 2'(best) || int'(fold[12:8]) > bypass_last_index[key])
          return $sformatf("candidate %0d, word %h, shows a read of slot %0d index %0d in bits 15 to 8, in slot %0d with %0d survivors",
                           i, mon_got[i], fold[14:13], fold[12:8], best, bypass_last_index[key] + 1);
        bypass_reading++;
      end
    end
    return "";
  endfunction

  // Check a frame against one of the event's settings; return "" on a match
  function automatic string check_frame(int e, int k, logic [127:0] trailer);
    int n;
    int total;
    int expected_n;
    bit [7:0] overflow;
    string problem;
    n = trailer[15:0];
    total = ev_cands[2*e+k].size();
    expected_n = total < int'(ev_settings[2*e+k].depth) ? total : int'(ev_settings[2*e+k].depth);
    if (mon_header[15:8] != depth_code(ev_settings[2*e+k].depth))
      return $sformatf("header depth code %0d, expected %0d", mon_header[15:8], depth_code(ev_settings[2*e+k].depth));
    if (n != expected_n)
      return $sformatf("trailer count %0d, expected %0d", n, expected_n);
    if (trailer[23:16] != ~ev_committed[e])
      return $sformatf("missing regions %b, expected %b", trailer[23:16], ~ev_committed[e]);
    overflow = ev_overflow[2*e+k] & ev_committed[e];
    if (trailer[31:24] != overflow)
      return $sformatf("overflow regions %b, expected %b", trailer[31:24], overflow);
    if (trailer[39:32] != ev_frame_err[e])
      return $sformatf("framing-error regions %b, expected %b", trailer[39:32], ev_frame_err[e]);
    if (trailer[47:40] != ev_l1_err[e])
      return $sformatf("layer-1 flags %h, expected %h", trailer[47:40], ev_l1_err[e]);
    if (trailer[48] != (total > int'(ev_settings[2*e+k].depth)))
      return $sformatf("truncated bit %0d with %0d survivors at depth %0d", trailer[48], total, ev_settings[2*e+k].depth);
    if (mon_beats != (n + 1) / 2)
      return $sformatf("%0d data beats for %0d candidates", mon_beats, n);
    if (n % 2 == 1 && mon_got[n] != 0)
      return $sformatf("low half of the last beat is %h, not zero", mon_got[n]);
    exp_list = ev_cands[2*e+k];
    sort_exp_list();
    got_list = mon_got;
    keys_only = 0;
    if (bypass_check)
      return check_bypass_frame(n);
    problem = compare_lists(n);
    return problem;
  endfunction

  function automatic void on_trailer(logic [127:0] beat);
    int e;
    int n;
    int reference;
    int latency;
    string problem;
    string other;
    if (!mon_open) begin
      fail($sformatf("trailer beat %h outside a frame", beat));
      return;
    end
    mon_open = 0;
    prev_trailer_cycle = cycle;
    last_trailer_beat = beat;
    frames_checked++;
    if (frames_checked % 16 == 0)
      $display("bench: %0d frames checked at cycle %0d", frames_checked, cycle);

    // Match the header's incomplete bit to the missing regions, aborted frames included
    if (mon_header[16] != (beat[23:16] != 0))
      fail($sformatf("event %0d header has incomplete bit %0d, its trailer gives missing regions %b",
                     mon_header[7:0], mon_header[16], beat[23:16]));
    if (file_mode || !model_on || mon_event < 0)
      return;
    e = mon_event;
    n = beat[15:0];
    if (beat[127:50] != 0)
      fail($sformatf("event %0d trailer %h has bits set above bit 49", ev_number[e], beat));

    // Aborted frame: a BIST run closed it
    if (beat[49]) begin
      aborted_frames++;
      m_lost++;
      m_out++;
      release_slot(e);
      if (!ev_optional[e]) begin
        fail($sformatf("event %0d frame aborted with no BIST run", ev_number[e]));
        return;
      end
      if (!(n == 2 * mon_beats || (n == 2 * mon_beats - 1 && mon_got[n] == 0)))
        fail($sformatf("aborted event %0d gives count %0d after %0d data beats", ev_number[e], n, mon_beats));
      exp_list = ev_cands[2*e];
      sort_exp_list();
      got_list = mon_got;
      keys_only = 1;
      problem = compare_lists(n);
      if (problem != "")
        fail($sformatf("aborted event %0d: %s", ev_number[e], problem));
      $display("bench: event %0d frame aborted after %0d candidates", ev_number[e], n);
      return;
    end

    // Complete frame, which is not lost even where a BIST run starts as it ends
    m_out++;
    release_slot(e);
    problem = check_frame(e, 0, beat);
    if (problem != "" && ev_settings_count[e] == 2) begin
      other = check_frame(e, 1, beat);
      if (other == "")
        problem = "";
    end
    if (problem != "")
      fail($sformatf("event %0d: %s", ev_number[e], problem));

    // Latency from the later of the last trailer and the previous frame
    if (ev_committed[e] == 8'hFF && n > 0 && mon_first_data >= 0) begin
      reference = ev_last_trailer[e];
      if (mon_header_prev_trailer > reference)
        reference = mon_header_prev_trailer;
      latency = mon_first_data - reference;
      if (latency > worst_latency)
        worst_latency = latency;
      if (latency > LATENCY_LIMIT)
        fail($sformatf("event %0d first candidate %0d cycles after its reference point", ev_number[e], latency));
    end
  endfunction

  int file_beat = 0;
  int file_frames = 0;
  logic [63:0] file_cands[$];
  logic [127:0] file_header = '0;

  // Compare one beat with the reference model's vectors
  function automatic void file_compare(logic user, logic last, logic [127:0] data);
    logic [129:0] expected;
    string problem;
    if (file_expected.size() == 0) begin
      fail($sformatf("beat %b%b %h beyond the end of the expected vectors", user, last, data));
      return;
    end
    expected = file_expected.pop_front();
    file_beat++;
    if (expected[129] != user || expected[128] != last) begin
      fail($sformatf("beat %0d has tuser %b tlast %b, expected %b %b (data %h, expected %h)",
                     file_beat, user, last, expected[129], expected[128], data, expected[127:0]));
      return;
    end
    if (user) begin
      if (data != expected[127:0])
        fail($sformatf("beat %0d header %h, expected %h", file_beat, data, expected[127:0]));
      file_cands.delete();
      file_header = data;
    end else if (!last) begin
      file_cands.push_back(expected[127:64]);
      file_cands.push_back(expected[63:0]);
      got_list.push_back(data[127:64]);
      got_list.push_back(data[63:0]);
    end else begin
      if (data != expected[127:0])
        fail($sformatf("beat %0d trailer %h, expected %h", file_beat, data, expected[127:0]));
      exp_list = file_cands;
      keys_only = expected[48];
      problem = compare_lists(int'(data[15:0]));
      if (problem != "")
        fail($sformatf("frame %0d (event %0d): %s", file_frames, file_header[7:0], problem));
      got_list.delete();
      file_frames++;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Per-cycle checks of the core-side outputs
  // ---------------------------------------------------------------------------

  function automatic void check_core_outputs();
    // Judge nothing until the reset has acted, and ignore the two beats that
    // may still leave after rst_n falls. In test mode the reset bypasses its
    // synchronizer, so only the first beat may leave.
    if (!rst_n) begin
      mon_open = 0;
      mon_header_prev_trailer = -1;
      prev_trailer_cycle = -1;
      if (core_low_edges >= (test_mode ? 2 : 3)) begin
        out_check = 1;
        if (list_tvalid !== 1'b0)
          fail("list_tvalid is not low during rst_n");
      end
      return;
    end
    if (!out_check)
      return;
    if (!test_mode && scan_out !== 16'h0000)
      fail($sformatf("scan_out is %h in functional mode", scan_out));
    if (list_tvalid === 1'bx || list_tvalid === 1'bz)
      fail("list_tvalid is unknown");
    if (list_tvalid !== 1'b1)
      return;
    if (list_tuser && list_tlast) begin
      fail($sformatf("list beat %h has tuser and tlast together", list_tdata));
      return;
    end
    if (file_mode)
      file_compare(list_tuser, list_tlast, list_tdata);
    if (list_tuser) begin
      mon_header_prev_trailer = prev_trailer_cycle;
      on_header(list_tdata);
    end else if (list_tlast) begin
      on_trailer(list_tdata);
    end else begin
      on_data(list_tdata);
    end
  endfunction

  always @(posedge clk) begin
    cycle = cycle + 1;
    model_cycle();
    check_core_outputs();
  end

  // ---------------------------------------------------------------------------
  // Region stimulus
  // ---------------------------------------------------------------------------

  word_t       schedule[8][$];
  int          schedule_last[8];
  bit          idle_junk = 1;

  initial begin : region_driver
    for (int r = 0; r < 8; r++)
      schedule_last[r] = 0;
    forever begin
      @(posedge clk);
      #(drive_skew);
      for (int r = 0; r < 8; r++) begin
        if (schedule[r].size() > 0 && schedule[r][0].cycle <= cycle) begin
          fail($sformatf("region %0d word for cycle %0d missed", r, schedule[r][0].cycle));
          void'(schedule[r].pop_front());
        end
        if (schedule[r].size() > 0 && schedule[r][0].cycle == cycle + 1) begin
          rgn_tvalid[r] = 1;
          rgn_tuser[r] = schedule[r][0].user;
          rgn_tlast[r] = schedule[r][0].last;
          rgn_tdata[64*r +: 64] = schedule[r][0].data;
          void'(schedule[r].pop_front());
        end else begin
          rgn_tvalid[r] = 0;
          if (idle_junk) begin
            rgn_tuser[r] = rnd() % 2 == 1;
            rgn_tlast[r] = rnd() % 2 == 1;
            rgn_tdata[64*r +: 64] = {rnd(), rnd()};
          end
        end
      end
    end
  end

  // Candidate generation. Each event gets unique pT so that order is exact.
  logic [63:0] gen[8][$];
  bit          pt_used[int];

  // Data words of each region for the next event, below zero for none
  int          event_counts[8];

  // ---------------------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------------------

  task automatic wait_cycles(int n);
    repeat (n)
      @(posedge clk);
    #(drive_skew);
  endtask

  task automatic wait_until(int at);
    while (cycle < at) begin
      @(posedge clk);
      #(drive_skew);
    end
  endtask

  // Wait until every scheduled word is sent and every event has left
  task automatic drain(int limit);
    int start;
    start = cycle;
    while (!schedules_empty() || pending.size() > 0 || launched.size() > 0 || mon_open) begin
      wait_cycles(1);
      if (cycle - start > limit) begin
        if (mon_open)
          fail($sformatf("the frame of event %0d has sent %0d data beats and no trailer after %0d cycles",
                         mon_header[7:0], mon_beats, limit));
        fail($sformatf("%0d events still pending and %0d launched after %0d cycles",
                       pending.size(), launched.size(), limit));
        if (launched.size() > 0)
          $display("bench: next expected frame is event %0d", ev_number[launched[0]]);
        return;
      end
    end
    wait_cycles(8);
  endtask

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  // One process drives the write channels and one the read channels. Tests
  // post a request and wait for it to be served, so that a write and a read
  // can run side by side as they do on a host.
  bit          axi_check = 0;
  bit          axi_write_busy = 0;
  bit          axi_read_busy = 0;
  int          reg_low_edges = 0;
  int          reg_high_edges = 0;

  logic [11:0] write_addr = '0;
  logic [31:0] write_data = '0;
  logic [3:0]  write_strobe = '0;
  bit          write_now = 0;
  int          write_requests = 0;
  int          write_served = 0;
  bit          write_done = 0;
  int          write_accept_edge = -1;
  int          write_done_cycle = -1;

  logic [11:0] read_addr = '0;
  bit          read_now = 0;
  int          read_requests = 0;
  int          read_served = 0;
  bit          read_done = 0;
  logic [31:0] read_data = '0;
  int          read_accept_edge = -1;
  int          read_accept_cycle = -1;
  int          read_done_cycle = -1;

  // A transfer starts at once (now) or after the next reg_clk edge, and is
  // dropped when reg_rst_n is seen low.
  initial begin : axi_write_engine
    bit address_taken;
    bit data_taken;
    bit running;
    int edges;
    forever begin
      wait (write_requests != write_served);
      write_done = 0;
      write_accept_edge = -1;
      write_done_cycle = -1;
      if (!write_now) begin
        @(posedge reg_clk);
        #(drive_skew);
      end
      axi_write_busy = 1;
      axil_awaddr = write_addr;
      axil_awvalid = 1;
      axil_wdata = write_data;
      axil_wstrb = write_strobe;
      axil_wvalid = 1;
      axil_bready = 1;
      address_taken = 0;
      data_taken = 0;
      edges = 0;
      running = 1;
      while (running) begin
        @(posedge reg_clk);
        edges++;
        if (!reg_rst_n) begin
          running = 0;
        end else if (axil_bvalid === 1'b1) begin
          if (!(address_taken && data_taken))
            fail($sformatf("bvalid before the write to %h was taken", write_addr));
          if (axil_bresp !== 2'b00)
            fail($sformatf("write to %h gives bresp %b", write_addr, axil_bresp));
          write_done = 1;
          write_done_cycle = cycle;
          running = 0;
        end else begin
          if (axil_awvalid && axil_awready === 1'b1) begin
            address_taken = 1;
            write_accept_edge = edges;
          end
          if (axil_wvalid && axil_wready === 1'b1)
            data_taken = 1;
          if (edges > 64) begin
            fail($sformatf("write to %h got no response", write_addr));
            running = 0;
          end
        end
        #(drive_skew);
        if (address_taken || !running)
          axil_awvalid = 0;
        if (data_taken || !running)
          axil_wvalid = 0;
      end
      axil_bready = 0;
      axi_write_busy = 0;
      write_served++;
    end
  end

  initial begin : axi_read_engine
    bit address_taken;
    bit running;
    int edges;
    forever begin
      wait (read_requests != read_served);
      read_done = 0;
      read_accept_edge = -1;
      read_accept_cycle = -1;
      read_done_cycle = -1;
      read_data = '0;
      if (!read_now) begin
        @(posedge reg_clk);
        #(drive_skew);
      end
      axi_read_busy = 1;
      axil_araddr = read_addr;
      axil_arvalid = 1;
      axil_rready = 1;
      address_taken = 0;
      edges = 0;
      running = 1;
      while (running) begin
        @(posedge reg_clk);
        edges++;
        if (!reg_rst_n) begin
          running = 0;
        end else if (axil_rvalid === 1'b1) begin
          if (!address_taken)
            fail($sformatf("rvalid before the read of %h was taken", read_addr));
          if (axil_rresp !== 2'b00)
            fail($sformatf("read of %h gives rresp %b", read_addr, axil_rresp));
          read_data = axil_rdata;
          read_done = 1;
          read_done_cycle = cycle;
          running = 0;
        end else begin
          if (axil_arvalid && axil_arready === 1'b1) begin
            address_taken = 1;
            read_accept_edge = edges;
            read_accept_cycle = cycle;
          end
          if (edges > 64) begin
            fail($sformatf("read of %h got no response", read_addr));
            running = 0;
          end
        end
        #(drive_skew);
        if (address_taken || !running)
          axil_arvalid = 0;
      end
      axil_rready = 0;
      axi_read_busy = 0;
      read_served++;
    end
  end

  task automatic axi_write_full(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                                input bit start_now, output bit done);
    write_addr = addr;
    write_data = data;
    write_strobe = strobe;
    write_now = start_now;
    write_requests++;
    wait (write_served == write_requests);
    done = write_done;
  endtask

  task automatic axi_read_full(input logic [11:0] addr, input bit start_now, output logic [31:0] data,
                               output bit done);
    read_addr = addr;
    read_now = start_now;
    read_requests++;
    wait (read_served == read_requests);
    data = read_data;
    done = read_done;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    bit done;
    axi_write_full(addr, data, 4'hF, 0, done);
    if (!done)
      fail($sformatf("write to %h was not completed", addr));
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    bit done;
    axi_read_full(addr, 0, data, done);
    if (!done)
      fail($sformatf("read of %h was not completed", addr));
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    axi_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s at %h reads %h, expected %h", what, addr, data, expected));
  endtask

  // Update the bench's copy of the staging set after a write
  task automatic write_setting(input logic [11:0] addr, input logic [31:0] data);
    axi_write(addr, data);
    note_setting(addr, data);
  endtask

  // The committed set changes somewhere inside the COMMIT transfer
  function automatic void open_commit_window();
    committed_before = committed;
    committed = staged;
    settings_window_lo = cycle;
    settings_window_hi = 1 << 30;
  endfunction

  task automatic commit_settings();
    wait_cycles(1);
    open_commit_window();
    axi_write(ADDR_COMMIT, 32'h1);
    wait_cycles(1);
    settings_window_hi = cycle + 6;
  endtask

  task automatic set_window(input int r, input int eta_lo, input int eta_hi, input int phi_lo, input int phi_hi);
    write_setting(ADDR_ETA + 12'(8*r), {6'h0, 10'(eta_hi), 6'h0, 10'(eta_lo)});
    write_setting(ADDR_PHI + 12'(8*r), {6'h0, 10'(phi_hi), 6'h0, 10'(phi_lo)});
  endtask

  function automatic logic [31:0] staged_eta(int r);
    return {6'h0, staged.eta_hi[10*r +: 10], 6'h0, staged.eta_lo[10*r +: 10]};
  endfunction

  function automatic logic [31:0] staged_phi(int r);
    return {6'h0, staged.phi_hi[10*r +: 10], 6'h0, staged.phi_lo[10*r +: 10]};
  endfunction

  // A register reset returns both sets to their reset values
  function automatic void model_reg_reset();
    staged = reset_settings();
    committed_before = committed;
    committed = reset_settings();
    settings_window_lo = cycle;
    settings_window_hi = cycle + 12;
  endfunction

  // Handshake checks on every reg_clk edge
  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      reg_low_edges++;
      reg_high_edges = 0;
      if (reg_low_edges >= 3) begin
        axi_check = 1;
        if (axil_awready !== 1'b0 || axil_wready !== 1'b0 || axil_arready !== 1'b0)
          fail($sformatf("a ready is high at the reg_clk edge %0d of reg_rst_n (aw %b w %b ar %b)",
                         reg_low_edges, axil_awready, axil_wready, axil_arready));
        if (axil_bvalid !== 1'b0 || axil_rvalid !== 1'b0)
          fail($sformatf("a response is valid at the reg_clk edge %0d of reg_rst_n (b %b r %b)",
                         reg_low_edges, axil_bvalid, axil_rvalid));
      end
    end else begin
      reg_low_edges = 0;
      reg_high_edges++;
      if (axi_check) begin
        if (axil_bvalid === 1'b1 && !axi_write_busy)
          fail("bvalid with no write outstanding");
        if (axil_rvalid === 1'b1 && !axi_read_busy)
          fail("rvalid with no read outstanding");
        if (^{axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid} === 1'bx)
          fail("a register port handshake output is unknown");
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Counter read-back
  // ---------------------------------------------------------------------------

  task automatic check_counters();
    logic [11:0] addr;
    logic [31:0] data;
    int low;
    int high;
    string name;
    $display("bench: reading the counters back at cycle %0d (late %0d, duplicate %0d, no slot %0d, time-out %0d, truncated %0d, lost %0d, frames out %0d)",
             cycle, m_late, m_dup, m_noslot, m_timeout, m_trunc, m_lost, m_out);
    for (int i = 0; i < 23; i++) begin
      if (i < 8) begin
        addr = ADDR_FRAME_ERR + 12'(4*i);
        name = $sformatf("FRAME_ERR[%0d]", i);
        low = m_frame_err[i];
        high = low;
      end else if (i < 16) begin
        addr = ADDR_OVERFLOW + 12'(4*(i-8));
        name = $sformatf("OVERFLOW[%0d]", i - 8);
        low = m_overflow_loose[i-8] ? 0 : m_overflow[i-8];
        high = m_overflow_loose[i-8] ? 65535 : m_overflow[i-8];
      end else begin
        case (i)
          16: begin addr = ADDR_LATE; name = "LATE_FRAMES"; low = m_late; high = m_late; end
          17: begin addr = ADDR_DUP; name = "DUP_FRAMES"; low = m_dup; high = m_dup; end
          18: begin addr = ADDR_NOSLOT; name = "NOSLOT_FRAMES"; low = m_noslot; high = m_noslot; end
          19: begin addr = ADDR_TIMEOUT_EVENTS; name = "TIMEOUT_EVENTS"; low = m_timeout; high = m_timeout; end
          20: begin
            addr = ADDR_TRUNC;
            name = "TRUNC_EVENTS";
            low = m_trunc_loose ? 0 : m_trunc;
            high = m_trunc_loose ? 65535 : m_trunc;
          end
          21: begin addr = ADDR_BIST_LOST; name = "BIST_LOST"; low = sat16(m_lost); high = low; end
          default: begin addr = ADDR_EVENTS_OUT; name = "EVENTS_OUT"; low = m_out; high = m_out; end
        endcase
      end
      axi_read(addr, data);
      if (int'(data) < low || int'(data) > high) begin
        if (low == high)
          fail($sformatf("%s reads %0d, expected %0d", name, data, low));
        else
          fail($sformatf("%s reads %0d, expected %0d to %0d", name, data, low, high));
      end
    end
  endtask

  task automatic check_counter(input logic [11:0] addr, input int expected, input string name);
    logic [31:0] data;
    axi_read(addr, data);
    if (data !== 32'(expected))
      fail($sformatf("%s reads %0d, expected %0d", name, data, expected));
  endtask

  // ---------------------------------------------------------------------------
  // Test access port
  // ---------------------------------------------------------------------------

  int tap_state = TAP_RESET;
  bit tap_check = 0;

  function automatic int tap_next(int state, bit mode);
    case (state)
      TAP_RESET:      return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE:       return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR:  return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR:   return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR:   return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR:   return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR:   return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR:  return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR:  return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR:   return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR:   return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR:   return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR:   return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default:        return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  // tdo_en changes on the falling edge, so at each rising edge it must show
  // whether the controller was in a shift state during the last low phase.
  always @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tap_state <= TAP_RESET;
    end else begin
      if (tap_check && tdo_en !== (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR))
        fail($sformatf("tdo_en is %b in TAP state %0d", tdo_en, tap_state));
      tap_state <= tap_next(tap_state, tms);
    end
  end

  // trst_n must clear tdo_en without a tck edge
  always @(negedge trst_n) begin
    #1.0;
    if (tap_check && tdo_en !== 1'b0)
      fail("tdo_en stays high after trst_n falls");
  end

  // tdo and tdo_en must hold through each rising edge of tck
  always @(posedge tck) begin
    logic tdo_before;
    logic enable_before;
    tdo_before = tdo;
    enable_before = tdo_en;
    #2.0;
    if (tap_check && trst_n && (tdo !== tdo_before || tdo_en !== enable_before))
      fail("tdo or tdo_en changed after a rising edge of tck");
  end

  // Core cycle of the falling tck edge in Update-DR, where a data register takes its new value
  int tap_update_cycle = -1;

  always @(negedge tck)
    if (trst_n && tap_state == TAP_UPDATE_DR)
      tap_update_cycle = cycle;

  // One process drives the TAP. A request is a list of TMS and TDI bits,
  // one per tck cycle, and returns TDO as sampled at each rising edge.
  bit          step_mode[128];
  bit          step_data[128];
  bit          step_out[128];
  int          step_count = 0;
  int          tap_requests = 0;
  int          tap_served = 0;

  initial begin : tap_engine
    forever begin
      wait (tap_requests != tap_served);
      for (int i = 0; i < step_count; i++) begin
        @(negedge tck);
        tms = step_mode[i];
        tdi = step_data[i];
        @(posedge tck);
        step_out[i] = tdo;
      end
      tap_served++;
    end
  end

  function automatic void add_step(bit mode, bit data);
    step_mode[step_count] = mode;
    step_data[step_count] = data;
    step_count++;
  endfunction

  task automatic run_steps();
    tap_requests++;
    wait (tap_served == tap_requests);
  endtask

  // TMS sequence from bits 0 up, TDI low
  task automatic tap_tms(input logic [63:0] modes, input int count, output logic [63:0] data_out);
    step_count = 0;
    for (int i = 0; i < count; i++)
      add_step(modes[i], 0);
    run_steps();
    data_out = '0;
    for (int i = 0; i < count; i++)
      data_out[i] = step_out[i];
  endtask

  task automatic tap_idle(int n);
    logic [63:0] unused;
    tap_tms(64'h0, n, unused);
  endtask

  task automatic tap_reset_by_tms();
    logic [63:0] unused;
    tap_tms(64'h1F, 6, unused);
  endtask

  // Instruction scan from Run-Test/Idle back to Run-Test/Idle
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    step_count = 0;
    add_step(1, 0);
    add_step(1, 0);
    add_step(0, 0);
    add_step(0, 0);
    for (int i = 0; i < 4; i++)
      add_step(i == 3, code[i]);
    add_step(1, 0);
    add_step(0, 0);
    run_steps();
    for (int i = 0; i < 4; i++)
      captured[i] = step_out[4 + i];
  endtask

  // Data scan from Run-Test/Idle, ending in Pause-DR or, with update, back
  // in Run-Test/Idle. tck never stops, so a scan waits in Pause-DR.
  task automatic tap_dr_scan(input int length, input logic [63:0] data_in, input bit update,
                             output logic [63:0] data_out);
    step_count = 0;
    add_step(1, 0);
    add_step(0, 0);
    add_step(0, 0);
    for (int i = 0; i < length; i++)
      add_step(i == length - 1, data_in[i]);
    if (update) begin
      add_step(1, 0);
      add_step(0, 0);
    end else begin
      add_step(0, 0);
    end
    run_steps();
    data_out = '0;
    for (int i = 0; i < length; i++)
      data_out[i] = step_out[3 + i];
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_dr_scan(length, data_in, 1, data_out);
  endtask

  task automatic tap_dr_shift(input int length, input logic [63:0] data_in, output logic [63:0] data_out);
    tap_dr_scan(length, data_in, 0, data_out);
  endtask

  // From Pause-DR through Update-DR to Run-Test/Idle
  task automatic tap_dr_update();
    logic [63:0] unused;
    tap_tms(64'b011, 3, unused);
  endtask

  task automatic tap_expect_idcode(input string when);
    logic [63:0] value;
    tap_dr(32, 64'h0, value);
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h %s, expected %h", value[31:0], when, IDCODE_VALUE));
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // Hold rst_n low for exactly the given number of clk edges
  task automatic pulse_core_reset(int edges);
    @(posedge clk);
    #(drive_skew);
    rst_n = 0;
    repeat (edges)
      @(posedge clk);
    #(drive_skew);
    rst_n = 1;
  endtask

  task automatic pulse_reg_reset(int edges);
    @(posedge reg_clk);
    #(drive_skew);
    model_reg_reset();
    reg_rst_n = 0;
    repeat (edges)
      @(posedge reg_clk);
    #(drive_skew);
    reg_rst_n = 1;
  endtask

  task automatic pulse_tap_reset(real length_ns);
    trst_n = 0;
    #(length_ns);
    trst_n = 1;
  endtask

  // ---------------------------------------------------------------------------
  // BIST helpers
  // ---------------------------------------------------------------------------

  task automatic read_status(output logic [31:0] status);
    axi_read(ADDR_STATUS, status);
  endtask

  task automatic wait_status(input int bit_index, input bit value, input int limit, input string what);
    logic [31:0] status;
    int start;
    start = cycle;
    read_status(status);
    while (status[bit_index] !== value) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: STATUS %h after %0d cycles", what, status, cycle - start));
        return;
      end
      wait_cycles(16);
      read_status(status);
    end
  endtask

  task automatic bist_request(input bit level);
    logic [3:0] captured;
    logic [63:0] value;
    tap_ir(IR_BIST_CTRL, captured);
    tap_dr(1, 64'(level), value);
  endtask

  task automatic tap_bist_status(output logic [10:0] status);
    logic [3:0] captured;
    logic [63:0] value;
    tap_ir(IR_BIST_STATUS, captured);
    tap_dr(11, 64'h0, value);
    status = value[10:0];
  endtask

  // ---------------------------------------------------------------------------
  // Shared helpers
  // ---------------------------------------------------------------------------

  // The helpers live in a class because the simulator copies a module
  // function into every place that calls it, and the bench calls these from
  // hundreds of places. The module functions of the same names forward here.
  class BenchLib;

    static function void finish_run();
      if (finished)
        return;
      finished = 1;
      errors += mrg_bench_pkg::check_failures;
      $display("bench: %0d events sent, %0d frames checked, %0d of them incomplete, %0d errors", events_sent,
               frames_checked, incomplete_headers, errors);
      if (errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endfunction

    static function void fail(string message);
      if (finished)
        return;
      errors++;
      $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $time);
      if (errors >= 12)
        finish_run();
    endfunction

    // A stimulus that lands where the specification leaves the outcome open
    // is a fault of the bench, and fails the run so that it gets fixed.
    static function void stimulus_error(string message);
      fail({"stimulus too close to an open case: ", message});
    endfunction

    // Every random choice of the bench comes from this generator, so a
    // seed gives the same run in any simulator.
    static function bit [31:0] rnd();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 17;
      rng_state ^= rng_state << 5;
      return rng_state;
    endfunction

    static function int urange(int lo, int hi);
      return lo + int'(rnd() % (hi - lo + 1));
    endfunction

    static function bit chance(int percent);
      return int'(rnd() % 100) < percent;
    endfunction

    static function void put_word(int r, int at, bit user, bit last, logic [63:0] data);
      if (at <= schedule_last[r] || at <= cycle + 1)
        stimulus_error($sformatf("region %0d word at cycle %0d out of order", r, at));
      schedule[r].push_back('{at, user, last, data});
      schedule_last[r] = at;
    endfunction

    static function bit schedules_empty();
      for (int r = 0; r < 8; r++)
        if (schedule[r].size() > 0)
          return 0;
      return 1;
    endfunction

    static function void clear_schedules();
      for (int r = 0; r < 8; r++) begin
        schedule[r].delete();
        schedule_last[r] = cycle;
      end
    endfunction

    static function void gen_start();
      pt_used.delete();
      for (int r = 0; r < 8; r++)
        gen[r].delete();
    endfunction

    static function logic [15:0] fresh_pt();
      logic [15:0] pt;
      pt = rnd();
      while (pt_used.exists(int'(pt)))
        pt = rnd();
      pt_used[int'(pt)] = 1;
      return pt;
    endfunction

    static function logic [63:0] candidate(logic [15:0] pt, logic [9:0] eta, logic [9:0] phi);
      return {pt, eta, phi, 28'(rnd())};
    endfunction

    static function void sort_gen(int r);
      logic [63:0] item;
      int j;
      for (int i = 1; i < gen[r].size(); i++) begin
        item = gen[r][i];
        j = i - 1;
        while (j >= 0 && gen[r][j][63:48] < item[63:48]) begin
          gen[r][j+1] = gen[r][j];
          j--;
        end
        gen[r][j+1] = item;
      end
    endfunction

    // Boundary-heavy eta and phi values for filter tests
    static function logic [9:0] pick_eta();
      case (rnd() % 16)
        0: return 10'h200;
        1: return 10'h1FF;
        2: return 10'(-100);
        3: return 10'(-101);
        4: return 10'd50;
        5: return 10'd51;
        6: return 10'd0;
        7: return 10'(-1);
        default: return rnd();
      endcase
    endfunction

    static function logic [9:0] pick_phi();
      case (rnd() % 20)
        0: return 10'd0;
        1: return 10'd1023;
        2: return 10'd20;
        3: return 10'd21;
        4: return 10'd1000;
        5: return 10'd999;
        6: return 10'd100;
        7: return 10'd600;
        8: return 10'd601;
        9: return 10'd500;
        default: return rnd();
      endcase
    endfunction

    static function void gen_region(int r, int n, bit boundary_values);
      gen[r].delete();
      for (int i = 0; i < n; i++) begin
        if (boundary_values)
          gen[r].push_back(candidate(fresh_pt(), pick_eta(), pick_phi()));
        else
          gen[r].push_back(candidate(fresh_pt(), rnd(), rnd()));
      end
      sort_gen(r);
    endfunction

    // Send gen[r] as one frame from cycle start, spreading slack idle cycles
    // between its words. Returns the trailer's cycle.
    static function int send_frame(int r, int start, bit [7:0] number, int slack,
                                  int count_error, bit [7:0] l1_flags);
      int at;
      int spare;
      int gap;
      at = start;
      spare = slack;
      put_word(r, at, 1, 0, {rnd(), rnd() & 32'hFFFFFF00 | 32'(number)});
      for (int i = 0; i < gen[r].size(); i++) begin
        gap = 0;
        if (spare > 0 && chance(30)) begin
          gap = urange(1, spare < 4 ? spare : 4);
          spare -= gap;
        end
        at += 1 + gap;
        put_word(r, at, 0, 0, gen[r][i]);
      end
      gap = spare > 0 && chance(30) ? urange(1, spare < 4 ? spare : 4) : 0;
      at += 1 + gap;
      put_word(r, at, 0, 1, {rnd(), (rnd() & 32'hFF000000) | {8'h00, l1_flags, 16'(gen[r].size() + count_error)}});
      return at;
    endfunction

    // One event from every region with event_counts[r] data words. Frames
    // fit in a 96-cycle window. Returns the last trailer's cycle.
    static function int send_event(int start, bit [7:0] number, bit boundary_values, int max_skew, bit gaps);
      int last;
      int skew;
      int slack;
      int end_at;
      last = start;
      gen_start();
      for (int r = 0; r < 8; r++) begin
        if (event_counts[r] < 0)
          continue;
        gen_region(r, event_counts[r], boundary_values);
        slack = 94 - event_counts[r];
        skew = max_skew > 0 ? urange(0, slack < max_skew ? slack : max_skew) : 0;
        end_at = send_frame(r, start + skew, number, gaps ? slack - skew : 0, 0, 8'h00);
        if (end_at > last)
          last = end_at;
      end
      events_sent++;
      return last;
    endfunction

    static function void set_counts(int n);
      for (int r = 0; r < 8; r++)
        event_counts[r] = n;
    endfunction

    static function void random_counts(int lo, int hi);
      for (int r = 0; r < 8; r++)
        event_counts[r] = urange(lo, hi);
    endfunction

    // One frame of n fresh candidates from region r
    static function int frame(int r, int at, bit [7:0] number, int n, int slack, int count_error,
                               bit [7:0] l1_flags);
      gen_region(r, n, 0);
      return send_frame(r, at, number, slack, count_error, l1_flags);
    endfunction

    // Header and data words with no trailer
    static function int open_frame_words(int r, int at, bit [7:0] number, int n);
      gen_region(r, n, 0);
      put_word(r, at, 1, 0, {rnd(), (rnd() & 32'hFFFFFF00) | 32'(number)});
      for (int i = 0; i < gen[r].size(); i++)
        put_word(r, at + 1 + i, 0, 0, gen[r][i]);
      return at + n;
    endfunction

    static function void counts8(int c0, int c1, int c2, int c3, int c4, int c5, int c6, int c7);
      event_counts[0] = c0;
      event_counts[1] = c1;
      event_counts[2] = c2;
      event_counts[3] = c3;
      event_counts[4] = c4;
      event_counts[5] = c5;
      event_counts[6] = c6;
      event_counts[7] = c7;
    endfunction

    static function void note_setting(logic [11:0] addr, logic [31:0] data);
      int r;
      if (addr == ADDR_DEPTH) begin
        staged.depth = clamp_depth(data);
      end else if (addr == ADDR_TIMEOUT) begin
        staged.timeout = clamp_timeout(data);
      end else if (addr >= ADDR_ETA && addr < ADDR_ETA + 64) begin
        r = int'(addr - ADDR_ETA) / 8;
        if (addr[2] == 0) begin
          staged.eta_lo[10*r +: 10] = data[9:0];
          staged.eta_hi[10*r +: 10] = data[25:16];
        end else begin
          staged.phi_lo[10*r +: 10] = data[9:0];
          staged.phi_hi[10*r +: 10] = data[25:16];
        end
      end
    endfunction

    static function settings_t reset_settings();
      settings_t s;
      for (int r = 0; r < 8; r++) begin
        s.eta_lo[10*r +: 10] = 10'h200;
        s.eta_hi[10*r +: 10] = 10'h1FF;
        s.phi_lo[10*r +: 10] = 10'h000;
        s.phi_hi[10*r +: 10] = 10'h3FF;
      end
      s.depth = 8'd128;
      s.timeout = 9'd256;
      return s;
    endfunction

    static function bit passes(settings_t s, int r, logic [63:0] word);
      logic signed [9:0] eta;
      logic signed [9:0] eta_lo;
      logic signed [9:0] eta_hi;
      logic [9:0] phi;
      logic [9:0] phi_lo;
      logic [9:0] phi_hi;
      eta = word[47:38];
      phi = word[37:28];
      eta_lo = s.eta_lo[10*r +: 10];
      eta_hi = s.eta_hi[10*r +: 10];
      phi_lo = s.phi_lo[10*r +: 10];
      phi_hi = s.phi_hi[10*r +: 10];
      if (eta < eta_lo || eta > eta_hi)
        return 0;
      if (phi_lo <= phi_hi)
        return phi >= phi_lo && phi <= phi_hi;
      return phi >= phi_lo || phi <= phi_hi;
    endfunction

  endclass

  // Module names of the helpers
  function automatic int send_frame(int r, int start, bit [7:0] number, int slack,
                                    int count_error, bit [7:0] l1_flags);
    return BenchLib::send_frame(r, start, number, slack, count_error, l1_flags);
  endfunction

  function automatic int frame(int r, int at, bit [7:0] number, int n, int slack, int count_error,
                               bit [7:0] l1_flags);
    return BenchLib::frame(r, at, number, n, slack, count_error, l1_flags);
  endfunction

  function automatic void finish_run();
    BenchLib::finish_run();
  endfunction

  function automatic void fail(string message);
    BenchLib::fail(message);
  endfunction

  function automatic void stimulus_error(string message);
    BenchLib::stimulus_error(message);
  endfunction

  function automatic bit [31:0] rnd();
    return BenchLib::rnd();
  endfunction

  function automatic int urange(int lo, int hi);
    return BenchLib::urange(lo, hi);
  endfunction

  function automatic bit chance(int percent);
    return BenchLib::chance(percent);
  endfunction

  function automatic settings_t reset_settings();
    return BenchLib::reset_settings();
  endfunction

  function automatic bit passes(settings_t s, int r, logic [63:0] word);
    return BenchLib::passes(s, r, word);
  endfunction

  function automatic void put_word(int r, int at, bit user, bit last, logic [63:0] data);
    BenchLib::put_word(r, at, user, last, data);
  endfunction

  function automatic bit schedules_empty();
    return BenchLib::schedules_empty();
  endfunction

  function automatic void clear_schedules();
    BenchLib::clear_schedules();
  endfunction

  function automatic void gen_start();
    BenchLib::gen_start();
  endfunction

  function automatic logic [15:0] fresh_pt();
    return BenchLib::fresh_pt();
  endfunction

  function automatic logic [63:0] candidate(logic [15:0] pt, logic [9:0] eta, logic [9:0] phi);
    return BenchLib::candidate(pt, eta, phi);
  endfunction

  function automatic void sort_gen(int r);
    BenchLib::sort_gen(r);
  endfunction

  function automatic logic [9:0] pick_eta();
    return BenchLib::pick_eta();
  endfunction

  function automatic logic [9:0] pick_phi();
    return BenchLib::pick_phi();
  endfunction

  function automatic void gen_region(int r, int n, bit boundary_values);
    BenchLib::gen_region(r, n, boundary_values);
  endfunction

  function automatic int send_event(int start, bit [7:0] number, bit boundary_values, int max_skew, bit gaps);
    return BenchLib::send_event(start, number, boundary_values, max_skew, gaps);
  endfunction

  function automatic void set_counts(int n);
    BenchLib::set_counts(n);
  endfunction

  function automatic void random_counts(int lo, int hi);
    BenchLib::random_counts(lo, hi);
  endfunction

  function automatic void note_setting(logic [11:0] addr, logic [31:0] data);
    BenchLib::note_setting(addr, data);
  endfunction

  function automatic int open_frame_words(int r, int at, bit [7:0] number, int n);
    return BenchLib::open_frame_words(r, at, number, n);
  endfunction

  function automatic void counts8(int c0, int c1, int c2, int c3, int c4, int c5, int c6, int c7);
    BenchLib::counts8(c0, c1, c2, c3, c4, c5, c6, c7);
  endfunction

  // ---------------------------------------------------------------------------
  // Sustained workload: 8 x 32 candidates, one event every 96 cycles
  // ---------------------------------------------------------------------------

  task automatic test_workload();
    int start;
    bit [7:0] number;
    real mean;
    idle_junk = 0;
    number = 8'(1 + 4 * seed);
    start = cycle + 40;
    for (int k = 0; k < 64; k++) begin
      wait_until(start + 96 * k - 100);
      set_counts(32);
      void'(send_event(start + 96 * k, number, 0, 3, 0));
      number += 4;
      if (k % 16 == 15)
        $display("bench: %0d workload events sent", k + 1);
    end
    drain(2000);
    if (header_cycles.size() != 64) begin
      fail($sformatf("%0d output frames for 64 events", header_cycles.size()));
    end else begin
      mean = real'(header_cycles[63] - header_cycles[0]) / 63.0;
      $display("FIGURE event_period_cycles %0.2f", mean);
      $display("FIGURE first_out_latency_cycles %0d", worst_latency);
    end
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // The reference model's vectors
  // ---------------------------------------------------------------------------

  localparam int VECTOR_LINES = 16384;
  logic [95:0]  model_stimulus [VECTOR_LINES];
  logic [131:0] model_expected [VECTOR_LINES];
  logic [47:0]  model_counters [64];

  task automatic test_model();
    int base;
    int lines;
    int at;
    int region;
    int start;
    for (int i = 0; i < VECTOR_LINES; i++) begin
      model_stimulus[i] = '1;
      model_expected[i] = '1;
    end
    $readmemh("tests/cases/model_stimulus.hex", model_stimulus);
    $readmemh("tests/cases/model_expected.hex", model_expected);
    for (int i = 0; i < 64; i++)
      model_counters[i] = '1;
    $readmemh("tests/cases/model_counters.hex", model_counters);
    model_on = 0;
    file_mode = 1;
    got_list.delete();
    for (int i = 0; i < VECTOR_LINES && model_expected[i] != '1; i++)
      file_expected.push_back({model_expected[i][131:130], model_expected[i][127:0]});
    if (file_expected.size() == 0) begin
      fail("tests/cases/model_expected.hex holds no beats");
      return;
    end
    $display("bench: %0d expected beats read", file_expected.size());
    base = cycle + 20;
    lines = 0;
    for (int i = 0; i < VECTOR_LINES && model_stimulus[i] != '1; i++) begin
      at = base + int'(model_stimulus[i][95:72]);
      region = int'(model_stimulus[i][70:68]);
      if (model_stimulus[i][71] || model_stimulus[i][67:66] != 0) begin
        fail($sformatf("stimulus line %0d has bits set outside its fields", i + 1));
        return;
      end
      wait_until(at - 200);
      put_word(region, at, model_stimulus[i][65], model_stimulus[i][64], model_stimulus[i][63:0]);
      lines++;
    end
    if (lines == 0) begin
      fail("tests/cases/model_stimulus.hex holds no words");
      return;
    end
    $display("bench: %0d stimulus words scheduled", lines);
    start = cycle;
    while ((!schedules_empty() || file_expected.size() > 0) && cycle - start < 20000)
      wait_cycles(16);
    if (file_expected.size() > 0)
      fail($sformatf("%0d expected beats never came", file_expected.size()));
    wait_cycles(600);
    $display("bench: %0d frames of the reference model compared", file_frames);
    for (int i = 0; i < 64 && model_counters[i] != '1; i++)
      check_counter(model_counters[i][43:32], int'(model_counters[i][31:0]),
                    model_counters[i][43:32] == ADDR_ID ? "ID" : $sformatf("register %h", model_counters[i][43:32]));
  endtask

  // ---------------------------------------------------------------------------
  // Frames of 0 to 94 data words, long and short alternating, cutting filters
  // ---------------------------------------------------------------------------

  // Both sides of the wrap at 1000 to 10, its edges, and values outside
  logic [9:0] wrap_phis[] = '{10'd1000, 10'd1001, 10'd1010, 10'd1023, 10'd0, 10'd5, 10'd10,
                              10'd11, 10'd500, 10'd999};

  task automatic test_frames();
    int start;
    bit [7:0] number;
    number = 8'(2 + 4 * seed);
    start = cycle + 40;

    $display("bench: frames of 0 to 94 data words");
    for (int k = 0; k < 20; k++) begin
      wait_until(start - 100);
      case (k)
        0: set_counts(94);
        1: set_counts(1);
        2: counts8(1, 0, 0, 0, 0, 2, 0, 0);
        3: set_counts(0);
        default:
          for (int r = 0; r < 8; r++)
            case (rnd() % 6)
              0: event_counts[r] = 0;
              1: event_counts[r] = 1;
              2: event_counts[r] = 94;
              default: event_counts[r] = urange(0, 94);
            endcase
      endcase
      void'(send_event(start, number, 0, 6, 1));
      number += 4;
      start += 96;
    end

    $display("bench: long and short frames alternating");
    for (int k = 0; k < 12; k++) begin
      wait_until(start - 100);
      set_counts(k % 2 == 0 ? 94 : 1);
      void'(send_event(start, number, 0, 0, 0));
      number += 4;
      start += 96;
    end

    $display("bench: filters that cut, with phi windows through zero");
    wait_until(start);
    set_window(0, -100, 50, 100, 600);
    set_window(1, -512, 511, 1000, 20);
    set_window(2, 0, 0, 0, 1023);
    set_window(3, 10, -10, 0, 1023);
    set_window(4, -512, 511, 1023, 0);
    set_window(5, -512, 511, 500, 500);
    set_window(6, -512, -1, 900, 100);
    commit_settings();
    start = cycle + 20;
    for (int k = 0; k < 10; k++) begin
      wait_until(start - 100);
      random_counts(0, 94);
      void'(send_event(start, number, 1, 6, 1));
      number += 4;
      start += 96;
    end
    drain(3000);
    check_counters();

    $display("bench: eight empty events in a row, then one with candidates");
    start = cycle + 20;
    for (int k = 0; k < 9; k++) begin
      wait_until(start - 100);
      set_counts(k < 8 ? 0 : 3);
      void'(send_event(start, number, 0, 0, 0));
      number += 4;
      start += 96;
    end
    drain(3000);
    check_counters();

    // Region 0 takes both sides of the wrap and its edges, and region 5 closes
    // each frame with its header. The word's layer-1 flags must be dropped.
    $display("bench: a phi window through zero on region 0, empty frames closed by the header on region 5");
    set_window(0, -512, 511, 1000, 10);
    commit_settings();
    start = cycle + 20;
    for (int k = 0; k < 4; k++) begin
      wait_until(start - 100);
      random_counts(0, 30);
      event_counts[0] = -1;
      event_counts[5] = -1;
      void'(send_event(start, number, 1, 6, 1));
      gen[0].delete();
      foreach (wrap_phis[i])
        gen[0].push_back(candidate(fresh_pt(), 10'(rnd()), wrap_phis[i]));
      sort_gen(0);
      void'(send_frame(0, start + urange(0, 20), number, 40, 0, 8'h00));
      put_word(5, start + urange(0, 80), 1, 1, {rnd(), 8'h00, 8'(rnd() | 1), 8'(rnd()), number});
      number += 4;
      start += 96;
    end
    drain(3000);
    check_counters();
  endtask


  // ---------------------------------------------------------------------------
  // Truncation depths, clamping and COMMIT
  // ---------------------------------------------------------------------------

  // Send one event for each row of counts, one every 96 cycles
  int count_rows[$][8];

  task automatic send_rows(inout bit [7:0] number);
    int start;
    start = cycle + 20;
    for (int r = 0; r < 8; r++)
      if (schedule_last[r] + 4 > start)
        start = schedule_last[r] + 4;
    foreach (count_rows[i]) begin
      wait_until(start - 100);
      for (int r = 0; r < 8; r++)
        event_counts[r] = count_rows[i][r];
      void'(send_event(start, number, 0, 4, 1));
      number += 4;
      start += 96;
    end
    count_rows.delete();
    drain(3000);
  endtask

  task automatic test_truncate();
    bit [7:0] number;
    int start;
    int end_at;
    number = 8'h41;

    $display("bench: depth 1");
    write_setting(ADDR_DEPTH, 1);
    commit_settings();
    count_rows.push_back('{3, 1, 0, 5, 2, 6, 0, 1});
    count_rows.push_back('{0, 0, 0, 1, 0, 0, 0, 0});
    count_rows.push_back('{0, 0, 0, 0, 0, 0, 0, 0});
    count_rows.push_back('{40, 12, 33, 0, 7, 19, 2, 30});
    send_rows(number);

    $display("bench: depth 7");
    write_setting(ADDR_DEPTH, 7);
    commit_settings();
    count_rows.push_back('{6, 0, 0, 0, 0, 0, 0, 0});
    count_rows.push_back('{0, 3, 0, 0, 4, 0, 0, 0});
    count_rows.push_back('{4, 0, 0, 0, 0, 0, 0, 4});
    count_rows.push_back('{9, 1, 0, 30, 2, 11, 3, 5});
    send_rows(number);

    $display("bench: depth 128");
    write_setting(ADDR_DEPTH, 128);
    commit_settings();
    count_rows.push_back('{32, 32, 32, 31, 0, 0, 0, 0});
    count_rows.push_back('{32, 0, 32, 0, 32, 0, 32, 0});
    count_rows.push_back('{32, 32, 32, 32, 1, 0, 0, 0});
    count_rows.push_back('{32, 32, 32, 32, 32, 32, 32, 32});
    send_rows(number);

    $display("bench: depth clamping");
    write_setting(ADDR_DEPTH, 0);
    expect_read(ADDR_DEPTH, 1, "DEPTH written 0");
    write_setting(ADDR_DEPTH, 129);
    expect_read(ADDR_DEPTH, 128, "DEPTH written 129");
    write_setting(ADDR_DEPTH, 200);
    expect_read(ADDR_DEPTH, 128, "DEPTH written 200");
    write_setting(ADDR_DEPTH, 32'h105);
    expect_read(ADDR_DEPTH, 5, "DEPTH written 0x105");
    write_setting(ADDR_DEPTH, 32'h1FF);
    expect_read(ADDR_DEPTH, 128, "DEPTH written 0x1FF");
    write_setting(ADDR_DEPTH, 2);
    expect_read(ADDR_DEPTH, 2, "DEPTH written 2");
    commit_settings();
    count_rows.push_back('{1, 1, 1, 0, 0, 0, 0, 0});
    send_rows(number);

    // The event in flight keeps its settings when COMMIT lands inside it
    $display("bench: COMMIT in the middle of an event");
    start = cycle + 10;
    set_counts(60);
    end_at = send_event(start, number, 0, 0, 1);
    number += 4;
    wait_until(start + 1);
    write_setting(ADDR_DEPTH, 3);
    set_window(0, 0, 511, 0, 1023);
    commit_settings();
    if (cycle >= end_at - 4)
      fail("COMMIT did not land inside the event");
    count_rows.push_back('{20, 20, 20, 20, 20, 20, 20, 20});
    send_rows(number);

    $display("bench: staged settings wait for COMMIT");
    write_setting(ADDR_DEPTH, 9);
    count_rows.push_back('{5, 5, 5, 5, 0, 0, 0, 0});
    send_rows(number);
    axi_write(ADDR_COMMIT, 32'h0);
    count_rows.push_back('{5, 5, 5, 5, 0, 0, 0, 0});
    send_rows(number);
    commit_settings();
    count_rows.push_back('{5, 5, 5, 5, 0, 0, 0, 0});
    send_rows(number);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Framing errors, admission and slot exhaustion
  // ---------------------------------------------------------------------------

  task automatic test_errors();
    bit [7:0] number;
    bit [7:0] far;
    bit [7:0] target;
    int t;
    int at;
    number = 8'h10;
    t = cycle + 20;

    $display("bench: count mismatch and layer-1 flags");
    gen_start();
    for (int r = 0; r < 8; r++)
      void'(frame(r, t + r, number, r == 2 ? 0 : 10, 0, r == 1 ? 1 : (r == 2 ? -1 : (r == 5 ? 32768 : 0)),
                  r == 3 ? 8'h05 : (r == 6 ? 8'h80 : 8'h00)));
    events_sent++;
    number += 4;
    t += 150;

    $display("bench: a header closes an open frame, and a word with tuser and tlast");
    gen_start();
    void'(open_frame_words(2, t, number, 5));
    put_word(4, t + 4, 1, 1, {rnd(), 8'h00, 8'hA5, 8'h3C, number});
    for (int r = 0; r < 8; r++)
      if (r != 2 && r != 4)
        void'(frame(r, t + r, number, 10, 0, 0, 8'h00));
    events_sent++;
    number += 4;
    gen_start();
    void'(frame(2, t + 60, number, 5, 0, 0, 8'h00));
    t += 150;
    for (int r = 0; r < 8; r++)
      if (r != 2)
        void'(frame(r, t + r, number, 10, 0, 0, 8'h00));
    events_sent++;

    $display("bench: data words and trailers outside a frame");
    put_word(3, t + 40, 0, 0, {rnd(), rnd()});
    put_word(3, t + 42, 0, 1, {rnd(), rnd()});
    put_word(0, t + 50, 0, 1, {rnd(), rnd()});
    number += 4;
    t += 150;

    $display("bench: a duplicate frame and a late number");
    gen_start();
    void'(frame(5, t, number, 3, 0, 0, 8'h00));
    void'(frame(5, t + 8, number, 4, 0, 0, 8'h00));
    void'(frame(6, t, number - 8, 3, 0, 0, 8'h00));
    void'(frame(6, t + 20, number, 10, 0, 0, 8'h00));
    for (int r = 0; r < 8; r++)
      if (r != 5 && r != 6)
        void'(frame(r, t + 20 + r, number, 10, 0, 0, 8'h00));
    events_sent++;
    number += 4;
    t += 200;

    // Region 0 takes the newer number first, so region 1's older one is late
    $display("bench: headers of two new numbers in one cycle");
    gen_start();
    void'(frame(0, t, number + 4, 5, 0, 0, 8'h00));
    void'(frame(1, t, number, 5, 0, 0, 8'h00));
    for (int r = 2; r < 8; r++)
      void'(frame(r, t + 5 + r, number + 4, 8, 0, 0, 8'h00));
    void'(frame(1, t + 20, number + 4, 5, 0, 0, 8'h00));
    events_sent++;
    number += 8;
    t += 200;

    gen_start();
    void'(frame(2, t, number, 5, 0, 0, 8'h00));
    void'(frame(3, t, number + 4, 5, 0, 0, 8'h00));
    for (int r = 0; r < 8; r++)
      if (r != 2 && r != 3) begin
        void'(frame(r, t + 5 + r, number, 6, 0, 0, 8'h00));
        void'(frame(r, t + 40 + r, number + 4, 6, 0, 0, 8'h00));
      end
    void'(frame(2, t + 40, number + 4, 5, 0, 0, 8'h00));
    void'(frame(3, t + 60, number, 5, 0, 0, 8'h00));
    events_sent += 2;
    number += 8;
    t += 200;

    $display("bench: a number far ahead makes the expected event late");
    far = number + 100;
    gen_start();
    void'(frame(7, t, far, 4, 0, 0, 8'h00));
    for (int r = 0; r < 8; r++)
      void'(frame(r, t + 20 + r, number, 5, 0, 0, 8'h00));
    events_sent += 2;
    number = far + 4;
    t += 400;

    $display("bench: four pending events leave no slot for a fifth");
    gen_start();
    for (int i = 0; i < 4; i++)
      void'(frame(0, t + 4 * i, number + 8'(4 * i), 1, 0, 0, 8'h00));
    for (int r = 0; r < 8; r++)
      void'(frame(r, t + 20 + r, number + 16, 1, 0, 0, 8'h00));
    void'(frame(1, t + 40, number + 16, 1, 0, 0, 8'h00));
    events_sent += 5;
    number += 20;
    t += 450;
    gen_start();
    for (int r = 0; r < 8; r++)
      void'(frame(r, t + r, number, 6, 0, 0, 8'h00));
    events_sent++;
    drain(4000);
    check_counters();

    $display("bench: the refused number stays refused after a newer event");
    t = cycle + 20;
    gen_start();
    void'(frame(2, t, number - 4, 3, 0, 0, 8'h00));
    void'(frame(3, t, number - 8, 3, 0, 0, 8'h00));
    t += 20;

    // Regions 0 to 3 take the four slots and regions 4 to 7 are refused
    $display("bench: eight new numbers in one cycle");
    gen_start();
    for (int r = 0; r < 8; r++)
      void'(frame(r, t, number + 8'(4 * (r + 1)), 2, 0, 0, 8'h00));
    for (int r = 0; r < 8; r++) begin
      at = t + 6;
      for (int j = 0; j < 4; j++)
        if (j != r) begin
          void'(frame(r, at, number + 8'(4 * (j + 1)), 1, 0, 0, 8'h00));
          at += 4;
        end
    end
    events_sent += 4;
    drain(2000);
    check_counters();

    // Late, refused, joined and new numbers in one cycle. Region 2 then
    // repeats its frame and, before the trailer, starts another one.
    $display("bench: new, late, refused and repeated numbers in one cycle");
    t = cycle + 20;
    gen_start();
    void'(frame(0, t, number + 36, 2, 0, 0, 8'h00));
    void'(frame(1, t, number + 30, 2, 0, 0, 8'h00));
    void'(frame(2, t, number + 40, 2, 0, 0, 8'h00));
    void'(frame(3, t, number + 32, 2, 0, 0, 8'h00));
    void'(frame(4, t, number + 44, 2, 0, 0, 8'h00));
    void'(frame(5, t, number + 40, 2, 0, 0, 8'h00));
    void'(frame(6, t, number + 48, 2, 0, 0, 8'h00));
    void'(frame(7, t, number + 52, 2, 0, 0, 8'h00));
    void'(open_frame_words(2, t + 6, number + 40, 2));
    for (int r = 0; r < 8; r++) begin
      at = t + 10;
      for (int j = 0; j < 4; j++) begin
        target = number + 8'(36 + 4 * j);
        if ((r == 0 && j == 0) || (r == 2 && j == 1) || (r == 4 && j == 2) || (r == 5 && j == 1) || (r == 6 && j == 3))
          continue;
        void'(frame(r, at, target, 1, 0, 0, 8'h00));
        at += 4;
      end
    end
    void'(frame(1, t + 40, number + 52, 2, 0, 0, 8'h00));
    void'(frame(3, t + 40, number + 32, 2, 0, 0, 8'h00));
    events_sent += 4;
    number += 56;
    drain(2000);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Launch time-out, lagging, dead and cancelled frames, newest-event expiry
  // ---------------------------------------------------------------------------

  // Event whose launch time shows in its outcome: region 0 gives the first
  // trailer at first_trailer (or none before the launch when below zero),
  // region 2 commits ten cycles before the expected launch and region 1's
  // frame, still open at the launch, is cancelled.
  function automatic void bracket_event(int t, bit [7:0] number, int first_trailer, int timeout);
    int launch;
    launch = (first_trailer >= 0 && first_trailer < 96 ? first_trailer : 96) + timeout;
    gen_start();
    for (int r = 0; r < 3; r++) begin
      gen_region(r, 2, 0);
      put_word(r, t + r, 1, 0, {56'h0, number});
      put_word(r, t + r + 1, 0, 0, gen[r][0]);
      put_word(r, t + r + 2, 0, 0, gen[r][1]);
    end
    put_word(0, t + (first_trailer >= 0 ? first_trailer : launch + 40), 0, 1, 64'd2);
    put_word(2, t + launch - 10, 0, 1, 64'd2);
    put_word(1, t + launch + 10, 0, 1, 64'd2);
    events_sent++;
  endfunction

  task automatic test_timeout();
    bit [7:0] number;
    bit [7:0] behind;
    int t;
    int at;
    int r;
    number = 8'h80;
    write_setting(ADDR_TIMEOUT, 96);
    commit_settings();
    t = cycle + 20;

    $display("bench: a dead region");
    for (int k = 0; k < 3; k++) begin
      random_counts(5, 30);
      event_counts[5] = -1;
      void'(send_event(t, number, 0, 4, 1));
      number += 4;
      t += 250;
    end

    $display("bench: a lagging region");
    for (int k = 0; k < 2; k++) begin
      random_counts(5, 30);
      event_counts[6] = -1;
      void'(send_event(t, number, 0, 4, 1));
      gen_region(6, 8, 0);
      void'(send_frame(6, t + 200, number, 0, 0, 8'h00));
      number += 4;
      t += 250;
    end

    // The cancelled frame has more than 32 survivors and a wrong count, and
    // counts in neither OVERFLOW nor FRAME_ERR
    $display("bench: a frame still open at launch is cancelled");
    random_counts(5, 20);
    event_counts[1] = -1;
    void'(send_event(t, number, 0, 0, 0));
    gen_region(1, 40, 0);
    put_word(1, t, 1, 0, {56'h0, number});
    for (int i = 0; i < 34; i++)
      put_word(1, t + 1 + i, 0, 0, gen[1][i]);
    for (int i = 34; i < 40; i++)
      put_word(1, t + 170 + i, 0, 0, gen[1][i]);
    put_word(1, t + 215, 0, 1, 64'd41);
    number += 4;
    t += 300;

    // Region 2 commits ten cycles before the launch and region 1 ten cycles
    // after it, so a launch that is early or late by more shows.
    $display("bench: the time-out counts from the first trailer");
    bracket_event(t, number, 50, 96);
    number += 4;
    t += 300;

    $display("bench: the time-out counts from 96 cycles after allocation");
    bracket_event(t, number, -1, 96);
    number += 4;
    t += 400;

    // The younger event expires first and must still leave second
    $display("bench: a younger event waits for the older one");
    gen_start();
    gen_region(0, 1, 0);
    put_word(0, t, 1, 0, {56'h0, number});
    put_word(0, t + 1, 0, 0, gen[0][0]);
    put_word(0, t + 10, 0, 1, 64'd1);
    gen_region(1, 1, 0);
    put_word(1, t + 3, 1, 0, {56'h0, number + 8'd4});
    put_word(1, t + 4, 0, 0, gen[1][0]);
    put_word(1, t + 5, 0, 1, 64'd1);
    events_sent += 2;
    number += 8;
    drain(3000);

    // Each of four pending events must time out 96 cycles after its own
    // allocation plus the time-out, whatever slot it holds. Region 2i commits
    // ten cycles before event i launches and region 2i+1 ten cycles after.
    $display("bench: four pending events time out from their allocation");
    t = cycle + 20;
    gen_start();
    for (int i = 0; i < 4; i++) begin
      at = t + 20 * i;
      for (int k = 0; k < 2; k++) begin
        r = 2 * i + k;
        gen_region(r, 2, 0);
        put_word(r, at + k, 1, 0, {56'h0, number});
        put_word(r, at + k + 1, 0, 0, gen[r][0]);
        put_word(r, at + k + 2, 0, 0, gen[r][1]);
        put_word(r, at + (k == 0 ? 182 : 202), 0, 1, 64'd2);
      end
      number += 4;
    end
    events_sent += 4;
    drain(1000);

    // Trailers commit two cycles after the pins, so the one taken exactly the
    // time-out after the first commits in the launch cycle and counts. One
    // cycle later its frame is cancelled.
    $display("bench: trailers in the launch cycle and one cycle after it");
    t = cycle + 20;
    gen_start();
    for (int i = 0; i < 3; i++) begin
      gen_region(i, 2, 0);
      put_word(i, t + i, 1, 0, {56'h0, number});
      put_word(i, t + i + 1, 0, 0, gen[i][0]);
      put_word(i, t + i + 2, 0, 0, gen[i][1]);
    end
    put_word(0, t + 6, 0, 1, 64'd2);
    put_word(1, t + 6 + 96, 0, 1, 64'd2);
    put_word(2, t + 6 + 97, 0, 1, 64'd2);
    events_sent++;
    number += 4;
    drain(1000);

    $display("bench: a time-out of 150 cycles");
    write_setting(ADDR_TIMEOUT, 150);
    commit_settings();
    t = cycle + 20;
    random_counts(5, 20);
    event_counts[3] = -1;
    void'(send_event(t, number, 0, 4, 1));
    number += 4;
    t += 300;
    bracket_event(t, number, 5, 150);
    number += 4;
    t += 300;
    bracket_event(t, number, -1, 150);
    number += 4;
    drain(1500);

    $display("bench: the newest-event register expires after 1,024 idle cycles");
    while (idle_cycles < 1100)
      wait_cycles(1);
    behind = number - 40;
    random_counts(3, 10);
    void'(send_event(cycle + 5, behind, 0, 0, 0));
    drain(1000);
    while (idle_cycles < 900)
      wait_cycles(1);
    random_counts(3, 10);
    void'(send_event(cycle + 5, behind - 8, 0, 0, 0));
    drain(1000);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Register port
  // ---------------------------------------------------------------------------

  // Reads swept across one counter increment, the trailer beat that adds to
  // EVENTS_OUT or a late header that adds to LATE_FRAMES. Each read returns
  // the count before or after it, and a read taken later, counted from the
  // increment, never returns the older count.
  task automatic sweep_counter_read(input bit late_header, inout bit [7:0] number);
    logic [11:0] addr;
    logic [31:0] old_count;
    logic [31:0] data;
    string name;
    bit done;
    int last_old;
    int first_new;
    int offset;
    int margin;
    int delay;
    int t;
    int reference;
    addr = late_header ? ADDR_LATE : ADDR_EVENTS_OUT;
    name = late_header ? "LATE_FRAMES" : "EVENTS_OUT";
    margin = late_header ? GUARD : 1;
    last_old = -1000;
    first_new = 1000;

    // Time the trailer beat of an event once
    delay = 0;
    if (!late_header) begin
      t = cycle + 20;
      gen_start();
      for (int r = 0; r < 8; r++)
        void'(frame(r, t, number, 1, 0, 0, 8'h00));
      events_sent++;
      number += 4;
      drain(1000);
      delay = prev_trailer_cycle - t;
    end

    for (int k = -12; k <= 8; k++) begin
      axi_read(addr, old_count);
      t = cycle + 20;
      if (late_header) begin
        put_word(0, t, 1, 0, {56'h0, number - 8'd100});
        put_word(0, t + 1, 0, 1, 64'd0);
      end else begin
        gen_start();
        for (int r = 0; r < 8; r++)
          void'(frame(r, t, number, 1, 0, 0, 8'h00));
        events_sent++;
        number += 4;
      end
      wait_until(t + delay + k);
      axi_read_full(addr, 1, data, done);
      drain(1000);
      reference = late_header ? t : prev_trailer_cycle;
      offset = read_accept_cycle - reference;
      if (!done) begin
        fail($sformatf("read of %s across its increment was not completed", name));
      end else if (data != old_count && data != old_count + 1) begin
        fail($sformatf("%s read across its increment returns %0d, expected %0d or %0d", name, data, old_count, old_count + 1));
      end else if (data == old_count + 1) begin
        if (read_done_cycle < reference - 1)
          fail($sformatf("%s read ending at cycle %0d returns the count of cycle %0d", name, read_done_cycle, reference));
        if (offset < first_new)
          first_new = offset;
      end else begin
        if (offset > margin)
          fail($sformatf("%s read taken at cycle %0d misses the increment of cycle %0d", name, read_accept_cycle, reference));
        if (offset > last_old)
          last_old = offset;
      end
    end
    if (last_old == -1000 || first_new == 1000)
      stimulus_error($sformatf("the %s reads do not straddle the increment", name));
    else if (last_old >= first_new)
      fail($sformatf("%s reads taken %0d cycles from the increment return the new count and %0d cycles the old",
                     name, first_new, last_old));
    $display("bench: %s reads taken up to %0d cycles from the increment return the old count, from %0d the new",
             name, last_old, first_new);
  endtask

  // COMMIT swept across the allocation of a slot. Set A passes every eta and
  // set B cuts it to -50 to 50 at another depth. Region 0 allocates the slot
  // and the others join 30 cycles later, after the COMMIT, and every part of
  // the frame must follow the same set. A header that arrives after the write
  // response must see set B, and a header later than one that saw set B,
  // counted from the response, must see it too.
  task automatic sweep_commit(inout bit [7:0] number);
    logic [9:0] etas[7];
    bit done;
    bit got_new;
    int last_old;
    int first_new;
    int offset;
    int t;
    etas = '{10'(-100), 10'(-51), 10'(-50), 10'd0, 10'd50, 10'd51, 10'd100};
    last_old = -1000;
    first_new = 1000;
    for (int r = 0; r < 8; r++)
      write_setting(ADDR_PHI + 12'(8*r), 32'h03FF0000);
    for (int k = -4; k <= 14; k++) begin
      write_setting(ADDR_DEPTH, 128);
      for (int r = 0; r < 8; r++)
        write_setting(ADDR_ETA + 12'(8*r), 32'h01FF0200);
      commit_settings();
      write_setting(ADDR_DEPTH, 100);
      for (int r = 0; r < 8; r++)
        write_setting(ADDR_ETA + 12'(8*r), {6'h0, 10'd50, 6'h0, 10'(-50)});

      t = cycle + 24;
      gen_start();
      for (int r = 0; r < 8; r++) begin
        gen[r].delete();
        foreach (etas[i])
          gen[r].push_back(candidate(fresh_pt(), etas[i], 10'(rnd())));
        sort_gen(r);
        void'(send_frame(r, r == 0 ? t + k : t + k + 30, number, 0, 0, 8'h00));
      end
      events_sent++;
      wait_until(t);
      open_commit_window();
      axi_write_full(ADDR_COMMIT, 32'h1, 4'hF, 1, done);
      settings_window_hi = cycle + 6;
      if (!done)
        fail("COMMIT beside an allocation was not completed");
      drain(1000);

      got_new = mon_header[15:8] == 8'd100;
      offset = t + k - write_done_cycle;
      if (mon_header[7:0] != number) begin
        fail($sformatf("last frame is of event %0d, expected %0d", mon_header[7:0], number));
      end else if (got_new) begin
        if (offset < first_new)
          first_new = offset;
      end else begin
        if (offset > 0)
          fail($sformatf("header %0d cycles after the COMMIT response takes the old settings", offset));
        if (offset > last_old)
          last_old = offset;
      end
      number += 4;
    end
    if (last_old == -1000 || first_new == 1000)
      stimulus_error("the COMMIT sweep does not straddle the allocation");
    else if (last_old >= first_new)
      fail($sformatf("headers %0d cycles from the COMMIT response take the new settings and %0d cycles the old",
                     first_new, last_old));
    $display("bench: headers up to %0d cycles from the COMMIT response take the old settings, from %0d the new",
             last_old, first_new);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    bit done;
    int edges;
    bit [7:0] number;
    int start;
    int end_at;
    logic [11:0] unused[$];
    logic [31:0] depths[$];
    logic [31:0] timeouts[$];

    $display("bench: reset values");
    expect_read(ADDR_ID, ID_VALUE, "ID");
    expect_read(ADDR_DEPTH, 128, "DEPTH");
    expect_read(ADDR_TIMEOUT, 256, "LAUNCH_TIMEOUT");
    expect_read(ADDR_STATUS, 0, "STATUS");
    for (int r = 0; r < 8; r++) begin
      expect_read(ADDR_ETA + 12'(8*r), 32'h01FF0200, $sformatf("ETA[%0d]", r));
      expect_read(ADDR_PHI + 12'(8*r), 32'h03FF0000, $sformatf("PHI[%0d]", r));
    end
    check_counters();
    unused = '{12'h014, 12'h018, 12'h03C, 12'h0DC, 12'h0E0, 12'h100, 12'h7FC, 12'hFFC};
    foreach (unused[i])
      expect_read(unused[i], 0, "unused address");

    $display("bench: writes to read-only and unused addresses are ignored");
    axi_write(ADDR_ID, 32'h0);
    axi_write(ADDR_STATUS, 32'hFFFFFFFF);
    axi_write(ADDR_FRAME_ERR + 12'd8, 32'd1234);
    axi_write(ADDR_EVENTS_OUT, 32'd77);
    axi_write(ADDR_LATE, 32'd5);
    foreach (unused[i])
      axi_write(unused[i], 32'hFFFFFFFF);
    expect_read(ADDR_ID, ID_VALUE, "ID after a write");
    expect_read(ADDR_STATUS, 0, "STATUS after a write");
    foreach (unused[i])
      expect_read(unused[i], 0, "unused address after a write");
    check_counters();

    $display("bench: settings read back after clamping");
    for (int r = 0; r < 8; r++) begin
      write_setting(ADDR_ETA + 12'(8*r), {6'h0, 10'(rnd()), 6'h0, 10'(rnd())});
      write_setting(ADDR_PHI + 12'(8*r), {6'h0, 10'(rnd()), 6'h0, 10'(rnd())});
    end
    for (int r = 0; r < 8; r++) begin
      expect_read(ADDR_ETA + 12'(8*r), staged_eta(r), $sformatf("ETA[%0d]", r));
      expect_read(ADDR_PHI + 12'(8*r), staged_phi(r), $sformatf("PHI[%0d]", r));
    end
    depths = '{0, 1, 7, 127, 128, 129, 200, 32'h105, 32'hFF, 32'h180, 64};
    foreach (depths[i]) begin
      write_setting(ADDR_DEPTH, depths[i]);
      expect_read(ADDR_DEPTH, {24'h0, staged.depth}, $sformatf("DEPTH written %h", depths[i]));
    end
    timeouts = '{0, 5, 95, 96, 97, 200, 256, 257, 32'h1FF, 32'h260, 150};
    foreach (timeouts[i]) begin
      write_setting(ADDR_TIMEOUT, timeouts[i]);
      expect_read(ADDR_TIMEOUT, {23'h0, staged.timeout}, $sformatf("LAUNCH_TIMEOUT written %h", timeouts[i]));
    end

    $display("bench: write strobes are ignored");
    axi_write_full(ADDR_DEPTH, 32'd77, 4'b0000, 0, done);
    if (!done)
      fail("write with no strobes was not completed");
    staged.depth = 77;
    expect_read(ADDR_DEPTH, 77, "DEPTH written with no strobes");
    axi_write_full(ADDR_ETA + 12'd24, 32'h00AB0155, 4'b0001, 0, done);
    staged.eta_lo[30 +: 10] = 10'h155;
    staged.eta_hi[30 +: 10] = 10'h0AB;
    expect_read(ADDR_ETA + 12'd24, 32'h00AB0155, "ETA[3] written with one strobe");

    $display("bench: a write and a read in one cycle");
    fork
      write_setting(ADDR_DEPTH, 20);
      axi_read(ADDR_DEPTH, data);
    join
    if (data !== 77)
      fail($sformatf("read beside a write of DEPTH returns %0d, expected the old value 77", data));
    expect_read(ADDR_DEPTH, 20, "DEPTH after the write");
    fork
      write_setting(ADDR_TIMEOUT, 120);
      axi_read(ADDR_ID, data);
    join
    if (data !== ID_VALUE)
      fail($sformatf("ID read beside a write returns %h", data));
    expect_read(ADDR_TIMEOUT, 120, "LAUNCH_TIMEOUT after the write");

    $display("bench: traffic with the written settings");
    for (int r = 0; r < 8; r++)
      set_window(r, -400 + 20 * r, 300 + 20 * r, 100 * r, (100 * r + 700) % 1024);
    commit_settings();
    number = 8'hC8;
    start = cycle + 20;
    for (int k = 0; k < 4; k++) begin
      wait_until(start - 100);
      random_counts(0, 94);
      void'(send_event(start, number, 0, 4, 1));
      number += 4;
      start += 96;
    end
    drain(3000);

    $display("bench: COMMIT in the middle of an event");
    start = cycle + 10;
    set_counts(70);
    end_at = send_event(start, number, 0, 0, 1);
    number += 4;
    wait_until(start + 1);
    write_setting(ADDR_DEPTH, 11);
    commit_settings();
    if (cycle >= end_at - 4)
      fail("COMMIT did not land inside the event");
    start = end_at + 10;
    set_counts(20);
    void'(send_event(start, number, 0, 0, 1));
    number += 4;
    drain(3000);

    $display("bench: COMMIT in each cycle around a slot allocation");
    sweep_commit(number);
    check_counters();

    $display("bench: counter reads in each cycle around an increment");
    for (int r = 0; r < 8; r++)
      write_setting(ADDR_ETA + 12'(8*r), 32'h01FF0200);
    commit_settings();
    sweep_counter_read(0, number);
    sweep_counter_read(1, number);
    expect_read(ADDR_STATUS, 0, "STATUS after traffic");
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Memory BIST through the TAP
  // ---------------------------------------------------------------------------

  task automatic check_bist_passed(input string when);
    logic [31:0] status;
    logic [10:0] tap_status;
    read_status(status);
    if (status[0] !== 1'b0 || status[1] !== 1'b1 || status[2] !== 1'b1 || status[15:8] !== 8'h00)
      fail($sformatf("STATUS %h %s, expected done and pass on every macro", status, when));
    tap_bist_status(tap_status);
    if (tap_status !== 11'b00000000_011)
      fail($sformatf("BIST_STATUS %b %s, expected done and pass", tap_status, when));
  endtask

  task automatic start_bist();
    bist_request(1);
    wait_cycles(1);
    model_bist_start();
    wait_status(0, 1, 300, "BIST running");
  endtask

  task automatic small_event(inout bit [7:0] number);
    random_counts(2, 12);
    void'(send_event(cycle + 10, number, 0, 0, 0));
    number += 4;
    drain(1000);
  endtask

  task automatic test_bist();
    logic [31:0] status;
    logic [10:0] tap_status;
    logic [3:0] captured;
    logic [63:0] value;
    bit [7:0] number;
    bit [7:0] first;
    int t;
    int start;
    int aborted_before;
    number = 8'h20;

    small_event(number);
    small_event(number);

    $display("bench: BIST with the block idle");
    expect_read(ADDR_STATUS, 0, "STATUS before BIST");
    tap_bist_status(tap_status);
    if (tap_status !== 0)
      fail($sformatf("BIST_STATUS %b before any run", tap_status));
    tap_ir(IR_BIST_CTRL, captured);
    tap_dr(1, 64'h1, value);
    if (value[0] !== 1'b0)
      fail("BIST_CTRL captures 1 before any request");
    wait_cycles(1);
    model_bist_start();
    start = cycle;
    wait_status(0, 1, 300, "BIST running");
    wait_status(1, 1, 3000, "BIST done");
    $display("bench: BIST done within %0d cycles of the request", cycle - start);
    check_bist_passed("after the idle run");
    wait_cycles(1);
    model_bist_end();
    tap_ir(IR_BIST_CTRL, captured);
    tap_dr(1, 64'h0, value);
    if (value[0] !== 1'b1)
      fail("BIST_CTRL does not capture the request level");
    wait_status(1, 0, 300, "BIST done clears when the request falls");

    // The newest-event register is invalid after a run
    number -= 40;
    small_event(number);

    $display("bench: BIST started in mid-traffic");
    first = number;
    tap_ir(IR_BIST_CTRL, captured);
    tap_dr_shift(1, 64'h1, value);
    t = cycle + 30;
    set_counts(32);
    void'(send_event(t, number, 0, 0, 0));
    gen_start();
    for (int r = 0; r < 3; r++)
      void'(open_frame_words(r, t + 36 + r, number + 4, 2));
    events_sent++;
    start = cycle;
    while (!(last_header_event == first && last_header_cycle > t) && cycle - start < 400)
      wait_cycles(1);
    if (cycle - start >= 400)
      fail("the frame to abort never started");
    mark_abortable();
    tap_dr_update();
    wait_cycles(1);
    model_bist_start();
    wait_status(0, 1, 300, "BIST running in mid-traffic");
    number += 8;
    set_counts(10);
    void'(send_event(cycle + 50, number, 0, 0, 0));
    number += 4;
    wait_status(1, 1, 3000, "BIST done after the mid-traffic start");
    check_bist_passed("after the mid-traffic run");
    wait_cycles(1);
    model_bist_end();
    if (aborted_frames == 0)
      fail("the BIST run did not close an open frame");

    // The rest of a frame left open across the run has no frame to join
    put_word(1, cycle + 10, 0, 0, {rnd(), rnd()});
    put_word(1, cycle + 11, 0, 1, 64'd3);
    bist_request(0);
    wait_status(1, 0, 300, "BIST done clears");
    number = first - 20;
    small_event(number);
    set_counts(32);
    void'(send_event(cycle + 10, number, 0, 0, 0));
    number += 4;
    drain(1000);
    check_counters();

    $display("bench: a falling request cancels a run");
    start_bist();
    wait_cycles(300);
    bist_request(0);
    wait_status(0, 0, 300, "BIST stops when the request falls");
    read_status(status);
    if (status[1] !== 1'b0)
      fail($sformatf("STATUS %h after a cancelled run", status));
    wait_cycles(1);
    model_bist_end();
    small_event(number);

    $display("bench: rst_n cancels a run, and a request held high starts nothing");
    start_bist();
    wait_cycles(200);
    pulse_core_reset(8);
    wait_cycles(4);
    small_event(number);
    start = cycle;
    while (cycle - start < 1600) begin
      read_status(status);
      if (status[1:0] !== 2'b00) begin
        fail($sformatf("STATUS %h after rst_n with the request held high", status));
        break;
      end
      wait_cycles(100);
    end
    small_event(number);
    bist_request(0);
    start_bist();
    wait_status(1, 1, 3000, "BIST done after a fresh request");
    check_bist_passed("after the run that followed rst_n");
    wait_cycles(1);
    model_bist_end();
    bist_request(0);
    wait_status(1, 0, 300, "BIST done clears");

    $display("bench: trst_n cancels a run");
    start_bist();
    wait_cycles(200);
    @(negedge tck);
    #3.0;
    pulse_tap_reset(20.0);
    wait_status(0, 0, 300, "BIST stops at trst_n");
    read_status(status);
    if (status[1] !== 1'b0)
      fail($sformatf("STATUS %h after trst_n cancelled the run", status));
    wait_cycles(1);
    model_bist_end();
    tap_idle(1);
    tap_expect_idcode("after trst_n");
    small_event(number);
    check_counters();

    // Region 7 stays silent, so the event is launched by time-out and its
    // header leaves with the incomplete bit before the run aborts the frame
    $display("bench: BIST aborts the frame of an event launched by time-out");
    aborted_before = aborted_frames;
    first = number;
    tap_ir(IR_BIST_CTRL, captured);
    tap_dr_shift(1, 64'h1, value);
    t = cycle + 30;
    set_counts(32);
    event_counts[7] = -1;
    void'(send_event(t, number, 0, 0, 0));
    number += 4;
    start = cycle;
    while (!(last_header_event == first && last_header_cycle > t) && cycle - start < 800)
      wait_cycles(1);
    if (cycle - start >= 800)
      fail("the frame of the timed-out event never started");
    mark_abortable();
    tap_dr_update();
    wait_cycles(1);
    model_bist_start();
    wait_status(0, 1, 300, "BIST running during the timed-out frame");
    wait_status(1, 1, 3000, "BIST done after the timed-out frame");
    check_bist_passed("after the run that aborted the timed-out frame");
    wait_cycles(1);
    model_bist_end();
    if (aborted_frames != aborted_before + 1)
      fail("the BIST run did not abort the frame of the timed-out event");
    bist_request(0);
    wait_status(1, 0, 300, "BIST done clears");
    small_event(number);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Memory BIST with a faulty macro
  // ---------------------------------------------------------------------------

  task automatic check_bist_failed(input int faulty, input string when);
    logic [31:0] status;
    logic [10:0] tap_status;
    logic [7:0]  expected;
    expected = 8'(1 << faulty);
    read_status(status);
    if (status !== {16'd0, expected, 8'b0000_0010})
      fail($sformatf("STATUS %h %s, expected done and a fail on macro %0d alone", status, when, faulty));
    tap_bist_status(tap_status);
    if (tap_status !== {expected, 3'b001})
      fail($sformatf("BIST_STATUS %b %s, expected done and a fail on macro %0d alone", tap_status, when,
                     faulty));
  endtask

  // One event in which the region of the faulty macro sends an empty frame
  task automatic event_beside(input int faulty, inout bit [7:0] number);
    random_counts(2, 20);
    event_counts[faulty] = 0;
    void'(send_event(cycle + 10, number, 0, 0, 0));
    number += 4;
    drain(1000);
  endtask

  task automatic test_bist_fault();
    logic [10:0] tap_status;
    bit [7:0] number;
    int faulty;
    int start;
    number = 8'h40;
    if (!$value$plusargs("fault_macro=%d", faulty) || faulty < 0 || faulty > 7) begin
      fail("+fault_macro must give the region of the faulty macro, 0 to 7");
      return;
    end

    $display("bench: traffic beside the faulty macro of region %0d", faulty);
    event_beside(faulty, number);
    tap_idle(1);
    tap_bist_status(tap_status);
    if (tap_status !== 0)
      fail($sformatf("BIST_STATUS %b before any run", tap_status));

    for (int run = 0; run < 2; run++) begin
      $display("bench: BIST run %0d with the faulty macro of region %0d", run, faulty);
      start_bist();
      start = cycle;
      wait_status(1, 1, 3000, "BIST done");
      $display("bench: BIST done after %0d cycles", cycle - start);
      check_bist_failed(faulty, $sformatf("after run %0d", run));
      wait_cycles(1);
      model_bist_end();
      bist_request(0);
      wait_status(1, 0, 300, "BIST done clears when the request falls");
      expect_read(ADDR_STATUS, 0, "STATUS after the request falls");
      tap_bist_status(tap_status);
      if (tap_status !== 0)
        fail($sformatf("BIST_STATUS %b after the request falls", tap_status));
    end

    $display("bench: traffic after the failed runs");
    event_beside(faulty, number);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // BIST start swept across the trailer beat
  // ---------------------------------------------------------------------------

  // A position counts core cycles from the update edge of the request to the
  // cycle in which the event's trailer leaves, or would leave with no run
  localparam int SWEEP_FIRST = 1;
  localparam int SWEEP_LAST  = 10;
  localparam int SWEEP_TRIES = 3;

  int      sweep_whole[int];
  realtime clk_rise_time = 0.0;
  realtime clk_step = 0.0;

  always @(posedge clk) begin
    if (clk_rise_time > 0.0)
      clk_step = $realtime - clk_rise_time;
    clk_rise_time = $realtime;
  end

  // Send the candidates in gen once more from every region, one word a
  // cycle. The merge tree's pace depends on the order of pT, so every event
  // of the sweep carries the same words to keep its frame's timing.
  function automatic int repeat_event(int start, bit [7:0] number);
    int last;
    for (int r = 0; r < 8; r++)
      last = send_frame(r, start, number, 0, 0, 8'h00);
    events_sent++;
    return last;
  endfunction

  // Run BIST once with the request updated so that the trailer falls at
  // position target, and judge the frame and both counters. The position
  // reached is returned, since a clk edge that meets the tck edge can move it.
  task automatic sweep_position(input int target, input int latency, input int span, inout bit [7:0] number,
                                output int position);
    logic [31:0] lost_before;
    logic [31:0] out_before;
    logic [31:0] lost_after;
    logic [31:0] out_after;
    logic [63:0] value;
    realtime update_time;
    realtime next_rise;
    int update_cycle;
    int start;
    int last;
    int headers_before;
    int trailers_before;
    int aborted_before;
    int trailers;
    int whole;
    int lost_rise;
    int out_rise;
    string seen;

    // Read both counters before the request
    axi_read(ADDR_BIST_LOST, lost_before);
    axi_read(ADDR_EVENTS_OUT, out_before);

    // Shift the request in and hold it in Pause-DR
    tap_dr_shift(1, 64'h1, value);

    // Count the clk edges up to Update-DR's falling edge, 2.5 tck periods
    // after this rising edge, and place the event against it
    @(posedge tck);
    update_time = $realtime + 50.0;
    update_cycle = cycle;
    next_rise = clk_rise_time + clk_step;
    while (next_rise < update_time) begin
      update_cycle++;
      next_rise += clk_step;
    end
    start = update_cycle + target - latency - 3;
    if (start < cycle + 2) begin
      fail($sformatf("position %0d needs its event %0d cycles ago", target, cycle + 2 - start));
      position = target;
      return;
    end
    headers_before = header_cycles.size();
    trailers_before = frames_checked;
    aborted_before = aborted_frames;
    last = repeat_event(start, number);
    number += 4;

    // Move to Update-DR while the event goes, and mark it once launched
    step_count = 0;
    add_step(1, 0);
    add_step(1, 0);
    add_step(0, 0);
    tap_requests++;
    wait_until(last + 1);
    if (!ev_launched[n_events - 1] || cycle >= update_cycle)
      fail($sformatf("event %0d is not launched before the request", ev_number[n_events - 1]));
    mark_abortable();
    wait (tap_served == tap_requests);
    position = last + latency - tap_update_cycle;
    wait_cycles(1);
    model_bist_start();
    wait_status(1, 1, 3000, "BIST done in the trailer sweep");
    check_bist_passed($sformatf("after the run aimed at position %0d", target));
    wait_cycles(1);
    model_bist_end();

    // Read both counters after done, then let the request fall
    axi_read(ADDR_BIST_LOST, lost_after);
    axi_read(ADDR_EVENTS_OUT, out_after);
    bist_request(0);
    wait_status(1, 0, 300, "BIST done clears in the trailer sweep");

    // Classify the frame from the list output
    trailers = frames_checked - trailers_before;
    whole = trailers - (aborted_frames - aborted_before);
    if (header_cycles.size() != headers_before + 1) begin
      fail($sformatf("position %0d: %0d headers for one event", position, header_cycles.size() - headers_before));
      return;
    end
    if (last_header_cycle + span != last + latency)
      fail($sformatf("position %0d: header at cycle %0d, expected %0d", position, last_header_cycle,
                     last + latency - span));
    if (trailers != 1) begin
      fail($sformatf("position %0d: %0d trailers for one frame", position, trailers));
      return;
    end
    if (whole == 1) begin
      seen = "whole";
      if (prev_trailer_cycle != last + latency)
        fail($sformatf("position %0d: trailer at cycle %0d, expected %0d", position, prev_trailer_cycle,
                       last + latency));
      if (last_trailer_beat[49] !== 1'b0 || last_trailer_beat[15:0] !== 16'd16)
        fail($sformatf("position %0d: trailer %h, expected aborted bit 0 and N = 16", position, last_trailer_beat));
    end else begin
      seen = $sformatf("aborted after %0d candidates", last_trailer_beat[15:0]);
    end
    sweep_whole[position] = whole;

    // One event was allocated, and it is lost unless its frame left whole
    lost_rise = int'(lost_after - lost_before);
    out_rise = int'(out_after - out_before);
    $display("bench: position %0d (aimed at %0d): %s, BIST_LOST +%0d, EVENTS_OUT +%0d", position, target, seen,
             lost_rise, out_rise);
    if (out_rise != trailers)
      fail($sformatf("position %0d: EVENTS_OUT rises by %0d for %0d trailer beat", position, out_rise, trailers));
    if (lost_rise != 1 - whole)
      fail($sformatf("position %0d: BIST_LOST rises by %0d for a frame that left %s, expected %0d", position,
                     lost_rise, seen, 1 - whole));
  endtask

  task automatic test_bist_trailer();
    logic [3:0] captured;
    bit [7:0] number;
    int last;
    int latency;
    int span;
    int position;
    int tries;
    int boundary;
    bit aborted;

    // Measure the frame of one event with no run, two candidates from every
    // region, which gives a header, eight data beats and a trailer with N = 16
    $display("bench: trailer sweep, one event without BIST");
    gen_start();
    for (int r = 0; r < 8; r++)
      gen_region(r, 2, 0);
    number = last_header_event + 8'd4;
    last = repeat_event(cycle + 10, number);
    number += 4;
    drain(1000);
    latency = prev_trailer_cycle - last;
    span = prev_trailer_cycle - last_header_cycle;
    $display("bench: trailer %0d cycles after the last region trailer and %0d after the header", latency, span);
    if (last_trailer_beat[49] !== 1'b0 || last_trailer_beat[15:0] !== 16'd16)
      fail($sformatf("trailer %h with no run, expected N = 16 and aborted bit 0", last_trailer_beat));

    // Sweep, and repeat a position that an edge tie moved
    tap_idle(1);
    tap_ir(IR_BIST_CTRL, captured);
    sweep_whole.delete();
    for (int target = SWEEP_FIRST; target <= SWEEP_LAST; target++) begin
      tries = 0;
      do begin
        sweep_position(target, latency, span, number, position);
        tries++;
      end while (position != target && tries < SWEEP_TRIES);
      if (position != target)
        fail($sformatf("the trailer sweep never reached position %0d", target));
    end

    // Whole frames must give way to aborted ones once, after the update edge
    boundary = SWEEP_FIRST - 1;
    aborted = 0;
    foreach (sweep_whole[p]) begin
      if (sweep_whole[p] == 1 && aborted)
        fail($sformatf("position %0d leaves whole after an aborted position", p));
      else if (sweep_whole[p] == 1)
        boundary = p;
      else
        aborted = 1;
    end
    if (!aborted || boundary < SWEEP_FIRST)
      fail("the trailer sweep met no whole frame beside an aborted one");
    else
      $display("bench: the last whole frame leaves at position %0d, the first aborted one at %0d", boundary,
               boundary + 1);
    small_event(number);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Test access port
  // ---------------------------------------------------------------------------

  task automatic check_bypass(input logic [3:0] code);
    logic [3:0] captured;
    logic [63:0] pattern;
    logic [63:0] value;
    tap_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction register captures %b, expected 0001", captured));
    pattern = {rnd(), rnd()};
    tap_dr(12, pattern, value);
    if (value[0] !== 1'b0 || value[11:1] !== pattern[10:0])
      fail($sformatf("instruction %b: %h shifted out for %h, expected a one-bit bypass", code, value[11:0], pattern[11:0]));
  endtask

  // In test mode the register domain runs from clk, which the bench's
  // register port does not follow, so the BIST status is read through the
  // TAP instead
  task automatic tap_checks(input bit registers);
    logic [3:0] captured;
    logic [63:0] value;
    logic [63:0] part;
    logic [3:0] codes[$];

    tap_idle(2);
    $display("bench: IDCODE after trst_n");
    tap_expect_idcode("after trst_n");

    $display("bench: BYPASS and unused instructions");
    codes = '{IR_BYPASS, 4'b0000, 4'b0010, 4'b0101, 4'b0111, 4'b1010, 4'b1100, 4'b1110};
    foreach (codes[i])
      check_bypass(codes[i]);

    $display("bench: BIST registers while idle");
    tap_ir(IR_BIST_STATUS, captured);
    tap_dr(11, 64'h7FF, value);
    if (value[10:0] !== 0)
      fail($sformatf("BIST_STATUS %b while idle", value[10:0]));
    tap_ir(IR_BIST_CTRL, captured);
    tap_dr(1, 64'h0, value);
    if (value[0] !== 1'b0)
      fail("BIST_CTRL captures 1 while idle");
    tap_ir(IR_IDCODE, captured);
    tap_expect_idcode("selected by instruction");

    // Shift ten bits, wait in Pause-DR, then shift the other 22
    $display("bench: IDCODE read across Pause-DR");
    tap_tms(64'b0_1_1000000000000000000000_0_1_0_0_1000000000_0_0_1, 41, part);
    value = '0;
    for (int i = 0; i < 10; i++)
      value[i] = part[3 + i];
    for (int i = 10; i < 32; i++)
      value[i] = part[7 + i];
    if (value[31:0] !== IDCODE_VALUE)
      fail($sformatf("IDCODE %h across Pause-DR", value[31:0]));

    $display("bench: Test-Logic-Reset by TMS");
    tap_ir(IR_BYPASS, captured);
    tap_reset_by_tms();
    tap_expect_idcode("after five TMS ones");

    // Capture and update with no shift: the instruction becomes the captured
    // 0001, and BIST_CTRL keeps its request
    $display("bench: scans that capture and update without shifting");
    tap_ir(IR_BYPASS, captured);
    tap_tms(64'b011011, 6, part);
    tap_expect_idcode("after an instruction scan with no shift");
    tap_ir(IR_BIST_CTRL, captured);
    tap_tms(64'b01101, 5, part);
    tap_tms(64'b01101, 5, part);
    tap_dr(1, 64'h0, value);
    if (value[0] !== 1'b0)
      fail("BIST_CTRL captures 1 after data scans with no shift");
    if (registers) begin
      expect_read(ADDR_STATUS, 0, "STATUS after data scans with no shift");
    end else begin
      tap_ir(IR_BIST_STATUS, captured);
      tap_dr(11, 64'h0, value);
      if (value[10:0] !== 0)
        fail($sformatf("BIST_STATUS %b after data scans with no shift", value[10:0]));
    end

    $display("bench: trst_n with tck stopped");
    tap_ir(IR_BYPASS, captured);
    tap_tms(64'b001, 3, part);
    @(negedge tck);
    tck_run = 0;
    #2.0;
    if (tdo_en !== 1'b1)
      fail("tdo_en is not high in Shift-DR");
    #13.0;
    pulse_tap_reset(20.0);
    #1.0;
    if (tdo_en !== 1'b0)
      fail("tdo_en is still high after trst_n with tck stopped");
    #14.0;
    tck_run = 1;
    tap_idle(1);
    tap_expect_idcode("after trst_n with tck stopped");
  endtask

  task automatic test_tap();
    bit [7:0] number;
    int t;
    number = 8'h50;
    t = cycle + 20;
    for (int k = 0; k < 6; k++) begin
      random_counts(0, 40);
      void'(send_event(t, number, 0, 4, 1));
      number += 4;
      t += 150;
    end
    tap_checks(1);
    drain(3000);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Test mode at the ports, with scan_en low
  // ---------------------------------------------------------------------------

  // Change test_mode during both resets, and hold them for their minimum
  // length after it. The change falls while clk and reg_clk are both low, so
  // that the register clock mux makes no edge.
  task automatic change_test_mode(input bit level);
    @(posedge reg_clk);
    #(drive_skew);
    model_reg_reset();
    rst_n = 0;
    reg_rst_n = 0;
    wait_cycles(4);
    @(negedge clk);
    while (reg_clk)
      @(negedge clk);
    #(drive_skew);
    test_mode = level;
    $display("bench: test_mode %0d at cycle %0d", level, cycle);
    wait_cycles(20);
    rst_n = 1;
    reg_rst_n = 1;
    wait_cycles(10);
  endtask

  task automatic stop_core_clock();
    @(negedge clk);
    clk_run = 0;
    $display("bench: clk stopped at cycle %0d", cycle);
  endtask

  task automatic start_core_clock();
    clk_run = 1;
    wait_cycles(1);
    $display("bench: clk runs again");
  endtask

  // One event in which every word of region r, header and trailer included,
  // carries the same candidate in bits 63 to 16, and every data word is that
  // candidate. Returns the last trailer's cycle.
  function automatic int send_bypass_event(int start, bit [7:0] number, int max_count);
    int at;
    int last;
    int n;
    logic [63:0] word;
    last = start;
    gen_start();
    bypass_words.delete();
    bypass_last_index.delete();
    for (int r = 0; r < 8; r++) begin
      n = urange(0, max_count);
      word = {fresh_pt(), 10'(rnd()), 10'(rnd()), 4'(rnd()), 8'h00, 16'(rnd())};
      bypass_words[int'(word[63:48])] = word;
      bypass_last_index[int'(word[63:48])] = (n > 32 ? 32 : n) - 1;
      at = start + urange(0, 6);
      put_word(r, at, 1, 0, {word[63:16], 8'h00, number});
      for (int i = 0; i < n; i++) begin
        at += chance(20) ? urange(2, 4) : 1;
        put_word(r, at, 0, 0, word);
      end
      at += urange(4, 8);
      put_word(r, at, 0, 1, {word[63:16], 16'(n)});
      if (at > last)
        last = at;
    end
    events_sent++;
    return last;
  endfunction

  // Events one at a time, so that no frame is written while another is read
  task automatic bypass_events(input int count, inout bit [7:0] number);
    for (int k = 0; k < count; k++) begin
      void'(send_bypass_event(cycle + 10, number, k % 2 == 0 ? 40 : 16));
      number += 4;
      drain(1500);
    end
  endtask

  // Poll BIST_STATUS through the TAP until done takes the given value
  task automatic wait_tap_done(input bit value, input int limit, input string what);
    logic [10:0] status;
    int start;
    start = cycle;
    tap_bist_status(status);
    while (status[0] !== value) begin
      if (cycle - start > limit) begin
        fail($sformatf("%s: BIST_STATUS %b after %0d cycles", what, status, cycle - start));
        return;
      end
      tap_bist_status(status);
    end
  endtask

  task automatic test_test_mode();
    bit [7:0] number;
    logic [10:0] tap_status;
    logic [3:0] captured;
    logic [63:0] value;
    int frames_before;
    int t;

    // The TAP in functional mode, as in the tap run
    test_tap();

    // The register port is left alone with test_mode high, because the
    // register domain then runs from clk, so the settings are the reset values
    $display("bench: test_mode rises during both resets");
    number = 8'h70;
    idle_junk = 0;
    change_test_mode(1);
    bypass_check = 1;

    $display("bench: list frames with test_mode high carry bypass words");
    frames_before = frames_checked;
    bypass_events(6, number);

    $display("bench: IDCODE and BIST_STATUS with test_mode high beside traffic");
    fork
      bypass_events(4, number);
      begin
        tap_reset_by_tms();
        tap_idle(1);
        tap_expect_idcode("with test_mode high");
        tap_bist_status(tap_status);
        if (tap_status !== 0)
          fail($sformatf("BIST_STATUS %b with test_mode high before any run", tap_status));
      end
    join

    // rst_n reaches the flops without its synchronizer in test mode
    $display("bench: rst_n with test_mode high while a frame leaves");
    void'(send_bypass_event(cycle + 10, number, 40));
    number += 4;
    t = cycle;
    while (!mon_open && cycle - t < 400)
      wait_cycles(1);
    if (!mon_open)
      fail("no frame left before the reset in test mode");
    wait_cycles(urange(1, 12));
    @(posedge clk);
    #(drive_skew);
    rst_n = 0;
    clear_schedules();
    wait_cycles(8);
    rst_n = 1;
    wait_cycles(10);
    bypass_events(3, number);

    $display("bench: TAP checks with test_mode high and clk stopped");
    stop_core_clock();
    pulse_tap_reset(20.0);
    tap_checks(0);
    bist_request(1);
    tap_ir(IR_BIST_CTRL, captured);
    tap_dr(1, 64'h1, value);
    if (value[0] !== 1'b1)
      fail("BIST_CTRL does not capture the request with clk stopped");
    pulse_tap_reset(20.0);
    tap_idle(1);
    tap_ir(IR_BIST_CTRL, captured);
    tap_dr(1, 64'h0, value);
    if (value[0] !== 1'b0)
      fail("BIST_CTRL captures 1 after trst_n with clk stopped");
    start_core_clock();
    wait_cycles(40);
    tap_bist_status(tap_status);
    if (tap_status !== 0)
      fail($sformatf("BIST_STATUS %b after a request that rose and fell with clk stopped", tap_status));

    $display("bench: BIST with test_mode high compares the bypass word and fails every macro");
    bist_request(1);
    wait_cycles(1);
    model_bist_start();
    t = cycle;
    wait_tap_done(1, 3000, "BIST done in test mode");
    $display("bench: BIST done in test mode within %0d cycles of the request", cycle - t);
    tap_bist_status(tap_status);
    if (tap_status !== {8'hFF, 3'b001})
      fail($sformatf("BIST_STATUS %b in test mode, expected done and a fail on every macro", tap_status));
    wait_cycles(1);
    model_bist_end();

    // The status holds while clk is stopped, and a TAP reset drops the request
    $display("bench: BIST status through the TAP with clk stopped");
    stop_core_clock();
    tap_bist_status(tap_status);
    if (tap_status !== {8'hFF, 3'b001})
      fail($sformatf("BIST_STATUS %b with clk stopped, expected done and a fail on every macro", tap_status));
    tap_ir(IR_IDCODE, captured);
    tap_expect_idcode("with clk stopped in test mode");
    pulse_tap_reset(20.0);
    tap_idle(1);
    start_core_clock();
    wait_tap_done(0, 300, "BIST done clears after trst_n in test mode");
    tap_bist_status(tap_status);
    if (tap_status !== 0)
      fail($sformatf("BIST_STATUS %b after the request fell in test mode", tap_status));
    bypass_events(2, number);

    if (frames_checked - frames_before < 14)
      fail($sformatf("only %0d frames checked in test mode", frames_checked - frames_before));
    if (bypass_settled == 0 || bypass_reading == 0)
      fail($sformatf("in test mode %0d candidates show the write port idle and %0d a read under way, expected some of each",
                     bypass_settled, bypass_reading));
    $display("bench: %0d frames and %0d candidates in test mode, %0d of them taken with the write port idle and %0d during a read",
             frames_checked - frames_before, bypass_candidates, bypass_settled, bypass_reading);

    $display("bench: test_mode falls during both resets");
    bypass_check = 0;
    change_test_mode(0);
    idle_junk = 1;

    $display("bench: BIST passes every macro with test_mode low");
    start_bist();
    wait_status(1, 1, 3000, "BIST done after test mode");
    check_bist_passed("after test mode");
    wait_cycles(1);
    model_bist_end();
    bist_request(0);
    wait_status(1, 0, 300, "BIST done clears after test mode");
    expect_read(ADDR_ID, ID_VALUE, "ID after test mode");

    $display("bench: the reference model's vectors after test mode");
    pulse_core_reset(8);
    wait_cycles(8);
    test_model();
  endtask

  // ---------------------------------------------------------------------------
  // Each reset alone in mid-traffic, with an access right after it
  // ---------------------------------------------------------------------------

  task automatic test_resets();
    bit [7:0] number;
    logic [31:0] data;
    logic [3:0] captured;
    logic [63:0] value;
    logic [63:0] part;
    bit done;
    int edges;
    int t;
    number = 8'h60;
    write_setting(ADDR_DEPTH, 50);
    set_window(3, -100, 100, 0, 1023);
    commit_settings();

    $display("bench: rst_n alone in mid-traffic");
    t = cycle + 20;
    for (int i = 0; i < 3; i++) begin
      random_counts(10, 60);
      void'(send_event(t + 96 * i, number, 0, 6, 1));
      number += 4;
    end
    wait_until(t + 96 + 30 + urange(0, 20));
    fork
      begin
        wait_cycles(4);
        expect_read(ADDR_EVENTS_OUT, 0, "EVENTS_OUT during rst_n");
        expect_read(ADDR_DEPTH, 50, "DEPTH during rst_n");
      end
    join_none
    pulse_core_reset(8);
    clear_schedules();
    random_counts(5, 40);
    void'(send_event(cycle + 3, number - 60, 0, 0, 0));
    drain(2000);
    check_counters();

    $display("bench: reg_rst_n alone in mid-traffic");
    t = cycle + 20;
    for (int i = 0; i < 3; i++) begin
      random_counts(10, 60);
      void'(send_event(t + 96 * i, number, 0, 0, 1));
      number += 4;
    end
    wait_until(t + 96 - 14);
    fork
      axi_write_full(ADDR_DEPTH, 32'd9, 4'hF, 0, done);
    join_none
    @(posedge reg_clk);
    pulse_reg_reset(8);
    axi_read_full(ADDR_DEPTH, 1, data, done);
    if (!done || data !== 128)
      fail($sformatf("read right after reg_rst_n: done %0d, DEPTH %0d", done, data));
    if (read_accept_edge < 0 || read_accept_edge > 4)
      fail($sformatf("read right after reg_rst_n accepted at edge %0d", read_accept_edge));
    drain(2000);
    check_counters();

    $display("bench: trst_n alone in mid-traffic");
    t = cycle + 20;
    for (int i = 0; i < 3; i++) begin
      random_counts(10, 60);
      void'(send_event(t + 96 * i, number, 0, 6, 1));
      number += 4;
    end
    fork
      begin
        tap_ir(IR_BYPASS, captured);
        tap_tms(64'b001, 8, part);
        @(negedge tck);
        #3.0;
        pulse_tap_reset(20.0);
        tap_idle(1);
        tap_expect_idcode("right after trst_n");
      end
      begin
        wait_cycles(50);
        for (int i = 0; i < 6; i++)
          expect_read(ADDR_DEPTH, 128, "DEPTH while the TAP resets");
      end
    join
    drain(2000);
    check_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Resets together from random states
  // ---------------------------------------------------------------------------

  task automatic test_reset_together();
    bit [7:0] number;
    logic [31:0] data;
    bit done;
    int edges;
    int t;
    int core_offset;
    int reg_offset;
    int tap_offset;
    int core_length;
    int reg_length;
    real tap_length;
    number = 8'(8'h90 + seed);
    for (int round = 0; round < 4; round++) begin
      $display("bench: resets together, round %0d", round);
      write_setting(ADDR_DEPTH, urange(1, 128));
      for (int i = 0; i < 3; i++)
        set_window(urange(0, 7), urange(-512, 0), urange(0, 511), urange(0, 1023), urange(0, 1023));
      commit_settings();
      t = cycle + 20;
      for (int i = 0; i < 3; i++) begin
        random_counts(0, 94);
        void'(send_event(t + 96 * i, number, 0, 6, 1));
        number += 4;
      end
      // Odd rounds strike while a list frame is leaving
      wait_until(t + urange(20, 250));
      if (round % 2 == 1) begin
        while (!mon_open && cycle < t + 600)
          wait_cycles(1);
        wait_cycles(urange(0, 20));
      end
      $display("bench: resets start at cycle %0d with %0d events pending, %0d launched and a frame %s",
               cycle, pending.size(), launched.size(), mon_open ? "open" : "closed");
      core_offset = round == 0 ? 0 : urange(0, 20);
      reg_offset = round == 0 ? 0 : urange(0, 10);
      tap_offset = round == 0 ? 0 : urange(0, 20);
      core_length = round == 0 ? 8 : urange(8, 16);
      reg_length = round == 0 ? 8 : urange(8, 12);
      tap_length = round == 0 ? 20.0 : 20.0 + urange(0, 30);
      fork
        begin
          wait_cycles(core_offset);
          pulse_core_reset(core_length);
        end
        begin
          repeat (reg_offset)
            @(posedge reg_clk);
          pulse_reg_reset(reg_length);
        end
        begin
          #(real'(tap_offset));
          pulse_tap_reset(tap_length);
        end
        axi_read_full(ADDR_EVENTS_OUT, 0, data, done);
        begin
          @(negedge rst_n);
          #(drive_skew);
          clear_schedules();
        end
      join
      tap_idle(1);
      wait_cycles(4);
      expect_read(ADDR_DEPTH, 128, "DEPTH after the resets");
      expect_read(ADDR_TIMEOUT, 256, "LAUNCH_TIMEOUT after the resets");
      for (int r = 0; r < 8; r++) begin
        expect_read(ADDR_ETA + 12'(8*r), 32'h01FF0200, $sformatf("ETA[%0d] after the resets", r));
        expect_read(ADDR_PHI + 12'(8*r), 32'h03FF0000, $sformatf("PHI[%0d] after the resets", r));
      end
      tap_expect_idcode("after the resets");
      drain(1500);
      check_counters();
      t = cycle + 10;
      for (int i = 0; i < 2; i++) begin
        random_counts(0, 94);
        void'(send_event(t + 96 * i, number, 0, 6, 1));
        number += 4;
      end
      drain(2000);
      check_counters();
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets in each cycle of a register transfer that crosses the clocks
  // ---------------------------------------------------------------------------

  task automatic test_reset_transfer();
    bit [7:0] number;
    logic [31:0] data;
    logic [31:0] previous_count;
    bit done;
    int edges;
    int events_before;
    number = 8'hA0;
    for (int k = 0; k < 12; k++) begin
      $display("bench: resets %0d clk edges into a transfer", k);
      small_event(number);

      // rst_n while a core counter is read
      axi_read(ADDR_EVENTS_OUT, previous_count);
      fork
        axi_read_full(ADDR_EVENTS_OUT, 0, data, done);
        begin
          repeat (k)
            @(posedge clk);
          pulse_core_reset(8);
        end
      join
      if (!done)
        fail("counter read during rst_n was not completed");
      else if (data !== 0 && data !== previous_count)
        fail($sformatf("EVENTS_OUT read during rst_n returns %0d, expected 0 or %0d", data, previous_count));
      wait_cycles(4);
      check_counter(ADDR_EVENTS_OUT, 0, "EVENTS_OUT after rst_n");

      // rst_n while COMMIT crosses into the core
      write_setting(ADDR_DEPTH, 10 + k);
      fork
        commit_settings();
        begin
          repeat (k + 1)
            @(posedge clk);
          pulse_core_reset(8);
        end
      join
      wait_cycles(4);
      small_event(number);

      // reg_rst_n while a setting is written, then a read right after it
      if (k % 2 == 0) begin
        fork
          axi_write_full(ADDR_DEPTH, 32'd9, 4'hF, 0, done);
          begin
            repeat (k / 2)
              @(posedge reg_clk);
            pulse_reg_reset(8);
            axi_read_full(ADDR_DEPTH, 1, data, done);
            if (!done || data !== 128)
              fail($sformatf("read right after reg_rst_n: done %0d, DEPTH %0d", done, data));
            if (read_accept_edge < 0 || read_accept_edge > 4)
              fail($sformatf("read right after reg_rst_n accepted at edge %0d", read_accept_edge));
          end
        join

        // reg_rst_n while COMMIT is written: the reset values win
        write_setting(ADDR_DEPTH, 5);
        fork
          begin
            committed_before = committed;
            committed = staged;
            settings_window_lo = cycle;
            settings_window_hi = 1 << 30;
            axi_write_full(ADDR_COMMIT, 32'h1, 4'hF, 0, done);
          end
          begin
            repeat (k / 2 + 1)
              @(posedge reg_clk);
            pulse_reg_reset(8);
          end
        join
        wait_cycles(16);
        small_event(number);

        // reg_rst_n while a counter is read
        fork
          axi_read_full(ADDR_LATE, 0, data, done);
          begin
            repeat (k / 2 + 1)
              @(posedge reg_clk);
            pulse_reg_reset(8);
          end
        join
        wait_cycles(2);
        check_counters();
      end
    end
    check_counters();
  endtask


  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------

  real watchdog_ns = 300000.0;
  bit  test_go = 0;

  initial begin : watchdog
    #1;
    #(watchdog_ns);
    fail($sformatf("watchdog: the run did not finish within %0.0f ns", watchdog_ns));
    finish_run();
  end

  initial begin : main
    int value;
    staged = reset_settings();
    committed = reset_settings();
    committed_before = reset_settings();
    clear_model();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", value))
      seed = value;
    rng_state = 32'h2545F491 ^ (32'(seed) * 32'h9E3779B9);
    if (rng_state == 0)
      rng_state = 1;
    $display("bench: test %s, seed %0d, clk period %0.5f ns", test_name, seed, period_ns);

    // Power-on reset of all three domains
    rst_n = 0;
    reg_rst_n = 0;
    trst_n = 0;
    tms = 1;
    wait_cycles(24);
    rst_n = 1;
    reg_rst_n = 1;
    #(25.0);
    trst_n = 1;
    tap_check = 1;
    wait_cycles(8);

    test_go = 1;
  end

  // Each test runs in a process of its own
  initial begin : run_workload
    wait (test_go);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin : run_model
    wait (test_go);
    if (test_name == "model") begin
      test_model();
      finish_run();
    end
  end

  initial begin : run_frames
    wait (test_go);
    if (test_name == "frames") begin
      test_frames();
      finish_run();
    end
  end

  initial begin : run_truncate
    wait (test_go);
    if (test_name == "truncate") begin
      test_truncate();
      finish_run();
    end
  end

  initial begin : run_errors
    wait (test_go);
    if (test_name == "errors") begin
      test_errors();
      finish_run();
    end
  end

  initial begin : run_timeout
    wait (test_go);
    if (test_name == "timeout") begin
      test_timeout();
      finish_run();
    end
  end

  initial begin : run_registers
    wait (test_go);
    if (test_name == "registers") begin
      test_registers();
      finish_run();
    end
  end

  initial begin : run_bist
    wait (test_go);
    if (test_name == "bist") begin
      test_bist();
      test_bist_trailer();
      finish_run();
    end
  end

  initial begin : run_bist_trailer
    wait (test_go);
    if (test_name == "bist_trailer") begin
      test_bist_trailer();
      finish_run();
    end
  end

  initial begin : run_bist_fault
    wait (test_go);
    if (test_name == "bist_fault") begin
      test_bist_fault();
      finish_run();
    end
  end

  initial begin : run_tap
    wait (test_go);
    if (test_name == "tap") begin
      test_tap();
      finish_run();
    end
  end

  initial begin : run_test_mode
    wait (test_go);
    if (test_name == "test_mode") begin
      test_test_mode();
      finish_run();
    end
  end

  initial begin : run_resets
    wait (test_go);
    if (test_name == "resets") begin
      test_resets();
      test_reset_transfer();
      finish_run();
    end
  end

  initial begin : run_reset_together
    wait (test_go);
    if (test_name == "reset_together") begin
      test_reset_together();
      finish_run();
    end
  end

  initial begin : run_unknown
    wait (test_go);
    if (!(test_name inside {"workload", "model", "frames", "truncate", "errors", "timeout", "registers", "bist",
                            "bist_trailer", "bist_fault", "tap", "test_mode", "resets", "reset_together"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
  end
endmodule
