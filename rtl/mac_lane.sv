// Multiply accumulate lane: 24 x 18 products, 49-bit sum, round half up at bit 17, 24-bit saturation.
// The multiply is split into the high and low 12-bit halves of the sample, registered as two
// partial products, and both are added into the accumulator in the next cycle. The first product
// of a sum is added to the rounding constant instead of the old sum, so no rounding adder is needed.
// The coefficient operand and the strobes come from registers that all lanes of a group share.
module mac_lane
  import tuberose_pkg::*;
(
  input  logic                           clk,
  input  logic                           operand_valid,
  input  logic        [SAMPLE_WIDTH-1:0] sample,
  input  logic signed [COEF_WIDTH-1:0]   coefficient_operand,
  input  logic                           sum_enable,
  input  logic                           sum_first,
  input  logic                           sum_done,
  output logic        [SAMPLE_WIDTH-1:0] result
);

  localparam int SLICE = SAMPLE_WIDTH / 2;
  localparam int PARTIAL_WIDTH = SLICE + COEF_WIDTH;
  localparam int PRODUCT_WIDTH = SAMPLE_WIDTH + COEF_WIDTH;
  localparam int ACCUMULATOR_WIDTH = PRODUCT_WIDTH + 7;
  localparam int SHIFT = COEF_WIDTH - 1;
  localparam logic signed [ACCUMULATOR_WIDTH-1:0] ROUNDING = ACCUMULATOR_WIDTH'(1) <<< (SHIFT - 1);

  logic signed [SAMPLE_WIDTH-1:0]      sample_operand;
  logic signed [PARTIAL_WIDTH-1:0]     high_product;
  logic signed [PARTIAL_WIDTH-1:0]     low_product;
  logic signed [ACCUMULATOR_WIDTH-1:0] addend;
  logic signed [ACCUMULATOR_WIDTH-1:0] accumulator;
  logic                                overflow;

  // Operand register
  always_ff @(posedge clk) begin
    if (operand_valid) begin
      sample_operand <= sample;
    end
  end

  // Partial products of the sample halves. The unsigned low half times a coefficient still fits
  // 30 signed bits, because 4095 x -2^17 is above -2^29.
  always_ff @(posedge clk) begin
    high_product <= $signed(sample_operand[SAMPLE_WIDTH-1:SLICE]) * coefficient_operand;
    low_product <= PARTIAL_WIDTH'($signed({1'b0, sample_operand[SLICE-1:0]}) * coefficient_operand);
  end

  // Accumulate
  assign addend = sum_first ? ROUNDING : accumulator;

  always_ff @(posedge clk) begin
    if (sum_enable) begin
      accumulator <= addend
                   + (ACCUMULATOR_WIDTH'(high_product) <<< SLICE)
                   + ACCUMULATOR_WIDTH'(low_product);
    end
  end

  // Shift and saturate
  assign overflow = (accumulator[ACCUMULATOR_WIDTH-1:SHIFT+SAMPLE_WIDTH-1] != '0)
                  && (accumulator[ACCUMULATOR_WIDTH-1:SHIFT+SAMPLE_WIDTH-1] != '1);

  always_ff @(posedge clk) begin
    if (sum_done) begin
      if (!overflow) begin
        result <= accumulator[SHIFT+SAMPLE_WIDTH-1:SHIFT];
      end else if (accumulator[ACCUMULATOR_WIDTH-1]) begin
        result <= {1'b1, {(SAMPLE_WIDTH-1){1'b0}}};
      end else begin
        result <= {1'b0, {(SAMPLE_WIDTH-1){1'b1}}};
      end
    end
  end

endmodule
