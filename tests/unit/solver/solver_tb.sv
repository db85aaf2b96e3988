// Unit bench of tach_timestamp, sample_timer and angle_solver against model vectors
`timescale 1ns/1ps
module solver_tb;
  import tuberose_pkg::*;

  localparam int MAX_EVENTS = 16384;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic datapath_rst_n = 1'b0;
  logic [3:0] tach = '0;
  logic run = 1'b0;
  logic restart = 1'b0;
  logic frame_strobe = 1'b0;
  logic [TIME_WIDTH-1:0] frame_time = '0;
  logic [31:0] frame_count = '0;

  logic [2:0]  cfg_stages;
  logic [15:0] cfg_spacing;
  logic [15:0] cfg_pulses;
  logic [1:0]  cfg_tach_select;
  logic [15:0] cfg_adc_latency;
  logic [31:0] cfg_timeout;
  logic [31:0] cfg_slope_floor;

  logic [TIME_WIDTH-1:0] now;
  logic [TIME_WIDTH-1:0] solver_now;
  logic [3:0][TIME_WIDTH-1:0] edge_time;
  logic [2:0] edge_count;
  logic edge_strobe;
  logic tach_loss;
  logic map_valid;
  logic map_early;
  logic [TIME_WIDTH-1:0] map_time;
  logic [25:0] map_frame;
  logic [19:0] map_period;
  logic [2:0] map_stages;
  logic solved_valid;
  logic [WIDE_ROW_WIDTH-1:0] solved_row;
  logic [PHASE_WIDTH-1:0] solved_phase;
  logic [FRACTION_WIDTH-1:0] solved_fraction;
  logic held;
  logic solver_busy;

  always #5 clk = ~clk;

  // solver region gate as clock_reset builds it: the enable register loads
  // (wake | busy) at every edge, with wake = run, and a latch holds it while clk is high
  logic gate_enable = 1'b0;
  logic gate_latched = 1'b0;
  logic solver_clk;

  always_ff @(posedge clk) begin
    gate_enable <= run || solver_busy;
  end

  always_latch begin
    if (!clk) begin
      gate_latched = gate_enable;
    end
  end

  assign solver_clk = clk && gate_latched;

  tach_timestamp u_tach (
    .clk            (clk),
    .scan_en        (1'b0),
    .rst_n          (rst_n),
    .tach           (tach),
    .cfg_tach_select(cfg_tach_select),
    .cfg_timeout    (cfg_timeout),
    .cfg_adc_latency(cfg_adc_latency),
    .restart        (restart),
    .now            (now),
    .solver_now     (solver_now),
    .edge_time      (edge_time),
    .edge_count     (edge_count),
    .edge_strobe    (edge_strobe),
    .tach_loss      (tach_loss)
  );

  sample_timer u_timer (
    .clk            (clk),
    .scan_en        (1'b0),
    .rst_n          (rst_n),
    .frame_strobe   (frame_strobe),
    .frame_time     (frame_time),
    .frame_count    (frame_count),
    .restart        (restart),
    .cfg_stages     (cfg_stages),
    .cfg_adc_latency(cfg_adc_latency),
    .map_valid      (map_valid),
    .map_early      (map_early),
    .map_time       (map_time),
    .map_frame      (map_frame),
    .map_period     (map_period),
    .map_stages     (map_stages)
  );

  angle_solver u_solver (
    .clk            (solver_clk),
    .scan_en        (1'b0),
    .rst_n          (datapath_rst_n),
    .run            (run),
    .restart        (restart),
    .now            (solver_now),
    .edge_time      (edge_time),
    .edge_count     (edge_count),
    .edge_strobe    (edge_strobe),
    .cfg_spacing    (cfg_spacing),
    .cfg_pulses     (cfg_pulses),
    .cfg_slope_floor(cfg_slope_floor),
    .map_valid      (map_valid),
    .map_early      (map_early),
    .map_time       (map_time),
    .map_frame      (map_frame),
    .map_period     (map_period),
    .map_stages     (map_stages),
    .solved_valid   (solved_valid),
    .solved_row     (solved_row),
    .solved_phase   (solved_phase),
    .solved_fraction(solved_fraction),
    .held           (held),
    .solver_busy    (solver_busy)
  );



  // case file
  longint start_cycle [8];
  int     start_total;
  longint stop_cycle [8];
  int     stop_total;
  longint reset_first [8];
  longint reset_last [8];
  int     reset_total;
  longint held_first [256];
  longint held_last [256];
  int     held_total;
  longint end_cycle;
  longint pin_cycle [MAX_EVENTS];
  int     pin_number [MAX_EVENTS];
  int     pin_level [MAX_EVENTS];
  int     pin_total;
  longint frame_strobe_cycle [MAX_EVENTS];
  longint frame_stamp [MAX_EVENTS];
  longint frame_number [MAX_EVENTS];
  int     frame_total;
  longint expect_cycle [MAX_EVENTS];
  int     expect_row [MAX_EVENTS];
  int     expect_phase [MAX_EVENTS];
  int     expect_fraction [MAX_EVENTS];
  int     expect_total;
  longint loss_cycle [16];
  int     loss_total;

  task automatic load(input string path);
    int file;
    string line;
    string kind;
    longint a;
    longint b;
    longint c;
    longint d;
    longint e;
    longint f;
    longint g;
    longint h;
    int fields;
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("BENCH FAIL cannot open %s", path);
      $finish;
    end
    start_total = 0;
    stop_total = 0;
    held_total = 0;
    reset_total = 0;
    pin_total = 0;
    frame_total = 0;
    expect_total = 0;
    loss_total = 0;
    while ($fgets(line, file) != 0) begin
      if (line.len() < 2 || line[0] == "#") begin
        continue;
      end
      // padding gives every kind of line all nine fields
      fields = $sscanf({line, " 0 0 0 0 0 0 0 0"}, "%s %d %d %d %d %d %d %d %d", kind, a, b, c, d, e, f, g, h);
      case (kind)
        "C": begin
          cfg_stages = 3'(a);
          cfg_spacing = 16'(b);
          cfg_pulses = 16'(c);
          cfg_tach_select = 2'(d);
          cfg_adc_latency = 16'(e);
          cfg_timeout = 32'(f);
          cfg_slope_floor = 32'(g);
          end_cycle = h;
        end
        "R": begin
          start_cycle[start_total] = a;
          start_total++;
        end
        "S": begin
          stop_cycle[stop_total] = a;
          stop_total++;
        end
        "D": begin
          reset_first[reset_total] = a;
          reset_last[reset_total] = b;
          reset_total++;
        end
        "H": begin
          held_first[held_total] = a;
          held_last[held_total] = b;
          held_total++;
        end
        "P": begin
          pin_cycle[pin_total] = a;
          pin_number[pin_total] = int'(b);
          pin_level[pin_total] = int'(c);
          pin_total++;
        end
        "F": begin
          frame_strobe_cycle[frame_total] = a;
          frame_stamp[frame_total] = b;
          frame_number[frame_total] = c;
          frame_total++;
        end
        "X": begin
          expect_cycle[expect_total] = a;
          expect_row[expect_total] = int'(b);
          expect_phase[expect_total] = int'(c);
          expect_fraction[expect_total] = int'(d);
          expect_total++;
        end
        "L": begin
          loss_cycle[loss_total] = a;
          loss_total++;
        end
        "Q": begin
          discarded_stamp[discarded_total] = a;
          discarded_total++;
        end
        default: begin
          $display("BENCH FAIL unparsed line: %s", line);
          $finish;
        end
      endcase
      if (fields != 9) begin
        $display("BENCH FAIL unparsed line (%0d fields): %s", fields, line);
        $finish;
      end
    end
    $fclose(file);
  endtask

  // stimulus and checks
  string case_path;
  string instants_path;
  int instants_file = 0;
  int errors = 0;
  int next_pin = 0;
  int next_frame = 0;
  int next_expect = 0;
  int next_loss = 0;
  int held_cycles = 0;
  int gated_cycles = 0;
  int next_start = 0;
  int next_stop = 0;
  int next_held = 0;
  int next_reset = 0;
  int edges_seen = 0;
  int edges_checked = 0;
  int chosen_pin;
  longint chosen_rise [MAX_EVENTS];
  int chosen_total = 0;
  longint discarded_stamp [MAX_EVENTS];
  int discarded_total = 0;
  bit discarded;
  int next_chosen = 0;
  logic held_expected;
  longint restart_seen = 0;
  logic loss_previous = 1'b0;
  longint cycle;

  initial begin
    if (!$value$plusargs("case=%s", case_path)) begin
      $display("BENCH FAIL no +case=");
      $finish;
    end
    load(case_path);
    if ($value$plusargs("instants=%s", instants_path)) begin
      instants_file = $fopen(instants_path, "w");
      if (instants_file == 0) begin
        $display("BENCH FAIL cannot write %s", instants_path);
        $finish;
      end
    end
    chosen_pin = int'(cfg_tach_select);
    for (int i = 0; i < pin_total; i++) begin
      // an edge that the edge queue discards never shows
      discarded = 1'b0;
      for (int j = 0; j < discarded_total; j++) begin
        if (discarded_stamp[j] == pin_cycle[i] + 2) begin
          discarded = 1'b1;
        end
      end
      if (pin_number[i] == chosen_pin && pin_level[i] == 1 && !discarded) begin
        chosen_rise[chosen_total] = pin_cycle[i];
        chosen_total++;
      end
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    datapath_rst_n = 1'b1;
    forever begin
      @(negedge clk);
      cycle = longint'(now);

      // outputs of this cycle
      if (solved_valid && instants_file != 0) begin
        $fdisplay(instants_file, "%0d %0d %0d %0d", cycle, solved_row, solved_phase, solved_fraction);
      end
      if (solved_valid) begin
        if (next_expect >= expect_total) begin
          $display("MISMATCH cycle %0d: extra instant row %0d phase %0d fraction %0d",
                   cycle, solved_row, solved_phase, solved_fraction);
          errors++;
        end else if (cycle != expect_cycle[next_expect] || int'(solved_row) != expect_row[next_expect]
                     || int'(solved_phase) != expect_phase[next_expect]
                     || int'(solved_fraction) != expect_fraction[next_expect]) begin
          $display("MISMATCH instant %0d: got cycle %0d row %0d phase %0d fraction %0d, expected cycle %0d row %0d phase %0d fraction %0d",
                   next_expect, cycle, solved_row, solved_phase, solved_fraction, expect_cycle[next_expect],
                   expect_row[next_expect], expect_phase[next_expect], expect_fraction[next_expect]);
          errors++;
          next_expect++;
        end else begin
          next_expect++;
        end
      end
      if (next_expect < expect_total && cycle > expect_cycle[next_expect]) begin
        $display("MISMATCH instant %0d expected at cycle %0d is missing", next_expect, expect_cycle[next_expect]);
        errors++;
        next_expect++;
      end
      // A pin raised in cycle T - 2 is stamped T and shows in cycle T + latency + 2.
      while (next_chosen < chosen_total && chosen_rise[next_chosen] + 2 <= restart_seen) begin
        next_chosen++;
      end
      if (edge_strobe) begin
        if (next_chosen >= chosen_total || cycle != chosen_rise[next_chosen] + 4 + longint'(cfg_adc_latency)
            || longint'(edge_time[3]) != chosen_rise[next_chosen] + 2) begin
          $display("MISMATCH edge strobe at cycle %0d with time %0d", cycle, edge_time[3]);
          errors++;
        end else begin
          edges_seen++;
          edges_checked++;
          next_chosen++;
          if (int'(edge_count) != (edges_seen > 7 ? 7 : edges_seen)) begin
            $display("MISMATCH edge_count %0d at cycle %0d", edge_count, cycle);
            errors++;
          end
        end
      end else if (next_chosen < chosen_total && cycle == chosen_rise[next_chosen] + 4 + longint'(cfg_adc_latency)) begin
        $display("MISMATCH edge stamped %0d not seen", chosen_rise[next_chosen] + 2);
        errors++;
        next_chosen++;
      end

      if (tach_loss && !loss_previous) begin
        if (next_loss < loss_total && cycle == loss_cycle[next_loss]) begin
          next_loss++;
        end else begin
          $display("MISMATCH tach_loss rose at cycle %0d", cycle);
          errors++;
        end
      end
      loss_previous = tach_loss;
      while (next_held < held_total && cycle > held_last[next_held]) begin
        next_held++;
      end
      held_expected = next_held < held_total && cycle >= held_first[next_held];
      if (held != held_expected) begin
        $display("MISMATCH held is %0d at cycle %0d", held, cycle);
        errors++;
      end
      if (held) begin
        held_cycles++;
      end
      if (!gate_enable) begin
        gated_cycles++;
      end
      if ((solved_valid || held) && !gate_latched && !gate_enable) begin
        $display("MISMATCH solver output high with its gate closed at cycle %0d", cycle);
        errors++;
      end
      if (solved_valid && !solver_busy) begin
        $display("MISMATCH solved_valid high while solver_busy is low at cycle %0d", cycle);
        errors++;
      end
      if (errors > 20) begin
        $display("BENCH FAIL too many mismatches");
        $finish;
      end

      // inputs for this cycle
      restart = 1'b0;
      if (next_reset < reset_total && cycle == reset_first[next_reset]) begin
        datapath_rst_n = 1'b0;
        run = 1'b0;
      end
      if (next_reset < reset_total && cycle == reset_last[next_reset]) begin
        datapath_rst_n = 1'b1;
        next_reset++;
      end
      if (next_start < start_total && cycle == start_cycle[next_start]) begin
        restart = 1'b1;
        run = 1'b1;
        restart_seen = cycle;
        edges_seen = 0;
        next_start++;
      end
      if (next_stop < stop_total && cycle == stop_cycle[next_stop]) begin
        run = 1'b0;
        next_stop++;
      end
      while (next_pin < pin_total && pin_cycle[next_pin] == cycle) begin
        tach[pin_number[next_pin]] = pin_level[next_pin][0];
        next_pin++;
      end
      frame_strobe = 1'b0;
      if (next_frame < frame_total && frame_strobe_cycle[next_frame] == cycle) begin
        frame_strobe = 1'b1;
        frame_time = TIME_WIDTH'(frame_stamp[next_frame]);
        frame_count = 32'(frame_number[next_frame]);
        next_frame++;
      end

      if (cycle >= end_cycle) begin
        break;
      end
    end

    if (next_expect != expect_total) begin
      $display("MISMATCH %0d instants not seen", expect_total - next_expect);
      errors++;
    end
    if (next_loss != loss_total) begin
      $display("MISMATCH %0d tach_loss rises not seen", loss_total - next_loss);
      errors++;
    end
    $display("case %s: %0d instants and %0d edges checked, %0d cycles with held, %0d cycles with the solver gate closed",
             case_path, expect_total, edges_checked, held_cycles, gated_cycles);
    if (instants_file != 0) begin
      $fclose(instants_file);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d mismatches", errors);
    end
    $finish;
  end

  // watchdog
  initial begin
    #50ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
