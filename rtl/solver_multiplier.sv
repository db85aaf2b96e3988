// Signed 32 x 32 multiply-add for the angle solver, (a x b >> 24) + c, in two passes.
// The array takes the low half of b in the cycle in which start is high and the high half
// in the next, so the operands must stay unchanged for those two cycles, and the result
// is valid for one cycle, three cycles after start. Each half of b is split again into
// an unsigned lower byte and a signed upper part, which keeps the arrays short.
module solver_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               start,
  input  logic signed [31:0] a,
  input  logic signed [31:0] b,
  input  logic signed [31:0] c,
  output logic signed [31:0] result
);

  logic               high_pass;
  logic signed [16:0] b_half;
  logic signed [8:0]  b_lower;
  logic signed [8:0]  b_upper;
  logic signed [40:0] partial_lower;
  logic signed [40:0] partial_upper;
  logic               partial_low;
  logic               partial_high;
  logic signed [55:0] pass_sum;
  logic signed [55:0] sum;
  logic signed [55:0] addend;
  logic signed [55:0] pass_shifted;

  // stage 1: one half of b a cycle, as two partial products
  assign b_half = start ? {1'b0, b[15:0]} : {b[31], b[31:16]};
  assign b_lower = {1'b0, b_half[7:0]};
  assign b_upper = b_half[16:8];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      high_pass <= 1'b0;
      partial_low <= 1'b0;
      partial_high <= 1'b0;
    end else begin
      high_pass <= start;
      partial_low <= start;
      partial_high <= high_pass;
    end
  end

  logic partial_clk;
  logic sum_clk;

  clock_gate u_partial_gate (
    .clk        (clk),
    .enable     (start || high_pass),
    .test_enable(scan_en),
    .gated_clk  (partial_clk)
  );

  always_ff @(posedge partial_clk) begin
    partial_lower <= a * b_lower;
    partial_upper <= a * b_upper;
  end

  // stage 2: the low pass starts the sum with the addend at the binary point
  assign pass_sum = 56'(partial_lower) + (56'(partial_upper) <<< 8);

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (partial_low || partial_high),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  // one adder for both passes
  assign addend = partial_low ? (56'(c) <<< 24) : sum;
  assign pass_shifted = partial_low ? pass_sum : (pass_sum <<< 16);

  always_ff @(posedge sum_clk) begin
    sum <= addend + pass_shifted;
  end

  assign result = sum[55:24];

endmodule
