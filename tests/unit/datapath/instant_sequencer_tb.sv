// Unit bench of instant_sequencer: replays the model's stimulus and compares every issue, drop and busy change
`timescale 1ns/1ps
module instant_sequencer_tb;
  import tuberose_pkg::*;

  localparam int MAX_EVENTS = 16384;

  logic clk = 1'b0;
  logic queue_clk;
  logic rst_n = 1'b0;
  logic run = 1'b0;
  logic restart = 1'b0;
  logic solved_valid = 1'b0;
  logic [WIDE_ROW_WIDTH-1:0] solved_row = '0;
  logic [PHASE_WIDTH-1:0] solved_phase = '0;
  logic [FRACTION_WIDTH-1:0] solved_fraction = '0;
  logic [GROUPS-1:0] row_advance = '0;

  logic issue_valid;
  logic [PHASE_WIDTH-1:0] issue_phase;
  logic [FRACTION_WIDTH-1:0] issue_fraction;
  logic instant_start;
  logic [ROW_WIDTH-1:0] instant_row;
  logic [11:0] instant_number;
  logic group_wake;
  logic bank_wake;
  logic link_wake;
  logic queue_busy;
  logic [31:0] dropped_count;
  logic [31:0] issued_count;
  logic instant_dropped;

  always #5 clk = !clk;

  // The solver's region gives edges only at the end of a cycle with solved_valid high and of the next cycle,
  // the least its busy rule guarantees
  logic queue_enable = 1'b0;
  logic solved_previous = 1'b0;

  always @(posedge clk) begin
    solved_previous <= solved_valid;
  end

  always @(clk or solved_valid or solved_previous) begin
    if (!clk) begin
      queue_enable = solved_valid || solved_previous;
    end
  end

  assign queue_clk = clk && queue_enable;

  instant_sequencer dut (
    .clk             (clk),
    .queue_clk       (queue_clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .run             (run),
    .restart         (restart),
    .solved_valid    (solved_valid),
    .solved_row      (solved_row),
    .solved_phase    (solved_phase),
    .solved_fraction (solved_fraction),
    .row_advance     (row_advance),
    .coef_request    (1'b0),
    .readback_request(1'b0),
    .issue_valid     (issue_valid),
    .issue_phase     (issue_phase),
    .issue_fraction  (issue_fraction),
    .instant_start   (instant_start),
    .instant_row     (instant_row),
    .instant_number  (instant_number),
    .group_wake      (group_wake),
    .bank_wake       (bank_wake),
    .link_wake       (link_wake),
    .queue_busy      (queue_busy),
    .dropped_count   (dropped_count),
    .issued_count    (issued_count),
    .instant_dropped (instant_dropped)
  );

  logic [63:0] stimulus [MAX_EVENTS * 4];
  logic [63:0] expected [MAX_EVENTS];
  logic [63:0] observed;
  int errors = 0;
  int expected_index = 0;
  int starts = 0;
  int drops = 0;
  logic [3:0] wake_history = '0;

  task automatic compare(input logic [63:0] word);
    if (expected_index >= MAX_EVENTS || expected[expected_index] !== word) begin
      if (errors < 20) begin
        $display("ERROR: observed event %h (cycle %0d kind %0d), expected %h (cycle %0d kind %0d)", word,
                 word[63:40], word[39:36], expected[expected_index], expected[expected_index][63:40],
                 expected[expected_index][39:36]);
      end
      errors++;
    end
    expected_index++;
  endtask

  initial begin
    int index;
    longint cycle;
    logic busy_seen;
    logic [3:0] kind;
    for (int i = 0; i < MAX_EVENTS; i++) begin
      expected[i] = '1;
    end
    $readmemh("tests/cases/datapath_sequencer_stimulus.hex", stimulus);
    $readmemh("tests/cases/datapath_sequencer_expected.hex", expected);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    index = 0;
    busy_seen = 1'b0;
    cycle = 0;
    forever begin
      // Inputs of this cycle
      restart = 1'b0;
      solved_valid = 1'b0;
      row_advance = '0;
      while (stimulus[index][63:40] == cycle[23:0]) begin
        kind = stimulus[index][39:36];
        case (kind)
          4'd1: begin
            solved_valid = 1'b1;
            solved_row = stimulus[index][35:16];
            solved_phase = stimulus[index][15:10];
            solved_fraction = stimulus[index][9:0];
          end
          4'd2: row_advance = stimulus[index][3:0];
          4'd3: run = stimulus[index][0];
          4'd4: restart = 1'b1;
          default: ;
        endcase
        if (kind == 4'd15) break;
        index++;
      end
      if (stimulus[index][39:36] == 4'd15 && stimulus[index][63:40] == cycle[23:0]) break;

      // Outputs of this cycle
      if (issue_valid) compare({cycle[23:0], 4'd1, 20'd0, issue_phase, issue_fraction});
      if (instant_start) begin
        compare({cycle[23:0], 4'd2, 15'd0, instant_number, instant_row});
        starts++;
        if (wake_history[2:0] != 3'b111 || !group_wake || !bank_wake || !link_wake) begin
          $display("ERROR cycle %0d: wakes not raised three cycles ahead of instant_start", cycle);
          errors++;
        end
      end
      if (instant_dropped) begin
        compare({cycle[23:0], 4'd3, 4'd0, dropped_count});
        drops++;
      end
      if (queue_busy != busy_seen) begin
        busy_seen = queue_busy;
        compare({cycle[23:0], 4'd4, 35'd0, queue_busy});
      end
      wake_history = {wake_history[2:0], group_wake};
      @(negedge clk);
      cycle++;
    end
    compare({cycle[23:0], 4'd5, 4'd0, issued_count[15:0], dropped_count[15:0]});
    if (expected[expected_index] !== '1) begin
      $display("ERROR: %0d expected events were not seen", MAX_EVENTS);
      errors++;
    end
    $display("sequencer: %0d cycles, %0d starts, %0d drop pulses, %0d errors", cycle, starts, drops, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #5ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
