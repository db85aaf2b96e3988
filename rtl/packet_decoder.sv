// Host packet decoder and register file.
// Bytes are popped from the host FIFO one per cycle. The first byte of a packet is held
// as its header and decoded from there, the rest are shifted into a payload register
// until the packet is complete, and then the packet is executed in one cycle.
// Register writes are checked against the busy and range rules there, and coefficient
// accesses and read-backs wake their region for two cycles before a request is held
// until it is accepted. An accepted start likewise wakes the copies and the solver for
// two cycles before run and the restart pulse reach them. The decoder also makes the
// 32-cycle ADC and datapath reset requests.
module packet_decoder
  import tuberose_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Host FIFO
  input  logic                   byte_valid,
  input  logic [7:0]             byte_data,
  input  logic                   overflow_pulse,
  output logic                   pop,

  // Status sources
  input  logic                   queue_busy,
  input  logic                   results_pending,
  input  logic                   tach_loss,
  input  logic                   instant_dropped,
  input  logic                   held,
  input  logic [GROUPS-1:0]      copy_overrun,
  input  logic                   adc_framed,
  input  logic                   adc_resync,
  input  logic [31:0]            dropped_count,
  input  logic [31:0]            frame_count,
  input  logic [31:0]            instant_count,

  // Configuration
  output logic                   cfg_run,
  output logic [STAGE_WIDTH-1:0] cfg_stages,
  output logic [15:0]            cfg_spacing,
  output logic [1:0]             cfg_tach_select,
  output logic [15:0]            cfg_pulses,
  output logic [15:0]            cfg_adc_latency,
  output logic [31:0]            cfg_tach_timeout,
  output logic [31:0]            cfg_slope_floor,
  output logic                   busy,
  output logic                   start_wake,
  output logic                   restart,
  output logic                   adc_reset_request,
  output logic                   datapath_reset_request,

  // Coefficient bank access
  output logic                   coef_wake,
  output logic                   coef_request,
  output logic                   coef_write,
  output logic [10:0]            coef_address,
  output logic [63:0]            coef_write_data,
  input  logic                   coef_accept,
  input  logic                   coef_read_valid,
  input  logic [63:0]            coef_read_data,

  // Read-back to the output link
  output logic                   readback_wake,
  output logic                   readback_request,
  output logic                   readback_kind,
  output logic [10:0]            readback_address,
  output logic [63:0]            readback_data,
  input  logic                   readback_accept
);

  typedef enum logic [3:0] {
    OPCODE,
    PAYLOAD,
    EXECUTE,
    BANK_WAKE,
    BANK_REQUEST,
    BANK_DATA,
    LINK_WAKE,
    LINK_REQUEST,
    DISCARD
  } state_t;

  localparam logic [5:0] RESET_CYCLES = 6'd35;
  localparam logic [5:0] RESET_TAIL = 6'd4;

  state_t      state;
  state_t      idle_state;
  logic [7:0]  header;
  logic [3:0]  opcode;
  logic [3:0]  received;
  logic [79:0] payload;
  logic        wake_count;
  logic        discard_pending;
  logic [5:0]  adc_reset_timer;
  logic [5:0]  datapath_reset_timer;
  logic        datapath_hold;

  logic        known_opcode;
  logic [3:0]  payload_bytes;
  logic [7:0]  write_address;
  logic [31:0] write_value;
  logic [7:0]  read_address;
  logic        is_write;
  logic        is_read;
  logic        is_coef;
  logic        control_write;
  logic        control_accept;
  logic        start_request;
  logic        start_accept;
  logic [1:0]  start_pending;
  logic        config_refused;
  logic        write_refused;
  logic        write_accept;
  logic        coef_refused;
  logic [31:0] status_value;
  logic [31:0] register_value;

  logic        sticky_refused;
  logic        sticky_overflow;
  logic        sticky_dropped;
  logic        sticky_unknown;
  logic [GROUPS-1:0] sticky_overrun;
  logic [GROUPS-1:0] overrun_seen;
  logic        status_clear;

  // Packet lengths
  // We decode the registered header rather than the FIFO's read data, which arrive late in
  // the cycle from the north edge. An unknown header costs one idle cycle in PAYLOAD.
  always_comb begin
    known_opcode = header[3:0] == 4'h0;
    payload_bytes = 4'd0;
    case (header[7:4])
      OP_WRITE: payload_bytes = 4'd5;
      OP_READ: payload_bytes = 4'd1;
      OP_COEF_LOAD: payload_bytes = 4'd10;
      OP_COEF_READ: payload_bytes = 4'd2;
      default: known_opcode = 1'b0;
    endcase
  end

  // Fields of the collected packet
  assign opcode = header[7:4];
  assign write_address = payload[39:32];
  assign write_value = payload[31:0];
  assign read_address = payload[7:0];
  assign is_write = state == EXECUTE && opcode == OP_WRITE;
  assign is_read = state == EXECUTE && opcode == OP_READ;
  assign is_coef = state == EXECUTE && (opcode == OP_COEF_LOAD || opcode == OP_COEF_READ);

  // Busy and refusal rules
  assign busy = cfg_run || queue_busy || results_pending;
  assign control_write = is_write && write_address == REG_CONTROL;
  assign start_request = control_write && write_value[0] && !write_value[2] && !cfg_run;
  assign start_accept = start_request && !busy;

  always_comb begin
    config_refused = busy;
    case (write_address)
      REG_CONTROL: config_refused = start_request && busy;
      REG_STAGES: config_refused = busy || write_value > 32'(MAX_STAGES);
      REG_SPACING: config_refused = busy || write_value[15:0] == 16'd0;
      REG_PULSES: config_refused = busy || write_value[15:0] == 16'd0;
      REG_TACH_SELECT, REG_ADC_LATENCY, REG_TACH_TIMEOUT, REG_SLOPE_FLOOR, REG_STATUS: config_refused = busy;
      default: config_refused = 1'b1;
    endcase
  end

  assign write_refused = is_write && config_refused;
  assign write_accept = is_write && !config_refused;
  assign coef_refused = is_coef && busy;
  assign status_clear = write_accept && write_address == REG_STATUS;
  assign control_accept = write_accept && write_address == REG_CONTROL;

  // Parser
  assign pop = byte_valid && !datapath_hold
               && (state == OPCODE || (state == PAYLOAD && known_opcode) || state == DISCARD);
  assign idle_state = state_t'(discard_pending ? DISCARD : OPCODE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= OPCODE;
      header <= '0;
      received <= '0;
      payload <= '0;
      wake_count <= 1'b0;
      discard_pending <= 1'b0;
    end else begin
      if (overflow_pulse) begin
        discard_pending <= 1'b1;
      end

      case (state)
        OPCODE: begin
          received <= '0;
          if (overflow_pulse) begin
            state <= DISCARD;
          end else if (pop) begin
            header <= byte_data;
            state <= PAYLOAD;
          end
        end

        PAYLOAD: begin
          if (overflow_pulse) begin
            state <= DISCARD;
          end else if (!known_opcode) begin
            state <= OPCODE;
          end else if (pop) begin
            payload <= {payload[71:0], byte_data};
            received <= received + 4'd1;
            if (received == payload_bytes - 4'd1) begin
              state <= EXECUTE;
            end
          end
        end

        EXECUTE: begin
          wake_count <= 1'b0;
          if (is_read) begin
            state <= LINK_WAKE;
          end else if (is_coef && !busy) begin
            state <= BANK_WAKE;
          end else begin
            state <= idle_state;
          end
        end

        BANK_WAKE: begin
          wake_count <= 1'b1;
          if (wake_count) begin
            state <= BANK_REQUEST;
          end
        end

        BANK_REQUEST: begin
          if (coef_accept) begin
            state <= state_t'(coef_write ? idle_state : BANK_DATA);
          end
        end

        BANK_DATA: begin
          wake_count <= 1'b0;
          if (coef_read_valid) begin
            state <= LINK_WAKE;
          end
        end

        LINK_WAKE: begin
          wake_count <= 1'b1;
          if (wake_count) begin
            state <= LINK_REQUEST;
          end
        end

        LINK_REQUEST: begin
          if (readback_accept) begin
            state <= idle_state;
          end
        end

        DISCARD: begin
          discard_pending <= 1'b0;
          if (!byte_valid && !overflow_pulse) begin
            state <= OPCODE;
          end
        end

        default: state <= OPCODE;
      endcase
    end
  end

  // Bank and link handshakes
  assign coef_wake = state == BANK_WAKE || state == BANK_REQUEST || state == BANK_DATA;
  assign coef_request = state == BANK_REQUEST;
  assign readback_wake = state == LINK_WAKE || state == LINK_REQUEST;
  assign readback_request = state == LINK_REQUEST;
  assign coef_write_data = payload[63:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_write <= 1'b0;
      coef_address <= '0;
      readback_kind <= 1'b0;
      readback_address <= '0;
      readback_data <= '0;
    end else begin
      if (is_coef) begin
        coef_write <= opcode == OP_COEF_LOAD;
        coef_address <= opcode == OP_COEF_LOAD ? {payload[74:72], payload[71:64]} : {payload[10:8], payload[7:0]};
      end

      if (is_read) begin
        readback_kind <= 1'b0;
        readback_address <= {3'b000, read_address};
        readback_data <= {32'd0, register_value};
      end else if (state == BANK_DATA && coef_read_valid) begin
        readback_kind <= 1'b1;
        readback_address <= coef_address;
        readback_data <= coef_read_data;
      end
    end
  end

  // Register writes
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_stages <= '0;
      cfg_spacing <= 16'd64;
      cfg_tach_select <= '0;
      cfg_pulses <= 16'd1;
      cfg_adc_latency <= '0;
      cfg_tach_timeout <= 32'd100_000_000;
      cfg_slope_floor <= '0;
    end else if (write_accept) begin
      case (write_address)
        REG_STAGES: cfg_stages <= write_value[STAGE_WIDTH-1:0];
        REG_SPACING: cfg_spacing <= write_value[15:0];
        REG_TACH_SELECT: cfg_tach_select <= write_value[1:0];
        REG_PULSES: cfg_pulses <= write_value[15:0];
        REG_ADC_LATENCY: cfg_adc_latency <= write_value[15:0];
        REG_TACH_TIMEOUT: cfg_tach_timeout <= write_value;
        REG_SLOPE_FLOOR: cfg_slope_floor <= write_value;
        default: ;
      endcase
    end
  end

  // Start and run
  // The copies' and the solver's gates open two edges after their wake rises, so an accepted
  // start raises start_wake for two cycles and only then sets run and pulses restart.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= '0;
      cfg_run <= 1'b0;
    end else begin
      start_pending <= {start_pending[0], start_accept};
      if (control_accept && (write_value[2] || !write_value[0])) begin
        cfg_run <= 1'b0;
      end else if (start_pending[1]) begin
        cfg_run <= 1'b1;
      end
    end
  end

  assign start_wake = |start_pending;

  // Restart and domain reset requests
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      restart <= 1'b0;
      adc_reset_request <= 1'b0;
      adc_reset_timer <= '0;
      datapath_reset_request <= 1'b0;
      datapath_reset_timer <= '0;
    end else begin
      restart <= start_pending[1] || adc_resync;

      if (control_accept && write_value[1]) begin
        adc_reset_request <= 1'b1;
        adc_reset_timer <= RESET_CYCLES;
      end else if (adc_reset_timer != 6'd0) begin
        adc_reset_timer <= adc_reset_timer - 6'd1;
        if (adc_reset_timer == RESET_TAIL) begin
          adc_reset_request <= 1'b0;
        end
      end

      if (control_accept && write_value[2]) begin
        datapath_reset_request <= 1'b1;
        datapath_reset_timer <= RESET_CYCLES;
      end else if (datapath_reset_timer != 6'd0) begin
        datapath_reset_timer <= datapath_reset_timer - 6'd1;
        if (datapath_reset_timer == RESET_TAIL) begin
          datapath_reset_request <= 1'b0;
        end
      end
    end
  end

  // Packets wait until the datapath reset has been released
  assign datapath_hold = datapath_reset_timer != 6'd0;

  // Status flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sticky_refused <= 1'b0;
      sticky_overflow <= 1'b0;
      sticky_dropped <= 1'b0;
      sticky_unknown <= 1'b0;
      sticky_overrun <= '0;
      overrun_seen <= '0;
    end else begin
      overrun_seen <= copy_overrun;

      if (write_refused || coef_refused) begin
        sticky_refused <= 1'b1;
      end else if (status_clear && write_value[3]) begin
        sticky_refused <= 1'b0;
      end

      if (overflow_pulse) begin
        sticky_overflow <= 1'b1;
      end else if (status_clear && write_value[4]) begin
        sticky_overflow <= 1'b0;
      end

      if (instant_dropped) begin
        sticky_dropped <= 1'b1;
      end else if (status_clear && write_value[5]) begin
        sticky_dropped <= 1'b0;
      end

      if (state == PAYLOAD && !known_opcode) begin
        sticky_unknown <= 1'b1;
      end else if (status_clear && write_value[6]) begin
        sticky_unknown <= 1'b0;
      end

      for (int g = 0; g < GROUPS; g++) begin
        if (copy_overrun[g] && !overrun_seen[g]) begin
          sticky_overrun[g] <= 1'b1;
        end else if (status_clear && write_value[8+g]) begin
          sticky_overrun[g] <= 1'b0;
        end
      end
    end
  end

  // Register reads
  assign status_value = {19'd0, adc_framed, sticky_overrun, held, sticky_unknown, sticky_dropped,
                         sticky_overflow, sticky_refused, tach_loss, cfg_run, busy};

  always_comb begin
    case (read_address)
      REG_CONTROL: register_value = {31'd0, cfg_run};
      REG_STAGES: register_value = {29'd0, cfg_stages};
      REG_SPACING: register_value = {16'd0, cfg_spacing};
      REG_TACH_SELECT: register_value = {30'd0, cfg_tach_select};
      REG_PULSES: register_value = {16'd0, cfg_pulses};
      REG_ADC_LATENCY: register_value = {16'd0, cfg_adc_latency};
      REG_TACH_TIMEOUT: register_value = cfg_tach_timeout;
      REG_SLOPE_FLOOR: register_value = cfg_slope_floor;
      REG_STATUS: register_value = status_value;
      REG_DROPPED: register_value = dropped_count;
      REG_FRAMES: register_value = frame_count;
      REG_INSTANTS: register_value = instant_count;
      REG_ID: register_value = CHIP_ID;
      default: register_value = 32'd0;
    endcase
  end

endmodule
