// Half-band decimator chain of one copy, zero to six stages on one multiply accumulate lane.
// Each assembled sample is carried through the stages one channel at a time. A stage that
// emits reads its ten stored inputs from the state SRAM, multiplies seven taps and writes the
// new input over the oldest one, and its rounded output becomes the next stage's input.
// Stage j emits on frames whose count modulo 2^j is 2^j - 1, so every copy decimates alike.
module halfband_chain
  import tuberose_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    restart,
  input  logic [STAGE_WIDTH-1:0]  stages,
  input  logic                    transfer_valid,
  input  logic                    transfer_high,
  input  logic [2:0]              transfer_channel,
  input  logic [HALF_WIDTH-1:0]   transfer_data,
  input  logic [FRAME_BITS-1:0]   transfer_frame,
  output logic                    output_valid,
  output logic [2:0]              output_channel,
  output logic [SAMPLE_WIDTH-1:0] output_data,
  output logic                    overflow,
  output logic                    busy
);

  localparam logic [COEF_WIDTH-1:0] H1 = 18'sd39749;
  localparam logic [COEF_WIDTH-1:0] H3 = -18'sd8691;
  localparam logic [COEF_WIDTH-1:0] H5 = 18'sd1710;
  localparam logic [COEF_WIDTH-1:0] CENTRE = 18'sd65536;

  localparam int ENTRY_WIDTH = 3 + FRAME_BITS + SAMPLE_WIDTH;

  typedef enum logic [1:0] {
    TAP_H5,
    TAP_H3,
    TAP_H1,
    TAP_CENTRE
  } tap_select_t;

  // Sample assembly
  logic                  high_valid;
  logic [2:0]            high_channel;
  logic [HALF_WIDTH-1:0] high_data;
  logic                  assembled;

  // Sample buffer, two entries
  logic [ENTRY_WIDTH-1:0] buffer [2];
  logic                   buffer_head;
  logic                   buffer_tail;
  logic [1:0]             buffer_count;
  logic                   buffer_push;
  logic                   buffer_pop;
  logic [ENTRY_WIDTH-1:0] head_entry;

  // Step sequencer
  logic                    active;
  logic [2:0]              channel;
  logic [FRAME_BITS-1:0]   frame;
  logic [SAMPLE_WIDTH-1:0] sample;
  logic [STAGE_WIDTH-1:0]  stage;
  logic [3:0]              step;
  logic                    emit;
  logic [3:0]              pointers [MAX_STAGES];
  logic [3:0]              pointer;
  logic                    step_end;
  logic                    next_stage;
  logic                    channel_done;
  logic                    channel_start;
  logic [FRAME_BITS-1:0]   head_frame;
  logic [FRAME_BITS-1:0]   next_frame_mask;
  logic                    next_emit;
  logic                    first_emit;
  logic                    reading;
  logic                    writing;
  logic [4:0]              age;
  logic [3:0]              centre_slot;
  logic [2:0]              word;
  logic [4:0]              stage_base;
  tap_select_t             tap_select;

  // State SRAM pins and output register
  logic                              state_enable;
  logic                              state_write;
  logic [STATE_ADDR_WIDTH-1:0]       state_address;
  logic [SAMPLE_WIDTH-1:0]           state_sample;
  logic                              state_lower;
  logic [WORD_WIDTH-1:0]             state_word;
  logic [WORD_WIDTH-1:0]             state_mask;
  logic [WORD_WIDTH-1:0]             state_read_data;
  logic [SAMPLE_WIDTH-1:0]           state_upper;
  logic [SAMPLE_WIDTH-1:0]           state_lower_data;

  // Operand tags and lane
  logic [2:0]              tag_valid;
  logic [2:0]              tag_first;
  logic [2:0]              tag_upper;
  logic [1:0]              tag_write;
  tap_select_t             tag_tap [3];
  logic [SAMPLE_WIDTH-1:0] operand_sample;
  tap_select_t             operand_tap;
  logic [COEF_WIDTH-1:0]   operand_coefficient;
  logic                    sum_enable;
  logic                    sum_first;
  logic                    sum_done;
  logic                    lane_valid;
  logic [SAMPLE_WIDTH-1:0] lane_result;
  logic                    output_pending;
  logic [2:0]              pending_channel;

  // Assembly of high and low halves
  assign assembled = transfer_valid && !transfer_high && high_valid && (high_channel == transfer_channel);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_valid <= 1'b0;
    end else if (restart) begin
      high_valid <= 1'b0;
    end else if (transfer_valid) begin
      high_valid <= transfer_high;
    end
  end

  always_ff @(posedge clk) begin
    if (transfer_valid && transfer_high) begin
      high_channel <= transfer_channel;
      high_data <= transfer_data;
    end
  end

  // Sample buffer
  assign buffer_push = assembled && (buffer_count != 2'd2);
  assign head_entry = buffer[buffer_head];
  assign head_frame = head_entry[SAMPLE_WIDTH +: FRAME_BITS];

  always_ff @(posedge clk) begin
    if (buffer_push) begin
      buffer[buffer_tail] <= {transfer_channel, transfer_frame, high_data, transfer_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
      buffer_count <= '0;
      overflow <= 1'b0;
    end else if (restart) begin
      buffer_head <= 1'b0;
      buffer_tail <= 1'b0;
      buffer_count <= '0;
      overflow <= 1'b0;
    end else begin
      if (buffer_push) begin
        buffer_tail <= !buffer_tail;
      end
      if (buffer_pop) begin
        buffer_head <= !buffer_head;
      end
      buffer_count <= buffer_count + 2'(buffer_push) - 2'(buffer_pop);
      overflow <= assembled && !buffer_push;
    end
  end

  // Step sequencer
  assign pointer = pointers[stage];
  assign step_end = active && (step == 4'd6);
  assign next_stage = emit && ((stage + 1'b1) < stages);
  assign channel_done = step_end && !next_stage;
  assign channel_start = (stages != '0) && (buffer_count != '0) && (!active || channel_done);
  assign buffer_pop = (stages == '0) ? (buffer_count != '0) : channel_start;
  assign next_frame_mask = FRAME_BITS'((2 << (stage + 1'b1)) - 1);
  assign next_emit = (frame & next_frame_mask) == next_frame_mask;
  assign first_emit = head_frame[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      stage <= '0;
      step <= '0;
      emit <= 1'b0;
    end else if (restart) begin
      active <= 1'b0;
      stage <= '0;
      step <= '0;
      emit <= 1'b0;
    end else if (channel_start) begin
      active <= 1'b1;
      stage <= '0;
      step <= first_emit ? 4'd0 : 4'd6;
      emit <= first_emit;
    end else if (step_end) begin
      active <= next_stage;
      stage <= stage + 1'b1;
      step <= '0;
      emit <= next_emit;
    end else if (active) begin
      step <= step + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (channel_start) begin
      channel <= head_entry[ENTRY_WIDTH-1 -: 3];
      frame <= head_frame;
      sample <= head_entry[SAMPLE_WIDTH-1:0];
    end
  end

  // Stage pointers advance after local channel 7 writes its input
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int i = 0; i < MAX_STAGES; i++) begin
        pointers[i] <= '0;
      end
    end else if (restart) begin
      for (int i = 0; i < MAX_STAGES; i++) begin
        pointers[i] <= '0;
      end
    end else if (writing && (channel == 3'd7)) begin
      pointers[stage] <= (pointer == 4'd9) ? 4'd0 : pointer + 4'd1;
    end
  end

  // Access of this cycle's step position
  assign reading = active && emit && (step <= 4'd5);
  assign writing = active && (step == 4'd6);
  assign age = {1'b0, pointer} - {step, 1'b1};
  assign centre_slot = (pointer >= 4'd5) ? pointer - 4'd5 : pointer + 4'd5;
  assign word = (step == 4'd5) ? centre_slot[3:1] : step[2:0];
  assign stage_base = {stage, 2'b00} + 5'(stage);

  always_comb begin
    if (writing) begin
      tap_select = TAP_H5;
    end else if (step == 4'd5) begin
      tap_select = TAP_CENTRE;
    end else begin
      case (age[4] ? age + 5'd10 : age)
        5'd2, 5'd8: tap_select = TAP_H3;
        5'd4, 5'd6: tap_select = TAP_H1;
        default:    tap_select = TAP_H5;
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_enable <= 1'b0;
      state_write <= 1'b0;
    end else if (restart) begin
      state_enable <= 1'b0;
      state_write <= 1'b0;
    end else begin
      state_enable <= reading || writing;
      state_write <= writing;
    end
  end

  always_ff @(posedge clk) begin
    if (reading) begin
      state_address <= {channel, stage_base + 5'(word)};
    end else if (writing) begin
      state_address <= {channel, stage_base + 5'(pointer[3:1])};
      state_sample <= (stage == '0) ? sample : lane_result;
      state_lower <= pointer[0];
    end
  end

  assign state_word = {{8{state_sample[SAMPLE_WIDTH-1]}}, state_sample, {8{state_sample[SAMPLE_WIDTH-1]}}, state_sample};
  assign state_mask = state_lower ? {32'h0, 32'hFFFF_FFFF} : {32'hFFFF_FFFF, 32'h0};

  sram_256x64 u_state (
    .clk       (clk),
    .enable    (state_enable),
    .write     (state_write),
    .address   (state_address),
    .write_data(state_word),
    .write_mask(state_mask),
    .read_data (state_read_data)
  );

  // Output register beside the pins, loaded every cycle as in the rings
  always_ff @(posedge clk) begin
    state_upper <= state_read_data[55:32];
    state_lower_data <= state_read_data[23:0];
  end

  // Operand tags wait for the state output register. A write's tag follows state_write, which
  // already holds the first stage of it.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_upper <= '0;
      tag_write <= '0;
      tag_tap[0] <= TAP_H5;
      tag_tap[1] <= TAP_H5;
      tag_tap[2] <= TAP_H5;
    end else if (restart) begin
      tag_valid <= '0;
      tag_first <= '0;
      tag_upper <= '0;
      tag_write <= '0;
      tag_tap[0] <= TAP_H5;
      tag_tap[1] <= TAP_H5;
      tag_tap[2] <= TAP_H5;
    end else begin
      tag_valid <= {tag_valid[1:0], reading || (writing && emit)};
      tag_first <= {tag_first[1:0], step == 4'd0};
      tag_upper <= {tag_upper[1:0], step == 4'd5};
      tag_write <= {tag_write[0], state_write};
      tag_tap[0] <= tap_select;
      tag_tap[1] <= tag_tap[0];
      tag_tap[2] <= tag_tap[1];
    end
  end

  always_comb begin
    if (tag_write[1]) begin
      operand_sample = state_sample;
    end else if (tag_upper[2]) begin
      operand_sample = state_upper;
    end else begin
      operand_sample = state_lower_data;
    end
  end

  // The lane takes its coefficient as a tap code, decoded after the register, because the four
  // constants share bits that a registered coefficient would hold twice.
  always_ff @(posedge clk) begin
    if (tag_valid[2]) begin
      operand_tap <= tag_tap[2];
    end
  end

  always_comb begin
    case (operand_tap)
      TAP_H1:     operand_coefficient = H1;
      TAP_H3:     operand_coefficient = H3;
      TAP_CENTRE: operand_coefficient = CENTRE;
      default:    operand_coefficient = H5;
    endcase
  end

  mac_control u_lane_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .operand_valid(tag_valid[2]),
    .operand_first(tag_first[2]),
    .operand_last (tag_write[1]),
    .sum_enable   (sum_enable),
    .sum_first    (sum_first),
    .sum_done     (sum_done),
    .result_valid (lane_valid)
  );

  mac_lane u_lane (
    .clk                (clk),
    .operand_valid      (tag_valid[2]),
    .sample             (operand_sample),
    .coefficient_operand(operand_coefficient),
    .sum_enable         (sum_enable),
    .sum_first          (sum_first),
    .sum_done           (sum_done),
    .result             (lane_result)
  );

  // Output of the last stage, or the sample itself when S = 0
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      output_pending <= 1'b0;
      output_valid <= 1'b0;
    end else if (restart) begin
      output_pending <= 1'b0;
      output_valid <= 1'b0;
    end else begin
      if (writing && emit && !next_stage) begin
        output_pending <= 1'b1;
      end else if (lane_valid) begin
        output_pending <= 1'b0;
      end
      output_valid <= (lane_valid && output_pending) || ((stages == '0) && buffer_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (writing && emit && !next_stage) begin
      pending_channel <= channel;
    end
    if (lane_valid && output_pending) begin
      output_channel <= pending_channel;
      output_data <= lane_result;
    end else if ((stages == '0) && buffer_pop) begin
      output_channel <= head_entry[ENTRY_WIDTH-1 -: 3];
      output_data <= head_entry[SAMPLE_WIDTH-1:0];
    end
  end

  assign busy = high_valid || (buffer_count != '0) || active || output_pending || (tag_valid != '0)
              || state_enable || output_valid;

endmodule
