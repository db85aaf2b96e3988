// Unit bench of output_link: result frames and read-back responses as TX words against the model
`timescale 1ns/1ps
module output_link_tb;
  import tuberose_pkg::*;

  logic clk = 1'b0;
  logic link_clk;
  logic tx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rst_n = 1'b0;
  logic wake = 1'b0;

  logic instant_start = 1'b0;
  logic [11:0] instant_number = '0;
  logic [GROUPS-1:0] result_valid = '0;
  logic [2*GROUPS-1:0] result_data = '0;
  logic readback_request = 1'b0;
  logic readback_kind = 1'b0;
  logic [10:0] readback_address = '0;
  logic [63:0] readback_data = '0;
  logic readback_accept;
  logic [15:0] tx_data;
  logic tx_valid;
  logic link_busy;
  logic results_pending;

  always #5 clk = !clk;

  // TX_CLK divider on the free clock, starting in either phase
  initial begin
    if (!$value$plusargs("tx_phase=%b", tx_clk)) tx_clk = 1'b0;
  end

  always @(posedge clk) tx_clk <= !tx_clk;

  region_gate u_gate (
    .clk      (clk),
    .wake     (wake || readback_request),
    .busy     (link_busy),
    .gated_clk(link_clk)
  );

  output_link dut (
    .clk             (link_clk),
    .tx_clk          (tx_clk),
    .core_rst_n      (core_rst_n),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .instant_start   (instant_start),
    .instant_number  (instant_number),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .readback_request(readback_request),
    .readback_kind   (readback_kind),
    .readback_address(readback_address),
    .readback_data   (readback_data),
    .readback_accept (readback_accept),
    .tx_data         (tx_data),
    .tx_valid        (tx_valid),
    .link_busy       (link_busy),
    .results_pending (results_pending)
  );

  logic [63:0] stimulus [8192];
  logic [31:0] expected [8192];
  int errors = 0;

  // Receiver: a packet is one run of TX_VLD high, taken on TX_CLK rising edges
  int packet = 0;
  int packet_count;
  int expected_pointer = 1;
  int word_in_packet = 0;
  logic previous_valid = 1'b0;
  bit receiving = 1'b1;

  always @(posedge tx_clk) begin
    if (rst_n && receiving) begin
      if (tx_valid) begin
        if (word_in_packet >= int'(expected[expected_pointer]) ||
            tx_data !== expected[expected_pointer + 1 + word_in_packet][15:0]) begin
          if (errors < 20) begin
            $display("ERROR packet %0d word %0d: TX %h, expected %h", packet, word_in_packet, tx_data,
                     expected[expected_pointer + 1 + word_in_packet][15:0]);
          end
          errors++;
        end
        word_in_packet++;
      end else if (previous_valid) begin
        if (word_in_packet != int'(expected[expected_pointer])) begin
          $display("ERROR packet %0d: %0d words, expected %0d", packet, word_in_packet, expected[expected_pointer]);
          errors++;
        end
        expected_pointer += 1 + int'(expected[expected_pointer]);
        packet++;
        word_in_packet = 0;
      end
      previous_valid <= tx_valid;
    end
  end

  // TX outputs change only at a falling edge of tx_clk once the chip reset is released
  realtime last_tx_fall = -1.0;

  always @(negedge tx_clk) last_tx_fall = $realtime;

  always @(tx_data or tx_valid) begin
    if (core_rst_n && $realtime != last_tx_fall) begin
      $display("ERROR: TX outputs changed at %0t, away from a falling edge of tx_clk", $realtime);
      errors++;
    end
  end

  // No valid output while the link's clock is stopped with a word still marked valid
  always @(posedge clk) begin
    if (rst_n && !u_gate.held && (dut.word_valid || readback_accept)) begin
      $display("ERROR: link valid output high while its clock is stopped");
      errors++;
    end
  end

  // Result streams, all copies in the same cycle
  task automatic send_results(input int pointer);
    logic [23:0] values [32];
    for (int c = 0; c < 32; c++) values[c] = stimulus[pointer + c][23:0];
    for (int i = 0; i < RESULT_CYCLES; i++) begin
      result_valid = '1;
      for (int g = 0; g < GROUPS; g++) begin
        result_data[2*g +: 2] = values[8 * g + i / 12][23 - 2 * (i % 12) -: 2];
      end
      @(negedge clk);
    end
    result_valid = '0;
    result_data = '0;
  endtask

  task automatic send_read(input logic kind, input logic [10:0] address, input logic [63:0] data);
    int waited = 0;
    readback_request = 1'b1;
    readback_kind = kind;
    readback_address = address;
    readback_data = data;
    do begin
      @(negedge clk);
      waited++;
    end while (!readback_accept && waited < 400);
    readback_request = 1'b0;
    if (waited >= 400) begin
      $display("ERROR: read-back never accepted");
      errors++;
    end
  endtask

  task automatic start_instant(input logic [11:0] number);
    wake = 1'b1;
    repeat (3) @(negedge clk);
    instant_start = 1'b1;
    instant_number = number;
    @(negedge clk);
    instant_start = 1'b0;
    repeat (2) @(negedge clk);
    wake = 1'b0;
  endtask

  initial begin
    $readmemh("tests/cases/datapath_link_stimulus.hex", stimulus);
    $readmemh("tests/cases/datapath_link_expected.hex", expected);
    packet_count = expected[0];
    #1;
    if (tx_valid !== 1'b0) begin
      $display("ERROR: TX_VLD undefined or high during the chip reset");
      errors++;
    end
    repeat (3) @(negedge clk);
    core_rst_n = 1'b1;
    rst_n = 1'b1;
  end

  // Datapath reset in the middle of a frame, 3 ns after a core edge and so away from any tx_clk edge. TX_VLD
  // must fall at the next falling edge of tx_clk and stay low, and a read-back must be sent after the reset.
  task automatic datapath_reset_in_frame();
    logic [15:0] words [$];
    receiving = 1'b0;
    fork
      start_instant(12'h5A5);
    join_none
    repeat (4) @(negedge clk);
    send_results(1);
    while (!tx_valid) @(negedge clk);
    repeat (9) @(posedge clk);
    #3;
    if (tx_valid !== 1'b1) begin
      $display("ERROR: no frame on TX when the datapath reset is applied");
      errors++;
    end
    rst_n = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    if (tx_valid !== 1'b0) begin
      $display("ERROR: TX_VLD still high two core cycles into the datapath reset");
      errors++;
    end
    repeat (32) begin
      @(posedge clk);
      if (tx_valid !== 1'b0) begin
        $display("ERROR: TX_VLD high during the datapath reset");
        errors++;
      end
    end
    #1;
    rst_n = 1'b1;
    repeat (20) @(negedge clk);
    if (tx_valid !== 1'b0 || link_busy || results_pending) begin
      $display("ERROR: link not idle after the datapath reset");
      errors++;
    end

    fork
      send_read(1'b0, 11'h013, 64'h0000_0000_1234_ABCD);
      begin
        while (!tx_valid) @(posedge tx_clk);
        while (tx_valid) begin
          words.push_back(tx_data);
          @(posedge tx_clk);
        end
      end
    join
    if (words.size() != 3 || words[0] != 16'hC013 || words[1] != 16'h1234 || words[2] != 16'hABCD) begin
      $display("ERROR: read-back after the datapath reset sent %p", words);
      errors++;
    end
  endtask

  // A read-back that waits behind a frame and is then met by a datapath reset, after the packet decoder has
  // seen its accept. The whole response must be sent once the reset has ended.
  task automatic read_held_through_reset(input logic kind, input logic [10:0] address, input logic [63:0] data);
    logic [15:0] words [$];
    logic [15:0] response [$];
    logic [15:0] header;
    if (kind) begin
      header = {4'hC, 1'b1, address};
      response = {header, data[63:48], data[47:32], data[31:16], data[15:0]};
    end else begin
      header = {4'hC, 4'h0, address[7:0]};
      response = {header, data[31:16], data[15:0]};
    end
    fork
      start_instant(12'h2C7);
    join_none
    repeat (4) @(negedge clk);
    send_results(1);
    while (!tx_valid) @(negedge clk);
    send_read(kind, address, data);
    repeat (4) @(posedge clk);
    #3;
    if (tx_valid !== 1'b1 || !dut.response_held) begin
      $display("ERROR: read-back not waiting behind a frame when the datapath reset is applied");
      errors++;
    end
    rst_n = 1'b0;
    repeat (32) @(posedge clk);
    #1;
    rst_n = 1'b1;

    fork
      begin
        while (!tx_valid) @(posedge tx_clk);
        while (tx_valid) begin
          words.push_back(tx_data);
          @(posedge tx_clk);
        end
      end
      repeat (600) @(posedge clk);
    join_any
    disable fork;
    if (words != response) begin
      $display("ERROR: read-back held through the datapath reset sent %p, expected %p", words, response);
      errors++;
    end
    repeat (20) @(negedge clk);
    if (tx_valid !== 1'b0 || link_busy || results_pending) begin
      $display("ERROR: link not idle after the held read-back");
      errors++;
    end
  endtask

  // Datapath reset at a core edge, as on the chip, where a request register clears the reset synchronizer. The
  // reset therefore falls after the register updates of that edge, and a TX port register that loads at the same
  // edge still sees it high.
  logic reset_order = 1'b0;
  logic reset_request = 1'b0;

  always @(posedge clk) reset_request <= reset_order;

  always @(posedge reset_request) rst_n <= 1'b0;

  // Read-back on an idle link, met by a datapath reset `delay` core edges after the one that puts its header out.
  // Bursts are taken as the host takes them, at rising edges of tx_clk. A response whose last word the host has
  // taken must not be sent again, and one that the reset cut must be sent again whole, once.
  int sent_once [2];
  int sent_again [2];

  function automatic bit starts_with(input logic [15:0] words [$], input logic [15:0] prefix [$]);
    if (prefix.size() > words.size()) return 1'b0;
    foreach (prefix[i]) if (prefix[i] !== words[i]) return 1'b0;
    return 1'b1;
  endfunction

  task automatic reset_in_response(input logic kind, input logic [10:0] address, input logic [63:0] data,
                                   input int delay, input logic phase);
    logic [15:0] response [$];
    logic [15:0] header;
    logic [15:0] burst [$];
    logic [15:0] bursts [$][$];
    bit collecting;
    if (kind) begin
      header = {4'hC, 1'b1, address};
      response = {header, data[63:48], data[47:32], data[31:16], data[15:0]};
    end else begin
      header = {4'hC, 4'h0, address[7:0]};
      response = {header, data[31:16], data[15:0]};
    end
    do @(negedge clk); while (tx_clk !== phase);
    collecting = 1'b1;
    fork
      send_read(kind, address, data);
      begin
        do @(negedge clk); while (!readback_accept);
        repeat (delay) @(negedge clk);
        reset_order = 1'b1;
        repeat (32) @(posedge clk);
        #1;
        reset_order = 1'b0;
        rst_n = 1'b1;
        repeat (60) @(posedge clk);
        collecting = 1'b0;
      end
      while (collecting) begin
        @(posedge tx_clk);
        if (tx_valid) begin
          burst.push_back(tx_data);
        end else if (burst.size() != 0) begin
          bursts.push_back(burst);
          burst = {};
        end
      end
    join
    if (bursts.size() == 1 && bursts[0].size() == response.size() && starts_with(response, bursts[0])) begin
      sent_once[kind]++;
    end else if (bursts.size() == 2 && bursts[0].size() < response.size() && starts_with(response, bursts[0]) &&
                 bursts[1].size() == response.size() && starts_with(response, bursts[1])) begin
      sent_again[kind]++;
    end else begin
      if (errors < 20) begin
        $display("ERROR: read-back of kind %b met by a datapath reset %0d cycles after its header (tx_clk %b) sent %p",
                 kind, delay, phase, bursts);
      end
      errors++;
    end
    repeat (20) @(negedge clk);
    if (tx_valid !== 1'b0 || link_busy || dut.response_held) begin
      $display("ERROR: link not idle after a read-back met by a datapath reset");
      errors++;
    end
  endtask

  // Each stimulus event runs in its own thread at its cycle
  longint cycle = 0;

  always @(negedge clk) if (rst_n) cycle <= cycle + 1;

  initial begin
    int pointer;
    logic [3:0] kind;
    longint at;
    @(posedge rst_n);
    pointer = 0;
    forever begin
      at = stimulus[pointer][63:40];
      kind = stimulus[pointer][39:36];
      if (kind == 4'd15) break;
      while (cycle < at - (kind == 4'd1 ? 3 : 0)) @(negedge clk);
      case (kind)
        4'd1: begin
          automatic logic [11:0] number = stimulus[pointer][11:0];
          fork
            start_instant(number);
          join_none
          pointer += 1;
        end
        4'd2: begin
          automatic int values_at = pointer + 1;
          fork
            send_results(values_at);
          join_none
          pointer += 33;
        end
        default: begin
          send_read(stimulus[pointer][11], stimulus[pointer][10:0], stimulus[pointer + 1]);
          pointer += 2;
        end
      endcase
    end
    while (cycle < at) @(negedge clk);
    if (packet != packet_count) begin
      $display("ERROR: %0d packets received, expected %0d", packet, packet_count);
      errors++;
    end
    if (link_busy || results_pending || u_gate.held) begin
      $display("ERROR: link still busy at the end");
      errors++;
    end
    datapath_reset_in_frame();
    read_held_through_reset(1'b0, 11'h01F, 64'h0000_0000_7B0E_0001);
    read_held_through_reset(1'b1, 11'h5A3, 64'h0123_4567_89AB_CDEF);
    for (int phase = 0; phase < 2; phase++) begin
      for (int delay = 0; delay < 14; delay++) begin
        reset_in_response(1'b0, 11'h013, 64'h0000_0000_1234_ABCD, delay, phase[0]);
        reset_in_response(1'b1, 11'h4C1, 64'hFEDC_BA98_7654_3210, delay, phase[0]);
      end
    end
    $display("link: register read-backs met by a reset, %0d sent once, %0d cut and sent again", sent_once[0],
             sent_again[0]);
    $display("link: coefficient read-backs met by a reset, %0d sent once, %0d cut and sent again", sent_once[1],
             sent_again[1]);
    if (sent_once[0] == 0 || sent_again[0] == 0 || sent_once[1] == 0 || sent_again[1] == 0) begin
      $display("ERROR: the resets did not meet both outcomes for both kinds");
      errors++;
    end
    $display("link: %0d packets, %0d errors", packet, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
