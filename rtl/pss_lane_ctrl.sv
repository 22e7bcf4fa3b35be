module pss_lane_ctrl (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            smp_vld,
  input  logic            smp_first,
  output logic            accept,
  output logic            search_start,
  output logic            overrun,
  output logic            corr_load,
  output logic [3:0]      corr_phase,
  output logic [7:0]      bank_ce,
  output logic [7:0]      bank_we,
  output logic [7:0][6:0] bank_addr,
  output logic            read_capture,
  output logic            beat_valid,
  output logic [1:0]      beat_root,
  output logic            beat_pass,
  output logic            beat_sop
);

  localparam int W = pss_pkg::CORR_WIDTH;
  localparam int SLOT = pss_pkg::SLOT_CYCLES;

  // a segment's word is complete in the holding register this many cycles after
  // the slot cycle that formed its last partial (the correlator's pipeline depth)
  localparam int HOLD_LATENCY = 3;

  // both reads of a slot, for every bank
  localparam int READ_A = HOLD_LATENCY + 1;
  localparam int READ_B = READ_A + 3;

  // a bank is written in the cycle after its word completes, or one later if
  // that cycle is a read
  function automatic int write_phase(input int segment);
    int ready;

    ready = HOLD_LATENCY + (3 * segment + 2) / W;
    if (ready == READ_A || ready == READ_B)
      return ready + 1;
    return ready;
  endfunction

  function automatic int last_phase();
    int last;

    last = READ_B;
    for (int segment = 0; segment < 8; segment++)
      if (write_phase(segment) > last)
        last = write_phase(segment);
    return last;
  endfunction

  localparam int PHASES = last_phase();

  logic [3:0]        hold_q;
  logic [6:0]        this_index;
  logic              this_full;
  logic [6:0]        next_index_q;
  logic              next_full_q;
  logic [6:0]        slot_index_q;
  logic              slot_full_q;
  logic [6:0]        prev_index_q;
  logic              prev_full_q;
  logic [PHASES-1:0] phase_q;
  logic [6:0]        tap_index [PHASES];
  logic              tap_full [PHASES];
  logic              read_a_req;
  logic              read_b_req;
  logic              read_req;
  logic [6:0]        read_index;
  logic [7:0]        write_req;
  logic [7:0][6:0]   write_addr;
  logic [7:0]        ce_q;
  logic [7:0]        we_q;
  logic [7:0][6:0]   addr_q;
  logic              read_q;
  logic              read_pass_q;
  logic              capture_q;
  logic              capture_pass_q;
  logic [2:0]        beat_q;
  logic              beat_pass_q;

  // slot timing and overrun
  assign accept = smp_vld & (hold_q == 4'd0);
  assign overrun = smp_vld & (hold_q != 4'd0);
  assign search_start = accept & smp_first;

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_q <= 4'd0;
    else if (accept)
      hold_q <= 4'(SLOT - 1);
    else if (hold_q != 4'd0)
      hold_q <= hold_q - 4'd1;
  end

  // correlator cycle of the slot
  assign corr_load = accept | (hold_q != 4'd0);
  assign corr_phase = accept ? 4'd0 : 4'(SLOT) - hold_q;

  // sample index, counted from reset or smp_first
  assign this_index = smp_first ? 7'd0 : next_index_q;
  assign this_full = ~smp_first & next_full_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_index_q <= 7'd0;
      next_full_q <= 1'b0;
      slot_index_q <= 7'd0;
      slot_full_q <= 1'b0;
      prev_index_q <= 7'd0;
      prev_full_q <= 1'b0;
    end
    else if (accept) begin
      next_index_q <= this_index + 7'd1;
      next_full_q <= this_full | (this_index == 7'd127);
      slot_index_q <= this_index;
      slot_full_q <= this_full;
      prev_index_q <= slot_index_q;
      prev_full_q <= slot_full_q;
    end
  end

  // phase_q[i] marks a slot i cycles after its first correlator cycle
  always_ff @(posedge clk) begin
    if (!rst_n)
      phase_q <= '0;
    else
      phase_q <= {phase_q[PHASES-2:0], accept};
  end

  // index and fill of the slot at each phase. Slots are at least SLOT cycles
  // apart, so an event late in a slot may find the next slot's registers and
  // takes the previous ones.
  for (genvar tap = 0; tap < PHASES; tap++) begin : g_tap
    if (tap >= SLOT) begin : g_late
      logic newer;

      assign newer = |phase_q[tap-SLOT:0];
      assign tap_index[tap] = newer ? prev_index_q : slot_index_q;
      assign tap_full[tap] = newer ? prev_full_q : slot_full_q;
    end
    else begin : g_early
      assign tap_index[tap] = slot_index_q;
      assign tap_full[tap] = slot_full_q;
    end
  end

  // reads of offset n - 128 at address n mod 128
  assign read_a_req = phase_q[READ_A-1] & tap_full[READ_A-1];
  assign read_b_req = phase_q[READ_B-1] & tap_full[READ_B-1];
  assign read_req = read_a_req | read_b_req;
  assign read_index = phase_q[READ_A-1] ? tap_index[READ_A-1] : tap_index[READ_B-1];

  // segment s of offset n - 15 - 16 s
  for (genvar s = 0; s < 8; s++) begin : g_write
    localparam int TAP = write_phase(s) - 1;

    assign write_req[s] = phase_q[TAP];
    assign write_addr[s] = tap_index[TAP] - 7'(15 + 16 * s);
  end

  // bank access registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ce_q <= '0;
      we_q <= '0;
    end
    else begin
      ce_q <= write_req | {8{read_req}};
      we_q <= write_req;
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_addr
    always_ff @(posedge clk) begin
      if (write_req[s])
        addr_q[s] <= write_addr[s];
      else if (read_req)
        addr_q[s] <= read_index;
    end
  end

  assign bank_ce = ce_q;
  assign bank_we = we_q;
  assign bank_addr = addr_q;

  // read capture and beat sequence, one root a cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_q <= 1'b0;
      read_pass_q <= 1'b0;
      capture_q <= 1'b0;
      capture_pass_q <= 1'b0;
      beat_q <= '0;
      beat_pass_q <= 1'b0;
    end
    else begin
      read_q <= read_req;
      read_pass_q <= read_b_req;
      capture_q <= read_q;
      capture_pass_q <= read_pass_q;
      beat_q <= {beat_q[1:0], capture_q};
      if (capture_q)
        beat_pass_q <= capture_pass_q;
    end
  end

  assign read_capture = capture_q;
  assign beat_valid = |beat_q;
  assign beat_root = beat_q[2:1];
  assign beat_pass = beat_pass_q;
  assign beat_sop = beat_q[0] & ~beat_pass_q;

  // The assertions wait for a first reset of 16 cycles or more, since the state before it is
  // arbitrary and a shorter one need not clear the gated registers. The flag is a 16-bit
  // pattern, so that a random or all-ones start state arms them with odds of one in 65,536.
  localparam logic [15:0] ARMED = 16'h5a3c;

  logic [15:0] reset_history_q;
  logic [15:0] reset_seen_q;

  always_ff @(posedge clk) begin
    reset_history_q <= {reset_history_q[14:0], !rst_n};
    if (&reset_history_q && !rst_n)
      reset_seen_q <= ARMED;
  end

  // bank schedule checks
  logic [6:0] seg7_addr_q;

  always_ff @(posedge clk) begin
    if (ce_q[7] && we_q[7])
      seg7_addr_q <= addr_q[7];
  end

  for (genvar s = 0; s < 8; s++) begin : g_check
    localparam int WRITE_DELAY = write_phase(s) + 1;

    bank_one_access: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen_q !== ARMED) !(write_req[s] && read_req));

    read_captured: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen_q !== ARMED) (ce_q[s] && !we_q[s]) |=> capture_q);

    capture_after_read: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen_q !== ARMED) capture_q |-> $past(ce_q[s] && !we_q[s]));

    // each accepted sample gives exactly one write of every bank
    write_per_sample: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen_q !== ARMED) (ce_q[s] && we_q[s]) == $past(accept, WRITE_DELAY));
  end

  // the last write of bank 7 before a read is segment 7 of the offset read
  read_after_segment7: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || reset_seen_q !== ARMED) (ce_q[7] && !we_q[7]) |-> (addr_q[7] == seg7_addr_q));

endmodule
