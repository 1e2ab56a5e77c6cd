// Slot release probe bound into the sequencer

module release_probe (
  input logic       clk,
  input logic [3:0] busy,
  input logic [3:0] frame_done,
  input logic [7:0] readers_done [4]
);

  int cycle = 0;
  int frame_at [4] = '{-1, -1, -1, -1};
  int readers_at [4] = '{-1, -1, -1, -1};
  int released = 0;
  int readers_late = 0;
  int worst = -1000000;

  // Record when each held slot sees its frame end and all eight readers done,
  // and count the slot when it is released with both seen
  always @(posedge clk) begin
    cycle++;
    for (int s = 0; s < 4; s++) begin
      if (busy[s]) begin
        if (frame_done[s] && frame_at[s] < 0)
          frame_at[s] = cycle;
        if (readers_done[s] == 8'hFF && readers_at[s] < 0)
          readers_at[s] = cycle;
      end else begin
        if (frame_at[s] >= 0 && readers_at[s] >= 0) begin
          released++;
          if (readers_at[s] > frame_at[s])
            readers_late++;
          if (readers_at[s] - frame_at[s] > worst)
            worst = readers_at[s] - frame_at[s];
        end
        frame_at[s] = -1;
        readers_at[s] = -1;
      end
    end
  end

  final $display("PROBE released slots %0d, readers done after the frame in %0d, worst readers minus frame %0d cycles",
                 released, readers_late, worst);

endmodule

bind mrg_sequencer release_probe u_release_probe (.clk(clk), .busy(busy), .frame_done(frame_done), .readers_done(readers_done));
