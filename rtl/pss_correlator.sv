module pss_correlator (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             corr_load,
  input  logic [3:0]       corr_phase,
  input  logic [15:0][6:0] win_sum,
  input  logic [15:0][6:0] win_diff,
  output logic [7:0][63:0] hold_word
);

  localparam int W = pss_pkg::CORR_WIDTH;
  localparam int PARTIALS = pss_pkg::PARTIALS;

  function automatic logic [4:0] ones(input logic [15:0] bits);
    logic [4:0] count;

    count = 5'd0;
    for (int k = 0; k < 16; k++)
      count = count + 5'(bits[k]);
    return count;
  endfunction

  function automatic logic signed [9:0] sum4(input logic [3:0][6:0] terms);
    return 10'(signed'(terms[0])) + 10'(signed'(terms[1])) + 10'(signed'(terms[2])) + 10'(signed'(terms[3]));
  endfunction

  function automatic logic signed [9:0] saturate(input logic signed [11:0] value);
    if (value > 12'sd511)
      return 10'sd511;
    if (value < -12'sd512)
      return -10'sd512;
    return value[9:0];
  endfunction

  // replica signs of partial p = 3 s + r. Each tap adds +-(I+Q) or +-(Q-I): the
  // I sum takes Q-I where the real and imaginary signs differ and is negated by
  // the imaginary sign, the Q sum takes the other term and the real sign. The
  // tables have 32 rows so that no index passes their end.
  logic [31:0][15:0] table_differ;
  logic [31:0][15:0] table_neg_i;
  logic [31:0][15:0] table_neg_q;
  logic [31:0][4:0]  table_ones_i;
  logic [31:0][4:0]  table_ones_q;

  for (genvar p = 0; p < 32; p++) begin : g_table
    if (p < PARTIALS) begin : g_partial
      localparam int BASE = 128 * (p % 3) + 16 * (p / 3);
      localparam logic [15:0] RE = pss_replica_pkg::RE_NEG[BASE +: 16];
      localparam logic [15:0] IM = pss_replica_pkg::IM_NEG[BASE +: 16];

      assign table_differ[p] = RE ^ IM;
      assign table_neg_i[p] = IM;
      assign table_neg_q[p] = RE;
      assign table_ones_i[p] = ones(IM);
      assign table_ones_q[p] = ones(RE);
    end
    else begin : g_unused
      assign table_differ[p] = 16'd0;
      assign table_neg_i[p] = 16'd0;
      assign table_neg_q[p] = 16'd0;
      assign table_ones_i[p] = 5'd0;
      assign table_ones_q[p] = 5'd0;
    end
  end

  logic                        gclk;
  logic [2:0]                  valid_q;
  logic [2:0][3:0]             tag_q;
  logic [W-1:0][15:0]          differ_q;
  logic [W-1:0][15:0]          neg_i_q;
  logic [W-1:0][15:0]          neg_q_q;
  logic [W-1:0][4:0]           ones_i_q;
  logic [W-1:0][4:0]           ones_q_q;
  logic [W-1:0][15:0][6:0]     term_i;
  logic [W-1:0][15:0][6:0]     term_q;
  logic [W-1:0][3:0][9:0]      group_i_q;
  logic [W-1:0][3:0][9:0]      group_q_q;
  logic [W-1:0][11:0]          total_i_q;
  logic [W-1:0][11:0]          total_q_q;
  logic [W-1:0][9:0]           stored_i;
  logic [W-1:0][9:0]           stored_q;
  logic [7:0][2:0][19:0]       hold_field;

  pss_clock_gate u_gate (
    .clk     (clk),
    .en      (corr_load | valid_q[0] | valid_q[1] | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n)
      valid_q <= '0;
    else
      valid_q <= {valid_q[1:0], corr_load};
  end

  always_ff @(posedge clk) begin
    tag_q <= {tag_q[1:0], corr_phase};
  end

  // replica signs for the partials of this cycle
  for (genvar j = 0; j < W; j++) begin : g_signs
    logic [4:0] index;

    assign index = 5'(corr_phase) * 5'(W) + 5'(j);

    always_ff @(posedge gclk) begin
      differ_q[j] <= table_differ[index];
      neg_i_q[j] <= table_neg_i[index];
      neg_q_q[j] <= table_neg_q[index];
      ones_i_q[j] <= table_ones_i[index];
      ones_q_q[j] <= table_ones_q[index];
    end
  end

  // adder trees, four groups of four taps, then the total. Terms are
  // inverted rather than negated, and the count of inverted terms is added
  // to the first group.
  for (genvar j = 0; j < W; j++) begin : g_tree
    for (genvar k = 0; k < 16; k++) begin : g_term
      assign term_i[j][k] = (differ_q[j][k] ? win_diff[k] : win_sum[k]) ^ {7{neg_i_q[j][k]}};
      assign term_q[j][k] = (differ_q[j][k] ? win_sum[k] : win_diff[k]) ^ {7{neg_q_q[j][k]}};
    end

    always_ff @(posedge gclk) begin
      group_i_q[j][0] <= sum4(term_i[j][3:0]) + 10'(ones_i_q[j]);
      group_q_q[j][0] <= sum4(term_q[j][3:0]) + 10'(ones_q_q[j]);
      group_i_q[j][1] <= sum4(term_i[j][7:4]);
      group_q_q[j][1] <= sum4(term_q[j][7:4]);
      group_i_q[j][2] <= sum4(term_i[j][11:8]);
      group_q_q[j][2] <= sum4(term_q[j][11:8]);
      group_i_q[j][3] <= sum4(term_i[j][15:12]);
      group_q_q[j][3] <= sum4(term_q[j][15:12]);
    end

    always_ff @(posedge gclk) begin
      total_i_q[j] <= 12'(signed'(group_i_q[j][0])) + 12'(signed'(group_i_q[j][1])) + 12'(signed'(group_i_q[j][2])) + 12'(signed'(group_i_q[j][3]));
      total_q_q[j] <= 12'(signed'(group_q_q[j][0])) + 12'(signed'(group_q_q[j][1])) + 12'(signed'(group_q_q[j][2])) + 12'(signed'(group_q_q[j][3]));
    end

    // saturation of the stored partial
    assign stored_i[j] = saturate(total_i_q[j]);
    assign stored_q[j] = saturate(total_q_q[j]);
  end

  // write holding registers, one field per root, loaded as its partial leaves
  // the saturation
  for (genvar s = 0; s < 8; s++) begin : g_hold
    for (genvar r = 0; r < 3; r++) begin : g_root
      localparam int P = 3 * s + r;
      localparam int LANE = P % W;
      localparam logic [3:0] TAG = 4'(P / W);

      logic        load;
      logic        hold_clk;
      logic [19:0] field_q;

      assign load = valid_q[2] & (tag_q[2] == TAG);

      pss_clock_gate u_gate (
        .clk     (clk),
        .en      (load | ~rst_n),
        .test_en (test_en),
        .gclk    (hold_clk)
      );

      always_ff @(posedge hold_clk) begin
        field_q <= {stored_q[LANE], stored_i[LANE]};
      end

      assign hold_field[s][r] = field_q;
    end

    assign hold_word[s] = {4'd0, hold_field[s]};
  end

endmodule
