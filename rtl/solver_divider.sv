// Restoring divider for the angle solver, one quotient bit per cycle.
// The dividend is given as a starting remainder and 16 further bits taken MSB first,
// followed by zeros, so each caller can scale its dividend without a wide shifter here.
module solver_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        start,
  input  logic [32:0] start_remainder,
  input  logic [15:0] stream,
  input  logic [5:0]  count,
  input  logic [31:0] divisor,
  output logic        busy,
  output logic [39:0] quotient,
  output logic [32:0] remainder
);

  logic [15:0] bits;
  logic [31:0] held_divisor;
  logic [5:0]  left;
  logic [33:0] trial;
  logic [34:0] difference;

  assign trial = {remainder, bits[15]};
  assign difference = {1'b0, trial} - {3'b0, held_divisor};

  // The shift registers and the held divisor load behind clock gates rather than hold
  // multiplexers, since the kit's flip-flops have no enable.
  logic step_clk;
  logic divisor_clk;

  clock_gate u_step_gate (
    .clk        (clk),
    .enable     (!clear && (start || busy)),
    .test_enable(scan_en),
    .gated_clk  (step_clk)
  );

  clock_gate u_divisor_gate (
    .clk        (clk),
    .enable     (!clear && start),
    .test_enable(scan_en),
    .gated_clk  (divisor_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      left <= '0;
    end else if (clear) begin
      busy <= 1'b0;
      left <= '0;
    end else if (start) begin
      busy <= count != 6'd0;
      left <= count;
    end else if (busy) begin
      left <= left - 6'd1;
      busy <= left != 6'd1;
    end
  end

  always_ff @(posedge divisor_clk or negedge rst_n) begin
    if (!rst_n) begin
      held_divisor <= '0;
    end else begin
      held_divisor <= divisor;
    end
  end

  always_ff @(posedge step_clk or negedge rst_n) begin
    if (!rst_n) begin
      bits <= '0;
      quotient <= '0;
      remainder <= '0;
    end else if (start) begin
      bits <= stream;
      quotient <= '0;
      remainder <= start_remainder;
    end else begin
      bits <= {bits[14:0], 1'b0};
      if (!difference[34]) begin
        remainder <= difference[32:0];
        quotient <= {quotient[38:0], 1'b1};
      end else begin
        remainder <= trial[32:0];
        quotient <= {quotient[38:0], 1'b0};
      end
    end
  end

endmodule
