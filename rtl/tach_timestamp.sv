// Core time base and tach edge history.
// Each tach pin passes a two-stage synchronizer, and a rising edge of the chosen pin is
// stamped with `now` in the cycle in which the synchronized level is first seen high.
// The last four stamps are kept, newest at index 3, with a saturating count and a strobe,
// and tach_loss rises when the chosen pin has had no edge for cfg_timeout cycles.
module tach_timestamp
  import tuberose_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            tach,
  input  logic [1:0]            cfg_tach_select,
  input  logic [31:0]           cfg_timeout,
  input  logic                  restart,
  output logic [TIME_WIDTH-1:0] now,
  output logic [3:0][TIME_WIDTH-1:0] edge_time,
  output logic [2:0]            edge_count,
  output logic                  edge_strobe,
  output logic                  tach_loss
);

  logic [3:0]  level;
  logic [3:0]  level_previous;
  logic [3:0]  rising;
  logic        chosen_edge;
  logic [31:0] quiet;

  // time base
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // synchronizers and edge detection
  for (genvar i = 0; i < 4; i++) begin : g_sync
    sync_2ff u_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (tach[i]),
      .q    (level[i])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level_previous <= '0;
    end else begin
      level_previous <= level;
    end
  end

  assign rising = level & ~level_previous;
  assign chosen_edge = rising[cfg_tach_select];

  // edge history
  logic history_clk;

  clock_gate u_history_gate (
    .clk        (clk),
    .enable     (restart || chosen_edge),
    .test_enable(scan_en),
    .gated_clk  (history_clk)
  );

  always_ff @(posedge history_clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_time <= '0;
      edge_count <= '0;
    end else if (restart) begin
      edge_time <= '0;
      edge_count <= '0;
    end else begin
      edge_time[0] <= edge_time[1];
      edge_time[1] <= edge_time[2];
      edge_time[2] <= edge_time[3];
      edge_time[3] <= now;
      if (edge_count != 3'd7) begin
        edge_count <= edge_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_strobe <= 1'b0;
    end else begin
      edge_strobe <= !restart && chosen_edge;
    end
  end

  // tach-loss timeout
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      quiet <= '0;
      tach_loss <= 1'b0;
    end else if (restart || chosen_edge) begin
      quiet <= '0;
      tach_loss <= 1'b0;
    end else begin
      if (quiet != 32'hFFFF_FFFF) begin
        quiet <= quiet + 32'd1;
      end
      tach_loss <= cfg_timeout != 32'd0 && quiet >= cfg_timeout;
    end
  end

endmodule
