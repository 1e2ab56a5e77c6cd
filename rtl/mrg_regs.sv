// Register file

module mrg_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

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

  output logic [79:0]  cfg_eta_lo,
  output logic [79:0]  cfg_eta_hi,
  output logic [79:0]  cfg_phi_lo,
  output logic [79:0]  cfg_phi_hi,
  output logic [7:0]   cfg_depth,
  output logic [8:0]   cfg_timeout,

  input  logic [127:0] cnt_frame_err,
  input  logic [127:0] cnt_overflow,
  input  logic [15:0]  cnt_late,
  input  logic [15:0]  cnt_dup,
  input  logic [15:0]  cnt_noslot,
  input  logic [15:0]  cnt_timeout,
  input  logic [15:0]  cnt_trunc,
  input  logic [15:0]  cnt_bist_lost,
  input  logic [31:0]  cnt_events_out,
  input  logic         bist_running,
  input  logic         bist_done,
  input  logic         bist_pass,
  input  logic [7:0]   bist_fail
);

  localparam logic [31:0] BLOCK_ID        = 32'h4D52_4703;
  localparam logic [9:0]  ETA_LO_RESET    = 10'h200;
  localparam logic [9:0]  ETA_HI_RESET    = 10'h1FF;
  localparam logic [9:0]  PHI_LO_RESET    = 10'h000;
  localparam logic [9:0]  PHI_HI_RESET    = 10'h3FF;
  localparam logic [7:0]  DEPTH_RESET     = 8'd128;
  localparam logic [8:0]  TIMEOUT_RESET   = 9'd256;

  // Write channel
  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        aw_held_q;
  logic        w_held_q;
  logic [11:0] aw_addr_q;
  logic [9:0]  w_low_q;
  logic [9:0]  w_high_q;
  logic        aw_take;
  logic        w_take;
  logic        write_fire;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;

  // Take the address and the data in either order, then write once both
  // are held. Each ready stays low until the response has been taken.
  assign aw_take      = axil_awvalid & awready_q;
  assign w_take       = axil_wvalid & wready_q;
  assign write_fire   = aw_held_q & w_held_q & ~bvalid_q;
  assign aw_held_next = aw_take | (aw_held_q & ~write_fire);
  assign w_held_next  = w_take | (w_held_q & ~write_fire);
  assign bvalid_next  = write_fire | (bvalid_q & ~axil_bready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready_q <= 1'b0;
      wready_q  <= 1'b0;
      bvalid_q  <= 1'b0;
      aw_held_q <= 1'b0;
      w_held_q  <= 1'b0;
    end else begin
      awready_q <= ~aw_held_next & ~bvalid_next;
      wready_q  <= ~w_held_next & ~bvalid_next;
      bvalid_q  <= bvalid_next;
      aw_held_q <= aw_held_next;
      w_held_q  <= w_held_next;
    end
  end

  // Hold the write address and data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      aw_addr_q <= '0;
      w_low_q   <= '0;
      w_high_q  <= '0;
    end else begin
      if (aw_take) begin
        aw_addr_q <= axil_awaddr;
      end
      if (w_take) begin
        w_low_q  <= axil_wdata[9:0];
        w_high_q <= axil_wdata[25:16];
      end
    end
  end

  // Drop the handshakes as soon as the synchronized reset is asserted, a cycle
  // before their flops are cleared
  assign axil_awready = awready_q & rst_n;
  assign axil_wready  = wready_q & rst_n;
  assign axil_bvalid  = bvalid_q & rst_n;
  assign axil_bresp   = 2'b00;

  // Write decode
  logic       write_commit;
  logic       write_depth;
  logic       write_timeout;
  logic [7:0] write_eta;
  logic [7:0] write_phi;

  assign write_commit  = write_fire & (aw_addr_q == 12'h004) & w_low_q[0];
  assign write_depth   = write_fire & (aw_addr_q == 12'h008);
  assign write_timeout = write_fire & (aw_addr_q == 12'h00C);

  always_comb begin
    for (int region = 0; region < 8; region++) begin
      write_eta[region] = write_fire & (aw_addr_q == 12'(12'h040 + 8 * region));
      write_phi[region] = write_fire & (aw_addr_q == 12'(12'h044 + 8 * region));
    end
  end

  // Clamp the settings as they are written
  logic [7:0] depth_clamped;
  logic [8:0] timeout_clamped;

  always_comb begin
    depth_clamped = w_low_q[7:0];
    if (w_low_q[7:0] == 8'd0) begin
      depth_clamped = 8'd1;
    end else if (w_low_q[7:0] > 8'd128) begin
      depth_clamped = 8'd128;
    end
  end

  always_comb begin
    timeout_clamped = w_low_q[8:0];
    if (w_low_q[8:0] < 9'd96) begin
      timeout_clamped = 9'd96;
    end else if (w_low_q[8:0] > 9'd256) begin
      timeout_clamped = 9'd256;
    end
  end

  // Staging set
  logic       staging_clk;
  logic [9:0] stage_eta_lo [8];
  logic [9:0] stage_eta_hi [8];
  logic [9:0] stage_phi_lo [8];
  logic [9:0] stage_phi_hi [8];
  logic [7:0] stage_depth;
  logic [8:0] stage_timeout;

  mrg_clock_gate u_staging_gate (
    .clk       (clk),
    .enable    (write_fire | ~rst_n),
    .test_en   (test_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk) begin
    if (!rst_n) begin
      stage_depth   <= DEPTH_RESET;
      stage_timeout <= TIMEOUT_RESET;
      for (int region = 0; region < 8; region++) begin
        stage_eta_lo[region] <= ETA_LO_RESET;
        stage_eta_hi[region] <= ETA_HI_RESET;
        stage_phi_lo[region] <= PHI_LO_RESET;
        stage_phi_hi[region] <= PHI_HI_RESET;
      end
    end else begin
      if (write_depth) begin
        stage_depth <= depth_clamped;
      end
      if (write_timeout) begin
        stage_timeout <= timeout_clamped;
      end
      for (int region = 0; region < 8; region++) begin
        if (write_eta[region]) begin
          stage_eta_lo[region] <= w_low_q;
          stage_eta_hi[region] <= w_high_q;
        end
        if (write_phi[region]) begin
          stage_phi_lo[region] <= w_low_q;
          stage_phi_hi[region] <= w_high_q;
        end
      end
    end
  end

  // Committed set, copied whole at COMMIT
  logic       commit_clk;
  logic [9:0] commit_eta_lo [8];
  logic [9:0] commit_eta_hi [8];
  logic [9:0] commit_phi_lo [8];
  logic [9:0] commit_phi_hi [8];
  logic [7:0] commit_depth;
  logic [8:0] commit_timeout;

  mrg_clock_gate u_commit_gate (
    .clk       (clk),
    .enable    (write_commit | ~rst_n),
    .test_en   (test_en),
    .gated_clk (commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    if (!rst_n) begin
      commit_depth   <= DEPTH_RESET;
      commit_timeout <= TIMEOUT_RESET;
      for (int region = 0; region < 8; region++) begin
        commit_eta_lo[region] <= ETA_LO_RESET;
        commit_eta_hi[region] <= ETA_HI_RESET;
        commit_phi_lo[region] <= PHI_LO_RESET;
        commit_phi_hi[region] <= PHI_HI_RESET;
      end
    end else if (write_commit) begin
      commit_depth   <= stage_depth;
      commit_timeout <= stage_timeout;
      for (int region = 0; region < 8; region++) begin
        commit_eta_lo[region] <= stage_eta_lo[region];
        commit_eta_hi[region] <= stage_eta_hi[region];
        commit_phi_lo[region] <= stage_phi_lo[region];
        commit_phi_hi[region] <= stage_phi_hi[region];
      end
    end
  end

  always_comb begin
    for (int region = 0; region < 8; region++) begin
      cfg_eta_lo[10*region +: 10] = commit_eta_lo[region];
      cfg_eta_hi[10*region +: 10] = commit_eta_hi[region];
      cfg_phi_lo[10*region +: 10] = commit_phi_lo[region];
      cfg_phi_hi[10*region +: 10] = commit_phi_hi[region];
    end
  end

  assign cfg_depth   = commit_depth;
  assign cfg_timeout = commit_timeout;

  // Read channel
  logic        arready_q;
  logic        rvalid_q;
  logic        ar_held_q;
  logic [11:0] ar_addr_q;
  logic        ar_take;
  logic        read_capture;
  logic        ar_held_next;
  logic        rvalid_next;

  // Capture the word one cycle after the address, so that a write taken
  // in the same cycle is not yet seen
  assign ar_take      = axil_arvalid & arready_q;
  assign read_capture = ar_held_q & ~rvalid_q;
  assign ar_held_next = ar_take | (ar_held_q & ~read_capture);
  assign rvalid_next  = read_capture | (rvalid_q & ~axil_rready);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
      rvalid_q  <= 1'b0;
      ar_held_q <= 1'b0;
      ar_addr_q <= '0;
    end else begin
      arready_q <= ~ar_held_next & ~rvalid_next;
      rvalid_q  <= rvalid_next;
      ar_held_q <= ar_held_next;
      if (ar_take) begin
        ar_addr_q <= axil_araddr;
      end
    end
  end

  // Read decode
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (ar_addr_q)
      12'h000: read_value = BLOCK_ID;
      12'h008: read_value = {24'd0, stage_depth};
      12'h00C: read_value = {23'd0, stage_timeout};
      12'h010: read_value = {16'd0, bist_fail, 5'd0, bist_pass, bist_done, bist_running};
      12'h0C0: read_value = {16'd0, cnt_late};
      12'h0C4: read_value = {16'd0, cnt_dup};
      12'h0C8: read_value = {16'd0, cnt_noslot};
      12'h0CC: read_value = {16'd0, cnt_timeout};
      12'h0D0: read_value = {16'd0, cnt_trunc};
      12'h0D4: read_value = {16'd0, cnt_bist_lost};
      12'h0D8: read_value = cnt_events_out;
      default: read_value = '0;
    endcase
    for (int region = 0; region < 8; region++) begin
      if (ar_addr_q == 12'(12'h040 + 8 * region)) begin
        read_value = {6'd0, stage_eta_hi[region], 6'd0, stage_eta_lo[region]};
      end
      if (ar_addr_q == 12'(12'h044 + 8 * region)) begin
        read_value = {6'd0, stage_phi_hi[region], 6'd0, stage_phi_lo[region]};
      end
      if (ar_addr_q == 12'(12'h080 + 4 * region)) begin
        read_value = {16'd0, cnt_frame_err[16*region +: 16]};
      end
      if (ar_addr_q == 12'(12'h0A0 + 4 * region)) begin
        read_value = {16'd0, cnt_overflow[16*region +: 16]};
      end
    end
  end

  // Read data register, clocked only when a read is captured
  logic        read_clk;
  logic [31:0] rdata_q;

  mrg_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (read_capture | ~rst_n),
    .test_en   (test_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!rst_n) begin
      rdata_q <= '0;
    end else if (read_capture) begin
      rdata_q <= read_value;
    end
  end

  assign axil_arready = arready_q & rst_n;
  assign axil_rvalid  = rvalid_q & rst_n;
  assign axil_rdata   = rdata_q;
  assign axil_rresp   = 2'b00;

endmodule
