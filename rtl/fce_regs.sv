module fce_regs #(
  parameter int LANES = 4,
  parameter int LOG_BITS = 64,
  parameter int WORD_BITS = $clog2(LOG_BITS / 32)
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
  output logic [LANES-1:0]    stop_exclude,
  output logic                stop_clear,
  output logic [15:0]         stop_limit,
  input  logic                fail_stop,
  input  logic [LANES-1:0]    stop_lanes,
  input  logic [15:0]         stop_count,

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
  output logic [WORD_BITS-1:0] log_read_word,
  input  logic [LANES-1:0]    log_read_done,
  input  logic [32*LANES-1:0] log_read_value,
  input  logic [9*LANES-1:0]  log_count,
  input  logic [8*LANES-1:0]  log_head,
  input  logic [16*LANES-1:0] log_dropped,

  output logic [31:0]         stamp_count
);

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    ISSUE,
    WAIT,
    COMMIT
  } state_t;

  // PLAIN has no effect in the sequencer: a read of a write-only register, and
  // every access to the stop limit, the stop count and the time, whose own
  // select picks the word.
  typedef enum logic [3:0] {
    UNMAPPED,
    PLAIN,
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
        if (address_q[11:4] == 8'd0) begin
          case (offset[3:0])
            4'd0: decoded = LANE_ENABLE;
            4'd1: decoded = STOP_MASK;
            4'd2: decoded = STOP_STATUS;
            4'd3: decoded = write_q ? UNMAPPED : STATUS;
            4'd4: decoded = ERROR;
            4'd5: decoded = write_q ? UNMAPPED : CONFIG;
            4'd6: decoded = write_q ? CLEAR : PLAIN;
            4'd7: decoded = PLAIN;
            4'd8: decoded = write_q ? UNMAPPED : PLAIN;
            4'd9: decoded = LOG_BITS == 128 ? PLAIN : UNMAPPED;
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
            8'd4: decoded = write_q ? LOG_POP : PLAIN;
            8'd5: decoded = write_q || LOG_BITS != 128 ? UNMAPPED : LOG_RECORD;
            8'd6: decoded = write_q || LOG_BITS != 128 ? UNMAPPED : LOG_RECORD;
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
  logic [31:0] mask_word;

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
    mask_word = 32'd0;
    mask_word[4:0] = stop_mask;
    mask_word[8 +: LANES] = stop_exclude;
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
              // A read cut short by a register-port reset can still report done
              // in the cycle in which the next read starts, so that cycle's done
              // is ignored.
              COUNTER: begin
                if (lane_probe_done && !(|probe_start))
                  state <= COMMIT;
              end
              LOG_RECORD: begin
                if (lane_read_done && !(|log_read_start))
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

  // stop limit, count and time select, set with the kind
  logic        limit_select;
  logic        count_select;
  logic        time_select;
  logic [31:0] time_count;

  always_ff @(posedge clk) begin
    if (reset || port_reset_sync) begin
      limit_select <= 1'b0;
      count_select <= 1'b0;
    end else if (state == DECODE) begin
      limit_select <= address_q == 16'h0007;
      count_select <= address_q == 16'h0008;
    end
  end

  // cycle count and record word, 128-bit records only
  if (LOG_BITS == 128) begin : g_wide
    always_ff @(posedge clk) begin
      if (reset || port_reset_sync)
        time_select <= 1'b0;
      else if (state == DECODE)
        time_select <= address_q == 16'h0009;
    end

    // The count starts one cycle after the core reset ends, so it is 0 in the
    // first cycle outside reset as well.
    logic time_hold;

    always_ff @(posedge clk) begin
      time_hold <= reset;
    end

    logic time_write;

    assign time_write = commit && time_select && write_q;

    always_ff @(posedge clk) begin
      if (reset || time_hold)
        time_count <= 32'd0;
      else if (time_write)
        time_count <= write_data_q;
      else
        time_count <= time_count + 32'd1;
    end

    // The logs take their stamps at the record write from a second count that
    // runs five edges behind the time, loads included, so that no lane carries
    // a stamp down its pipeline. The written value still stands in
    // write_data_q at the late load, since the next access starts tens of
    // cycles later.
    logic [4:0] time_written;

    always_ff @(posedge clk) begin
      if (reset)
        time_written <= 5'd0;
      else
        time_written <= {time_written[3:0], time_write};
    end

    always_ff @(posedge clk) begin
      if (reset || time_hold)
        stamp_count <= -32'd5;
      else if (time_written[4])
        stamp_count <= write_data_q;
      else
        stamp_count <= stamp_count + 32'd1;
    end

    assign log_read_word = {address_q[2], address_q[2] ^ address_q[0]};
  end else begin : g_base
    assign time_select = 1'b0;
    assign time_count = 32'd0;
    assign stamp_count = 32'd0;
    assign log_read_word = address_q[0];
  end

  // The word of the other kinds stays a signal of its own, so that the stop
  // words join it at the register as a select in front.
  (* keep *) logic [31:0] kind_result;

  always_comb begin
    case (kind)
      LANE_ENABLE: kind_result = enable_word;
      STOP_MASK: kind_result = mask_word;
      STOP_STATUS: kind_result = stop_word;
      STATUS: kind_result = status_word;
      ERROR: kind_result = {28'd0, error};
      CONFIG: kind_result = {27'd0, LOG_BITS == 128, 4'(LANES)};
      MATRIX_READ: kind_result = lane_matrix;
      COUNTER: kind_result = lane_counter;
      LOG_STATUS: kind_result = lane_log_status;
      LOG_DROPPED: kind_result = lane_log_dropped;
      LOG_RECORD: kind_result = lane_record;
      default: kind_result = 32'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (limit_select)
      result <= {16'd0, stop_limit};
    else if (count_select)
      result <= {16'd0, stop_count};
    else if (time_select)
      result <= time_count;
    else
      result <= kind_result;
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
      stop_limit <= 16'd1;
    else if (commit && limit_select && write_q)
      stop_limit <= write_data_q[15:0];
  end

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

  always_ff @(posedge mask_clk) begin
    if (reset)
      stop_exclude <= '0;
    else
      stop_exclude <= write_data_q[8 +: LANES];
  end

endmodule
