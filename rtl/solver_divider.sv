// Restoring divider for the angle solver, one quotient bit per cycle.
// The dividend is given as a starting remainder and 16 further bits taken MSB first,
// followed by zeros, so each caller can scale its dividend without a wide shifter here.
module solver_divider (
  input  logic        clk,
  input  logic        rst_n,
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy <= 1'b0;
      bits <= '0;
      held_divisor <= '0;
      left <= '0;
      quotient <= '0;
      remainder <= '0;
    end else if (clear) begin
      busy <= 1'b0;
      left <= '0;
    end else if (start) begin
      busy <= count != 6'd0;
      bits <= stream;
      held_divisor <= divisor;
      left <= count;
      quotient <= '0;
      remainder <= start_remainder;
    end else if (busy) begin
      bits <= {bits[14:0], 1'b0};
      left <= left - 6'd1;
      busy <= left != 6'd1;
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
