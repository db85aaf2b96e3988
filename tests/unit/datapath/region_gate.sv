// Bench model of a regional gate: the enable register loads wake | busy, a latch holds it while clk is high
module region_gate (
  input  logic clk,
  input  logic wake,
  input  logic busy,
  output logic gated_clk
);

  logic enable;
  logic held;

  initial begin
    enable = 1'b0;
    held = 1'b0;
  end

  always @(posedge clk) begin
    enable <= wake || busy;
  end

  always @(clk or enable) begin
    if (!clk) begin
      held = enable;
    end
  end

  assign gated_clk = clk && held;

endmodule
