// Host link byte capture and the write side of the host FIFO.
// Bytes are registered at the pads and written into 16 byte registers under a Gray
// write pointer. The core reads a byte through the mux below, addressed by its own
// Gray read pointer, once the synchronized write pointer shows it, so the storage is
// stable whenever it is read. HOST_VLD is ignored until the core side reports that it
// is out of reset.
module host_receiver
  import tuberose_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [7:0] host_d,
  input  logic       host_vld,
  input  logic [4:0] read_pointer,
  input  logic       read_ready,
  output logic [4:0] write_pointer,
  output logic [7:0] read_data,
  output logic       overflow_toggle
);

  logic [7:0] byte_in;
  logic       byte_in_valid;
  logic       ready_synced;
  logic [4:0] read_synced;
  logic [4:0] write_count;
  logic [4:0] write_next;
  logic       full;
  logic [7:0] storage [HOST_FIFO_DEPTH];
  logic [3:0] read_index;

  // Pad registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      byte_in <= '0;
      byte_in_valid <= 1'b0;
    end else begin
      byte_in <= host_d;
      byte_in_valid <= host_vld;
    end
  end

  // Crossings from the core side
  sync_2ff u_ready_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (read_ready),
    .q    (ready_synced)
  );

  for (genvar i = 0; i < 5; i++) begin : g_read_sync
    sync_2ff u_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (read_pointer[i]),
      .q    (read_synced[i])
    );
  end

  // Write pointer, full and overflow
  assign write_next = write_count + 5'd1;
  assign full = write_pointer == {~read_synced[4:3], read_synced[2:0]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= '0;
      write_pointer <= '0;
      overflow_toggle <= 1'b0;
    end else if (byte_in_valid && ready_synced) begin
      if (full) begin
        overflow_toggle <= ~overflow_toggle;
      end else begin
        write_count <= write_next;
        write_pointer <= write_next ^ (write_next >> 1);
      end
    end
  end

  // Storage, no reset
  always_ff @(posedge clk) begin
    if (byte_in_valid && ready_synced && !full) begin
      storage[write_count[3:0]] <= byte_in;
    end
  end

  // Read mux on the core's pointer
  for (genvar i = 0; i < 4; i++) begin : g_read_index
    assign read_index[i] = ^read_pointer[4:i];
  end

  assign read_data = storage[read_index[3:0]];

endmodule
