// Shared control pipe of the multiply accumulate lanes.
// Every lane of a group sees the same operand strobes, so the valid, first and last pipes and the
// result strobe are held once here and drive all lanes. Synthesis merged the lanes' own copies of
// these registers into one anyway, which the netlist's comparison against the RTL then failed.
module mac_control (
  input  logic clk,
  input  logic rst_n,
  input  logic operand_valid,
  input  logic operand_first,
  input  logic operand_last,
  output logic sum_enable,
  output logic sum_first,
  output logic sum_done,
  output logic result_valid
);

  logic [1:0] valid_pipe;
  logic [1:0] first_pipe;
  logic [1:0] last_pipe;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_pipe <= '0;
      first_pipe <= '0;
      last_pipe <= '0;
      sum_done <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      valid_pipe <= {valid_pipe[0], operand_valid};
      first_pipe <= {first_pipe[0], operand_first};
      last_pipe <= {last_pipe[0], operand_last};
      sum_done <= valid_pipe[1] & last_pipe[1];
      result_valid <= sum_done;
    end
  end

  assign sum_enable = valid_pipe[1];
  assign sum_first = first_pipe[1];

endmodule
