// Eight TDM line deserializers on ADC_DCLK.
// We register the pins, count bit positions within the 128-bit frame and shift the
// first 24 bits of each slot in. At the last bit of a slot the eight samples and the
// slot number go to the slot register, which holds them for the next 32 cycles while
// a toggle tells the core. An ADC_FS off the frame boundary is taken only when it is
// seen again at the same position one frame later (a reframe), and the first slot held
// after a reframe carries a mark so the core drops its frame state.
module adc_receiver
  import tuberose_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [7:0]                     adc_d,
  input  logic                           adc_fs,
  output logic [8*SAMPLE_WIDTH-1:0]      slot_samples,
  output logic [1:0]                     slot_number,
  output logic                           slot_reframe,
  output logic                           slot_toggle
);

  logic [7:0] line_bits;
  logic       frame_sync;
  logic       framed;
  logic [6:0] bit_position;
  logic       candidate_valid;
  logic [6:0] candidate_offset;
  logic       reframed;

  logic       off_boundary;
  logic       repeat_seen;
  logic       frame_start;
  logic       slot_end;
  logic       active;
  logic [6:0] position;

  // Pin registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_bits <= '0;
      frame_sync <= 1'b0;
    end else begin
      line_bits <= adc_d;
      frame_sync <= adc_fs;
    end
  end

  // Framing decision
  assign off_boundary = framed && bit_position != 7'd0;
  assign repeat_seen = candidate_valid && candidate_offset == bit_position;
  assign frame_start = frame_sync && (!framed || (off_boundary && repeat_seen));
  assign active = framed || frame_start;
  assign position = frame_start ? 7'd0 : bit_position;
  assign slot_end = active && position[4:0] == 5'd31;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed <= 1'b0;
      bit_position <= '0;
      candidate_valid <= 1'b0;
      candidate_offset <= '0;
      reframed <= 1'b0;
    end else begin
      if (frame_start) begin
        framed <= 1'b1;
      end

      if (active) begin
        bit_position <= position + 7'd1;
      end

      if (frame_start) begin
        candidate_valid <= 1'b0;
      end else if (frame_sync && off_boundary) begin
        candidate_valid <= 1'b1;
        candidate_offset <= bit_position;
      end else if (repeat_seen) begin
        candidate_valid <= 1'b0;
      end

      // A reframe always loses the slot in progress, even when the next slot number
      // looks in sequence (new boundary in slot 0), so the core must be told.
      if (frame_start && framed) begin
        reframed <= 1'b1;
      end else if (slot_end) begin
        reframed <= 1'b0;
      end
    end
  end

  // Sample shift registers, no reset. Each line keeps its register inside its generate block,
  // because synthesis flattened an unpacked array of them under names that did not match the RTL.
  logic [8*SAMPLE_WIDTH-1:0] line_samples;

  for (genvar line = 0; line < 8; line++) begin : g_line
    logic [SAMPLE_WIDTH-1:0] shift;

    always_ff @(posedge clk) begin
      if (active && position[4:0] < 5'd24) begin
        shift <= {shift[SAMPLE_WIDTH-2:0], line_bits[line]};
      end
    end

    assign line_samples[line*SAMPLE_WIDTH +: SAMPLE_WIDTH] = shift;
  end

  // Slot register and toggle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_samples <= '0;
      slot_number <= '0;
      slot_reframe <= 1'b0;
      slot_toggle <= 1'b0;
    end else if (slot_end) begin
      slot_samples <= line_samples;
      slot_number <= position[6:5];
      slot_reframe <= reframed;
      slot_toggle <= ~slot_toggle;
    end
  end

endmodule
