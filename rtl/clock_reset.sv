// Clock roots, TX_CLK divider, regional clock gates and reset synchronizers.
// Every root has a mux that takes SCAN_CLK in test mode. Each regional gate is driven
// by its own enable register, which loads wake | busy at every edge of the free clock,
// so a region gets its first gated edge two edges after its wake rises. TX_CLK is the
// free clock divided by two, and the same net drives the TX_CLK pad.
module clock_reset
  import tuberose_pkg::*;
(
  input  logic              core_clk_in,
  input  logic              adc_clk_in,
  input  logic              host_clk_in,
  input  logic              scan_clk,
  input  logic              test_mode,
  input  logic              scan_en,
  input  logic              reset_n,
  input  logic              adc_reset_request,
  input  logic              datapath_reset_request,
  input  logic [GROUPS-1:0] group_wake,
  input  logic [GROUPS-1:0] group_busy,
  input  logic              solver_wake,
  input  logic              solver_busy,
  input  logic              bank_wake,
  input  logic              bank_busy,
  input  logic              link_wake,
  input  logic              link_busy,
  output logic              clk,
  output logic              adc_clk,
  output logic              host_clk,
  output logic              tx_clk,
  output logic [GROUPS-1:0] group_clk,
  output logic              solver_clk,
  output logic              bank_clk,
  output logic              link_clk,
  output logic              core_rst_n,
  output logic              adc_rst_n,
  output logic              adc_core_rst_n,
  output logic              datapath_rst_n,
  output logic              host_rst_n
);

  logic                      tx_divider;
  logic                      adc_source_rst_n;
  logic                      datapath_source_rst_n;
  logic [GROUPS+2:0]         region_demand;
  logic [GROUPS+2:0]         region_enable;
  logic [GROUPS+2:0]         region_clk;

  // Clock roots
  clock_mux u_core_mux (
    .functional_clk(core_clk_in),
    .test_clk      (scan_clk),
    .select_test   (test_mode),
    .clk           (clk)
  );

  clock_mux u_adc_mux (
    .functional_clk(adc_clk_in),
    .test_clk      (scan_clk),
    .select_test   (test_mode),
    .clk           (adc_clk)
  );

  clock_mux u_host_mux (
    .functional_clk(host_clk_in),
    .test_clk      (scan_clk),
    .select_test   (test_mode),
    .clk           (host_clk)
  );

  // TX_CLK divider
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      tx_divider <= 1'b0;
    end else begin
      tx_divider <= ~tx_divider;
    end
  end

  clock_mux u_tx_mux (
    .functional_clk(tx_divider),
    .test_clk      (scan_clk),
    .select_test   (test_mode),
    .clk           (tx_clk)
  );

  // Reset synchronizers
  assign adc_source_rst_n = reset_n && !adc_reset_request;
  assign datapath_source_rst_n = reset_n && !datapath_reset_request;

  reset_sync u_core_reset (
    .clk         (clk),
    .source_rst_n(reset_n),
    .test_mode   (test_mode),
    .test_rst_n  (reset_n),
    .rst_n       (core_rst_n)
  );

  reset_sync u_host_reset (
    .clk         (host_clk),
    .source_rst_n(reset_n),
    .test_mode   (test_mode),
    .test_rst_n  (reset_n),
    .rst_n       (host_rst_n)
  );

  reset_sync u_adc_reset (
    .clk         (adc_clk),
    .source_rst_n(adc_source_rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (reset_n),
    .rst_n       (adc_rst_n)
  );

  reset_sync u_adc_core_reset (
    .clk         (clk),
    .source_rst_n(adc_source_rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (reset_n),
    .rst_n       (adc_core_rst_n)
  );

  reset_sync u_datapath_reset (
    .clk         (clk),
    .source_rst_n(datapath_source_rst_n),
    .test_mode   (test_mode),
    .test_rst_n  (reset_n),
    .rst_n       (datapath_rst_n)
  );

  // Regional gate enables, order: groups 0-3, solver, bank, link
  assign region_demand = {link_wake || link_busy,
                          bank_wake || bank_busy,
                          solver_wake || solver_busy,
                          group_wake | group_busy};

  // Every gate is open during core reset, so each region's registers are clocked while their reset is low. Behind
  // a closed gate they would need a falling edge of the reset, which a simulation that starts in reset never has.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      region_enable <= '1;
    end else begin
      region_enable <= region_demand;
    end
  end

  for (genvar region = 0; region < GROUPS + 3; region++) begin : g_gate
    clock_gate u_gate (
      .clk        (clk),
      .enable     (region_enable[region]),
      .test_enable(scan_en),
      .gated_clk  (region_clk[region])
    );
  end

  assign group_clk = region_clk[GROUPS-1:0];
  assign solver_clk = region_clk[GROUPS];
  assign bank_clk = region_clk[GROUPS+1];
  assign link_clk = region_clk[GROUPS+2];

endmodule
