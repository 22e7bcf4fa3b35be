module pss_rotcomb (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic [7:0][63:0] rdata,
  input  logic             read_capture,
  input  logic             beat_valid,
  input  logic [1:0]       beat_root,
  input  logic             beat_pass,
  input  logic             beat_sop,
  output logic             bin_valid,
  output logic             bin_sop,
  output logic [7:0][13:0] bin_i,
  output logic [7:0][13:0] bin_q
);

  // shift-add product with a constant factor
  function automatic logic signed [21:0] scale(input logic signed [12:0] value, input int factor);
    logic signed [21:0] acc;
    int magnitude;

    acc = '0;
    magnitude = (factor < 0) ? -factor : factor;
    for (int b = 0; b < 9; b++) begin
      if (magnitude[b] && factor < 0)
        acc = acc - (22'(value) <<< b);
      else if (magnitude[b])
        acc = acc + (22'(value) <<< b);
    end
    return acc;
  endfunction

  // (181 x + 128) >>> 8
  function automatic logic signed [11:0] twiddle(input logic signed [12:0] value);
    logic signed [21:0] product;

    product = scale(value, int'(pss_replica_pkg::TWIDDLE)) + 22'sd128;
    return 12'(product >>> 8);
  endfunction

  logic              read_clk;
  logic              gclk;
  logic [7:0]        valid_q;
  logic [7:0]        sop_q;
  logic              pass_q;
  logic [7:0][59:0]  read_q;

  // read register, loaded only in the cycle after a read
  pss_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_capture | ~rst_n),
    .test_en (test_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_capture) begin
      for (int s = 0; s < 8; s++)
        read_q[s] <= rdata[s][59:0];
    end
  end

  pss_clock_gate u_gate (
    .clk     (clk),
    .en      (beat_valid | (|valid_q[6:0]) | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // stages: select, rotate (two), butterfly, twiddle (two), dft4 (two)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      sop_q <= '0;
    end
    else begin
      valid_q <= {valid_q[6:0], beat_valid};
      sop_q <= {sop_q[6:0], beat_sop};
    end
  end

  // root select
  logic signed [9:0] sel_i_q [8];
  logic signed [9:0] sel_q_q [8];

  always_ff @(posedge gclk) begin
    pass_q <= beat_pass;
    for (int s = 0; s < 8; s++) begin
      if (beat_root[1]) begin
        sel_i_q[s] <= read_q[s][49:40];
        sel_q_q[s] <= read_q[s][59:50];
      end
      else if (beat_root[0]) begin
        sel_i_q[s] <= read_q[s][29:20];
        sel_q_q[s] <= read_q[s][39:30];
      end
      else begin
        sel_i_q[s] <= read_q[s][9:0];
        sel_q_q[s] <= read_q[s][19:10];
      end
    end
  end

  // pass B rotates segment s by exp(-j pi s / 8), pass A keeps it
  logic signed [18:0] re_from_i_q [8];
  logic signed [18:0] re_from_q_q [8];
  logic signed [18:0] im_from_i_q [8];
  logic signed [18:0] im_from_q_q [8];
  logic signed [10:0] y_i_q [8];
  logic signed [10:0] y_q_q [8];

  for (genvar s = 0; s < 8; s++) begin : g_rotate
    localparam int C = int'(signed'(pss_replica_pkg::ROT_COS[10 * s +: 10]));
    localparam int S = int'(signed'(pss_replica_pkg::ROT_SIN[10 * s +: 10]));

    logic signed [12:0] in_i;
    logic signed [12:0] in_q;
    logic signed [18:0] sum_re;
    logic signed [18:0] sum_im;

    assign in_i = 13'(sel_i_q[s]);
    assign in_q = 13'(sel_q_q[s]);

    always_ff @(posedge gclk) begin
      if (pass_q) begin
        re_from_i_q[s] <= 19'(scale(in_i, C));
        re_from_q_q[s] <= 19'(scale(in_q, S) + 22'sd128);
        im_from_i_q[s] <= 19'(scale(in_i, -S));
        im_from_q_q[s] <= 19'(scale(in_q, C) + 22'sd128);
      end
      else begin
        re_from_i_q[s] <= 19'(scale(in_i, 256));
        re_from_q_q[s] <= 19'sd128;
        im_from_i_q[s] <= 19'sd0;
        im_from_q_q[s] <= 19'(scale(in_q, 256) + 22'sd128);
      end
    end

    assign sum_re = 19'(re_from_i_q[s]) + 19'(re_from_q_q[s]);
    assign sum_im = 19'(im_from_i_q[s]) + 19'(im_from_q_q[s]);

    always_ff @(posedge gclk) begin
      y_i_q[s] <= 11'(sum_re >>> 8);
      y_q_q[s] <= 11'(sum_im >>> 8);
    end
  end

  // first butterfly: a = y[s] + y[s+4], b = y[s] - y[s+4]
  logic signed [11:0] a_i_q [4];
  logic signed [11:0] a_q_q [4];
  logic signed [11:0] b_i_q [4];
  logic signed [11:0] b_q_q [4];

  always_ff @(posedge gclk) begin
    for (int s = 0; s < 4; s++) begin
      a_i_q[s] <= 12'(y_i_q[s]) + 12'(y_i_q[s + 4]);
      a_q_q[s] <= 12'(y_q_q[s]) + 12'(y_q_q[s + 4]);
      b_i_q[s] <= 12'(y_i_q[s]) - 12'(y_i_q[s + 4]);
      b_q_q[s] <= 12'(y_q_q[s]) - 12'(y_q_q[s + 4]);
    end
  end

  // odd half times W8^s: e0 = b0, e2 = -j b2, e1 and e3 through the 181 twiddle
  logic signed [11:0] a2_i_q [4];
  logic signed [11:0] a2_q_q [4];
  logic signed [11:0] e02_i_q [2];
  logic signed [11:0] e02_q_q [2];
  logic signed [12:0] e13_pre_i_q [2];
  logic signed [12:0] e13_pre_q_q [2];
  logic signed [11:0] a3_i_q [4];
  logic signed [11:0] a3_q_q [4];
  logic signed [11:0] e_i_q [4];
  logic signed [11:0] e_q_q [4];

  always_ff @(posedge gclk) begin
    for (int s = 0; s < 4; s++) begin
      a2_i_q[s] <= a_i_q[s];
      a2_q_q[s] <= a_q_q[s];
    end
    e02_i_q[0] <= b_i_q[0];
    e02_q_q[0] <= b_q_q[0];
    e02_i_q[1] <= b_q_q[2];
    e02_q_q[1] <= -b_i_q[2];
    e13_pre_i_q[0] <= 13'(b_i_q[1]) + 13'(b_q_q[1]);
    e13_pre_q_q[0] <= 13'(b_q_q[1]) - 13'(b_i_q[1]);
    e13_pre_i_q[1] <= 13'(b_q_q[3]) - 13'(b_i_q[3]);
    e13_pre_q_q[1] <= -13'(b_i_q[3]) - 13'(b_q_q[3]);
  end

  always_ff @(posedge gclk) begin
    for (int s = 0; s < 4; s++) begin
      a3_i_q[s] <= a2_i_q[s];
      a3_q_q[s] <= a2_q_q[s];
    end
    e_i_q[0] <= e02_i_q[0];
    e_q_q[0] <= e02_q_q[0];
    e_i_q[2] <= e02_i_q[1];
    e_q_q[2] <= e02_q_q[1];
    e_i_q[1] <= twiddle(e13_pre_i_q[0]);
    e_q_q[1] <= twiddle(e13_pre_q_q[0]);
    e_i_q[3] <= twiddle(e13_pre_i_q[1]);
    e_q_q[3] <= twiddle(e13_pre_q_q[1]);
  end

  // two dft4, even bins from a and odd bins from e
  logic signed [12:0] even_sum_i_q [2];
  logic signed [12:0] even_sum_q_q [2];
  logic signed [12:0] even_diff_i_q [2];
  logic signed [12:0] even_diff_q_q [2];
  logic signed [12:0] odd_sum_i_q [2];
  logic signed [12:0] odd_sum_q_q [2];
  logic signed [12:0] odd_diff_i_q [2];
  logic signed [12:0] odd_diff_q_q [2];
  logic signed [13:0] bin_i_q [8];
  logic signed [13:0] bin_q_q [8];

  always_ff @(posedge gclk) begin
    even_sum_i_q[0] <= 13'(a3_i_q[0]) + 13'(a3_i_q[2]);
    even_sum_q_q[0] <= 13'(a3_q_q[0]) + 13'(a3_q_q[2]);
    even_diff_i_q[0] <= 13'(a3_i_q[0]) - 13'(a3_i_q[2]);
    even_diff_q_q[0] <= 13'(a3_q_q[0]) - 13'(a3_q_q[2]);
    odd_sum_i_q[0] <= 13'(a3_i_q[1]) + 13'(a3_i_q[3]);
    odd_sum_q_q[0] <= 13'(a3_q_q[1]) + 13'(a3_q_q[3]);
    odd_diff_i_q[0] <= 13'(a3_i_q[1]) - 13'(a3_i_q[3]);
    odd_diff_q_q[0] <= 13'(a3_q_q[1]) - 13'(a3_q_q[3]);
    even_sum_i_q[1] <= 13'(e_i_q[0]) + 13'(e_i_q[2]);
    even_sum_q_q[1] <= 13'(e_q_q[0]) + 13'(e_q_q[2]);
    even_diff_i_q[1] <= 13'(e_i_q[0]) - 13'(e_i_q[2]);
    even_diff_q_q[1] <= 13'(e_q_q[0]) - 13'(e_q_q[2]);
    odd_sum_i_q[1] <= 13'(e_i_q[1]) + 13'(e_i_q[3]);
    odd_sum_q_q[1] <= 13'(e_q_q[1]) + 13'(e_q_q[3]);
    odd_diff_i_q[1] <= 13'(e_i_q[1]) - 13'(e_i_q[3]);
    odd_diff_q_q[1] <= 13'(e_q_q[1]) - 13'(e_q_q[3]);
  end

  // Z1 = (z0 - z2) - j (z1 - z3), Z3 = (z0 - z2) + j (z1 - z3); half h gives bins 2m + h
  always_ff @(posedge gclk) begin
    for (int h = 0; h < 2; h++) begin
      bin_i_q[h] <= 14'(even_sum_i_q[h]) + 14'(odd_sum_i_q[h]);
      bin_q_q[h] <= 14'(even_sum_q_q[h]) + 14'(odd_sum_q_q[h]);
      bin_i_q[4 + h] <= 14'(even_sum_i_q[h]) - 14'(odd_sum_i_q[h]);
      bin_q_q[4 + h] <= 14'(even_sum_q_q[h]) - 14'(odd_sum_q_q[h]);
      bin_i_q[2 + h] <= 14'(even_diff_i_q[h]) + 14'(odd_diff_q_q[h]);
      bin_q_q[2 + h] <= 14'(even_diff_q_q[h]) - 14'(odd_diff_i_q[h]);
      bin_i_q[6 + h] <= 14'(even_diff_i_q[h]) - 14'(odd_diff_q_q[h]);
      bin_q_q[6 + h] <= 14'(even_diff_q_q[h]) + 14'(odd_diff_i_q[h]);
    end
  end

  assign bin_valid = valid_q[7];
  assign bin_sop = sop_q[7];

  for (genvar m = 0; m < 8; m++) begin : g_out
    assign bin_i[m] = bin_i_q[m];
    assign bin_q[m] = bin_q_q[m];
  end

endmodule
