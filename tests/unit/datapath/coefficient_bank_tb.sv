// Unit bench of coefficient_bank against the model's coefficients
`timescale 1ns/1ps
module coefficient_bank_tb;
  import tuberose_pkg::*;

  localparam int MAX_INSTANTS = 1024;

  logic clk = 1'b0;
  logic bank_clk;
  logic rst_n = 1'b0;
  logic wake = 1'b0;

  logic                       issue_valid = 1'b0;
  logic [PHASE_WIDTH-1:0]     issue_phase = '0;
  logic [FRACTION_WIDTH-1:0]  issue_fraction = '0;
  logic                       host_request = 1'b0;
  logic                       host_write = 1'b0;
  logic                       host_sram = 1'b0;
  logic [BANK_ADDR_WIDTH-1:0] host_address = '0;
  logic [WORD_WIDTH-1:0]      host_write_data = '0;
  logic                       host_accept;
  logic                       host_read_valid;
  logic [WORD_WIDTH-1:0]      host_read_data;
  logic                       coef_valid;
  logic [COEF_WIDTH-1:0]      coef_data;
  logic                       bank_busy;

  always #5 clk = !clk;

  region_gate u_gate (
    .clk      (clk),
    .wake     (wake || host_request),
    .busy     (bank_busy),
    .gated_clk(bank_clk)
  );

  coefficient_bank dut (
    .clk            (bank_clk),
    .rst_n          (rst_n),
    .issue_valid    (issue_valid),
    .issue_phase    (issue_phase),
    .issue_fraction (issue_fraction),
    .host_request   (host_request),
    .host_write     (host_write),
    .host_sram      (host_sram),
    .host_address   (host_address),
    .host_write_data(host_write_data),
    .host_accept    (host_accept),
    .host_read_valid(host_read_valid),
    .host_read_data (host_read_data),
    .coef_valid     (coef_valid),
    .coef_data      (coef_data),
    .bank_busy      (bank_busy)
  );

  logic [63:0] prototype [2048];
  logic [63:0] noise [2048];
  logic [31:0] instants [1 + MAX_INSTANTS * 129];
  int errors = 0;
  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // No valid output while the region's clock is stopped
  always @(posedge clk) begin
    if (rst_n && !u_gate.held && (coef_valid || host_accept || host_read_valid)) begin
      $display("ERROR cycle %0d: a bank valid output is high while the bank clock is stopped", cycle);
      errors++;
    end
  end

  task automatic host_access(input logic write, input logic sram, input logic [9:0] address,
                             input logic [63:0] data, output logic [63:0] read_data);
    int waited;
    @(negedge clk);
    host_request = 1'b1;
    host_write = write;
    host_sram = sram;
    host_address = address;
    host_write_data = data;
    waited = 0;
    do begin
      @(negedge clk);
      waited++;
    end while (!host_accept && waited < 50);
    host_request = 1'b0;
    if (waited >= 50) begin
      $display("ERROR: host access to %0d:%0d never accepted", sram, address);
      errors++;
    end
    if (!write) begin
      waited = 0;
      while (!host_read_valid && waited < 20) begin
        @(negedge clk);
        waited++;
      end
      read_data = host_read_data;
      if (!host_read_valid) begin
        $display("ERROR: host read of %0d:%0d returned nothing", sram, address);
        errors++;
      end
    end
  endtask

  task automatic load_image(input int which);
    logic [63:0] unused;
    for (int i = 0; i < 2048; i++) begin
      host_access(1'b1, i[10], i[9:0], which == 0 ? prototype[i] : noise[i], unused);
    end
  endtask

  task automatic check_reads(input int which);
    logic [63:0] value;
    int addresses [6] = '{0, 1, 511, 1023, 1024, 2047};
    for (int i = 0; i < 6; i++) begin
      int a = addresses[i];
      host_access(1'b0, a[10], a[9:0], 64'd0, value);
      if (value !== (which == 0 ? prototype[a] : noise[a])) begin
        $display("ERROR: host read of word %0d gave %h, expected %h", a, value,
                 which == 0 ? prototype[a] : noise[a]);
        errors++;
      end
    end
  endtask

  // Issue one instant with the sequencer's timing and check its 256 coefficients
  task automatic run_instant(input int index);
    int base;
    int image;
    int phase;
    int fraction;
    int seen;
    int first;
    base = 1 + index * 129;
    image = instants[base][16];
    phase = instants[base][15:10];
    fraction = instants[base][9:0];
    @(negedge clk);
    wake = 1'b1;
    repeat (2) @(negedge clk);
    issue_valid = 1'b1;
    issue_phase = phase[5:0];
    issue_fraction = fraction[9:0];
    @(negedge clk);
    issue_valid = 1'b0;
    repeat (3) @(negedge clk);
    wake = 1'b0;
    seen = 0;
    first = -1;
    for (int c = 1; c < 262; c++) begin
      if (coef_valid) begin
        int k = seen % 128;
        if (first < 0) first = c;
        if (coef_data !== instants[base + 1 + k][17:0]) begin
          if (errors < 20) begin
            $display("ERROR image %0d phase %0d fraction %0d tap %0d: coef %h, expected %h", image, phase,
                     fraction, k, coef_data, instants[base + 1 + k][17:0]);
          end
          errors++;
        end
        seen++;
      end
      @(negedge clk);
    end
    // Sample c = 2 is cycle 4, where the first coefficient must be
    if (first != 2 || seen != 256) begin
      $display("ERROR phase %0d fraction %0d: coef_valid at cycle %0d for %0d cycles", phase, fraction,
               first + 2, seen);
      errors++;
    end
  endtask

  initial begin
    int count;
    int image;
    int image_loaded;
    $readmemh("tests/cases/datapath_bank_prototype.hex", prototype);
    $readmemh("tests/cases/datapath_bank_random.hex", noise);
    $readmemh("tests/cases/datapath_bank_instants.hex", instants);
    count = instants[0];
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    image_loaded = -1;
    for (int i = 0; i < count; i++) begin
      image = instants[1 + i * 129][16];
      if (image != image_loaded) begin
        load_image(image);
        check_reads(image);
        image_loaded = image;
      end
      run_instant(i);
      repeat (2) @(negedge clk);
    end
    repeat (10) @(negedge clk);
    if (bank_busy || u_gate.held) begin
      $display("ERROR: bank still busy after the last instant");
      errors++;
    end
    $display("bank: %0d instants checked, %0d errors", count, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #50ms;
    $display("ERROR: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
