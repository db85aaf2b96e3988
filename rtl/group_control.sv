// Instant control of one copy: tap counter, ring reads, lane operands and the result stream.
// A registered instant start loads the tap counter, which then requests one ring read per
// cycle for PASSES x 128 taps. Each read's tags reach the lanes three cycles later, together
// with the registered ring data and coefficient, and the pass results are collected into a
// 192-bit register that streams out two bits a cycle after the last pass.
module group_control
  import tuberose_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              start,
  input  logic [ROW_WIDTH-1:0]              start_row,
  output logic                              read_request_a,
  output logic                              read_request_b,
  output logic [RING_ADDR_WIDTH-1:0]        read_address,
  input  logic [2*SAMPLE_WIDTH-1:0]         read_data_a,
  input  logic [2*SAMPLE_WIDTH-1:0]         read_data_b,
  output logic                              operand_valid,
  output logic                              operand_first,
  output logic                              operand_last,
  output logic [LANES-1:0][SAMPLE_WIDTH-1:0] operand_samples,
  input  logic                              lane_result_valid,
  input  logic [LANES-1:0][SAMPLE_WIDTH-1:0] lane_results,
  output logic                              result_valid,
  output logic [1:0]                        result_data,
  output logic                              busy
);

  localparam int PASS_WIDTH = (PASSES > 1) ? $clog2(PASSES) : 1;
  localparam int TAP_WIDTH = $clog2(TAPS);
  localparam int COUNT_WIDTH = $clog2(RESULT_CYCLES);

  logic                   running;
  logic [1:0]             pending;
  logic [PASS_WIDTH-1:0]  pass;
  logic [TAP_WIDTH-1:0]   tap;
  logic [ROW_WIDTH-1:0]   row;
  logic                   last_tap;
  logic                   last_pass;
  logic                   word_group;
  logic [2:0]             tag_valid;
  logic [2:0]             tag_first;
  logic [2:0]             tag_last;
  logic [PASS_WIDTH-1:0]  tag_pass [3];
  logic [PASS_WIDTH-1:0]  result_pass;
  logic [RESULT_BITS-1:0] results;
  logic [COUNT_WIDTH-1:0] stream_count;
  logic                   stream_start;
  logic                   stream_end;

  // Tap counter
  assign last_tap = (tap == TAP_WIDTH'(TAPS - 1));
  assign last_pass = (pass == PASS_WIDTH'(PASSES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      pass <= '0;
      tap <= '0;
      row <= '0;
    end else if (start) begin
      running <= 1'b1;
      pass <= '0;
      tap <= '0;
      row <= start_row;
    end else if (running) begin
      tap <= tap + 1'b1;
      if (last_tap) begin
        pass <= pass + 1'b1;
        running <= !last_pass;
      end
    end
  end

  // Ring read request for the next cycle
  generate
    if (LANES == 4) begin : g_four_lanes
      assign word_group = pass[0];
      assign read_request_a = running;
      assign read_request_b = running;
    end else begin : g_two_lanes
      assign word_group = pass[1];
      assign read_request_a = running && !pass[0];
      assign read_request_b = running && pass[0];
    end
  endgenerate

  assign read_address = {word_group, row - ROW_WIDTH'(tap)};

  // Tags wait for the ring data register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_last <= '0;
      tag_pass[0] <= '0;
      tag_pass[1] <= '0;
      tag_pass[2] <= '0;
    end else begin
      tag_valid <= {tag_valid[1:0], running};
      tag_first <= {tag_first[1:0], tap == '0};
      tag_last <= {tag_last[1:0], last_tap};
      tag_pass[0] <= pass;
      tag_pass[1] <= tag_pass[0];
      tag_pass[2] <= tag_pass[1];
    end
  end

  assign operand_valid = tag_valid[2];
  assign operand_first = tag_first[2];
  assign operand_last = tag_last[2];

  // Lane m of pass q takes local channel LANES q + m
  generate
    if (LANES == 4) begin : g_four_operands
      assign operand_samples[0] = read_data_a[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
      assign operand_samples[1] = read_data_a[SAMPLE_WIDTH-1:0];
      assign operand_samples[2] = read_data_b[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
      assign operand_samples[3] = read_data_b[SAMPLE_WIDTH-1:0];
    end else begin : g_two_operands
      logic [2*SAMPLE_WIDTH-1:0] selected;
      assign selected = tag_pass[2][0] ? read_data_b : read_data_a;
      assign operand_samples[0] = selected[2*SAMPLE_WIDTH-1:SAMPLE_WIDTH];
      assign operand_samples[1] = selected[SAMPLE_WIDTH-1:0];
    end
  endgenerate

  // Result collection and stream
  assign stream_start = lane_result_valid && (result_pass == PASS_WIDTH'(PASSES - 1));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_pass <= '0;
      results <= '0;
      result_valid <= 1'b0;
      stream_count <= '0;
    end else begin
      if (operand_valid && operand_last) begin
        result_pass <= tag_pass[2];
      end
      if (lane_result_valid) begin
        for (int c = 0; c < GROUP_CHANNELS; c++) begin
          if (PASS_WIDTH'(c / LANES) == result_pass) begin
            results[RESULT_BITS-1-SAMPLE_WIDTH*c -: SAMPLE_WIDTH] <= lane_results[c % LANES];
          end
        end
      end else if (result_valid) begin
        results <= results << 2;
      end
      if (stream_start) begin
        result_valid <= 1'b1;
        stream_count <= COUNT_WIDTH'(RESULT_CYCLES - 1);
      end else if (result_valid) begin
        stream_count <= stream_count - 1'b1;
        result_valid <= (stream_count != '0);
      end
    end
  end

  assign result_data = results[RESULT_BITS-1 -: 2];

  // An instant stays pending from its start to its last result bit, and the next one may
  // start before that bit, so two can be pending
  assign stream_end = result_valid && (stream_count == '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (start && !stream_end) begin
      pending <= pending + 1'b1;
    end else if (stream_end && !start) begin
      pending <= pending - 1'b1;
    end
  end

  assign busy = (pending != '0);

endmodule
