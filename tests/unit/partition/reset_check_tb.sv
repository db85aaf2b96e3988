// Four-state check that no output of a channel group is unknown once reset has acted
`timescale 1ns / 1ps

module reset_check_tb;
  import tuberose_pkg::*;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic result_valid;
  logic [1:0] result_data;
  logic status_row_advance;
  logic status_overrun;
  logic status_busy;
  logic [1:0] scan_out;
  logic [7:0] outputs;

  always #5 clk = ~clk;

  // Inputs other than the clock stay unknown, as a closed gate or a quiet bus may leave them
  channel_group dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_stages        (3'bxxx),
    .cfg_run           (1'b0),
    .cfg_restart       (1'b0),
    .cfg_group         (2'd1),
    .sample_valid      (1'b0),
    .sample_high       (1'bx),
    .sample_channel    (5'bxxxxx),
    .sample_data       (12'hxxx),
    .sample_frame      (6'bxxxxxx),
    .instant_start     (1'b0),
    .instant_row       (9'bxxxxxxxxx),
    .coef_valid        (1'b0),
    .coef_data         (18'bxxxxxxxxxxxxxxxxxx),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .status_row_advance(status_row_advance),
    .status_overrun    (status_overrun),
    .status_busy       (status_busy),
    .scan_en           (1'b0),
    .scan_test_mode    (1'b0),
    .scan_in           (2'bxx),
    .scan_out          (scan_out)
  );

  assign outputs = {result_valid, result_data, status_row_advance, status_overrun, status_busy, scan_out};

  initial begin
    #1;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    if ((^outputs) === 1'bx) begin
      $display("BENCH FAIL outputs unknown in reset: %b", outputs);
      $finish;
    end
    rst_n = 1'b1;
    repeat (20) begin
      @(posedge clk);
      #1;
      if ((^outputs) === 1'bx) begin
        $display("BENCH FAIL outputs unknown after reset: %b", outputs);
        $finish;
      end
    end
    $display("BENCH PASS");
    $finish;
  end

endmodule
