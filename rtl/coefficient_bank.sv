// Coefficient bank: reads the half-symmetric prototype and interpolates each tap's coefficient on the fraction.
// An issue starts 256 tap reads, one per cycle, each reading both SRAMs, and the coefficient leaves the broadcast
// register four cycles after its address was at the SRAM pins. Phase 63 takes one entry from each SRAM and is
// computed as a blend of two products, so the second multiplier only works on that phase. The host loads and
// reads one word at a time through the same SRAM port while no instant runs.
module coefficient_bank
  import tuberose_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,

  input  logic                        issue_valid,
  input  logic [PHASE_WIDTH-1:0]      issue_phase,
  input  logic [FRACTION_WIDTH-1:0]   issue_fraction,

  input  logic                        host_request,
  input  logic                        host_write,
  input  logic                        host_sram,
  input  logic [BANK_ADDR_WIDTH-1:0]  host_address,
  input  logic [WORD_WIDTH-1:0]       host_write_data,
  output logic                        host_accept,
  output logic                        host_read_valid,
  output logic [WORD_WIDTH-1:0]       host_read_data,

  output logic                        coef_valid,
  output logic [COEF_WIDTH-1:0]       coef_data,
  output logic                        bank_busy
);

  localparam int TAP_CYCLES = PASSES * TAPS;
  localparam int PRODUCT_WIDTH = FRACTION_WIDTH + 1 + STORED_COEF_WIDTH;
  localparam int SUM_WIDTH = 32;

  localparam logic [1:0] DIRECT = 2'd0;
  localparam logic [1:0] MIRROR = 2'd1;
  localparam logic [1:0] BLEND = 2'd2;

  // Tap counter
  logic                      active;
  logic [7:0]                tap;
  logic [PHASE_WIDTH-1:0]    phase;
  logic [FRACTION_WIDTH:0]   fraction_direct;
  logic [FRACTION_WIDTH:0]   fraction_mirror;
  logic                      host_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      tap <= '0;
      phase <= '0;
      fraction_direct <= '0;
      fraction_mirror <= '0;
    end else if (issue_valid) begin
      active <= 1'b1;
      tap <= 8'd1;
      phase <= issue_phase;
      fraction_direct <= {1'b0, issue_fraction};
      fraction_mirror <= 11'd1024 - {1'b0, issue_fraction};
    end else if (active) begin
      tap <= tap + 8'd1;
      if (tap == 8'(TAP_CYCLES - 1)) begin
        active <= 1'b0;
      end
    end
  end

  // Address map
  logic [PHASE_WIDTH-1:0] map_phase;
  logic [6:0]             map_tap;
  logic [4:0]             stored_phase;
  logic [6:0]             first_tap;
  logic [7:0]             second_tap;
  logic [6:0]             tap_a;
  logic [6:0]             tap_b;
  logic [1:0]             map_kind;

  assign map_phase = issue_valid ? issue_phase : phase;
  assign map_tap = issue_valid ? 7'd0 : tap[6:0];

  always_comb begin
    second_tap = {1'b0, map_tap} + 8'd1;
    if (map_phase == 6'd63) begin
      map_kind = BLEND;
      stored_phase = 5'd0;
      first_tap = 7'd127 - map_tap;
    end else if (map_phase[5]) begin
      map_kind = MIRROR;
      stored_phase = 5'(6'd62 - map_phase);
      first_tap = 7'd127 - map_tap;
    end else begin
      map_kind = DIRECT;
      stored_phase = map_phase[4:0];
      first_tap = map_tap;
    end

    // Blend: tap 127 - k and tap k + 1 lie in different SRAMs, or are the same entry at k = 63
    if (first_tap[6]) begin
      tap_a = second_tap[6:0];
      tap_b = first_tap;
    end else begin
      tap_a = first_tap;
      tap_b = second_tap[6:0];
    end
    if (map_kind != BLEND) begin
      tap_a = first_tap;
      tap_b = first_tap;
    end
  end

  // Stage 0: SRAM pins
  logic                       host_take;
  logic                       sram_enable_a;
  logic                       sram_enable_b;
  logic                       sram_write;
  logic [BANK_ADDR_WIDTH-1:0] address_a;
  logic [BANK_ADDR_WIDTH-1:0] address_b;
  logic [WORD_WIDTH-1:0]      write_data;

  typedef struct packed {
    logic       valid;
    logic [1:0] kind;
    logic       first_sram;
    logic       first_low;
    logic       second_sram;
    logic       second_low;
    logic       second_zero;
  } tap_control_t;

  tap_control_t control0;
  tap_control_t control1;
  tap_control_t control2;

  assign host_take = host_request && !host_pending && !active && !issue_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sram_enable_a <= 1'b0;
      sram_enable_b <= 1'b0;
      sram_write <= 1'b0;
      address_a <= '0;
      address_b <= '0;
      write_data <= '0;
      control0 <= '0;
    end else begin
      control0.valid <= issue_valid || active;
      control0.kind <= map_kind;
      control0.first_sram <= first_tap[6];
      control0.first_low <= first_tap[0];
      control0.second_sram <= second_tap[6];
      control0.second_low <= second_tap[0];
      control0.second_zero <= second_tap[7];
      if (issue_valid || active) begin
        sram_enable_a <= 1'b1;
        sram_enable_b <= 1'b1;
        sram_write <= 1'b0;
        address_a <= {stored_phase, tap_a[5:1]};
        address_b <= {stored_phase, tap_b[5:1]};
      end else if (host_take) begin
        sram_enable_a <= !host_sram;
        sram_enable_b <= host_sram;
        sram_write <= host_write;
        address_a <= host_address;
        address_b <= host_address;
        write_data <= host_write_data;
      end else begin
        sram_enable_a <= 1'b0;
        sram_enable_b <= 1'b0;
        sram_write <= 1'b0;
      end
    end
  end

  // SRAMs
  logic [WORD_WIDTH-1:0] read_a;
  logic [WORD_WIDTH-1:0] read_b;

  sram_1024x64 u_sram_a (
    .clk       (clk),
    .enable    (sram_enable_a),
    .write     (sram_write),
    .address   (address_a),
    .write_data(write_data),
    .write_mask({WORD_WIDTH{1'b1}}),
    .read_data (read_a)
  );

  sram_1024x64 u_sram_b (
    .clk       (clk),
    .enable    (sram_enable_b),
    .write     (sram_write),
    .address   (address_b),
    .write_data(write_data),
    .write_mask({WORD_WIDTH{1'b1}}),
    .read_data (read_b)
  );

  // Stage 1: SRAM outputs registered with no logic in front
  logic [WORD_WIDTH-1:0] word_a;
  logic [WORD_WIDTH-1:0] word_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_a <= '0;
      word_b <= '0;
      control1 <= '0;
      control2 <= '0;
    end else begin
      word_a <= read_a;
      word_b <= read_b;
      control1 <= control0;
      control2 <= control1;
    end
  end

  // Stage 2: entry select and products
  logic [31:0]                    first_entry;
  logic [31:0]                    second_entry;
  logic signed [STORED_COEF_WIDTH-1:0] first_coef;
  logic signed [STORED_COEF_WIDTH-1:0] first_diff;
  logic signed [STORED_COEF_WIDTH-1:0] second_coef;
  logic signed [STORED_COEF_WIDTH-1:0] multiplicand_main;
  logic signed [FRACTION_WIDTH+1:0]    multiplier_main;
  logic signed [FRACTION_WIDTH+1:0]    multiplier_blend;

  always_comb begin
    case ({control2.first_sram, control2.first_low})
      2'b00: first_entry = word_a[63:32];
      2'b01: first_entry = word_a[31:0];
      2'b10: first_entry = word_b[63:32];
      default: first_entry = word_b[31:0];
    endcase
    case ({control2.second_sram, control2.second_low})
      2'b00: second_entry = word_a[63:32];
      2'b01: second_entry = word_a[31:0];
      2'b10: second_entry = word_b[63:32];
      default: second_entry = word_b[31:0];
    endcase
  end

  assign first_coef = first_entry[31:16];
  assign first_diff = first_entry[15:0];
  assign second_coef = control2.second_zero ? '0 : second_entry[31:16];
  assign multiplicand_main = (control2.kind == BLEND) ? second_coef : first_diff;
  assign multiplier_main = (control2.kind == MIRROR) ? {1'b0, fraction_mirror} : {1'b0, fraction_direct};
  assign multiplier_blend = {1'b0, fraction_mirror};

  logic signed [PRODUCT_WIDTH:0]       product_main;
  logic signed [PRODUCT_WIDTH:0]       product_blend;
  logic signed [STORED_COEF_WIDTH-1:0] base_coef;
  logic                                product_valid;
  logic                                product_blend_kind;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_main <= '0;
      product_blend <= '0;
      base_coef <= '0;
      product_valid <= 1'b0;
      product_blend_kind <= 1'b0;
    end else begin
      product_main <= multiplier_main * multiplicand_main;
      product_blend <= multiplier_blend * first_coef;
      base_coef <= first_coef;
      product_valid <= control2.valid;
      product_blend_kind <= (control2.kind == BLEND);
    end
  end

  // Stage 3: add, round, saturate into the broadcast register
  // Phase 63 sums (1024 - f) x low + f x high, both scaled by 16, which equals
  // low x 4 + round(f x (high - low) >> 8) exactly.
  logic signed [SUM_WIDTH-1:0]   addend_first;
  logic signed [SUM_WIDTH-1:0]   addend_second;
  logic signed [SUM_WIDTH-1:0]   sum;
  logic signed [SUM_WIDTH-13:0]  rounded;
  logic [COEF_WIDTH-1:0]         saturated;

  assign addend_first = product_blend_kind ? (SUM_WIDTH'(product_blend) <<< 4) : (SUM_WIDTH'(base_coef) <<< 14);
  assign addend_second = product_blend_kind ? (SUM_WIDTH'(product_main) <<< 4) : SUM_WIDTH'(product_main);
  assign sum = addend_first + addend_second + SUM_WIDTH'(2048);
  assign rounded = sum[SUM_WIDTH-1:12];

  always_comb begin
    if (rounded > (SUM_WIDTH-12)'(2 ** (COEF_WIDTH - 1) - 1)) begin
      saturated = {1'b0, {(COEF_WIDTH-1){1'b1}}};
    end else if (rounded < -(SUM_WIDTH-12)'(2 ** (COEF_WIDTH - 1))) begin
      saturated = {1'b1, {(COEF_WIDTH-1){1'b0}}};
    end else begin
      saturated = rounded[COEF_WIDTH-1:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_valid <= 1'b0;
      coef_data <= '0;
    end else begin
      coef_valid <= product_valid;
      coef_data <= product_valid ? saturated : '0;
    end
  end

  // Host access
  // A read returns four cycles after the accept: SRAM pins, SRAM output, output register, read register.
  logic [2:0] host_stage;
  logic       host_stage_read [3];
  logic       host_stage_sram [3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_pending <= 1'b0;
      host_accept <= 1'b0;
      host_stage <= '0;
      host_read_valid <= 1'b0;
      host_read_data <= '0;
      for (int i = 0; i < 3; i++) begin
        host_stage_read[i] <= 1'b0;
        host_stage_sram[i] <= 1'b0;
      end
    end else begin
      host_accept <= host_take;
      host_stage <= {host_stage[1:0], host_take};
      host_stage_read[0] <= host_take && !host_write;
      host_stage_sram[0] <= host_sram;
      for (int i = 1; i < 3; i++) begin
        host_stage_read[i] <= host_stage_read[i-1];
        host_stage_sram[i] <= host_stage_sram[i-1];
      end
      if (host_take) begin
        host_pending <= 1'b1;
      end else if (host_stage[2]) begin
        host_pending <= 1'b0;
      end
      host_read_valid <= host_stage[2] && host_stage_read[2];
      if (host_stage[2] && host_stage_read[2]) begin
        host_read_data <= host_stage_sram[2] ? word_b : word_a;
      end
    end
  end

  // Region busy
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_busy <= 1'b0;
    end else begin
      bank_busy <= issue_valid || active || control0.valid || control1.valid || control2.valid || product_valid ||
                   coef_valid || host_take || host_pending || host_accept || host_read_valid;
    end
  end

endmodule
