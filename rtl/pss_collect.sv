module pss_collect (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              search_start,
  input  logic [15:0]       last_offset,
  input  logic [3:0]        res_vld,
  input  logic [3:0]        res_sop,
  input  logic [3:0][127:0] res_data,
  output logic              cand_vld,
  output logic              cand_last,
  output logic [17:0]       cand_metric,
  output logic [15:0]       cand_offset,
  output logic [1:0]        cand_root,
  output logic [3:0]        cand_f
);

  localparam int LANES = pss_pkg::LANES_PER_CARRIER;
  localparam int MAG_W = pss_pkg::MAG_W;
  localparam int SUM_W = pss_pkg::SUM_W;
  localparam int LAST_BEAT = pss_pkg::RESULT_BEATS - 1;

  logic [3:0]             capture_vld_q;
  logic                   capture_sop_q;
  logic [3:0]             carry_vld_q;
  logic                   carry_sop_q;
  logic [3:0][127:0]      carry_data;
  logic [3:0]             capture_gclk;
  logic [3:0]             carry_gclk;
  logic                   sum_gclk;
  logic                   pick_gclk;
  logic                   best_gclk;
  logic [7:0][17:0]       sum_next;
  logic                   sum_vld_q;
  logic [2:0]             sum_beat_q;
  logic [7:0][17:0]       sum_q;
  logic [1:0][17:0]       half_metric;
  logic [1:0][2:0]        half_bin;
  logic                   pick_vld_q;
  logic [2:0]             pick_beat_q;
  logic [1:0][17:0]       pick_metric_q;
  logic [1:0][2:0]        pick_bin_q;
  logic [17:0]            beat_metric;
  logic [2:0]             beat_bin;
  logic [1:0]             beat_root;
  logic                   beat_pass;
  logic [3:0]             beat_f;
  logic                   beat_wins;
  logic [17:0]            best_metric_q;
  logic [1:0]             best_root_q;
  logic [3:0]             best_f_q;
  logic                   cand_vld_q;
  logic [15:0]            offset_q;

  // capture at the lane pins, then one stage to the summing register;
  // both stages exist for every lane so that all four arrive together
  // the assertions wait for a first reset, since the state before it is arbitrary
  logic reset_seen_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      reset_seen_q <= 1'b1;
  end

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic [127:0] capture_q;
    logic [127:0] carry_q;

    pss_clock_gate u_capture_gate (
      .clk     (clk),
      .en      (res_vld[k] || !rst_n),
      .test_en (scan_en),
      .gclk    (capture_gclk[k])
    );

    pss_clock_gate u_carry_gate (
      .clk     (clk),
      .en      (capture_vld_q[k] || !rst_n),
      .test_en (scan_en),
      .gclk    (carry_gclk[k])
    );

    always_ff @(posedge capture_gclk[k]) begin
      capture_q <= res_data[k];
    end

    always_ff @(posedge carry_gclk[k]) begin
      carry_q <= capture_q;
    end

    assign carry_data[k] = carry_q;

    // a result leaves the lane in cycle 0 and is summed at the end of cycle 2
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen_q !== 1'b1) sum_vld_q == $past(res_vld[k], 3))
      else $error("lane %0d result missed the summing register", k);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_vld_q <= '0;
      capture_sop_q <= 1'b0;
      carry_vld_q <= '0;
      carry_sop_q <= 1'b0;
    end else begin
      capture_vld_q <= res_vld;
      capture_sop_q <= res_sop[0];
      carry_vld_q <= capture_vld_q;
      carry_sop_q <= capture_sop_q;
    end
  end

  // four-antenna sums
  for (genvar m = 0; m < 8; m++) begin : g_sum
    assign sum_next[m] = SUM_W'(carry_data[0][MAG_W*m +: MAG_W])
                       + SUM_W'(carry_data[1][MAG_W*m +: MAG_W])
                       + SUM_W'(carry_data[2][MAG_W*m +: MAG_W])
                       + SUM_W'(carry_data[3][MAG_W*m +: MAG_W]);
  end

  pss_clock_gate u_sum_gate (
    .clk     (clk),
    .en      ((&carry_vld_q) || !rst_n),
    .test_en (scan_en),
    .gclk    (sum_gclk)
  );

  always_ff @(posedge sum_gclk) begin
    sum_q <= sum_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_vld_q <= 1'b0;
      sum_beat_q <= '0;
    end else begin
      sum_vld_q <= &carry_vld_q;
      if (&carry_vld_q)
        sum_beat_q <= carry_sop_q ? 3'd0 : sum_beat_q + 3'd1;
    end
  end

  // best bin of each half; a tie keeps the lower bin
  for (genvar h = 0; h < 2; h++) begin : g_half
    logic [17:0] low_metric;
    logic [17:0] high_metric;
    logic [2:0]  low_bin;
    logic [2:0]  high_bin;

    assign low_metric = sum_q[4*h] >= sum_q[4*h+1] ? sum_q[4*h] : sum_q[4*h+1];
    assign low_bin = sum_q[4*h] >= sum_q[4*h+1] ? 3'(4*h) : 3'(4*h+1);
    assign high_metric = sum_q[4*h+2] >= sum_q[4*h+3] ? sum_q[4*h+2] : sum_q[4*h+3];
    assign high_bin = sum_q[4*h+2] >= sum_q[4*h+3] ? 3'(4*h+2) : 3'(4*h+3);
    assign half_metric[h] = low_metric >= high_metric ? low_metric : high_metric;
    assign half_bin[h] = low_metric >= high_metric ? low_bin : high_bin;
  end

  pss_clock_gate u_pick_gate (
    .clk     (clk),
    .en      (sum_vld_q || !rst_n),
    .test_en (scan_en),
    .gclk    (pick_gclk)
  );

  always_ff @(posedge pick_gclk) begin
    pick_metric_q <= half_metric;
    pick_bin_q <= half_bin;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_vld_q <= 1'b0;
      pick_beat_q <= '0;
    end else begin
      pick_vld_q <= sum_vld_q;
      pick_beat_q <= sum_beat_q;
    end
  end

  // best of the beat, then of the offset; beats arrive as (A,r0) (A,r1)
  // (A,r2) (B,r0) (B,r1) (B,r2) and hypothesis f is twice the bin plus the pass
  assign beat_metric = pick_metric_q[0] >= pick_metric_q[1] ? pick_metric_q[0] : pick_metric_q[1];
  assign beat_bin = pick_metric_q[0] >= pick_metric_q[1] ? pick_bin_q[0] : pick_bin_q[1];
  assign beat_pass = pick_beat_q >= 3'd3;
  assign beat_root = beat_pass ? 2'(pick_beat_q - 3'd3) : pick_beat_q[1:0];
  assign beat_f = {beat_bin, beat_pass};

  // higher metric wins, a tie goes to the lower root and then the lower f
  assign beat_wins = pick_beat_q == 3'd0
                  || {beat_metric, ~beat_root, ~beat_f} > {best_metric_q, ~best_root_q, ~best_f_q};

  pss_clock_gate u_best_gate (
    .clk     (clk),
    .en      ((pick_vld_q && beat_wins) || !rst_n),
    .test_en (scan_en),
    .gclk    (best_gclk)
  );

  always_ff @(posedge best_gclk) begin
    best_metric_q <= beat_metric;
    best_root_q <= beat_root;
    best_f_q <= beat_f;
  end

  // offset number counts candidates from the start of the search
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cand_vld_q <= 1'b0;
      offset_q <= '0;
    end else begin
      cand_vld_q <= pick_vld_q && pick_beat_q == 3'(LAST_BEAT);
      if (search_start)
        offset_q <= '0;
      else if (cand_vld_q)
        offset_q <= offset_q + 16'd1;
    end
  end

  assign cand_vld = cand_vld_q;
  assign cand_last = offset_q == last_offset;
  assign cand_metric = best_metric_q;
  assign cand_offset = offset_q;
  assign cand_root = best_root_q;
  assign cand_f = best_f_q;

  // the four lanes of a carrier run in lockstep
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen_q !== 1'b1) res_vld == '0 || res_vld == '1)
    else $error("lane results out of step");

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen_q !== 1'b1) res_sop == '0 || res_sop == '1)
    else $error("lane packet starts out of step");

endmodule
