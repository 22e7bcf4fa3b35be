module pss_peaklist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        clear,
  input  logic        cand_vld,
  input  logic        cand_last,
  input  logic [17:0] cand_metric,
  input  logic [15:0] cand_offset,
  input  logic [1:0]  cand_root,
  input  logic [3:0]  cand_f,
  input  logic [3:0]  read_rank,
  output logic        read_valid,
  output logic [17:0] read_metric,
  output logic [15:0] read_offset,
  output logic [1:0]  read_root,
  output logic [3:0]  read_f,
  output logic        done
);

  localparam int L = pss_pkg::SLOT_CYCLES;
  localparam int DEPTH = pss_pkg::LIST_DEPTH;

  logic                   insert_q;
  logic                   insert_last_q;
  logic [17:0]            new_metric_q;
  logic [15:0]            new_offset_q;
  logic [1:0]             new_root_q;
  logic [3:0]             new_f_q;
  logic                   done_q;
  logic                   new_gclk;
  logic [DEPTH-1:0]       valid_q;
  logic [DEPTH-1:0][17:0] metric_q;
  logic [DEPTH-1:0][15:0] offset_q;
  logic [DEPTH-1:0][1:0]  root_q;
  logic [DEPTH-1:0][3:0]  f_q;
  logic [DEPTH-1:0]       ge;
  logic [DEPTH-1:0]       stays;
  logic [DEPTH-1:0]       from_new;
  logic [DEPTH-1:0]       moves;
  logic [DEPTH-1:0]       above_valid;
  logic [DEPTH-1:0][17:0] above_metric;
  logic [DEPTH-1:0][15:0] above_offset;
  logic [DEPTH-1:0][1:0]  above_root;
  logic [DEPTH-1:0][3:0]  above_f;

  // candidate register, just ahead of the insertion
  pss_clock_gate u_new_gate (
    .clk     (clk),
    .en      (cand_vld || !rst_n),
    .test_en (scan_en),
    .gclk    (new_gclk)
  );

  always_ff @(posedge new_gclk) begin
    new_metric_q <= cand_metric;
    new_offset_q <= cand_offset;
    new_root_q <= cand_root;
    new_f_q <= cand_f;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      insert_q <= 1'b0;
      insert_last_q <= 1'b0;
    end else begin
      insert_q <= cand_vld;
      insert_last_q <= cand_vld && cand_last;
    end
  end

  // an entry stays where it ranks at or above the candidate; the list is
  // sorted, so the first entry that does not stay takes the candidate and
  // every one below it takes the entry above
  assign above_valid = {valid_q[DEPTH-2:0], 1'b1};
  assign above_metric = {metric_q[DEPTH-2:0], new_metric_q};
  assign above_offset = {offset_q[DEPTH-2:0], new_offset_q};
  assign above_root = {root_q[DEPTH-2:0], new_root_q};
  assign above_f = {f_q[DEPTH-2:0], new_f_q};
  assign stays = valid_q & ge;
  assign from_new = {stays[DEPTH-2:0], 1'b1};
  assign moves = {DEPTH{insert_q}} & ~stays;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic        entry_gclk;
    logic        valid_entry_q;
    logic [17:0] metric_entry_q;
    logic [15:0] offset_entry_q;
    logic [1:0]  root_entry_q;
    logic [3:0]  f_entry_q;

    assign ge[i] = metric_q[i] >= new_metric_q;

    pss_clock_gate u_entry_gate (
      .clk     (clk),
      .en      (moves[i] || clear || !rst_n),
      .test_en (scan_en),
      .gclk    (entry_gclk)
    );

    always_ff @(posedge entry_gclk) begin
      if (!rst_n || clear)
        valid_entry_q <= 1'b0;
      else
        valid_entry_q <= above_valid[i];
    end

    always_ff @(posedge entry_gclk) begin
      if (from_new[i]) begin
        metric_entry_q <= new_metric_q;
        offset_entry_q <= new_offset_q;
        root_entry_q <= new_root_q;
        f_entry_q <= new_f_q;
      end else begin
        metric_entry_q <= above_metric[i];
        offset_entry_q <= above_offset[i];
        root_entry_q <= above_root[i];
        f_entry_q <= above_f[i];
      end
    end

    assign valid_q[i] = valid_entry_q;
    assign metric_q[i] = metric_entry_q;
    assign offset_q[i] = offset_entry_q;
    assign root_q[i] = root_entry_q;
    assign f_q[i] = f_entry_q;
  end

  // last offset of the search is in
  always_ff @(posedge clk) begin
    if (!rst_n || clear)
      done_q <= 1'b0;
    else if (insert_last_q)
      done_q <= 1'b1;
  end

  assign done = done_q;

  // read port for the drain
  assign read_valid = valid_q[read_rank];
  assign read_metric = metric_q[read_rank];
  assign read_offset = offset_q[read_rank];
  assign read_root = root_q[read_rank];
  assign read_f = f_q[read_rank];

  // at most one insertion per slot
  for (genvar gap = 1; gap < L; gap++) begin : g_insert_gap
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) insert_q |-> !$past(insert_q, gap))
      else $error("second insertion %0d cycles after the last", gap);
  end

endmodule
