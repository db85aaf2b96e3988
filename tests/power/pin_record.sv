`timescale 1ps / 1ps
// Pin activity of a chip bench run at RTL, for the gate-level replay of the power windows

module pin_record;

  tuberose_tb bench ();

  // Files
  // Each line is a time in ps and the pin values after a change. Several lines may share a time, and the
  // last of them holds the values that the time step ends with.
  int input_file = 0;
  int output_file = 0;

  task automatic write_inputs();
    if (input_file != 0)
      $fwrite(input_file, "%0d %h %h %h %h %h %h %h %h %h %h %h %h\n", $time, bench.core_clk, bench.scan_clk,
              bench.reset_n, bench.scan_en, bench.test_mode, bench.adc_dclk, bench.adc_fs, bench.adc_d,
              bench.host_clk, bench.host_vld, bench.host_d, bench.tach);
  endtask

  task automatic write_outputs();
    if (output_file != 0)
      $fwrite(output_file, "%0d %h %h %h\n", $time, bench.tx_clk, bench.tx_vld, bench.tx_d);
  endtask

  initial begin
    string name;
    if (!$value$plusargs("pins=%s", name)) name = "pins";
    input_file = $fopen({name, ".in"}, "w");
    output_file = $fopen({name, ".out"}, "w");
    if (input_file == 0 || output_file == 0) begin
      $display("BENCH FAIL: cannot write %s.in and %s.out", name, name);
      $finish;
    end
    write_inputs();
    write_outputs();
  end

  always @(bench.core_clk or bench.scan_clk or bench.reset_n or bench.scan_en or bench.test_mode or
           bench.adc_dclk or bench.adc_fs or bench.adc_d or bench.host_clk or bench.host_vld or bench.host_d or
           bench.tach)
    write_inputs();

  always @(bench.tx_clk or bench.tx_vld or bench.tx_d)
    write_outputs();

  final begin
    if (input_file != 0) $fclose(input_file);
    if (output_file != 0) $fclose(output_file);
  end

endmodule
