module fce_regs #(
  parameter int LANES = 4
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  input  logic                port_reset,
  input  logic                request,
  input  logic                write,
  input  logic [15:0]         address,
  input  logic [31:0]         write_data,
  output logic                ack,
  output logic [31:0]         read_data,

  input  logic [LANES-1:0]    lane_ready,
  input  logic [LANES-1:0]    lane_busy,
  input  logic [LANES-1:0]    lane_walking,
  input  logic [LANES-1:0]    lane_clearing,

  output logic [LANES-1:0]    lane_enable,
  output logic [4:0]          stop_mask,
  output logic                stop_clear,
  input  logic                fail_stop,
  input  logic [LANES-1:0]    stop_lanes,

  output logic                matrix_store,
  output logic [5:0]          matrix_word,
  output logic [31:0]         matrix_data,
  input  logic [32*LANES-1:0] matrix_read_data,

  output logic [LANES-1:0]    counter_clear,
  output logic [LANES-1:0]    probe_start,
  output logic [5:0]          probe_entry,
  output logic [1:0]          probe_counter,
  input  logic [LANES-1:0]    probe_done,
  input  logic [32*LANES-1:0] probe_value,

  output logic [LANES-1:0]    log_empty,
  output logic [LANES-1:0]    log_pop,
  output logic [7:0]          log_pop_slot,
  output logic [LANES-1:0]    log_read_start,
  output logic                log_read_high,
  input  logic [LANES-1:0]    log_read_done,
  input  logic [32*LANES-1:0] log_read_value,
  input  logic [9*LANES-1:0]  log_count,
  input  logic [8*LANES-1:0]  log_head,
  input  logic [16*LANES-1:0] log_dropped
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ISSUE,
    WAIT,
    COMMIT
  } state_t;

  typedef enum logic [3:0] {
    UNMAPPED,
    WRITE_ONLY,
    LANE_ENABLE,
    STOP_MASK,
    STOP_STATUS,
    STATUS,
    ERROR,
    CONFIG,
    CLEAR,
    MATRIX_WRITE,
    MATRIX_READ,
    COUNTER,
    LOG_STATUS,
    LOG_DROPPED,
    LOG_RECORD,
    LOG_POP
  } kind_t;

  logic request_sync;
  logic port_reset_sync;

  fce_sync u_request_sync (
    .clk(clk),
    .d(request),
    .q(request_sync)
  );

  fce_sync u_reset_sync (
    .clk(clk),
    .d(port_reset),
    .q(port_reset_sync)
  );

  state_t      state;
  kind_t       kind;
  kind_t       decoded;
  logic        write_q;
  logic [15:0] address_q;
  logic [31:0] write_data_q;
  logic [31:0] result;
  logic [3:0]  error_set;
  logic [3:0]  error;
  logic [2:0]  settle;
  logic [33:0] written;
  logic        armed;
  logic        idle;
  logic        start;
  logic        commit;
  logic        complete;

  assign idle = !(|lane_walking) && !(|lane_clearing);
  assign start = state == IDLE && request_sync && armed && !ack && idle && !reset && !port_reset_sync;
  // The write strobes leave out the core reset, since every register that
  // they reach is reset on the same edge. Only the acknowledge needs it.
  assign commit = state == COMMIT && !port_reset_sync;
  assign complete = &written;

  // address decode
  logic [3:0]       region;
  logic [3:0]       lane_number;
  logic [7:0]       offset;
  logic             lane_valid;
  logic [LANES-1:0] lane_select;

  assign region = address_q[15:12];
  assign lane_number = address_q[11:8];
  assign offset = address_q[7:0];
  assign lane_valid = lane_number < 4'(LANES);

  // lane decode, registered once the address is latched
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      lane_select[l] <= lane_number == 4'(l);
    end
  end

  always_comb begin
    decoded = UNMAPPED;
    case (region)
      4'h0: begin
        if (address_q[11:3] == 9'd0) begin
          case (offset[2:0])
            3'd0: decoded = LANE_ENABLE;
            3'd1: decoded = STOP_MASK;
            3'd2: decoded = STOP_STATUS;
            3'd3: decoded = write_q ? UNMAPPED : STATUS;
            3'd4: decoded = ERROR;
            3'd5: decoded = write_q ? UNMAPPED : CONFIG;
            3'd6: decoded = write_q ? CLEAR : WRITE_ONLY;
            default: decoded = UNMAPPED;
          endcase
        end
      end
      4'h1: begin
        if (offset < 8'd34 && write_q)
          decoded = MATRIX_WRITE;
        else if (offset < 8'd34 && lane_valid)
          decoded = MATRIX_READ;
      end
      4'h2: begin
        if (!write_q && lane_valid)
          decoded = COUNTER;
      end
      4'h3: begin
        if (lane_valid) begin
          case (offset)
            8'd0: decoded = write_q ? UNMAPPED : LOG_STATUS;
            8'd1: decoded = write_q ? UNMAPPED : LOG_DROPPED;
            8'd2: decoded = write_q ? UNMAPPED : LOG_RECORD;
            8'd3: decoded = write_q ? UNMAPPED : LOG_RECORD;
            8'd4: decoded = write_q ? LOG_POP : WRITE_ONLY;
            default: decoded = UNMAPPED;
          endcase
        end
      end
      default: decoded = UNMAPPED;
    endcase
  end

  // values read back from the lanes
  logic [31:0] lane_matrix;
  logic [31:0] lane_counter;
  logic [31:0] lane_record;
  logic [31:0] lane_log_status;
  logic [31:0] lane_log_dropped;
  logic        lane_probe_done;
  logic        lane_read_done;

  always_comb begin
    lane_matrix = 32'd0;
    lane_counter = 32'd0;
    lane_record = 32'd0;
    lane_log_status = 32'd0;
    lane_log_dropped = 32'd0;
    lane_probe_done = 1'b0;
    lane_read_done = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (lane_select[l]) begin
        lane_matrix = matrix_read_data[32*l +: 32];
        lane_counter = probe_value[32*l +: 32];
        lane_record = log_read_value[32*l +: 32];
        lane_log_status = {8'd0, log_head[8*l +: 8], 7'd0, log_count[9*l +: 9]};
        lane_log_dropped = {16'd0, log_dropped[16*l +: 16]};
        lane_probe_done = probe_done[l];
        lane_read_done = log_read_done[l];
      end
    end
  end

  logic [31:0] status_word;
  logic [31:0] stop_word;
  logic [31:0] enable_word;

  always_comb begin
    status_word = 32'd0;
    status_word[0] = complete;
    status_word[1] = |lane_walking;
    status_word[8 +: LANES] = lane_ready;
    status_word[16 +: LANES] = lane_busy;
    status_word[24 +: LANES] = lane_clearing;
    stop_word = 32'd0;
    stop_word[0] = fail_stop;
    stop_word[8 +: LANES] = stop_lanes;
    enable_word = 32'd0;
    enable_word[LANES-1:0] = lane_enable;
  end

  logic [LANES-1:0] clear_counters;
  logic [LANES-1:0] clear_logs;
  logic             clear_refused;
  logic             matrix_refused;
  logic             enable_refused;

  assign clear_counters = write_data_q[LANES-1:0];
  assign clear_logs = write_data_q[8 +: LANES];
  assign clear_refused = |((clear_counters | clear_logs) & (lane_enable | lane_busy));
  assign matrix_refused = |lane_enable || |lane_busy;
  assign enable_refused = |write_data_q[LANES-1:0] && !complete;

  // access sequencer
  always_ff @(posedge clk) begin
    if (reset || port_reset_sync) begin
      state <= IDLE;
      kind <= UNMAPPED;
      error_set <= 4'd0;
      settle <= 3'd0;
      matrix_store <= 1'b0;
      counter_clear <= '0;
      log_empty <= '0;
      probe_start <= '0;
      log_read_start <= '0;
    end else begin
      matrix_store <= 1'b0;
      counter_clear <= '0;
      log_empty <= '0;
      probe_start <= '0;
      log_read_start <= '0;
      case (state)
        IDLE: begin
          error_set <= 4'd0;
          if (start)
            state <= DECODE;
        end
        DECODE: begin
          kind <= decoded;
          state <= ISSUE;
        end
        ISSUE: begin
          state <= COMMIT;
          settle <= 3'd4;
          case (kind)
            UNMAPPED: begin
              error_set[2] <= 1'b1;
            end
            LANE_ENABLE: begin
              error_set[0] <= write_q && enable_refused;
            end
            CLEAR: begin
              if (clear_refused) begin
                error_set[3] <= 1'b1;
              end else begin
                counter_clear <= clear_counters;
                log_empty <= clear_logs;
                state <= WAIT;
              end
            end
            MATRIX_WRITE: begin
              if (matrix_refused) begin
                error_set[1] <= 1'b1;
              end else begin
                matrix_store <= 1'b1;
                state <= WAIT;
              end
            end
            MATRIX_READ: begin
              state <= WAIT;
            end
            COUNTER: begin
              probe_start <= lane_select;
              settle <= 3'd0;
              state <= WAIT;
            end
            LOG_RECORD: begin
              log_read_start <= lane_select;
              settle <= 3'd0;
              state <= WAIT;
            end
            default: begin
            end
          endcase
        end
        WAIT: begin
          if (settle != 3'd0) begin
            settle <= settle - 3'd1;
          end else begin
            case (kind)
              COUNTER: begin
                if (lane_probe_done)
                  state <= COMMIT;
              end
              LOG_RECORD: begin
                if (lane_read_done)
                  state <= COMMIT;
              end
              MATRIX_READ: begin
                state <= COMMIT;
              end
              default: begin
                if (idle)
                  state <= COMMIT;
              end
            endcase
          end
        end
        COMMIT: begin
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // access latched at its start
  always_ff @(posedge clk) begin
    if (start) begin
      write_q <= write;
      address_q <= address;
      write_data_q <= write_data;
    end
  end

  always_ff @(posedge clk) begin
    case (kind)
      LANE_ENABLE: result <= enable_word;
      STOP_MASK: result <= {27'd0, stop_mask};
      STOP_STATUS: result <= stop_word;
      STATUS: result <= status_word;
      ERROR: result <= {28'd0, error};
      CONFIG: result <= 32'(LANES);
      MATRIX_READ: result <= lane_matrix;
      COUNTER: result <= lane_counter;
      LOG_STATUS: result <= lane_log_status;
      LOG_DROPPED: result <= lane_log_dropped;
      LOG_RECORD: result <= lane_record;
      default: result <= 32'd0;
    endcase
  end

  // the matrix word counts as written once it is stored
  always_ff @(posedge clk) begin
    if (reset)
      written <= 34'd0;
    else if (matrix_store)
      written[address_q[5:0]] <= 1'b1;
  end

  assign matrix_word = address_q[5:0];
  assign matrix_data = write_data_q;
  assign probe_entry = address_q[7:2];
  assign probe_counter = address_q[1:0];
  assign log_read_high = address_q[0];
  assign log_pop_slot = write_data_q[7:0];

  // core side of the handshake, reset by the register port only
  always_ff @(posedge clk) begin
    if (port_reset_sync) begin
      armed <= 1'b0;
      ack <= 1'b0;
      read_data <= 32'd0;
    end else begin
      armed <= armed || !request_sync;
      if (commit && !reset) begin
        ack <= 1'b1;
        read_data <= write_q ? 32'd0 : result;
      end else if (!request_sync) begin
        ack <= 1'b0;
      end
    end
  end

  // effects at the edge of the acknowledge
  logic enable_write;
  logic mask_write;

  assign enable_write = commit && kind == LANE_ENABLE && write_q && !error_set[0];
  assign mask_write = commit && kind == STOP_MASK && write_q;
  assign stop_clear = commit && kind == STOP_STATUS && write_q && write_data_q[0];
  assign log_pop = commit && kind == LOG_POP ? lane_select : '0;

  always_ff @(posedge clk) begin
    if (reset)
      error <= 4'd0;
    else if (commit && kind == ERROR && write_q)
      error <= error & ~write_data_q[3:0];
    else if (commit)
      error <= error | error_set;
  end

  logic enable_clk;
  logic mask_clk;

  fce_clock_gate u_enable_gate (
    .clk(clk),
    .enable(reset || enable_write),
    .test_enable(scan_en),
    .gated_clk(enable_clk)
  );

  fce_clock_gate u_mask_gate (
    .clk(clk),
    .enable(reset || mask_write),
    .test_enable(scan_en),
    .gated_clk(mask_clk)
  );

  always_ff @(posedge enable_clk) begin
    if (reset)
      lane_enable <= '0;
    else
      lane_enable <= write_data_q[LANES-1:0];
  end

  always_ff @(posedge mask_clk) begin
    if (reset)
      stop_mask <= 5'd0;
    else
      stop_mask <= write_data_q[4:0];
  end

endmodule
