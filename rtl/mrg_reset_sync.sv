// Reset synchronizer

module mrg_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta_q;
  logic sync_q;

  // Pass the pin through two plain flops, so that assertion and release
  // both reach the domain on a clock edge
  always_ff @(posedge clk) begin
    meta_q <= rst_n_in;
    sync_q <= meta_q;
  end

  // Take the pin directly in test mode, so that scan controls the reset
  assign rst_n_out = test_mode ? rst_n_in : sync_q;

endmodule
