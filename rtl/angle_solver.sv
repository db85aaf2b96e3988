// Angle solver: turns tach edges into output instants (wide row, phase, fraction).
// On each new edge we fit a cubic angle(t) through the last four edges, in time units of
// 2^k cycles about the newest edge, and keep it in power form. The next angle step is
// solved by three clamped Newton iterations whenever the fit changes or the previous step
// has gone out, and it is emitted through the sample timer's map once now minus the ADC
// latency has passed its time. One two-stage multiply-add and one divider serve every step.
module angle_solver
  import tuberose_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          run,
  input  logic                          restart,
  input  logic [TIME_WIDTH-1:0]         now,
  input  logic [3:0][TIME_WIDTH-1:0]    edge_time,
  input  logic [2:0]                    edge_count,
  input  logic                          edge_strobe,
  input  logic [15:0]                   cfg_spacing,
  input  logic [15:0]                   cfg_pulses,
  input  logic [31:0]                   cfg_slope_floor,
  input  logic [15:0]                   cfg_adc_latency,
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

  state_t    state;
  solution_t solution;
  logic      clear;
  logic      fitted;
  logic      fit_valid;
  logic [3:0] pending;
  logic [4:0] consumed;

  // fit
  logic [TIME_WIDTH-1:0] newest;
  logic [31:0] interval1;
  logic [31:0] interval2;
  logic [31:0] interval3;
  logic        interval_overflow;
  logic [5:0]  shift;
  logic [31:0] scaled1;
  logic [31:0] scaled2;
  logic [31:0] scaled3;
  logic [31:0] sum32;
  logic [31:0] sum21;
  logic [31:0] sum321;
  logic [31:0] sum332;
  logic [32:0] limit;
  logic [TIME_WIDTH-1:0] hold_at;
  logic [2:0]  division;
  logic [3:0]  step_count;
  logic [31:0] numerator_magnitude;
  logic signed [31:0] c1;
  logic signed [31:0] recip2;
  logic signed [31:0] recip1;
  logic signed [31:0] c2;
  logic signed [31:0] d2;
  logic signed [31:0] c3;
  logic signed [31:0] c3x3;
  logic signed [31:0] a1;
  logic signed [31:0] a2;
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
  logic [47:0] slope_scaled;
  logic        hold;
  logic [55:0] solved_time;
  logic [TIME_WIDTH-1:0] due_at;

  // map
  logic [19:0] anchor_period;
  logic [2:0]  anchor_stages;
  logic        anchor_early;
  logic signed [56:0] delta;
  logic        delta_negative;
  logic        in_range;
  logic [26:0] base;
  logic signed [51:0] position;

  // shared arithmetic
  logic        multiply_start;
  logic signed [31:0] multiply_a;
  logic signed [31:0] multiply_b;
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
    .clk   (clk),
    .rst_n (rst_n),
    .start (multiply_start),
    .a     (multiply_a),
    .b     (multiply_b),
    .c     (multiply_c),
    .result(product)
  );

  solver_divider u_divider (
    .clk            (clk),
    .rst_n          (rst_n),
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
  logic [47:0] raw1;
  logic [47:0] raw2;
  logic [47:0] raw3;
  logic [5:0]  length3;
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
  logic [56:0] delta_magnitude;
  logic signed [31:0] quotient_signed;
  logic [16:0] residue_sum;
  logic        residue_carry;
  logic signed [39:0] target_next;
  logic [15:0] residue_next;
  logic        fit_request;
  logic [TIME_WIDTH-1:0] compare_at;
  logic        passed;
  logic [55:0] time_left;
  logic [55:0] time_right;
  logic        time_carry;
  logic [56:0] time_sum;

  assign raw1 = edge_time[1] - edge_time[0];
  assign raw2 = edge_time[2] - edge_time[1];
  assign raw3 = edge_time[3] - edge_time[2];

  always_comb begin
    length3 = 6'd0;
    for (int i = 0; i < 32; i++) begin
      if (interval3[i]) begin
        length3 = 6'(i + 1);
      end
    end
  end

  // divided-difference numerator, one subtractor for the three
  always_comb begin
    case (division)
      3'd3: begin
        minuend = c1;
        subtrahend = recip2;
      end
      3'd4: begin
        minuend = recip2;
        subtrahend = recip1;
      end
      default: begin
        minuend = c2;
        subtrahend = d2;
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

  assign delta_magnitude = delta ^ {57{delta[56]}};
  assign fit_request = pending != 4'd0 && edge_count >= 3'd4;

  // One comparator serves the due time of a ready solution and the hold limit of a held one.
  assign compare_at = (solution == SOL_HELD) ? hold_at : due_at;
  assign passed = now >= compare_at;

  // shared fit adder
  always_comb begin
    fit_a = {1'b0, scaled3};
    fit_b = {1'b0, scaled2};
    fit_carry = 1'b0;
    case (state)
      ST_SUMS2: begin
        fit_a = {1'b0, scaled2};
        fit_b = {1'b0, scaled1};
      end
      ST_SUMS3: begin
        fit_a = {1'b0, sum32};
        fit_b = {1'b0, scaled1};
      end
      ST_SUMS4: begin
        fit_a = {1'b0, sum32};
        fit_b = {1'b0, scaled3};
      end
      ST_SUMS5: begin
        fit_b = {2'b0, scaled3[31:1]};
      end
      ST_FIT_PREPARE: begin
        fit_a = {1'b0, minuend};
        fit_b = {1'b0, ~subtrahend};
        fit_carry = 1'b1;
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

  // shared time adder, 8 fraction bits, on operand registers loaded a cycle ahead
  assign time_sum = {1'b0, time_left} + {1'b0, time_right} + 57'(time_carry);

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
            divide_divisor = scaled3;
          end
          3'd1: begin
            divide_remainder = 33'd1 << 16;
            divide_divisor = scaled2;
          end
          3'd2: begin
            divide_remainder = 33'd1 << 16;
            divide_divisor = scaled1;
          end
          3'd3: begin
            divide_remainder = 33'(numerator_magnitude[31:8]);
            divide_stream = {numerator_magnitude[7:0], 8'd0};
            divide_divisor = sum32;
          end
          3'd4: begin
            divide_remainder = 33'(numerator_magnitude[31:8]);
            divide_stream = {numerator_magnitude[7:0], 8'd0};
            divide_divisor = sum21;
          end
          3'd5: begin
            divide_remainder = 33'(numerator_magnitude[31:8]);
            divide_stream = {numerator_magnitude[7:0], 8'd0};
            divide_divisor = sum321;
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

  // sequencer
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= ST_WAIT;
      solution <= SOL_NONE;
      fitted <= 1'b0;
      fit_valid <= 1'b0;
      newest <= '0;
      interval1 <= '0;
      interval2 <= '0;
      interval3 <= '0;
      interval_overflow <= 1'b0;
      shift <= '0;
      scaled1 <= '0;
      scaled2 <= '0;
      scaled3 <= '0;
      sum32 <= '0;
      sum21 <= '0;
      sum321 <= '0;
      sum332 <= '0;
      limit <= '0;
      hold_at <= '0;
      division <= '0;
      step_count <= '0;
      c1 <= '0;
      recip2 <= '0;
      recip1 <= '0;
      c2 <= '0;
      d2 <= '0;
      c3 <= '0;
      c3x3 <= '0;
      a1 <= '0;
      a2 <= '0;
      step_whole <= '0;
      step_residue <= '0;
      target <= '0;
      residue <= '0;
      advance_carry <= 1'b0;
      advance_residue <= '0;
      negative_target <= '0;
      z <= '0;
      slope <= '0;
      error <= '0;
      iteration <= '0;
      newton_divide <= 1'b0;
      newton_clamp <= 1'b0;
      newton_up <= 1'b0;
      time_left <= '0;
      time_right <= '0;
      time_carry <= 1'b0;
      numerator_magnitude <= '0;
      slope_scaled <= '0;
      hold <= 1'b0;
      solved_time <= '0;
      due_at <= '0;
      anchor_period <= '0;
      anchor_stages <= '0;
      anchor_early <= 1'b0;
      delta <= '0;
      delta_negative <= 1'b0;
      in_range <= 1'b0;
      base <= '0;
      position <= '0;
      multiply_start <= 1'b0;
      multiply_a <= '0;
      multiply_b <= '0;
      multiply_c <= '0;
      divide_negative <= 1'b0;
      solved_valid <= 1'b0;
      solved_row <= '0;
      solved_phase <= '0;
      solved_fraction <= '0;
    end else if (clear) begin
      multiply_start <= 1'b0;
      state <= ST_WAIT;
      solution <= SOL_NONE;
      fitted <= 1'b0;
      fit_valid <= 1'b0;
      solved_valid <= 1'b0;
    end else begin
      solved_valid <= 1'b0;
      multiply_start <= 1'b0;
      advance_carry <= residue_carry;
      advance_residue <= residue_next;
      time_carry <= 1'b0;
      case (state)

        // decisions
        ST_WAIT: begin
          if (fit_request) begin
            state <= ST_CAPTURE;
          end else if (fitted && solution == SOL_NONE) begin
            state <= ST_SOLVE_START;
          end else if (solution == SOL_READY && map_valid && passed) begin
            state <= ST_MAP_LATCH;
          end
        end

        // fit
        ST_CAPTURE: begin
          newest <= edge_time[3];
          interval1 <= raw1[31:0];
          interval2 <= raw2[31:0];
          interval3 <= raw3[31:0];
          interval_overflow <= raw1[47:31] != '0 || raw2[47:31] != '0 || raw3[47:31] != '0;
          if (fitted) begin
            target <= {target[39:24] - 16'(consumed), target[23:0]};
          end else begin
            target <= '0;
            residue <= '0;
          end
          fitted <= 1'b1;
          solution <= SOL_NONE;
          state <= ST_NORMALIZE;
        end
        ST_NORMALIZE: begin
          shift <= length3;
          time_left <= {newest, 8'd0};
          time_right <= {16'd0, interval3, 8'd0};
          fit_valid <= !interval_overflow && interval3[31:10] != '0
                       && {interval1, 1'b0} >= {1'b0, interval3} && {1'b0, interval1} <= {interval3, 1'b0}
                       && {interval2, 1'b0} >= {1'b0, interval3} && {1'b0, interval2} <= {interval3, 1'b0}
                       && cfg_pulses != 16'd0 && cfg_spacing != 16'd0;
          state <= ST_SCALE;
        end
        ST_SCALE: begin
          scaled1 <= 32'({interval1, 24'd0} >> shift);
          scaled2 <= 32'({interval2, 24'd0} >> shift);
          scaled3 <= 32'({interval3, 24'd0} >> shift);
          hold_at <= time_sum[55:8];
          time_left <= time_sum[55:0];
          time_right <= {17'd0, interval3[31:1], 8'd0};
          state <= ST_SUMS;
        end
        ST_SUMS: begin
          sum32 <= fit_sum[31:0];
          hold_at <= time_sum[55:8];
          time_left <= time_sum[55:0];
          time_right <= {TIME_WIDTH'(cfg_adc_latency), 8'd0};
          state <= ST_SUMS2;
        end
        ST_SUMS2: begin
          sum21 <= fit_sum[31:0];
          hold_at <= time_sum[55:8];
          state <= ST_SUMS3;
        end
        ST_SUMS3: begin
          sum321 <= fit_sum[31:0];
          state <= ST_SUMS4;
        end
        ST_SUMS4: begin
          sum332 <= fit_sum[31:0];
          state <= ST_SUMS5;
        end
        ST_SUMS5: begin
          limit <= fit_sum;
          division <= '0;
          state <= ST_FIT_PREPARE;
        end
        ST_FIT_PREPARE: begin
          numerator_magnitude <= fit_magnitude;
          divide_negative <= fit_numerator[31];
          state <= ST_FIT_DIVIDE;
        end
        ST_FIT_DIVIDE: begin
          state <= ST_FIT_STORE;
        end
        ST_FIT_STORE: begin
          if (!divide_busy) begin
            case (division)
              3'd0: c1 <= quotient[31:0];
              3'd1: recip2 <= quotient[31:0];
              3'd2: recip1 <= quotient[31:0];
              3'd3: c2 <= quotient_signed;
              3'd4: d2 <= quotient_signed;
              3'd5: c3 <= quotient_signed;
              default: begin
                step_whole <= quotient;
                step_residue <= remainder[15:0];
              end
            endcase
            division <= division + 3'd1;
            step_count <= '0;
            if (division == 3'd6) begin
              state <= ST_POWER;
            end else begin
              state <= ST_FIT_PREPARE;
            end
          end
        end

        // power form about the newest edge; the other nodes lie at -scaled3 and -sum32.
        // A product issued at step n is read at step n + 4.
        ST_POWER: begin
          step_count <= step_count + 4'd1;
          case (step_count)
            4'd0: begin
              multiply_start <= 1'b1;
              multiply_a <= c2;
              multiply_b <= scaled3;
              multiply_c <= c1;
            end
            4'd2: begin
              multiply_start <= 1'b1;
              multiply_a <= sum32;
              multiply_b <= scaled3;
              multiply_c <= '0;
            end
            4'd4: begin
              a1 <= product;
              multiply_start <= 1'b1;
              multiply_a <= c3;
              multiply_b <= sum332;
              multiply_c <= c2;
            end
            4'd6: begin
              multiply_start <= 1'b1;
              multiply_a <= c3;
              multiply_b <= product;
              multiply_c <= a1;
            end
            4'd8: begin
              a2 <= product;
              multiply_start <= 1'b1;
              multiply_a <= c3;
              multiply_b <= ONE <<< 1;
              multiply_c <= c3;
            end
            4'd10: begin
              a1 <= product;
            end
            4'd12: begin
              c3x3 <= product;
              state <= ST_WAIT;
            end
            default: begin
            end
          endcase
        end

        // solve the next step
        ST_SOLVE_START: begin
          if (!fit_valid || $signed(target[39:24]) >= 16'sd2) begin
            solution <= SOL_HELD;
            state <= ST_WAIT;
          end else if ($signed(target[39:24]) < -16'sd3) begin
            residue <= advance_residue;
            target <= target_next;
            state <= ST_WAIT;
          end else begin
            multiply_start <= 1'b1;
            multiply_a <= target[31:0];
            multiply_b <= -ONE;
            multiply_c <= '0;
            step_count <= 4'd1;
            state <= ST_INIT;
          end
        end
        ST_INIT: begin
          step_count <= step_count + 4'd1;
          case (step_count)
            4'd2: begin
              multiply_start <= 1'b1;
              multiply_a <= target[31:0];
              multiply_b <= scaled3;
              multiply_c <= '0;
            end
            4'd4: begin
              negative_target <= product;
            end
            4'd6: begin
              z <= product;
              iteration <= '0;
              step_count <= '0;
              state <= ST_EVAL;
            end
            default: begin
            end
          endcase
        end

        // residual and slope at z, by Horner's rule
        ST_EVAL: begin
          step_count <= step_count + 4'd1;
          case (step_count)
            4'd0: begin
              multiply_start <= 1'b1;
              multiply_a <= c3;
              multiply_b <= z;
              multiply_c <= a2;
            end
            4'd2: begin
              multiply_start <= 1'b1;
              multiply_a <= c3x3;
              multiply_b <= z;
              multiply_c <= a2 <<< 1;
            end
            4'd4: begin
              multiply_start <= 1'b1;
              multiply_a <= product;
              multiply_b <= z;
              multiply_c <= a1;
            end
            4'd6: begin
              multiply_start <= 1'b1;
              multiply_a <= product;
              multiply_b <= z;
              multiply_c <= a1;
            end
            4'd8: begin
              multiply_start <= 1'b1;
              multiply_a <= product;
              multiply_b <= z;
              multiply_c <= negative_target;
            end
            4'd10: begin
              slope <= product;
            end
            4'd12: begin
              error <= product;
              state <= ST_NEWTON_DECIDE;
            end
            default: begin
            end
          endcase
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
            z <= fit_sum[31:0];
            iteration <= iteration + 2'd1;
            step_count <= '0;
            state <= ST_EVAL;
          end
        end
        ST_CHECK1: begin
          time_left <= {newest, 8'd0};
          time_right <= 56'((64'(z) <<< shift) >>> 16);
          slope_scaled <= 48'({slope, 16'd0} >> shift);
          state <= ST_CHECK2;
        end
        ST_CHECK2: begin
          hold <= 33'(z) > $signed(limit) || !slope_positive
                  || slope_scaled < 48'(cfg_slope_floor) || error_large;
          solved_time <= time_sum[55:0];
          time_left <= time_sum[55:0];
          time_right <= {TIME_WIDTH'(cfg_adc_latency), 8'd255};
          state <= ST_CHECK3;
        end
        ST_CHECK3: begin
          due_at <= time_sum[55:8];
          if (hold) begin
            solution <= SOL_HELD;
          end else begin
            solution <= SOL_READY;
          end
          state <= ST_WAIT;
        end

        // map the solved time to a row
        // We add the 4-row origin and the 64-row lead as 68 x 2^S frames before the
        // shift, so the shifted position is already the newest tap row with 16 fraction bits.
        ST_MAP_LATCH: begin
          time_left <= solved_time;
          time_right <= ~{map_time, 8'd0};
          time_carry <= 1'b1;
          base <= {1'b0, map_frame} - 27'd4 + (27'd68 << map_stages);
          anchor_period <= map_period;
          anchor_stages <= map_stages;
          anchor_early <= map_early;
          state <= ST_MAP_DELTA;
        end
        ST_MAP_DELTA: begin
          delta <= {~time_sum[56], time_sum[55:0]};
          state <= ST_MAP_START;
        end
        ST_MAP_START: begin
          in_range <= delta_magnitude[56:32] == '0;
          delta_negative <= delta[56];
          state <= ST_MAP_STORE;
        end
        ST_MAP_STORE: begin
          if (!divide_busy) begin
            position <= $signed({3'd0, base, 22'd0}) + $signed(52'(quotient) ^ {52{delta_negative}});
            state <= ST_MAP_ROW;
          end
        end
        ST_MAP_ROW: begin
          position <= position >>> (4'(anchor_stages) + 4'd6);
          state <= ST_MAP_EMIT;
        end
        ST_MAP_EMIT: begin
          if (in_range && !(anchor_early && $signed(position[51:16]) < SETTLED_ROW)) begin
            solved_valid <= 1'b1;
            solved_row <= position[35:16];
            solved_phase <= position[15:10];
            solved_fraction <= position[9:0];
          end
          residue <= advance_residue;
          target <= target_next;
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
