// Channel group partition: eight channels of decimation, history and instant dot products.
// Samples of the copy's own channels pass the half-band chain and a write queue into the
// history rings. An instant start reads 128 rows of each channel while LANES lanes multiply
// them by the broadcast coefficients, and the eight results leave as a two-bit stream.
module channel_group
  import tuberose_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [STAGE_WIDTH-1:0] cfg_stages,
  input  logic                   cfg_run,
  input  logic                   cfg_restart,
  input  logic [1:0]             cfg_group,
  input  logic                   sample_valid,
  input  logic                   sample_high,
  input  logic [4:0]             sample_channel,
  input  logic [HALF_WIDTH-1:0]  sample_data,
  input  logic [FRAME_BITS-1:0]  sample_frame,
  input  logic                   instant_start,
  input  logic [ROW_WIDTH-1:0]   instant_row,
  input  logic                   coef_valid,
  input  logic [COEF_WIDTH-1:0]  coef_data,
  output logic                   result_valid,
  output logic [1:0]             result_data,
  output logic                   status_row_advance,
  output logic                   status_overrun,
  output logic                   status_busy,
  input  logic                   scan_en,
  input  logic                   scan_test_mode,
  input  logic [1:0]             scan_in,
  output logic [1:0]             scan_out
);

  // Pin registers
  logic [STAGE_WIDTH-1:0] stages;
  logic                   restart;
  logic                   transfer_valid;
  logic                   transfer_high;
  logic [2:0]             transfer_channel;
  logic [HALF_WIDTH-1:0]  transfer_data;
  logic [FRAME_BITS-1:0]  transfer_frame;
  logic                   start;
  logic [ROW_WIDTH-1:0]   start_row;
  logic [COEF_WIDTH-1:0]  coefficient;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stages <= '0;
      restart <= 1'b0;
      transfer_valid <= 1'b0;
      start <= 1'b0;
    end else begin
      stages <= cfg_stages;
      restart <= cfg_restart;
      transfer_valid <= sample_valid && cfg_run && (sample_channel[4:3] == cfg_group);
      start <= instant_start;
    end
  end

  always_ff @(posedge clk) begin
    if (sample_valid && cfg_run && (sample_channel[4:3] == cfg_group)) begin
      transfer_high <= sample_high;
      transfer_channel <= sample_channel[2:0];
      transfer_data <= sample_data;
      transfer_frame <= sample_frame;
    end
    if (instant_start) begin
      start_row <= instant_row;
    end
    if (coef_valid) begin
      coefficient <= coef_data;
    end
  end

  // Half-band chain
  logic                    chain_valid;
  logic [2:0]              chain_channel;
  logic [SAMPLE_WIDTH-1:0] chain_data;
  logic                    chain_overflow;
  logic                    chain_busy;

  halfband_chain u_chain (
    .clk             (clk),
    .rst_n           (rst_n),
    .restart         (restart),
    .stages          (stages),
    .transfer_valid  (transfer_valid),
    .transfer_high   (transfer_high),
    .transfer_channel(transfer_channel),
    .transfer_data   (transfer_data),
    .transfer_frame  (transfer_frame),
    .output_valid    (chain_valid),
    .output_channel  (chain_channel),
    .output_data     (chain_data),
    .overflow        (chain_overflow),
    .busy            (chain_busy)
  );

  // History rings
  logic                       read_request_a;
  logic                       read_request_b;
  logic [RING_ADDR_WIDTH-1:0] read_address;
  logic [2*SAMPLE_WIDTH-1:0]  read_data_a;
  logic [2*SAMPLE_WIDTH-1:0]  read_data_b;
  logic                       ring_overflow;
  logic                       ring_busy;

  history_ring u_ring (
    .clk           (clk),
    .rst_n         (rst_n),
    .restart       (restart),
    .push_valid    (chain_valid),
    .push_channel  (chain_channel),
    .push_data     (chain_data),
    .read_request_a(read_request_a),
    .read_request_b(read_request_b),
    .read_address  (read_address),
    .read_data_a   (read_data_a),
    .read_data_b   (read_data_b),
    .row_advance   (status_row_advance),
    .overflow      (ring_overflow),
    .busy          (ring_busy)
  );

  // Instant control and lanes
  logic                               operand_valid;
  logic                               operand_first;
  logic                               operand_last;
  logic [LANES-1:0][SAMPLE_WIDTH-1:0] operand_samples;
  logic [COEF_WIDTH-1:0]              coefficient_operand;
  logic                               sum_enable;
  logic                               sum_first;
  logic                               sum_done;
  logic                               lane_valid;
  logic [LANES-1:0][SAMPLE_WIDTH-1:0] lane_results;
  logic                               control_busy;

  group_control u_control (
    .clk              (clk),
    .rst_n            (rst_n),
    .start            (start),
    .start_row        (start_row),
    .read_request_a   (read_request_a),
    .read_request_b   (read_request_b),
    .read_address     (read_address),
    .read_data_a      (read_data_a),
    .read_data_b      (read_data_b),
    .operand_valid    (operand_valid),
    .operand_first    (operand_first),
    .operand_last     (operand_last),
    .operand_samples  (operand_samples),
    .lane_result_valid(lane_valid),
    .lane_results     (lane_results),
    .result_valid     (result_valid),
    .result_data      (result_data),
    .busy             (control_busy)
  );

  // The lanes share one coefficient operand and one control pipe
  always_ff @(posedge clk) begin
    if (operand_valid) begin
      coefficient_operand <= coefficient;
    end
  end

  mac_control u_lane_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .operand_valid(operand_valid),
    .operand_first(operand_first),
    .operand_last (operand_last),
    .sum_enable   (sum_enable),
    .sum_first    (sum_first),
    .sum_done     (sum_done),
    .result_valid (lane_valid)
  );

  for (genvar m = 0; m < LANES; m++) begin : g_lane
    mac_lane u_lane (
      .clk                (clk),
      .operand_valid      (operand_valid),
      .sample             (operand_samples[m]),
      .coefficient_operand(coefficient_operand),
      .sum_enable         (sum_enable),
      .sum_first          (sum_first),
      .sum_done           (sum_done),
      .result             (lane_results[m])
    );
  end

  // Status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_overrun <= 1'b0;
      status_busy <= 1'b0;
    end else begin
      if (restart) begin
        status_overrun <= 1'b0;
      end else if (chain_overflow || ring_overflow) begin
        status_overrun <= 1'b1;
      end
      status_busy <= transfer_valid || start || chain_busy || ring_busy || control_busy;
    end
  end

  // The flow stitches the scan chains
  assign scan_out = 2'b00;

endmodule
