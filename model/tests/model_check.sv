module model_check;

  import pss_model_pkg::*;

  localparam real PI = 3.14159265358979323846;
  localparam int STREAM = 320;
  localparam int PSS_AT = 150;
  localparam int AMPLITUDE = 14;

  int passed;
  int failed;
  logic [15:0] lfsr;

  task automatic check(input bit condition, input string name);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s", name);
    end
  endtask

  function automatic real magnitude_of(input real value);
    return (value < 0.0) ? -value : value;
  endfunction

  function automatic logic [15:0] lfsr_next(input logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  // symmetric noise in -2..2
  task automatic draw_noise(output int value);
    lfsr = lfsr_next(lfsr);
    value = int'(lfsr[0]) + int'(lfsr[1]) - int'(lfsr[2]) - int'(lfsr[3]);
  endtask

  task automatic draw_value(input int limit, output int value);
    lfsr = lfsr_next(lfsr);
    lfsr = lfsr_next(lfsr);
    value = int'(lfsr) % (2 * limit + 1) - limit;
  endtask

  function automatic real replica_part(input int root, input int m, input bit imaginary);
    logic [127:0] bits;

    bits = imaginary ? pss_replica_pkg::replica_im_neg(2'(root)) : pss_replica_pkg::replica_re_neg(2'(root));
    return bits[m] ? -1.0 : 1.0;
  endfunction

  // quantized replica of root at PSS_AT, turned by a lane phase and hypothesis f
  task automatic make_lane(input int root, input int f, input real phase, output sample_t stream [STREAM]);
    int frequency;
    real angle;
    real a;
    real b;
    int noise_i;
    int noise_q;
    int value_i;
    int value_q;

    // hypotheses 8..15 stand for negative frequency offsets
    frequency = (f < 8) ? f : f - 16;
    for (int n = 0; n < STREAM; n++) begin
      draw_noise(noise_i);
      draw_noise(noise_q);
      value_i = noise_i;
      value_q = noise_q;
      if (n >= PSS_AT && n < PSS_AT + 128) begin
        a = replica_part(root, n - PSS_AT, 1'b0);
        b = replica_part(root, n - PSS_AT, 1'b1);
        angle = 2.0 * PI * frequency * (n - PSS_AT) / 256.0 + phase;
        value_i += int'(AMPLITUDE * (a * $cos(angle) - b * $sin(angle)));
        value_q += int'(AMPLITUDE * (a * $sin(angle) + b * $cos(angle)));
      end
      stream[n].i = 6'(value_i);
      stream[n].q = 6'(value_q);
    end
  endtask

  function automatic span_t span_at(input sample_t stream [STREAM], input int offset);
    span_t span;

    for (int j = 0; j < 128; j++)
      span[j] = stream[offset + j];
    return span;
  endfunction

  task automatic check_detection(input int root, input int f);
    sample_t stream [4][STREAM];
    carrier_beats_t lanes;
    best_t best [-8:8];
    string name;

    for (int lane = 0; lane < 4; lane++)
      make_lane(root, f, 0.7 + 1.9 * lane, stream[lane]);

    for (int delta = -8; delta <= 8; delta++) begin
      for (int lane = 0; lane < 4; lane++)
        lanes[lane] = lane_result(span_at(stream[lane], PSS_AT + delta), 2'd0);
      best[delta] = carrier_best(lanes);
    end

    name = $sformatf("detect root %0d f %0d", root, f);
    $display("%s: metric %0d root %0d f %0d, neighbours %0d %0d", name, best[0].metric, best[0].root, best[0].f,
             best[-1].metric, best[1].metric);
    check(best[0].root == 2'(root), {name, " root"});
    check(best[0].f == 4'(f), {name, " f"});
    for (int delta = -8; delta <= 8; delta++)
      if (delta != 0)
        check(best[delta].metric < best[0].metric, $sformatf("%s lower at offset %0d", name, delta));
  endtask

  task automatic check_shift_path();
    sample_t stream [STREAM];
    span_t span;
    offset_words_t words [4];
    beats_t beats [4];

    make_lane(1, 3, 0.3, stream);
    span = span_at(stream, PSS_AT);
    for (int shift = 0; shift < 4; shift++) begin
      words[shift] = offset_words(span, 2'(shift));
      beats[shift] = lane_result(span, 2'(shift));
    end
    check(words[3] == words[2], "part_shift 3 words equal part_shift 2");
    check(beats[3] == beats[2], "part_shift 3 beats equal part_shift 2");
    check(words[1] != words[0], "part_shift 1 changes the words");
    for (int s = 0; s < 8; s++)
      check(words[0][s][63:60] == 4'd0, $sformatf("word %0d bits 63:60 zero", s));
    check(beats[0] == combine(words[0]), "lane_result equals combine of its words");
  endtask

  task automatic check_partial();
    window_t window;
    partial_t value;
    int expect_i;
    int expect_q;
    real a;
    real b;
    int tap_i;
    int tap_q;

    for (int trial = 0; trial < 24; trial++) begin
      expect_i = 0;
      expect_q = 0;
      for (int k = 0; k < 16; k++) begin
        draw_value(32, tap_i);
        draw_value(32, tap_q);
        if (tap_i > 31)
          tap_i = -32;
        if (tap_q > 31)
          tap_q = -32;
        window[k].i = 6'(tap_i);
        window[k].q = 6'(tap_q);
        a = replica_part(trial % 3, 16 * (trial % 8) + k, 1'b0);
        b = replica_part(trial % 3, 16 * (trial % 8) + k, 1'b1);
        expect_i += int'(a * tap_i + b * tap_q);
        expect_q += int'(a * tap_q - b * tap_i);
      end
      value = partial(window, trial % 8, trial % 3);
      check(int'(value.i) == expect_i && int'(value.q) == expect_q, $sformatf("partial trial %0d", trial));
    end

    for (int k = 0; k < 16; k++) begin
      window[k].i = -6'sd32;
      window[k].q = -6'sd32;
    end
    value = partial(window, 0, 0);
    check(int'(value.i) >= -1024 && int'(value.i) <= 1024, "partial full scale in 12 bits");
  endtask

  task automatic check_dft();
    vector_t y;
    vector_t spectrum;
    real expect_i;
    real expect_q;
    real bound;
    int value;
    int worst;

    for (int trial = 0; trial < 300; trial++) begin
      for (int s = 0; s < 8; s++) begin
        draw_value(724, value);
        y[s].i = 32'(value);
        draw_value(724, value);
        y[s].q = 32'(value);
      end
      if (trial == 0)
        y = '0;
      if (trial == 1)
        for (int s = 0; s < 8; s++) begin
          y[s].i = (s == 0) ? 724 : 0;
          y[s].q = 0;
        end
      spectrum = dft8(y);

      // only the odd spectrum see the twiddle 181/256
      bound = 1.0 + 7.6e-5 * (magnitude_of(real'(y[1].i - y[5].i)) + magnitude_of(real'(y[1].q - y[5].q))
                             + magnitude_of(real'(y[3].i - y[7].i)) + magnitude_of(real'(y[3].q - y[7].q)));
      worst = 0;
      for (int m = 0; m < 8; m++) begin
        expect_i = 0.0;
        expect_q = 0.0;
        for (int s = 0; s < 8; s++) begin
          expect_i += y[s].i * $cos(2.0 * PI * s * m / 8.0) + y[s].q * $sin(2.0 * PI * s * m / 8.0);
          expect_q += y[s].q * $cos(2.0 * PI * s * m / 8.0) - y[s].i * $sin(2.0 * PI * s * m / 8.0);
        end
        if (m % 2 == 0) begin
          if (magnitude_of(spectrum[m].i - expect_i) > 1e-6 || magnitude_of(spectrum[m].q - expect_q) > 1e-6)
            worst++;
        end else begin
          if (magnitude_of(spectrum[m].i - expect_i) > bound || magnitude_of(spectrum[m].q - expect_q) > bound)
            worst++;
        end
      end
      check(worst == 0, $sformatf("dft8 trial %0d", trial));
    end
  endtask

  task automatic check_rotate();
    stored_t field;
    value_t turned;
    real angle;
    real expect_i;
    real expect_q;
    real bound;
    int value_i;
    int value_q;
    int misses;

    misses = 0;
    for (int trial = 0; trial < 200; trial++) begin
      draw_value(512, value_i);
      draw_value(512, value_q);
      if (value_i > 511)
        value_i = -512;
      if (value_q > 511)
        value_q = -512;
      field.i = 10'(value_i);
      field.q = 10'(value_q);
      for (int s = 0; s < 8; s++) begin
        turned = rotate(field, s);
        angle = PI * s / 8.0;
        expect_i = value_i * $cos(angle) + value_q * $sin(angle);
        expect_q = value_q * $cos(angle) - value_i * $sin(angle);
        bound = 0.5 + (magnitude_of(real'(value_i)) + magnitude_of(real'(value_q))) * 0.5 / 256.0;
        if (magnitude_of(turned.i - expect_i) > bound || magnitude_of(turned.q - expect_q) > bound)
          misses++;
      end
    end
    check(misses == 0, "rotate within rounding");

    field.i = 10'sd100;
    field.q = -10'sd37;
    turned = rotate(field, 3);
    check(turned.i == ((100 * 98 - 37 * 237 + 128) >>> 8) && turned.q == ((-37 * 98 - 100 * 237 + 128) >>> 8),
          "rotate segment 3 exact");
    turned = rotate(field, 0);
    check(turned.i == 100 && turned.q == -37, "rotate segment 0 identity");
  endtask

  task automatic check_saturation();
    int cases [16][3] = '{
      '{511, 0, 511}, '{512, 0, 511}, '{-512, 0, -512}, '{-513, 0, -512},
      '{2047, 1, 511}, '{1023, 1, 511}, '{1025, 1, 511}, '{-3, 1, -2},
      '{-1, 2, -1}, '{2047, 2, 511}, '{-2047, 2, -512}, '{-2044, 2, -511},
      '{5, 3, 1}, '{-5, 3, -2}, '{-2048, 3, -512}, '{-1024, 1, -512}
    };
    logic signed [9:0] value;

    foreach (cases[index]) begin
      value = sat10(12'(cases[index][0]), 2'(cases[index][1]));
      check(int'(value) == cases[index][2],
            $sformatf("sat10(%0d, %0d) = %0d", cases[index][0], cases[index][1], int'(value)));
    end
  endtask

  task automatic check_magnitude();
    value_t value;

    value.i = -300;
    value.q = 101;
    check(magnitude(value) == 16'd350, "magnitude max plus half min");
    value.i = 7;
    value.q = -7;
    check(magnitude(value) == 16'd10, "magnitude equal parts");
    value.i = 60000;
    value.q = 20000;
    check(magnitude(value) == 16'hffff, "magnitude saturates");
  endtask

  task automatic check_best_ties();
    carrier_beats_t lanes;
    best_t best;

    lanes = '0;
    best = carrier_best(lanes);
    check(best.metric == 0 && best.root == 0 && best.f == 0, "all zero picks root 0 f 0");

    // (A,r1) bin 3 is f 6 and (B,r1) bin 2 is f 5
    lanes[0][1][16 * 3 +: 16] = 16'd40;
    lanes[2][4][16 * 2 +: 16] = 16'd40;
    best = carrier_best(lanes);
    check(best.metric == 40 && best.root == 1 && best.f == 5, "equal metric picks the lower f");

    // (A,r1) f 6 equal to (B,r1) f 15 and (A,r2) f 0
    lanes[2][4][16 * 2 +: 16] = 16'd0;
    lanes[1][2][16 * 0 +: 16] = 16'd40;
    lanes[3][4][16 * 7 +: 16] = 16'd40;
    best = carrier_best(lanes);
    check(best.metric == 40 && best.root == 1 && best.f == 6, "equal metric picks the lower root");

    // sums reach 18 bits
    for (int lane = 0; lane < 4; lane++)
      lanes[lane][5][16 * 7 +: 16] = 16'hffff;
    best = carrier_best(lanes);
    check(best.metric == 18'd262140 && best.root == 2 && best.f == 15, "four-lane sum in 18 bits");
  endtask

  function automatic entry_t entry_of(input int metric, input int offset);
    best_t best;

    best.metric = 18'(metric);
    best.root = 2'(offset % 3);
    best.f = 4'(offset % 16);
    return make_entry(best, offset);
  endfunction

  task automatic check_list(input list_t list, input int expect_offsets [16], input string name);
    bit good;

    good = 1'b1;
    for (int rank = 0; rank < 16; rank++) begin
      if (expect_offsets[rank] < 0)
        good &= !list[rank].valid;
      else
        good &= list[rank].valid && list[rank].offset == 16'(expect_offsets[rank]);
    end
    check(good, name);
  endtask

  task automatic check_peaklist();
    list_t list;
    int expect_offsets [16];
    entry_t entry;

    list = '0;
    list = peaklist_insert(list, entry_of(0, 0));
    list = peaklist_insert(list, entry_of(5, 1));
    list = peaklist_insert(list, entry_of(5, 2));
    list = peaklist_insert(list, entry_of(7, 3));
    list = peaklist_insert(list, entry_of(0, 4));
    expect_offsets = '{3, 1, 2, 0, 4, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1, -1};
    check_list(list, expect_offsets, "ties go below, zero metric above empty");

    for (int offset = 10; offset < 22; offset++)
      list = peaklist_insert(list, entry_of(1, offset));
    expect_offsets = '{3, 1, 2, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21, 0};
    check_list(list, expect_offsets, "full list drops its last entry");

    list = peaklist_insert(list, entry_of(0, 30));
    check_list(list, expect_offsets, "candidate equal to the last entry is dropped");

    list = peaklist_insert(list, entry_of(6, 31));
    expect_offsets = '{3, 31, 1, 2, 10, 11, 12, 13, 14, 15, 16, 17, 18, 19, 20, 21};
    check_list(list, expect_offsets, "insert between ranks shifts the rest");

    entry.valid = 1'b1;
    entry.metric = 18'h2abcd;
    entry.offset = 16'hbeef;
    entry.root = 2'd2;
    entry.f = 4'd9;
    check(pack_entry(entry, 1'b1, 4'd5) == {1'b1, 1'b1, 4'd5, 2'd2, 4'd9, 16'hbeef, 18'd0, 18'h2abcd}, "pack valid entry");
    entry.valid = 1'b0;
    check(pack_entry(entry, 1'b0, 4'd7) == {1'b0, 1'b0, 4'd7, 58'd0}, "pack empty entry");
  endtask

  initial begin
    passed = 0;
    failed = 0;
    lfsr = 16'hace1;

    check_detection(0, 0);
    check_detection(1, 5);
    check_detection(2, 11);
    check_detection(0, 14);
    check_detection(2, 2);
    check_detection(1, 7);
    check_shift_path();
    check_partial();
    check_dft();
    check_rotate();
    check_saturation();
    check_magnitude();
    check_best_ties();
    check_peaklist();

    if (failed != 0)
      $error("%0d passed, %0d failed", passed, failed);
    else
      $display("%0d passed, %0d failed", passed, failed);
    $finish;
  end

endmodule
