// Four-state reset check of the chip top: no X or Z on the TX pins
`timescale 1ns / 1ps

module xcheck_tb;

  localparam real CORE_HALF_NS = 5.0;
  localparam real HOST_HALF_NS = 10.0;
  localparam real ADC_HIGH_NS = 19.073;
  localparam real ADC_LOW_NS = 19.074;
  localparam real RESET_NS = 400.0;
  localparam real RUN_NS = 5000.0;
  localparam int RESET_SETTLE_CYCLES = 4;
  localparam int RELEASE_SETTLE_CYCLES = 20;
  localparam int REPORT_LIMIT = 10;

  // Pins, all at known levels from time zero
  logic        core_clk = 1'b0;
  logic        adc_dclk = 1'b0;
  logic        host_clk = 1'b0;
  logic        scan_clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [3:0]  tach = 4'd0;
  logic        adc_fs = 1'b0;
  logic [7:0]  adc_d = 8'd0;
  logic        host_vld = 1'b0;
  logic [7:0]  host_d = 8'd0;
  wire         tx_clk;
  wire         tx_vld;
  wire  [15:0] tx_d;

  tuberose u_chip (
    .CORE_CLK (core_clk),
    .SCAN_CLK (scan_clk),
    .RESET_N  (reset_n),
    .SCAN_EN  (scan_en),
    .TEST_MODE(test_mode),
    .TACH     (tach),
    .ADC_DCLK (adc_dclk),
    .ADC_FS   (adc_fs),
    .ADC_D    (adc_d),
    .HOST_CLK (host_clk),
    .HOST_VLD (host_vld),
    .HOST_D   (host_d),
    .TX_CLK   (tx_clk),
    .TX_VLD   (tx_vld),
    .TX_D     (tx_d)
  );

  // Clocks
  always #(CORE_HALF_NS) core_clk = ~core_clk;
  always #(HOST_HALF_NS) host_clk = ~host_clk;

  always begin
    #(ADC_LOW_NS) adc_dclk = 1'b1;
    #(ADC_HIGH_NS) adc_dclk = 1'b0;
  end

  // Checks, sampled 1 ns after every CORE_CLK edge once the edge's updates have settled
  int  core_edges = 0;
  int  release_edge = -1;
  int  reset_checks = 0;
  int  run_checks = 0;
  int  data_checks = 0;
  int  tx_clk_rises = 0;
  int  errors = 0;
  string first_error = "";

  task automatic report(input string message);
    string line;
    line = $sformatf("%0t: %s (TX_CLK=%b TX_VLD=%b TX_D=%h)", $realtime, message, tx_clk, tx_vld, tx_d);
    if (errors == 0) begin
      first_error = line;
    end
    if (errors < REPORT_LIMIT) begin
      $display("ERROR %s", line);
    end
    errors++;
  endtask

  always @(core_clk) begin
    #1;
    core_edges++;
    if (!reset_n && core_edges > 2 * RESET_SETTLE_CYCLES) begin
      reset_checks++;
      if ($isunknown(tx_vld)) report("TX_VLD unknown in reset");
      if ($isunknown(tx_clk)) report("TX_CLK unknown in reset");
    end
    if (reset_n && release_edge >= 0 && core_edges > release_edge + 2 * RELEASE_SETTLE_CYCLES) begin
      run_checks++;
      if ($isunknown(tx_vld)) report("TX_VLD unknown after release");
      if ($isunknown(tx_clk)) report("TX_CLK unknown after release");
      if (tx_vld === 1'b1) begin
        data_checks++;
        if ($isunknown(tx_d)) report("TX_D unknown with TX_VLD high");
      end
    end
  end

  always @(posedge tx_clk) begin
    if (reset_n) begin
      tx_clk_rises++;
    end
    if (tx_vld === 1'b1) begin
      $display("TX word %h at %0t", tx_d, $realtime);
    end
  end

  // Host bytes change 4 ns after the HOST_CLK rise
  task automatic send_byte(input logic [7:0] value);
    @(posedge host_clk);
    #4;
    host_vld = 1'b1;
    host_d = value;
    @(posedge host_clk);
    #4;
    host_vld = 1'b0;
    host_d = 8'd0;
  endtask

  // Sequence
  initial begin
    $timeformat(-9, 3, " ns", 0);
    #(RESET_NS);
    @(negedge core_clk);
    reset_n = 1'b1;
    release_edge = core_edges;
    $display("RESET_N released at %0t", $realtime);

    // Two reads after the host's 1 us wait, so TX_D is checked with TX_VLD high
    #1200;
    send_byte(8'h20);
    send_byte(8'h1F);
    #600;
    send_byte(8'h20);
    send_byte(8'h10);
  end

  // Verdict
  initial begin
    #(RUN_NS);
    $display("core edges %0d, checks in reset %0d, after release %0d, TX_D with TX_VLD high %0d, TX_CLK rises %0d",
             core_edges, reset_checks, run_checks, data_checks, tx_clk_rises);
    if (errors > 0) begin
      $display("XCHECK FAIL %0d unknown pin samples, first at %s", errors, first_error);
    end else if (reset_checks == 0 || run_checks == 0) begin
      $display("XCHECK FAIL no samples checked in reset or after release");
    end else if (tx_clk_rises == 0) begin
      $display("XCHECK FAIL TX_CLK never rose after release");
    end else if (data_checks == 0) begin
      $display("XCHECK FAIL TX_VLD never high, so TX_D was never checked");
    end else begin
      $display("XCHECK PASS");
    end
    $finish(0);
  end

endmodule
