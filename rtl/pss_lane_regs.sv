module pss_lane_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [31:0] ring_i,
  output logic [31:0] ring_o,
  input  logic        search_start,
  input  logic        overrun,
  output logic        cfg_ready
);

  localparam logic [15:0] VERSION = 16'h0101;
  localparam logic [8:0]  ADDR_VERSION = 9'h000;
  localparam logic [8:0]  ADDR_CONFIG = 9'h001;
  localparam logic [8:0]  ADDR_STATUS = 9'h002;

  // ring_clk side
  logic [31:0] ring_in_q;
  logic [31:0] ring_out_q;
  logic        in_valid;
  logic        in_write;
  logic        in_ack;
  logic [3:0]  in_hop;
  logic [8:0]  in_addr;
  logic [15:0] in_data;
  logic        hit;
  logic [15:0] read_value;
  logic [31:0] out_frame;
  logic        write_config;
  logic        clear_overrun;
  logic [1:0]  config_shift_q;
  logic [1:0]  shift_hold_q;
  logic        cfg_dirty_q;
  logic        cfg_req_q;
  logic        cfg_in_sync_q;
  logic        cfg_busy;
  logic        cfg_start;
  logic        cfg_dirty_next;
  logic        overrun_q;
  logic        status_ack_q;
  logic        cfg_ack_ring;
  logic        clk_rst_n_ring;
  logic        status_req_ring;

  // clk side
  logic        cfg_req_clk;
  logic        cfg_in_sync_clk;
  logic        status_ack_clk;
  logic        cfg_ack_q;
  logic [1:0]  shift_pend_q;
  (* keep *)
  logic [1:0]  part_shift_q;
  logic        cfg_ready_q;
  logic        overrun_pend_q;
  logic        status_req_q;
  logic        status_send;

  // ring node
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_in_q <= '0;
    else
      ring_in_q <= ring_i;
  end

  assign in_valid = ring_in_q[31];
  assign in_write = ring_in_q[30];
  assign in_ack = ring_in_q[29];
  assign in_hop = ring_in_q[28:25];
  assign in_addr = ring_in_q[24:16];
  assign in_data = ring_in_q[15:0];
  assign hit = in_valid & ~in_ack & (in_hop == 4'd0);

  always_comb begin
    case (in_addr)
      ADDR_VERSION: read_value = VERSION;
      ADDR_CONFIG: read_value = {14'd0, config_shift_q};
      ADDR_STATUS: read_value = {14'd0, cfg_in_sync_q, overrun_q};
      default: read_value = 16'd0;
    endcase
  end

  // idle frames leave as all zeros
  always_comb begin
    out_frame = '0;
    if (in_valid) begin
      out_frame = ring_in_q;
      out_frame[29] = in_ack | hit;
      out_frame[28:25] = in_hop - 4'd1;
      if (hit && !in_write)
        out_frame[15:0] = read_value;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      ring_out_q <= '0;
    else
      ring_out_q <= out_frame;
  end

  assign ring_o = ring_out_q;

  // register writes
  assign write_config = hit & in_write & (in_addr == ADDR_CONFIG);
  assign clear_overrun = hit & in_write & (in_addr == ADDR_STATUS) & in_data[0];

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      config_shift_q <= 2'd0;
    else if (write_config)
      config_shift_q <= in_data[1:0];
  end

  // configuration to clk: the held copy goes over by request and acknowledge,
  // each a toggle, so one transfer takes a single round trip. A new transfer
  // starts after a write, and after a clk reset has cleared the clk copy, once
  // the clk side is out of reset and has acknowledged the last one.
  pss_sync u_sync_cfg_ack (
    .clk (ring_clk),
    .d   (cfg_ack_q),
    .q   (cfg_ack_ring)
  );

  pss_sync u_sync_clk_reset (
    .clk (ring_clk),
    .d   (rst_n),
    .q   (clk_rst_n_ring)
  );

  assign cfg_busy = cfg_req_q ^ cfg_ack_ring;
  assign cfg_start = ~cfg_busy & cfg_dirty_q & clk_rst_n_ring;
  assign cfg_dirty_next = write_config | ~clk_rst_n_ring | (cfg_dirty_q & ~cfg_start);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      cfg_dirty_q <= 1'b1;
      cfg_req_q <= 1'b0;
      cfg_in_sync_q <= 1'b0;
    end
    else begin
      cfg_dirty_q <= cfg_dirty_next;
      cfg_req_q <= cfg_req_q ^ cfg_start;
      cfg_in_sync_q <= ~cfg_dirty_next & ~cfg_busy & ~cfg_start;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      shift_hold_q <= 2'd0;
    else if (cfg_start)
      shift_hold_q <= config_shift_q;
  end

  // sticky status from clk
  pss_sync u_sync_status_req (
    .clk (ring_clk),
    .d   (status_req_q),
    .q   (status_req_ring)
  );

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      status_ack_q <= 1'b0;
      overrun_q <= 1'b0;
    end
    else begin
      status_ack_q <= status_req_ring;
      if (status_req_ring && !status_ack_q)
        overrun_q <= 1'b1;
      else if (clear_overrun)
        overrun_q <= 1'b0;
    end
  end

  // clk side of the configuration
  pss_sync u_sync_cfg_req (
    .clk (clk),
    .d   (cfg_req_q),
    .q   (cfg_req_clk)
  );

  pss_sync u_sync_cfg_in_sync (
    .clk (clk),
    .d   (cfg_in_sync_q),
    .q   (cfg_in_sync_clk)
  );

  // a ring reset clears cfg_in_sync_q, so its copy here also tells of the ring reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack_q <= 1'b0;
      shift_pend_q <= 2'd0;
    end
    else if (cfg_req_clk != cfg_ack_q) begin
      cfg_ack_q <= cfg_req_clk;
      shift_pend_q <= shift_hold_q;
    end
  end

  // part_shift is read by nothing yet, but its active copy must stay
  always_ff @(posedge clk) begin
    if (!rst_n)
      part_shift_q <= 2'd0;
    else if (search_start)
      part_shift_q <= shift_pend_q;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      cfg_ready_q <= 1'b0;
    else
      cfg_ready_q <= cfg_in_sync_clk;
  end

  assign cfg_ready = cfg_ready_q;

  // clk side of the status
  pss_sync u_sync_status_ack (
    .clk (clk),
    .d   (status_ack_q),
    .q   (status_ack_clk)
  );

  assign status_send = ~status_req_q & ~status_ack_clk & overrun_pend_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      overrun_pend_q <= 1'b0;
      status_req_q <= 1'b0;
    end
    else begin
      overrun_pend_q <= overrun | (overrun_pend_q & ~status_send);
      if (status_send)
        status_req_q <= 1'b1;
      else if (status_ack_clk)
        status_req_q <= 1'b0;
    end
  end

endmodule
