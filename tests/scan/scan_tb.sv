// Scan shift bench: eight chains flushed at once on the chip's gate-level netlist
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 16384;

  // Chip pins
  logic        scan_clk = 1'b0;
  logic [7:0]  host_d = '0;
  wire         tx_clk;
  wire         tx_vld;
  wire  [15:0] tx_d;

  tuberose dut (
    .CORE_CLK (1'b0),
    .SCAN_CLK (scan_clk),
    .RESET_N  (1'b1),
    .SCAN_EN  (1'b1),
    .TEST_MODE(1'b1),
    .TACH     (4'd0),
    .ADC_DCLK (1'b0),
    .ADC_FS   (1'b0),
    .ADC_D    (8'd0),
    .HOST_CLK (1'b0),
    .HOST_VLD (1'b0),
    .HOST_D   (host_d),
    .TX_CLK   (tx_clk),
    .TX_VLD   (tx_vld),
    .TX_D     (tx_d)
  );

  // SCAN_CLK at 25 MHz, rising at 40 i + 20 ns
  always #20 scan_clk = ~scan_clk;

  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];
  int                expected [CHAINS];
  int                cycles;
  int                failures;

  // One 32-bit Galois LFSR per chain, each from its own seed, so that two crossed chains cannot pass
  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'hA3000000 : 32'h0);
  endfunction

  initial begin
    logic [31:0] state [CHAINS];
    string       name;

    for (int chain = 0; chain < CHAINS; chain++) begin
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, expected[chain])) begin
        $display("SCAN FAIL no expected length for chain %0d", chain);
        $finish;
      end
      state[chain] = 32'h1F2E_3D4C ^ (32'h9E37_79B9 * (chain + 1));
    end
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $display("SCAN FAIL cycle count missing or above %0d", MAX_CYCLES);
      $finish;
    end

    // Shift: new bits 5 ns after each falling edge, outputs read 5 ns before each rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #5;
      for (int chain = 0; chain < CHAINS; chain++) begin
        host_d[chain] = state[chain][0];
        state[chain] = lfsr_step(state[chain]);
      end
      sent[cycle] = host_d;
      #10;
      seen[cycle] = tx_d[7:0];
      #25;
    end

    // Other TX outputs are held in test mode
    failures = 0;
    if (tx_d[15:8] !== 8'd0 || tx_vld !== 1'b0) begin
      $display("SCAN FAIL TX_D[15:8] or TX_VLD not low in test mode");
      failures++;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      check_chain(chain);
    end
    $display("SCAN %s", failures == 0 ? "PASS" : "FAIL");
    $finish;
  end

  // Bits of a chain that differ from its pattern delayed by a given length
  function automatic int mismatches(int chain, int length);
    int count = 0;
    for (int cycle = length; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== sent[cycle - length][chain]) begin
        count++;
      end
    end
    return count;
  endfunction

  // The measured length is the only delay under which the whole pattern comes out unchanged. At least 256 bits
  // must be compared at any delay tried, so that a match cannot be chance.
  task automatic check_chain(int chain);
    int measured = -1;
    int wrong;

    for (int length = 1; length <= cycles - 256; length++) begin
      if (mismatches(chain, length) == 0) begin
        measured = length;
        break;
      end
    end
    wrong = expected[chain] <= cycles - 256 ? mismatches(chain, expected[chain]) : -1;
    $display("chain %0d: expected %0d cycles, measured %0d, %0d of %0d bits wrong at the expected length",
             chain, expected[chain], measured, wrong, cycles - expected[chain]);
    if (measured != expected[chain] || wrong != 0) begin
      $display("SCAN FAIL chain %0d", chain);
      failures++;
    end
  endtask

endmodule
