package pss_model_pkg;

  // sample as on smp_data: [5:0] I, [11:6] Q
  typedef struct packed {
    logic signed [5:0] q;
    logic signed [5:0] i;
  } sample_t;

  // window[k] is sample n - 15 + k, span[j] is sample t + j
  typedef sample_t [15:0] window_t;
  typedef sample_t [127:0] span_t;

  typedef struct packed {
    logic signed [11:0] q;
    logic signed [11:0] i;
  } partial_t;

  // one root's field of a bank word
  typedef struct packed {
    logic signed [9:0] q;
    logic signed [9:0] i;
  } stored_t;

  // combine values, wide enough to stay exact
  typedef struct packed {
    logic signed [31:0] q;
    logic signed [31:0] i;
  } value_t;

  typedef value_t [7:0] vector_t;
  typedef value_t [3:0] quad_t;

  // words[s] is the bank word of segment s
  typedef logic [7:0][63:0] offset_words_t;

  // beats[b] with b = 3 * pass + root
  typedef logic [5:0][127:0] beats_t;
  typedef beats_t [3:0] carrier_beats_t;

  typedef struct packed {
    logic [17:0] metric;
    logic [1:0] root;
    logic [3:0] f;
  } best_t;

  typedef struct packed {
    logic valid;
    logic [17:0] metric;
    logic [15:0] offset;
    logic [1:0] root;
    logic [3:0] f;
  } entry_t;

  // list[0] is rank 0
  typedef entry_t [15:0] list_t;

  // correlator

  function automatic partial_t partial(input window_t window, input int segment, input int root);
    logic [127:0] re_neg;
    logic [127:0] im_neg;
    int sum_i;
    int sum_q;
    int a;
    int b;
    int m;
    partial_t result;

    re_neg = pss_replica_pkg::replica_re_neg(2'(root));
    im_neg = pss_replica_pkg::replica_im_neg(2'(root));
    sum_i = 0;
    sum_q = 0;
    for (int k = 0; k < 16; k++) begin
      m = 16 * segment + k;
      a = re_neg[m] ? -1 : 1;
      b = im_neg[m] ? -1 : 1;
      sum_i += a * int'(window[k].i) + b * int'(window[k].q);
      sum_q += a * int'(window[k].q) - b * int'(window[k].i);
    end

    result.i = 12'(sum_i);
    result.q = 12'(sum_q);
    return result;
  endfunction

  function automatic logic signed [9:0] sat10(input logic signed [11:0] value, input logic [1:0] shift);
    int shifted;

    // part_shift 3 acts as 2
    shifted = int'(value) >>> ((shift == 2'd3) ? 2 : int'(shift));
    if (shifted > 511)
      return 10'sd511;
    if (shifted < -512)
      return -10'sd512;
    return 10'(shifted);
  endfunction

  function automatic stored_t store(input partial_t value, input logic [1:0] shift);
    stored_t result;

    result.i = sat10(value.i, shift);
    result.q = sat10(value.q, shift);
    return result;
  endfunction

  function automatic logic [63:0] bank_word(input window_t window, input int segment, input logic [1:0] shift);
    logic [63:0] word;

    word = '0;
    for (int root = 0; root < 3; root++)
      word[20 * root +: 20] = store(partial(window, segment, root), shift);
    return word;
  endfunction

  function automatic window_t segment_window(input span_t span, input int segment);
    window_t window;

    for (int k = 0; k < 16; k++)
      window[k] = span[16 * segment + k];
    return window;
  endfunction

  function automatic offset_words_t offset_words(input span_t span, input logic [1:0] shift);
    offset_words_t words;

    for (int segment = 0; segment < 8; segment++)
      words[segment] = bank_word(segment_window(span, segment), segment, shift);
    return words;
  endfunction

  // rotate and combine

  function automatic value_t extend(input stored_t value);
    value_t result;

    result.i = 32'(value.i);
    result.q = 32'(value.q);
    return result;
  endfunction

  function automatic value_t rotate(input stored_t value, input int segment);
    int c;
    int s;
    value_t result;

    c = int'(pss_replica_pkg::rot_cos(3'(segment)));
    s = int'(pss_replica_pkg::rot_sin(3'(segment)));
    result.i = (int'(value.i) * c + int'(value.q) * s + 128) >>> 8;
    result.q = (int'(value.q) * c - int'(value.i) * s + 128) >>> 8;
    return result;
  endfunction

  function automatic int scale_twiddle(input int value);
    return (value * int'(pss_replica_pkg::TWIDDLE) + 128) >>> 8;
  endfunction

  function automatic value_t add(input value_t x, input value_t y);
    value_t result;

    result.i = x.i + y.i;
    result.q = x.q + y.q;
    return result;
  endfunction

  function automatic value_t sub(input value_t x, input value_t y);
    value_t result;

    result.i = x.i - y.i;
    result.q = x.q - y.q;
    return result;
  endfunction

  function automatic quad_t dft4(input quad_t z);
    value_t even_sum;
    value_t odd_sum;
    value_t even_diff;
    value_t u;
    value_t v;
    quad_t result;

    even_sum = add(z[0], z[2]);
    odd_sum = add(z[1], z[3]);
    even_diff = sub(z[0], z[2]);
    u = sub(z[1], z[3]);
    v.i = u.q;
    v.q = -u.i;
    result[0] = add(even_sum, odd_sum);
    result[2] = sub(even_sum, odd_sum);
    result[1] = add(even_diff, v);
    result[3] = sub(even_diff, v);
    return result;
  endfunction

  function automatic vector_t dft8(input vector_t y);
    quad_t a;
    quad_t b;
    quad_t e;
    quad_t even_bins;
    quad_t odd_bins;
    vector_t result;

    for (int s = 0; s < 4; s++) begin
      a[s] = add(y[s], y[s + 4]);
      b[s] = sub(y[s], y[s + 4]);
    end

    // odd half times W8^s
    e[0] = b[0];
    e[1].i = scale_twiddle(b[1].i + b[1].q);
    e[1].q = scale_twiddle(b[1].q - b[1].i);
    e[2].i = b[2].q;
    e[2].q = -b[2].i;
    e[3].i = scale_twiddle(b[3].q - b[3].i);
    e[3].q = scale_twiddle(-b[3].i - b[3].q);

    even_bins = dft4(a);
    odd_bins = dft4(e);
    for (int m = 0; m < 4; m++) begin
      result[2 * m] = even_bins[m];
      result[2 * m + 1] = odd_bins[m];
    end
    return result;
  endfunction

  function automatic logic [15:0] magnitude(input value_t value);
    longint abs_i;
    longint abs_q;
    longint larger;
    longint smaller;
    longint sum;

    abs_i = (value.i < 0) ? -longint'(value.i) : longint'(value.i);
    abs_q = (value.q < 0) ? -longint'(value.q) : longint'(value.q);
    larger = (abs_i > abs_q) ? abs_i : abs_q;
    smaller = (abs_i > abs_q) ? abs_q : abs_i;
    sum = larger + (smaller >> 1);
    if (sum > 65535)
      return 16'hffff;
    return 16'(sum);
  endfunction

  // beats of one offset from its eight bank words
  function automatic beats_t combine(input offset_words_t words);
    stored_t field;
    vector_t y;
    vector_t spectrum;
    beats_t beats;

    for (int pass = 0; pass < 2; pass++) begin
      for (int root = 0; root < 3; root++) begin
        for (int s = 0; s < 8; s++) begin
          field = words[s][20 * root +: 20];
          y[s] = (pass == 0) ? extend(field) : rotate(field, s);
        end
        spectrum = dft8(y);
        for (int m = 0; m < 8; m++)
          beats[3 * pass + root][16 * m +: 16] = magnitude(spectrum[m]);
      end
    end
    return beats;
  endfunction

  function automatic beats_t lane_result(input span_t span, input logic [1:0] part_shift);
    return combine(offset_words(span, part_shift));
  endfunction

  // spine

  function automatic logic [17:0] hypothesis_sum(input carrier_beats_t lanes, input int root, input int f);
    int beat;
    int bin;
    logic [17:0] sum;

    beat = 3 * (f % 2) + root;
    bin = f / 2;
    sum = '0;
    for (int lane = 0; lane < 4; lane++)
      sum += 18'(lanes[lane][beat][16 * bin +: 16]);
    return sum;
  endfunction

  // ties go to the lowest root, then the lowest f
  function automatic best_t carrier_best(input carrier_beats_t lanes);
    logic [17:0] sum;
    best_t best;

    best = '0;
    for (int root = 0; root < 3; root++) begin
      for (int f = 0; f < 16; f++) begin
        sum = hypothesis_sum(lanes, root, f);
        if (sum > best.metric) begin
          best.metric = sum;
          best.root = 2'(root);
          best.f = 4'(f);
        end
      end
    end
    return best;
  endfunction

  function automatic entry_t make_entry(input best_t best, input int offset);
    entry_t entry;

    entry.valid = 1'b1;
    entry.metric = best.metric;
    entry.offset = 16'(offset);
    entry.root = best.root;
    entry.f = best.f;
    return entry;
  endfunction

  // a candidate goes below valid entries of equal metric and above every invalid one
  function automatic list_t peaklist_insert(input list_t list, input entry_t candidate);
    int position;
    list_t result;

    if (!candidate.valid)
      return list;

    position = 16;
    for (int rank = 15; rank >= 0; rank--)
      if (!list[rank].valid || list[rank].metric < candidate.metric)
        position = rank;

    for (int rank = 0; rank < 16; rank++) begin
      if (rank < position)
        result[rank] = list[rank];
      else if (rank == position)
        result[rank] = candidate;
      else
        result[rank] = list[rank - 1];
    end
    return result;
  endfunction

  function automatic logic [63:0] pack_entry(input entry_t entry, input logic carrier, input logic [3:0] rank);
    logic [63:0] word;

    word = '0;
    word[62] = carrier;
    word[61:58] = rank;
    if (entry.valid) begin
      word[63] = 1'b1;
      word[57:56] = entry.root;
      word[55:52] = entry.f;
      word[51:36] = entry.offset;
      word[17:0] = entry.metric;
    end
    return word;
  endfunction

endpackage
