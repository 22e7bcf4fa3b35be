module pss_ring_spine (
  input  logic             ring_clk,
  input  logic             ring_rst_n,
  input  logic             clk_up,
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ring_up,
  input  logic [31:0]      ring_i,
  output logic [31:0]      ring_o,
  output logic [7:0][31:0] lane_ring_i,
  input  logic [7:0][31:0] lane_ring_o,
  input  logic [7:0]       lane_cfg_ready,
  output logic [7:0]       cfg_ready,
  output logic             launch,
  output logic [15:0]      launch_len,
  input  logic             launch_taken,
  input  logic             busy,
  input  logic             started,
  input  logic             drain_start,
  input  logic             drain_done
);

  localparam logic [15:0] VERSION = 16'h0100;
  localparam logic [15:0] SEARCH_LEN_RESET = 16'd64;

  localparam logic [8:0] ADDR_VERSION = 9'h000;
  localparam logic [8:0] ADDR_SEARCH_LEN = 9'h001;
  localparam logic [8:0] ADDR_CONTROL = 9'h002;
  localparam logic [8:0] ADDR_STATUS = 9'h003;
  localparam logic [8:0] ADDR_LANE_READY = 9'h004;

  // node 0 acts on a frame in ring stage 1, and the frame reaches the
  // return stage (stage 34) 33 ring_clk cycles later; the count starts in
  // the cycle after the act
  localparam logic [5:0] RETURN_COUNT = 6'd32;

  // an acked START comes back with hop (0 - 9) mod 16
  localparam logic [3:0] START_RETURN_HOP = 4'(16 - pss_pkg::RING_NODES);

  // ring positions after node 0: lanes 0, 1, 2, 3, 7, 6, 5, 4
  function automatic int lane_at(input int position);
    return position < 4 ? position : 11 - position;
  endfunction

  logic [31:0]      in_q;
  logic [31:0]      node_q;
  logic [7:0][31:0] to_lane_q;
  logic [7:0][31:0] from_lane_q;
  logic [31:0]      out_q;
  logic             in_valid;
  logic             in_write;
  logic             in_ack;
  logic [3:0]       in_hop;
  logic [8:0]       in_addr;
  logic [15:0]      in_data;
  logic             act;
  logic             reg_write;
  logic             status_clear;
  logic [15:0]      read_data;
  logic [31:0]      node_next;
  logic [15:0]      search_len_q;
  logic             refused_q;
  logic             drain_seen_q;
  logic             done_seen_q;
  logic             busy_sync;
  logic             started_sync;
  logic [7:0]       lane_ready;
  logic             start_write;
  logic             refuse;
  logic             pending_q;
  logic [5:0]       return_q;
  logic             requested_q;
  logic             go;
  logic             launch_req_q;
  logic [15:0]      launch_len_q;
  logic             launch_ack_sync;
  logic             launch_req_sync;
  logic             taken_q;
  logic [7:0]       cfg_ready_q;
  logic             status_req_sync;
  logic             status_seen_q;
  logic             status_fire;
  logic             status_ack_sync;
  logic             status_req_q;
  logic [1:0]       status_data_q;
  logic             drain_pend_q;
  logic             done_pend_q;
  logic             send;
  logic             delivered;

  // ring path, 35 stages from ring_i to ring_o
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_q <= '0;
      node_q <= '0;
      to_lane_q <= '0;
      from_lane_q <= '0;
      out_q <= '0;
    end else begin
      in_q <= ring_i;
      node_q <= node_next;
      to_lane_q[0] <= node_q;
      for (int position = 1; position < 8; position++)
        to_lane_q[position] <= from_lane_q[position-1];
      for (int position = 0; position < 8; position++)
        from_lane_q[position] <= lane_ring_o[lane_at(position)];
      out_q <= from_lane_q[7];
    end
  end

  for (genvar position = 0; position < 8; position++) begin : g_hop
    assign lane_ring_i[lane_at(position)] = to_lane_q[position];
  end

  assign ring_o = out_q;

  // node 0
  assign in_valid = in_q[31];
  assign in_write = in_q[30];
  assign in_ack = in_q[29];
  assign in_hop = in_q[28:25];
  assign in_addr = in_q[24:16];
  assign in_data = in_q[15:0];
  assign act = in_valid && !in_ack && in_hop == 4'd0;
  assign reg_write = act && in_write;
  assign status_clear = reg_write && in_addr == ADDR_STATUS;

  always_comb begin
    case (in_addr)
      ADDR_VERSION:    read_data = VERSION;
      ADDR_SEARCH_LEN: read_data = search_len_q;
      ADDR_STATUS:     read_data = {11'd0, pending_q, refused_q, done_seen_q, drain_seen_q, started_sync};
      ADDR_LANE_READY: read_data = {8'd0, lane_ready};
      default:         read_data = 16'd0;
    endcase
  end

  // an idle word leaves as all zeros
  always_comb begin
    node_next = '0;
    if (in_valid) begin
      node_next = in_q;
      node_next[29] = in_ack || act;
      node_next[28:25] = in_hop - 4'd1;
      if (act && !in_write)
        node_next[15:0] = read_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      search_len_q <= SEARCH_LEN_RESET;
    else if (reg_write && in_addr == ADDR_SEARCH_LEN)
      search_len_q <= in_data;
  end

  // sticky status bits; a new event wins over a clear in the same cycle
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      refused_q <= 1'b0;
      drain_seen_q <= 1'b0;
      done_seen_q <= 1'b0;
    end else begin
      if (refuse)
        refused_q <= 1'b1;
      else if (status_clear && in_data[3])
        refused_q <= 1'b0;
      if (status_fire && status_data_q[0])
        drain_seen_q <= 1'b1;
      else if (status_clear && in_data[1])
        drain_seen_q <= 1'b0;
      if (status_fire && status_data_q[1])
        done_seen_q <= 1'b1;
      else if (status_clear && in_data[2])
        done_seen_q <= 1'b0;
    end
  end

  // live copies of the clk side: busy from the launch to the end of the drain, and started from
  // the first beat to the end of the drain, which STATUS reads as busy
  pss_sync #(.STAGES(2)) u_busy_sync (
    .clk (ring_clk),
    .d   (busy),
    .q   (busy_sync)
  );

  pss_sync #(.STAGES(2)) u_started_sync (
    .clk (ring_clk),
    .d   (started),
    .q   (started_sync)
  );

  for (genvar k = 0; k < 8; k++) begin : g_ready
    pss_sync #(.STAGES(2)) u_lane_ready_sync (
      .clk (ring_clk),
      .d   (cfg_ready_q[k]),
      .q   (lane_ready[k])
    );
  end

  // start: acked at once, refused while a search is pending, launched or running; pending holds
  // until STATUS busy (started) reads 1, so that the two never both read 0 from the START to the
  // drain, and falls only when the launched copy reads 1 as well, so that the refusal never lapses
  // however the two synchronizers resolve; a ring reset alone clears pending, and the launched
  // copy keeps refusing until the drain ends
  assign start_write = reg_write && in_addr == ADDR_CONTROL && in_data[0];
  assign refuse = start_write && (busy_sync || pending_q || search_len_q == 16'd0 || !clk_up);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      pending_q <= 1'b0;
      return_q <= '0;
      requested_q <= 1'b0;
    end else begin
      if (start_write && !refuse)
        pending_q <= 1'b1;
      else if ((started_sync && busy_sync) || !clk_up)
        pending_q <= 1'b0;
      if (start_write && !refuse)
        return_q <= RETURN_COUNT;
      else if (return_q != '0)
        return_q <= return_q - 6'd1;
      if (start_write && !refuse)
        requested_q <= 1'b0;
      else if (go)
        requested_q <= 1'b1;
    end
  end

  // the launch goes to clk when the START frame is in the return stage,
  // so every frame ahead of it has passed every lane
  assign go = pending_q && return_q == '0 && !requested_q && clk_up
           && !launch_req_q && !launch_ack_sync;

  assert property (@(posedge ring_clk) disable iff (ring_rst_n !== 1'b1)
                   return_q == 6'd1 |=> from_lane_q[7][31:29] == 3'b111
                                        && from_lane_q[7][28:25] == START_RETURN_HOP
                                        && from_lane_q[7][24:16] == ADDR_CONTROL
                                        && from_lane_q[7][0])
    else $error("START frame not in the return stage when expected");

  // launch handshake, ring side
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !clk_up)
      launch_req_q <= 1'b0;
    else if (go)
      launch_req_q <= 1'b1;
    else if (launch_ack_sync)
      launch_req_q <= 1'b0;
  end

  // the length is taken with the START, so a later write of SEARCH_LEN,
  // zero included, cannot reach a search that is already on its way
  always_ff @(posedge ring_clk) begin
    if (start_write && !refuse)
      launch_len_q <= search_len_q;
  end

  pss_sync #(.STAGES(2)) u_launch_ack_sync (
    .clk (ring_clk),
    .d   (taken_q),
    .q   (launch_ack_sync)
  );

  // launch handshake, clk side; taken has no reset, so that a request
  // that was served before a clk reset is not taken again
  pss_sync #(.STAGES(2)) u_launch_req_sync (
    .clk (clk),
    .d   (launch_req_q),
    .q   (launch_req_sync)
  );

  always_ff @(posedge clk) begin
    taken_q <= launch_req_sync && (taken_q || launch_taken);
  end

  assign launch = launch_req_sync && !taken_q;
  assign launch_len = launch_len_q;

  // lane cfg_ready at the lane pins
  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_ready_q <= '0;
    else
      cfg_ready_q <= lane_cfg_ready;
  end

  assign cfg_ready = cfg_ready_q;

  // status flags, clk side; a flag stays until the transfer that carries
  // it is acknowledged, so a ring reset in between does not lose it
  assign send = ring_up && !status_req_q && !status_ack_sync && (drain_pend_q || done_pend_q);
  assign delivered = ring_up && status_req_q && status_ack_sync;

  always_ff @(posedge clk) begin
    if (!rst_n || !ring_up)
      status_req_q <= 1'b0;
    else if (send)
      status_req_q <= 1'b1;
    else if (status_ack_sync)
      status_req_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pend_q <= 1'b0;
      done_pend_q <= 1'b0;
    end else begin
      drain_pend_q <= drain_start || (drain_pend_q && !(delivered && status_data_q[0]));
      done_pend_q <= drain_done || (done_pend_q && !(delivered && status_data_q[1]));
    end
  end

  always_ff @(posedge clk) begin
    if (send)
      status_data_q <= {done_pend_q, drain_pend_q};
  end

  pss_sync #(.STAGES(2)) u_status_ack_sync (
    .clk (clk),
    .d   (status_seen_q),
    .q   (status_ack_sync)
  );

  // status flags, ring side
  pss_sync #(.STAGES(2)) u_status_req_sync (
    .clk (ring_clk),
    .d   (status_req_q),
    .q   (status_req_sync)
  );

  always_ff @(posedge ring_clk) begin
    status_seen_q <= status_req_sync;
  end

  assign status_fire = status_req_sync && !status_seen_q;

endmodule
