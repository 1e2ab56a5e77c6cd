// Clock duty of register groups

`timescale 1ns/1ps

// Count the edges at which a group takes a new value
module clock_duty_change #(
  parameter int    WIDTH = 1,
  parameter string NAME  = ""
) (
  input logic             clk,
  input logic [WIDTH-1:0] value
);

  longint unsigned edges = 0;
  longint unsigned changes = 0;
  logic [WIDTH-1:0] previous;

  always @(posedge clk) begin
    edges++;
    if (edges > 1 && value !== previous) begin
      changes++;
    end
    previous = value;
  end

  final begin
    $display("DUTY %m %s change %0d %0d %0.4f", NAME, changes, edges,
             edges == 0 ? 0.0 : real'(changes) / real'(edges));
  end

endmodule

// Count the edges at which a gate enable is high
module clock_duty_level #(
  parameter string NAME = ""
) (
  input logic clk,
  input logic level
);

  longint unsigned edges = 0;
  longint unsigned highs = 0;

  always @(posedge clk) begin
    edges++;
    if (level === 1'b1) begin
      highs++;
    end
  end

  final begin
    $display("DUTY %m %s enable %0d %0d %0.4f", NAME, highs, edges,
             edges == 0 ? 0.0 : real'(highs) / real'(edges));
  end

endmodule

// Merge node groups
bind mrg_merge_node clock_duty_level #(.NAME("node_gate")) u_duty_node_gate (
  .clk (clk), .level (clock_enable));
bind mrg_merge_node clock_duty_level #(.NAME("fifo_a_gate")) u_duty_fifo_a_gate (
  .clk (clk), .level (g_input[0].fifo_enable));
bind mrg_merge_node clock_duty_level #(.NAME("fifo_b_gate")) u_duty_fifo_b_gate (
  .clk (clk), .level (g_input[1].fifo_enable));
bind mrg_merge_node clock_duty_level #(.NAME("merge_gate")) u_duty_merge_gate (
  .clk (clk), .level (merge_enable));
bind mrg_merge_node clock_duty_level #(.NAME("output_gate")) u_duty_output_gate (
  .clk (clk), .level (output_enable));
bind mrg_merge_node clock_duty_level #(.NAME("skid_gate")) u_duty_skid_gate (
  .clk (clk), .level (skid_enable));
bind mrg_merge_node clock_duty_change #(.WIDTH(134 * NODE_FIFO_DEPTH), .NAME("fifo_a")) u_duty_fifo_a (
  .clk (clk), .value ({fifo_hi[0], fifo_lo[0], fifo_last[0], fifo_tag[0]}));
bind mrg_merge_node clock_duty_change #(.WIDTH(134 * NODE_FIFO_DEPTH), .NAME("fifo_b")) u_duty_fifo_b (
  .clk (clk), .value ({fifo_hi[1], fifo_lo[1], fifo_last[1], fifo_tag[1]}));
bind mrg_merge_node clock_duty_change #(.WIDTH(2 * NODE_FIFO_DEPTH + 2 * $clog2(NODE_FIFO_DEPTH + 1) + 18), .NAME("control")) u_duty_control (
  .clk (clk), .value ({fifo_keep, fifo_count, in_ready, drop_mask}));
bind mrg_merge_node clock_duty_change #(.WIDTH(6), .NAME("event")) u_duty_event (
  .clk (clk), .value ({event_open, ended, event_tag}));
bind mrg_merge_node clock_duty_change #(.WIDTH(34), .NAME("tail")) u_duty_tail (
  .clk (clk), .value (tail));
bind mrg_merge_node clock_duty_change #(.WIDTH(130), .NAME("held")) u_duty_held (
  .clk (clk), .value ({held_hi, held_lo}));
bind mrg_merge_node clock_duty_change #(.WIDTH(136), .NAME("output")) u_duty_output (
  .clk (clk), .value ({out_valid, skid_valid, out_hi, out_lo, out_last, out_tag}));
bind mrg_merge_node clock_duty_change #(.WIDTH(134), .NAME("skid")) u_duty_skid (
  .clk (clk), .value ({skid_hi, skid_lo, skid_last, skid_tag}));

// Region front end groups
bind mrg_region_in clock_duty_change #(.WIDTH(64), .NAME("in_data")) u_duty_in_data (
  .clk (clk), .value (in_data));
bind mrg_region_in clock_duty_change #(.WIDTH(160), .NAME("bounds")) u_duty_bounds (
  .clk (clk), .value ({bounds[0], bounds[1], bounds[2], bounds[3]}));
bind mrg_region_in clock_duty_change #(.WIDTH(33), .NAME("frame")) u_duty_frame (
  .clk (clk), .value ({state, pending, pending_close, slot, word_count, survivors, overflow}));
bind mrg_region_in clock_duty_change #(.WIDTH(15), .NAME("fill")) u_duty_fill (
  .clk (clk), .value ({fill_valid, fill_slot, fill_count}));
bind mrg_region_in clock_duty_change #(.WIDTH(32), .NAME("counters")) u_duty_counters (
  .clk (clk), .value ({frame_err_count, overflow_count}));
bind mrg_region_in clock_duty_level #(.NAME("slot_0_free")) u_duty_slot_0_free (
  .clk (clk), .level (slot_free[0]));
bind mrg_region_in clock_duty_level #(.NAME("count_gate")) u_duty_count_gate (
  .clk (clk), .level (count_enable));
bind mrg_region_in clock_duty_level #(.NAME("error_gate")) u_duty_error_gate (
  .clk (clk), .level (error_enable));
bind mrg_region_in clock_duty_level #(.NAME("write_gate")) u_duty_write_gate (
  .clk (clk), .level (write));

// List output groups
bind mrg_list_out clock_duty_level #(.NAME("unit_gate")) u_duty_unit_gate (
  .clk (clk), .level (clock_enable));
bind mrg_list_out clock_duty_level #(.NAME("queue_gate")) u_duty_queue_gate (
  .clk (clk), .level (queue_enable));
bind mrg_list_out clock_duty_level #(.NAME("beat_gate")) u_duty_beat_gate (
  .clk (clk), .level (beat_enable));
bind mrg_list_out clock_duty_level #(.NAME("count_gate")) u_duty_count_gate (
  .clk (clk), .level (count_enable));
bind mrg_list_out clock_duty_change #(.WIDTH(243), .NAME("queue")) u_duty_queue (
  .clk (clk), .value ({queue, queue_count}));
bind mrg_list_out clock_duty_change #(.WIDTH(128), .NAME("beat_data")) u_duty_beat_data (
  .clk (clk), .value (list_tdata));
bind mrg_list_out clock_duty_change #(.WIDTH(32), .NAME("events_out")) u_duty_events_out (
  .clk (clk), .value (events_out));
bind mrg_list_out clock_duty_change #(.WIDTH(26), .NAME("frame")) u_duty_frame (
  .clk (clk), .value ({frame_open, sent, drop_active, drop_tag, flush_valid, flush_tag,
                       frame_done_valid, frame_done_tag, beat_valid, list_tuser, list_tlast}));

// Reader gates, for comparison
bind mrg_reader clock_duty_level #(.NAME("buffer_gate")) u_duty_buffer_gate (
  .clk (clk), .level (buffer_enable));
