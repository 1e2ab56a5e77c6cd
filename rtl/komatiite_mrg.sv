// Komatiite-MRG top

module komatiite_mrg #(
  parameter int NODE_FIFO_DEPTH = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // Region streams
  input  logic [7:0]   rgn_tvalid,
  input  logic [7:0]   rgn_tuser,
  input  logic [7:0]   rgn_tlast,
  input  logic [511:0] rgn_tdata,

  // List output
  output logic         list_tvalid,
  output logic         list_tuser,
  output logic         list_tlast,
  output logic [127:0] list_tdata,

  // Register port
  input  logic         axil_awvalid,
  output logic         axil_awready,
  input  logic [11:0]  axil_awaddr,
  input  logic         axil_wvalid,
  output logic         axil_wready,
  input  logic [31:0]  axil_wdata,
  input  logic [3:0]   axil_wstrb,
  output logic         axil_bvalid,
  input  logic         axil_bready,
  output logic [1:0]   axil_bresp,
  input  logic         axil_arvalid,
  output logic         axil_arready,
  input  logic [11:0]  axil_araddr,
  output logic         axil_rvalid,
  input  logic         axil_rready,
  output logic [31:0]  axil_rdata,
  output logic [1:0]   axil_rresp,

  // Test access port
  input  logic         tck,
  input  logic         tms,
  input  logic         tdi,
  input  logic         trst_n,
  output logic         tdo,
  output logic         tdo_en,

  // Scan
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // Drive the chain ends low, the layout stitches the chains
  assign scan_out = 16'd0;

  // Clocks and resets
  logic reg_clock;
  logic core_rst_n;
  logic reg_domain_rst_n;

  mrg_clock_mux u_reg_clk_mux (
    .clk0    (reg_clk),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (reg_clock)
  );

  mrg_reset_sync u_core_rst (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  mrg_reset_sync u_reg_rst (
    .clk       (reg_clock),
    .rst_n_in  (reg_rst_n),
    .test_mode (test_mode),
    .rst_n_out (reg_domain_rst_n)
  );

  // Committed settings
  logic [79:0] cfg_eta_lo;
  logic [79:0] cfg_eta_hi;
  logic [79:0] cfg_phi_lo;
  logic [79:0] cfg_phi_hi;
  logic [7:0]  cfg_depth;
  logic [8:0]  cfg_timeout;

  // Front ends to sequencer, readers and staging
  logic [7:0]   word_seen;
  logic [7:0]   request_valid;
  logic [63:0]  request_event;
  logic [7:0]   admit_valid;
  logic [15:0]  admit_slot;
  logic [7:0]   commit_valid;
  logic [15:0]  commit_slot;
  logic [47:0]  commit_count;
  logic [7:0]   commit_overflow;
  logic [7:0]   commit_frame_err;
  logic [63:0]  commit_l1_err;
  logic [3:0]   slot_free;
  logic         hold;
  logic [7:0]   wr_en;
  logic [55:0]  wr_addr;
  logic [511:0] wr_data;
  logic [7:0]   fill_valid;
  logic [15:0]  fill_slot;
  logic [47:0]  fill_count;
  logic [127:0] cnt_frame_err;
  logic [127:0] cnt_overflow;

  // Sequencer to readers, list output and BIST
  logic [2:0]   next_tag;
  logic         slot_launch_valid;
  logic [1:0]   slot_launch_slot;
  logic [7:0]   reader_done_valid;
  logic [15:0]  reader_done_slot;
  logic         tree_clear;
  logic         abort;
  logic         mode_request;
  logic         mode_grant;

  // Staging read ports
  logic [7:0]   rd_en;
  logic [55:0]  rd_addr;
  logic [511:0] rd_data;

  // Region front ends
  mrg_region_in u_region_in [7:0] (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_en          (scan_en),
    .rgn_tvalid       (rgn_tvalid),
    .rgn_tuser        (rgn_tuser),
    .rgn_tlast        (rgn_tlast),
    .rgn_tdata        (rgn_tdata),
    .cfg_eta_lo       (cfg_eta_lo),
    .cfg_eta_hi       (cfg_eta_hi),
    .cfg_phi_lo       (cfg_phi_lo),
    .cfg_phi_hi       (cfg_phi_hi),
    .slot_free        (slot_free),
    .hold             (hold),
    .word_seen        (word_seen),
    .request_valid    (request_valid),
    .request_event    (request_event),
    .admit_valid      (admit_valid),
    .admit_slot       (admit_slot),
    .launch_valid     (slot_launch_valid),
    .launch_slot      (slot_launch_slot),
    .commit_valid     (commit_valid),
    .commit_slot      (commit_slot),
    .commit_count     (commit_count),
    .commit_overflow  (commit_overflow),
    .commit_frame_err (commit_frame_err),
    .commit_l1_err    (commit_l1_err),
    .wr_en            (wr_en),
    .wr_addr          (wr_addr),
    .wr_data          (wr_data),
    .fill_valid       (fill_valid),
    .fill_slot        (fill_slot),
    .fill_count       (fill_count),
    .frame_err_count  (cnt_frame_err),
    .overflow_count   (cnt_overflow)
  );

  // Staging buffers and their BIST collars
  logic       bist_mode;
  logic       bist_wr_en;
  logic [6:0] bist_wr_addr;
  logic       bist_wr_value;
  logic       bist_rd_en;
  logic [6:0] bist_rd_addr;
  logic       bist_rd_expect;
  logic       bist_clear;
  logic [7:0] collar_fail;

  mrg_staging u_staging [7:0] (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_en        (scan_en),
    .test_mode      (test_mode),
    .wr_en          (wr_en),
    .wr_addr        (wr_addr),
    .wr_data        (wr_data),
    .rd_en          (rd_en),
    .rd_addr        (rd_addr),
    .rd_data        (rd_data),
    .bist_mode      (bist_mode),
    .bist_wr_en     (bist_wr_en),
    .bist_wr_addr   (bist_wr_addr),
    .bist_wr_value  (bist_wr_value),
    .bist_rd_en     (bist_rd_en),
    .bist_rd_addr   (bist_rd_addr),
    .bist_rd_expect (bist_rd_expect),
    .bist_clear     (bist_clear),
    .bist_fail      (collar_fail)
  );

  // Pair streams: readers feed the leaves, the leaves the middle nodes,
  // the middle nodes the root
  logic [7:0]   reader_valid;
  logic [7:0]   reader_ready;
  logic [519:0] reader_hi;
  logic [519:0] reader_lo;
  logic [7:0]   reader_last;
  logic [23:0]  reader_tag;

  logic         flush_valid;
  logic [2:0]   flush_tag;

  mrg_reader u_reader [7:0] (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .test_en      (scan_en),
    .next_tag     (next_tag),
    .launch_valid (slot_launch_valid),
    .launch_slot  (slot_launch_slot),
    .tree_clear   (tree_clear),
    .done_valid   (reader_done_valid),
    .done_slot    (reader_done_slot),
    .commit_valid (commit_valid),
    .commit_slot  (commit_slot),
    .commit_count (commit_count),
    .fill_valid   (fill_valid),
    .fill_slot    (fill_slot),
    .fill_count   (fill_count),
    .rd_en        (rd_en),
    .rd_addr      (rd_addr),
    .rd_data      (rd_data),
    .out_valid    (reader_valid),
    .out_ready    (reader_ready),
    .out_hi       (reader_hi),
    .out_lo       (reader_lo),
    .out_last     (reader_last),
    .out_tag      (reader_tag),
    .flush_valid  (flush_valid),
    .flush_tag    (flush_tag)
  );

  // Leaf j takes readers 2j and 2j+1
  logic [3:0]   leaf_a_valid;
  logic [3:0]   leaf_a_ready;
  logic [259:0] leaf_a_hi;
  logic [259:0] leaf_a_lo;
  logic [3:0]   leaf_a_last;
  logic [11:0]  leaf_a_tag;
  logic [3:0]   leaf_b_valid;
  logic [3:0]   leaf_b_ready;
  logic [259:0] leaf_b_hi;
  logic [259:0] leaf_b_lo;
  logic [3:0]   leaf_b_last;
  logic [11:0]  leaf_b_tag;
  logic [3:0]   leaf_valid;
  logic [3:0]   leaf_ready;
  logic [259:0] leaf_hi;
  logic [259:0] leaf_lo;
  logic [3:0]   leaf_last;
  logic [11:0]  leaf_tag;

  for (genvar j = 0; j < 4; j++) begin : g_leaf_inputs
    assign leaf_a_valid[j]          = reader_valid[2*j];
    assign leaf_a_hi[65*j +: 65]    = reader_hi[65*(2*j) +: 65];
    assign leaf_a_lo[65*j +: 65]    = reader_lo[65*(2*j) +: 65];
    assign leaf_a_last[j]           = reader_last[2*j];
    assign leaf_a_tag[3*j +: 3]     = reader_tag[3*(2*j) +: 3];
    assign leaf_b_valid[j]          = reader_valid[2*j+1];
    assign leaf_b_hi[65*j +: 65]    = reader_hi[65*(2*j+1) +: 65];
    assign leaf_b_lo[65*j +: 65]    = reader_lo[65*(2*j+1) +: 65];
    assign leaf_b_last[j]           = reader_last[2*j+1];
    assign leaf_b_tag[3*j +: 3]     = reader_tag[3*(2*j+1) +: 3];
    assign reader_ready[2*j]        = leaf_a_ready[j];
    assign reader_ready[2*j+1]      = leaf_b_ready[j];
  end

  mrg_merge_node #(
    .NODE_FIFO_DEPTH (NODE_FIFO_DEPTH)
  ) u_leaf [3:0] (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .a_valid     (leaf_a_valid),
    .a_ready     (leaf_a_ready),
    .a_hi        (leaf_a_hi),
    .a_lo        (leaf_a_lo),
    .a_last      (leaf_a_last),
    .a_tag       (leaf_a_tag),
    .b_valid     (leaf_b_valid),
    .b_ready     (leaf_b_ready),
    .b_hi        (leaf_b_hi),
    .b_lo        (leaf_b_lo),
    .b_last      (leaf_b_last),
    .b_tag       (leaf_b_tag),
    .out_valid   (leaf_valid),
    .out_ready   (leaf_ready),
    .out_hi      (leaf_hi),
    .out_lo      (leaf_lo),
    .out_last    (leaf_last),
    .out_tag     (leaf_tag),
    .flush_valid (flush_valid),
    .flush_tag   (flush_tag),
    .tree_clear  (tree_clear)
  );

  // Middle k takes leaves 2k and 2k+1
  logic [1:0]   middle_a_valid;
  logic [1:0]   middle_a_ready;
  logic [129:0] middle_a_hi;
  logic [129:0] middle_a_lo;
  logic [1:0]   middle_a_last;
  logic [5:0]   middle_a_tag;
  logic [1:0]   middle_b_valid;
  logic [1:0]   middle_b_ready;
  logic [129:0] middle_b_hi;
  logic [129:0] middle_b_lo;
  logic [1:0]   middle_b_last;
  logic [5:0]   middle_b_tag;
  logic [1:0]   middle_valid;
  logic [1:0]   middle_ready;
  logic [129:0] middle_hi;
  logic [129:0] middle_lo;
  logic [1:0]   middle_last;
  logic [5:0]   middle_tag;

  for (genvar k = 0; k < 2; k++) begin : g_middle_inputs
    assign middle_a_valid[k]        = leaf_valid[2*k];
    assign middle_a_hi[65*k +: 65]  = leaf_hi[65*(2*k) +: 65];
    assign middle_a_lo[65*k +: 65]  = leaf_lo[65*(2*k) +: 65];
    assign middle_a_last[k]         = leaf_last[2*k];
    assign middle_a_tag[3*k +: 3]   = leaf_tag[3*(2*k) +: 3];
    assign middle_b_valid[k]        = leaf_valid[2*k+1];
    assign middle_b_hi[65*k +: 65]  = leaf_hi[65*(2*k+1) +: 65];
    assign middle_b_lo[65*k +: 65]  = leaf_lo[65*(2*k+1) +: 65];
    assign middle_b_last[k]         = leaf_last[2*k+1];
    assign middle_b_tag[3*k +: 3]   = leaf_tag[3*(2*k+1) +: 3];
    assign leaf_ready[2*k]          = middle_a_ready[k];
    assign leaf_ready[2*k+1]        = middle_b_ready[k];
  end

  mrg_merge_node #(
    .NODE_FIFO_DEPTH (NODE_FIFO_DEPTH)
  ) u_middle [1:0] (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .a_valid     (middle_a_valid),
    .a_ready     (middle_a_ready),
    .a_hi        (middle_a_hi),
    .a_lo        (middle_a_lo),
    .a_last      (middle_a_last),
    .a_tag       (middle_a_tag),
    .b_valid     (middle_b_valid),
    .b_ready     (middle_b_ready),
    .b_hi        (middle_b_hi),
    .b_lo        (middle_b_lo),
    .b_last      (middle_b_last),
    .b_tag       (middle_b_tag),
    .out_valid   (middle_valid),
    .out_ready   (middle_ready),
    .out_hi      (middle_hi),
    .out_lo      (middle_lo),
    .out_last    (middle_last),
    .out_tag     (middle_tag),
    .flush_valid (flush_valid),
    .flush_tag   (flush_tag),
    .tree_clear  (tree_clear)
  );

  // Root takes the two middle nodes
  logic        root_valid;
  logic        root_ready;
  logic [64:0] root_hi;
  logic [64:0] root_lo;
  logic        root_last;
  logic [2:0]  root_tag;

  mrg_merge_node #(
    .NODE_FIFO_DEPTH (NODE_FIFO_DEPTH)
  ) u_root (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .test_en     (scan_en),
    .a_valid     (middle_valid[0]),
    .a_ready     (middle_ready[0]),
    .a_hi        (middle_hi[64:0]),
    .a_lo        (middle_lo[64:0]),
    .a_last      (middle_last[0]),
    .a_tag       (middle_tag[2:0]),
    .b_valid     (middle_valid[1]),
    .b_ready     (middle_ready[1]),
    .b_hi        (middle_hi[129:65]),
    .b_lo        (middle_lo[129:65]),
    .b_last      (middle_last[1]),
    .b_tag       (middle_tag[5:3]),
    .out_valid   (root_valid),
    .out_ready   (root_ready),
    .out_hi      (root_hi),
    .out_lo      (root_lo),
    .out_last    (root_last),
    .out_tag     (root_tag),
    .flush_valid (flush_valid),
    .flush_tag   (flush_tag),
    .tree_clear  (tree_clear)
  );

  // List output
  logic        launch_valid;
  logic [2:0]  launch_tag;
  logic [7:0]  launch_event;
  logic [7:0]  launch_depth;
  logic [7:0]  launch_count;
  logic [7:0]  launch_missing;
  logic [7:0]  launch_overflow;
  logic [7:0]  launch_frame_err;
  logic [7:0]  launch_l1_err;
  logic        launch_truncated;
  logic        frame_done_valid;
  logic [2:0]  frame_done_tag;
  logic [31:0] events_out;

  mrg_list_out u_list_out (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_en          (scan_en),
    .in_valid         (root_valid),
    .in_ready         (root_ready),
    .in_hi            (root_hi),
    .in_lo            (root_lo),
    .in_last          (root_last),
    .in_tag           (root_tag),
    .launch_valid     (launch_valid),
    .launch_tag       (launch_tag),
    .launch_event     (launch_event),
    .launch_depth     (launch_depth),
    .launch_count     (launch_count),
    .launch_missing   (launch_missing),
    .launch_overflow  (launch_overflow),
    .launch_frame_err (launch_frame_err),
    .launch_l1_err    (launch_l1_err),
    .launch_truncated (launch_truncated),
    .abort            (abort),
    .tree_clear       (tree_clear),
    .frame_done_valid (frame_done_valid),
    .frame_done_tag   (frame_done_tag),
    .flush_valid      (flush_valid),
    .flush_tag        (flush_tag),
    .events_out       (events_out),
    .list_tvalid      (list_tvalid),
    .list_tuser       (list_tuser),
    .list_tlast       (list_tlast),
    .list_tdata       (list_tdata)
  );

  // Event sequencer
  logic [15:0] cnt_late;
  logic [15:0] cnt_dup;
  logic [15:0] cnt_noslot;
  logic [15:0] cnt_timeout;
  logic [15:0] cnt_trunc;
  logic [15:0] cnt_bist_lost;

  mrg_sequencer u_sequencer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .word_seen         (word_seen),
    .request_valid     (request_valid),
    .request_event     (request_event),
    .admit_valid       (admit_valid),
    .admit_slot        (admit_slot),
    .commit_valid      (commit_valid),
    .commit_slot       (commit_slot),
    .commit_count      (commit_count),
    .commit_overflow   (commit_overflow),
    .commit_frame_err  (commit_frame_err),
    .commit_l1_err     (commit_l1_err),
    .slot_free         (slot_free),
    .hold              (hold),
    .next_tag          (next_tag),
    .slot_launch_valid (slot_launch_valid),
    .slot_launch_slot  (slot_launch_slot),
    .reader_done_valid (reader_done_valid),
    .reader_done_slot  (reader_done_slot),
    .cfg_depth         (cfg_depth),
    .cfg_timeout       (cfg_timeout),
    .launch_valid      (launch_valid),
    .launch_tag        (launch_tag),
    .launch_event      (launch_event),
    .launch_depth      (launch_depth),
    .launch_count      (launch_count),
    .launch_missing    (launch_missing),
    .launch_overflow   (launch_overflow),
    .launch_frame_err  (launch_frame_err),
    .launch_l1_err     (launch_l1_err),
    .launch_truncated  (launch_truncated),
    .abort             (abort),
    .tree_clear        (tree_clear),
    .frame_done_valid  (frame_done_valid),
    .frame_done_tag    (frame_done_tag),
    .mode_request      (mode_request),
    .mode_grant        (mode_grant),
    .cnt_late          (cnt_late),
    .cnt_dup           (cnt_dup),
    .cnt_noslot        (cnt_noslot),
    .cnt_timeout       (cnt_timeout),
    .cnt_trunc         (cnt_trunc),
    .cnt_bist_lost     (cnt_bist_lost)
  );

  // Memory BIST
  logic       bist_request;
  logic       bist_running;
  logic       bist_done;
  logic       bist_pass;
  logic [7:0] bist_fail;

  mrg_mbist u_mbist (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_en        (scan_en),
    .bist_request   (bist_request),
    .mode_request   (mode_request),
    .mode_grant     (mode_grant),
    .bist_mode      (bist_mode),
    .bist_wr_en     (bist_wr_en),
    .bist_wr_addr   (bist_wr_addr),
    .bist_wr_value  (bist_wr_value),
    .bist_rd_en     (bist_rd_en),
    .bist_rd_addr   (bist_rd_addr),
    .bist_rd_expect (bist_rd_expect),
    .bist_clear     (bist_clear),
    .collar_fail    (collar_fail),
    .running        (bist_running),
    .done           (bist_done),
    .pass           (bist_pass),
    .fail           (bist_fail)
  );

  // Test access port
  mrg_tap u_tap (
    .tck          (tck),
    .trst_n       (trst_n),
    .tms          (tms),
    .tdi          (tdi),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .bist_request (bist_request),
    .bist_running (bist_running),
    .bist_done    (bist_done),
    .bist_pass    (bist_pass),
    .bist_fail    (bist_fail)
  );

  // Register file
  mrg_regs u_regs (
    .clk            (reg_clock),
    .rst_n          (reg_domain_rst_n),
    .test_en        (scan_en),
    .axil_awvalid   (axil_awvalid),
    .axil_awready   (axil_awready),
    .axil_awaddr    (axil_awaddr),
    .axil_wvalid    (axil_wvalid),
    .axil_wready    (axil_wready),
    .axil_wdata     (axil_wdata),
    .axil_wstrb     (axil_wstrb),
    .axil_bvalid    (axil_bvalid),
    .axil_bready    (axil_bready),
    .axil_bresp     (axil_bresp),
    .axil_arvalid   (axil_arvalid),
    .axil_arready   (axil_arready),
    .axil_araddr    (axil_araddr),
    .axil_rvalid    (axil_rvalid),
    .axil_rready    (axil_rready),
    .axil_rdata     (axil_rdata),
    .axil_rresp     (axil_rresp),
    .cfg_eta_lo     (cfg_eta_lo),
    .cfg_eta_hi     (cfg_eta_hi),
    .cfg_phi_lo     (cfg_phi_lo),
    .cfg_phi_hi     (cfg_phi_hi),
    .cfg_depth      (cfg_depth),
    .cfg_timeout    (cfg_timeout),
    .cnt_frame_err  (cnt_frame_err),
    .cnt_overflow   (cnt_overflow),
    .cnt_late       (cnt_late),
    .cnt_dup        (cnt_dup),
    .cnt_noslot     (cnt_noslot),
    .cnt_timeout    (cnt_timeout),
    .cnt_trunc      (cnt_trunc),
    .cnt_bist_lost  (cnt_bist_lost),
    .cnt_events_out (events_out),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_fail      (bist_fail)
  );

endmodule
