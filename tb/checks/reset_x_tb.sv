// Reset from unknown state

`timescale 1ns/1ps

module reset_x_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b1;
  logic         reg_clk = 1'b0;
  logic         reg_rst_n = 1'b1;
  logic [7:0]   rgn_tvalid = '0;
  logic [7:0]   rgn_tuser = '0;
  logic [7:0]   rgn_tlast = '0;
  logic [511:0] rgn_tdata = '0;
  logic         list_tvalid;
  logic         list_tuser;
  logic         list_tlast;
  logic [127:0] list_tdata;
  logic         axil_awvalid = 1'b0;
  logic         axil_awready;
  logic [11:0]  axil_awaddr = '0;
  logic         axil_wvalid = 1'b0;
  logic         axil_wready;
  logic [31:0]  axil_wdata = '0;
  logic [3:0]   axil_wstrb = '0;
  logic         axil_bvalid;
  logic         axil_bready = 1'b0;
  logic [1:0]   axil_bresp;
  logic         axil_arvalid = 1'b0;
  logic         axil_arready;
  logic [11:0]  axil_araddr = '0;
  logic         axil_rvalid;
  logic         axil_rready = 1'b0;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         tck = 1'b0;
  logic         tms = 1'b1;
  logic         tdi = 1'b0;
  logic         trst_n = 1'b1;
  logic         tdo;
  logic         tdo_en;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  komatiite_mrg dut (.*);

  // Clocks: reg_clk rises on every other rising edge of clk, and tck runs
  // at 50 MHz unless the run stops it
  localparam real CLK_HALF = 0.41667;
  bit tck_stopped;
  always #(CLK_HALF) clk = ~clk;
  always @(posedge clk) reg_clk <= ~reg_clk;
  initial begin
    tck_stopped = $test$plusargs("tck_stopped");
    if (!tck_stopped) begin
      #3.3;
      forever #10 tck = ~tck;
    end
  end

  // Domains whose reset has acted, and what was seen unknown since. The
  // interface holds list_tvalid and the register handshakes low from the
  // second edge, and the other outputs follow once the domain's flops have
  // taken the synchronized reset at the third.
  bit core_valid_known;
  bit core_known;
  bit register_known;
  bit tap_known;
  int unknown_count;

  task automatic report(string name, logic value);
    if ($isunknown(value)) begin
      unknown_count++;
      if (unknown_count <= 20) begin
        $display("RESET X unknown %s at %0.3f ns", name, $realtime);
      end
    end
  endtask

  // Check the outputs of every domain that has been reset, between edges
  always @(negedge clk) begin
    if (core_valid_known) begin
      report("list_tvalid", list_tvalid);
    end
    if (core_known) begin
      report("list_tuser", list_tuser);
      report("list_tlast", list_tlast);
    end
    if (register_known) begin
      report("axil_awready", axil_awready);
      report("axil_wready", axil_wready);
      report("axil_bvalid", axil_bvalid);
      report("axil_arready", axil_arready);
      report("axil_rvalid", axil_rvalid);
    end
    if (tap_known) begin
      report("tdo_en", tdo_en);
    end
  end

  // Hold a reset low for its minimum length
  task automatic core_reset();
    if (rst_n) begin
      @(negedge clk);
      rst_n = 1'b0;
    end
    $display("RESET X rst_n low at %0.3f ns", $realtime);
    repeat (2) @(posedge clk);
    #0.1;
    core_valid_known = 1'b1;
    @(posedge clk);
    #0.1;
    core_known = 1'b1;
    repeat (5) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic register_reset();
    if (reg_rst_n) begin
      @(negedge reg_clk);
      reg_rst_n = 1'b0;
    end
    $display("RESET X reg_rst_n low at %0.3f ns", $realtime);
    repeat (2) @(posedge reg_clk);
    #0.1;
    register_known = 1'b1;
    repeat (6) @(posedge reg_clk);
    @(negedge reg_clk);
    reg_rst_n = 1'b1;
  endtask

  // trst_n acts without tck, so its domain is known once it has settled
  task automatic tap_reset(bit keep_low);
    trst_n = 1'b0;
    $display("RESET X trst_n low at %0.3f ns%s", $realtime, tck_stopped ? ", tck stopped" : "");
    #1;
    tap_known = 1'b1;
    #19;
    if (!keep_low) begin
      @(negedge tck);
      #2;
      trst_n = 1'b1;
    end
  endtask

  string order = "staggered";

  initial begin
    void'($value$plusargs("order=%s", order));
    $display("RESET X start: order %s, tck %s", order, tck_stopped ? "stopped" : "running");

    // Let every domain run from unknown state first, except at power-on,
    // where every reset is low before the first edge
    if (order == "power-on") begin
      rst_n = 1'b0;
      reg_rst_n = 1'b0;
      fork
        core_reset();
        register_reset();
        tap_reset(tck_stopped);
      join
    end else if (order == "together") begin
      repeat (5) @(posedge clk);
      fork
        core_reset();
        register_reset();
        tap_reset(tck_stopped);
      join
    end else begin
      // Reset the TAP first, because its BIST request reaches the core and
      // is unknown until trst_n
      repeat (5) @(posedge clk);
      tap_reset(tck_stopped);
      repeat (20) @(posedge clk);
      core_reset();
      repeat (20) @(posedge clk);
      register_reset();
    end

    // Run idle after every release
    repeat (400) @(posedge clk);
    if (!core_valid_known || !core_known || !register_known || !tap_known) begin
      $error("a reset was never applied");
    end
    $display("RESET X checked until %0.3f ns, %0d unknown samples", $realtime, unknown_count);
    if (unknown_count != 0) begin
      $error("control outputs were unknown after their reset");
    end
    $display("RESET X DONE");
    $finish;
  end

endmodule
