// Angle solver: turns tach edges into output instants (wide row, phase, fraction).
// The edges and `now` arrive delayed by the ADC latency, so the solver works in the time
// frame of the samples. On each new edge we fit a cubic angle(t) through the last four edges,
// in time units of 2^k cycles about the newest edge, and keep it in power form. The next
// angle step is solved by three clamped Newton iterations whenever the fit changes or the
// previous step has gone out, and it is emitted through the sample timer's map once `now`
// has passed its time, or at once when the next refit would push it out of the fit.
// One two-stage multiply-add and one divider serve every step.
module angle_solver
  import tuberose_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          run,
  input  logic                          restart,
  input  logic [TIME_WIDTH-1:0]         now,
  input  logic [3:0][TIME_WIDTH-1:0]    edge_time,
  input  logic [2:0]                    edge_count,
  input  logic                          edge_strobe,
  input  logic [15:0]                   cfg_spacing,
  input  logic [15:0]                   cfg_pulses,
  input  logic [31:0]                   cfg_slope_floor,
  input  logic                          map_valid,
  input  logic                          map_early,
  input  logic [TIME_WIDTH-1:0]         map_time,
  input  logic [25:0]                   map_frame,
  input  logic [19:0]                   map_period,
  input  logic [2:0]                    map_stages,
  output logic                          solved_valid,
  output logic [WIDE_ROW_WIDTH-1:0]     solved_row,
  output logic [PHASE_WIDTH-1:0]        solved_phase,
  output logic [FRACTION_WIDTH-1:0]     solved_fraction,
  output logic                          held,
  output logic                          solver_busy
);

  typedef enum logic [5:0] {
    ST_WAIT,
    ST_CAPTURE,
    ST_BORROW,
    ST_NORMALIZE,
    ST_SCALE,
    ST_SUMS,
    ST_SUMS2,
    ST_SUMS3,
    ST_SUMS4,
    ST_SUMS5,
    ST_FIT_PREPARE,
    ST_FIT_DIVIDE,
    ST_FIT_STORE,
    ST_POWER,
    ST_SOLVE_START,
    ST_INIT,
    ST_EVAL,
    ST_NEWTON_DECIDE,
    ST_NEWTON_STORE,
    ST_CHECK1,
    ST_CHECK2,
    ST_CHECK3,
    ST_MAP_LATCH,
    ST_MAP_DELTA,
    ST_MAP_START,
    ST_MAP_STORE,
    ST_MAP_ROW,
    ST_MAP_EMIT
  } state_t;

  typedef enum logic [1:0] {
    SOL_NONE,
    SOL_READY,
    SOL_HELD
  } solution_t;

  localparam logic signed [31:0] ONE = 32'sh0100_0000;
  localparam logic [31:0] NEWTON_CLAMP = 32'h0080_0000;
  localparam logic signed [35:0] SETTLED_ROW = 36'sd143;
  localparam int TIME_SPLIT = 28;

  state_t    state;
  solution_t solution;
  logic      clear;
  logic      fitted;
  logic      fit_valid;
  logic [3:0] pending;
  logic [4:0] consumed;

  // fit; the intervals are scaled in place
  logic [TIME_WIDTH-1:0] newest;
  logic [31:0] interval1;
  logic [31:0] interval2;
  logic [31:0] interval3;
  logic [2:0]  lower_borrow;
  logic [2:0]  middle_below;
  logic [2:0]  top_equal;
  logic [2:0]  top_one_apart;
  logic        interval_overflow;
  logic [5:0]  shift;
  logic [5:0]  shift_back;
  logic [31:0] sum32;
  logic [32:0] limit;
  logic [TIME_WIDTH-1:0] hold_at;
  logic [2:0]  division;
  logic [3:0]  step_count;
  logic [31:0] numerator_magnitude;
  logic signed [31:0] coefficient [4];
  logic [39:0] step_whole;
  logic [15:0] step_residue;

  // step and Newton
  logic signed [39:0] target;
  logic [15:0] residue;
  logic        advance_carry;
  logic [15:0] advance_residue;
  logic signed [31:0] negative_target;
  logic signed [31:0] z;
  logic signed [31:0] slope;
  logic signed [31:0] error;
  logic [1:0]  iteration;
  logic        newton_divide;
  logic        newton_clamp;
  logic        newton_up;
  logic        hold;
  logic [55:0] solved_time;
  logic [TIME_WIDTH-1:0] due_at;

  // map
  logic [19:0] anchor_period;
  logic [2:0]  anchor_stages;
  logic        anchor_early;
  logic        delta_negative;
  logic        in_range;
  logic [26:0] base;
  logic signed [51:0] position;
  logic [6:0]  half_index;

  // shared arithmetic
  logic        multiply_start;
  logic        multiply_next;
  logic signed [31:0] multiply_a;
  logic signed [31:0] multiply_b;
  logic [15:0] multiply_b_high;
  logic signed [31:0] multiply_c;
  logic signed [31:0] product;
  logic        divide_start;
  logic [32:0] divide_remainder;
  logic [15:0] divide_stream;
  logic [5:0]  divide_count;
  logic [31:0] divide_divisor;
  logic        divide_busy;
  logic [39:0] quotient;
  logic [32:0] remainder;
  logic        divide_negative;

  solver_multiplier u_multiplier (
    .clk    (clk),
    .rst_n  (rst_n),
    .scan_en(scan_en),
    .issue  (multiply_next && !clear),
    .start  (multiply_start),
    .a      (multiply_a),
    .b_low  (multiply_b[15:0]),
    .b_high (multiply_b_high),
    .c      (multiply_c),
    .result (product)
  );

  solver_divider u_divider (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .clear          (clear),
    .start          (divide_start),
    .start_remainder(divide_remainder),
    .stream         (divide_stream),
    .count          (divide_count),
    .divisor        (divide_divisor),
    .busy           (divide_busy),
    .quotient       (quotient),
    .remainder      (remainder)
  );

  assign clear = restart || !run;

  // combinational terms
  logic [2:0][31:0] raw;
  logic [2:0][16:0] raw_lower;
  logic [2:0]  middle_below_next;
  logic [2:0]  top_equal_next;
  logic [2:0]  top_one_apart_next;
  logic [31:0] settled1;
  logic [31:0] settled2;
  logic [31:0] settled3;
  logic [2:0]  high_nonzero;
  logic [5:0]  length3;
  logic signed [31:0] scale_in;
  logic [5:0]  scale_amount;
  logic signed [55:0] scale_out;
  logic [31:0] minuend;
  logic [31:0] subtrahend;
  logic [32:0] fit_a;
  logic [32:0] fit_b;
  logic        fit_carry;
  logic [32:0] fit_sum;
  logic [31:0] fit_numerator;
  logic [31:0] fit_magnitude;
  logic [31:0] error_magnitude;
  logic        error_large;
  logic        error_twice_slope;
  logic        slope_positive;
  logic [31:0] newton_step;
  logic [56:0] delta;
  logic [56:0] delta_magnitude;
  logic signed [31:0] quotient_signed;
  logic [16:0] residue_sum;
  logic        residue_carry;
  logic signed [39:0] target_next;
  logic [15:0] residue_next;
  logic        fit_request;
  logic        pushed;
  logic [TIME_WIDTH-1:0] compare_at;
  logic        passed;
  logic [55:0] time_left;
  logic [55:0] time_right;
  logic [TIME_SPLIT:0] time_low_sum;
  logic [TIME_SPLIT-1:0] time_low;
  logic        time_low_carry;
  logic [55:TIME_SPLIT] time_left_high;
  logic [55:TIME_SPLIT] time_right_high;
  logic [56:0] time_sum;

  // Intervals
  // The capture subtracts the edges in 16-bit halves and keeps the borrow out of the
  // lower half, and ST_BORROW takes it from the upper half. A 32-bit carry chain from the
  // tach registers left too little of the capture cycle, and synthesis merged a
  // carry-select form back into one chain.
  for (genvar i = 0; i < 3; i++) begin : g_interval
    assign raw_lower[i] = {1'b0, edge_time[i + 1][15:0]} - {1'b0, edge_time[i][15:0]};
    assign raw[i] = {edge_time[i + 1][31:16] - edge_time[i][31:16], raw_lower[i][15:0]};
    assign middle_below_next[i] = edge_time[i + 1][31:16] < edge_time[i][31:16];
    assign top_equal_next[i] = edge_time[i + 1][47:32] == edge_time[i][47:32];
    assign top_one_apart_next[i] = edge_time[i + 1][47:32] == edge_time[i][47:32] + 16'd1;
  end

  assign settled1 = {interval1[31:16] - 16'(lower_borrow[0]), interval1[15:0]};
  assign settled2 = {interval2[31:16] - 16'(lower_borrow[1]), interval2[15:0]};
  assign settled3 = {interval3[31:16] - 16'(lower_borrow[2]), interval3[15:0]};

  // Interval overflow
  // An interval overflows when bits 47:31 of its 48-bit difference are not all zero. The
  // capture registers the 16-bit compares above, and we combine them with bit 31 of
  // the settled intervals in ST_NORMALIZE. While bit 31 is clear, the borrow into bit 32
  // is the borrow out of bits 31:16 alone, because a borrow that ripples up from bits
  // 15:0 through equal bits 31:16 leaves bit 31 set.
  for (genvar i = 0; i < 3; i++) begin : g_overflow
    assign high_nonzero[i] = middle_below[i] ? !top_one_apart[i] : !top_equal[i];
  end

  assign interval_overflow = |high_nonzero || interval1[31] || interval2[31] || interval3[31];

  always_comb begin
    length3 = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (interval3[i]) begin
        length3 = 6'(i + 1);
      end
    end
  end

  // One right shifter scales the three intervals in turn, the slope for its floor check and
  // z for the solved time. Only z is shifted arithmetically, by 40 - k, which gives z x 2^(k - 16).
  // We shift z in the last Newton decision and park it in solved_time, so the shifter and the
  // time adder never sit in one cycle.
  always_comb begin
    scale_amount = shift;
    case (state)
      ST_SCALE: scale_in = interval3;
      ST_SUMS: scale_in = interval2;
      ST_SUMS2: scale_in = interval1;
      ST_NEWTON_DECIDE: begin
        scale_in = z;
        scale_amount = shift_back;
      end
      default: scale_in = slope;
    endcase
  end

  assign scale_out = $signed({scale_in[31] && state == ST_NEWTON_DECIDE, scale_in, 24'd0}) >>> scale_amount;

  // divided-difference numerator, one subtractor for the three
  always_comb begin
    case (division)
      3'd3: begin
        minuend = coefficient[0];
        subtrahend = coefficient[2];
      end
      3'd4: begin
        minuend = coefficient[2];
        subtrahend = coefficient[3];
      end
      default: begin
        minuend = coefficient[1];
        subtrahend = coefficient[2];
      end
    endcase
  end

  // Magnitudes of negative values are taken as one's complement, and so are negative
  // quotients, which saves an incrementer on each.
  assign fit_numerator = fit_sum[31:0];
  assign fit_magnitude = fit_numerator ^ {32{fit_numerator[31]}};
  assign quotient_signed = quotient[31:0] ^ {32{divide_negative}};

  // Newton step
  assign error_magnitude = error ^ {32{error[31]}};
  assign error_large = error_magnitude[31:7] != '0 || (error_magnitude[6] && error_magnitude[5:0] != '0);
  assign error_twice_slope = {error_magnitude, 1'b0} >= {1'b0, slope};
  assign slope_positive = !slope[31] && slope != '0;
  assign newton_step = newton_clamp ? NEWTON_CLAMP : (newton_divide ? quotient[31:0] : 32'd0);

  // Step advance. The residue carry is registered every cycle from the residue, which
  // changes at most every second cycle, so the 40-bit add only sees a carry-in.
  assign residue_sum = {1'b0, residue} + {1'b0, step_residue};
  assign residue_carry = residue_sum >= {1'b0, cfg_spacing};
  assign residue_next = residue_carry ? 16'(residue_sum - {1'b0, cfg_spacing}) : residue_sum[15:0];
  assign target_next = target + $signed(step_whole) + 40'(advance_carry);

  // The time operands and carry stay unchanged from the map latch to the divider start, so
  // the offset is read straight off the time adder.
  assign delta = {~time_sum[56], time_sum[55:0]};
  assign delta_magnitude = delta ^ {57{delta[56]}};
  assign fit_request = pending != 4'd0 && edge_count >= 3'd4;

  // A step that the pending refit would place before the oldest fitted edge goes out at
  // once with the current fit and anchor, ahead of its due time, because the refit would
  // skip it and the sequencer's queue can hold it until its rows are written.
  assign pushed = fit_request && fit_valid && $signed(target[39:24] - 16'(pending)) < -16'sd3
                  && (solution == SOL_NONE || (solution == SOL_READY && map_valid));
  assign half_index = 7'h7F << anchor_stages;

  // One comparator serves the due time of a ready solution and the hold limit of a held one.
  assign compare_at = (solution == SOL_HELD) ? hold_at : due_at;
  assign passed = now >= compare_at;

  // shared fit adder
  always_comb begin
    fit_a = {1'b0, interval3};
    fit_b = {1'b0, interval2};
    fit_carry = 1'b0;
    case (state)
      ST_SUMS5: begin
        fit_b = {2'b0, interval3[31:1]};
      end
      ST_FIT_PREPARE: begin
        fit_a = {1'b0, minuend};
        fit_b = {1'b0, ~subtrahend};
        fit_carry = 1'b1;
      end
      ST_FIT_DIVIDE: begin
        fit_a = {1'b0, interval1};
        if (division != 3'd4) begin
          fit_b = {1'b0, sum32};
        end
      end
      ST_POWER: begin
        fit_b = {1'b0, sum32};
      end
      ST_NEWTON_STORE: begin
        fit_a = {1'b0, z};
        fit_b = {1'b0, newton_step ^ {32{!newton_up}}};
        fit_carry = !newton_up;
      end
      default: begin
      end
    endcase
  end

  assign fit_sum = fit_a + fit_b + 33'(fit_carry);

  // Shared time adder, 8 fraction bits. We add the low 28 bits as the operands are loaded
  // and register that sum and its carry, so the cycle that reads the sum only adds the high bits.
  assign time_low_sum = {1'b0, time_left[TIME_SPLIT-1:0]} + {1'b0, time_right[TIME_SPLIT-1:0]}
                        + (TIME_SPLIT + 1)'(state == ST_MAP_LATCH);
  assign time_sum[56:TIME_SPLIT] = {1'b0, time_left_high} + {1'b0, time_right_high}
                                   + (57 - TIME_SPLIT)'(time_low_carry);
  assign time_sum[TIME_SPLIT-1:0] = time_low;

  // divider operands
  always_comb begin
    divide_start = 1'b0;
    divide_remainder = '0;
    divide_stream = '0;
    divide_count = 6'd32;
    divide_divisor = '0;
    case (state)
      ST_FIT_DIVIDE: begin
        divide_start = 1'b1;
        case (division)
          3'd0: begin
            divide_remainder = 33'd1 << 16;
            divide_divisor = interval3;
          end
          3'd1: begin
            divide_remainder = 33'd1 << 16;
            divide_divisor = interval2;
          end
          3'd2: begin
            divide_remainder = 33'd1 << 16;
            divide_divisor = interval1;
          end
          3'd3: begin
            divide_remainder = 33'(numerator_magnitude[31:8]);
            divide_stream = {numerator_magnitude[7:0], 8'd0};
            divide_divisor = sum32;
          end
          3'd4, 3'd5: begin
            divide_remainder = 33'(numerator_magnitude[31:8]);
            divide_stream = {numerator_magnitude[7:0], 8'd0};
            divide_divisor = fit_sum[31:0];
          end
          default: begin
            divide_stream = cfg_pulses;
            divide_count = 6'd40;
            divide_divisor = 32'(cfg_spacing);
          end
        endcase
      end
      ST_NEWTON_DECIDE: begin
        divide_start = iteration != 2'd3;
        divide_remainder = 33'(error_magnitude);
        divide_count = 6'd24;
        divide_divisor = slope;
      end
      ST_MAP_START: begin
        divide_start = 1'b1;
        divide_remainder = delta_magnitude[48:16];
        divide_stream = delta_magnitude[15:0];
        divide_count = 6'd40;
        divide_divisor = 32'(anchor_period);
      end
      default: begin
      end
    endcase
  end

  // edges seen since the last fit
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= '0;
    end else if (clear || state == ST_CAPTURE) begin
      pending <= '0;
    end else if (edge_strobe && pending != 4'd15) begin
      pending <= pending + 4'd1;
    end
  end

  assign consumed = (pending == 4'd15) ? 5'd15 : 5'(pending) + 5'(edge_strobe);

  // register load enables
  // The kit's flip-flops have no enable, so each group of registers that loads together
  // sits behind its own clock gate instead of a hold multiplexer on every bit.
  logic fit_stored;
  logic step_advance;
  logic map_store;
  logic emit;
  logic [3:0] coefficient_load;

  assign fit_stored = state == ST_FIT_STORE && !divide_busy;
  assign step_advance = state == ST_SOLVE_START && fit_valid && $signed(target[39:24]) < -16'sd3;
  assign map_store = (state == ST_MAP_STORE && !divide_busy) || state == ST_MAP_ROW;
  assign emit = state == ST_MAP_EMIT && in_range && !(anchor_early && $signed(position[51:16]) < SETTLED_ROW);

  always_comb begin
    multiply_next = 1'b0;
    case (state)
      ST_POWER: multiply_next = step_count <= 4'd8 && !step_count[0];
      ST_SOLVE_START: multiply_next = fit_valid && $signed(target[39:24]) < 16'sd2 && $signed(target[39:24]) >= -16'sd3;
      ST_INIT: multiply_next = step_count == 4'd2;
      ST_EVAL: multiply_next = step_count <= 4'd8 && !step_count[0];
      default: begin
      end
    endcase
  end

  // The four coefficient registers are reused as the fit proceeds: c1 then a1, c2 then a2,
  // the first reciprocal then d2 then 3 c3, and the second reciprocal then c3.
  assign coefficient_load[0] = (fit_stored && division == 3'd0)
                               || (state == ST_POWER && (step_count == 4'd4 || step_count == 4'd10));
  assign coefficient_load[1] = (fit_stored && division == 3'd3) || (state == ST_POWER && step_count == 4'd8);
  assign coefficient_load[2] = (fit_stored && (division == 3'd1 || division == 3'd4))
                               || (state == ST_POWER && step_count == 4'd12);
  assign coefficient_load[3] = fit_stored && (division == 3'd2 || division == 3'd5);

  localparam int GATES = 22;

  logic [GATES-1:0] load;
  logic [GATES-1:0] load_clk;

  assign load[0] = state == ST_CAPTURE;
  assign load[1] = state == ST_CAPTURE || state == ST_BORROW || state == ST_SCALE;
  assign load[2] = state == ST_CAPTURE || state == ST_BORROW || state == ST_SUMS;
  assign load[3] = state == ST_CAPTURE || state == ST_BORROW || state == ST_SUMS2;
  assign load[4] = state == ST_NORMALIZE;
  assign load[5] = state == ST_NORMALIZE || state == ST_SCALE || state == ST_SUMS || state == ST_CHECK1
                   || state == ST_CHECK2 || state == ST_MAP_LATCH;
  assign load[6] = state == ST_SCALE || state == ST_SUMS || state == ST_SUMS2;
  assign load[7] = state == ST_SUMS2;
  assign load[8] = state == ST_SUMS5;
  assign load[9] = state == ST_FIT_PREPARE;
  assign load[13:10] = coefficient_load;
  assign load[14] = fit_stored && division == 3'd6;
  assign load[15] = multiply_next;
  assign load[16] = state == ST_CAPTURE || step_advance || state == ST_MAP_EMIT;
  assign load[17] = (state == ST_INIT && step_count == 4'd6) || (state == ST_NEWTON_STORE && !divide_busy);
  assign load[18] = state == ST_EVAL && (step_count == 4'd10 || step_count == 4'd12);
  assign load[19] = state == ST_CHECK2 || state == ST_CHECK3 || (state == ST_INIT && step_count == 4'd4)
                    || (state == ST_NEWTON_DECIDE && iteration == 2'd3);
  assign load[20] = state == ST_MAP_LATCH || map_store;
  assign load[21] = emit;

  for (genvar g = 0; g < GATES; g++) begin : g_load
    clock_gate u_gate (
      .clk        (clk),
      .enable     (load[g] && !clear),
      .test_enable(scan_en),
      .gated_clk  (load_clk[g])
    );
  end

  // edge capture and scaling
  always_ff @(posedge load_clk[0] or negedge rst_n) begin
    if (!rst_n) begin
      newest <= '0;
      lower_borrow <= '0;
      middle_below <= '0;
      top_equal <= '0;
      top_one_apart <= '0;
    end else begin
      newest <= edge_time[3];
      lower_borrow <= {raw_lower[2][16], raw_lower[1][16], raw_lower[0][16]};
      middle_below <= middle_below_next;
      top_equal <= top_equal_next;
      top_one_apart <= top_one_apart_next;
    end
  end

  always_ff @(posedge load_clk[1] or negedge rst_n) begin
    if (!rst_n) begin
      interval3 <= '0;
    end else begin
      case (state)
        ST_CAPTURE: interval3 <= raw[2];
        ST_BORROW: interval3 <= settled3;
        default: interval3 <= scale_out[31:0];
      endcase
    end
  end

  always_ff @(posedge load_clk[2] or negedge rst_n) begin
    if (!rst_n) begin
      interval2 <= '0;
    end else begin
      case (state)
        ST_CAPTURE: interval2 <= raw[1];
        ST_BORROW: interval2 <= settled2;
        default: interval2 <= scale_out[31:0];
      endcase
    end
  end

  always_ff @(posedge load_clk[3] or negedge rst_n) begin
    if (!rst_n) begin
      interval1 <= '0;
    end else begin
      case (state)
        ST_CAPTURE: interval1 <= raw[0];
        ST_BORROW: interval1 <= settled1;
        default: interval1 <= scale_out[31:0];
      endcase
    end
  end

  always_ff @(posedge load_clk[4] or negedge rst_n) begin
    if (!rst_n) begin
      shift <= '0;
      shift_back <= '0;
    end else begin
      shift <= length3;
      shift_back <= 6'd40 - length3;
    end
  end

  // time adder operands
  always_comb begin
    case (state)
      ST_NORMALIZE: begin
        time_left = {newest, 8'd0};
        time_right = {16'd0, interval3, 8'd0};
      end
      ST_SCALE: begin
        time_left = time_sum[55:0];
        time_right = {17'd0, interval3[31:1], 8'd0};
      end
      ST_SUMS: begin
        time_left = time_sum[55:0];
        time_right = '0;
      end
      ST_CHECK1: begin
        time_left = {newest, 8'd0};
        time_right = solved_time;
      end
      ST_CHECK2: begin
        time_left = time_sum[55:0];
        time_right = {TIME_WIDTH'(0), 8'd255};
      end
      default: begin
        time_left = solved_time;
        time_right = ~{map_time, 8'd0};
      end
    endcase
  end

  always_ff @(posedge load_clk[5] or negedge rst_n) begin
    if (!rst_n) begin
      time_left_high <= '0;
      time_right_high <= '0;
      time_low <= '0;
      time_low_carry <= 1'b0;
    end else begin
      time_left_high <= time_left[55:TIME_SPLIT];
      time_right_high <= time_right[55:TIME_SPLIT];
      time_low <= time_low_sum[TIME_SPLIT-1:0];
      time_low_carry <= time_low_sum[TIME_SPLIT];
    end
  end

  // fit sums, divider numerator, coefficients and step
  always_ff @(posedge load_clk[6] or negedge rst_n) begin
    if (!rst_n) begin
      hold_at <= '0;
    end else begin
      hold_at <= time_sum[55:8];
    end
  end

  always_ff @(posedge load_clk[7] or negedge rst_n) begin
    if (!rst_n) begin
      sum32 <= '0;
    end else begin
      sum32 <= fit_sum[31:0];
    end
  end

  always_ff @(posedge load_clk[8] or negedge rst_n) begin
    if (!rst_n) begin
      limit <= '0;
    end else begin
      limit <= fit_sum;
    end
  end

  always_ff @(posedge load_clk[9] or negedge rst_n) begin
    if (!rst_n) begin
      numerator_magnitude <= '0;
      divide_negative <= 1'b0;
    end else begin
      numerator_magnitude <= fit_magnitude;
      divide_negative <= fit_numerator[31] && division >= 3'd3;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : g_coefficient
    always_ff @(posedge load_clk[10 + i] or negedge rst_n) begin
      if (!rst_n) begin
        coefficient[i] <= '0;
      end else begin
        coefficient[i] <= (state == ST_POWER) ? product : quotient_signed;
      end
    end
  end

  always_ff @(posedge load_clk[14] or negedge rst_n) begin
    if (!rst_n) begin
      step_whole <= '0;
      step_residue <= '0;
    end else begin
      step_whole <= quotient;
      step_residue <= remainder[15:0];
    end
  end

  // multiply operands
  // A product issued at step n is read at step n + 4. The low half of b goes straight into
  // the multiplier's half register at the issue, and only the high half waits a cycle for it.
  always_comb begin
    case (state)
      ST_POWER: begin
        case (step_count)
          4'd0, 4'd2: multiply_b = interval3;
          4'd4: multiply_b = fit_sum[31:0];
          4'd6: multiply_b = product;
          default: multiply_b = ONE <<< 1;
        endcase
      end
      ST_SOLVE_START: multiply_b = -ONE;
      ST_INIT: multiply_b = interval3;
      default: multiply_b = z;
    endcase
  end

  always_ff @(posedge load_clk[15] or negedge rst_n) begin
    if (!rst_n) begin
      multiply_a <= '0;
      multiply_c <= '0;
      multiply_b_high <= '0;
    end else begin
      multiply_b_high <= multiply_b[31:16];
      case (state)
        ST_POWER: begin
          case (step_count)
            4'd0: begin
              multiply_a <= coefficient[1];
              multiply_c <= coefficient[0];
            end
            4'd2: begin
              multiply_a <= sum32;
              multiply_c <= '0;
            end
            4'd4: begin
              multiply_a <= coefficient[3];
              multiply_c <= coefficient[1];
            end
            4'd6: begin
              multiply_a <= coefficient[3];
              multiply_c <= coefficient[0];
            end
            default: begin
              multiply_a <= coefficient[3];
              multiply_c <= coefficient[3];
            end
          endcase
        end
        ST_SOLVE_START: begin
          multiply_a <= target[31:0];
          multiply_c <= '0;
        end
        ST_INIT: begin
          multiply_a <= target[31:0];
          multiply_c <= '0;
        end
        default: begin
          case (step_count)
            4'd0: begin
              multiply_a <= coefficient[3];
              multiply_c <= coefficient[1];
            end
            4'd2: begin
              multiply_a <= coefficient[2];
              multiply_c <= coefficient[1] <<< 1;
            end
            4'd8: begin
              multiply_a <= product;
              multiply_c <= negative_target;
            end
            default: begin
              multiply_a <= product;
              multiply_c <= coefficient[0];
            end
          endcase
        end
      endcase
    end
  end

  // step position
  always_ff @(posedge load_clk[16] or negedge rst_n) begin
    if (!rst_n) begin
      target <= '0;
      residue <= '0;
    end else if (state == ST_CAPTURE) begin
      if (fitted) begin
        target <= {target[39:24] - 16'(consumed), target[23:0]};
      end else begin
        target <= '0;
        residue <= '0;
      end
    end else begin
      residue <= advance_residue;
      target <= target_next;
    end
  end

  // Newton state
  always_ff @(posedge load_clk[17] or negedge rst_n) begin
    if (!rst_n) begin
      z <= '0;
    end else begin
      z <= (state == ST_INIT) ? product : fit_sum[31:0];
    end
  end

  always_ff @(posedge load_clk[18] or negedge rst_n) begin
    if (!rst_n) begin
      slope <= '0;
      error <= '0;
    end else if (step_count == 4'd10) begin
      slope <= product;
    end else begin
      error <= product;
    end
  end

  always_ff @(posedge load_clk[19] or negedge rst_n) begin
    if (!rst_n) begin
      negative_target <= '0;
      hold <= 1'b0;
      solved_time <= '0;
      due_at <= '0;
    end else begin
      case (state)
        ST_INIT: begin
          negative_target <= product;
        end
        ST_NEWTON_DECIDE: begin
          solved_time <= scale_out;
        end
        ST_CHECK2: begin
          hold <= 33'(z) > $signed(limit) || !slope_positive
                  || scale_out[55:8] < 48'(cfg_slope_floor) || error_large;
          solved_time <= time_sum[55:0];
        end
        default: begin
          due_at <= time_sum[55:8];
        end
      endcase
    end
  end

  // map
  // We add the 4-row origin and the 64-row lead as 68 x 2^S frames before the shift, so the
  // shifted position is already the newest tap row with 16 fraction bits. The prototype's centre
  // lies 1/128 row after the tap grid, so we also take 2^(S - 7) frames off: one frame less in the
  // base and 128 - 2^S in seven fraction bits below it.
  always_ff @(posedge load_clk[20] or negedge rst_n) begin
    if (!rst_n) begin
      base <= '0;
      anchor_period <= '0;
      anchor_stages <= '0;
      anchor_early <= 1'b0;
      position <= '0;
    end else begin
      case (state)
        ST_MAP_LATCH: begin
          base <= {1'b0, map_frame} - 27'd5 + (27'd68 << map_stages);
          anchor_period <= map_period;
          anchor_stages <= map_stages;
          anchor_early <= map_early;
        end
        ST_MAP_STORE: begin
          position <= $signed({3'd0, base, half_index, 15'd0}) + $signed(52'(quotient) ^ {52{delta_negative}});
        end
        default: begin
          position <= position >>> (4'(anchor_stages) + 4'd6);
        end
      endcase
    end
  end

  always_ff @(posedge load_clk[21] or negedge rst_n) begin
    if (!rst_n) begin
      solved_row <= '0;
      solved_phase <= '0;
      solved_fraction <= '0;
    end else begin
      solved_row <= position[35:16];
      solved_phase <= position[15:10];
      solved_fraction <= position[9:0];
    end
  end

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_WAIT;
      solution <= SOL_NONE;
      fitted <= 1'b0;
      fit_valid <= 1'b0;
      division <= '0;
      step_count <= '0;
      advance_carry <= 1'b0;
      advance_residue <= '0;
      iteration <= '0;
      newton_divide <= 1'b0;
      newton_clamp <= 1'b0;
      newton_up <= 1'b0;
      delta_negative <= 1'b0;
      in_range <= 1'b0;
      multiply_start <= 1'b0;
      solved_valid <= 1'b0;
    end else if (clear) begin
      multiply_start <= 1'b0;
      state <= ST_WAIT;
      solution <= SOL_NONE;
      fitted <= 1'b0;
      fit_valid <= 1'b0;
      solved_valid <= 1'b0;
    end else begin
      solved_valid <= emit;
      multiply_start <= multiply_next;
      advance_carry <= residue_carry;
      advance_residue <= residue_next;
      case (state)

        // decisions
        ST_WAIT: begin
          if (fit_request && !pushed) begin
            state <= ST_CAPTURE;
          end else if (fitted && solution == SOL_NONE) begin
            state <= ST_SOLVE_START;
          end else if (solution == SOL_READY && map_valid && (passed || pushed)) begin
            state <= ST_MAP_LATCH;
          end
        end

        // fit
        ST_CAPTURE: begin
          fitted <= 1'b1;
          solution <= SOL_NONE;
          state <= ST_BORROW;
        end
        ST_BORROW: state <= ST_NORMALIZE;
        ST_NORMALIZE: begin
          fit_valid <= !interval_overflow && interval3[31:10] != '0
                       && {interval1, 1'b0} >= {1'b0, interval3} && {1'b0, interval1} <= {interval3, 1'b0}
                       && {interval2, 1'b0} >= {1'b0, interval3} && {1'b0, interval2} <= {interval3, 1'b0}
                       && cfg_pulses != 16'd0 && cfg_spacing != 16'd0;
          state <= ST_SCALE;
        end
        ST_SCALE: state <= ST_SUMS;
        ST_SUMS: state <= ST_SUMS2;
        ST_SUMS2: state <= ST_SUMS3;
        ST_SUMS3: state <= ST_SUMS4;
        ST_SUMS4: state <= ST_SUMS5;
        ST_SUMS5: begin
          division <= '0;
          state <= ST_FIT_PREPARE;
        end
        ST_FIT_PREPARE: state <= ST_FIT_DIVIDE;
        ST_FIT_DIVIDE: state <= ST_FIT_STORE;
        ST_FIT_STORE: begin
          if (!divide_busy) begin
            division <= division + 3'd1;
            step_count <= '0;
            if (division == 3'd6) begin
              state <= ST_POWER;
            end else begin
              state <= ST_FIT_PREPARE;
            end
          end
        end

        // power form about the newest edge; the other nodes lie at -scaled3 and -sum32
        ST_POWER: begin
          step_count <= step_count + 4'd1;
          if (step_count == 4'd12) begin
            state <= ST_WAIT;
          end
        end

        // solve the next step
        ST_SOLVE_START: begin
          if (!fit_valid || $signed(target[39:24]) >= 16'sd2) begin
            solution <= SOL_HELD;
            state <= ST_WAIT;
          end else if ($signed(target[39:24]) < -16'sd3) begin
            state <= ST_WAIT;
          end else begin
            step_count <= 4'd1;
            state <= ST_INIT;
          end
        end
        ST_INIT: begin
          step_count <= step_count + 4'd1;
          if (step_count == 4'd6) begin
            iteration <= '0;
            step_count <= '0;
            state <= ST_EVAL;
          end
        end

        // residual and slope at z, by Horner's rule
        ST_EVAL: begin
          step_count <= step_count + 4'd1;
          if (step_count == 4'd12) begin
            state <= ST_NEWTON_DECIDE;
          end
        end
        ST_NEWTON_DECIDE: begin
          newton_up <= error[31];
          newton_clamp <= error != '0 && (!slope_positive || error_twice_slope);
          newton_divide <= error != '0 && slope_positive && !error_twice_slope;
          if (iteration == 2'd3) begin
            state <= ST_CHECK1;
          end else begin
            state <= ST_NEWTON_STORE;
          end
        end
        ST_NEWTON_STORE: begin
          if (!divide_busy) begin
            iteration <= iteration + 2'd1;
            step_count <= '0;
            state <= ST_EVAL;
          end
        end
        ST_CHECK1: state <= ST_CHECK2;
        ST_CHECK2: state <= ST_CHECK3;
        ST_CHECK3: begin
          if (hold) begin
            solution <= SOL_HELD;
          end else begin
            solution <= SOL_READY;
          end
          state <= ST_WAIT;
        end

        // map the solved time to a row
        ST_MAP_LATCH: state <= ST_MAP_DELTA;
        ST_MAP_DELTA: state <= ST_MAP_START;
        ST_MAP_START: begin
          in_range <= delta_magnitude[56:32] == '0;
          delta_negative <= delta[56];
          state <= ST_MAP_STORE;
        end
        ST_MAP_STORE: begin
          if (!divide_busy) begin
            state <= ST_MAP_ROW;
          end
        end
        ST_MAP_ROW: state <= ST_MAP_EMIT;
        ST_MAP_EMIT: begin
          solution <= SOL_NONE;
          state <= ST_WAIT;
        end

        default: state <= ST_WAIT;
      endcase
    end
  end

  // status
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= 1'b0;
      solver_busy <= 1'b0;
    end else begin
      held <= !clear && solution == SOL_HELD && passed;
      solver_busy <= (!clear && (fitted || pending != 4'd0 || edge_strobe || state != ST_WAIT))
                     || solved_valid;
    end
  end

endmodule
