// Reset synchronizer: asynchronous assertion, release after two clock edges.
// In test mode the RESET_N pin drives both the synchronizer's clear and the output,
// so scan controls reset and no functional register can clear a scan flop in shift.
module reset_sync (
  input  logic clk,
  input  logic source_rst_n,
  input  logic test_mode,
  input  logic test_rst_n,
  output logic rst_n
);

  logic clear_n;
  logic released;

  assign clear_n = test_mode ? test_rst_n : source_rst_n;

  sync_2ff u_sync (
    .clk  (clk),
    .rst_n(clear_n),
    .d    (1'b1),
    .q    (released)
  );

  assign rst_n = test_mode ? test_rst_n : released;

endmodule
