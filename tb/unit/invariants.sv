// Unit invariants bound into the RTL

`timescale 1ns/1ps

// Launch queue of the list output
module mrg_list_out_checks (
  input logic       clk,
  input logic       rst_n,
  input logic       launch_valid,
  input logic       queue_pop,
  input logic [2:0] queue_count
);

  bit reported = 0;

  // Report the first breach only, so that a broken unit does not flood the log
  always @(posedge clk) begin
    if (rst_n && !reported && launch_valid && queue_count >= 3'd4 && !queue_pop) begin
      reported = 1;
      mrg_bench_pkg::check_failed($sformatf("%m: a launch arrives with %0d records queued and none leaving",
                                            queue_count));
    end
  end

endmodule

// Reader completion in the slot table of the sequencer
module mrg_sequencer_checks (
  input logic        clk,
  input logic        rst_n,
  input logic        bist_state,
  input logic [3:0]  busy,
  input logic [2:0]  alloc_ptr,
  input logic [2:0]  release_ptr,
  input logic [7:0]  readers_done [4],
  input logic [7:0]  reader_done_valid,
  input logic [15:0] reader_done_slot
);

  bit    reported = 0;
  string where;

  initial where = $sformatf("%m");

  function automatic void breach(string message);
    if (reported)
      return;
    reported = 1;
    mrg_bench_pkg::check_failed({where, ": ", message});
  endfunction

  // Slot that reader r must finish next: the oldest held slot it has not finished
  function automatic int next_for_reader(int r);
    int used;
    int slot;
    used = int'(3'(alloc_ptr - release_ptr));
    for (int k = 0; k < used; k++) begin
      slot = int'(2'(release_ptr[1:0] + 2'(k)));
      if (!readers_done[slot][r])
        return slot;
    end
    return -1;
  endfunction

  always @(posedge clk) begin
    int used;
    int slot;
    bit gap;
    if (rst_n && !bist_state) begin
      used = int'(3'(alloc_ptr - release_ptr));

      // Check that idle slots hold no reader completion
      for (int s = 0; s < 4; s++)
        if (!busy[s] && readers_done[s] != 8'd0)
          breach($sformatf("idle slot %0d holds reader completions %b", s, readers_done[s]));

      // Check that each reader finishes the held slots in ring order
      for (int r = 0; r < 8; r++) begin
        gap = 0;
        for (int k = 0; k < used; k++) begin
          slot = int'(2'(release_ptr[1:0] + 2'(k)));
          if (!readers_done[slot][r])
            gap = 1;
          else if (gap)
            breach($sformatf("reader %0d has finished slot %0d ahead of an older slot", r, slot));
        end
      end

      // Check that each done names the slot that its reader works on
      for (int r = 0; r < 8; r++) begin
        if (reader_done_valid[r]) begin
          slot = int'(reader_done_slot[2*r +: 2]);
          if (!busy[slot])
            breach($sformatf("reader %0d finishes idle slot %0d", r, slot));
          else if (slot != next_for_reader(r))
            breach($sformatf("reader %0d finishes slot %0d, expected slot %0d", r, slot, next_for_reader(r)));
        end
      end
    end
  end

endmodule

// Frame done of the list output
module mrg_frame_done_checks (
  input logic         clk,
  input logic         rst_n,
  input logic         send_header,
  input logic [2:0]   head_tag,
  input logic         list_tvalid,
  input logic         list_tlast,
  input logic [127:0] list_tdata,
  input logic         frame_done_valid,
  input logic [2:0]   frame_done_tag
);

  bit         reported = 0;
  logic [2:0] frame_tag = 3'd0;
  bit         trailer_beat;
  string      kind;
  string      where;

  initial where = $sformatf("%m");

  function automatic void breach(string message);
    if (reported)
      return;
    reported = 1;
    mrg_bench_pkg::check_failed({where, ": ", message});
  endfunction

  always @(posedge clk) begin
    if (rst_n) begin
      trailer_beat = list_tvalid && list_tlast;
      kind = list_tdata[49] ? "an aborted trailer beat" : "a trailer beat";

      // Check that the frame done comes in the cycle of the trailer beat
      if (trailer_beat && !frame_done_valid)
        breach($sformatf("%s leaves without a frame done", kind));
      else if (frame_done_valid && !trailer_beat)
        breach("a frame done comes without a trailer beat");

      // Check that the frame done names the slot of the frame's header
      if (frame_done_valid && frame_done_tag != frame_tag)
        breach($sformatf("a frame done names tag %0d, the frame's header was sent for tag %0d",
                         frame_done_tag, frame_tag));

      // Note the tag of each frame as its header is sent
      if (send_header)
        frame_tag <= head_tag;
    end
  end

endmodule

bind mrg_list_out mrg_list_out_checks u_list_out_checks (
  .clk          (clk),
  .rst_n        (rst_n),
  .launch_valid (launch_valid),
  .queue_pop    (queue_pop),
  .queue_count  (queue_count)
);

bind mrg_sequencer mrg_sequencer_checks u_sequencer_checks (
  .clk               (clk),
  .rst_n             (rst_n),
  .bist_state        (bist_state),
  .busy              (busy),
  .alloc_ptr         (alloc_ptr),
  .release_ptr       (release_ptr),
  .readers_done      (readers_done),
  .reader_done_valid (reader_done_valid),
  .reader_done_slot  (reader_done_slot)
);

bind mrg_list_out mrg_frame_done_checks u_frame_done_checks (
  .clk              (clk),
  .rst_n            (rst_n),
  .send_header      (send_header),
  .head_tag         (head_tag),
  .list_tvalid      (list_tvalid),
  .list_tlast       (list_tlast),
  .list_tdata       (list_tdata),
  .frame_done_valid (frame_done_valid),
  .frame_done_tag   (frame_done_tag)
);
