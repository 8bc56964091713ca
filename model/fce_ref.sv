package fce_ref_pkg;

  localparam int LANES = 4;
  localparam int COLUMNS = 136;
  localparam int MATRIX_WORDS = 34;
  localparam int ENTRIES = 64;
  localparam int LOG_SLOTS = 256;
  localparam int COUNTER_RETRY_CYCLES = 64;

`ifdef FCE_WIDE
  localparam int LOG_BITS = 128;
`else
  localparam int LOG_BITS = 64;
`endif
  localparam bit WIDE = (LOG_BITS == 128);

  // class codes
  localparam bit [2:0] CLASS_CLEAN = 3'd0;
  localparam bit [2:0] CLASS_CORRECTABLE = 3'd1;
  localparam bit [2:0] CLASS_DETECTED = 3'd2;
  localparam bit [2:0] CLASS_MISCORRECTED = 3'd3;
  localparam bit [2:0] CLASS_UNDETECTED = 3'd4;

  // register addresses
  localparam bit [15:0] ADDR_LANE_ENABLE = 16'h0000;
  localparam bit [15:0] ADDR_STOP_MASK = 16'h0001;
  localparam bit [15:0] ADDR_STOP_STATUS = 16'h0002;
  localparam bit [15:0] ADDR_STATUS = 16'h0003;
  localparam bit [15:0] ADDR_ERROR = 16'h0004;
  localparam bit [15:0] ADDR_CONFIG = 16'h0005;
  localparam bit [15:0] ADDR_CLEAR = 16'h0006;
  localparam bit [15:0] ADDR_STOP_LIMIT = 16'h0007;
  localparam bit [15:0] ADDR_STOP_COUNT = 16'h0008;
  localparam bit [15:0] ADDR_TIME = 16'h0009;
  localparam bit [15:0] ADDR_MATRIX = 16'h1000;
  localparam bit [15:0] ADDR_COUNTER = 16'h2000;
  localparam bit [15:0] ADDR_LOG = 16'h3000;
  localparam bit [7:0] LOG_STATUS = 8'h00;
  localparam bit [7:0] LOG_DROPPED = 8'h01;
  localparam bit [7:0] LOG_RECORD_LO = 8'h02;
  localparam bit [7:0] LOG_RECORD_HI = 8'h03;
  localparam bit [7:0] LOG_POP = 8'h04;
  localparam bit [7:0] LOG_RECORD_STAMP = 8'h05;
  localparam bit [7:0] LOG_RECORD_COUNT = 8'h06;

  localparam bit [31:0] COUNTER_RETRY = 32'h8000_0000;
  localparam bit [15:0] STOP_COUNT_MAX = 16'hffff;
  localparam int STOP_STATES_LIMIT = 4096;
  localparam longint TIME_NEVER = 64'h7fff_ffff_ffff_ffff;

  // error flags
  localparam int ERROR_ENABLE_REFUSED = 0;
  localparam int ERROR_MATRIX_REFUSED = 1;
  localparam int ERROR_UNMAPPED = 2;
  localparam int ERROR_CLEAR_REFUSED = 3;

  typedef enum int {
    STOP_WRITE_NONE,
    STOP_WRITE_CLEAR,
    STOP_WRITE_LIMIT,
    STOP_WRITE_MASK
  } stop_write_t;

  typedef struct {
    bit [31:0] tag;
    bit [287:0] error;
    bit [7:0] syndrome0;
    bit [7:0] syndrome1;
    bit [2:0] class0;
    bit [2:0] class1;
    bit link;
    bit fail;
    bit [8:0] first_bit;
    bit [7:0] weight0;
    bit [7:0] weight1;
    longint stamp_edge;
  } burst_result_t;

  function automatic bit [15:0] counter_address(int lane, int entry, int counter);
    return ADDR_COUNTER + 16'(256 * lane + 4 * entry + counter);
  endfunction

  function automatic bit [15:0] log_address(int lane, bit [7:0] offset);
    return ADDR_LOG + 16'(256 * lane) + 16'(offset);
  endfunction

  function automatic bit [15:0] matrix_address(int lane, int word);
    return ADDR_MATRIX + 16'(256 * lane + word);
  endfunction

  // codeword bit j of the 288-bit word
  function automatic int codeword_bit(int codeword, int j);
    if (codeword == 0)
      return (j < 128) ? j : 256 + j - 128;
    return (j < 128) ? 128 + j : 264 + j - 128;
  endfunction

  function automatic bit [135:0] codeword_of(bit [287:0] e, int codeword);
    if (codeword == 0)
      return {e[263:256], e[127:0]};
    return {e[271:264], e[255:128]};
  endfunction

  function automatic bit [287:0] place_codewords(bit [135:0] c0, bit [135:0] c1);
    bit [287:0] e;
    e = '0;
    e[127:0] = c0[127:0];
    e[263:256] = c0[135:128];
    e[255:128] = c1[127:0];
    e[271:264] = c1[135:128];
    return e;
  endfunction

  function automatic bit [15:0] link_parity(bit [287:0] word);
    bit [15:0] parity;
    for (int k = 0; k < 16; k++)
      parity[k] = (^word[16 * k +: 16]) ^ word[256 + k];
    return parity;
  endfunction

  function automatic bit [63:0] log_record(burst_result_t r);
    return {r.first_bit, r.syndrome1, r.syndrome0, r.link, r.class1, r.class0, r.tag};
  endfunction

  // bits 127:96 of a wide record
  function automatic bit [31:0] record_counts(burst_result_t r);
    return {r.error[287:272], r.weight1, r.weight0};
  endfunction

  function automatic bit [127:0] wide_record(burst_result_t r, bit [31:0] stamp);
    return {record_counts(r), stamp, log_record(r)};
  endfunction

  function automatic bit stop_request(burst_result_t r, bit [4:0] mask);
    if (!r.fail)
      return 1'b0;
    if (r.class0 != CLASS_CLEAN && mask[r.class0 - 1])
      return 1'b1;
    if (r.class1 != CLASS_CLEAN && mask[r.class1 - 1])
      return 1'b1;
    return r.link & mask[4];
  endfunction

  function automatic bit [31:0] mask_register(bit [4:0] mask, bit [LANES-1:0] excluded);
    bit [31:0] value;
    value = 32'(mask);
    value[8 +: LANES] = excluded;
    return value;
  endfunction

  class fce_matrix;
    bit [31:0] words[MATRIX_WORDS];
    bit [7:0] columns[COLUMNS];
    bit [255:0] column_map;

    function new();
      foreach (words[k])
        words[k] = '0;
      rebuild();
    endfunction

    function void rebuild();
      column_map = '0;
      for (int j = 0; j < COLUMNS; j++) begin
        columns[j] = words[j / 4][8 * (j % 4) +: 8];
        column_map[columns[j]] = 1'b1;
      end
    endfunction

    function void set_word(int k, bit [31:0] value);
      words[k] = value;
      rebuild();
    endfunction

    function void set_column(int j, bit [7:0] value);
      words[j / 4][8 * (j % 4) +: 8] = value;
      rebuild();
    endfunction

    function void copy_from(fce_matrix other);
      words = other.words;
      rebuild();
    endfunction

    function bit [7:0] syndrome(bit [135:0] c);
      bit [7:0] s;
      s = '0;
      for (int j = 0; j < COLUMNS; j++)
        if (c[j])
          s ^= columns[j];
      return s;
    endfunction

    function bit [2:0] classify(bit [135:0] c, bit [7:0] s);
      int weight;
      weight = $countones(c);
      if (weight == 0)
        return CLASS_CLEAN;
      if (s == 0)
        return CLASS_UNDETECTED;
      if (column_map[s])
        return (weight == 1) ? CLASS_CORRECTABLE : CLASS_MISCORRECTED;
      return CLASS_DETECTED;
    endfunction

    function burst_result_t compare(bit [287:0] received, bit [287:0] expected, bit [31:0] tag);
      burst_result_t r;
      bit [135:0] c0;
      bit [135:0] c1;
      r.tag = tag;
      r.error = '0;
      r.error[271:0] = received[271:0] ^ expected[271:0];
      r.error[287:272] = received[287:272] ^ link_parity(received);
      c0 = codeword_of(r.error, 0);
      c1 = codeword_of(r.error, 1);
      r.syndrome0 = syndrome(c0);
      r.syndrome1 = syndrome(c1);
      r.class0 = classify(c0, r.syndrome0);
      r.class1 = classify(c1, r.syndrome1);
      r.link = (r.error[287:272] != 0);
      r.weight0 = 8'($countones(c0));
      r.weight1 = 8'($countones(c1));
      r.stamp_edge = 0;
      r.fail = r.link || (r.class0 != CLASS_CLEAN) || (r.class1 != CLASS_CLEAN);
      r.first_bit = '0;
      if (r.fail) begin
        for (int i = 287; i >= 0; i--)
          if (r.error[i])
            r.first_bit = 9'(i);
      end
      return r;
    endfunction
  endclass

  class fce_lane_model;
    bit [15:0] counter[ENTRIES][4];
    burst_result_t record[LOG_SLOTS];
    bit [7:0] log_head;
    int log_count;
    bit [15:0] log_dropped;

    function new();
      clear_counters();
      clear_log();
      foreach (record[i])
        record[i] = '{default: '0};
    endfunction

    function void clear_counters();
      foreach (counter[e, c])
        counter[e][c] = '0;
    endfunction

    // emptying a log also returns its slot pointer to 0
    function void clear_log();
      log_head = '0;
      log_count = 0;
      log_dropped = '0;
    endfunction

    function void count_burst(burst_result_t r);
      bit [5:0] entry;
      bit [2:0] classes[2];
      entry = r.tag[5:0];
      classes[0] = r.class0;
      classes[1] = r.class1;
      foreach (classes[i])
        if (classes[i] != CLASS_CLEAN && counter[entry][classes[i] - 1] != 16'hffff)
          counter[entry][classes[i] - 1]++;
    endfunction

    function void log_burst(burst_result_t r);
      if (!r.fail)
        return;
      if (log_count == LOG_SLOTS) begin
        if (log_dropped != 16'hffff)
          log_dropped++;
        return;
      end
      record[8'(log_head + log_count)] = r;
      log_count++;
    endfunction

    function void pop(bit [7:0] slot);
      if (log_count > 0 && slot == log_head) begin
        log_head++;
        log_count--;
      end
    endfunction

    function bit [63:0] oldest();
      return (log_count > 0) ? log_record(record[log_head]) : 64'h0;
    endfunction

    function bit [31:0] oldest_counts();
      return (log_count > 0) ? record_counts(record[log_head]) : 32'h0;
    endfunction

    function bit [31:0] log_status();
      return {8'h00, log_head, 7'h00, 9'(log_count)};
    endfunction
  endclass

  // One state of the stop unit. Requests judged at edge 4 are counted at
  // the next edge.
  class fce_stop_state;
    bit flag;
    bit [LANES-1:0] lanes;
    bit [15:0] count;
    bit [15:0] limit;
    bit [4:0] mask;
    bit [LANES-1:0] excluded;
    bit [LANES-1:0] judged;
    bit [LANES-1:0] pending;
    bit acted;
    bit [31:0] held[$];

    function new();
      reset();
    endfunction

    function void reset();
      flag = 1'b0;
      lanes = '0;
      count = '0;
      limit = 16'd1;
      mask = '0;
      excluded = '0;
      judged = '0;
      pending = '0;
      acted = 1'b0;
      held.delete();
    endfunction

    function fce_stop_state copy();
      fce_stop_state other;
      other = new();
      other.flag = flag;
      other.lanes = lanes;
      other.count = count;
      other.limit = limit;
      other.mask = mask;
      other.excluded = excluded;
      other.judged = judged;
      other.pending = pending;
      other.acted = acted;
      other.held = held;
      return other;
    endfunction

    function bit [127:0] key();
      return 128'({acted, flag, 8'(lanes), count, limit, mask, 8'(excluded), 8'(judged), 8'(pending)});
    endfunction

    function void clear();
      flag = 1'b0;
      lanes = '0;
      count = '0;
    endfunction

    // a limit of 0 acts as 1
    function void count_requests(bit [LANES-1:0] requests);
      int total;
      if (requests == 0)
        return;
      total = int'(count) + $countones(requests);
      count = (total > int'(STOP_COUNT_MAX)) ? STOP_COUNT_MAX : 16'(total);
      lanes |= requests;
      if (count >= ((limit == 0) ? 16'd1 : limit))
        flag = 1'b1;
    endfunction

    function void write(stop_write_t kind, bit [31:0] data);
      case (kind)
        STOP_WRITE_CLEAR: clear();
        STOP_WRITE_LIMIT: limit = data[15:0];
        STOP_WRITE_MASK: begin
          mask = data[4:0];
          excluded = data[8 +: LANES];
        end
        default: ;
      endcase
    endfunction

    function bit [31:0] register(bit [15:0] addr);
      case (addr)
        ADDR_STOP_STATUS: return {16'h0, 8'(lanes), 7'h0, flag};
        ADDR_STOP_LIMIT: return 32'(limit);
        ADDR_STOP_COUNT: return 32'(count);
        default: return mask_register(mask, excluded);
      endcase
    endfunction

    function bit holds(bit [31:0] value);
      foreach (held[i])
        if (held[i] == value)
          return 1'b1;
      return 1'b0;
    endfunction
  endclass

  // One load of TIME, which holds value after the edge at which the load acted.
  // Each entry of edges is an edge at which it may have acted, and TIME_NEVER
  // stands for a write that a register-port reset may have cut before it acted.
  class fce_time_load;
    bit [31:0] value;
    longint edges[$];
  endclass

  class fce_model;
    fce_matrix matrix;
    bit [31:0] lane_copy[LANES][MATRIX_WORDS];
    bit [MATRIX_WORDS-1:0] written;
    bit [LANES-1:0] lane_enable;
    bit [LANES-1:0] lane_busy;
    bit [4:0] stop_mask;
    bit [LANES-1:0] stop_excluded;
    bit [3:0] error_flags;
    fce_stop_state stop_states[$];
    stop_write_t stop_write_kind;
    bit [31:0] stop_write_data;
    bit stop_reading;
    bit [15:0] stop_read_addr;
    fce_lane_model lane[LANES];
    fce_time_load time_loads[$];

    function new();
      matrix = new();
      foreach (lane[i])
        lane[i] = new();
      foreach (lane_copy[l, k])
        lane_copy[l][k] = '0;
      core_reset();
    endfunction

    // the matrix copies keep their contents
    function void core_reset();
      fce_stop_state state;
      written = '0;
      lane_enable = '0;
      lane_busy = '0;
      stop_mask = '0;
      stop_excluded = '0;
      error_flags = '0;
      state = new();
      stop_states.delete();
      stop_states.push_back(state);
      stop_write_kind = STOP_WRITE_NONE;
      if (stop_reading)
        stop_states[0].held.push_back(stop_states[0].register(stop_read_addr));
      foreach (lane[i]) begin
        lane[i].clear_counters();
        lane[i].clear_log();
      end
      time_restart(TIME_NEVER);
    endfunction

    // time stamps

    function void time_restart(longint zero_edge);
      time_loads.delete();
      time_load(32'h0, zero_edge, zero_edge, 1'b0);
    endfunction

    function void time_load(bit [31:0] value, longint first, longint last, bit maybe_never);
      fce_time_load load;
      load = new();
      load.value = value;
      if (first == TIME_NEVER)
        load.edges.push_back(TIME_NEVER);
      else
        for (longint e = first; e <= last; e++)
          load.edges.push_back(e);
      if (maybe_never)
        load.edges.push_back(TIME_NEVER);
      time_loads.push_back(load);
    endfunction

    // can TIME hold value after edge k, under loads 0 to j
    function bit time_fits(int j, longint k, bit [31:0] value);
      bit later;
      if (j < 0)
        return 1'b0;
      later = 1'b0;
      foreach (time_loads[j].edges[i]) begin
        if (time_loads[j].edges[i] > k)
          later = 1'b1;
        else if (time_loads[j].value + 32'(k - time_loads[j].edges[i]) == value)
          return 1'b1;
      end
      return later && time_fits(j - 1, k, value);
    endfunction

    function void time_narrow(int j, longint k, bit [31:0] value);
      longint kept[$];
      bit lower;
      bit acted;
      if (j < 0)
        return;
      lower = time_fits(j - 1, k, value);
      acted = 1'b0;
      foreach (time_loads[j].edges[i]) begin
        if (time_loads[j].edges[i] > k) begin
          if (lower)
            kept.push_back(time_loads[j].edges[i]);
        end else if (time_loads[j].value + 32'(k - time_loads[j].edges[i]) == value) begin
          kept.push_back(time_loads[j].edges[i]);
          acted = 1'b1;
        end
      end
      time_loads[j].edges = kept;
      if (!acted)
        time_narrow(j - 1, k, value);
    endfunction

    // TIME seen as value after one of the edges first to last; keeps the
    // load edges that allow it
    function bit time_observe(longint first, longint last, bit [31:0] value);
      longint kept[$];
      longint e;
      bit found;
      int top;
      top = time_loads.size() - 1;
      if (first == last) begin
        if (!time_fits(top, first, value))
          return 1'b0;
        time_narrow(top, first, value);
        return 1'b1;
      end
      foreach (time_loads[top].edges[i]) begin
        e = time_loads[top].edges[i];
        found = 1'b0;
        for (longint k = first; k <= last && !found; k++)
          if (e <= k)
            found = (time_loads[top].value + 32'(k - e) == value);
          else
            found = time_fits(top - 1, k, value);
        if (found)
          kept.push_back(e);
      end
      if (kept.size() == 0)
        return 1'b0;
      time_loads[top].edges = kept;
      return 1'b1;
    endfunction

    // value after edge k with every load at its earliest or latest edge
    function bit [31:0] time_value(longint k, bit latest);
      longint e;
      for (int j = time_loads.size() - 1; j >= 0; j--) begin
        e = latest ? time_loads[j].edges[$] : time_loads[j].edges[0];
        if (latest && e == TIME_NEVER && time_loads[j].edges.size() > 1)
          e = time_loads[j].edges[time_loads[j].edges.size() - 2];
        if (e <= k)
          return time_loads[j].value + 32'(k - e);
      end
      return '0;
    endfunction

    function string time_text(longint first, longint last);
      bit [31:0] low;
      bit [31:0] high;
      low = time_value(first, 1'b1);
      high = time_value(last, 1'b0);
      if (first == last && low == high)
        return $sformatf("%h", low);
      return $sformatf("%h to %h", low, high);
    endfunction

    function bit time_resolved();
      return time_loads[$].edges.size() == 1;
    endfunction

    function bit stamp_observe(int l, bit [31:0] value);
      longint k;
      if (lane[l].log_count == 0)
        return value == 0;
      k = lane[l].record[lane[l].log_head].stamp_edge;
      return time_observe(k, k, value);
    endfunction

    function string stamp_text(int l);
      if (lane[l].log_count == 0)
        return "00000000";
      return time_text(lane[l].record[lane[l].log_head].stamp_edge, lane[l].record[lane[l].log_head].stamp_edge);
    endfunction

    // one word of lane l's oldest record against the model, with its expected text
    function bit record_word_fits(int l, bit [7:0] offset, bit [31:0] rdata, output string expected);
      bit [31:0] value;
      case (offset)
        LOG_RECORD_LO: value = lane[l].oldest()[31:0];
        LOG_RECORD_HI: value = lane[l].oldest()[63:32];
        LOG_RECORD_COUNT: value = lane[l].oldest_counts();
        default: begin
          expected = stamp_text(l);
          return stamp_observe(l, rdata);
        end
      endcase
      expected = $sformatf("%h", value);
      return rdata == value;
    endfunction

    function bit matrix_complete();
      return &written;
    endfunction

    function burst_result_t compare(bit [287:0] received, bit [287:0] expected, bit [31:0] tag);
      return matrix.compare(received, expected, tag);
    endfunction

    function void accept_burst(int l, burst_result_t r);
      lane[l].count_burst(r);
      lane[l].log_burst(r);
    endfunction

    // The stop unit is kept as the set of states that the host cannot tell
    // apart. A write to it acts at a core edge that the host cannot see, so
    // every edge of the access leaves its own state, and fail_stop and the
    // reads then rule states out.

    function void judge_stop(int l, burst_result_t r);
      foreach (stop_states[i])
        if (!stop_states[i].excluded[l] && stop_request(r, stop_states[i].mask))
          stop_states[i].judged[l] = 1'b1;
    endfunction

    function bit lane_request(int l, burst_result_t r);
      return !stop_excluded[l] && stop_request(r, stop_mask);
    endfunction

    function void merge_stop_states();
      fce_stop_state kept[bit [127:0]];
      fce_stop_state merged[$];
      bit [127:0] k;
      if (stop_states.size() < 2)
        return;
      foreach (stop_states[i]) begin
        k = stop_states[i].key();
        if (kept.exists(k)) begin
          foreach (stop_states[i].held[v])
            if (!kept[k].holds(stop_states[i].held[v]))
              kept[k].held.push_back(stop_states[i].held[v]);
        end else begin
          kept[k] = stop_states[i];
          merged.push_back(stop_states[i]);
        end
      end
      stop_states = merged;
    endfunction

    // one core edge outside the core reset
    function void stop_edge();
      fce_stop_state next[$];
      fce_stop_state forked;
      bit [31:0] value;
      foreach (stop_states[i]) begin
        if (stop_write_kind != STOP_WRITE_NONE && !stop_states[i].acted) begin
          forked = stop_states[i].copy();
          forked.acted = 1'b1;
          if (stop_write_kind == STOP_WRITE_CLEAR) begin
            forked.clear();
            forked.count_requests(forked.pending);
          end else begin
            forked.count_requests(forked.pending);
            forked.write(stop_write_kind, stop_write_data);
          end
          next.push_back(forked);
        end
        stop_states[i].count_requests(stop_states[i].pending);
        next.push_back(stop_states[i]);
      end
      foreach (next[i]) begin
        next[i].pending = next[i].judged;
        next[i].judged = '0;
        if (stop_reading) begin
          value = next[i].register(stop_read_addr);
          if (next[i].held.size() == 0 || next[i].held[$] != value)
            next[i].held.push_back(value);
        end
      end
      stop_states = next;
      merge_stop_states();
    endfunction

    // keeps the states that show fail_stop as seen, or all if none does
    function bit stop_observe(bit seen);
      fce_stop_state kept[$];
      foreach (stop_states[i])
        if (stop_states[i].flag == seen)
          kept.push_back(stop_states[i]);
      if (kept.size() == 0)
        return 1'b0;
      stop_states = kept;
      return 1'b1;
    endfunction

    function bit stop_flag();
      return stop_states[0].flag;
    endfunction

    function bit stop_known(bit [15:0] addr);
      foreach (stop_states[i])
        if (stop_states[i].register(addr) != stop_states[0].register(addr))
          return 1'b0;
      return 1'b1;
    endfunction

    function stop_write_t stop_write_of(bit [15:0] addr, bit [31:0] data);
      case (addr)
        ADDR_STOP_STATUS: return data[0] ? STOP_WRITE_CLEAR : STOP_WRITE_NONE;
        ADDR_STOP_LIMIT: return STOP_WRITE_LIMIT;
        ADDR_STOP_MASK: return STOP_WRITE_MASK;
        default: return STOP_WRITE_NONE;
      endcase
    endfunction

    function bit is_stop_register(bit [15:0] addr);
      return addr == ADDR_STOP_STATUS || addr == ADDR_STOP_LIMIT || addr == ADDR_STOP_COUNT;
    endfunction

    function void stop_write_open(stop_write_t kind, bit [31:0] data);
      stop_write_kind = kind;
      stop_write_data = data;
      foreach (stop_states[i])
        stop_states[i].acted = 1'b0;
    endfunction

    // The access has been acknowledged, so the write has acted. Where no
    // state allows that, the write is applied now and 0 is returned.
    function bit stop_write_close();
      fce_stop_state kept[$];
      bit found;
      foreach (stop_states[i])
        if (stop_states[i].acted)
          kept.push_back(stop_states[i]);
      found = kept.size() > 0;
      if (found)
        stop_states = kept;
      else
        foreach (stop_states[i])
          stop_states[i].write(stop_write_kind, stop_write_data);
      if (stop_write_kind == STOP_WRITE_MASK) begin
        stop_mask = stop_write_data[4:0];
        stop_excluded = stop_write_data[8 +: LANES];
      end
      stop_write_end();
      return found;
    endfunction

    // a write cut by the register-port reset may have acted or not
    function void stop_write_cut();
      stop_write_end();
    endfunction

    function void stop_write_end();
      stop_write_kind = STOP_WRITE_NONE;
      foreach (stop_states[i])
        stop_states[i].acted = 1'b0;
      merge_stop_states();
    endfunction

    function void stop_read_open(bit [15:0] addr);
      stop_reading = 1'b1;
      stop_read_addr = addr;
      foreach (stop_states[i]) begin
        stop_states[i].held.delete();
        stop_states[i].held.push_back(stop_states[i].register(addr));
      end
    endfunction

    // keeps the states that held the value read at some edge of the access
    function bit stop_read_close(bit [31:0] rdata);
      fce_stop_state kept[$];
      foreach (stop_states[i]) begin
        if (stop_states[i].holds(rdata))
          kept.push_back(stop_states[i]);
        stop_states[i].held.delete();
      end
      stop_reading = 1'b0;
      if (kept.size() == 0)
        return 1'b0;
      stop_states = kept;
      merge_stop_states();
      return 1'b1;
    endfunction

    function string stop_values(bit [15:0] addr);
      string text;
      bit [31:0] values[$];
      bit found;
      text = "";
      foreach (stop_states[i])
        foreach (stop_states[i].held[v]) begin
          found = 1'b0;
          foreach (values[k])
            if (values[k] == stop_states[i].held[v])
              found = 1'b1;
          if (!found)
            values.push_back(stop_states[i].held[v]);
        end
      foreach (values[k])
        if (k < 8)
          text = {text, (k > 0) ? " " : "", $sformatf("%h", values[k])};
      if (values.size() > 8)
        text = {text, $sformatf(" and %0d more", values.size() - 8)};
      return text;
    endfunction

    function bit is_mapped(bit we, bit [15:0] addr);
      bit [3:0] region;
      int l;
      bit [7:0] offset;
      region = addr[15:12];
      l = int'(addr[11:8]);
      offset = addr[7:0];
      case (region)
        4'h0: begin
          if (addr[11:0] > (WIDE ? 12'h009 : 12'h008))
            return 1'b0;
          if (we && (addr == ADDR_STATUS || addr == ADDR_CONFIG || addr == ADDR_STOP_COUNT))
            return 1'b0;
          return 1'b1;
        end
        4'h1: return (offset < MATRIX_WORDS) && (we || l < LANES);
        4'h2: return !we && l < LANES;
        4'h3: begin
          if (l >= LANES || offset > (WIDE ? LOG_RECORD_COUNT : LOG_POP))
            return 1'b0;
          return we ? (offset == LOG_POP) : 1'b1;
        end
        default: return 1'b0;
      endcase
    endfunction

    function bit [31:0] status();
      bit [31:0] value;
      value = '0;
      value[0] = matrix_complete();
      value[8 +: LANES] = lane_enable;
      value[16 +: LANES] = lane_busy;
      return value;
    endfunction

    // read value in a quiet moment, setting ERROR[2] when unmapped
    function bit [31:0] read_register(bit [15:0] addr);
      int l;
      bit [7:0] offset;
      l = int'(addr[11:8]);
      offset = addr[7:0];
      if (!is_mapped(1'b0, addr)) begin
        error_flags[ERROR_UNMAPPED] = 1'b1;
        return '0;
      end
      case (addr[15:12])
        4'h0: begin
          case (addr)
            ADDR_LANE_ENABLE: return 32'(lane_enable);
            ADDR_STOP_MASK: return mask_register(stop_mask, stop_excluded);
            ADDR_STOP_STATUS: return stop_states[0].register(addr);
            ADDR_STOP_LIMIT: return stop_states[0].register(addr);
            ADDR_STOP_COUNT: return stop_states[0].register(addr);
            ADDR_STATUS: return status();
            ADDR_ERROR: return 32'(error_flags);
            ADDR_CONFIG: return WIDE ? 32'(LANES) | 32'h10 : 32'(LANES);
            default: return '0;
          endcase
        end
        4'h1: return lane_copy[l][offset];
        4'h2: return 32'(lane[l].counter[offset[7:2]][offset[1:0]]);
        default: begin
          case (offset)
            LOG_STATUS: return lane[l].log_status();
            LOG_DROPPED: return 32'(lane[l].log_dropped);
            LOG_RECORD_LO: return lane[l].oldest()[31:0];
            LOG_RECORD_HI: return lane[l].oldest()[63:32];
            LOG_RECORD_STAMP: return (lane[l].log_count > 0) ? time_value(lane[l].record[lane[l].log_head].stamp_edge, 1'b0) : '0;
            LOG_RECORD_COUNT: return lane[l].oldest_counts();
            default: return '0;
          endcase
        end
      endcase
    endfunction

    // outcome of a write, applied at its acknowledge
    function void write_register(bit [15:0] addr, bit [31:0] data);
      int l;
      bit [7:0] offset;
      bit [LANES-1:0] named;
      l = int'(addr[11:8]);
      offset = addr[7:0];
      if (!is_mapped(1'b1, addr)) begin
        error_flags[ERROR_UNMAPPED] = 1'b1;
        return;
      end
      case (addr[15:12])
        4'h0: begin
          case (addr)
            ADDR_LANE_ENABLE: begin
              if (data[LANES-1:0] != 0 && !matrix_complete())
                error_flags[ERROR_ENABLE_REFUSED] = 1'b1;
              else
                lane_enable = data[LANES-1:0];
            end
            ADDR_STOP_MASK: begin
              stop_mask = data[4:0];
              stop_excluded = data[8 +: LANES];
              foreach (stop_states[i])
                stop_states[i].write(STOP_WRITE_MASK, data);
            end
            ADDR_STOP_STATUS: begin
              if (data[0])
                foreach (stop_states[i])
                  stop_states[i].write(STOP_WRITE_CLEAR, data);
            end
            ADDR_STOP_LIMIT: begin
              foreach (stop_states[i])
                stop_states[i].write(STOP_WRITE_LIMIT, data);
            end
            ADDR_ERROR: error_flags &= ~data[3:0];
            ADDR_CLEAR: begin
              named = data[LANES-1:0] | data[8 +: LANES];
              if ((named & (lane_enable | lane_busy)) != 0)
                error_flags[ERROR_CLEAR_REFUSED] = 1'b1;
              else begin
                for (int i = 0; i < LANES; i++) begin
                  if (data[8 + i])
                    lane[i].clear_log();
                  if (data[i])
                    lane[i].clear_counters();
                end
              end
            end
            default: ;
          endcase
        end
        4'h1: begin
          if ((lane_enable | lane_busy) != 0)
            error_flags[ERROR_MATRIX_REFUSED] = 1'b1;
          else begin
            for (int i = 0; i < LANES; i++)
              lane_copy[i][offset] = data;
            written[offset] = 1'b1;
            matrix.set_word(offset, data);
          end
        end
        default: lane[l].pop(data[7:0]);
      endcase
    endfunction
  endclass

endpackage
