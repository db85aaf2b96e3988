// Signed 32 x 32 multiply-add for the angle solver, (a x b >> 24) + c, in two passes.
// The array takes the low half of b in the cycle in which start is high and the high half
// in the next, and the result is valid for one cycle, three cycles after start. The caller
// gives the low half of b in the issue cycle before start, and a, c and the high half
// registered from then on. Each half of b is split again into an unsigned lower byte and a
// signed upper part, and a into an unsigned low half and a signed high half, which gives four
// short arrays whose products the second stage adds in one carry-save tree.
module solver_multiplier (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               issue,
  input  logic               start,
  input  logic signed [31:0] a,
  input  logic        [15:0] b_low,
  input  logic        [15:0] b_high,
  input  logic signed [31:0] c,
  output logic signed [31:0] result
);

  logic               high_pass;
  logic signed [16:0] b_half;
  logic signed [8:0]  b_lower;
  logic signed [8:0]  b_upper;
  logic signed [16:0] a_low;
  logic signed [15:0] a_high;
  logic        [23:0] partial_lower_low;
  logic signed [24:0] partial_lower_high;
  logic signed [25:0] partial_upper_low;
  logic signed [24:0] partial_upper_high;
  logic               partial_low;
  logic               partial_high;
  logic signed [55:0] term [4];
  logic signed [55:0] addend;
  logic signed [55:0] total;
  logic signed [55:16] sum;

  // The half of b is registered ahead of the arrays, the low half at the issue and the
  // high half at start, so no multiplexer sits between the operands and the arrays.
  logic half_clk;

  clock_gate u_half_gate (
    .clk        (clk),
    .enable     (issue || start),
    .test_enable(scan_en),
    .gated_clk  (half_clk)
  );

  always_ff @(posedge half_clk or negedge rst_n) begin
    if (!rst_n) begin
      b_half <= '0;
    end else begin
      b_half <= start ? {b_high[15], b_high} : {1'b0, b_low};
    end
  end

  // stage 1: one half of b a cycle, as four partial products
  assign b_lower = {1'b0, b_half[7:0]};
  assign b_upper = b_half[16:8];
  assign a_low = {1'b0, a[15:0]};
  assign a_high = a[31:16];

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
    partial_lower_low <= a[15:0] * b_half[7:0];
    partial_lower_high <= a_high * b_lower;
    partial_upper_low <= a_low * b_upper;
    partial_upper_high <= a_high * b_upper;
  end

  // stage 2: the low pass starts the sum with the addend at the binary point

  clock_gate u_sum_gate (
    .clk        (clk),
    .enable     (partial_low || partial_high),
    .test_enable(scan_en),
    .gated_clk  (sum_clk)
  );

  // The pass alignment is chosen on the registered products rather than on their sum, so
  // the five terms form one adder tree. The high pass adds nothing below bit 16, so we keep
  // only the sum's upper 40 bits.
  assign term[0] = 56'(partial_lower_low);
  assign term[1] = 56'(partial_lower_high) <<< 16;
  assign term[2] = 56'(partial_upper_low) <<< 8;
  assign term[3] = 56'(partial_upper_high) <<< 24;
  assign addend = partial_low ? (56'(c) <<< 24) : {sum, 16'd0};
  assign total = addend
                 + (partial_low ? term[0] : term[0] <<< 16)
                 + (partial_low ? term[1] : term[1] <<< 16)
                 + (partial_low ? term[2] : term[2] <<< 16)
                 + (partial_low ? term[3] : term[3] <<< 16);

  always_ff @(posedge sum_clk) begin
    sum <= total[55:16];
  end

  assign result = sum[55:24];

endmodule
