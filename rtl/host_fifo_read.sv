// Core side of the host FIFO: pointer synchronizer, read pointer and overflow event
module host_fifo_read (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [4:0] write_pointer,
  input  logic [7:0] read_data,
  input  logic       overflow_toggle,
  input  logic       pop,
  output logic [4:0] read_pointer,
  output logic       read_ready,
  output logic       byte_valid,
  output logic [7:0] byte_data,
  output logic       overflow_pulse
);

  logic [4:0] write_synced;
  logic [4:0] read_count;
  logic [4:0] read_next;
  logic       overflow_synced;
  logic       overflow_seen;

  for (genvar i = 0; i < 5; i++) begin : g_write_sync
    sync_2ff u_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (write_pointer[i]),
      .q    (write_synced[i])
    );
  end

  sync_2ff u_overflow_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (overflow_toggle),
    .q    (overflow_synced)
  );

  // Read pointer
  assign byte_valid = read_pointer != write_synced;
  assign byte_data = read_data;
  assign read_next = read_count + 5'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_count <= '0;
      read_pointer <= '0;
    end else if (pop && byte_valid) begin
      read_count <= read_next;
      read_pointer <= read_next ^ (read_next >> 1);
    end
  end

  // Ready flag and overflow event
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_ready <= 1'b0;
      overflow_seen <= 1'b0;
      overflow_pulse <= 1'b0;
    end else begin
      read_ready <= 1'b1;
      overflow_seen <= overflow_synced;
      overflow_pulse <= overflow_synced != overflow_seen;
    end
  end

endmodule
