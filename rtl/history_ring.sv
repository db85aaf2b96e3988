// History rings of one copy: write queue, write row and the two ring SRAMs.
// Chain outputs wait in a 16-entry queue and are written one half word at a time whenever the
// target SRAM has no tap read requested, so reads always win. Word 512 g + row of SRAM A holds
// local channels 4g (upper half) and 4g + 1, and SRAM B holds channels 4g + 2 and 4g + 3.
module history_ring
  import tuberose_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       restart,
  input  logic                       push_valid,
  input  logic [2:0]                 push_channel,
  input  logic [SAMPLE_WIDTH-1:0]    push_data,
  input  logic                       read_request_a,
  input  logic                       read_request_b,
  input  logic [RING_ADDR_WIDTH-1:0] read_address,
  output logic [2*SAMPLE_WIDTH-1:0]  read_data_a,
  output logic [2*SAMPLE_WIDTH-1:0]  read_data_b,
  output logic                       row_advance,
  output logic                       overflow,
  output logic                       busy
);

  localparam int DEPTH = 16;
  localparam int ENTRY_WIDTH = 3 + SAMPLE_WIDTH;

  logic [ENTRY_WIDTH-1:0] queue [DEPTH];
  logic [3:0]             head;
  logic [3:0]             tail;
  logic [4:0]             count;
  logic                   push;
  logic                   pop;
  logic [ENTRY_WIDTH-1:0] head_entry;
  logic [2:0]             head_channel;
  logic [ROW_WIDTH-1:0]   write_row;
  logic                   row_done;

  logic                       enable_a;
  logic                       enable_b;
  logic                       write_a;
  logic                       write_b;
  logic [RING_ADDR_WIDTH-1:0] address_a;
  logic [RING_ADDR_WIDTH-1:0] address_b;
  logic [SAMPLE_WIDTH-1:0]    write_sample;
  logic                       write_lower;
  logic [WORD_WIDTH-1:0]      write_word;
  logic [WORD_WIDTH-1:0]      write_mask;
  logic [WORD_WIDTH-1:0]      sram_data_a;
  logic [WORD_WIDTH-1:0]      sram_data_b;

  // Queue
  assign push = push_valid && (count != 5'(DEPTH));
  assign pop = (count != '0) && !(head_channel[1] ? read_request_b : read_request_a);
  assign head_entry = queue[head];
  assign head_channel = head_entry[ENTRY_WIDTH-1 -: 3];

  always_ff @(posedge clk) begin
    if (push) begin
      queue[tail] <= {push_channel, push_data};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      overflow <= 1'b0;
    end else if (restart) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      overflow <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + 4'd1;
      end
      if (pop) begin
        head <= head + 4'd1;
      end
      count <= count + 5'(push) - 5'(pop);
      overflow <= push_valid && !push;
    end
  end

  // Write row and row advance
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row <= '0;
      row_done <= 1'b0;
      row_advance <= 1'b0;
    end else if (restart) begin
      write_row <= '0;
      row_done <= 1'b0;
      row_advance <= 1'b0;
    end else begin
      row_done <= pop && (head_channel == 3'd7);
      row_advance <= row_done;
      if (pop && (head_channel == 3'd7)) begin
        write_row <= write_row + 1'b1;
      end
    end
  end

  // SRAM pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_a <= 1'b0;
      enable_b <= 1'b0;
      write_a <= 1'b0;
      write_b <= 1'b0;
    end else if (restart) begin
      // Tap reads of an instant in flight go on, so that its results stream as without the restart
      enable_a <= read_request_a;
      enable_b <= read_request_b;
      write_a <= 1'b0;
      write_b <= 1'b0;
    end else begin
      enable_a <= read_request_a || (pop && !head_channel[1]);
      enable_b <= read_request_b || (pop && head_channel[1]);
      write_a <= pop && !head_channel[1];
      write_b <= pop && head_channel[1];
    end
  end

  always_ff @(posedge clk) begin
    if (read_request_a) begin
      address_a <= read_address;
    end else if (pop && !head_channel[1]) begin
      address_a <= {head_channel[2], write_row};
    end
    if (read_request_b) begin
      address_b <= read_address;
    end else if (pop && head_channel[1]) begin
      address_b <= {head_channel[2], write_row};
    end
    if (pop) begin
      write_sample <= head_entry[SAMPLE_WIDTH-1:0];
      write_lower <= head_channel[0];
    end
  end

  // Both halves carry the sign-extended sample; the mask picks one
  assign write_word = {{8{write_sample[SAMPLE_WIDTH-1]}}, write_sample, {8{write_sample[SAMPLE_WIDTH-1]}}, write_sample};
  assign write_mask = write_lower ? {32'h0, 32'hFFFF_FFFF} : {32'hFFFF_FFFF, 32'h0};

  sram_1024x64 u_ring_a (
    .clk       (clk),
    .enable    (enable_a),
    .write     (write_a),
    .address   (address_a),
    .write_data(write_word),
    .write_mask(write_mask),
    .read_data (sram_data_a)
  );

  sram_1024x64 u_ring_b (
    .clk       (clk),
    .enable    (enable_b),
    .write     (write_b),
    .address   (address_b),
    .write_data(write_word),
    .write_mask(write_mask),
    .read_data (sram_data_b)
  );

  // Output registers beside the pins load every cycle with no logic in front. A read is used
  // only at the edge after its access, before the next access can change the SRAM output.
  always_ff @(posedge clk) begin
    read_data_a <= {sram_data_a[55:32], sram_data_a[23:0]};
    read_data_b <= {sram_data_b[55:32], sram_data_b[23:0]};
  end

  assign busy = (count != '0) || enable_a || enable_b || row_done || row_advance;

endmodule
