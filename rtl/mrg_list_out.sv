// List output framing

module mrg_list_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_en,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [64:0]  in_hi,
  input  logic [64:0]  in_lo,
  input  logic         in_last,
  input  logic [2:0]   in_tag,

  input  logic         launch_valid,
  input  logic [2:0]   launch_tag,
  input  logic [7:0]   launch_event,
  input  logic [7:0]   launch_depth,
  input  logic [7:0]   launch_count,
  input  logic [7:0]   launch_missing,
  input  logic [7:0]   launch_overflow,
  input  logic [7:0]   launch_frame_err,
  input  logic [7:0]   launch_l1_err,
  input  logic         launch_truncated,
  input  logic         abort,
  input  logic         tree_clear,

  output logic         frame_done_valid,
  output logic [2:0]   frame_done_tag,
  output logic         flush_valid,
  output logic [2:0]   flush_tag,
  output logic [31:0]  events_out,

  output logic         list_tvalid,
  output logic         list_tuser,
  output logic         list_tlast,
  output logic [127:0] list_tdata
);

  localparam int QUEUE_DEPTH = 4;

  // Launch record: tag, event, depth, count, missing, overflow, framing error, layer-1 error,
  // truncated
  localparam int RECORD_WIDTH = 60;

  // Clock gate
  logic gated_clk;
  logic clock_enable;

  mrg_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_en   (test_en),
    .gated_clk (gated_clk)
  );

  // Launch queue, head in entry 0
  logic [QUEUE_DEPTH-1:0][RECORD_WIDTH-1:0] queue;
  logic [2:0]                               queue_count;
  logic [RECORD_WIDTH-1:0]                  launch_record;

  assign launch_record = {launch_tag, launch_event, launch_depth, launch_count, launch_missing,
                          launch_overflow, launch_frame_err, launch_l1_err, launch_truncated};

  // Fields of the head record
  logic [2:0] head_tag;
  logic [7:0] head_event;
  logic [7:0] head_depth;
  logic [7:0] head_count;
  logic [7:0] head_missing;
  logic [7:0] head_overflow;
  logic [7:0] head_frame_err;
  logic [7:0] head_l1_err;
  logic       head_truncated;

  assign {head_tag, head_event, head_depth, head_count, head_missing, head_overflow,
          head_frame_err, head_l1_err, head_truncated} = queue[0];

  // Frame state
  logic       frame_open;
  logic [7:0] sent;
  logic       drop_active;
  logic [2:0] drop_tag;
  logic       trailer_due;
  logic       one_left;

  assign trailer_due = frame_open & (sent == head_count);
  assign one_left = (head_count - sent) == 8'd1;

  // Take pairs of the open frame, and pairs of a closed event to drop them
  logic take_data;
  logic take_drop;
  logic data_ready;
  logic drop_ready;

  assign data_ready = frame_open & ~trailer_due & ~abort & (in_tag == head_tag);
  assign drop_ready = drop_active & (in_tag == drop_tag);
  assign in_ready = rst_n & ~tree_clear & (data_ready | drop_ready);
  assign take_data = in_valid & in_ready & data_ready;
  assign take_drop = in_valid & in_ready & ~data_ready;

  // Pick the beat
  logic       send_header;
  logic       send_trailer;
  logic       send_abort;
  logic [7:0] sent_next;
  logic       count_reached;
  logic       flush_now;

  assign send_header = ~frame_open & (queue_count != 3'd0) & ~abort & ~tree_clear;
  assign send_trailer = trailer_due & ~abort & ~tree_clear;
  assign send_abort = frame_open & abort;
  assign sent_next = sent + (one_left ? 8'd1 : 8'd2);
  assign count_reached = take_data & (sent_next == head_count);

  // Flush once the frame has all its pairs and the stream goes on, or at the header when the
  // frame takes none
  assign flush_now = (count_reached & ~in_last) | (send_header & (head_count == 8'd0));

  // Queue update
  logic       queue_pop;
  logic       queue_push;
  logic [2:0] count_after_pop;

  assign queue_pop = send_trailer;
  assign queue_push = launch_valid & (queue_count != 3'(QUEUE_DEPTH) | queue_pop);
  assign count_after_pop = queue_count - 3'(queue_pop);

  // Gate the launch records on a push or a pop
  logic queue_enable;
  logic queue_clk;

  assign queue_enable = ~rst_n | queue_push | queue_pop;

  mrg_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (queue_enable),
    .test_en   (test_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!rst_n || tree_clear || abort) begin
      queue_count <= 3'd0;
    end else begin
      queue_count <= count_after_pop + 3'(queue_push);
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_queue
    logic [RECORD_WIDTH-1:0] shifted;

    if (entry < QUEUE_DEPTH - 1) begin : g_shift
      assign shifted = queue_pop ? queue[entry+1] : queue[entry];
    end else begin : g_top
      assign shifted = queue[entry];
    end

    always_ff @(posedge queue_clk) begin
      if (!rst_n) begin
        queue[entry] <= '0;
      end else if (queue_push && count_after_pop == 3'(entry)) begin
        queue[entry] <= launch_record;
      end else begin
        queue[entry] <= shifted;
      end
    end
  end

  // Frame and drop state
  always_ff @(posedge gated_clk) begin
    if (!rst_n || tree_clear) begin
      frame_open <= 1'b0;
      sent <= 8'd0;
    end else if (send_abort || send_trailer) begin
      frame_open <= 1'b0;
      sent <= 8'd0;
    end else if (send_header) begin
      frame_open <= 1'b1;
      sent <= 8'd0;
    end else if (take_data) begin
      sent <= sent_next;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n || tree_clear) begin
      drop_active <= 1'b0;
      drop_tag <= 3'd0;
    end else if (flush_now) begin
      drop_active <= 1'b1;
      drop_tag <= head_tag;
    end else if ((take_drop && in_last) || take_data) begin
      drop_active <= 1'b0;
    end
  end

  // Flush and frame done, one cycle each
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      flush_valid <= 1'b0;
      frame_done_valid <= 1'b0;
    end else begin
      flush_valid <= flush_now;
      frame_done_valid <= send_trailer | send_abort;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      flush_tag <= 3'd0;
      frame_done_tag <= 3'd0;
    end else begin
      if (flush_now) begin
        flush_tag <= head_tag;
      end
      if (send_trailer || send_abort) begin
        frame_done_tag <= head_tag;
      end
    end
  end

  // Count frames sent, on a gate of its own
  logic count_enable;
  logic count_clk;

  assign count_enable = ~rst_n | send_trailer | send_abort;

  mrg_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (count_enable),
    .test_en   (test_en),
    .gated_clk (count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!rst_n) begin
      events_out <= 32'd0;
    end else begin
      events_out <= events_out + 32'd1;
    end
  end

  // Output beat register
  logic [127:0] header_data;
  logic [127:0] trailer_data;
  logic [127:0] pair_data;
  logic [7:0]   depth_field;

  // Depth 128 reads as 0 in the 8-bit header field
  assign depth_field = head_depth[7] ? 8'd0 : head_depth;
  assign header_data = {111'd0, |head_missing, depth_field, head_event};
  assign trailer_data = {78'd0, send_abort, head_truncated, head_l1_err, head_frame_err,
                         head_overflow, head_missing, 8'd0, sent};
  assign pair_data = {in_hi[63:0], one_left ? 64'd0 : in_lo[63:0]};

  logic beat_valid;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      list_tuser <= 1'b0;
      list_tlast <= 1'b0;
    end else begin
      beat_valid <= send_header | send_trailer | send_abort | take_data;
      list_tuser <= send_header;
      list_tlast <= send_trailer | send_abort;
    end
  end

  // Gate the beat data on a beat, so that a data beat is the only case left below
  logic beat_enable;
  logic beat_clk;

  assign beat_enable = ~rst_n | send_header | send_trailer | send_abort | take_data;

  mrg_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (beat_enable),
    .test_en   (test_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    if (!rst_n) begin
      list_tdata <= '0;
    end else if (send_header) begin
      list_tdata <= header_data;
    end else if (send_trailer || send_abort) begin
      list_tdata <= trailer_data;
    end else begin
      list_tdata <= pair_data;
    end
  end

  // Gate the valid with the unit's reset, so that it falls as soon as the synchronized reset
  // does and not one edge later
  assign list_tvalid = beat_valid & rst_n;

  // Run the clock while anything can change
  assign clock_enable = ~rst_n
                      | tree_clear
                      | abort
                      | launch_valid
                      | (queue_count != 3'd0)
                      | in_valid
                      | drop_active
                      | beat_valid
                      | flush_valid
                      | frame_done_valid;

endmodule
