// Unit testbench of one channel group against cases from the partition reference model
`timescale 1ns / 1ps

module channel_group_tb;
  import tuberose_pkg::*;

  localparam int MEMORY_WORDS = 131072;
  localparam int MAX_INSTANTS = 1024;
  localparam int RESULT_DELAY = PASSES * TAPS + 9;
  localparam longint WATCHDOG_CYCLES = 4_000_000;

  localparam logic [3:0] OP_END = 4'h0;
  localparam logic [3:0] OP_FRAME = 4'h1;
  localparam logic [3:0] OP_INSTANT = 4'h2;
  localparam logic [3:0] OP_RESTART = 4'h3;
  localparam logic [3:0] OP_FLOOD = 4'h4;
  localparam logic [3:0] OP_OVERRUN = 4'h5;

  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic [STAGE_WIDTH-1:0] cfg_stages = '0;
  logic cfg_run = 1'b0;
  logic cfg_restart = 1'b0;
  logic [1:0] cfg_group = '0;
  logic sample_valid = 1'b0;
  logic sample_high = 1'b0;
  logic [4:0] sample_channel = '0;
  logic [HALF_WIDTH-1:0] sample_data = '0;
  logic [FRAME_BITS-1:0] sample_frame = '0;
  logic instant_start = 1'b0;
  logic [ROW_WIDTH-1:0] instant_row = '0;
  logic coef_valid = 1'b0;
  logic [COEF_WIDTH-1:0] coef_data = '0;
  logic result_valid;
  logic [1:0] result_data;
  logic status_row_advance;
  logic status_overrun;
  logic status_busy;
  logic [1:0] scan_out;

  // Regional gate as the top builds it: the enable register loads wake or busy at every edge
  logic feeder_wake = 1'b0;
  logic issuer_wake = 1'b0;
  logic restart_wake = 1'b0;
  logic gate_enable = 1'b0;
  logic gate_latch = 1'b0;
  logic gated_clk;
  longint gated_off_cycles = 0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gate_enable <= 1'b0;
    end else begin
      gate_enable <= feeder_wake || issuer_wake || restart_wake || status_busy;
    end
  end

  always @(negedge clk) begin
    gate_latch <= gate_enable;
  end

  assign gated_clk = clk & gate_latch;

  always @(posedge clk) begin
    if (rst_n && !gate_latch) begin
      gated_off_cycles <= gated_off_cycles + 1;
    end
  end

  channel_group dut (
    .clk               (gated_clk),
    .rst_n             (rst_n),
    .cfg_stages        (cfg_stages),
    .cfg_run           (cfg_run),
    .cfg_restart       (cfg_restart),
    .cfg_group         (cfg_group),
    .sample_valid      (sample_valid),
    .sample_high       (sample_high),
    .sample_channel    (sample_channel),
    .sample_data       (sample_data),
    .sample_frame      (sample_frame),
    .instant_start     (instant_start),
    .instant_row       (instant_row),
    .coef_valid        (coef_valid),
    .coef_data         (coef_data),
    .result_valid      (result_valid),
    .result_data       (result_data),
    .status_row_advance(status_row_advance),
    .status_overrun    (status_overrun),
    .status_busy       (status_busy),
    .scan_en           (1'b0),
    .scan_test_mode    (1'b0),
    .scan_in           (2'b00),
    .scan_out          (scan_out)
  );

  always #5 clk = ~clk;

  logic [63:0] events [MEMORY_WORDS];
  int event_count;
  int instant_index [MAX_INSTANTS];
  int instant_total;
  longint cycle = 0;
  int errors = 0;
  int epoch = 0;
  int rows_written = 0;
  int issued = 0;
  int checked = 0;
  int results_checked = 0;
  bit issuer_done = 1'b0;

  // Expected results, in issue order
  logic [RESULT_BITS-1:0] expected_bits [MAX_INSTANTS];
  longint expected_start [MAX_INSTANTS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
  endtask

  // Load the case and find its instants
  initial begin
    string path;
    if (!$value$plusargs("case_file=%s", path)) begin
      string name;
      if (!$value$plusargs("case=%s", name)) begin
        $display("BENCH FAIL no +case or +case_file given");
        $finish;
      end
      path = {"tests/cases/partition_", name, ".hex"};
    end
    for (int i = 0; i < MEMORY_WORDS; i++) begin
      events[i] = {4'hE, 60'd0};
    end
    $readmemh(path, events);
    if (events[0][63:60] != 4'hF) begin
      $display("BENCH FAIL case file %s missing or without header", path);
      $finish;
    end
    event_count = 0;
    instant_total = 0;
    for (int i = 1; i < MEMORY_WORDS;) begin
      case (events[i][63:60])
        OP_END: begin
          event_count = i + 1;
          break;
        end
        OP_FRAME: begin
          i += 1 + GROUP_CHANNELS;
        end
        OP_INSTANT: begin
          instant_index[instant_total] = i;
          instant_total++;
          i += 1 + TAPS + GROUP_CHANNELS;
        end
        OP_RESTART, OP_FLOOD, OP_OVERRUN: begin
          i++;
        end
        default: begin
          $display("BENCH FAIL case file %s has an unknown event at %0d", path, i);
          $finish;
        end
      endcase
    end
    if (event_count == 0) begin
      $display("BENCH FAIL case file %s has no end", path);
      $finish;
    end
    $display("case %s: stages %0d group %0d lanes %0d instants %0d", path, events[0][2:0], events[0][5:4], LANES,
             instant_total);
  end

  // Watchdog
  initial begin
    wait (cycle == WATCHDOG_CYCLES);
    $display("BENCH FAIL watchdog after %0d cycles (%0d issued, %0d checked, epoch %0d, %0d rows)", cycle, issued, checked,
             epoch, rows_written);
    $finish;
  end

  // Row count and output rules
  always @(posedge clk) begin
    if (cfg_restart) begin
      rows_written <= 0;
    end else if (status_row_advance) begin
      rows_written <= rows_written + 1;
    end
    if (rst_n && result_valid && !status_busy) begin
      fail("result_valid while status_busy is low");
    end
    if (rst_n && status_row_advance && !status_busy) begin
      fail("status_row_advance while status_busy is low");
    end
    if (rst_n && !gate_latch && (result_valid || status_row_advance)) begin
      fail("a valid output is high while the regional gate is closed");
    end
    if (rst_n && (scan_out !== 2'b00)) begin
      fail("scan_out is not tied low");
    end
  end

  // Result stream check
  logic [RESULT_BITS-1:0] stream;
  int stream_length = 0;

  always @(posedge clk) begin
    if (result_valid) begin
      if (stream_length == 0) begin
        if (checked >= issued) begin
          fail("result stream without an instant");
        end else if (cycle - expected_start[checked] != RESULT_DELAY) begin
          fail($sformatf("instant %0d results start %0d cycles after its start, not %0d", checked,
                         cycle - expected_start[checked], RESULT_DELAY));
        end
      end
      stream = {stream[RESULT_BITS-3:0], result_data};
      stream_length++;
    end else if (stream_length != 0) begin
      if (stream_length != RESULT_CYCLES) begin
        fail($sformatf("instant %0d stream lasted %0d cycles", checked, stream_length));
      end else if (stream !== expected_bits[checked]) begin
        for (int c = 0; c < GROUP_CHANNELS; c++) begin
          logic [SAMPLE_WIDTH-1:0] got;
          logic [SAMPLE_WIDTH-1:0] want;
          got = stream[RESULT_BITS-1-SAMPLE_WIDTH*c -: SAMPLE_WIDTH];
          want = expected_bits[checked][RESULT_BITS-1-SAMPLE_WIDTH*c -: SAMPLE_WIDTH];
          if (got !== want) begin
            fail($sformatf("instant %0d channel %0d result %06h, expected %06h", checked, c, got, want));
          end
        end
      end else begin
        results_checked++;
      end
      checked++;
      stream_length = 0;
    end
  end

  // Sample bus: four slots a frame, each a burst of sixteen half transfers
  task automatic drive_frame(input int index, input int spacing, input bit run, input logic [5:0] frame);
    cfg_run = run;
    for (int slot = 0; slot < 4; slot++) begin
      @(negedge clk);
      feeder_wake = 1'b1;
      for (int line = 0; line < 8; line++) begin
        logic [SAMPLE_WIDTH-1:0] value;
        int local_channel;
        local_channel = 4 * (line % 2) + slot;
        value = events[index + 1 + local_channel][SAMPLE_WIDTH-1:0];
        if (line / 2 != cfg_group) begin
          value = ~value ^ SAMPLE_WIDTH'(line * 4099);
        end
        for (int half = 0; half < 2; half++) begin
          @(negedge clk);
          sample_valid = 1'b1;
          sample_high = (half == 0);
          sample_channel = 5'(4 * line + slot);
          sample_data = (half == 0) ? value[23:12] : value[11:0];
          sample_frame = frame;
        end
      end
      @(negedge clk);
      sample_valid = 1'b0;
      @(negedge clk);
      feeder_wake = 1'b0;
      repeat (spacing - 19) @(negedge clk);
    end
  endtask

  task automatic wait_quiet(input int first_event);
    int position;
    position = 0;
    while (position < instant_total && instant_index[position] < first_event) begin
      position++;
    end
    wait (issued >= position && checked >= issued);
    @(negedge clk);
    while (status_busy) begin
      @(negedge clk);
    end
    repeat (20) @(negedge clk);
  endtask

  // Instants, in case order, once their row is in the ring
  initial begin
    longint next_allowed;
    next_allowed = 0;
    wait (rst_n);
    for (int n = 0; n < instant_total; n++) begin
      int index;
      int wanted_epoch;
      int wide_row;
      index = instant_index[n];
      wanted_epoch = int'(events[index][47:40]);
      wide_row = int'(events[index][39:20]);
      wait (epoch % 256 == wanted_epoch && rows_written > wide_row && cycle + 1 >= next_allowed);
      @(negedge clk);
      issuer_wake = 1'b1;
      @(negedge clk);
      for (int c = 0; c < GROUP_CHANNELS; c++) begin
        expected_bits[n][RESULT_BITS-1-SAMPLE_WIDTH*c -: SAMPLE_WIDTH] = events[index + 1 + TAPS + c][SAMPLE_WIDTH-1:0];
      end
      expected_start[n] = cycle;
      issued++;
      next_allowed = cycle + INSTANT_CYCLES;
      instant_start = 1'b1;
      instant_row = events[index][ROW_WIDTH-1:0];
      // A restart at a given cycle after the start, while the instant is in flight
      if (events[index][59:48] != 0) begin
        fork
          begin
            int offset;
            offset = int'(events[index][59:48]);
            restart_wake = 1'b1;
            repeat (offset) @(negedge clk);
            cfg_restart = 1'b1;
            @(negedge clk);
            cfg_restart = 1'b0;
            @(negedge clk);
            restart_wake = 1'b0;
            epoch++;
          end
        join_none
      end
      @(negedge clk);
      instant_start = 1'b0;
      instant_row = $urandom();
      @(negedge clk);
      issuer_wake = 1'b0;
      repeat (2) @(negedge clk);
      for (int j = 0; j < PASSES * TAPS; j++) begin
        coef_valid = 1'b1;
        coef_data = events[index + 1 + (j % TAPS)][COEF_WIDTH-1:0];
        @(negedge clk);
      end
      coef_valid = 1'b0;
      coef_data = $urandom();
    end
    issuer_done = 1'b1;
  end

  // Frames, restarts and checks, in case order
  initial begin
    int index;
    cfg_stages = events[0][2:0];
    cfg_group = events[0][5:4];
    #1;
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (5) @(negedge clk);
    index = 1;
    while (index < event_count) begin
      logic [63:0] word;
      word = events[index];
      case (word[63:60])
        OP_FRAME: begin
          drive_frame(index, int'(word[31:16]), word[8], word[5:0]);
          index += 1 + GROUP_CHANNELS;
        end
        OP_INSTANT: begin
          if (word[59:48] != 0) begin
            wait (epoch % 256 == (int'(word[47:40]) + 1) % 256);
            wait_quiet(index + 1 + TAPS + GROUP_CHANNELS);
          end
          index += 1 + TAPS + GROUP_CHANNELS;
        end
        OP_RESTART: begin
          wait_quiet(index);
          feeder_wake = 1'b1;
          @(negedge clk);
          cfg_restart = 1'b1;
          @(negedge clk);
          cfg_restart = 1'b0;
          @(negedge clk);
          feeder_wake = 1'b0;
          epoch++;
          repeat (5) @(negedge clk);
          index++;
        end
        OP_FLOOD: begin
          for (int f = 0; f < int'(word[15:0]); f++) begin
            drive_frame(index, 20, 1'b1, 6'(f + 1));
          end
          index++;
        end
        OP_OVERRUN: begin
          wait_quiet(index);
          if (status_overrun !== word[0]) begin
            fail($sformatf("status_overrun is %b, expected %b", status_overrun, word[0]));
          end
          index++;
        end
        OP_END: begin
          wait (issuer_done);
          wait_quiet(index);
          if (rows_written != int'(word[19:0])) begin
            fail($sformatf("%0d rows written, expected %0d", rows_written, word[19:0]));
          end
          if (results_checked != instant_total) begin
            fail($sformatf("%0d of %0d instants matched", results_checked, instant_total));
          end
          if (gated_off_cycles == 0) begin
            fail("the regional gate never closed");
          end
          $display("FIGURE cycles %0d", cycle);
          $display("FIGURE gated_off_cycles %0d", gated_off_cycles);
          $display("instants %0d matched %0d, rows %0d, errors %0d", instant_total, results_checked, rows_written,
                   errors);
          if (errors == 0) begin
            $display("BENCH PASS");
          end else begin
            $display("BENCH FAIL %0d errors", errors);
          end
          $finish;
        end
        default: begin
          $display("BENCH FAIL unknown event %016h at %0d", word, index);
          $finish;
        end
      endcase
    end
  end

endmodule
