// Core side of the ADC path.
// The receiver's toggle comes through a two-stage synchronizer, and a change of it
// means the held slot register is stable, so we read it directly over the next 18
// cycles (qualified crossing). Slots are taken only in sequence and only after a frame
// start seen since the last reset or restart, which also anchors the frame count and
// timestamps the frame. Each taken slot is sent as a burst of 16 half-sample transfers
// while run is set, and a slot out of sequence or marked as the first after a reframe
// loses the frame, which during a run raises adc_resync.
module adc_handover
  import tuberose_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [8*SAMPLE_WIDTH-1:0]  slot_samples,
  input  logic [1:0]                 slot_number,
  input  logic                       slot_reframe,
  input  logic                       slot_toggle,
  input  logic [TIME_WIDTH-1:0]      now,
  input  logic                       run,
  input  logic                       restart,
  output logic                       sample_wake,
  output logic                       sample_valid,
  output logic                       sample_high,
  output logic [4:0]                 sample_channel,
  output logic [HALF_WIDTH-1:0]      sample_data,
  output logic [FRAME_BITS-1:0]      sample_frame,
  output logic                       frame_strobe,
  output logic [TIME_WIDTH-1:0]      frame_time,
  output logic [31:0]                frame_count,
  output logic                       adc_framed,
  output logic                       adc_resync
);

  localparam int LAST_STEP = 17;

  logic       toggle_synced;
  logic       toggle_seen;
  logic       take;
  logic       framed;
  logic [1:0] expected_slot;
  logic       resync_pending;

  logic       in_sequence;
  logic       anchor;
  logic       accept;
  logic       lost;
  logic       emit;

  logic [4:0] burst_step;
  logic [1:0] burst_slot;
  logic [3:0] transfer;
  logic [2:0] transfer_line;
  logic [SAMPLE_WIDTH-1:0] transfer_sample;

  // Toggle crossing
  sync_2ff u_toggle_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (slot_toggle),
    .q    (toggle_synced)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
    end else begin
      toggle_seen <= toggle_synced;
    end
  end

  assign take = (toggle_synced != toggle_seen) && !restart;

  // Slot sequence
  assign in_sequence = slot_number == expected_slot && !slot_reframe;
  assign anchor = take && !framed && slot_number == 2'd0;
  assign accept = take && (anchor || (framed && in_sequence));
  assign lost = take && framed && !in_sequence;
  assign emit = accept && run;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      framed <= 1'b0;
      expected_slot <= '0;
    end else if (restart || lost) begin
      framed <= 1'b0;
    end else if (accept) begin
      framed <= 1'b1;
      expected_slot <= slot_number + 2'd1;
    end
  end

  // Frame count and timestamp
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_strobe <= 1'b0;
      frame_time <= '0;
      frame_count <= '0;
    end else begin
      frame_strobe <= accept && slot_number == 2'd0;
      if (accept && slot_number == 2'd0) begin
        frame_time <= now;
        frame_count <= anchor ? 32'd0 : frame_count + 32'd1;
      end
    end
  end

  assign adc_framed = framed;

  // Resync after a lost frame or after leaving reset in a run
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      resync_pending <= 1'b1;
      adc_resync <= 1'b0;
    end else begin
      resync_pending <= 1'b0;
      adc_resync <= run && (lost || resync_pending);
    end
  end

  // Burst sequencing
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      burst_step <= '0;
      burst_slot <= '0;
    end else if (restart) begin
      burst_step <= '0;
    end else if (emit) begin
      burst_step <= 5'd1;
      burst_slot <= slot_number;
    end else if (burst_step == 5'(LAST_STEP)) begin
      burst_step <= '0;
    end else if (burst_step != 5'd0) begin
      burst_step <= burst_step + 5'd1;
    end
  end

  assign transfer = 4'(burst_step - 5'd2);
  assign transfer_line = transfer[3:1];
  assign transfer_sample = slot_samples[transfer_line*SAMPLE_WIDTH +: SAMPLE_WIDTH];

  // Sample bus
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_wake <= 1'b0;
      sample_valid <= 1'b0;
      sample_high <= 1'b0;
      sample_channel <= '0;
      sample_data <= '0;
      sample_frame <= '0;
    end else begin
      sample_wake <= run && (emit || (burst_step != 5'd0 && !restart));
      sample_valid <= run && burst_step >= 5'd2 && !restart;
      if (burst_step >= 5'd2) begin
        sample_high <= !transfer[0];
        sample_channel <= {transfer_line, burst_slot};
        sample_data <= transfer[0] ? transfer_sample[HALF_WIDTH-1:0] : transfer_sample[SAMPLE_WIDTH-1:HALF_WIDTH];
        sample_frame <= frame_count[FRAME_BITS-1:0];
      end
    end
  end

endmodule
