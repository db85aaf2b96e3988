// Tuberose-OTR chip top: pad ring, top units and four channel groups.
// The top holds the ADC and host links, the tach timestamps and angle solver
// that find each output instant, the instant queue and coefficient bank that
// drive the copies in step, and the output link. Only wiring and the scan
// muxes at the TX pads live here.
module tuberose
  import tuberose_pkg::*;
(
  input  logic        CORE_CLK,
  input  logic        SCAN_CLK,
  input  logic        RESET_N,
  input  logic        SCAN_EN,
  input  logic        TEST_MODE,
  input  logic [3:0]  TACH,
  input  logic        ADC_DCLK,
  input  logic        ADC_FS,
  input  logic [7:0]  ADC_D,
  input  logic        HOST_CLK,
  input  logic        HOST_VLD,
  input  logic [7:0]  HOST_D,
  output logic        TX_CLK,
  output logic        TX_VLD,
  output logic [15:0] TX_D
);

  // Pad ring: input pads
  logic       core_clk_pad;
  logic       scan_clk_pad;
  logic       reset_n_pad;
  logic       scan_en_pad;
  logic       test_mode_pad;
  logic [3:0] tach_pad;
  logic       adc_dclk_pad;
  logic       adc_fs_pad;
  logic [7:0] adc_d_pad;
  logic       host_clk_pad;
  logic       host_vld_pad;
  logic [7:0] host_d_pad;

  pad_in u_pad_core_clk (.pad(CORE_CLK), .core(core_clk_pad));
  pad_in u_pad_scan_clk (.pad(SCAN_CLK), .core(scan_clk_pad));
  pad_in u_pad_reset_n (.pad(RESET_N), .core(reset_n_pad));
  pad_in u_pad_scan_en (.pad(SCAN_EN), .core(scan_en_pad));
  pad_in u_pad_test_mode (.pad(TEST_MODE), .core(test_mode_pad));
  pad_in u_pad_adc_dclk (.pad(ADC_DCLK), .core(adc_dclk_pad));
  pad_in u_pad_adc_fs (.pad(ADC_FS), .core(adc_fs_pad));
  pad_in u_pad_host_clk (.pad(HOST_CLK), .core(host_clk_pad));
  pad_in u_pad_host_vld (.pad(HOST_VLD), .core(host_vld_pad));

  for (genvar index = 0; index < 4; index++) begin : g_tach
    pad_in u_pad (.pad(TACH[index]), .core(tach_pad[index]));
  end

  for (genvar index = 0; index < 8; index++) begin : g_adc_d
    pad_in u_pad (.pad(ADC_D[index]), .core(adc_d_pad[index]));
  end

  for (genvar index = 0; index < 8; index++) begin : g_host_d
    pad_in u_pad (.pad(HOST_D[index]), .core(host_d_pad[index]));
  end

  // Pad ring: output pads
  logic        tx_clk;
  logic        tx_vld_pad;
  logic [15:0] tx_d_pad;

  pad_out u_pad_tx_clk (.core(tx_clk), .pad(TX_CLK));
  pad_out u_pad_tx_vld (.core(tx_vld_pad), .pad(TX_VLD));

  for (genvar index = 0; index < 16; index++) begin : g_tx_d
    pad_out u_pad (.core(tx_d_pad[index]), .pad(TX_D[index]));
  end

  // Pad ring: supplies, core pairs on every side, I/O pairs beside the outputs
  pad_vdd u_vdd_west0 ();
  pad_vss u_vss_west0 ();
  pad_vdd u_vdd_west1 ();
  pad_vss u_vss_west1 ();
  pad_iovdd u_iovdd_west0 ();
  pad_iovss u_iovss_west0 ();

  pad_vdd u_vdd_north0 ();
  pad_vss u_vss_north0 ();
  pad_vdd u_vdd_north1 ();
  pad_vss u_vss_north1 ();
  pad_iovdd u_iovdd_north0 ();
  pad_iovss u_iovss_north0 ();

  pad_vdd u_vdd_east0 ();
  pad_vss u_vss_east0 ();
  pad_vdd u_vdd_east1 ();
  pad_vss u_vss_east1 ();
  pad_iovdd u_iovdd_east0 ();
  pad_iovss u_iovss_east0 ();
  pad_iovdd u_iovdd_east1 ();
  pad_iovss u_iovss_east1 ();
  pad_iovdd u_iovdd_east2 ();
  pad_iovss u_iovss_east2 ();
  pad_iovdd u_iovdd_east3 ();
  pad_iovss u_iovss_east3 ();
  pad_iovdd u_iovdd_east4 ();
  pad_iovss u_iovss_east4 ();

  pad_vdd u_vdd_south0 ();
  pad_vss u_vss_south0 ();
  pad_vdd u_vdd_south1 ();
  pad_vss u_vss_south1 ();
  pad_iovdd u_iovdd_south0 ();
  pad_iovss u_iovss_south0 ();

  // Clocks, resets and regional gates
  logic             clk;
  logic             adc_clk;
  logic             host_clk;
  logic [GROUPS-1:0] group_clk;
  logic             solver_clk;
  logic             bank_clk;
  logic             link_clk;
  logic             core_rst_n;
  logic             adc_rst_n;
  logic             adc_core_rst_n;
  logic             datapath_rst_n;
  logic             host_rst_n;
  logic             adc_reset_request;
  logic             datapath_reset_request;
  logic [GROUPS-1:0] group_wake;
  logic [GROUPS-1:0] group_busy;
  logic             solver_wake;
  logic             solver_busy;
  logic             bank_wake;
  logic             bank_busy;
  logic             link_wake;
  logic             link_busy;

  clock_reset u_clock_reset (
    .core_clk_in           (core_clk_pad),
    .adc_clk_in            (adc_dclk_pad),
    .host_clk_in           (host_clk_pad),
    .scan_clk              (scan_clk_pad),
    .test_mode             (test_mode_pad),
    .scan_en               (scan_en_pad),
    .reset_n               (reset_n_pad),
    .adc_reset_request     (adc_reset_request),
    .datapath_reset_request(datapath_reset_request),
    .group_wake            (group_wake),
    .group_busy            (group_busy),
    .solver_wake           (solver_wake),
    .solver_busy           (solver_busy),
    .bank_wake             (bank_wake),
    .bank_busy             (bank_busy),
    .link_wake             (link_wake),
    .link_busy             (link_busy),
    .clk                   (clk),
    .adc_clk               (adc_clk),
    .host_clk              (host_clk),
    .tx_clk                (tx_clk),
    .group_clk             (group_clk),
    .solver_clk            (solver_clk),
    .bank_clk              (bank_clk),
    .link_clk              (link_clk),
    .core_rst_n            (core_rst_n),
    .adc_rst_n             (adc_rst_n),
    .adc_core_rst_n        (adc_core_rst_n),
    .datapath_rst_n        (datapath_rst_n),
    .host_rst_n            (host_rst_n)
  );

  // ADC link
  logic [8*SAMPLE_WIDTH-1:0] slot_samples;
  logic [1:0]                slot_number;
  logic                      slot_reframe;
  logic                      slot_toggle;
  logic [TIME_WIDTH-1:0]     now;
  logic                      cfg_run;
  logic                      restart;
  logic                      sample_wake;
  logic                      sample_valid;
  logic                      sample_high;
  logic [4:0]                sample_channel;
  logic [HALF_WIDTH-1:0]     sample_data;
  logic [FRAME_BITS-1:0]     sample_frame;
  logic                      frame_strobe;
  logic [TIME_WIDTH-1:0]     frame_time;
  logic [31:0]               frame_count;
  logic                      adc_framed;
  logic                      adc_resync;

  adc_receiver u_adc_receiver (
    .clk         (adc_clk),
    .rst_n       (adc_rst_n),
    .adc_d       (adc_d_pad),
    .adc_fs      (adc_fs_pad),
    .slot_samples(slot_samples),
    .slot_number (slot_number),
    .slot_reframe(slot_reframe),
    .slot_toggle (slot_toggle)
  );

  adc_handover u_adc_handover (
    .clk           (clk),
    .rst_n         (adc_core_rst_n),
    .slot_samples  (slot_samples),
    .slot_number   (slot_number),
    .slot_reframe  (slot_reframe),
    .slot_toggle   (slot_toggle),
    .now           (now),
    .run           (cfg_run),
    .restart       (restart),
    .sample_wake   (sample_wake),
    .sample_valid  (sample_valid),
    .sample_high   (sample_high),
    .sample_channel(sample_channel),
    .sample_data   (sample_data),
    .sample_frame  (sample_frame),
    .frame_strobe  (frame_strobe),
    .frame_time    (frame_time),
    .frame_count   (frame_count),
    .adc_framed    (adc_framed),
    .adc_resync    (adc_resync)
  );

  // Host link
  logic [4:0] host_write_pointer;
  logic [4:0] host_read_pointer;
  logic [7:0] host_read_data;
  logic       host_overflow_toggle;
  logic       host_read_ready;
  logic       byte_valid;
  logic [7:0] byte_data;
  logic       overflow_pulse;
  logic       byte_pop;

  host_receiver u_host_receiver (
    .clk            (host_clk),
    .rst_n          (host_rst_n),
    .host_d         (host_d_pad),
    .host_vld       (host_vld_pad),
    .read_pointer   (host_read_pointer),
    .read_ready     (host_read_ready),
    .write_pointer  (host_write_pointer),
    .read_data      (host_read_data),
    .overflow_toggle(host_overflow_toggle)
  );

  host_fifo_read u_host_fifo_read (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .write_pointer  (host_write_pointer),
    .read_data      (host_read_data),
    .overflow_toggle(host_overflow_toggle),
    .pop            (byte_pop),
    .read_pointer   (host_read_pointer),
    .read_ready     (host_read_ready),
    .byte_valid     (byte_valid),
    .byte_data      (byte_data),
    .overflow_pulse (overflow_pulse)
  );

  // Packets and registers
  logic                   queue_busy;
  logic                   results_pending;
  logic                   tach_loss;
  logic                   instant_dropped;
  logic                   held;
  logic [GROUPS-1:0]      copy_overrun;
  logic [31:0]            dropped_count;
  logic [31:0]            issued_count;
  logic [STAGE_WIDTH-1:0] cfg_stages;
  logic [15:0]            cfg_spacing;
  logic [1:0]             cfg_tach_select;
  logic [15:0]            cfg_pulses;
  logic [15:0]            cfg_adc_latency;
  logic [31:0]            cfg_tach_timeout;
  logic [31:0]            cfg_slope_floor;
  logic                   datapath_busy;
  logic                   start_wake;
  logic                   coef_wake;
  logic                   coef_request;
  logic                   coef_write;
  logic [10:0]            coef_address;
  logic [63:0]            coef_write_data;
  logic                   coef_accept;
  logic                   coef_read_valid;
  logic [63:0]            coef_read_data;
  logic                   readback_wake;
  logic                   readback_request;
  logic                   readback_kind;
  logic [10:0]            readback_address;
  logic [63:0]            readback_data;
  logic                   readback_accept;

  packet_decoder u_packet_decoder (
    .clk                   (clk),
    .rst_n                 (core_rst_n),
    .byte_valid            (byte_valid),
    .byte_data             (byte_data),
    .overflow_pulse        (overflow_pulse),
    .pop                   (byte_pop),
    .queue_busy            (queue_busy),
    .results_pending       (results_pending),
    .tach_loss             (tach_loss),
    .instant_dropped       (instant_dropped),
    .held                  (held),
    .copy_overrun          (copy_overrun),
    .adc_framed            (adc_framed),
    .adc_resync            (adc_resync),
    .dropped_count         (dropped_count),
    .frame_count           (frame_count),
    .instant_count         (issued_count),
    .cfg_run               (cfg_run),
    .cfg_stages            (cfg_stages),
    .cfg_spacing           (cfg_spacing),
    .cfg_tach_select       (cfg_tach_select),
    .cfg_pulses            (cfg_pulses),
    .cfg_adc_latency       (cfg_adc_latency),
    .cfg_tach_timeout      (cfg_tach_timeout),
    .cfg_slope_floor       (cfg_slope_floor),
    .busy                  (datapath_busy),
    .start_wake            (start_wake),
    .restart               (restart),
    .adc_reset_request     (adc_reset_request),
    .datapath_reset_request(datapath_reset_request),
    .coef_wake             (coef_wake),
    .coef_request          (coef_request),
    .coef_write            (coef_write),
    .coef_address          (coef_address),
    .coef_write_data       (coef_write_data),
    .coef_accept           (coef_accept),
    .coef_read_valid       (coef_read_valid),
    .coef_read_data        (coef_read_data),
    .readback_wake         (readback_wake),
    .readback_request      (readback_request),
    .readback_kind         (readback_kind),
    .readback_address      (readback_address),
    .readback_data         (readback_data),
    .readback_accept       (readback_accept)
  );

  // Tach edges and time
  logic [TIME_WIDTH-1:0]      solver_now;
  logic [3:0][TIME_WIDTH-1:0] edge_time;
  logic [2:0]                 edge_count;
  logic                       edge_strobe;

  tach_timestamp u_tach_timestamp (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en_pad),
    .tach           (tach_pad),
    .cfg_tach_select(cfg_tach_select),
    .cfg_timeout    (cfg_tach_timeout),
    .cfg_adc_latency(cfg_adc_latency),
    .restart        (restart),
    .now            (now),
    .solver_now     (solver_now),
    .edge_time      (edge_time),
    .edge_count     (edge_count),
    .edge_strobe    (edge_strobe),
    .tach_loss      (tach_loss)
  );

  // Time to row map
  logic                  map_valid;
  logic                  map_early;
  logic [TIME_WIDTH-1:0] map_time;
  logic [25:0]           map_frame;
  logic [19:0]           map_period;
  logic [2:0]            map_stages;

  sample_timer u_sample_timer (
    .clk            (clk),
    .rst_n          (adc_core_rst_n),
    .scan_en        (scan_en_pad),
    .frame_strobe   (frame_strobe),
    .frame_time     (frame_time),
    .frame_count    (frame_count),
    .restart        (restart),
    .cfg_stages     (cfg_stages),
    .cfg_adc_latency(cfg_adc_latency),
    .map_valid      (map_valid),
    .map_early      (map_early),
    .map_time       (map_time),
    .map_frame      (map_frame),
    .map_period     (map_period),
    .map_stages     (map_stages)
  );

  // Angle solver
  logic                      solved_valid;
  logic [WIDE_ROW_WIDTH-1:0] solved_row;
  logic [PHASE_WIDTH-1:0]    solved_phase;
  logic [FRACTION_WIDTH-1:0] solved_fraction;

  angle_solver u_angle_solver (
    .clk            (solver_clk),
    .rst_n          (datapath_rst_n),
    .scan_en        (scan_en_pad),
    .run            (cfg_run),
    .restart        (restart),
    .now            (solver_now),
    .edge_time      (edge_time),
    .edge_count     (edge_count),
    .edge_strobe    (edge_strobe),
    .cfg_spacing    (cfg_spacing),
    .cfg_pulses     (cfg_pulses),
    .cfg_slope_floor(cfg_slope_floor),
    .map_valid      (map_valid),
    .map_early      (map_early),
    .map_time       (map_time),
    .map_frame      (map_frame),
    .map_period     (map_period),
    .map_stages     (map_stages),
    .solved_valid   (solved_valid),
    .solved_row     (solved_row),
    .solved_phase   (solved_phase),
    .solved_fraction(solved_fraction),
    .held           (held),
    .solver_busy    (solver_busy)
  );

  // Instant queue and issue
  logic [GROUPS-1:0]         row_advance;
  logic                      issue_valid;
  logic [PHASE_WIDTH-1:0]    issue_phase;
  logic [FRACTION_WIDTH-1:0] issue_fraction;
  logic                      instant_start;
  logic [ROW_WIDTH-1:0]      instant_row;
  logic [11:0]               instant_number;
  logic                      sequencer_group_wake;
  logic                      sequencer_bank_wake;
  logic                      sequencer_link_wake;

  instant_sequencer u_instant_sequencer (
    .clk             (clk),
    .queue_clk       (solver_clk),
    .rst_n           (datapath_rst_n),
    .scan_en         (scan_en_pad),
    .run             (cfg_run),
    .restart         (restart),
    .solved_valid    (solved_valid),
    .solved_row      (solved_row),
    .solved_phase    (solved_phase),
    .solved_fraction (solved_fraction),
    .row_advance     (row_advance),
    .coef_request    (coef_request),
    .readback_request(readback_request),
    .issue_valid     (issue_valid),
    .issue_phase     (issue_phase),
    .issue_fraction  (issue_fraction),
    .instant_start   (instant_start),
    .instant_row     (instant_row),
    .instant_number  (instant_number),
    .group_wake      (sequencer_group_wake),
    .bank_wake       (sequencer_bank_wake),
    .link_wake       (sequencer_link_wake),
    .queue_busy      (queue_busy),
    .dropped_count   (dropped_count),
    .issued_count    (issued_count),
    .instant_dropped (instant_dropped)
  );

  // Coefficient bank
  logic                  coef_valid;
  logic [COEF_WIDTH-1:0] coef_data;

  coefficient_bank u_coefficient_bank (
    .clk            (bank_clk),
    .rst_n          (datapath_rst_n),
    .issue_valid    (issue_valid),
    .issue_phase    (issue_phase),
    .issue_fraction (issue_fraction),
    .host_request   (coef_request),
    .host_write     (coef_write),
    .host_sram      (coef_address[10]),
    .host_address   (coef_address[9:0]),
    .host_write_data(coef_write_data),
    .host_accept    (coef_accept),
    .host_read_valid(coef_read_valid),
    .host_read_data (coef_read_data),
    .coef_valid     (coef_valid),
    .coef_data      (coef_data),
    .bank_busy      (bank_busy)
  );

  // Channel groups
  logic [GROUPS-1:0]   result_valid;
  logic [2*GROUPS-1:0] result_data;
  logic [2*GROUPS-1:0] group_scan_in;
  logic [2*GROUPS-1:0] group_scan_out;

  // Chain g enters on HOST_D[g] into its copy's scan input, and the flow puts the top's own segments behind the
  // copies. The scan enable gates each scan input, so that host traffic in functional operation neither toggles
  // the long nets to the copies nor forms a path from HOST_CLK into the copies' scan flops.
  assign group_scan_in = host_d_pad & {2*GROUPS{scan_en_pad}};

  channel_group u_group0 (
    .clk               (group_clk[0]),
    .rst_n             (datapath_rst_n),
    .cfg_stages        (cfg_stages),
    .cfg_run           (cfg_run),
    .cfg_restart       (restart),
    .cfg_group         (2'd0),
    .sample_valid      (sample_valid),
    .sample_high       (sample_high),
    .sample_channel    (sample_channel),
    .sample_data       (sample_data),
    .sample_frame      (sample_frame),
    .instant_start     (instant_start),
    .instant_row       (instant_row),
    .coef_valid        (coef_valid),
    .coef_data         (coef_data),
    .result_valid      (result_valid[0]),
    .result_data       (result_data[1:0]),
    .status_row_advance(row_advance[0]),
    .status_overrun    (copy_overrun[0]),
    .status_busy       (group_busy[0]),
    .scan_en           (scan_en_pad),
    .scan_test_mode    (test_mode_pad),
    .scan_in           (group_scan_in[1:0]),
    .scan_out          (group_scan_out[1:0])
  );

  channel_group u_group1 (
    .clk               (group_clk[1]),
    .rst_n             (datapath_rst_n),
    .cfg_stages        (cfg_stages),
    .cfg_run           (cfg_run),
    .cfg_restart       (restart),
    .cfg_group         (2'd1),
    .sample_valid      (sample_valid),
    .sample_high       (sample_high),
    .sample_channel    (sample_channel),
    .sample_data       (sample_data),
    .sample_frame      (sample_frame),
    .instant_start     (instant_start),
    .instant_row       (instant_row),
    .coef_valid        (coef_valid),
    .coef_data         (coef_data),
    .result_valid      (result_valid[1]),
    .result_data       (result_data[3:2]),
    .status_row_advance(row_advance[1]),
    .status_overrun    (copy_overrun[1]),
    .status_busy       (group_busy[1]),
    .scan_en           (scan_en_pad),
    .scan_test_mode    (test_mode_pad),
    .scan_in           (group_scan_in[3:2]),
    .scan_out          (group_scan_out[3:2])
  );

  channel_group u_group2 (
    .clk               (group_clk[2]),
    .rst_n             (datapath_rst_n),
    .cfg_stages        (cfg_stages),
    .cfg_run           (cfg_run),
    .cfg_restart       (restart),
    .cfg_group         (2'd2),
    .sample_valid      (sample_valid),
    .sample_high       (sample_high),
    .sample_channel    (sample_channel),
    .sample_data       (sample_data),
    .sample_frame      (sample_frame),
    .instant_start     (instant_start),
    .instant_row       (instant_row),
    .coef_valid        (coef_valid),
    .coef_data         (coef_data),
    .result_valid      (result_valid[2]),
    .result_data       (result_data[5:4]),
    .status_row_advance(row_advance[2]),
    .status_overrun    (copy_overrun[2]),
    .status_busy       (group_busy[2]),
    .scan_en           (scan_en_pad),
    .scan_test_mode    (test_mode_pad),
    .scan_in           (group_scan_in[5:4]),
    .scan_out          (group_scan_out[5:4])
  );

  channel_group u_group3 (
    .clk               (group_clk[3]),
    .rst_n             (datapath_rst_n),
    .cfg_stages        (cfg_stages),
    .cfg_run           (cfg_run),
    .cfg_restart       (restart),
    .cfg_group         (2'd3),
    .sample_valid      (sample_valid),
    .sample_high       (sample_high),
    .sample_channel    (sample_channel),
    .sample_data       (sample_data),
    .sample_frame      (sample_frame),
    .instant_start     (instant_start),
    .instant_row       (instant_row),
    .coef_valid        (coef_valid),
    .coef_data         (coef_data),
    .result_valid      (result_valid[3]),
    .result_data       (result_data[7:6]),
    .status_row_advance(row_advance[3]),
    .status_overrun    (copy_overrun[3]),
    .status_busy       (group_busy[3]),
    .scan_en           (scan_en_pad),
    .scan_test_mode    (test_mode_pad),
    .scan_in           (group_scan_in[7:6]),
    .scan_out          (group_scan_out[7:6])
  );

  // Output link
  logic [15:0] tx_data;
  logic        tx_valid;

  output_link u_output_link (
    .clk             (link_clk),
    .tx_clk          (tx_clk),
    .core_rst_n      (core_rst_n),
    .rst_n           (datapath_rst_n),
    .scan_en         (scan_en_pad),
    .instant_start   (instant_start),
    .instant_number  (instant_number),
    .result_valid    (result_valid),
    .result_data     (result_data),
    .readback_request(readback_request),
    .readback_kind   (readback_kind),
    .readback_address(readback_address),
    .readback_data   (readback_data),
    .readback_accept (readback_accept),
    .tx_data         (tx_data),
    .tx_valid        (tx_valid),
    .link_busy       (link_busy),
    .results_pending (results_pending)
  );

  // Region wakes
  assign group_wake = {GROUPS{sample_wake | sequencer_group_wake | start_wake | cfg_run}};
  assign solver_wake = start_wake | cfg_run;
  assign bank_wake = sequencer_bank_wake | coef_wake;
  assign link_wake = sequencer_link_wake | readback_wake;

  // TX pads: scan outputs on TX_D[7:0] in test mode, other outputs held low
  assign tx_d_pad[7:0] = test_mode_pad ? group_scan_out : tx_data[7:0];
  assign tx_d_pad[15:8] = test_mode_pad ? 8'd0 : tx_data[15:8];
  assign tx_vld_pad = test_mode_pad ? 1'b0 : tx_valid;

endmodule
