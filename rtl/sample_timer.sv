// Frame period tracking and the anchor of the time-to-row map.
// We anchor at the first frame with count 0 after a reset or restart and count frames
// from there ourselves, so the wrap of the handover's count does not move the origin.
// The period is measured over 1, 2, 4 ... 1024 frames from the anchor and then over each
// later block of 1024 frames. Every frame becomes the map's anchor, with its time moved
// back by the ADC latency.
module sample_timer
  import tuberose_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  frame_strobe,
  input  logic [TIME_WIDTH-1:0] frame_time,
  input  logic [31:0]           frame_count,
  input  logic                  restart,
  input  logic [2:0]            cfg_stages,
  input  logic [15:0]           cfg_adc_latency,
  output logic                  map_valid,
  output logic                  map_early,
  output logic [TIME_WIDTH-1:0] map_time,
  output logic [25:0]           map_frame,
  output logic [19:0]           map_period,
  output logic [2:0]            map_stages
);

  logic                  anchored;
  logic [25:0]           next_index;
  logic [TIME_WIDTH-1:0] origin;
  logic [TIME_WIDTH-1:0] span;
  logic [TIME_WIDTH+9:0] scaled;
  logic                  power;
  logic                  block_end;
  logic                  measure;

  // period over the frames since the origin
  assign span = frame_time - origin;
  assign block_end = next_index[9:0] == 10'd0;
  assign power = next_index[25:11] == '0 && $countones(next_index[10:0]) == 1;
  assign measure = power || block_end;

  always_comb begin
    scaled = {10'd0, span};
    case (next_index[10:0])
      11'd1: scaled = {span, 10'd0};
      11'd2: scaled = {1'b0, span, 9'd0};
      11'd4: scaled = {2'b0, span, 8'd0};
      11'd8: scaled = {3'b0, span, 7'd0};
      11'd16: scaled = {4'b0, span, 6'd0};
      11'd32: scaled = {5'b0, span, 5'd0};
      11'd64: scaled = {6'b0, span, 4'd0};
      11'd128: scaled = {7'b0, span, 3'd0};
      11'd256: scaled = {8'b0, span, 2'd0};
      11'd512: scaled = {9'b0, span, 1'b0};
      default: scaled = {10'd0, span};
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_stages <= '0;
    end else begin
      map_stages <= cfg_stages;
    end
  end

  // anchor and map
  // The frame registers load only on a strobe, so they sit behind clock gates rather than
  // hold multiplexers.
  logic start;
  logic step;
  logic frame_clk;
  logic origin_clk;
  logic period_clk;

  assign start = !restart && frame_strobe && !anchored && frame_count == 32'd0;
  assign step = !restart && frame_strobe && anchored;

  clock_gate u_frame_gate (
    .clk        (clk),
    .enable     (start || step),
    .test_enable(scan_en),
    .gated_clk  (frame_clk)
  );

  clock_gate u_origin_gate (
    .clk        (clk),
    .enable     (start || (step && block_end)),
    .test_enable(scan_en),
    .gated_clk  (origin_clk)
  );

  clock_gate u_period_gate (
    .clk        (clk),
    .enable     (step && measure),
    .test_enable(scan_en),
    .gated_clk  (period_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      anchored <= 1'b0;
      map_valid <= 1'b0;
      map_early <= 1'b1;
    end else if (restart) begin
      anchored <= 1'b0;
      map_valid <= 1'b0;
      map_early <= 1'b1;
    end else if (start) begin
      anchored <= 1'b1;
      map_valid <= 1'b0;
      map_early <= 1'b1;
    end else if (step) begin
      if (next_index[25:16] != '0) begin
        map_early <= 1'b0;
      end
      if (measure) begin
        map_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_index <= '0;
      map_time <= '0;
      map_frame <= '0;
    end else begin
      next_index <= anchored ? next_index + 26'd1 : 26'd1;
      map_time <= frame_time - TIME_WIDTH'(cfg_adc_latency);
      map_frame <= anchored ? next_index : 26'd0;
    end
  end

  always_ff @(posedge origin_clk or negedge rst_n) begin
    if (!rst_n) begin
      origin <= '0;
    end else begin
      origin <= frame_time;
    end
  end

  always_ff @(posedge period_clk or negedge rst_n) begin
    if (!rst_n) begin
      map_period <= '0;
    end else begin
      map_period <= scaled[TIME_WIDTH+9:20] != '0 ? 20'hFFFFF : scaled[19:0];
    end
  end

endmodule
