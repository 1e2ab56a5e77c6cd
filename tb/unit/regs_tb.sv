// Register file unit bench

`timescale 1ns/1ps

module regs_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         awvalid = 1'b0;
  logic         awready;
  logic [11:0]  awaddr = '0;
  logic         wvalid = 1'b0;
  logic         wready;
  logic [31:0]  wdata = '0;
  logic [3:0]   wstrb = 4'hF;
  logic         bvalid;
  logic         bready = 1'b0;
  logic [1:0]   bresp;
  logic         arvalid = 1'b0;
  logic         arready;
  logic [11:0]  araddr = '0;
  logic         rvalid;
  logic         rready = 1'b0;
  logic [31:0]  rdata;
  logic [1:0]   rresp;
  logic [79:0]  cfg_eta_lo;
  logic [79:0]  cfg_eta_hi;
  logic [79:0]  cfg_phi_lo;
  logic [79:0]  cfg_phi_hi;
  logic [7:0]   cfg_depth;
  logic [8:0]   cfg_timeout;
  logic [127:0] cnt_frame_err = '0;
  logic [127:0] cnt_overflow = '0;
  logic [15:0]  cnt_late = '0;
  logic [15:0]  cnt_dup = '0;
  logic [15:0]  cnt_noslot = '0;
  logic [15:0]  cnt_timeout = '0;
  logic [15:0]  cnt_trunc = '0;
  logic [15:0]  cnt_bist_lost = '0;
  logic [31:0]  cnt_events_out = '0;
  logic         bist_running = 1'b0;
  logic         bist_done = 1'b0;
  logic         bist_pass = 1'b0;
  logic [7:0]   bist_fail = '0;
  int           errors = 0;

  always #0.94 clk = ~clk;

  mrg_regs dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .test_en        (1'b0),
    .axil_awvalid   (awvalid),
    .axil_awready   (awready),
    .axil_awaddr    (awaddr),
    .axil_wvalid    (wvalid),
    .axil_wready    (wready),
    .axil_wdata     (wdata),
    .axil_wstrb     (wstrb),
    .axil_bvalid    (bvalid),
    .axil_bready    (bready),
    .axil_bresp     (bresp),
    .axil_arvalid   (arvalid),
    .axil_arready   (arready),
    .axil_araddr    (araddr),
    .axil_rvalid    (rvalid),
    .axil_rready    (rready),
    .axil_rdata     (rdata),
    .axil_rresp     (rresp),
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
    .cnt_events_out (cnt_events_out),
    .bist_running   (bist_running),
    .bist_done      (bist_done),
    .bist_pass      (bist_pass),
    .bist_fail      (bist_fail)
  );

  task automatic check(input bit condition, input string message);
    if (!condition) begin
      errors++;
      $display("  FAIL %s at %0t", message, $time);
    end
  endtask

  // Reference copy of the staging and committed sets
  logic [31:0] model_stage [logic [11:0]];
  logic [31:0] model_commit [logic [11:0]];

  task automatic model_reset();
    model_stage[12'h008] = 32'd128;
    model_stage[12'h00C] = 32'd256;
    for (int region = 0; region < 8; region++) begin
      model_stage[12'(12'h040 + 8 * region)] = 32'h01FF_0200;
      model_stage[12'(12'h044 + 8 * region)] = 32'h03FF_0000;
    end
    model_commit = model_stage;
  endtask

  // Apply the clamping and field masks of the register map
  function automatic logic [31:0] model_value(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] result;
    result = value & 32'h03FF_03FF;
    if (address == 12'h008) begin
      result = {24'd0, value[7:0]};
      if (value[7:0] == 8'd0) begin
        result = 32'd1;
      end else if (value[7:0] > 8'd128) begin
        result = 32'd128;
      end
    end else if (address == 12'h00C) begin
      result = {23'd0, value[8:0]};
      if (value[8:0] < 9'd96) begin
        result = 32'd96;
      end else if (value[8:0] > 9'd256) begin
        result = 32'd256;
      end
    end
    return result;
  endfunction

  task automatic model_write(input logic [11:0] address, input logic [31:0] value);
    if (model_stage.exists(address)) begin
      model_stage[address] = model_value(address, value);
    end else if (address == 12'h004 && value[0]) begin
      model_commit = model_stage;
    end
  endtask

  // Expected read value, counters and status included
  function automatic logic [31:0] model_read(input logic [11:0] address);
    if (model_stage.exists(address)) begin
      return model_stage[address];
    end
    if (address == 12'h000) begin
      return 32'h4D52_4703;
    end
    if (address == 12'h010) begin
      return {16'd0, bist_fail, 5'd0, bist_pass, bist_done, bist_running};
    end
    for (int region = 0; region < 8; region++) begin
      if (address == 12'(12'h080 + 4 * region)) begin
        return {16'd0, cnt_frame_err[16*region +: 16]};
      end
      if (address == 12'(12'h0A0 + 4 * region)) begin
        return {16'd0, cnt_overflow[16*region +: 16]};
      end
    end
    case (address)
      12'h0C0: return {16'd0, cnt_late};
      12'h0C4: return {16'd0, cnt_dup};
      12'h0C8: return {16'd0, cnt_noslot};
      12'h0CC: return {16'd0, cnt_timeout};
      12'h0D0: return {16'd0, cnt_trunc};
      12'h0D4: return {16'd0, cnt_bist_lost};
      12'h0D8: return cnt_events_out;
      default: return 32'd0;
    endcase
  endfunction

  // Compare the outputs with the committed set of the model
  task automatic check_committed(input string where);
    check(cfg_depth == model_commit[12'h008][7:0], {where, ": cfg_depth"});
    check(cfg_timeout == model_commit[12'h00C][8:0], {where, ": cfg_timeout"});
    for (int region = 0; region < 8; region++) begin
      check(cfg_eta_lo[10*region +: 10] == model_commit[12'(12'h040 + 8 * region)][9:0], {where, $sformatf(": cfg_eta_lo %0d", region)});
      check(cfg_eta_hi[10*region +: 10] == model_commit[12'(12'h040 + 8 * region)][25:16], {where, $sformatf(": cfg_eta_hi %0d", region)});
      check(cfg_phi_lo[10*region +: 10] == model_commit[12'(12'h044 + 8 * region)][9:0], {where, $sformatf(": cfg_phi_lo %0d", region)});
      check(cfg_phi_hi[10*region +: 10] == model_commit[12'(12'h044 + 8 * region)][25:16], {where, $sformatf(": cfg_phi_hi %0d", region)});
    end
  endtask

  // Address channel of a write, after a random delay
  task automatic drive_aw(input logic [11:0] address, input int delay);
    repeat (delay) @(negedge clk);
    awvalid = 1'b1;
    awaddr = address;
    do @(posedge clk); while (!awready);
    #0.1 awvalid = 1'b0;
  endtask

  // Data channel of a write, after a random delay
  task automatic drive_w(input logic [31:0] value, input int delay);
    repeat (delay) @(negedge clk);
    wvalid = 1'b1;
    wdata = value;
    wstrb = 4'($urandom);
    do @(posedge clk); while (!wready);
    #0.1 wvalid = 1'b0;
  endtask

  // One AXI write with random channel order and response delay
  task automatic axi_write(input logic [11:0] address, input logic [31:0] value);
    int response_delay;
    fork
      drive_aw(address, $urandom_range(0, 2));
      drive_w(value, $urandom_range(0, 2));
    join
    response_delay = $urandom_range(0, 2);
    repeat (response_delay) @(negedge clk);
    bready = 1'b1;
    do @(posedge clk); while (!bvalid);
    check(bresp == 2'b00, "bresp not OKAY");
    #0.1 bready = 1'b0;
    model_write(address, value);
  endtask

  // One AXI read, compared with the model at the moment of capture
  task automatic axi_read(input logic [11:0] address, output logic [31:0] value);
    int response_delay;
    arvalid = 1'b1;
    araddr = address;
    do @(posedge clk); while (!arready);
    #0.1 arvalid = 1'b0;
    response_delay = $urandom_range(0, 2);
    repeat (response_delay) @(negedge clk);
    rready = 1'b1;
    do @(posedge clk); while (!rvalid);
    value = rdata;
    check(rresp == 2'b00, "rresp not OKAY");
    #0.1 rready = 1'b0;
  endtask

  task automatic read_expect(input logic [11:0] address, input string what);
    logic [31:0] expected;
    logic [31:0] value;
    expected = model_read(address);
    axi_read(address, value);
    check(value == expected, $sformatf("%s: read 0x%03h gave 0x%08h, expected 0x%08h", what, address, value, expected));
  endtask

  // Values around the clamping limits
  logic [31:0] depth_values [9] = '{32'd0, 32'd1, 32'd7, 32'd127, 32'd128, 32'd129, 32'd255, 32'h100, 32'hFFFF_FF05};
  logic [31:0] timeout_values [9] = '{32'd0, 32'd95, 32'd96, 32'd97, 32'd255, 32'd256, 32'd257, 32'd511, 32'h200};

  // Take a write response and a read response that may come in any order
  task automatic wait_responses(output logic [31:0] value);
    bready = 1'b1;
    rready = 1'b1;
    fork
      begin
        do @(posedge clk); while (!bvalid);
        #0.1 bready = 1'b0;
      end
      begin
        do @(posedge clk); while (!rvalid);
        value = rdata;
        #0.1 rready = 1'b0;
      end
    join
  endtask

  // Every address of the map and a few unused ones
  logic [11:0] addresses [$];

  initial begin
    logic [31:0] value;
    logic [31:0] old_value;
    int          cycles;

    for (int address = 0; address < 12'h0DC; address += 4) begin
      addresses.push_back(12'(address));
    end
    addresses.push_back(12'h0DC);
    addresses.push_back(12'h001);
    addresses.push_back(12'h00A);
    addresses.push_back(12'h800);
    addresses.push_back(12'hFFC);
    model_reset();

    $display("regs: ready low in reset");
    repeat (3) @(negedge clk);
    check(!awready && !wready && !arready && !bvalid && !rvalid, "handshake high in reset");
    rst_n = 1'b1;
    awvalid = 1'b1;
    wvalid = 1'b1;
    arvalid = 1'b1;
    awaddr = 12'h008;
    wdata = 32'd77;
    araddr = 12'h008;
    cycles = 0;
    while (!(awready && wready && arready)) begin
      @(posedge clk);
      cycles++;
    end
    check(cycles <= 2, "transfer not taken at the second edge after reset");
    #0.1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    wait_responses(value);
    check(value == 32'd128, "read in the first cycle after reset, or read not before the write");
    model_write(12'h008, 32'd77);
    read_expect(12'h008, "write in the first cycle after reset");

    $display("regs: reset values");
    @(negedge clk);
    rst_n = 1'b0;
    repeat (2) @(negedge clk);
    rst_n = 1'b1;
    model_reset();
    @(negedge clk);
    check_committed("reset");
    foreach (addresses[index]) begin
      read_expect(addresses[index], "reset value");
    end

    $display("regs: clamping");
    foreach (depth_values[index]) begin
      axi_write(12'h008, depth_values[index]);
      read_expect(12'h008, "depth clamp");
    end
    foreach (timeout_values[index]) begin
      axi_write(12'h00C, timeout_values[index]);
      read_expect(12'h00C, "time-out clamp");
    end

    $display("regs: commit");
    axi_write(12'h008, 32'd33);
    axi_write(12'h00C, 32'd150);
    for (int region = 0; region < 8; region++) begin
      axi_write(12'(12'h040 + 8 * region), $urandom);
      axi_write(12'(12'h044 + 8 * region), $urandom);
    end
    check_committed("before commit");
    axi_write(12'h004, 32'hFFFF_FFFE);
    check_committed("commit with bit 0 low");
    axi_write(12'h004, 32'd1);
    check_committed("after commit");
    check(cfg_depth == 8'd33 && cfg_timeout == 9'd150, "commit did not copy the set");

    $display("regs: read-only and unused addresses");
    axi_write(12'h000, 32'h0);
    axi_write(12'h010, 32'hFFFF_FFFF);
    axi_write(12'h0C0, 32'hFFFF_FFFF);
    axi_write(12'h0DC, 32'hFFFF_FFFF);
    axi_write(12'h042, 32'hFFFF_FFFF);
    foreach (addresses[index]) begin
      read_expect(addresses[index], "after writes to read-only and unused addresses");
    end

    $display("regs: counters and status");
    for (int trial = 0; trial < 4; trial++) begin
      cnt_frame_err  = {$urandom, $urandom, $urandom, $urandom};
      cnt_overflow   = {$urandom, $urandom, $urandom, $urandom};
      cnt_late       = 16'($urandom);
      cnt_dup        = 16'($urandom);
      cnt_noslot     = 16'($urandom);
      cnt_timeout    = 16'($urandom);
      cnt_trunc      = 16'($urandom);
      cnt_bist_lost  = 16'($urandom);
      cnt_events_out = $urandom;
      bist_running   = 1'($urandom);
      bist_done      = 1'($urandom);
      bist_pass      = 1'($urandom);
      bist_fail      = 8'($urandom);
      for (int address = 12'h080; address <= 12'h0D8; address += 4) begin
        read_expect(12'(address), "counter");
      end
      read_expect(12'h010, "status");
    end

    $display("regs: a counter changes in the capture cycle");
    cnt_late = 16'd10;
    arvalid = 1'b1;
    araddr = 12'h0C0;
    rready = 1'b1;
    do @(posedge clk); while (!arready);
    #0.1 arvalid = 1'b0;
    @(posedge clk);
    #0.1 cnt_late = 16'd11;
    do @(posedge clk); while (!rvalid);
    check(rdata == 32'd10, "read did not return the value before the increment");
    #0.1 rready = 1'b0;

    $display("regs: write and read in one cycle");
    axi_write(12'h048, 32'h0155_0111);
    awvalid = 1'b1;
    wvalid = 1'b1;
    arvalid = 1'b1;
    awaddr = 12'h048;
    araddr = 12'h048;
    wdata = 32'h0022_0033;
    @(posedge clk);
    check(awready && wready && arready, "channels not ready together");
    #0.1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    wait_responses(value);
    check(value == 32'h0155_0111, "read in the write cycle did not return the value before the write");
    model_write(12'h048, 32'h0022_0033);
    read_expect(12'h048, "write after the simultaneous read");

    $display("regs: random traffic");
    for (int trial = 0; trial < 300; trial++) begin
      logic [11:0] address;
      address = addresses[$urandom_range(0, addresses.size() - 1)];
      if ($urandom_range(0, 9) == 0) begin
        address = 12'h004;
      end
      if ($urandom_range(0, 1) == 0) begin
        axi_write(address, $urandom);
      end else begin
        read_expect(address, "random traffic");
      end
      check_committed("random traffic");
    end

    $display("regs: reset in mid-transfer");
    awvalid = 1'b1;
    wvalid = 1'b1;
    awaddr = 12'h008;
    wdata = 32'd5;
    arvalid = 1'b1;
    araddr = 12'h000;
    @(posedge clk);
    #0.1;
    awvalid = 1'b0;
    wvalid = 1'b0;
    arvalid = 1'b0;
    @(posedge clk);
    #0.1 rst_n = 1'b0;
    @(posedge clk);
    #0.1;
    check(!awready && !wready && !arready && !bvalid && !rvalid, "handshake high in reset");
    repeat (7) @(posedge clk);
    #0.1;
    check(!awready && !wready && !arready && !bvalid && !rvalid, "handshake high in reset");
    rst_n = 1'b1;
    model_reset();
    @(posedge clk);
    #0.1;
    check(awready && wready && arready && !bvalid && !rvalid, "handshake after reset");
    check_committed("after reset in mid-transfer");
    foreach (addresses[index]) begin
      read_expect(addresses[index], "after reset in mid-transfer");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
