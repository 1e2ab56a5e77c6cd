// Top smoke test

`timescale 1ns/1ps

module top_smoke_tb;

  localparam int EVENTS = 12;
  localparam int WORKLOAD_EVENTS = 64;
  localparam int WATCHDOG_CYCLES = 20000;

  // Clocks, register clock on every other core edge
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  int   cycle = 0;

  always #0.41667 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
    reg_clk <= ~reg_clk;
  end

  // Block under test
  logic [7:0]   rgn_tvalid = '0;
  logic [7:0]   rgn_tuser = '0;
  logic [7:0]   rgn_tlast = '0;
  logic [511:0] rgn_tdata = '0;
  logic         list_tvalid;
  logic         list_tuser;
  logic         list_tlast;
  logic [127:0] list_tdata;
  logic         axil_awready;
  logic         axil_wready;
  logic         axil_bvalid;
  logic [1:0]   axil_bresp;
  logic         axil_arready;
  logic         axil_rvalid;
  logic [31:0]  axil_rdata;
  logic [1:0]   axil_rresp;
  logic         tdo;
  logic         tdo_en;
  logic [15:0]  scan_out;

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
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_awaddr  (12'd0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_wdata   (32'd0),
    .axil_wstrb   (4'd0),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b1),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_araddr  (12'd0),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b1),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .tck          (1'b0),
    .tms          (1'b1),
    .tdi          (1'b0),
    .trst_n       (1'b0),
    .tdo          (tdo),
    .tdo_en       (tdo_en),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // Expected events: sorted candidates and the cycle of the last trailer
  logic [63:0] expected [WORKLOAD_EVENTS][$];
  int          last_trailer [WORKLOAD_EVENTS];
  logic        truncated [WORKLOAD_EVENTS];
  int          errors = 0;
  int          worst_latency = 0;

  // Send one region's frame for an event, words back to back
  task automatic send_frame(input int region, input int event_number, input logic [63:0] words [$]);
    @(posedge clk);
    rgn_tvalid[region] <= 1'b1;
    rgn_tuser[region] <= 1'b1;
    rgn_tlast[region] <= 1'b0;
    rgn_tdata[64*region +: 64] <= 64'(event_number);
    foreach (words[i]) begin
      @(posedge clk);
      rgn_tuser[region] <= 1'b0;
      rgn_tdata[64*region +: 64] <= words[i];
    end
    @(posedge clk);
    rgn_tuser[region] <= 1'b0;
    rgn_tlast[region] <= 1'b1;
    rgn_tdata[64*region +: 64] <= 64'(words.size());
    @(posedge clk);
    rgn_tvalid[region] <= 1'b0;
    rgn_tlast[region] <= 1'b0;
  endtask

  // Build and send one event from all regions, with a small skew
  task automatic send_event(input int index, input int max_count, input bit full = 1'b0);
    logic [63:0] words [8][$];
    logic [63:0] all [$];
    int          latest;
    for (int r = 0; r < 8; r++) begin
      int count;
      logic [15:0] pt;
      count = full ? max_count : $urandom_range(0, max_count);
      pt = 16'hFFFF;
      for (int i = 0; i < count; i++) begin
        logic [63:0] word;
        pt = full ? 16'($urandom_range(0, 65535)) : pt - 16'($urandom_range(1, 1500));
        word = {pt, 20'($urandom()), 28'($urandom())};
        words[r].push_back(word);
        all.push_back(word);
      end
      words[r].rsort() with (item[63:48]);
    end
    all.rsort() with (item[63:48]);
    truncated[index] = all.size() > 128;
    while (all.size() > 128) begin
      void'(all.pop_back());
    end
    expected[index] = all;
    fork
      begin : region_senders
        for (int r = 0; r < 8; r++) begin
          automatic int region = r;
          automatic int skew = $urandom_range(0, 3);
          fork
            begin
              repeat (skew) @(posedge clk);
              send_frame(region, 4 * index + 1, words[region]);
            end
          join_none
        end
        wait fork;
      end
    join
    latest = cycle;
    last_trailer[index] = latest;
  endtask

  // Check each list frame against the expected event
  int          frame_index = 0;
  logic [63:0] received [$];
  int          first_beat_cycle;
  int          previous_trailer = 0;
  int          first_header = -1;
  int          last_header = 0;
  logic [7:0]  frame_event;

  always @(posedge clk) begin
    if (rst_n && list_tvalid && !$test$plusargs("errors")) begin
      if (list_tuser) begin
        received.delete();
        first_beat_cycle = -1;
        frame_event = list_tdata[7:0];
        if (first_header < 0) begin
          first_header = cycle;
        end
        last_header = cycle;
        $display("frame %0d: header event %0d depth %0d at cycle %0d", frame_index, list_tdata[7:0],
                 list_tdata[15:8], cycle);
      end else if (list_tlast) begin
        int count;
        count = int'(list_tdata[15:0]);
        $display("frame %0d: trailer count %0d missing %02h overflow %02h frame_err %02h trunc %0d abort %0d",
                 frame_index, count, list_tdata[23:16], list_tdata[31:24], list_tdata[39:32],
                 list_tdata[48], list_tdata[49]);
        if (frame_event != 8'(4 * frame_index + 1)) begin
          $display("ERROR: frame %0d carries event %0d", frame_index, frame_event);
          errors++;
        end
        if (count != expected[frame_index].size() || received.size() != count) begin
          $display("ERROR: frame %0d count %0d, received %0d, expected %0d", frame_index, count,
                   received.size(), expected[frame_index].size());
          errors++;
        end
        for (int i = 0; i < received.size() && i < expected[frame_index].size(); i++) begin
          if (received[i][63:48] != expected[frame_index][i][63:48]) begin
            $display("ERROR: frame %0d candidate %0d is %h, expected %h", frame_index, i, received[i],
                     expected[frame_index][i]);
            errors++;
            break;
          end
        end
        if ((list_tdata[47:16] != 32'd0) || (list_tdata[49] != 1'b0) || (list_tdata[48] != truncated[frame_index])) begin
          $display("ERROR: frame %0d has flags set", frame_index);
          errors++;
        end
        frame_index++;
        previous_trailer = cycle;
      end else begin
        if (first_beat_cycle < 0) begin
          int latency;
          first_beat_cycle = cycle;
          latency = cycle - ((last_trailer[frame_index] > previous_trailer) ? last_trailer[frame_index]
                                                                            : previous_trailer);
          $display("frame %0d: first candidate after %0d cycles", frame_index, latency);
          if (latency > worst_latency) begin
            worst_latency = latency;
          end
        end
        received.push_back(list_tdata[127:64]);
        if (received.size() < expected[frame_index].size()) begin
          received.push_back(list_tdata[63:0]);
        end else if (list_tdata[63:0] != 64'd0) begin
          $display("ERROR: frame %0d low half of the last beat is not zero", frame_index);
          errors++;
        end
      end
    end
  end


  // Send a list of raw words on one region: {tuser, tlast, data}
  task automatic send_raw(input int region, input logic [65:0] words [$]);
    foreach (words[i]) begin
      @(posedge clk);
      rgn_tvalid[region] <= 1'b1;
      {rgn_tuser[region], rgn_tlast[region], rgn_tdata[64*region +: 64]} <= words[i];
    end
    @(posedge clk);
    rgn_tvalid[region] <= 1'b0;
    rgn_tuser[region] <= 1'b0;
    rgn_tlast[region] <= 1'b0;
  endtask

  function automatic logic [65:0] header_word(input int event_number);
    return {2'b10, 64'(event_number)};
  endfunction

  function automatic logic [65:0] trailer_word(input int count, input logic [7:0] flags);
    return {2'b01, 40'd0, flags, 16'(count)};
  endfunction

  function automatic logic [65:0] data_word(input logic [15:0] pt);
    return {2'b00, pt, 48'h0000_1234_5678};
  endfunction

  // Wait for the next list trailer and return it
  logic [127:0] last_trailer_beat;
  int           trailers_seen = 0;

  always @(posedge clk) begin
    if (rst_n && list_tvalid && list_tlast) begin
      last_trailer_beat = list_tdata;
      trailers_seen++;
    end
  end

  task automatic expect_frame(input string name, input int count, input logic [7:0] missing,
                              input logic [7:0] frame_err);
    int seen;
    seen = trailers_seen;
    for (int waited = 0; waited < 2000 && trailers_seen == seen; waited++) begin
      @(posedge clk);
    end
    if (trailers_seen == seen) begin
      $display("ERROR: %s: no list frame", name);
      errors++;
    end else begin
      $display("%s: count %0d missing %02h frame_err %02h", name, last_trailer_beat[15:0],
               last_trailer_beat[23:16], last_trailer_beat[39:32]);
      if ((last_trailer_beat[15:0] != 16'(count)) || (last_trailer_beat[23:16] != missing)
          || (last_trailer_beat[39:32] != frame_err)) begin
        $display("ERROR: %s: expected count %0d missing %02h frame_err %02h", name, count, missing, frame_err);
        errors++;
      end
    end
  endtask

  task automatic expect_counter(input string name, input int value, input int expected_value);
    $display("%s = %0d", name, value);
    if (value != expected_value) begin
      $display("ERROR: %s expected %0d", name, expected_value);
      errors++;
    end
  endtask

  // Error cases, one after another
  task automatic run_errors();
    logic [65:0] frame [$];

    // Region 3 silent: launched by time-out, region 3 missing
    $display("time-out with a silent region");
    for (int r = 0; r < 8; r++) begin
      if (r != 3) begin
        automatic int region = r;
        fork
          send_raw(region, '{header_word(1), data_word(16'(1000 + region)), data_word(16'(900 + region)),
                             trailer_word(2, 8'd0)});
        join_none
      end
    end
    expect_frame("silent region", 14, 8'h08, 8'h00);
    expect_counter("TIMEOUT_EVENTS", int'(dut.cnt_timeout), 1);

    // Duplicate, wrong count and a header with tlast
    $display("duplicate, count mismatch, header with tlast");
    for (int r = 0; r < 8; r++) begin
      automatic int region = r;
      fork
        begin
          if (region == 6) begin
            send_raw(region, '{{2'b11, 64'd5}});
          end else if (region == 1) begin
            send_raw(region, '{header_word(5), data_word(16'd700), trailer_word(3, 8'd0)});
          end else if (region == 5) begin
            send_raw(region, '{header_word(5), data_word(16'd705), trailer_word(1, 8'd0),
                               header_word(5), data_word(16'd704), trailer_word(1, 8'd0)});
          end else begin
            send_raw(region, '{header_word(5), data_word(16'(710 + region)), trailer_word(1, 8'h10)});
          end
        end
      join_none
    end
    expect_frame("errors", 7, 8'h00, 8'h42);
    expect_counter("DUP_FRAMES", int'(dut.cnt_dup), 1);
    expect_counter("FRAME_ERR[1]", int'(dut.cnt_frame_err[31:16]), 1);
    expect_counter("FRAME_ERR[6]", int'(dut.cnt_frame_err[111:96]), 1);
    if (last_trailer_beat[47:40] != 8'h10) begin
      $display("ERROR: layer-1 flags %02h", last_trailer_beat[47:40]);
      errors++;
    end

    // A late frame of an event already sent
    $display("late frame");
    send_raw(2, '{header_word(1), data_word(16'd50), trailer_word(1, 8'd0)});
    repeat (20) @(posedge clk);
    expect_counter("LATE_FRAMES", int'(dut.cnt_late), 1);

    // Region 7 open at the time-out: its frame is cancelled
    $display("frame cancelled at launch");
    for (int r = 0; r < 7; r++) begin
      automatic int region = r;
      fork
        send_raw(region, '{header_word(9), data_word(16'(600 + region)), trailer_word(1, 8'd0)});
      join_none
    end
    send_raw(7, '{header_word(9), data_word(16'd650)});
    expect_frame("cancelled", 7, 8'h80, 8'h00);
    send_raw(7, '{data_word(16'd640), trailer_word(2, 8'd0)});
    repeat (5) @(posedge clk);
    expect_counter("LATE_FRAMES", int'(dut.cnt_late), 2);
    expect_counter("FRAME_ERR[7]", int'(dut.cnt_frame_err[127:112]), 0);
    send_raw(7, '{data_word(16'd640)});
    repeat (5) @(posedge clk);
    expect_counter("FRAME_ERR[7]", int'(dut.cnt_frame_err[127:112]), 1);

    // BIST run with an event pending
    $display("BIST run against a pending event");
    for (int r = 0; r < 7; r++) begin
      automatic int region = r;
      fork
        send_raw(region, '{header_word(13), data_word(16'(500 + region)), trailer_word(1, 8'd0)});
      join_none
    end
    repeat (10) @(posedge clk);
    force dut.u_mbist.bist_request = 1'b1;
    wait (dut.bist_done);
    release dut.u_mbist.bist_request;
    repeat (10) @(posedge clk);
    $display("BIST pass %b fail %02h", dut.bist_pass, dut.bist_fail);
    if (!dut.bist_pass) begin
      errors++;
    end
    expect_counter("BIST_LOST", int'(dut.cnt_bist_lost), 1);
    for (int r = 0; r < 8; r++) begin
      automatic int region = r;
      fork
        send_raw(region, '{header_word(3), data_word(16'(400 + region)), trailer_word(1, 8'd0)});
      join_none
    end
    expect_frame("after BIST", 8, 8'h00, 8'h00);
  endtask

  // Stimulus
  initial begin
    repeat (10) @(posedge clk);
    rst_n <= 1'b1;
    reg_rst_n <= 1'b1;
    repeat (20) @(posedge clk);
    if ($test$plusargs("errors")) begin
      run_errors();
    end else if ($test$plusargs("workload")) begin
      int start;
      int interval;
      if (!$value$plusargs("interval=%d", interval)) begin
        interval = 96;
      end
      $display("sending %0d full events, one every %0d cycles", WORKLOAD_EVENTS, interval);
      start = cycle;
      for (int e = 0; e < WORKLOAD_EVENTS; e++) begin
        while (cycle < start + interval * e) begin
          @(posedge clk);
        end
        send_event(e, 32, 1'b1);
      end
      repeat (600) @(posedge clk);
      if (frame_index != WORKLOAD_EVENTS) begin
        $display("ERROR: %0d frames of %0d", frame_index, WORKLOAD_EVENTS);
        errors++;
      end
      $display("mean period %0.2f cycles", real'(last_header - first_header) / real'(WORKLOAD_EVENTS - 1));
      $display("worst latency %0d cycles", worst_latency);
    end else begin
      $display("sending %0d events", EVENTS);
      for (int e = 0; e < EVENTS; e++) begin
        send_event(e, (e < 4) ? 3 : (e < 8) ? 12 : 32);
        repeat ($urandom_range(5, 60)) @(posedge clk);
      end
      repeat (400) @(posedge clk);
      if (frame_index != EVENTS) begin
        $display("ERROR: %0d frames of %0d", frame_index, EVENTS);
        errors++;
      end
      $display("worst latency %0d cycles", worst_latency);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("BENCH FAIL (watchdog)");
    $finish;
  end

endmodule
