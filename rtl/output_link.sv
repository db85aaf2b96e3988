// Output link: gathers the four copies' result streams into a 48-word frame buffer and sends frames and
// read-back responses as 16-bit words. Each word is held for two core cycles, so the TX port registers, which load
// on the falling edge of tx_clk, take every word exactly once whatever the divider's phase. A frame starts once
// all of its results are in, a response only while no frame is complete or being sent, and two idle cycles follow
// every frame and response so that TX_VLD is low for at least one TX_CLK period between them.
module output_link
  import tuberose_pkg::*;
(
  input  logic                     clk,
  input  logic                     tx_clk,
  input  logic                     core_rst_n,
  input  logic                     rst_n,
  input  logic                     scan_en,

  input  logic                     instant_start,
  input  logic [11:0]              instant_number,

  input  logic [GROUPS-1:0]        result_valid,
  input  logic [2*GROUPS-1:0]      result_data,

  input  logic                     readback_request,
  input  logic                     readback_kind,
  input  logic [10:0]              readback_address,
  input  logic [WORD_WIDTH-1:0]    readback_data,
  output logic                     readback_accept,

  output logic [15:0]              tx_data,
  output logic                     tx_valid,
  output logic                     link_busy,
  output logic                     results_pending
);

  localparam int COPY_WORDS = RESULT_BITS / 16;
  localparam int FRAME_WORDS = GROUPS * COPY_WORDS;

  typedef enum logic [1:0] {
    IDLE,
    FRAME,
    RESPONSE,
    GAP
  } send_state_t;

  // Sequence numbers of issued instants
  // Two entries are enough: instant n + 2 starts at least 528 cycles after instant n, when the results
  // of instant n have long begun.
  logic [11:0] number_store [2];
  logic [1:0]  number_count;
  logic [11:0] frame_number;
  logic        stream_start;
  logic        collecting;

  assign stream_start = result_valid[0] && !collecting;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      number_store[0] <= '0;
      number_store[1] <= '0;
      number_count <= '0;
      frame_number <= '0;
    end else begin
      if (stream_start) begin
        frame_number <= number_store[0];
        number_store[0] <= number_store[1];
      end
      case ({instant_start, stream_start})
        2'b10: begin
          number_store[number_count[0]] <= instant_number;
          number_count <= number_count + 2'd1;
        end
        2'b01: begin
          number_count <= (number_count == 2'd0) ? 2'd0 : number_count - 2'd1;
        end
        2'b11: begin
          number_store[(number_count == 2'd2) ? 1 : 0] <= instant_number;
        end
        default: begin
        end
      endcase
    end
  end

  // Result collection
  logic [15:0]       collector [GROUPS];
  logic [2:0]        symbol_count [GROUPS];
  logic [3:0]        word_count [GROUPS];
  logic [GROUPS-1:0] copy_done;
  logic [GROUPS-1:0] word_complete;
  logic [15:0]       buffer [FRAME_WORDS];
  logic              frame_ready;
  logic              frame_take;

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      word_complete[g] = result_valid[g] && (symbol_count[g] == 3'd7);
    end
  end

  // Collectors, gated by each copy's result_valid
  // The gate also opens during reset, so the symbol count is cleared even without a falling edge of rst_n. A count
  // left at its power-up value would shift every word of that copy.
  for (genvar g = 0; g < GROUPS; g++) begin : g_collector
    logic        collector_clk;
    logic [15:0] shift;
    logic [2:0]  count;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (result_valid[g] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (collector_clk)
    );

    always_ff @(posedge collector_clk or negedge rst_n) begin
      if (!rst_n) begin
        shift <= '0;
        count <= '0;
      end else begin
        shift <= {shift[13:0], result_data[2*g+1 -: 2]};
        count <= count + 3'd1;
      end
    end

    assign collector[g] = shift;
    assign symbol_count[g] = count;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      collecting <= 1'b0;
      copy_done <= '0;
      frame_ready <= 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        word_count[g] <= '0;
      end
    end else begin
      if (stream_start) begin
        collecting <= 1'b1;
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (word_complete[g]) begin
          word_count[g] <= (word_count[g] == 4'(COPY_WORDS - 1)) ? 4'd0 : word_count[g] + 4'd1;
        end
      end
      if (&copy_done) begin
        copy_done <= '0;
        collecting <= 1'b0;
        frame_ready <= 1'b1;
      end else begin
        for (int g = 0; g < GROUPS; g++) begin
          if (word_complete[g] && (word_count[g] == 4'(COPY_WORDS - 1))) begin
            copy_done[g] <= 1'b1;
          end
        end
        if (frame_take) begin
          frame_ready <= 1'b0;
        end
      end
    end
  end

  // Frame buffer, copy g's word w at 12 g + w, one clock gate per word
  // The decode of the two counts comes from registers, so result_valid is the only late input of each enable.
  logic [COPY_WORDS-1:0] word_last [GROUPS];

  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      for (int w = 0; w < COPY_WORDS; w++) begin
        word_last[g][w] = (symbol_count[g] == 3'd7) && (word_count[g] == 4'(w));
      end
    end
  end

  for (genvar word = 0; word < FRAME_WORDS; word++) begin : g_word
    localparam int COPY = word / COPY_WORDS;
    logic        word_clk;
    logic [15:0] value;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (result_valid[COPY] && word_last[COPY][word % COPY_WORDS]),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      value <= {collector[COPY][13:0], result_data[2*COPY+1 -: 2]};
    end

    assign buffer[word] = value;
  end

  // Read-back holding register
  // Header, data and length are loaded together under one clock gate. The register and its accept run on the
  // chip reset, because the packet decoder has gone on once it sees the accept, so a datapath reset must not
  // lose a held response. The response is sent whole once that reset has ended.
  logic                  response_held;
  logic [15:0]           response_header;
  logic [WORD_WIDTH-1:0] response_data;
  logic                  response_long;
  logic                  response_load;
  logic                  response_clk;
  logic                  response_take;
  logic                  response_sent;

  assign response_load = readback_request && !response_held && !readback_accept;

  // The register is freed once the TX port registers have taken the response's last word. That falling edge of
  // tx_clk can be in either cycle of the word's slot, depending on the divider's phase, and a datapath reset can
  // return the sender to idle before the slot ends. The sender's state therefore cannot tell whether the response
  // went out.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response_held <= 1'b0;
      readback_accept <= 1'b0;
    end else begin
      readback_accept <= response_load;
      if (response_load) begin
        response_held <= 1'b1;
      end else if (response_sent) begin
        response_held <= 1'b0;
      end
    end
  end

  clock_gate u_response_gate (
    .clk        (clk),
    .enable     (response_load),
    .test_enable(scan_en),
    .gated_clk  (response_clk)
  );

  always_ff @(posedge response_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      response_header <= '0;
      response_data <= '0;
      response_long <= 1'b0;
    end else begin
      response_long <= readback_kind;
      if (readback_kind) begin
        response_header <= {TX_READ_HEADER, 1'b1, readback_address};
        response_data <= readback_data;
      end else begin
        response_header <= {TX_READ_HEADER, 4'h0, readback_address[7:0]};
        response_data <= {readback_data[31:0], 32'h0};
      end
    end
  end

  // Word sender
  // word_data and word_valid change only on the second cycle of a two-cycle slot. The sender reads the holding
  // register only up to the last word of a response, because the register can take the next response while that
  // word is still in its slot.
  send_state_t send_state;
  logic        slot_second;
  logic [5:0]  word_index;
  logic [15:0] word_data;
  logic        word_valid;
  logic        word_ends_response;
  logic        frame_sending;
  logic [5:0]  response_words;

  assign frame_take = (send_state == IDLE) && frame_ready;
  assign response_take = (send_state == IDLE) && !frame_ready && response_held;
  assign response_words = response_long ? 6'd4 : 6'd2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      send_state <= IDLE;
      slot_second <= 1'b0;
      word_index <= '0;
      word_data <= '0;
      word_valid <= 1'b0;
      word_ends_response <= 1'b0;
      frame_sending <= 1'b0;
    end else begin
      case (send_state)
        IDLE: begin
          slot_second <= 1'b0;
          word_index <= '0;
          if (frame_take) begin
            send_state <= FRAME;
            frame_sending <= 1'b1;
            word_data <= {TX_RESULT_HEADER, frame_number};
            word_valid <= 1'b1;
          end else if (response_take) begin
            send_state <= RESPONSE;
            word_data <= response_header;
            word_valid <= 1'b1;
          end else begin
            word_valid <= 1'b0;
          end
        end
        FRAME: begin
          slot_second <= !slot_second;
          if (slot_second) begin
            if (word_index == 6'(FRAME_WORDS)) begin
              send_state <= GAP;
              word_valid <= 1'b0;
            end else begin
              word_data <= buffer[word_index];
              word_index <= word_index + 6'd1;
            end
          end
        end
        RESPONSE: begin
          slot_second <= !slot_second;
          if (slot_second) begin
            if (word_ends_response) begin
              send_state <= GAP;
              word_valid <= 1'b0;
              word_ends_response <= 1'b0;
            end else begin
              word_data <= response_data[WORD_WIDTH-1 - 16 * int'(word_index[1:0]) -: 16];
              word_index <= word_index + 6'd1;
              word_ends_response <= (word_index + 6'd1 == response_words);
            end
          end
        end
        default: begin
          slot_second <= !slot_second;
          if (slot_second) begin
            send_state <= IDLE;
            frame_sending <= 1'b0;
          end
        end
      endcase
    end
  end

  // TX port registers on the falling edge of tx_clk
  // Only the chip reset clears them at once. The datapath reset clears them at their own edge, so TX_D
  // and TX_VLD never change close to a TX_CLK rise. response_sent is high while TX_D holds a response's last word.
  always_ff @(negedge tx_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_data <= '0;
      tx_valid <= 1'b0;
      response_sent <= 1'b0;
    end else if (!rst_n) begin
      tx_data <= '0;
      tx_valid <= 1'b0;
      response_sent <= 1'b0;
    end else begin
      tx_data <= word_data;
      tx_valid <= word_valid;
      response_sent <= word_ends_response;
    end
  end

  // Pending results
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      results_pending <= 1'b0;
    end else begin
      results_pending <= instant_start || (number_count != 2'd0) || collecting || (|result_valid) || frame_ready ||
                         frame_sending;
    end
  end

  // Region busy
  // Busy runs on the chip reset too, so a response held through a datapath reset keeps the link's clock going.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      link_busy <= 1'b0;
    end else begin
      link_busy <= instant_start || (number_count != 2'd0) || collecting || (|result_valid) || frame_ready ||
                   (send_state != IDLE) || word_valid || response_held || readback_request || readback_accept;
    end
  end

endmodule
