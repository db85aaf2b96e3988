// Unit bench of the front end: clock_reset, ADC path, host link and packet decoder
`timescale 1ps / 1ps

module front_end_tb;
  import tuberose_pkg::*;

  localparam int CORE_HALF = 5000;
  localparam int HOST_HALF = 10000;
  localparam int ADC_PERIOD = 38145;
  localparam int SCAN_HALF = 20000;

  // Pins
  logic       core_clk_pin = 1'b0;
  logic       adc_clk_pin = 1'b0;
  logic       host_clk_pin = 1'b0;
  logic       scan_clk_pin = 1'b0;
  logic       test_mode = 1'b0;
  logic       scan_en = 1'b0;
  logic       reset_n = 1'b0;
  logic [7:0] adc_d = '0;
  logic       adc_fs = 1'b0;
  logic [7:0] host_d = '0;
  logic       host_vld = 1'b0;

  // Stand-ins for the other units
  logic        queue_busy = 1'b0;
  logic        results_pending = 1'b0;
  logic        tach_loss = 1'b0;
  logic        instant_dropped = 1'b0;
  logic        held = 1'b0;
  logic [3:0]  copy_overrun = '0;
  logic [31:0] dropped_count = 32'h0000_0123;
  logic [31:0] instant_count = 32'h0000_4567;
  logic [3:0]  group_wake = '0;
  logic [3:0]  group_busy = '0;
  logic        solver_wake = 1'b0;
  logic        solver_busy = 1'b0;
  logic        bank_busy = 1'b0;
  logic        link_busy = 1'b0;
  logic        link_block = 1'b0;
  logic [47:0] now = '0;

  // Clocks and resets
  logic        clk;
  logic        adc_clk;
  logic        host_clk;
  logic        tx_clk;
  logic [3:0]  group_clk;
  logic        solver_clk;
  logic        bank_clk;
  logic        link_clk;
  logic        core_rst_n;
  logic        adc_rst_n;
  logic        adc_core_rst_n;
  logic        datapath_rst_n;
  logic        host_rst_n;

  // Internal nets
  logic [191:0] slot_samples;
  logic [1:0]   slot_number;
  logic         slot_reframe;
  logic         slot_toggle;
  logic         sample_wake;
  logic         sample_valid;
  logic         sample_high;
  logic [4:0]   sample_channel;
  logic [11:0]  sample_data;
  logic [5:0]   sample_frame;
  logic         frame_strobe;
  logic [47:0]  frame_time;
  logic [31:0]  frame_count;
  logic         adc_framed;
  logic         adc_resync;
  logic [4:0]   read_pointer;
  logic [4:0]   write_pointer;
  logic         read_ready;
  logic [7:0]   fifo_data;
  logic         overflow_toggle;
  logic         byte_valid;
  logic [7:0]   byte_data;
  logic         overflow_pulse;
  logic         pop;
  logic         cfg_run;
  logic [2:0]   cfg_stages;
  logic [15:0]  cfg_spacing;
  logic [1:0]   cfg_tach_select;
  logic [15:0]  cfg_pulses;
  logic [15:0]  cfg_adc_latency;
  logic [31:0]  cfg_tach_timeout;
  logic [31:0]  cfg_slope_floor;
  logic         busy;
  logic         start_wake;
  logic         restart;
  logic         adc_reset_request;
  logic         datapath_reset_request;
  logic         coef_wake;
  logic         coef_request;
  logic         coef_write;
  logic [10:0]  coef_address;
  logic [63:0]  coef_write_data;
  logic         coef_accept;
  logic         coef_read_valid = 1'b0;
  logic [63:0]  coef_read_data = '0;
  logic         readback_wake;
  logic         readback_request;
  logic         readback_kind;
  logic [10:0]  readback_address;
  logic [63:0]  readback_data;
  logic         readback_accept;

  clock_reset u_clock_reset (
    .core_clk_in           (core_clk_pin),
    .adc_clk_in            (adc_clk_pin),
    .host_clk_in           (host_clk_pin),
    .scan_clk              (scan_clk_pin),
    .test_mode             (test_mode),
    .scan_en               (scan_en),
    .reset_n               (reset_n),
    .adc_reset_request     (adc_reset_request),
    .datapath_reset_request(datapath_reset_request),
    .group_wake            (group_wake | {4{sample_wake | start_wake | cfg_run}}),
    .group_busy            (group_busy),
    .solver_wake           (solver_wake | start_wake | cfg_run),
    .solver_busy           (solver_busy),
    .bank_wake             (coef_wake),
    .bank_busy             (bank_busy),
    .link_wake             (readback_wake),
    .link_busy             (link_busy),
    .clk                   (clk),
    .adc_clk               (adc_clk),
    .host_clk              (host_clk),
    .tx_clk                (tx_clk),
    .group_clk             (group_clk),
    .solver_clk            (solver_clk),
    .bank_clk              (bank_clk),
    .link_clk              (link_clk),
    .core_rst_n            (core_rst_n),
    .adc_rst_n             (adc_rst_n),
    .adc_core_rst_n        (adc_core_rst_n),
    .datapath_rst_n        (datapath_rst_n),
    .host_rst_n            (host_rst_n)
  );

  adc_receiver u_adc_receiver (
    .clk         (adc_clk),
    .rst_n       (adc_rst_n),
    .adc_d       (adc_d),
    .adc_fs      (adc_fs),
    .slot_samples(slot_samples),
    .slot_number (slot_number),
    .slot_reframe(slot_reframe),
    .slot_toggle (slot_toggle)
  );

  adc_handover u_adc_handover (
    .clk           (clk),
    .rst_n         (adc_core_rst_n),
    .slot_samples  (slot_samples),
    .slot_number   (slot_number),
    .slot_reframe  (slot_reframe),
    .slot_toggle   (slot_toggle),
    .now           (now),
    .run           (cfg_run),
    .restart       (restart),
    .sample_wake   (sample_wake),
    .sample_valid  (sample_valid),
    .sample_high   (sample_high),
    .sample_channel(sample_channel),
    .sample_data   (sample_data),
    .sample_frame  (sample_frame),
    .frame_strobe  (frame_strobe),
    .frame_time    (frame_time),
    .frame_count   (frame_count),
    .adc_framed    (adc_framed),
    .adc_resync    (adc_resync)
  );

  host_receiver u_host_receiver (
    .clk            (host_clk),
    .rst_n          (host_rst_n),
    .host_d         (host_d),
    .host_vld       (host_vld),
    .read_pointer   (read_pointer),
    .read_ready     (read_ready),
    .write_pointer  (write_pointer),
    .read_data      (fifo_data),
    .overflow_toggle(overflow_toggle)
  );

  host_fifo_read u_host_fifo_read (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .write_pointer  (write_pointer),
    .read_data      (fifo_data),
    .overflow_toggle(overflow_toggle),
    .pop            (pop),
    .read_pointer   (read_pointer),
    .read_ready     (read_ready),
    .byte_valid     (byte_valid),
    .byte_data      (byte_data),
    .overflow_pulse (overflow_pulse)
  );

  packet_decoder u_packet_decoder (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .byte_valid            (byte_valid),
    .byte_data             (byte_data),
    .overflow_pulse        (overflow_pulse),
    .pop                   (pop),
    .queue_busy            (queue_busy),
    .results_pending       (results_pending),
    .tach_loss             (tach_loss),
    .instant_dropped       (instant_dropped),
    .held                  (held),
    .copy_overrun          (copy_overrun),
    .adc_framed            (adc_framed),
    .adc_resync            (adc_resync),
    .dropped_count         (dropped_count),
    .frame_count           (frame_count),
    .instant_count         (instant_count),
    .cfg_run               (cfg_run),
    .cfg_stages            (cfg_stages),
    .cfg_spacing           (cfg_spacing),
    .cfg_tach_select       (cfg_tach_select),
    .cfg_pulses            (cfg_pulses),
    .cfg_adc_latency       (cfg_adc_latency),
    .cfg_tach_timeout      (cfg_tach_timeout),
    .cfg_slope_floor       (cfg_slope_floor),
    .busy                  (busy),
    .start_wake            (start_wake),
    .restart               (restart),
    .adc_reset_request     (adc_reset_request),
    .datapath_reset_request(datapath_reset_request),
    .coef_wake             (coef_wake),
    .coef_request          (coef_request),
    .coef_write            (coef_write),
    .coef_address          (coef_address),
    .coef_write_data       (coef_write_data),
    .coef_accept           (coef_accept),
    .coef_read_valid       (coef_read_valid),
    .coef_read_data        (coef_read_data),
    .readback_wake         (readback_wake),
    .readback_request        (readback_request),
    .readback_kind         (readback_kind),
    .readback_address      (readback_address),
    .readback_data         (readback_data),
    .readback_accept       (readback_accept)
  );

  // Clock generators; ADC_DCLK edges never meet CORE_CLK edges
  always #(CORE_HALF) core_clk_pin = ~core_clk_pin;
  always #(SCAN_HALF) scan_clk_pin = ~scan_clk_pin;

  initial begin
    #3331;
    forever #(HOST_HALF) host_clk_pin = ~host_clk_pin;
  end

  initial begin
    #1237;
    forever begin
      #19072 adc_clk_pin = 1'b1;
      #19073 adc_clk_pin = 1'b0;
    end
  end

  always @(posedge clk) now <= now + 48'd1;

  // Error count and watchdog
  int errors = 0;
  string test_name;

  task automatic fail(input string message);
    errors++;
    $display("MISMATCH %0t ps: %s", $time, message);
  endtask

  initial begin
    #200_000_000;
    $display("MISMATCH watchdog expired");
    $display("UNIT FAIL");
    $finish;
  end

  // ADC stream generator
  int        gen_frame = 0;
  int        gen_position = 0;
  bit        gen_stray = 1'b0;
  int        gen_stray_position = 0;
  bit        gen_cut = 1'b0;
  int        gen_cut_position = 0;
  bit        gen_fs_enable = 1'b1;
  bit        playback = 1'b0;
  int        play_index = 0;
  logic [9:0] play_stream [100000];
  logic [24:0] play_transfers [10000];
  int        play_expected = 0;
  int        play_checked = 0;
  longint    expected_frame_time [int];
  int        pin_frame = 0;
  int        pin_position = 0;
  bit        pin_valid = 1'b0;
  int        held_frame = 0;
  bit        held_valid = 1'b0;

  function automatic logic [23:0] sample_value(input int frame, input int channel);
    logic [11:0] high;
    logic [11:0] low;
    high = 12'(frame);
    low = {5'(channel), 7'(frame * 3 + channel)};
    return {high, low};
  endfunction

  always @(negedge adc_clk_pin) begin
    int slot;
    int bit_index;
    logic [23:0] value;

    if (playback) begin
      {adc_fs, adc_d} = play_index < 100000 && play_stream[play_index][9] ? play_stream[play_index][8:0] : 9'h000;
      play_index++;
    end else begin
    if (gen_cut && gen_position == gen_cut_position) begin
      gen_cut = 1'b0;
      gen_position = 0;
      gen_frame++;
    end

    slot = gen_position / 32;
    bit_index = gen_position % 32;
    for (int line = 0; line < 8; line++) begin
      value = sample_value(gen_frame, 4 * line + slot);
      adc_d[line] = bit_index < 24 ? value[23 - bit_index] : 1'(bit_index + line);
    end
    adc_fs = (gen_position == 0 && gen_fs_enable) || (gen_stray && gen_position == gen_stray_position);
    if (gen_stray && gen_position == gen_stray_position) begin
      gen_stray = 1'b0;
    end

    pin_frame = gen_frame;
    pin_position = gen_position;
    pin_valid = 1'b1;

    gen_position++;
    if (gen_position == 128) begin
      gen_position = 0;
      gen_frame++;
    end
    end
  end

  // The pad register samples bit 31 of slot 0 at one rise, and the slot register
  // loads at the next, so the take cycle starts at the second CORE_CLK rise after that.
  always @(posedge adc_clk_pin) begin
    if (held_valid) begin
      expected_frame_time[held_frame] = longint'(now) + 2;
      held_valid = 1'b0;
    end
    if (pin_valid && pin_position == 31) begin
      held_frame = pin_frame;
      held_valid = 1'b1;
    end
  end

  // Sample bus checker: transfers must follow the ADC stream exactly, and after a
  // restart the first transfer must be channel 0, high half, of sample frame 0.
  bit      expect_any = 1'b1;
  bit      tolerate = 1'b0;
  int      next_frame = 0;
  int      next_index = 0;
  int      base_frame = 0;
  int      samples_seen = 0;
  int      restarts_seen = 0;
  logic [47:0] strobe_time;
  int      strobe_count = 0;
  int      time_checks = 0;
  logic [2:0] wake_history;

  always @(posedge clk) begin
    if (restart) begin
      expect_any = 1'b1;
      restarts_seen++;
    end
  end

  // The copies and the solver need gated edges at the rise that captures a restart and the two after it
  logic [2:0] restart_edges = '0;

  always @(posedge clk) restart_edges <= {restart_edges[1:0], restart};

  always @(posedge clk) begin
    #1;
    if (restart_edges != 3'd0 && !(group_clk[0] && solver_clk)) begin
      fail("restart without gated edges of the copies and the solver");
    end
  end

  always @(posedge clk) begin
    wake_history <= {wake_history[1:0], sample_wake};
    if (sample_valid && !(sample_wake && wake_history[1:0] == 2'b11)) begin
      fail("sample transfer without two cycles of sample_wake before it");
    end
  end

  always @(posedge clk) begin
    if (frame_strobe) begin
      strobe_time = frame_time;
      strobe_count++;
    end
  end

  always @(posedge clk) begin
    if (sample_valid && playback && play_checked < play_expected) begin
      if (play_transfers[play_checked] !== {1'b1, sample_channel, sample_high, sample_data, sample_frame}) begin
        fail($sformatf("transfer %0d is %06h, model %06h", play_checked,
                       {sample_channel, sample_high, sample_data, sample_frame}, play_transfers[play_checked]));
      end
      play_checked++;
    end
  end

  always @(posedge clk) begin
    if (sample_valid && !playback) begin
      int frame;
      int slot;
      int line;
      logic [23:0] value;

      if (expect_any && !tolerate) begin
        if (!(sample_high && sample_channel == 5'd0 && sample_frame == 6'd0)) begin
          fail($sformatf("first transfer after restart is channel %0d high %0d frame %0d", sample_channel,
                         sample_high, sample_frame));
        end
      end

      if (sample_high && sample_channel == 5'd0 && (expect_any || tolerate)) begin
        next_frame = int'(sample_data);
        next_index = 0;
        if (expect_any) begin
          base_frame = next_frame - int'(sample_frame);
          expect_any = 1'b0;
        end
      end

      if (!tolerate || !expect_any) begin
        slot = next_index / 16;
        line = (next_index % 16) / 2;
        value = sample_value(next_frame, 4 * line + slot);
        if (sample_channel != 5'(4 * line + slot) || sample_high != (next_index % 2 == 0) ||
            sample_data != (sample_high ? value[23:12] : value[11:0]) ||
            sample_frame != 6'(next_frame - base_frame)) begin
          if (!tolerate) begin
            fail($sformatf("transfer channel %0d high %0d data %03h frame %0d, expected frame %0d channel %0d",
                           sample_channel, sample_high, sample_data, sample_frame, next_frame, 4 * line + slot));
          end
        end

        if (next_index == 0 && !tolerate) begin
          if (!expected_frame_time.exists(next_frame)) begin
            fail("no ADC record of this frame");
          end else if (longint'(strobe_time) != expected_frame_time[next_frame]) begin
            fail($sformatf("frame_time %0d, expected %0d", strobe_time, expected_frame_time[next_frame]));
          end else begin
            time_checks++;
          end
        end

        samples_seen++;
        next_index++;
        if (next_index == 64) begin
          next_index = 0;
          next_frame++;
        end
      end
    end
  end

  // Reset request lengths
  int adc_request_cycles = 0;
  int datapath_request_cycles = 0;

  always @(posedge clk) begin
    if (adc_reset_request) begin
      adc_request_cycles++;
    end else if (adc_request_cycles != 0) begin
      if (adc_request_cycles != 32) fail($sformatf("ADC reset request held %0d cycles", adc_request_cycles));
      adc_request_cycles = 0;
    end
    if (datapath_reset_request) begin
      datapath_request_cycles++;
    end else if (datapath_request_cycles != 0) begin
      if (datapath_request_cycles != 32) fail($sformatf("datapath reset request held %0d cycles",
                                                        datapath_request_cycles));
      datapath_request_cycles = 0;
    end
  end

  // Coefficient bank stand-in: accepts at once, answers a read three cycles later
  logic [63:0] bank_memory [2048];
  int          bank_loads = 0;
  int          bank_reads = 0;
  logic [2:0]  coef_wake_history;
  logic [2:0]  link_wake_history;
  logic [3:0]  read_delay = '0;
  logic [10:0] read_address;

  assign coef_accept = coef_request;
  assign readback_accept = readback_request && !link_block;

  always @(posedge clk) begin
    coef_wake_history <= {coef_wake_history[1:0], coef_wake};
    link_wake_history <= {link_wake_history[1:0], readback_wake};
    coef_read_valid <= 1'b0;

    if (coef_request && coef_wake_history[1:0] != 2'b11) fail("coefficient request without two cycles of wake");
    if (readback_request && link_wake_history[1:0] != 2'b11) fail("read-back request without two cycles of wake");
    if ((coef_request || readback_request) && !datapath_rst_n) fail("request while the datapath is in reset");

    if (coef_request && coef_accept) begin
      if (coef_write) begin
        bank_memory[coef_address] <= coef_write_data;
        bank_loads++;
      end else begin
        read_address <= coef_address;
        read_delay <= 4'd3;
        bank_reads++;
      end
    end

    if (read_delay != 4'd0) begin
      read_delay <= read_delay - 4'd1;
      if (read_delay == 4'd1) begin
        coef_read_valid <= 1'b1;
        coef_read_data <= bank_memory[read_address];
      end
    end
  end

  // Read-back responses
  typedef struct {
    bit          coef;
    logic [10:0] address;
    logic [63:0] data;
  } response_t;

  response_t responses [$];

  always @(posedge clk) begin
    if (readback_request && readback_accept) begin
      responses.push_back('{readback_kind, readback_address, readback_data});
    end
  end

  // Host link driver
  logic [7:0] host_queue [$];

  always @(negedge host_clk_pin) begin
    if (host_queue.size() != 0) begin
      host_d <= host_queue.pop_front();
      host_vld <= 1'b1;
    end else begin
      host_vld <= 1'b0;
    end
  end

  task automatic send(input logic [7:0] bytes []);
    foreach (bytes[i]) host_queue.push_back(bytes[i]);
  endtask

  task automatic drain();
    while (host_queue.size() != 0) @(posedge host_clk_pin);
    repeat (2) @(posedge host_clk_pin);
    repeat (12) @(posedge clk);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    send('{8'h10, address, value[31:24], value[23:16], value[15:8], value[7:0]});
    drain();
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    int wait_cycles = 0;
    send('{8'h20, address});
    drain();
    while (responses.size() == 0 && wait_cycles < 2000) begin
      @(posedge clk);
      wait_cycles++;
    end
    if (responses.size() == 0) begin
      fail($sformatf("no response to READ %02h", address));
      value = 'x;
    end else begin
      response_t response = responses.pop_front();
      if (response.coef || response.address != {3'b0, address}) fail("response header mismatch");
      value = response.data[31:0];
    end
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected) fail($sformatf("register %02h reads %08h, expected %08h", address, value, expected));
  endtask

  task automatic expect_status_bits(input logic [31:0] mask, input logic [31:0] expected);
    logic [31:0] value;
    read_register(REG_STATUS, value);
    if ((value & mask) !== expected) begin
      fail($sformatf("STATUS %08h, expected %08h under mask %08h", value, expected, mask));
    end
  endtask

  task automatic clear_status();
    write_register(REG_STATUS, 32'hFFFF_FFFF);
  endtask

  task automatic power_up();
    reset_n = 1'b0;
    #100_000;
    reset_n = 1'b1;
    #1_000_000;
  endtask

  task automatic wait_frames(input int count);
    int target = gen_frame + count;
    while (gen_frame < target) @(posedge adc_clk_pin);
  endtask

  // Tests
  task automatic test_adc();
    power_up();
    write_register(REG_CONTROL, 32'h1);
    wait_frames(6);
    if (samples_seen < 4 * 64) fail($sformatf("only %0d transfers after start", samples_seen));
    if (time_checks < 4) fail("frame times were not checked");
    if (!adc_framed) fail("ADC not framed");
    expect_register(REG_FRAMES, frame_count);
    if (frame_count < 4 || frame_count > 6) fail($sformatf("FRAMES %0d after six frames", frame_count));
    expect_status_bits(32'h0000_1003, 32'h0000_1003);

    // Stop: no transfers after it
    write_register(REG_CONTROL, 32'h0);
    repeat (20) @(posedge clk);
    begin
      int seen_at_stop = samples_seen;
      wait_frames(2);
      if (samples_seen != seen_at_stop) fail("transfers while stopped");
    end
  endtask

  task automatic test_stray();
    int restarts;
    power_up();
    write_register(REG_CONTROL, 32'h1);
    wait_frames(3);

    // A single stray ADC_FS is ignored
    restarts = restarts_seen;
    gen_stray_position = 77;
    gen_stray = 1'b1;
    wait_frames(4);
    if (restarts_seen != restarts) fail("stray ADC_FS caused a restart");
    if (!adc_framed) fail("stray ADC_FS lost framing");

    // The ADC itself moves its frame: taken on the repeat, with a restart
    samples_seen = 0;
    gen_cut_position = 45;
    gen_cut = 1'b1;
    tolerate = 1'b1;
    wait_frames(2);
    tolerate = 1'b0;
    wait_frames(4);
    if (restarts_seen != restarts + 1) fail($sformatf("reframe gave %0d restarts", restarts_seen - restarts));
    if (samples_seen < 2 * 64) fail("no transfers after the reframe");
    expect_status_bits(32'h0000_1002, 32'h0000_1002);
  endtask

  task automatic test_adc_reset();
    int restarts;
    power_up();
    write_register(REG_CONTROL, 32'h1);
    wait_frames(3);

    // ADC reset while the receiver's toggle is 1, run kept
    restarts = restarts_seen;
    @(posedge slot_toggle);
    send('{8'h10, REG_CONTROL, 8'h00, 8'h00, 8'h00, 8'h03});
    @(negedge adc_rst_n);
    #1;
    if (slot_toggle !== 1'b0) fail("receiver toggle not cleared by the ADC reset");
    if (adc_core_rst_n !== 1'b0) fail("core side not reset with the ADC side");
    if (!cfg_run) fail("ADC reset cleared run");
    @(posedge adc_rst_n);
    wait_frames(4);
    if (restarts_seen != restarts + 1) fail($sformatf("ADC reset gave %0d restarts", restarts_seen - restarts));
    if (frame_count > 3) fail("frame count not re-anchored");

    // ADC reset while stopped, ADC_FS in the first ADC_DCLK cycle after release
    write_register(REG_CONTROL, 32'h0);
    gen_fs_enable = 1'b0;
    send('{8'h10, REG_CONTROL, 8'h00, 8'h00, 8'h00, 8'h02});
    @(posedge adc_rst_n);
    gen_cut_position = gen_position;
    gen_cut = 1'b1;
    gen_fs_enable = 1'b1;
    @(posedge adc_clk_pin);
    @(posedge adc_clk_pin);
    #1;
    if (u_adc_receiver.framed !== 1'b1) fail("ADC_FS in the first cycle after the ADC reset was not taken");
    write_register(REG_CONTROL, 32'h1);
    wait_frames(3);
    expect_status_bits(32'h0000_1002, 32'h0000_1002);
  endtask

  task automatic expect_start(input string label);
    int waited = 0;
    int restarts = restarts_seen;
    do begin
      @(posedge clk);
      #1;
      waited++;
    end while (!u_packet_decoder.start_accept && waited < 2000);
    if (waited >= 2000) begin
      fail({label, ": start not accepted"});
      return;
    end

    // EXECUTE is cycle E: start_wake in E + 1 and E + 2, run and restart from E + 3
    for (int cycle = 1; cycle <= 4; cycle++) begin
      @(posedge clk);
      #1;
      if (start_wake !== (cycle <= 2) || restart !== (cycle == 3) || cfg_run !== (cycle >= 3)) begin
        fail($sformatf("%s: cycle E + %0d has start_wake %b restart %b run %b", label, cycle, start_wake, restart,
                       cfg_run));
      end
    end
    drain();
    if (restarts_seen != restarts + 1) fail($sformatf("%s gave %0d restarts", label, restarts_seen - restarts));
  endtask

  task automatic test_start_wake();
    power_up();
    send('{8'h10, REG_CONTROL, 8'h00, 8'h00, 8'h00, 8'h01});
    expect_start("first start");
    wait_frames(3);

    // Stop with nothing busy closes the gates, and the next start must open them before its restart
    write_register(REG_CONTROL, 32'h0);
    repeat (50) @(posedge clk);
    if (group_clk[0] !== 1'b0 || u_clock_reset.region_enable[4:0] !== 5'd0) fail("gates open while stopped");
    samples_seen = 0;
    send('{8'h10, REG_CONTROL, 8'h00, 8'h00, 8'h00, 8'h01});
    expect_start("start after a stop");
    wait_frames(3);
    if (samples_seen < 2 * 64) fail("no transfers after the second start");
    expect_status_bits(32'h0000_1003, 32'h0000_1003);
  endtask

  // The ADC moves its frame so that the new boundary falls at old_position of the current framing.
  // Transfers are checked again from the frame after the repeat, once the misaligned slots are out.
  task automatic move_frame(input int old_position, input int expected_restarts);
    int restarts = restarts_seen;
    samples_seen = 0;
    gen_cut_position = old_position;
    gen_cut = 1'b1;
    tolerate = 1'b1;
    wait_frames(3);
    tolerate = 1'b0;
    wait_frames(3);
    if (restarts_seen != restarts + expected_restarts) begin
      fail($sformatf("reframe at old position %0d gave %0d restarts", old_position, restarts_seen - restarts));
    end
  endtask

  task automatic test_reframe();
    power_up();
    write_register(REG_CONTROL, 32'h1);
    wait_frames(3);

    // The lost slot is slot 0, slot 3 and slot 2 in turn
    move_frame(10, 1);
    if (samples_seen < 2 * 64) fail("no transfers after the reframe in slot 0");
    move_frame(100, 1);
    move_frame(64, 1);
    if (frame_count > 4) fail($sformatf("frame count %0d not re-anchored", frame_count));
    expect_status_bits(32'h0000_1002, 32'h0000_1002);

    // No restart while stopped, and framing is back for the next start
    write_register(REG_CONTROL, 32'h0);
    move_frame(5, 0);
    if (!adc_framed) fail("not framed after a reframe while stopped");
    send('{8'h10, REG_CONTROL, 8'h00, 8'h00, 8'h00, 8'h01});
    expect_start("start after a reframe while stopped");
    wait_frames(3);
    if (samples_seen == 0) fail("no transfers after the start");
  endtask

  task automatic test_host();
    logic [31:0] value;
    power_up();

    // Reset values and identity
    expect_register(REG_ID, CHIP_ID);
    expect_register(REG_SPACING, 32'd64);
    expect_register(REG_PULSES, 32'd1);
    expect_register(REG_TACH_TIMEOUT, 32'd100_000_000);
    expect_register(REG_DROPPED, 32'h0000_0123);
    expect_register(REG_INSTANTS, 32'h0000_4567);
    expect_register(8'h55, 32'd0);

    // Writes and read-back, the later of two writes stays
    write_register(REG_STAGES, 32'd3);
    write_register(REG_STAGES, 32'd5);
    write_register(REG_SPACING, 32'h0001_0040);
    write_register(REG_TACH_SELECT, 32'd2);
    write_register(REG_PULSES, 32'd60);
    write_register(REG_ADC_LATENCY, 32'd1234);
    write_register(REG_TACH_TIMEOUT, 32'hDEAD_BEEF);
    write_register(REG_SLOPE_FLOOR, 32'h1234_5678);
    expect_register(REG_STAGES, 32'd5);
    expect_register(REG_SPACING, 32'h40);
    expect_register(REG_TACH_SELECT, 32'd2);
    expect_register(REG_PULSES, 32'd60);
    expect_register(REG_ADC_LATENCY, 32'd1234);
    expect_register(REG_TACH_TIMEOUT, 32'hDEAD_BEEF);
    expect_register(REG_SLOPE_FLOOR, 32'h1234_5678);
    if (cfg_stages != 3'd5 || cfg_pulses != 16'd60 || cfg_adc_latency != 16'd1234) fail("configuration outputs");
    expect_status_bits(32'h0000_0078, 32'h0);

    // Range refusals
    write_register(REG_STAGES, 32'd7);
    expect_register(REG_STAGES, 32'd5);
    expect_status_bits(32'h0000_0008, 32'h0000_0008);
    clear_status();
    expect_status_bits(32'h0000_0008, 32'h0);
    write_register(REG_SPACING, 32'h0001_0000);
    expect_status_bits(32'h0000_0008, 32'h0000_0008);
    clear_status();
    write_register(REG_ID, 32'd1);
    expect_status_bits(32'h0000_0008, 32'h0000_0008);
    clear_status();

    // Unknown first bytes are dropped and flagged
    send('{8'h11, 8'hF0});
    write_register(REG_ADC_LATENCY, 32'd77);
    expect_register(REG_ADC_LATENCY, 32'd77);
    expect_status_bits(32'h0000_0040, 32'h0000_0040);
    clear_status();

    // Coefficient load and read
    send('{8'h30, 8'h06, 8'h9A, 8'h01, 8'h23, 8'h45, 8'h67, 8'h89, 8'hAB, 8'hCD, 8'hEF});
    drain();
    if (bank_loads != 1 || bank_memory[11'h69A] !== 64'h0123_4567_89AB_CDEF) fail("coefficient load");
    send('{8'h40, 8'h06, 8'h9A});
    drain();
    repeat (20) @(posedge clk);
    if (responses.size() != 1) begin
      fail("no coefficient read response");
    end else begin
      response_t response = responses.pop_front();
      if (!response.coef || response.address != 11'h69A || response.data != 64'h0123_4567_89AB_CDEF) begin
        fail("coefficient read response");
      end
    end

    // Refusal while busy: queue or results pending, and while running
    queue_busy = 1'b1;
    write_register(REG_STAGES, 32'd1);
    expect_register(REG_STAGES, 32'd5);
    expect_status_bits(32'h0000_0009, 32'h0000_0009);
    write_register(REG_STATUS, 32'hFFFF_FFFF);
    expect_status_bits(32'h0000_0008, 32'h0000_0008);
    send('{8'h30, 8'h00, 8'h01, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00});
    send('{8'h40, 8'h00, 8'h01});
    drain();
    repeat (20) @(posedge clk);
    if (bank_loads != 1 || bank_reads != 1) fail("coefficient access served while busy");
    if (responses.size() != 0) fail("response to a refused coefficient read");
    write_register(REG_CONTROL, 32'h1);
    if (cfg_run) fail("start accepted while busy");
    queue_busy = 1'b0;
    clear_status();
    results_pending = 1'b1;
    write_register(REG_CONTROL, 32'h1);
    if (cfg_run) fail("start accepted with results pending");
    results_pending = 1'b0;
    clear_status();

    begin
      int restarts = restarts_seen;
      write_register(REG_CONTROL, 32'h1);
      if (!cfg_run || restarts_seen != restarts + 1) fail("start refused while idle");
      write_register(REG_CONTROL, 32'h1);
      if (restarts_seen != restarts + 1) fail("second run write restarted");
    end
    write_register(REG_PULSES, 32'd8);
    expect_register(REG_PULSES, 32'd60);
    expect_status_bits(32'h0000_000B, 32'h0000_000B);
    write_register(REG_CONTROL, 32'h0);
    if (cfg_run) fail("stop refused");
    clear_status();
    expect_status_bits(32'h0000_00FF, 32'h0);

    // Sticky sources and levels
    instant_dropped = 1'b1;
    @(posedge clk);
    instant_dropped = 1'b0;
    copy_overrun = 4'b0100;
    held = 1'b1;
    tach_loss = 1'b1;
    expect_status_bits(32'h0000_0FE4, 32'h0000_04A4);
    copy_overrun = 4'b0000;
    held = 1'b0;
    tach_loss = 1'b0;
    write_register(REG_STATUS, 32'h0000_0020);
    expect_status_bits(32'h0000_0FFF, 32'h0000_0400);
    clear_status();

    // Datapath reset clears run and holds the next packet until it has ended
    write_register(REG_CONTROL, 32'h1);
    send('{8'h10, REG_CONTROL, 8'h00, 8'h00, 8'h00, 8'h05});
    send('{8'h10, REG_STAGES, 8'h00, 8'h00, 8'h00, 8'h02});
    @(negedge datapath_rst_n);
    if (cfg_stages == 3'd2) fail("write served during the datapath reset");
    @(posedge datapath_rst_n);
    repeat (10) @(posedge clk);
    if (cfg_run) fail("datapath reset kept run");
    if (cfg_stages != 3'd2) fail("write after the datapath reset lost");
    expect_status_bits(32'h0000_0008, 32'h0);
  endtask

  task automatic test_overflow();
    logic [7:0] burst [];
    power_up();

    // Hold the decoder on a read while the link is blocked, then overrun the FIFO
    link_block = 1'b1;
    send('{8'h20, REG_ID});
    burst = new [24];
    foreach (burst[i]) burst[i] = 8'h20;
    send(burst);
    drain();
    repeat (30) @(posedge clk);
    link_block = 1'b0;
    repeat (200) @(posedge clk);
    if (responses.size() != 1) fail($sformatf("%0d responses, only the READ before the overrun is served",
                                              responses.size()));
    responses.delete();

    // Alignment is back after the FIFO ran empty
    expect_status_bits(32'h0000_0010, 32'h0000_0010);
    write_register(REG_PULSES, 32'd4);
    expect_register(REG_PULSES, 32'd4);
    clear_status();
    expect_status_bits(32'h0000_0010, 32'h0);
  endtask

  task automatic test_resets();
    logic [31:0] value;
    power_up();
    write_register(REG_STAGES, 32'd4);
    write_register(REG_CONTROL, 32'h1);
    wait_frames(2);

    // RESET_N in mid-traffic
    send('{8'h10, REG_PULSES, 8'h00, 8'h00, 8'h00, 8'h09});
    repeat (3) @(posedge host_clk_pin);
    reset_n = 1'b0;
    #1;
    if (host_rst_n || core_rst_n || adc_rst_n || datapath_rst_n || adc_core_rst_n) fail("reset not asynchronous");
    #200_000;
    host_queue.delete();
    if (cfg_run || cfg_stages != 3'd0) fail("RESET_N kept configuration");

    // Bytes in the first two HOST_CLK cycles after RESET_N rises are ignored
    @(negedge host_clk_pin);
    reset_n = 1'b1;
    send('{8'h20, 8'h20});
    drain();
    if (u_host_receiver.write_pointer != 5'd0) fail("byte taken before the link was ready");
    if (responses.size() != 0) fail("response to bytes sent before the link was ready");
    expect_status_bits(32'h0000_007F, 32'h0);
  endtask

  task automatic test_first_byte();
    // A packet whose first byte arrives in the first cycle the link is ready
    reset_n = 1'b0;
    #100_000;
    @(negedge host_clk_pin);
    reset_n = 1'b1;
    @(posedge u_host_receiver.ready_synced);
    send('{8'h10, REG_STAGES, 8'h00, 8'h00, 8'h00, 8'h03});
    drain();
    if (cfg_stages != 3'd3) fail("packet starting in the first ready cycle was lost");
  endtask

  task automatic test_clocks();
    int gated_edges;
    int core_edges;
    power_up();

    // TX_CLK is CORE_CLK divided by two
    core_edges = 0;
    repeat (20) begin
      @(posedge clk);
      if (tx_clk !== core_edges[0]) begin
        if (core_edges > 0) fail("TX_CLK is not CORE_CLK divided by two");
      end
      core_edges++;
    end

    // One cycle of wake gives exactly one gated edge, the second after wake rose
    repeat (4) @(posedge clk);
    #1000;
    group_wake[2] = 1'b1;
    @(posedge clk);
    #1000;
    group_wake[2] = 1'b0;
    gated_edges = 0;
    fork
      begin
        repeat (6) @(posedge clk);
      end
      begin
        forever @(posedge group_clk[2]) gated_edges++;
      end
    join_any
    disable fork;
    if (gated_edges != 1) fail($sformatf("one cycle of wake gave %0d gated edges", gated_edges));

    // Busy holds the gate open, and other regions stay closed
    solver_busy = 1'b1;
    gated_edges = 0;
    fork
      begin
        repeat (10) @(posedge clk);
      end
      begin
        forever @(posedge solver_clk) gated_edges++;
      end
      begin
        forever @(posedge link_clk) fail("link clock ran without demand");
      end
    join_any
    disable fork;
    if (gated_edges < 8) fail($sformatf("busy region got %0d of 10 edges", gated_edges));
    solver_busy = 1'b0;

    // Scan enable opens every gate, test mode takes SCAN_CLK and the reset pin
    scan_en = 1'b1;
    repeat (3) @(posedge clk);
    @(negedge clk);
    if (bank_clk !== clk || link_clk !== clk) fail("scan enable did not open the gates");
    test_mode = 1'b1;
    #1000;
    if (clk !== scan_clk_pin || adc_clk !== scan_clk_pin || host_clk !== scan_clk_pin || tx_clk !== scan_clk_pin) begin
      fail("test mode did not select SCAN_CLK");
    end
    reset_n = 1'b0;
    #1000;
    if (core_rst_n || adc_rst_n || datapath_rst_n || host_rst_n || adc_core_rst_n) fail("test mode reset bypass");
    reset_n = 1'b1;
    #1000;
    if (!core_rst_n || !adc_rst_n || !datapath_rst_n || !host_rst_n || !adc_core_rst_n) fail("test mode release");
    test_mode = 1'b0;
    scan_en = 1'b0;
  endtask

  task automatic test_vectors();
    string directory;
    int expected_count;
    if (!$value$plusargs("vectors=%s", directory)) fail("no +vectors directory");
    $readmemh({directory, "/adc_stream.hex"}, play_stream);
    $readmemh({directory, "/adc_transfers.hex"}, play_transfers);
    expected_count = 0;
    while (expected_count < 10000 && play_transfers[expected_count][24]) expected_count++;
    play_expected = expected_count;
    playback = 1'b1;
    power_up();
    write_register(REG_CONTROL, 32'h1);
    play_index = 0;
    while (play_index < 100000 && play_stream[play_index][9]) @(posedge adc_clk_pin);
    repeat (100) @(posedge clk);
    if (expected_count < 500 || play_checked != expected_count) begin
      fail($sformatf("%0d transfers, the model has %0d", play_checked, expected_count));
    end
    $display("vectors: %0d transfers checked against the model", play_checked);
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "adc";
    case (test_name)
      "adc": test_adc();
      "stray": test_stray();
      "start_wake": test_start_wake();
      "reframe": test_reframe();
      "adc_reset": test_adc_reset();
      "host": test_host();
      "overflow": test_overflow();
      "resets": begin
        test_resets();
        test_first_byte();
      end
      "clocks": test_clocks();
      "vectors": test_vectors();
      default: fail({"unknown test ", test_name});
    endcase
    #1_000_000;
    $display("samples %0d, frame time checks %0d, restarts %0d", samples_seen, time_checks, restarts_seen);
    if (errors == 0) $display("UNIT PASS %s", test_name);
    else $display("UNIT FAIL %s with %0d mismatches", test_name, errors);
    $finish;
  end

endmodule
