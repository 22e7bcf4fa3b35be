module pss_egress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              search_start,
  input  logic [1:0]        list_done,
  output logic [3:0]        read_rank,
  input  logic [1:0]        read_valid,
  input  logic [1:0][17:0]  read_metric,
  input  logic [1:0][15:0]  read_offset,
  input  logic [1:0][1:0]   read_root,
  input  logic [1:0][3:0]   read_f,
  output logic              c_valid,
  input  logic              c_ready,
  output logic [63:0]       c_data,
  output logic              drain_start,
  output logic              drain_done
);

  logic        started_q;
  logic        start_q;
  logic        more_q;
  logic [4:0]  index_q;
  logic        fetch_vld_q;
  logic        fetch_last_q;
  logic [63:0] fetch_data_q;
  logic        skid_vld_q;
  logic        skid_last_q;
  logic [63:0] skid_data_q;
  logic        out_vld_q;
  logic        out_last_q;
  logic [63:0] out_data_q;
  logic        shown_q;
  logic        done_q;
  logic        carrier;
  logic        entry_valid;
  logic [63:0] entry_word;
  logic        fetch;
  logic        pass;
  logic        out_free;

  // drain once per search, after both lists hold their last offset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      start_q <= &list_done && !started_q;
      if (search_start)
        started_q <= 1'b0;
      else if (&list_done)
        started_q <= 1'b1;
    end
  end

  // entry order: carrier 0 rank 0 to 15, then carrier 1
  assign carrier = index_q[4];
  assign read_rank = index_q[3:0];
  assign entry_valid = read_valid[carrier];

  always_comb begin
    entry_word = '0;
    entry_word[63] = entry_valid;
    entry_word[62] = carrier;
    entry_word[61:58] = read_rank;
    if (entry_valid) begin
      entry_word[57:56] = read_root[carrier];
      entry_word[55:52] = read_f[carrier];
      entry_word[51:36] = read_offset[carrier];
      entry_word[17:0] = read_metric[carrier];
    end
  end

  // the list read is registered, then handed to the port registers; a skid
  // register takes the word in flight when c_ready falls, so c_ready reaches
  // only the port side and the drain still runs at one entry a cycle
  assign pass = fetch_vld_q && !skid_vld_q;
  assign fetch = more_q && (!fetch_vld_q || pass);
  assign out_free = !out_vld_q || c_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      more_q <= 1'b0;
      index_q <= '0;
      fetch_vld_q <= 1'b0;
      fetch_last_q <= 1'b0;
    end else begin
      if (start_q) begin
        more_q <= 1'b1;
        index_q <= '0;
      end else if (fetch) begin
        more_q <= index_q != 5'd31;
        index_q <= index_q + 5'd1;
      end
      if (fetch) begin
        fetch_vld_q <= 1'b1;
        fetch_last_q <= index_q == 5'd31;
      end else if (pass) begin
        fetch_vld_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch)
      fetch_data_q <= entry_word;
  end

  // skid register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_vld_q <= 1'b0;
      skid_last_q <= 1'b0;
    end else if (out_free) begin
      skid_vld_q <= 1'b0;
    end else if (pass) begin
      skid_vld_q <= 1'b1;
      skid_last_q <= fetch_last_q;
    end
  end

  always_ff @(posedge clk) begin
    if (pass)
      skid_data_q <= fetch_data_q;
  end

  // port registers; c_data holds while c_valid waits for c_ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_vld_q <= 1'b0;
      out_last_q <= 1'b0;
      out_data_q <= '0;
      shown_q <= 1'b0;
      done_q <= 1'b0;
    end else begin
      shown_q <= out_vld_q;
      done_q <= out_vld_q && c_ready && out_last_q;
      if (out_free && skid_vld_q) begin
        out_vld_q <= 1'b1;
        out_last_q <= skid_last_q;
        out_data_q <= skid_data_q;
      end else if (out_free) begin
        out_vld_q <= pass;
        out_last_q <= fetch_last_q;
        if (pass)
          out_data_q <= fetch_data_q;
      end
    end
  end

  assign c_valid = out_vld_q;
  assign c_data = out_data_q;
  assign drain_start = out_vld_q && !shown_q;
  assign drain_done = done_q;

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) c_valid && !c_ready |=> c_valid && $stable(c_data))
    else $error("candidate word changed while stalled");

endmodule
