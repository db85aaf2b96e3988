// Instant sequencer: queues solved instants and issues each one when its rows are in every ring.
// The solver's outputs are registered on arrival, and each instant is checked in the next cycle (unsettled rows,
// overwritten window, too far ahead, full) and again at the head, where a window that was overwritten while
// waiting is dropped. An issue takes four cycles from the decision to instant_start, during which the copies',
// bank's and link's wakes are raised, and the next decision waits for the 264 cycles of the instant. Each queue
// entry has its own clock gate on the solver's region clock, so the storage needs no enable muxes.
module instant_sequencer
  import tuberose_pkg::*;
(
  input  logic                      clk,
  input  logic                      queue_clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      run,
  input  logic                      restart,

  input  logic                      solved_valid,
  input  logic [WIDE_ROW_WIDTH-1:0] solved_row,
  input  logic [PHASE_WIDTH-1:0]    solved_phase,
  input  logic [FRACTION_WIDTH-1:0] solved_fraction,

  input  logic [GROUPS-1:0]         row_advance,

  input  logic                      coef_request,
  input  logic                      readback_request,

  output logic                      issue_valid,
  output logic [PHASE_WIDTH-1:0]    issue_phase,
  output logic [FRACTION_WIDTH-1:0] issue_fraction,
  output logic                      instant_start,
  output logic [ROW_WIDTH-1:0]      instant_row,
  output logic [11:0]               instant_number,

  output logic                      group_wake,
  output logic                      bank_wake,
  output logic                      link_wake,
  output logic                      queue_busy,

  output logic [31:0]               dropped_count,
  output logic [31:0]               issued_count,
  output logic                      instant_dropped
);

  localparam int ENTRY_ROW_WIDTH = 10;
  localparam int ENTRY_WIDTH = ENTRY_ROW_WIDTH + PHASE_WIDTH + FRACTION_WIDTH;
  localparam int INDEX_WIDTH = $clog2(QUEUE_DEPTH);
  localparam int OVERWRITE_LIMIT = 512 - TAPS - 8;
  localparam int LEAD_LIMIT = 256;
  localparam int UNSETTLED_ROW_LIMIT = TAPS - 1 + 16;
  localparam int LAUNCH_STAGES = 5;

  // Row counts
  logic [WIDE_ROW_WIDTH-1:0] rows_written;
  logic [2:0]                ahead [GROUPS];
  logic [3:0]                pending [GROUPS];
  logic                      row_step;
  logic                      settled;

  // The copies register restart at their pins, so a row they finish just before it is reported in the cycle
  // after ours. We ignore row_advance in that cycle to keep the old run's row out of the new count.
  logic                      restart_seen;
  logic [GROUPS-1:0]         counted_advance;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart_seen <= 1'b0;
    end else begin
      restart_seen <= restart;
    end
  end

  assign counted_advance = restart_seen ? '0 : row_advance;

  always_comb begin
    row_step = 1'b1;
    for (int g = 0; g < GROUPS; g++) begin
      pending[g] = {1'b0, ahead[g]} + {3'b000, counted_advance[g]};
      if (pending[g] == 4'd0) begin
        row_step = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rows_written <= '0;
      settled <= 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        ahead[g] <= '0;
      end
    end else if (restart) begin
      rows_written <= '0;
      settled <= 1'b0;
      for (int g = 0; g < GROUPS; g++) begin
        ahead[g] <= '0;
      end
    end else begin
      rows_written <= rows_written + WIDE_ROW_WIDTH'(row_step);
      if (rows_written[10]) begin
        settled <= 1'b1;
      end
      for (int g = 0; g < GROUPS; g++) begin
        ahead[g] <= 3'(pending[g] - 4'(row_step));
      end
    end
  end

  // Queue pointers
  logic [INDEX_WIDTH:0]  head;
  logic [INDEX_WIDTH:0]  tail;
  logic                  queue_empty;
  logic                  queue_full;

  assign queue_empty = (head == tail);
  assign queue_full = (head[INDEX_WIDTH-1:0] == tail[INDEX_WIDTH-1:0]) && (head[INDEX_WIDTH] != tail[INDEX_WIDTH]);

  // Arrival registers
  // We register the solver's outputs, so the checks below start from flops here. The instant's fields load on
  // the solver's region clock, which has an edge at the end of the cycle with solved_valid because the solver
  // must register its valid low. The valid flag runs on the free clock and discards an instant met by a stop
  // or a restart.
  logic                      arrival_valid;
  logic [WIDE_ROW_WIDTH-1:0] arrival_row;
  logic [PHASE_WIDTH-1:0]    arrival_phase;
  logic [FRACTION_WIDTH-1:0] arrival_fraction;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= solved_valid && run && !restart;
    end
  end

  always_ff @(posedge queue_clk) begin
    arrival_row <= solved_row;
    arrival_phase <= solved_phase;
    arrival_fraction <= solved_fraction;
  end

  // Enqueue checks
  logic [WIDE_ROW_WIDTH-1:0] lag;
  logic                      lag_negative;
  logic                      arrival;
  logic                      unsettled;
  logic                      overwritten;
  logic                      too_far_ahead;
  logic                      push;
  logic                      arrival_drop;

  assign lag = rows_written - WIDE_ROW_WIDTH'(1) - arrival_row;
  assign lag_negative = lag[WIDE_ROW_WIDTH-1];
  assign arrival = arrival_valid && run && !restart;
  assign unsettled = !settled && (arrival_row < WIDE_ROW_WIDTH'(UNSETTLED_ROW_LIMIT));
  assign overwritten = !lag_negative && (lag > WIDE_ROW_WIDTH'(OVERWRITE_LIMIT));
  assign too_far_ahead = lag_negative && (lag < WIDE_ROW_WIDTH'(-LEAD_LIMIT));
  assign arrival_drop = arrival && !unsettled && (overwritten || too_far_ahead || queue_full);
  assign push = arrival && !unsettled && !overwritten && !too_far_ahead && !queue_full;

  // Queue storage on the solver clock
  // A slot is written whenever the queue has room, and only a push makes it count, so the wide checks stay off
  // the gate enables. Each enable is the tail decode, split in two halves, ANDed with the arrival. The write
  // comes a cycle after solved_valid, and the region clock has that edge too, because the solver's busy is
  // still high in the cycle with solved_valid and its gate enable register lags busy by one edge.
  logic                   write_ready;
  logic [7:0]             write_low;
  logic [15:0]            write_high;
  logic [ENTRY_WIDTH-1:0] storage [QUEUE_DEPTH];

  assign write_ready = arrival && !queue_full;

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      write_low[i] = write_ready && (tail[2:0] == 3'(i));
    end
    for (int i = 0; i < 16; i++) begin
      write_high[i] = (tail[INDEX_WIDTH-1:3] == 4'(i));
    end
  end

  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic                   entry_clk;
    logic [ENTRY_WIDTH-1:0] value;

    clock_gate u_gate (
      .clk        (queue_clk),
      .enable     (write_low[entry % 8] && write_high[entry / 8]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      value <= {arrival_row[ENTRY_ROW_WIDTH-1:0], arrival_phase, arrival_fraction};
    end

    assign storage[entry] = value;
  end

  // Head entry register
  logic [ENTRY_WIDTH-1:0]     head_entry;
  logic                       head_valid;
  logic [ENTRY_ROW_WIDTH-1:0] head_row;
  logic [ENTRY_ROW_WIDTH-1:0] distance;
  logic                       clear;
  logic                       head_drop;
  logic                       decide;
  logic                       pop;
  logic [8:0]                 gap;

  assign clear = restart || !run;
  assign head_row = head_entry[ENTRY_WIDTH-1 -: ENTRY_ROW_WIDTH];
  assign distance = rows_written[ENTRY_ROW_WIDTH-1:0] - ENTRY_ROW_WIDTH'(1) - head_row;
  assign head_drop = head_valid && !clear && (distance > ENTRY_ROW_WIDTH'(OVERWRITE_LIMIT)) && (distance < ENTRY_ROW_WIDTH'(1024 - LEAD_LIMIT));
  assign decide = head_valid && !clear && (distance <= ENTRY_ROW_WIDTH'(OVERWRITE_LIMIT)) && (gap == '0);
  assign pop = head_drop || decide;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_entry <= '0;
      head_valid <= 1'b0;
    end else begin
      head_entry <= storage[head[INDEX_WIDTH-1:0]];
      head_valid <= !queue_empty && !pop && !clear;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
    end else if (restart) begin
      head <= '0;
      tail <= '0;
    end else if (!run) begin
      head <= tail;
    end else begin
      head <= head + (INDEX_WIDTH+1)'(pop);
      tail <= tail + (INDEX_WIDTH+1)'(push);
    end
  end

  // Issue launch
  // Stage 2 is issue_valid and stage 3 instant_start; stage 4 only holds the wakes.
  logic [LAUNCH_STAGES-1:0]   launch;
  logic [ENTRY_WIDTH-1:0]     launch_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      launch <= '0;
      launch_entry <= '0;
      gap <= '0;
    end else begin
      launch <= {launch[LAUNCH_STAGES-2:0], decide};
      if (restart) begin
        launch[2:1] <= 2'b00;
      end
      if (decide) begin
        launch_entry <= head_entry;
        gap <= 9'(INSTANT_CYCLES - 1);
      end else if (gap != '0) begin
        gap <= gap - 9'd1;
      end
    end
  end

  assign issue_valid = launch[2];
  assign instant_start = launch[3];
  assign issue_phase = launch_entry[FRACTION_WIDTH +: PHASE_WIDTH];
  assign issue_fraction = launch_entry[FRACTION_WIDTH-1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      instant_row <= '0;
      instant_number <= '0;
    end else if (launch[2]) begin
      instant_row <= launch_entry[ENTRY_WIDTH-2 -: ROW_WIDTH];
      instant_number <= issued_count[11:0];
    end
  end

  // Wakes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_wake <= 1'b0;
      bank_wake <= 1'b0;
      link_wake <= 1'b0;
    end else begin
      group_wake <= decide || (|launch);
      bank_wake <= decide || (|launch) || coef_request;
      link_wake <= decide || (|launch) || readback_request;
    end
  end

  assign queue_busy = !queue_empty || (|launch[3:0]) || (gap != '0);

  // Counters
  // We register the drop decisions and count them a cycle later, because the wide row checks and the 32-bit
  // increment together do not fit one cycle at the slow corner. A restart clears the count in any case. An issue
  // is counted in its issue_valid cycle, where instant_number takes the count, so that an issue which a restart
  // meets in that cycle stays in the old run.
  logic       arrival_dropped;
  logic       head_dropped;
  logic [1:0] drops;

  assign drops = 2'(arrival_dropped) + 2'(head_dropped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrival_dropped <= 1'b0;
      head_dropped <= 1'b0;
      dropped_count <= '0;
      issued_count <= '0;
      instant_dropped <= 1'b0;
    end else begin
      arrival_dropped <= arrival_drop;
      head_dropped <= head_drop;
      instant_dropped <= (drops != 2'd0);
      if (restart) begin
        dropped_count <= '0;
        issued_count <= '0;
      end else begin
        dropped_count <= dropped_count + 32'(drops);
        issued_count <= issued_count + 32'(launch[2]);
      end
    end
  end

endmodule
