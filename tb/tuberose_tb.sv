// Tuberose-OTR chip testbench, driven by the cases that model/chip.py writes
`timescale 1ns / 1ps

module tuberose_tb;
  import tuberose_pkg::*;

  // Case files are read whole, so every table has a fixed upper size
  localparam int SCRIPT_SIZE = 16384;
  localparam int TACH_SIZE = 8192;
  localparam int ADC_SIZE = 1 << 20;
  localparam int EVENT_SIZE = 256;
  localparam int RESULT_SIZE = 1 << 16;
  localparam int READ_SIZE = 4096;
  localparam int FRAME_LIMIT = 4096;

  // Pin timing in ps: CORE_CLK rises at 5 ns + 10 ns x e. ADC_DCLK runs at 38.145 ns with an
  // offset that is not a multiple of 5 ps, so its edges never coincide with a CORE_CLK edge.
  localparam longint CORE_PERIOD_PS = 10000;
  localparam longint CORE_FIRST_RISE_PS = 5000;
  localparam longint ADC_PERIOD_PS = 38145;
  localparam longint ADC_HIGH_PS = 19072;
  localparam longint ADC_OFFSET_PS = 2001;
  localparam longint HOST_OFFSET_PS = 3000;
  localparam int TX_WORDS_RESULT = 1 + RESULT_BITS * GROUPS / 16;

  // Script operations
  localparam logic [7:0] OP_END = 8'h00;
  localparam logic [7:0] OP_AT = 8'h01;
  localparam logic [7:0] OP_HOST = 8'h02;
  localparam logic [7:0] OP_HOST_IDLE = 8'h03;
  localparam logic [7:0] OP_RESET = 8'h04;
  localparam logic [7:0] OP_MARK = 8'h05;
  localparam logic [7:0] OP_MEASURE = 8'h06;
  localparam logic [7:0] OP_WATCHDOG = 8'h0A;
  localparam logic [7:0] OP_ADC_TABLE = 8'h0B;
  localparam logic [7:0] OP_ADC_START = 8'h0C;
  localparam logic [7:0] OP_ADC_FS_BIT = 8'h0D;
  localparam logic [7:0] OP_RESET_WINDOW = 8'h07;
  localparam logic [7:0] OP_RESYNC = 8'h10;
  localparam logic [7:0] OP_LOAD_BANK = 8'h11;
  localparam logic [7:0] OP_TEST_MODE = 8'h12;
  localparam logic [7:0] OP_CAPTURE = 8'h13;

  // Register addresses of the built-in cases
  localparam logic [7:0] REG_CONTROL = 8'h00;
  localparam logic [7:0] REG_STAGES = 8'h01;
  localparam logic [7:0] REG_SPACING = 8'h02;
  localparam logic [7:0] REG_STATUS = 8'h10;
  localparam logic [7:0] REG_DROPPED = 8'h11;
  localparam logic [7:0] REG_FRAMES = 8'h12;
  localparam logic [7:0] REG_INSTANTS = 8'h13;

  // Pins
  logic core_clk = 1'b0;
  logic adc_dclk = 1'b0;
  logic host_clk = 1'b0;
  logic scan_clk = 1'b0;
  logic reset_n = 1'b1;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] adc_d = '0;
  logic adc_fs = 1'b0;
  logic [7:0] host_d = '0;
  logic host_vld = 1'b0;
  logic [3:0] tach = '0;
  wire [15:0] tx_d;
  wire tx_vld;
  wire tx_clk;

  tuberose dut (
    .CORE_CLK (core_clk),
    .SCAN_CLK (scan_clk),
    .RESET_N  (reset_n),
    .SCAN_EN  (scan_en),
    .TEST_MODE(test_mode),
    .ADC_DCLK (adc_dclk),
    .ADC_FS   (adc_fs),
    .ADC_D    (adc_d),
    .HOST_CLK (host_clk),
    .HOST_VLD (host_vld),
    .HOST_D   (host_d),
    .TACH     (tach),
    .TX_CLK   (tx_clk),
    .TX_VLD   (tx_vld),
    .TX_D     (tx_d)
  );

  // Case tables
  logic [63:0] script [SCRIPT_SIZE];
  logic [47:0] tach_events [TACH_SIZE];
  logic [23:0] adc_samples [ADC_SIZE];
  logic [35:0] adc_events [EVENT_SIZE];
  logic [35:0] result_words [RESULT_SIZE];
  logic [35:0] read_words [READ_SIZE];
  logic [63:0] bank_words [2048];

  string test_name;
  bit verbose = 0;
  int errors = 0;
  int segment_minimum = 0;
  int segment_maximum = 0;
  int segment_frames = 0;
  int cuts = 0;
  int frames_received = 0;
  int reads_received = 0;
  int result_index = 0;
  int read_index = 0;
  int result_frames_expected = 0;
  int read_packets_expected = 0;
  int adc_table_frames = 1;
  longint adc_start_edge = 64'h7FFF_FFFF_FFFF;
  int adc_fs_bit = 0;
  longint watchdog_cycle = 200000;
  bit adc_clock_stopped = 0;
  longint mode_change_ps = -1;

  function automatic longint now_ps();
    return longint'($realtime * 1000.0 + 0.5);
  endfunction

  function automatic longint core_edge_now();
    longint t;
    t = now_ps();
    if (t < CORE_FIRST_RISE_PS) return -1;
    return (t - CORE_FIRST_RISE_PS) / CORE_PERIOD_PS;
  endfunction

  // Ends the simulation; the caller blocks so that nothing prints after the verdict
  bit finished = 0;

  task automatic stop_run();
    finished = 1;
    $finish;
    wait (0);
  endtask

  task automatic fail(input string message);
    errors++;
    if (errors <= 20 || verbose) $display("ERROR %0t ns: %s", $realtime, message);
  endtask

  task automatic wait_until_ps(input longint target);
    longint t;
    t = now_ps();
    if (target > t) #((target - t) / 1000.0);
  endtask

  // Clocks
  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns) && (period_ns < 9.9 || period_ns > 10.1)) begin
      $display("BENCH FAIL: cases are built for a 10 ns CORE_CLK, got %f", period_ns);
      stop_run();
    end
    #(CORE_FIRST_RISE_PS / 1000.0);
    forever begin
      core_clk = 1'b1;
      #5.0;
      core_clk = 1'b0;
      #5.0;
    end
  end

  initial begin
    #(ADC_OFFSET_PS / 1000.0);
    forever begin
      adc_dclk = !adc_clock_stopped;
      #(ADC_HIGH_PS / 1000.0);
      adc_dclk = 1'b0;
      #((ADC_PERIOD_PS - ADC_HIGH_PS) / 1000.0);
    end
  end

  initial begin
    #(HOST_OFFSET_PS / 1000.0);
    forever begin
      host_clk = 1'b1;
      #10.0;
      host_clk = 1'b0;
      #10.0;
    end
  end

  // Built-in cases, written into the same tables as the model's
  int script_length = 0;
  int read_length = 0;

  function automatic void add_op(input logic [7:0] op, input longint arg);
    script[script_length] = {op, 56'(arg)};
    script_length++;
  endfunction

  function automatic void add_write(input logic [7:0] address, input logic [31:0] value);
    add_op(OP_HOST, 64'h10);
    add_op(OP_HOST, longint'(address));
    for (int b = 3; b >= 0; b--) add_op(OP_HOST, longint'(value[8 * b +: 8]));
  endfunction

  // READ packet and its response: header, data[31:16], data[15:0], each word with its own mask
  function automatic void add_read(input logic [7:0] address, input logic [31:0] value, input logic [31:0] mask);
    add_op(OP_HOST, 64'h20);
    add_op(OP_HOST, longint'(address));
    read_words[read_length] = {4'h2, 8'hC0, address, 16'hFFFF};
    read_words[read_length + 1] = {4'h1, value[31:16], mask[31:16]};
    read_words[read_length + 2] = {4'h1, value[15:0], mask[15:0]};
    read_length += 3;
  endfunction

  // Tach input 0 rises every period_ps from first_ps, high for half the period
  function automatic void add_tach(input longint first_ps, input longint period_ps, input int edges);
    for (int i = 0; i < edges; i++) begin
      tach_events[2 * i] = {4'h1, 44'(first_ps + i * period_ps)};
      tach_events[2 * i + 1] = {4'h0, 44'(first_ps + i * period_ps + period_ps / 2)};
    end
  endfunction

  // Capture in test mode. With TEST_MODE at 1 and SCAN_EN at 0 every clock root runs on SCAN_CLK,
  // so the ADC receiver must frame on ADC_FS taken at the SCAN_CLK rises. ADC_DCLK stays low
  // throughout. After four frame starts the chip returns to functional mode and STATUS and FRAMES
  // are read back: framed, and three frames counted after the anchor.
  function automatic void build_scan_capture();
    adc_clock_stopped = 1;
    result_words[0] = {4'h4, 16'd0, 16'd0};
    add_op(OP_WATCHDOG, 10000);
    add_op(OP_ADC_FS_BIT, 16);
    add_op(OP_TEST_MODE, 1);
    add_op(OP_AT, 20);
    add_op(OP_RESET, 1);
    add_op(OP_AT, 25);
    add_op(OP_CAPTURE, 3 * 128 + 80);
    add_op(OP_TEST_MODE, 0);
    add_op(OP_AT, 2000);
    add_read(REG_STATUS, 32'h0000_1000, 32'hFFFF_FFFF);
    add_read(REG_FRAMES, 32'd3, 32'hFFFF_FFFF);
    add_op(OP_HOST_IDLE, 1);
    add_op(OP_END, 0);
  endfunction

  // A run at S = 2 before its rows settle. A row needs four frames, so the first instant whose
  // oldest tap row exists comes after about 304 frames, and every instant solved before that is
  // discarded without a count. At 1 ms (FRAMES 192 to 223) nothing may be dropped or issued.
  function automatic void build_settle_s2();
    for (int i = 0; i < 32; i++) adc_samples[i] = 24'(i * 24'h04_1A3B);
    result_words[0] = {4'h4, 16'd0, 16'd0};
    add_tach(10_000_000, 20_000_000, 56);
    add_op(OP_ADC_TABLE, 1);
    add_op(OP_ADC_START, 7);
    add_op(OP_ADC_FS_BIT, 0);
    add_op(OP_WATCHDOG, 110000);
    add_op(OP_AT, 20);
    add_op(OP_RESET, 1);
    add_op(OP_AT, 130);
    add_write(REG_STAGES, 32'd2);
    add_write(REG_SPACING, 32'd8);
    add_write(REG_CONTROL, 32'd1);
    add_op(OP_HOST_IDLE, 1);
    add_op(OP_AT, 100000);
    add_read(REG_DROPPED, 32'd0, 32'hFFFF_FFFF);
    add_read(REG_INSTANTS, 32'd0, 32'hFFFF_FFFF);
    add_read(REG_STATUS, 32'h0000_1003, 32'hFFFF_FF7F);
    add_read(REG_FRAMES, 32'd192, 32'hFFFF_FFE0);
    add_op(OP_HOST_IDLE, 1);
    add_op(OP_END, 0);
  endfunction

  // Case loading
  initial begin
    verbose = $test$plusargs("verbose");
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("BENCH FAIL: no +test=NAME given");
      stop_run();
    end
    for (int i = 0; i < SCRIPT_SIZE; i++) script[i] = '1;
    for (int i = 0; i < TACH_SIZE; i++) tach_events[i] = '1;
    for (int i = 0; i < EVENT_SIZE; i++) adc_events[i] = '1;
    for (int i = 0; i < RESULT_SIZE; i++) result_words[i] = '1;
    for (int i = 0; i < READ_SIZE; i++) read_words[i] = '1;
    if (test_name == "scan_capture") begin
      build_scan_capture();
    end else if (test_name == "settle_s2") begin
      build_settle_s2();
    end else begin
      $readmemh({"tests/cases/", test_name, ".script.hex"}, script);
      $readmemh({"tests/cases/", test_name, ".tach.hex"}, tach_events);
      $readmemh({"tests/cases/", test_name, ".adc.hex"}, adc_samples);
      $readmemh({"tests/cases/", test_name, ".adcevents.hex"}, adc_events);
      $readmemh({"tests/cases/", test_name, ".results.hex"}, result_words);
      $readmemh({"tests/cases/", test_name, ".reads.hex"}, read_words);
      $readmemh("tests/cases/bank.hex", bank_words);
    end
    for (int i = 0; i < RESULT_SIZE && result_words[i][35:32] != 4'hF; i++)
      if (result_words[i][35:32] == 4'h2) result_frames_expected++;
    if (result_words[0][35:32] != 4'h4) begin
      $display("BENCH FAIL: result list of %s does not open with a segment", test_name);
      stop_run();
    end
    segment_minimum = int'(result_words[0][31:16]);
    segment_maximum = int'(result_words[0][15:0]);
    result_index = 1;
    for (int i = 0; i < READ_SIZE && read_words[i][35:32] != 4'hF; i++)
      if (read_words[i][35:32] == 4'h2) read_packets_expected++;
    $display("NOTE case %s: %0d result frames and %0d read responses expected", test_name,
             result_frames_expected, read_packets_expected);
  end

  // Watchdog
  initial begin
    #1.0;
    forever begin
      @(posedge core_clk);
      if (core_edge_now() >= watchdog_cycle && !finished) begin
        $display("ERROR watchdog at core cycle %0d: %0d of %0d frames, %0d of %0d reads",
                 core_edge_now(), frames_received, result_frames_expected, reads_received,
                 read_packets_expected);
        $display("BENCH FAIL");
        stop_run();
      end
    end
  end

  // Tachometer inputs, each event is {value, time in ps}
  initial begin
    #0.5;
    for (int i = 0; i < TACH_SIZE && tach_events[i] != '1; i++) begin
      wait_until_ps(longint'(tach_events[i][43:0]));
      tach = tach_events[i][47:44];
    end
  end

  // ADC lines: bit b of the stream is sampled at ADC_DCLK rise adc_start_edge + b and changes
  // at the fall before it. Each slot is the 24-bit sample followed by eight filler bits. Events of
  // kind 1 and 2 force ADC_FS at a stream bit, and kind 3 restarts the stream at a given ADC_DCLK
  // rise with frame 0 of the table, which moves the frame boundary (a reframe).
  function automatic logic adc_fs_level(input longint bit_index);
    logic level;
    level = (bit_index % 128) == adc_fs_bit;
    for (int i = 0; i < EVENT_SIZE && adc_events[i] != '1; i++) begin
      if (longint'(adc_events[i][31:0]) == bit_index) begin
        if (adc_events[i][35:32] == 4'h1) level = 1'b1;
        if (adc_events[i][35:32] == 4'h2) level = 1'b0;
      end
    end
    return level;
  endfunction

  task automatic drive_adc(input longint edge_index);
    longint bit_index;
    longint frame;
    int slot;
    int position;
    logic [31:0] word;
    bit_index = edge_index - adc_start_edge;
    if (bit_index < 0) begin
      adc_d = '0;
      adc_fs = 1'b0;
      return;
    end
    frame = bit_index / 128;
    slot = int'((bit_index % 128) / 32);
    position = int'(bit_index % 32);
    for (int line = 0; line < 8; line++) begin
      word = {adc_samples[int'(frame % adc_table_frames) * 32 + 4 * line + slot],
              8'(8'hA5 ^ frame[7:0] ^ 8'(line))};
      adc_d[line] = word[31 - position];
    end
    adc_fs = adc_fs_level(bit_index);
  endtask

  task automatic reanchor_adc(input longint edge_index);
    for (int i = 0; i < EVENT_SIZE && adc_events[i] != '1; i++)
      if (adc_events[i][35:32] == 4'h3 && longint'(adc_events[i][31:0]) == edge_index) adc_start_edge = edge_index;
  endtask

  initial begin
    longint next_edge;
    next_edge = 0;
    #0.2;
    drive_adc(0);
    forever begin
      @(negedge adc_dclk);
      next_edge++;
      reanchor_adc(next_edge);
      drive_adc(next_edge);
    end
  end

  // TX receiver
  longint frame_start_cycle [FRAME_LIMIT];
  int packet_words_left = 0;
  int packet_words_done = 0;
  bit packet_is_result = 0;
  int words_since_packet = 1000;
  longint reset_window_end = -1;

  // Expected words are {kind, word, mask}: kind 2 opens a packet, 1 continues it, F ends the list
  task automatic check_word(input bit is_result, input bit first, input logic [15:0] word);
    logic [35:0] entry;
    if (is_result) begin
      entry = result_words[result_index];
      if (entry[35:32] == 4'hF || entry[35:32] == 4'h4) begin
        if (first) fail($sformatf("result frame %04h beyond the expected frames of this segment", word));
        return;
      end
      result_index++;
    end else begin
      entry = read_words[read_index];
      if (entry[35:32] == 4'hF) begin
        fail($sformatf("read-back word %04h beyond the expected responses", word));
        return;
      end
      read_index++;
    end
    if (first != (entry[35:32] == 4'h2))
      fail($sformatf("%s packet boundary out of step with the expected list at word %04h",
                     is_result ? "result" : "read-back", word));
    if (((word ^ entry[31:16]) & entry[15:0]) != 16'h0)
      fail($sformatf("%s %0d word %0d: got %04h, expected %04h (mask %04h)",
                     is_result ? "result frame" : "read-back", is_result ? frames_received : reads_received,
                     packet_words_done, word, entry[31:16], entry[15:0]));
  endtask

  // Power-up: RESET_N falls after two core clock edges
  bit reset_seen = 1'b0;

  initial begin
    repeat (2) @(posedge core_clk);
    #1.0 reset_n = 1'b0;
  end

  always @(negedge reset_n) reset_seen = 1'b1;

  always @(posedge tx_clk or negedge reset_n) begin
    bit first;
    if (!reset_n) begin
      if (packet_words_left != 0) begin
        if (!packet_is_result) fail("read-back response cut by RESET_N");
        cuts++;
      end
      packet_words_left = 0;
      words_since_packet = 1000;
    end else if (reset_seen && tx_vld === 1'b1) begin
      first = packet_words_left == 0;
      if (first && words_since_packet == 0) fail("a TX packet follows the previous one with TX_VLD still high");
      if (first) begin
        if (tx_d[15:12] == TX_RESULT_HEADER) begin
          if (cuts != 0) fail("result frame after a cut frame in the same segment");
          packet_is_result = 1;
          packet_words_left = TX_WORDS_RESULT;
          if (frames_received < FRAME_LIMIT) frame_start_cycle[frames_received] = core_edge_now();
          if (verbose) $display("NOTE frame %0d starts at core cycle %0d", frames_received, core_edge_now());
        end else if (tx_d[15:12] == TX_READ_HEADER) begin
          packet_is_result = 0;
          packet_words_left = tx_d[11] ? 5 : 3;
        end else begin
          fail($sformatf("TX word %04h with an unknown header", tx_d));
          packet_words_left = 1;
          packet_is_result = 0;
        end
      end
      if (first) packet_words_done = 0;
      check_word(packet_is_result, first, tx_d);
      packet_words_left--;
      packet_words_done++;
      if (packet_words_left == 0) begin
        if (packet_is_result) begin
          frames_received++;
          segment_frames++;
        end else begin
          reads_received++;
        end
        words_since_packet = 0;
      end
    end else begin
      // A datapath reset cuts a frame in progress, and the script resynchronizes after it. A response that
      // the reset cuts is sent again whole, so its expected words are taken again from its first.
      if (packet_words_left != 0) begin
        if (!packet_is_result && core_edge_now() <= reset_window_end) begin
          read_index -= packet_words_done;
        end else begin
          if (!packet_is_result) fail("TX_VLD fell inside a read-back response");
          cuts++;
        end
      end
      packet_words_left = 0;
      words_since_packet++;
    end
  end

  // TX_VLD is low while RESET_N is
  always @(posedge core_clk)
    if (!reset_n && tx_vld !== 1'b0) fail("TX_VLD is not low during RESET_N");

  // TX_CLK is CORE_CLK / 2, and TX_D and TX_VLD change midway between its rises. A datapath reset
  // clears the TX registers at once, so a fall to idle inside the script's reset window is allowed.
  longint tx_rise_ps = -1;
  longint tx_change_ps = -1;

  function automatic bit reset_fall();
    return core_edge_now() <= reset_window_end && tx_vld === 1'b0;
  endfunction

  // In test mode TX_CLK is SCAN_CLK, and the first rises after a change of TEST_MODE are not timed
  function automatic bit tx_timed();
    return reset_seen && reset_n && !test_mode && (mode_change_ps < 0 || now_ps() - mode_change_ps >= 2 * CORE_PERIOD_PS);
  endfunction

  always @(posedge tx_clk) begin
    if (tx_timed() && tx_rise_ps >= 0 && now_ps() - tx_rise_ps != 2 * CORE_PERIOD_PS)
      fail($sformatf("TX_CLK rises %0d ps after its previous rise", now_ps() - tx_rise_ps));
    if (tx_timed() && tx_change_ps >= 0 && now_ps() - tx_change_ps < CORE_PERIOD_PS / 2 && !reset_fall())
      fail("TX_D or TX_VLD changed less than 5 ns before a TX_CLK rise");
    tx_rise_ps = now_ps();
  end

  always @(tx_d or tx_vld) begin
    if (tx_timed() && tx_rise_ps >= 0 && now_ps() - tx_rise_ps < CORE_PERIOD_PS / 2 && !reset_fall())
      fail("TX_D or TX_VLD changed less than 5 ns after a TX_CLK rise");
    tx_change_ps = now_ps();
  end

  always @(negedge reset_n) tx_rise_ps = -1;

  // Script
  int measure_first = -1;
  int measure_last = -1;

  task automatic host_byte(input logic [7:0] value);
    @(negedge host_clk);
    host_d = value;
    host_vld = 1'b1;
  endtask

  task automatic host_idle(input int cycles);
    for (int i = 0; i < cycles; i++) begin
      @(negedge host_clk);
      host_vld = 1'b0;
      host_d = '0;
    end
  endtask

  // COEF_LOAD packets back to back, SRAM A words first
  task automatic load_bank(input int first, input int count);
    for (int i = first; i < first + count; i++) begin
      host_byte(8'h30);
      host_byte({5'b0, 1'(i / 1024), 2'((i % 1024) >> 8)});
      host_byte(8'(i % 256));
      for (int b = 7; b >= 0; b--) host_byte(bank_words[i][8 * b +: 8]);
    end
    host_idle(1);
  endtask

  // TEST_MODE changes while CORE_CLK, HOST_CLK and SCAN_CLK are low, so no root gets an extra edge
  task automatic set_test_mode(input logic level);
    @(negedge host_clk);
    #1.0;
    test_mode = level;
    mode_change_ps = now_ps();
  endtask

  // SCAN_CLK at 25 MHz. ADC_FS is valid for 10 ns on either side of each rise and low across
  // the fall, and it is high at the rise of every cycle k with k mod 128 equal to the FS bit.
  task automatic capture(input int cycles);
    for (int k = 0; k < cycles; k++) begin
      adc_fs = (k % 128) == adc_fs_bit;
      #10.0 scan_clk = 1'b1;
      #10.0 adc_fs = 1'b0;
      #10.0 scan_clk = 1'b0;
      #10.0;
    end
  endtask

  task automatic print_mark(input int id);
    string name;
    case (id)
      0: name = "idle_start_ns";
      1: name = "idle_end_ns";
      2: name = "load_start_ns";
      3: name = "load_end_ns";
      default: name = "mark_ns";
    endcase
    $display("FIGURE %s %0d", name, longint'($realtime));
  endtask

  task automatic check_segment();
    if (segment_frames < segment_minimum || segment_frames > segment_maximum)
      fail($sformatf("%0d result frames in segment, %0d to %0d expected", segment_frames, segment_minimum,
                     segment_maximum));
  endtask

  task automatic resync();
    if (packet_words_left != 0) fail("resynchronized inside a TX packet");
    check_segment();
    while (result_words[result_index][35:32] != 4'h4 && result_words[result_index][35:32] != 4'hF)
      result_index++;
    if (result_words[result_index][35:32] != 4'h4) begin
      fail("no further result segment to resynchronize to");
    end else begin
      segment_minimum = int'(result_words[result_index][31:16]);
      segment_maximum = int'(result_words[result_index][15:0]);
      result_index++;
    end
    segment_frames = 0;
    cuts = 0;
  endtask

  task automatic finish_run();
    longint span;
    int count;
    longint interval;
    repeat (1500) @(posedge core_clk);
    if (packet_words_left != 0) fail("run ended inside a TX packet");
    check_segment();
    if (reads_received != read_packets_expected)
      fail($sformatf("%0d read-back responses received, %0d expected", reads_received, read_packets_expected));
    if (measure_first >= 0) begin
      if (measure_last >= frames_received || measure_last <= measure_first) begin
        fail("throughput window lies outside the received frames");
      end else begin
        count = measure_last - measure_first;
        span = frame_start_cycle[measure_last] - frame_start_cycle[measure_first];
        for (int i = measure_first; i < measure_last; i++) begin
          interval = frame_start_cycle[i + 1] - frame_start_cycle[i];
          if (interval > INSTANT_CYCLES + 2 || interval < INSTANT_CYCLES - 2)
            fail($sformatf("frames %0d and %0d are %0d cycles apart", i, i + 1, interval));
        end
        $display("FIGURE cycles_per_instant %0d", (span + count / 2) / count);
        $display("FIGURE lanes %0d", LANES);
        if ((span + count / 2) / count != INSTANT_CYCLES)
          fail($sformatf("%0d cycles per instant, %0d expected", (span + count / 2) / count, INSTANT_CYCLES));
      end
    end
    $display("NOTE %0d result frames, %0d read-back responses, %0d errors, ended at core cycle %0d",
             frames_received, reads_received, errors, core_edge_now());
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    stop_run();
  endtask

  initial begin
    logic [7:0] op;
    logic [55:0] arg;
    #1.0;
    for (int pc = 0; pc < SCRIPT_SIZE; pc++) begin
      op = script[pc][63:56];
      arg = script[pc][55:0];
      case (op)
        OP_END: finish_run();
        OP_AT: wait_until_ps(CORE_FIRST_RISE_PS + longint'(arg) * CORE_PERIOD_PS + 1000);
        OP_HOST: host_byte(arg[7:0]);
        OP_HOST_IDLE: host_idle(int'(arg));
        OP_RESET: reset_n = arg[0];
        OP_MARK: print_mark(int'(arg));
        OP_MEASURE: begin
          measure_first = int'(arg[15:0]);
          measure_last = int'(arg[31:16]);
        end
        OP_WATCHDOG: watchdog_cycle = longint'(arg);
        OP_ADC_TABLE: adc_table_frames = int'(arg);
        OP_ADC_START: adc_start_edge = longint'(arg);
        OP_ADC_FS_BIT: adc_fs_bit = int'(arg);
        OP_RESET_WINDOW: reset_window_end = core_edge_now() + longint'(arg);
        OP_RESYNC: resync();
        OP_LOAD_BANK: load_bank(int'(arg[15:0]), int'(arg[31:16]));
        OP_TEST_MODE: set_test_mode(arg[0]);
        OP_CAPTURE: capture(int'(arg));
        default: begin
          $display("BENCH FAIL: unknown script operation %02h at %0d", op, pc);
          stop_run();
        end
      endcase
    end
    $display("BENCH FAIL: script has no end");
    stop_run();
  end

endmodule
