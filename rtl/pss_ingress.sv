module pss_ingress (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        s_valid,
  output logic        s_ready,
  input  logic [95:0] s_data,
  input  logic        launch,
  input  logic [15:0] launch_len,
  output logic        launch_taken,
  input  logic [7:0]  cfg_ready,
  input  logic        drain_done,
  output logic        busy,
  output logic        started,
  output logic        search_start,
  output logic [15:0] last_offset,
  output logic        smp_vld,
  output logic        smp_first,
  output logic [95:0] smp_data
);

  localparam int L = pss_pkg::SLOT_CYCLES;

  logic        valid_q;
  logic [95:0] data_q;
  logic        offered_q;
  logic        busy_q;
  logic        started_q;
  logic        start_q;
  logic [15:0] last_offset_q;
  logic [16:0] beats_left_q;
  logic        first_q;
  logic [3:0]  wait_q;
  logic        ready_q;
  logic        start;
  logic        beat;
  logic        take;
  logic        more;

  // port registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      offered_q <= 1'b0;
    end else begin
      valid_q <= s_valid;
      offered_q <= ready_q;
    end
  end

  always_ff @(posedge clk) begin
    data_q <= s_data;
  end

  assign beat = valid_q && offered_q;

  // search control; a launch waits for every lane's cfg_ready. busy_q holds from the launch to the
  // end of the drain, so that no second launch is taken meanwhile; started_q holds from the first
  // beat, which carries smp_first to the lanes, to the end of the drain, and is STATUS busy
  assign start = launch && &cfg_ready && !busy_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= 1'b0;
      started_q <= 1'b0;
      start_q <= 1'b0;
    end else begin
      start_q <= start;
      if (start)
        busy_q <= 1'b1;
      else if (drain_done)
        busy_q <= 1'b0;
      if (drain_done)
        started_q <= 1'b0;
      else if (smp_first)
        started_q <= 1'b1;
    end
  end

  // the length is held on the ring side until this launch is taken
  always_ff @(posedge clk) begin
    if (!rst_n)
      last_offset_q <= '0;
    else if (start)
      last_offset_q <= launch_len - 16'd1;
  end

  // beats still to take, and the first of the search
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_left_q <= '0;
      first_q <= 1'b0;
    end else if (start) begin
      beats_left_q <= {1'b0, launch_len} + 17'd128;
      first_q <= 1'b1;
    end else if (beat) begin
      beats_left_q <= beats_left_q - 17'd1;
      first_q <= 1'b0;
    end
  end

  // s_ready rises at launch and then one slot after each taken beat, and
  // stays up until a beat is taken
  assign take = s_valid && ready_q;
  assign more = busy_q && beats_left_q != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      wait_q <= '0;
    end else begin
      if (start)
        ready_q <= 1'b1;
      else if (ready_q)
        ready_q <= !take;
      else
        ready_q <= more && wait_q == '0;
      if (take)
        wait_q <= 4'(L - 2);
      else if (wait_q != '0)
        wait_q <= wait_q - 4'd1;
    end
  end

  assign s_ready = ready_q;
  assign launch_taken = start;
  assign busy = busy_q;
  assign started = started_q;
  assign search_start = start_q;
  assign last_offset = last_offset_q;

  // to the fan-out
  assign smp_vld = beat;
  assign smp_first = beat && first_q;
  assign smp_data = data_q;

  // a taken beat closes the port for the rest of its slot
  for (genvar gap = 1; gap < L; gap++) begin : g_slot
    assert property (@(posedge clk) disable iff (rst_n !== 1'b1) ready_q |-> !$past(take, gap))
      else $error("s_ready high %0d cycles after a taken beat", gap);
  end

  // the first beat comes only in a launched search
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) started_q |-> busy_q)
    else $error("started without a launched search");

endmodule
