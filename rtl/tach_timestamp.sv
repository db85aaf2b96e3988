// Core time base and tach edge history.
// Each tach pin passes a two-stage synchronizer, and a rising edge of the chosen pin is
// stamped with `now` in the cycle in which the synchronized level is first seen high.
// The stamps wait in a queue until the solver's time base, now minus the ADC latency
// minus one, reaches them, so the solver sees the tach in the time frame of the samples.
// The last four released stamps are kept, newest at index 3, with a saturating count and
// a strobe, and tach_loss rises when the chosen pin has had no edge for cfg_timeout cycles.
module tach_timestamp
  import tuberose_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic [3:0]            tach,
  input  logic [1:0]            cfg_tach_select,
  input  logic [31:0]           cfg_timeout,
  input  logic [15:0]           cfg_adc_latency,
  input  logic                  restart,
  output logic [TIME_WIDTH-1:0] now,
  output logic [TIME_WIDTH-1:0] solver_now,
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

  // time bases
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      now <= '0;
      solver_now <= '0;
    end else begin
      now <= now + 1'b1;
      solver_now <= now - TIME_WIDTH'(cfg_adc_latency);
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

  // Edge queue
  // Sixty-four stamps cover an ADC latency of 65,535 cycles at the shortest interval of
  // 1,024 cycles. Only the low 17 bits are kept, because a stamp leaves in the cycle in
  // which solver_now reaches it, and solver_now is then the whole stamp.
  localparam int DEPTH = 64;
  localparam int KEY_WIDTH = 17;

  logic [KEY_WIDTH-1:0]     queue_key [DEPTH];
  logic [$clog2(DEPTH)-1:0] write_pointer;
  logic [$clog2(DEPTH)-1:0] read_pointer;
  logic [$clog2(DEPTH):0]   queue_count;
  logic [KEY_WIDTH-1:0]     head_key;
  logic [KEY_WIDTH-1:0]     head_lag;
  logic                     release_edge;
  logic                     push;

  assign head_key = queue_key[read_pointer];
  assign head_lag = solver_now[KEY_WIDTH-1:0] - head_key;
  assign release_edge = queue_count != '0 && !head_lag[KEY_WIDTH-1] && !restart;
  assign push = chosen_edge && !restart && (queue_count != ($clog2(DEPTH) + 1)'(DEPTH) || release_edge);

  for (genvar i = 0; i < DEPTH; i++) begin : g_queue
    logic                 entry_write;
    logic                 entry_clk;
    logic [KEY_WIDTH-1:0] key;

    assign entry_write = push && write_pointer == ($clog2(DEPTH))'(i);

    clock_gate u_entry_gate (
      .clk        (clk),
      .enable     (entry_write),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      key <= now[KEY_WIDTH-1:0];
    end

    assign queue_key[i] = key;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else if (restart) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      write_pointer <= write_pointer + ($clog2(DEPTH))'(push);
      read_pointer <= read_pointer + ($clog2(DEPTH))'(release_edge);
      queue_count <= queue_count + ($clog2(DEPTH) + 1)'(push) - ($clog2(DEPTH) + 1)'(release_edge);
    end
  end

  // edge history
  logic history_clk;

  clock_gate u_history_gate (
    .clk        (clk),
    .enable     (restart || release_edge),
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
      edge_time[3] <= solver_now;
      if (edge_count != 3'd7) begin
        edge_count <= edge_count + 3'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_strobe <= 1'b0;
    end else begin
      edge_strobe <= release_edge;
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
