package fce_stimulus_pkg;
  import fce_ref_pkg::*;

  typedef struct {
    bit valid;
    bit [287:0] received;
    bit [287:0] expected;
    bit [31:0] tag;
  } burst_t;

  // fail mix in percent of bursts and relative weights of the fail kinds
  typedef struct {
    int fail_percent;
    int correctable;
    int detected;
    int miscorrected;
    int undetected;
    int link;
    int second_codeword_percent;
  } mix_t;

  function automatic bit [287:0] random_word();
    bit [287:0] word;
    for (int i = 0; i < 9; i++)
      word[32 * i +: 32] = $urandom;
    return word;
  endfunction

  function automatic mix_t workload_mix(int fail_percent);
    mix_t mix;
    mix.fail_percent = fail_percent;
    mix.correctable = 45;
    mix.detected = 15;
    mix.miscorrected = 12;
    mix.undetected = 8;
    mix.link = 20;
    mix.second_codeword_percent = 15;
    return mix;
  endfunction

  // data columns take distinct values of weight 2 or more, check columns the unit vectors
  function automatic void distinct_matrix(fce_matrix m, int multiplier, int offset);
    int values[$];
    for (int v = 1; v < 256; v++)
      if ($countones(v) > 1)
        values.push_back(v);
    for (int j = 0; j < 128; j++)
      m.words[j / 4][8 * (j % 4) +: 8] = 8'(values[(j * multiplier + offset) % values.size()]);
    for (int j = 128; j < COLUMNS; j++)
      m.words[j / 4][8 * (j % 4) +: 8] = 8'(1 << (j - 128));
    m.rebuild();
  endfunction

  // Columns 0 to 126 hold every non-zero value below 0x80 and the rest have
  // bit 7 set, so two columns on the same side always add to a third. Column
  // 126 is 0x01 and column 127 is 0x81, which keeps that pair a column too.
  function automatic void pair_matrix(fce_matrix m);
    bit [7:0] low[$];
    bit [7:0] high[$];
    int pick;
    for (int v = 2; v < 128; v++)
      low.push_back(8'(v));
    for (int v = 130; v < 256; v++)
      high.push_back(8'(v));
    for (int j = 0; j < 126; j++) begin
      pick = $urandom_range(low.size() - 1);
      m.words[j / 4][8 * (j % 4) +: 8] = low[pick];
      low.delete(pick);
    end
    m.words[31][23:16] = 8'h01;
    m.words[31][31:24] = 8'h81;
    m.words[32][7:0] = 8'h80;
    for (int j = 129; j < COLUMNS; j++) begin
      pick = $urandom_range(high.size() - 1);
      m.words[j / 4][8 * (j % 4) +: 8] = high[pick];
      high.delete(pick);
    end
    m.rebuild();
  endfunction

  class fce_stimulus;
    fce_matrix matrix;

    function new(fce_matrix matrix);
      this.matrix = matrix;
    endfunction

    function bit [135:0] single(int j);
      bit [135:0] c;
      c = '0;
      c[j] = 1'b1;
      return c;
    endfunction

    function bit [135:0] random_weight(int weight);
      bit [135:0] c;
      c = '0;
      while ($countones(c) < weight)
        c[$urandom_range(COLUMNS - 1)] = 1'b1;
      return c;
    endfunction

    // error pattern of one codeword that the matrix classes as wanted
    function bit [135:0] pattern(bit [2:0] wanted);
      bit [135:0] c;
      bit [7:0] s;
      int a;
      int b;
      if (wanted == CLASS_CLEAN)
        return '0;
      for (int attempt = 0; attempt < 400; attempt++) begin
        case (wanted)
          CLASS_CORRECTABLE: c = single($urandom_range(COLUMNS - 1));
          CLASS_UNDETECTED: begin
            a = $urandom_range(COLUMNS - 1);
            b = $urandom_range(COLUMNS - 1);
            c = single(a) | single(b);
            s = matrix.columns[a] ^ matrix.columns[b];
            for (int j = 0; j < COLUMNS; j++)
              if (j != a && j != b && matrix.columns[j] == s) begin
                c[j] = 1'b1;
                break;
              end
          end
          default: c = random_weight($urandom_range(3, 2));
        endcase
        if (matrix.classify(c, matrix.syndrome(c)) == wanted)
          return c;
      end
      $display("ERROR stimulus found no pattern of class %0d", wanted);
      return '0;
    endfunction

    function burst_t make(bit [135:0] c0, bit [135:0] c1, bit [15:0] link_flips, bit [31:0] tag);
      burst_t burst;
      bit [287:0] e;
      e = place_codewords(c0, c1);
      burst.valid = 1'b1;
      burst.tag = tag;
      burst.expected = random_word();
      burst.received = burst.expected ^ e;
      burst.received[287:272] = link_parity(burst.received) ^ link_flips;
      return burst;
    endfunction

    // failing burst whose first failing bit is position
    function burst_t make_error(int position, bit more_above, bit [31:0] tag);
      burst_t burst;
      bit [287:0] e;
      e = '0;
      e[position] = 1'b1;
      if (more_above)
        e |= random_word() & ({288{1'b1}} << position);
      burst.valid = 1'b1;
      burst.tag = tag;
      burst.expected = random_word();
      burst.received = burst.expected ^ e;
      burst.received[287:272] = link_parity(burst.received) ^ e[287:272];
      return burst;
    endfunction

    function burst_t make_classes(bit [2:0] class0, bit [2:0] class1, bit [15:0] link_flips, bit [31:0] tag);
      return make(pattern(class0), pattern(class1), link_flips, tag);
    endfunction

    function bit [15:0] random_link_flips();
      bit [15:0] flips;
      flips = '0;
      flips[$urandom_range(15)] = 1'b1;
      if ($urandom_range(3) == 0)
        flips[$urandom_range(15)] = 1'b1;
      return flips;
    endfunction

    function bit [2:0] pick_class(mix_t mix, output bit link);
      int total;
      int pick;
      link = 1'b0;
      total = mix.correctable + mix.detected + mix.miscorrected + mix.undetected + mix.link;
      pick = $urandom_range(total - 1);
      if (pick < mix.correctable)
        return CLASS_CORRECTABLE;
      pick -= mix.correctable;
      if (pick < mix.detected)
        return CLASS_DETECTED;
      pick -= mix.detected;
      if (pick < mix.miscorrected)
        return CLASS_MISCORRECTED;
      pick -= mix.miscorrected;
      if (pick < mix.undetected)
        return CLASS_UNDETECTED;
      link = 1'b1;
      return CLASS_CLEAN;
    endfunction

    // one burst of a mix, failing when must_fail is set
    function burst_t random_burst(mix_t mix, bit [31:0] tag, bit must_fail);
      bit [2:0] classes[2];
      bit link;
      bit other_link;
      int first;
      if (!must_fail && $urandom_range(99) >= mix.fail_percent)
        return make('0, '0, '0, tag);
      first = $urandom_range(1);
      classes[first] = pick_class(mix, link);
      classes[1 - first] = CLASS_CLEAN;
      if ($urandom_range(99) < mix.second_codeword_percent) begin
        classes[1 - first] = pick_class(mix, other_link);
        link |= other_link;
      end
      if (classes[0] == CLASS_CLEAN && classes[1] == CLASS_CLEAN)
        link = 1'b1;
      return make(pattern(classes[0]), pattern(classes[1]), link ? random_link_flips() : 16'h0, tag);
    endfunction
  endclass

endpackage
