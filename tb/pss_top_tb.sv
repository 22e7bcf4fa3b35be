`timescale 1ns/1ps

module pss_top_tb;

  import pss_model_pkg::*;
  import pss_tb_pkg::*;

  localparam int MAX_SAMPLES = 512;
  localparam int TRANSFER_STEPS = 30;
  localparam int TRANSFER_LEAD = 4;
  localparam int EDGE_SLOTS = 16384;

  // ring and search timing
  localparam int RING_LATENCY = 35;
  localparam int RETURN_STAGE = 34;
  localparam int LAUNCH_LIMIT = 40;
  localparam int DRAIN_LIMIT = 64;
  localparam int FLAG_LIMIT = 12;
  localparam int LIVE_LAG = 3;
  localparam int FIRST_FRAME_EDGE = 4;
  localparam logic [15:0] SEARCH_LEN_RESET = 16'h0040;

  // edges after a reset asserts before its outputs are judged
  localparam int CLK_RESET_EDGES = 8;
  localparam int RING_RESET_EDGES = 4;

  // clocks and counters
  real clk_period;
  real reset_ns;
  int seed;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint clk_count;
  longint ring_count;
  real ring_edge_time [0:EDGE_SLOTS-1];

  // ports
  logic rst_n;
  logic ring_rst_n;
  logic s_valid;
  logic s_ready;
  logic [95:0] s_data;
  logic c_valid;
  logic c_ready;
  logic [63:0] c_data;
  logic [31:0] ring_i;
  logic [31:0] ring_o;
  logic scan_en;
  logic [71:0] scan_in;
  logic [71:0] scan_out;

  pss_top dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .s_valid(s_valid),
    .s_ready(s_ready),
    .s_data(s_data),
    .c_valid(c_valid),
    .c_ready(c_ready),
    .c_data(c_data),
    .ring_i(ring_i),
    .ring_o(ring_o),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period))
      clk_period = 0.8888;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    #(real'((seed * 7717) % 20000) / 1000.0);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  initial begin
    clk_count = 0;
    ring_count = 0;
  end

  // result bookkeeping
  int errors = 0;
  string test_name;

  // reset state seen by the monitors
  longint clk_judge_from = 64'h7fff_ffff_ffff_ffff;
  longint ring_judge_from = 64'h7fff_ffff_ffff_ffff;
  longint ring_accept_edge = 0;

  // the drivers stand aside while a test drives the ports itself
  bit drivers_on = 1'b1;

  // register model, updated when a frame is posted because frames keep their order
  logic [15:0] reg_search_len;
  logic [1:0] reg_config [0:7];

  // sample port
  sample_t stream [0:7][0:MAX_SAMPLES-1];
  int beats_needed = 0;
  int beats_taken = 0;
  longint beat_cycle [0:MAX_SAMPLES-1];
  longint last_beat_cycle = 0;
  bit search_open = 1'b0;
  bit feed_on = 1'b0;
  int valid_pct = 100;
  int long_gap_pct = 0;
  int gap_left = 0;
  int hold_last_beat = 0;
  int beats_seen_by_driver = 0;
  bit launched = 1'b0;
  real launch_time = 0.0;
  longint start_edge = -1;
  bit check_launch_return = 1'b0;
  bit check_launch_quick = 1'b0;

  // candidate port
  logic [63:0] entries [0:31];
  int entries_taken = 0;
  bit drain_due = 1'b0;
  bit drain_seen = 1'b0;
  longint drain_first_cycle = 0;
  longint drain_last_cycle = 0;
  real drain_first_time = 0.0;
  real drain_last_time = 0.0;
  int ready_pct = 100;
  bit ready_hold = 1'b0;
  bit drain_stalled = 1'b0;
  logic last_c_valid = 1'b0;
  logic last_c_ready = 1'b0;
  logic [63:0] last_c_data = '0;

  // register ring
  logic [31:0] ring_tx [$];
  int ring_tx_id [$];
  logic [15:0] ring_tx_expect [$];
  logic [15:0] ring_tx_mask [$];

  logic [31:0] ring_fly [$];
  int ring_fly_id [$];
  longint ring_fly_edge [$];
  logic [15:0] ring_fly_expect [$];
  logic [15:0] ring_fly_mask [$];

  logic [31:0] ring_reply [int];
  longint ring_drive_edge [int];
  bit ring_lost [int];
  int ring_next_id = 0;
  bit ring_idle_random = 1'b0;

  // a frame driven for capture at one given edge, taken or dropped
  logic [31:0] ring_timed [$];
  longint ring_timed_edge [$];
  int ring_timed_id [$];
  bit ring_timed_back [$];
  logic [15:0] ring_timed_expect [$];
  logic [15:0] ring_timed_mask [$];

  // expected results
  logic [63:0] expected [0:31];
  logic [1:0] search_shift [0:7];
  int figure_interval;

  class bench;

    function automatic real edge_time(input longint index);
      edge_time = ring_edge_time[index % EDGE_SLOTS];
    endfunction

    task automatic finish_run();
      if (errors == 0) begin
        $display("%0t: %s done", $realtime, test_name);
        $display("BENCH PASS");
      end
      else begin
        $display("BENCH FAIL (%0d errors)", errors);
        $error("pss_top_tb: %0d errors", errors);
      end
      $finish;
    endtask

    task automatic fail(input string text);
      errors++;
      $display("ERROR %0t: %s", $realtime, text);
      if (errors >= 20)
        finish_run();
    endtask

    function automatic logic [95:0] beat_word(input int index);
      logic [95:0] word;

      for (int lane = 0; lane < 8; lane++)
        word[12 * lane +: 12] = stream[lane][index];
      return word;
    endfunction

    function automatic logic [95:0] random_word();
      return {$urandom(), $urandom(), $urandom()};
    endfunction

    function automatic int node_lane(input int hop);
      node_lane = (hop <= 4) ? hop - 1 : 12 - hop;
    endfunction

    // expected read value and the bits that are known, from the register model
    function automatic void expect_register(input int hop, input logic [8:0] addr, output logic [15:0] value,
                                            output logic [15:0] mask);
      value = '0;
      mask = 16'hffff;
      if (hop == 0) begin
        case (addr)
          SPINE_VERSION: value = SPINE_VERSION_VALUE;
          SEARCH_LEN: value = reg_search_len;
          SPINE_STATUS: mask = 16'hffe0;
          LANE_READY: mask = 16'hff00;
          default: value = '0;
        endcase
      end
      else begin
        case (addr)
          LANE_VERSION: value = LANE_VERSION_VALUE;
          LANE_CONFIG: value = {14'd0, reg_config[node_lane(hop)]};

          // the spine never overruns a lane, so overrun must read 0
          LANE_STATUS: mask = 16'hfffd;
          default: value = '0;
        endcase
      end
    endfunction

    // expected read data of a frame, and the register model's update for a write that will act
    function automatic void ring_expect(input logic [31:0] frame, input bit apply, output logic [15:0] value,
                                        output logic [15:0] mask);
      int hop;

      hop = int'(frame_hop(frame));
      value = '0;
      mask = '0;
      if (frame_valid(frame) && !frame_ack(frame) && hop <= 8) begin
        if (!frame_write(frame))
          expect_register(hop, frame_addr(frame), value, mask);
        else if (apply && hop == 0 && frame_addr(frame) == SEARCH_LEN)
          reg_search_len = frame_data(frame);
        else if (apply && hop != 0 && frame_addr(frame) == LANE_CONFIG)
          reg_config[node_lane(hop)] = frame_data(frame)[1:0];
      end
    endfunction

    function automatic int ring_post(input logic [31:0] frame);
      int id;
      logic [15:0] value;
      logic [15:0] mask;

      id = ring_next_id;
      ring_next_id++;
      ring_expect(frame, 1'b1, value, mask);
      ring_tx.push_back(frame);
      ring_tx_id.push_back(id);
      ring_tx_expect.push_back(value);
      ring_tx_mask.push_back(mask);
      return id;
    endfunction

    function automatic int ring_post_at(input logic [31:0] frame, input longint capture_edge, input bit back);
      int id;
      logic [15:0] value;
      logic [15:0] mask;

      id = ring_next_id;
      ring_next_id++;
      ring_expect(frame, back, value, mask);
      ring_timed.push_back(frame);
      ring_timed_edge.push_back(capture_edge);
      ring_timed_id.push_back(id);
      ring_timed_back.push_back(back);
      ring_timed_expect.push_back(value);
      ring_timed_mask.push_back(mask);
      return id;
    endfunction

    function automatic void ring_launch(input logic [31:0] frame, input int id, input bit back,
                                        input logic [15:0] value, input logic [15:0] mask);
      ring_drive_edge[id] = ring_count - 1;
      if (frame[31] && back) begin
        ring_fly.push_back(frame);
        ring_fly_id.push_back(id);
        ring_fly_edge.push_back(ring_count - 1);
        ring_fly_expect.push_back(value);
        ring_fly_mask.push_back(mask);
      end
      else if (frame[31]) begin
        ring_lost[id] = 1'b1;
      end
      else begin
        ring_reply[id] = '0;
      end
    endfunction

    task automatic ring_wait(input int id, output logic [31:0] reply);
      int waited;

      waited = 0;
      while (!ring_reply.exists(id) && !ring_lost.exists(id)) begin
        @(negedge ring_clk);
        waited++;
        if (waited > 2000) begin
          fail($sformatf("ring frame %0d never came back", id));
          reply = '0;
          return;
        end
      end
      reply = ring_reply.exists(id) ? ring_reply[id] : '0;
    endtask

    task automatic ring_read(input int hop, input logic [8:0] addr, output logic [15:0] data);
      logic [31:0] reply;

      ring_wait(ring_post(ring_frame(1'b0, 4'(hop), addr, 16'h0)), reply);
      data = frame_data(reply);
    endtask

    task automatic ring_write(input int hop, input logic [8:0] addr, input logic [15:0] data);
      logic [31:0] reply;

      ring_wait(ring_post(ring_frame(1'b1, 4'(hop), addr, data)), reply);
    endtask

    // node 0 acts on a frame one edge after it is driven and its value is taken at the next
    function automatic real node0_time(input int id);
      node0_time = edge_time(ring_drive_edge[id] + 2);
    endfunction

    task automatic wait_ring(input int cycles);
      repeat (cycles) @(negedge ring_clk);
    endtask

    task automatic wait_clk(input int cycles);
      repeat (cycles) @(negedge clk);
    endtask

    task automatic search_abort();
      search_open = 1'b0;
      drain_due = 1'b0;
      beats_needed = 0;
      beats_taken = 0;
      hold_last_beat = 0;
    endtask

    task automatic ring_flush();
      foreach (ring_fly_id[i])
        ring_lost[ring_fly_id[i]] = 1'b1;
      ring_fly.delete();
      ring_fly_id.delete();
      ring_fly_edge.delete();
      ring_fly_expect.delete();
      ring_fly_mask.delete();
    endtask

    task automatic ring_defaults();
      reg_search_len = SEARCH_LEN_RESET;
      for (int lane = 0; lane < 8; lane++)
        reg_config[lane] = 2'd0;
    endtask

    task automatic assert_reset(input bit clk_side, input bit ring_side);
      if (clk_side) begin
        rst_n = 1'b0;
        clk_judge_from = clk_count + CLK_RESET_EDGES;

        // a running search is aborted and a START not yet launched is cancelled
        search_abort();
      end
      if (ring_side) begin
        ring_rst_n = 1'b0;
        ring_judge_from = ring_count + RING_RESET_EDGES;
        ring_flush();
        ring_defaults();

        // a START not yet launched is cancelled, a running search goes on
        if (search_open && !launched)
          search_open = 1'b0;
      end
    endtask

    task automatic release_reset(input bit clk_side, input bit ring_side);
      if (clk_side)
        rst_n = 1'b1;
      if (ring_side) begin
        ring_rst_n = 1'b1;

        // ring_count is the index of the first rising edge after the release
        ring_accept_edge = ring_count + FIRST_FRAME_EDGE - 1;
      end
    endtask

    task automatic pulse_reset(input bit clk_side, input bit ring_side);
      assert_reset(clk_side, ring_side);
      #(reset_ns);
      release_reset(clk_side, ring_side);
    endtask

    // resets asserted early in a ring cycle are released early in one too, before its falling edge
    task automatic align_to_ring();
      @(posedge ring_clk);
      #(0.5 + real'($urandom_range(800, 0)) / 100.0);
    endtask

    // at the nominal clock the minimum length is four ring periods, so this adds nothing there
    task automatic hold_reset_to_ring();
      if (ring_clk !== 1'b1) begin
        @(posedge ring_clk);
        #0.5;
      end
    endtask

    task automatic power_on();
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      s_valid = 1'b0;
      s_data = '0;
      c_ready = 1'b0;
      ring_i = '0;
      scan_en = 1'b0;
      scan_in = '0;
      ring_defaults();
      align_to_ring();
      assert_reset(1'b1, 1'b1);
      #(reset_ns);
      release_reset(1'b1, 1'b1);
    endtask

    task automatic wait_lanes_ready(input int limit);
      logic [15:0] value;
      int tries;

      tries = 0;
      do begin
        ring_read(0, LANE_READY, value);
        tries++;
        if (tries > limit) begin
          fail($sformatf("LANE_READY stuck at %h", value));
          return;
        end
      end while (value[7:0] != 8'hff);
    endtask

    function automatic void clear_streams(input int length);
      for (int lane = 0; lane < 8; lane++)
        for (int n = 0; n < length; n++)
          stream[lane][n] = '0;
    endfunction

    function automatic void add_noise(input int lane, input int length, input int spread);
      for (int n = 0; n < length; n++)
        stream[lane][n] = add_samples(stream[lane][n], noise(spread), noise(spread));
    endfunction

    // PSS of one root at a known offset on every antenna of a carrier, each with its own phase
    function automatic void add_pss(input int carrier, input int offset, input int root, input int f,
                                    input real amplitude, input int length);
      real re;
      real im;
      real phase;

      for (int antenna = 0; antenna < 4; antenna++) begin
        phase = 0.7 + 1.9 * real'(antenna) + 0.37 * real'(offset);
        for (int m = 0; m < 128; m++) begin
          if (offset + m < length) begin
            pss_chip(root, m, f, amplitude, phase, re, im);
            stream[4 * carrier + antenna][offset + m] =
              add_samples(stream[4 * carrier + antenna][offset + m], re, im);
          end
        end
      end
    endfunction

    // the model calls stay out of line: inlined at every caller, their unrolled loops swamp the build
    function automatic best_t offset_best(input span_t [3:0] spans, input logic [7:0] shifts);
      /* verilator no_inline_task */
      carrier_beats_t lanes;

      for (int antenna = 0; antenna < 4; antenna++)
        lanes[antenna] = lane_result(spans[antenna], shifts[2 * antenna +: 2]);
      return carrier_best(lanes);
    endfunction

    function automatic list_t list_insert(input list_t list, input best_t best, input int offset);
      /* verilator no_inline_task */
      return peaklist_insert(list, make_entry(best, offset));
    endfunction

    function automatic logic [63:0] list_word(input list_t list, input int carrier, input int rank);
      /* verilator no_inline_task */
      return pack_entry(list[rank], 1'(carrier), 4'(rank));
    endfunction

    function automatic int saturated_partials(input window_t window);
      /* verilator no_inline_task */
      partial_t value;
      int count;

      count = 0;
      for (int segment = 0; segment < 8; segment++)
        for (int root = 0; root < 3; root++) begin
          value = partial(window, segment, root);
          if (value.i > 511 || value.i < -512 || value.q > 511 || value.q < -512)
            count++;
        end
      return count;
    endfunction

    function automatic void compute_expected(input int offsets);
      list_t list;
      span_t [3:0] spans;
      logic [7:0] shifts;

      for (int carrier = 0; carrier < 2; carrier++) begin
        list = '0;
        for (int antenna = 0; antenna < 4; antenna++)
          shifts[2 * antenna +: 2] = search_shift[4 * carrier + antenna];
        for (int t = 0; t < offsets; t++) begin
          for (int antenna = 0; antenna < 4; antenna++)
            for (int j = 0; j < 128; j++)
              spans[antenna][j] = stream[4 * carrier + antenna][t + j];
          list = list_insert(list, offset_best(spans, shifts), t);
        end
        for (int rank = 0; rank < 16; rank++)
          expected[16 * carrier + rank] = list_word(list, carrier, rank);
      end
    endfunction

    // ranking and tie rule, checked on the entries alone
    task automatic check_order(input int offsets);
      logic [63:0] upper;
      logic [63:0] lower;
      int valid_count;

      for (int carrier = 0; carrier < 2; carrier++) begin
        valid_count = 0;
        for (int rank = 0; rank < 16; rank++) begin
          upper = entries[16 * carrier + rank];
          if (upper[62] != 1'(carrier) || upper[61:58] != 4'(rank))
            fail($sformatf("entry %0d out of place: %s", 16 * carrier + rank, entry_text(upper)));
          if (upper[35:18] != '0)
            fail($sformatf("entry %0d has bits 35:18 set", 16 * carrier + rank));
          if (upper[63])
            valid_count++;
          else if (upper[57:0] != '0)
            fail($sformatf("empty entry not cleared: %s", entry_text(upper)));
          if (rank < 15) begin
            lower = entries[16 * carrier + rank + 1];
            if (!upper[63] && lower[63])
              fail($sformatf("valid entry below an empty one in carrier %0d", carrier));
            if (upper[63] && lower[63] &&
                (upper[17:0] < lower[17:0] || (upper[17:0] == lower[17:0] && upper[51:36] >= lower[51:36])))
              fail($sformatf("ranks %0d and %0d of carrier %0d out of order", rank, rank + 1, carrier));
          end
        end
        if (valid_count != ((offsets < 16) ? offsets : 16))
          fail($sformatf("carrier %0d has %0d valid entries for %0d offsets", carrier, valid_count, offsets));
      end
    endtask

    task automatic check_entries(input int offsets, input string label);
      int mismatches;

      compute_expected(offsets);
      mismatches = 0;
      for (int index = 0; index < 32; index++) begin
        if (entries[index] !== expected[index]) begin
          mismatches++;
          fail($sformatf("%s entry %0d: got %s", label, index, entry_text(entries[index])));
          $display("  expected %s", entry_text(expected[index]));
        end
      end
      check_order(offsets);
      $display("%0t: %s: %0d offsets, 32 entries checked, %0d mismatches", $realtime, label, offsets, mismatches);
    endtask

    function automatic int find_entry(input int carrier, input int offset, input int root, input int f);
      for (int rank = 0; rank < 16; rank++)
        if (entries[16 * carrier + rank][63] && entries[16 * carrier + rank][51:36] == 16'(offset) &&
            entries[16 * carrier + rank][57:56] == 2'(root) && entries[16 * carrier + rank][55:52] == 4'(f))
          return rank;
      return -1;
    endfunction

    task automatic expect_peak(input int carrier, input int offset, input int root, input int f,
                               input int rank_limit);
      int rank;

      rank = find_entry(carrier, offset, root, f);
      if (rank < 0 || rank > rank_limit)
        fail($sformatf("carrier %0d: PSS at offset %0d root %0d f %0d found at rank %0d", carrier, offset, root,
                       f, rank));
    endtask

    // frames keep their order, so the length is in place before a START posted after it
    task automatic set_search_len(input int offsets);
      if (reg_search_len != 16'(offsets))
        void'(ring_post(ring_frame(1'b1, 4'd0, SEARCH_LEN, 16'(offsets))));
    endtask

    // write START and let the driver feed the beats; the streams must be ready
    task automatic start_search(input int offsets, input bit quick);
      int id;

      for (int lane = 0; lane < 8; lane++)
        search_shift[lane] = PART_SHIFT_USED ? reg_config[lane] : 2'd0;
      beats_needed = offsets + FILL;
      beats_taken = 0;
      entries_taken = 0;
      drain_seen = 1'b0;
      drain_due = 1'b1;
      drain_stalled = 1'b0;
      launched = 1'b0;
      check_launch_return = 1'b1;
      check_launch_quick = quick;
      feed_on = 1'b1;
      search_open = 1'b1;
      start_edge = 64'h7fff_ffff_ffff_0000;
      id = ring_post(ring_frame(1'b1, 4'd0, CONTROL, 16'h0001));
      while (!ring_drive_edge.exists(id))
        @(posedge ring_clk);
      start_edge = ring_drive_edge[id];
    endtask

    task automatic wait_search_end(input int offsets);
      longint limit;

      limit = clk_count + 64'(offsets + FILL) * 64'(SLOT) * 8 + 20000;
      while ((beats_taken < beats_needed || entries_taken < 32) && clk_count < limit && search_open)
        @(negedge clk);
      if (entries_taken < 32)
        fail($sformatf("search ended with %0d beats and %0d entries", beats_taken, entries_taken));
      if (!drain_stalled && drain_last_cycle - drain_first_cycle != 31)
        fail($sformatf("drain took %0d cycles with c_ready high", drain_last_cycle - drain_first_cycle + 1));
      search_open = 1'b0;
    endtask

    task automatic run_search(input int offsets, input string label);
      set_search_len(offsets);
      start_search(offsets, 1'b1);
      wait_search_end(offsets);
      check_entries(offsets, label);
    endtask

    // read STATUS until done, check it and clear the sticky bits
    task automatic finish_status(input bit refused);
      logic [15:0] value;
      int tries;

      tries = 0;
      do begin
        ring_read(0, SPINE_STATUS, value);
        tries++;
      end while (!value[STATUS_DONE] && tries < 40);
      if (value[4:0] != {1'b0, refused, 3'b110})
        fail($sformatf("STATUS %h after the drain", value));
      ring_write(0, SPINE_STATUS, 16'h000e);
      ring_read(0, SPINE_STATUS, value);
      if (value[4:0] != 5'b00000)
        fail($sformatf("STATUS %h after clearing", value));
    endtask

    // sustained workload on both carriers
    task automatic test_workload();
      int length;
      int interval;

      power_on();
      wait_lanes_ready(60);

      length = 64 + FILL;
      clear_streams(length);
      add_pss(0, 13, 1, 3, 9.0, length);
      add_pss(0, 50, 2, 10, 6.0, length);
      add_pss(1, 37, 0, 14, 9.0, length);
      add_pss(1, 2, 2, 0, 6.0, length);
      for (int lane = 0; lane < 8; lane++)
        add_noise(lane, length, 3);
      run_search(64, "workload search 1");
      expect_peak(0, 13, 1, 3, 0);
      expect_peak(0, 50, 2, 10, 15);
      expect_peak(1, 37, 0, 14, 0);
      expect_peak(1, 2, 2, 0, 15);

      // every lane delivers one offset per accepted beat, so the beat interval at the sample port is the
      // result interval of every lane once the search is under way
      figure_interval = 0;
      for (int n = 16; n < length; n++) begin
        interval = int'(beat_cycle[n] - beat_cycle[n - 1]);
        if (interval > figure_interval)
          figure_interval = interval;
        if (interval != SLOT)
          fail($sformatf("beats %0d and %0d are %0d cycles apart", n - 1, n, interval));
      end
      $display("FIGURE cycles_per_offset %0d", figure_interval);
      finish_status(1'b0);

      // second search right away, with new peaks, so stale list entries would show
      length = 40 + FILL;
      clear_streams(length);
      add_pss(0, 31, 0, 7, 8.0, length);
      add_pss(1, 8, 1, 12, 8.0, length);
      for (int lane = 0; lane < 8; lane++)
        add_noise(lane, length, 4);
      run_search(40, "workload search 2");
      expect_peak(0, 31, 0, 7, 0);
      expect_peak(1, 8, 1, 12, 0);
      finish_status(1'b0);
    endtask

    task automatic random_streams(input int length, input int spread);
      clear_streams(length);
      for (int lane = 0; lane < 8; lane++)
        add_noise(lane, length, spread);
    endtask

    // a search launched while no beat is offered: busy is set by the first beat, so STATUS reads
    // pending until then, and a configuration written once busy has read 1 is for the next search
    task automatic first_beat_wait();
      logic [15:0] value;
      int ids [$];
      logic [31:0] reply;
      int length;
      int tries;
      bit early;

      length = 24 + FILL;
      random_streams(length, 8);
      add_pss(0, 7, 2, 5, 8.0, length);
      add_pss(1, 15, 0, 11, 8.0, length);
      set_search_len(24);
      start_search(24, 1'b1);
      feed_on = 1'b0;
      while (!launched)
        @(negedge clk);
      wait_ring(4);

      early = 1'b0;
      for (int i = 0; i < 8 && !early; i++) begin
        ring_read(0, SPINE_STATUS, value);
        if (value[STATUS_BUSY] && beats_taken == 0)
          early = 1'b1;
        else if (!value[STATUS_PENDING])
          fail($sformatf("STATUS %h while the launched search waits for its first beat", value));
      end
      if (early) begin
        fail($sformatf("STATUS %h: busy read 1 before the first beat", value));
      end
      else begin
        feed_on = 1'b1;
        tries = 0;
        do begin
          ring_read(0, SPINE_STATUS, value);
          tries++;
        end while (!value[STATUS_BUSY] && tries < 40);
        if (!value[STATUS_BUSY])
          fail($sformatf("STATUS %h: busy never read 1 after the first beat", value));
      end

      // the next search's configuration, written once busy has read 1
      for (int lane = 0; lane < 8; lane++)
        ids.push_back(ring_post(ring_frame(1'b1, lane_hop(lane), LANE_CONFIG, 16'(reg_config[lane] ^ 2'd3))));
      foreach (ids[i])
        ring_wait(ids[i], reply);
      feed_on = 1'b1;
      wait_search_end(24);
      check_entries(24, "search launched before its first beat");
      expect_peak(0, 7, 2, 5, 0);
      expect_peak(1, 15, 0, 11, 0);
      finish_status(1'b0);

      // the configuration applies from the next search
      length = 16 + FILL;
      random_streams(length, 8);
      run_search(16, "search after the configuration");
      finish_status(1'b0);
    endtask

    // sample gaps and candidate backpressure
    task automatic test_stalls();
      logic [15:0] value;
      int length;

      power_on();
      wait_lanes_ready(60);

      // gaps on both ports, a second START right behind the first while it is pending, and one while the
      // search runs
      length = 40 + FILL;
      random_streams(length, 6);
      add_pss(0, 20, 2, 5, 8.0, length);
      add_pss(1, 33, 1, 9, 8.0, length);
      valid_pct = 40;
      long_gap_pct = 8;
      ready_pct = 50;
      set_search_len(40);
      start_search(40, 1'b1);
      void'(ring_post(ring_frame(1'b1, 4'd0, CONTROL, 16'h0001)));
      ring_read(0, SPINE_STATUS, value);
      if (value[4:0] != 5'b11000)
        fail($sformatf("STATUS %h after two STARTs back to back", value));
      void'(ring_post(ring_frame(1'b1, 4'd0, SPINE_STATUS, 16'h0008)));
      while (beats_taken < 60)
        @(negedge clk);
      void'(ring_post(ring_frame(1'b1, 4'd0, CONTROL, 16'h0001)));
      ring_read(0, SPINE_STATUS, value);
      if (value[4:0] != 5'b01001)
        fail($sformatf("STATUS %h after a START in mid-search", value));
      wait_search_end(40);
      check_entries(40, "stalls search 1");
      expect_peak(0, 20, 2, 5, 0);
      expect_peak(1, 33, 1, 9, 0);
      finish_status(1'b1);

      // a long c_ready stall with a START refused in it
      length = 24 + FILL;
      random_streams(length, 12);
      valid_pct = 100;
      long_gap_pct = 0;
      ready_pct = 100;
      set_search_len(24);
      start_search(24, 1'b1);
      while (entries_taken < 5)
        @(negedge clk);
      @(negedge clk);
      ready_hold = 1'b1;
      wait_clk(100);
      ring_write(0, CONTROL, 16'h0001);
      ring_read(0, SPINE_STATUS, value);
      if (value[4:0] != 5'b01011)
        fail($sformatf("STATUS %h after a START in a stalled drain", value));
      wait_clk(2500);
      if (entries_taken != 5 + 1 && entries_taken != 5)
        fail($sformatf("%0d entries taken in the stall", entries_taken));
      ready_hold = 1'b0;
      ready_pct = 30;
      wait_search_end(24);
      check_entries(24, "stalls search 2");
      wait_clk(200);
      finish_status(1'b1);

      // the next START is taken normally
      length = 20 + FILL;
      random_streams(length, 9);
      valid_pct = 70;
      ready_pct = 80;
      run_search(20, "stalls search 3");
      finish_status(1'b0);
    endtask

    // searches of fewer than 16 offsets
    task automatic test_short();
      logic [15:0] value;
      int sizes [3];

      power_on();
      wait_lanes_ready(60);
      sizes = '{1, 5, 16};
      foreach (sizes[i]) begin
        random_streams(sizes[i] + FILL, 10);
        add_pss(i % 2, 0, i % 3, 2 * i + 1, 9.0, sizes[i] + FILL);
        run_search(sizes[i], $sformatf("short search of %0d", sizes[i]));
        for (int carrier = 0; carrier < 2; carrier++)
          for (int rank = sizes[i]; rank < 16; rank++)
            if (entries[16 * carrier + rank] !== {1'b0, 1'(carrier), 4'(rank), 58'd0})
              fail($sformatf("rank %0d of carrier %0d is not empty: %s", rank, carrier,
                             entry_text(entries[16 * carrier + rank])));
        finish_status(1'b0);
      end

      // a START with SEARCH_LEN 0 is refused and launches nothing
      ring_write(0, SEARCH_LEN, 16'h0000);
      ring_read(0, SEARCH_LEN, value);
      ring_write(0, CONTROL, 16'h0001);
      wait_ring(60);
      ring_read(0, SPINE_STATUS, value);
      if (value[4:0] != 5'b01000)
        fail($sformatf("STATUS %h after a START with SEARCH_LEN 0", value));
      ring_write(0, SPINE_STATUS, 16'h0008);
      random_streams(3 + FILL, 10);
      run_search(3, "short search of 3");
      finish_status(1'b0);
    endtask

    // full-scale samples
    task automatic test_saturate();
      int length;
      int saturated;
      window_t window;

      power_on();
      wait_lanes_ready(60);

      length = 32 + FILL;
      clear_streams(length);
      add_pss(0, 5, 0, 0, 31.0, length);
      for (int lane = 4; lane < 8; lane++)
        for (int n = 0; n < length; n++)
          stream[lane][n] = '{q: $urandom_range(1, 0) ? 6'sd31 : -6'sd32, i: $urandom_range(1, 0) ? 6'sd31 : -6'sd32};
      add_pss(1, 12, 1, 1, 40.0, length);
      run_search(32, "saturate search");
      expect_peak(0, 5, 0, 0, 15);

      // the stimulus must drive partials past the 10-bit range
      saturated = 0;
      for (int lane = 0; lane < 8; lane++)
        for (int n = 15; n < length; n++) begin
          for (int k = 0; k < 16; k++)
            window[k] = stream[lane][n - 15 + k];
          saturated += saturated_partials(window);
        end
      $display("%0t: %0d partials saturated", $realtime, saturated);
      if (saturated < 48)
        fail("saturate stimulus left the partials in range");
      finish_status(1'b0);
    endtask

    // equal metrics
    task automatic test_ties();
      int length;
      sample_t constant;

      power_on();
      wait_lanes_ready(60);

      // carrier 0: one impulse on identical antennas gives many offsets of equal metric, carrier 1: a
      // constant sample makes every offset alike
      length = 24 + FILL;
      clear_streams(length);
      constant = '{q: -6'sd2, i: 6'sd3};
      for (int lane = 0; lane < 4; lane++)
        stream[lane][140] = '{q: 6'sd0, i: 6'sd20};
      for (int lane = 4; lane < 8; lane++)
        for (int n = 0; n < length; n++)
          stream[lane][n] = constant;
      run_search(24, "ties search 1");
      for (int rank = 0; rank < 16; rank++) begin
        if (entries[16 + rank][51:36] != 16'(rank) || entries[16 + rank][17:0] != entries[16][17:0] ||
            entries[16 + rank][57:52] != entries[16][57:52])
          fail($sformatf("carrier 1 rank %0d breaks the tie order: %s", rank, entry_text(entries[16 + rank])));
      end
      for (int rank = 11; rank < 16; rank++)
        if (entries[rank][51:36] != 16'(rank - 11) || entries[rank][17:0] != 0 || entries[rank][57:52] != 0)
          fail($sformatf("carrier 0 rank %0d: %s", rank, entry_text(entries[rank])));
      finish_status(1'b0);

      // all zero: every hypothesis ties at 0
      length = 20 + FILL;
      clear_streams(length);
      for (int lane = 4; lane < 8; lane++)
        for (int n = 0; n < length; n++)
          stream[lane][n] = (n % 32 < 16) ? constant : '{q: 6'sd5, i: -6'sd7};
      run_search(20, "ties search 2");
      for (int rank = 0; rank < 16; rank++)
        if (entries[rank] !== {1'b1, 1'b0, 4'(rank), 6'd0, 16'(rank), 36'd0})
          fail($sformatf("carrier 0 rank %0d of an all-zero search: %s", rank, entry_text(entries[rank])));
      finish_status(1'b0);
    endtask

    task automatic random_activity(input real span_ns);
      real finish_at;

      drivers_on = 1'b0;
      finish_at = $realtime + span_ns;
      while ($realtime < finish_at) begin
        #(clk_period);
        s_valid = 1'($urandom_range(1, 0));
        s_data = random_word();
        c_ready = 1'($urandom_range(1, 0));
        ring_i = $urandom();
      end
    endtask

    // CONFIG of every lane from the register model, read back in one burst
    task automatic read_back_all();
      int ids [$];
      logic [31:0] reply;

      ids.push_back(ring_post(ring_frame(1'b0, 4'd0, SEARCH_LEN, 16'h0)));
      ids.push_back(ring_post(ring_frame(1'b0, 4'd0, SPINE_VERSION, 16'h0)));
      for (int lane = 0; lane < 8; lane++) begin
        ids.push_back(ring_post(ring_frame(1'b0, lane_hop(lane), LANE_CONFIG, 16'h0)));
        ids.push_back(ring_post(ring_frame(1'b0, lane_hop(lane), LANE_STATUS, 16'h0)));
      end
      foreach (ids[i])
        ring_wait(ids[i], reply);
    endtask

    task automatic write_configs(input bit random_values);
      int ids [$];
      logic [31:0] reply;

      for (int lane = 0; lane < 8; lane++)
        ids.push_back(ring_post(ring_frame(1'b1, lane_hop(lane), LANE_CONFIG,
                                           random_values ? 16'($urandom()) : 16'(lane % 4))));
      foreach (ids[i])
        ring_wait(ids[i], reply);
    endtask

    task automatic expect_idle_status(input string label);
      logic [15:0] value;

      ring_read(0, SPINE_STATUS, value);
      if (value[STATUS_BUSY] || value[STATUS_DONE] || value[STATUS_PENDING])
        fail($sformatf("%s: STATUS %h", label, value));
    endtask

    // frames captured at the first three edges after the release are dropped, the fourth is taken; called
    // at the release, which must come before the falling edge of its ring cycle
    task automatic first_frames_after_ring_reset();
      logic [31:0] reply;
      int id;

      if (ring_clk !== 1'b1)
        fail("bench: ring reset not released early in a cycle");
      for (int edge_number = 0; edge_number < 3; edge_number++)
        void'(ring_post_at(ring_frame(1'b1, lane_hop(edge_number), LANE_CONFIG, 16'h0003), ring_count + edge_number,
                           1'b0));
      id = ring_post(ring_frame(1'b0, 4'd0, SPINE_VERSION, 16'h0));
      ring_wait(id, reply);
      if (ring_drive_edge[id] + 1 != ring_accept_edge)
        fail("first accepted frame not at the fourth edge");
    endtask

    task automatic reset_mid_search(input bit clk_side, input bit ring_side, input string label);
      int length;
      logic [15:0] value;
      logic [31:0] reply;
      int id;

      write_configs(1'b1);
      length = 40 + FILL;
      random_streams(length, 8);
      add_pss(1, 7, 1, 4, 8.0, length);
      set_search_len(40);
      start_search(40, 1'b0);
      while (beats_taken < 90)
        @(negedge clk);
      wait_clk($urandom_range(7, 0));

      // frames in flight are lost with a ring reset
      void'(ring_post(ring_frame(1'b0, 4'd3, LANE_VERSION, 16'h0)));
      void'(ring_post(ring_frame(1'b0, 4'd6, LANE_VERSION, 16'h0)));
      wait_ring(5);
      align_to_ring();
      assert_reset(clk_side, ring_side);
      #(reset_ns);
      hold_reset_to_ring();

      // s_valid is offered in the first cycle after the release
      valid_pct = 100;
      release_reset(clk_side, ring_side);
      if (ring_side)
        first_frames_after_ring_reset();

      if (clk_side) begin
        // node 0 still sees the clk reset through its synchronizer, so this START is refused
        if (!ring_side) begin
          id = ring_post_at(ring_frame(1'b1, 4'd0, CONTROL, 16'h0001), ring_count, 1'b1);
          ring_wait(id, reply);
          ring_read(0, SPINE_STATUS, value);
          if (value[4:0] != 5'b01000)
            fail($sformatf("%s: STATUS %h after a START right behind the clk reset", label, value));
          ring_write(0, SPINE_STATUS, 16'h0008);
        end
        wait_clk(400);
        if (entries_taken != 0)
          fail($sformatf("%s: %0d entries after an aborted search", label, entries_taken));
        expect_idle_status(label);
      end
      else begin
        // the search goes on with its own length
        wait_search_end(40);
        check_entries(40, label);
        finish_status(1'b0);
      end

      read_back_all();
      wait_lanes_ready(60);
      search_after_reset(label);
    endtask

    task automatic search_after_reset(input string label);
      random_streams(8 + FILL, 10);
      add_pss(0, 3, 2, 9, 8.0, 8 + FILL);
      valid_pct = 100;
      run_search(8, {label, ", next search"});
      expect_peak(0, 3, 2, 9, 0);
      finish_status(1'b0);
    endtask

    // LANE_READY and STATUS read in turn behind a START until the search ends: the launch must not come
    // before the last read that found a lane not ready, less the lag of the live copy, and busy or pending
    // must read 1 from the START to the end of the drain
    task automatic watch_lane_ready(input string label);
      int ids [$];
      logic [31:0] reply;
      real not_ready_time;
      real at;
      int not_ready;

      for (int i = 0; i < 48; i++)
        ids.push_back(ring_post(ring_frame(1'b0, 4'd0, (i % 2 == 0) ? LANE_READY : SPINE_STATUS, 16'h0)));
      not_ready_time = 0.0;
      not_ready = 0;
      wait_search_end(beats_needed - FILL);
      foreach (ids[i]) begin
        ring_wait(ids[i], reply);
        at = node0_time(ids[i]);
        if (i % 2 == 0 && frame_data(reply)[7:0] != 8'hff) begin
          not_ready++;
          not_ready_time = at;
        end
        if (i % 2 == 1 && at > edge_time(start_edge + 2) && at < drain_last_time &&
            !frame_data(reply)[STATUS_BUSY] && !frame_data(reply)[STATUS_PENDING])
          fail($sformatf("%s: STATUS %h reads neither busy nor pending", label, frame_data(reply)));
      end
      $display("%0t: %s: %0d LANE_READY reads found a lane not ready, the last at %0t, launch at %0t", $realtime,
               label, not_ready, not_ready_time, launch_time);
      if (not_ready > 0 && launch_time < not_ready_time - RING_PERIOD_NS * LIVE_LAG - 10.0 * clk_period)
        fail($sformatf("%s: launched before every lane was ready", label));
    endtask

    // a clk reset alone with every lane configured, then a START as soon as it is taken: the launch must
    // not come before LANE_READY is whole again
    task automatic clk_reset_then_start();
      write_configs(1'b1);
      wait_lanes_ready(60);
      random_streams(8 + FILL, 10);
      set_search_len(8);
      wait_ring(3);
      pulse_reset(1'b1, 1'b0);
      wait_ring(4);
      start_search(8, 1'b0);
      watch_lane_ready("clk reset then START");
      check_entries(8, "clk reset then START");
      finish_status(1'b0);
    endtask

    // a START still on its way round the ring when a reset asserts is cancelled
    task automatic cancelled_start(input bit clk_side, input bit ring_side);
      logic [15:0] value;

      random_streams(4 + FILL, 10);
      set_search_len(4);
      start_search(4, 1'b0);
      wait_ring(12);
      align_to_ring();
      pulse_reset(clk_side, ring_side);
      wait_ring(60);
      ring_read(0, SPINE_STATUS, value);
      if (value[4:0] != 5'b00000)
        fail($sformatf("STATUS %h after a START cancelled by a reset", value));
      if (launched)
        fail("a cancelled START launched");
      search_open = 1'b0;
      wait_lanes_ready(60);
    endtask

    // a reset in each ring cycle of a configuration transfer, at shifting clk phases; a reset at the pins
    // reaches a lane some five ring cycles later, so the sweep starts before the write lands
    task automatic reset_in_transfer(input int step);
      int lane;
      int id;
      int position;
      int offset;
      logic [1:0] value;
      logic [31:0] reply;
      bit clk_side;
      bit ring_side;

      lane = (step * 3) % 8;
      position = (lane < 4) ? lane : 11 - lane;
      clk_side = (step % 3) != 1;
      ring_side = (step % 3) != 0;
      offset = step / 3 - TRANSFER_LEAD;
      value = reg_config[lane] + 2'd1;
      id = ring_post(ring_frame(1'b1, lane_hop(lane), LANE_CONFIG, {14'd0, value}));
      while (!ring_drive_edge.exists(id))
        @(posedge ring_clk);

      // CONFIG changes at the edge after the lane's input register (stage 4 + 4p) takes the frame
      while (ring_count <= ring_drive_edge[id] + 5 + 4 * position + offset)
        @(negedge ring_clk);
      #(real'((step * 7) % 22) * clk_period + 0.1);
      pulse_reset(clk_side, ring_side);
      ring_wait(id, reply);
      read_back_all();
      wait_lanes_ready(60);
      random_streams(1 + FILL, 10);
      run_search(1, $sformatf("transfer step %0d (lane %0d, %0d ring cycles, %s)", step, lane, offset,
                             clk_side ? (ring_side ? "both" : "clk") : "ring"));
      void'(ring_post(ring_frame(1'b1, 4'd0, SPINE_STATUS, 16'h0006)));
    endtask

    // resets
    task automatic test_resets();
      logic [15:0] value;

      // random start: inputs wander with both resets released, then both resets at the minimum length
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      scan_en = 1'b0;
      scan_in = '0;
      ring_defaults();
      random_activity(150.0 + real'($urandom_range(4000, 0)) / 100.0);
      align_to_ring();
      assert_reset(1'b1, 1'b1);
      random_activity(reset_ns);
      hold_reset_to_ring();
      ring_i = '0;
      s_valid = 1'b0;
      drivers_on = 1'b1;
      feed_on = 1'b1;
      valid_pct = 100;
      ready_pct = 100;
      release_reset(1'b1, 1'b1);
      first_frames_after_ring_reset();
      read_back_all();
      wait_lanes_ready(60);
      expect_idle_status("power-up");
      search_after_reset("both resets from a random start");

      reset_mid_search(1'b1, 1'b0, "clk reset in mid-search");
      reset_mid_search(1'b0, 1'b1, "ring reset in mid-search");
      reset_mid_search(1'b1, 1'b1, "both resets in mid-search");

      clk_reset_then_start();
      cancelled_start(1'b1, 1'b0);
      cancelled_start(1'b0, 1'b1);

      // ring reset as the drain starts: the drain flag is delivered after the reset
      random_streams(6 + FILL, 10);
      set_search_len(6);
      start_search(6, 1'b1);
      hold_last_beat = 1;
      ready_hold = 1'b1;
      while (beats_taken < beats_needed - 1)
        @(negedge clk);
      wait_clk(20);
      assert_reset(1'b0, 1'b1);
      wait_ring(RING_RESET_EDGES + 1);
      hold_last_beat = 0;
      #(reset_ns);
      release_reset(1'b0, 1'b1);
      wait_ring(FIRST_FRAME_EDGE + FLAG_LIMIT);
      ring_read(0, SPINE_STATUS, value);
      if (value[4:0] != 5'b00011)
        fail($sformatf("STATUS %h after a ring reset over the drain start", value));
      ready_hold = 1'b0;
      wait_search_end(6);
      check_entries(6, "ring reset over the drain start");
      finish_status(1'b0);

      for (int step = 0; step < TRANSFER_STEPS; step++)
        reset_in_transfer(step);
    endtask

    // register ring
    task automatic test_ring();
      int ids [$];
      logic [31:0] reply;
      logic [15:0] value;
      logic [15:0] data;
      logic [8:0] addr;
      int id;

      power_on();
      wait_lanes_ready(60);

      // every node, back to back
      for (int hop = 0; hop <= 8; hop++)
        ids.push_back(ring_post(ring_frame(1'b0, 4'(hop), 9'h000, 16'h0)));
      for (int hop = 1; hop <= 8; hop++)
        ids.push_back(ring_post(ring_frame(1'b1, 4'(hop), LANE_CONFIG, 16'($urandom()))));
      for (int hop = 1; hop <= 8; hop++)
        ids.push_back(ring_post(ring_frame(1'b0, 4'(hop), LANE_CONFIG, 16'h0)));
      for (int hop = 1; hop <= 8; hop++)
        ids.push_back(ring_post(ring_frame(1'b0, 4'(hop), LANE_STATUS, 16'h0)));
      ids.push_back(ring_post(ring_frame(1'b1, 4'd0, SEARCH_LEN, 16'hbeef)));
      ids.push_back(ring_post(ring_frame(1'b0, 4'd0, SEARCH_LEN, 16'h0)));
      ids.push_back(ring_post(ring_frame(1'b0, 4'd0, CONTROL, 16'h0)));
      ids.push_back(ring_post(ring_frame(1'b0, 4'd0, SPINE_STATUS, 16'h0)));
      foreach (ids[i])
        ring_wait(ids[i], reply);
      ids.delete();
      wait_lanes_ready(20);

      // unmapped and read-only addresses
      for (int hop = 0; hop <= 8; hop++) begin
        for (int i = 0; i < 4; i++) begin
          case (i)
            0: addr = 9'h1ff;
            1: addr = 9'h005;
            2: addr = 9'h100;
            default: addr = 9'($urandom_range(511, 5));
          endcase
          ids.push_back(ring_post(ring_frame(1'b1, 4'(hop), addr, 16'($urandom()))));
          ids.push_back(ring_post(ring_frame(1'b0, 4'(hop), addr, 16'($urandom()))));
        end
        ids.push_back(ring_post(ring_frame(1'b1, 4'(hop), 9'h000, 16'hffff)));
        ids.push_back(ring_post(ring_frame(1'b0, 4'(hop), 9'h000, 16'h1234)));
        if (hop == 0) begin
          ids.push_back(ring_post(ring_frame(1'b1, 4'd0, LANE_READY, 16'h0000)));
          ids.push_back(ring_post(ring_frame(1'b1, 4'd0, CONTROL, 16'hfffe)));
        end
        else begin
          ids.push_back(ring_post(ring_frame(1'b1, 4'(hop), LANE_STATUS, 16'hfffe)));
        end
      end
      foreach (ids[i])
        ring_wait(ids[i], reply);
      ids.delete();
      read_back_all();
      ring_read(0, LANE_READY, value);
      if (value != 16'h00ff)
        fail($sformatf("LANE_READY %h after writes to read-only addresses", value));
      ring_read(0, SPINE_STATUS, value);
      if (value != 16'h0000)
        fail($sformatf("STATUS %h after writes with START clear", value));

      // hop counts that address no node, and frames that arrive acknowledged
      ring_idle_random = 1'b1;
      for (int hop = 9; hop <= 15; hop++) begin
        ids.push_back(ring_post(ring_frame(1'b1, 4'(hop), LANE_CONFIG, 16'h0003)));
        ids.push_back(ring_post(ring_frame(1'b0, 4'(hop), LANE_CONFIG, 16'ha5a5)));
        ids.push_back(ring_post(ring_frame(1'b1, 4'(hop), SEARCH_LEN, 16'h0002)));
        ids.push_back(ring_post(ring_frame(1'b1, 4'(hop), CONTROL, 16'h0001)));
      end
      for (int hop = 0; hop <= 8; hop++) begin
        ids.push_back(ring_post(ring_frame(1'b1, 4'(hop), LANE_CONFIG, 16'h0003) | 32'h2000_0000));
        ids.push_back(ring_post(ring_frame(1'b0, 4'(hop), LANE_CONFIG, 16'h5a5a) | 32'h2000_0000));
        ids.push_back(ring_post(ring_frame(1'b1, 4'(hop), CONTROL, 16'h0001) | 32'h2000_0000));
      end
      foreach (ids[i])
        ring_wait(ids[i], reply);
      ids.delete();
      ring_idle_random = 1'b0;
      read_back_all();
      ring_read(0, SPINE_STATUS, value);
      if (value != 16'h0000)
        fail($sformatf("STATUS %h after unaddressed START frames", value));

      // frames spaced by one idle cycle and by none, in one stream
      for (int i = 0; i < 30; i++) begin
        id = $urandom_range(8, 0);
        data = 16'($urandom());
        ids.push_back(ring_post(ring_frame(1'($urandom_range(1, 0)) && id != 0, 4'(id),
                                           (id == 0) ? SPINE_VERSION : LANE_CONFIG, data)));
        if (i % 7 == 3)
          ids.push_back(ring_post(32'h0));
      end
      foreach (ids[i])
        ring_wait(ids[i], reply);
      ids.delete();
      read_back_all();

      // status events a few cycles apart, polled while they happen
      poll_search(1'b0);
      poll_search(1'b1);
    endtask

    // read STATUS in every ring cycle through a search and its drain
    task automatic poll_search(input bit stall);
      int ids [$];
      logic [31:0] reply;
      logic [15:0] value;
      logic [4:0] seen;
      real at;
      longint end_count;

      random_streams(16 + FILL, 10);
      wait_lanes_ready(60);
      set_search_len(16);
      ready_pct = 100;
      start_search(16, 1'b1);
      while (beats_taken < beats_needed - 2)
        @(negedge clk);

      // a stall of about one ring cycle between the first entries and the rest
      if (stall) begin
        fork
          begin
            while (entries_taken < 3)
              @(negedge clk);
            @(negedge clk);
            ready_hold = 1'b1;
            wait_clk(23);
            ready_hold = 1'b0;
          end
        join_none
      end

      seen = '0;
      end_count = ring_count + 30;
      while (entries_taken < 32 || ring_count < end_count) begin
        ids.push_back(ring_post(ring_frame(1'b0, 4'd0, SPINE_STATUS, 16'h0)));
        @(negedge ring_clk);
        if (entries_taken < 32)
          end_count = ring_count + 30;
      end
      wait_search_end(16);
      foreach (ids[i]) begin
        ring_wait(ids[i], reply);
        value = frame_data(reply);
        at = node0_time(ids[i]);

        // sticky bits stay set once seen
        if ((seen[2:1] & ~value[2:1]) != 0)
          fail($sformatf("sticky STATUS bit lost: %h after %b", value, seen));
        seen = seen | value[4:0];
        if (drain_seen && at > drain_first_time + FLAG_LIMIT * RING_PERIOD_NS && !value[STATUS_DRAIN])
          fail($sformatf("drain not visible %0t after the first entry", at - drain_first_time));
        if (at < drain_first_time && value[STATUS_DRAIN])
          fail("drain visible before the first entry");
        if (at > drain_last_time + FLAG_LIMIT * RING_PERIOD_NS && !value[STATUS_DONE])
          fail($sformatf("done not visible %0t after the last entry", at - drain_last_time));
        if (at < drain_last_time && value[STATUS_DONE])
          fail("done visible before the last entry");
        if (at > drain_last_time + LIVE_LAG * RING_PERIOD_NS && value[STATUS_BUSY])
          fail("busy still set after the drain");
        if (value[STATUS_DONE] && !value[STATUS_DRAIN])
          fail("done without drain");
      end
      check_entries(16, stall ? "polled search with a stall" : "polled search");
      if (!seen[STATUS_BUSY])
        fail("busy never read 1");

      // clear one sticky bit at a time
      ring_write(0, SPINE_STATUS, 16'h0002);
      ring_read(0, SPINE_STATUS, value);
      if (value[4:0] != 5'b00100)
        fail($sformatf("STATUS %h after clearing drain", value));
      ring_write(0, SPINE_STATUS, 16'h0004);
      ring_read(0, SPINE_STATUS, value);
      if (value[4:0] != 5'b00000)
        fail($sformatf("STATUS %h after clearing done", value));
    endtask

    // configuration written in mid-search
    task automatic test_midsearch();
      logic [15:0] value;
      logic [1:0] first_config [0:7];
      int length;
      int ids [$];
      logic [31:0] reply;

      power_on();
      wait_lanes_ready(60);
      first_beat_wait();

      write_configs(1'b1);
      wait_lanes_ready(60);
      length = 48 + FILL;
      random_streams(length, 8);
      add_pss(0, 30, 1, 6, 8.0, length);
      set_search_len(48);
      start_search(48, 1'b1);
      do
        ring_read(0, SPINE_STATUS, value);
      while (!value[STATUS_BUSY]);
      while (beats_taken < 80)
        @(negedge clk);

      // every lane and the length change while the search runs, which must not notice
      for (int lane = 0; lane < 8; lane++)
        first_config[lane] = reg_config[lane];
      for (int lane = 0; lane < 8; lane++)
        ids.push_back(ring_post(ring_frame(1'b1, lane_hop(lane), LANE_CONFIG, {14'd0, ~first_config[lane]})));
      ids.push_back(ring_post(ring_frame(1'b1, 4'd0, SEARCH_LEN, 16'd24)));
      foreach (ids[i])
        ring_wait(ids[i], reply);
      ids.delete();
      read_back_all();
      wait_search_end(48);
      check_entries(48, "search with writes in mid-search");
      expect_peak(0, 30, 1, 6, 0);
      finish_status(1'b0);

      // the next search takes the new length and configuration
      length = 24 + FILL;
      random_streams(length, 8);
      add_pss(1, 11, 0, 13, 8.0, length);
      start_search(24, 1'b1);
      wait_search_end(24);
      check_entries(24, "search after the writes");
      expect_peak(1, 11, 0, 13, 0);
      finish_status(1'b0);

      // writes to every lane in ring order with the START right behind them, so lane 4 takes its write
      // just before the START frame reaches the return stage
      length = 20 + FILL;
      random_streams(length, 8);
      add_pss(0, 9, 2, 1, 8.0, length);
      void'(ring_post(ring_frame(1'b1, 4'd0, SEARCH_LEN, 16'd20)));
      for (int hop = 1; hop <= 8; hop++)
        void'(ring_post(ring_frame(1'b1, 4'(hop), LANE_CONFIG, 16'($urandom()))));
      start_search(20, 1'b0);
      watch_lane_ready("search started right behind the writes");
      check_entries(20, "search started right behind the writes");
      expect_peak(0, 9, 2, 1, 0);
      finish_status(1'b0);
      read_back_all();
    endtask
  endclass

  bench env = new();

  // counters advance after every process has seen the edge
  always @(posedge clk)
    clk_count <= clk_count + 1;

  always @(posedge ring_clk) begin
    ring_edge_time[ring_count % EDGE_SLOTS] = $realtime;
    ring_count <= ring_count + 1;
  end

  // sample driver
  always @(negedge clk) begin
    if (beats_taken != beats_seen_by_driver) begin
      beats_seen_by_driver = beats_taken;
      if (long_gap_pct > 0 && $urandom_range(99, 0) < long_gap_pct)
        gap_left = $urandom_range(90, 20);
    end

    if (!drivers_on) begin
    end
    else if (!feed_on) begin
      s_valid = 1'b0;
      s_data = env.random_word();
    end
    else if (gap_left > 0 || (hold_last_beat > 0 && beats_taken == beats_needed - 1)) begin
      if (gap_left > 0)
        gap_left--;
      s_valid = 1'b0;
      s_data = env.random_word();
    end
    else if ($urandom_range(99, 0) < valid_pct) begin
      s_valid = 1'b1;

      // past the last beat the driver keeps offering, and nothing may be taken
      s_data = (beats_taken < beats_needed) ? env.beat_word(beats_taken) : env.random_word();
    end
    else begin
      s_valid = 1'b0;
      s_data = env.random_word();
    end
  end

  // sample port monitor: s_ready once per slot while the search needs beats
  always @(posedge clk) begin
    if (clk_count >= clk_judge_from) begin
      if ($isunknown(s_ready)) begin
        env.fail("s_ready unknown");
      end
      else if (s_ready) begin
        if (!search_open)
          env.fail("s_ready high with no search started");
        else if (beats_taken >= beats_needed)
          env.fail("s_ready high after the last beat of the search");
        else if (beats_taken > 0 && clk_count - last_beat_cycle < SLOT)
          env.fail($sformatf("s_ready high %0d cycles after a beat", clk_count - last_beat_cycle));

        if (search_open && !launched) begin
          launched = 1'b1;
          launch_time = $realtime;
          $display("%0t: s_ready rose %0d ring cycles after the START frame was driven", $realtime,
                   ring_count - 1 - start_edge);
          if (check_launch_return && ring_count <= start_edge + RETURN_STAGE)
            env.fail("search launched before the START frame reached the return stage");
          if (check_launch_quick && ring_count > start_edge + LAUNCH_LIMIT + 1)
            env.fail($sformatf("s_ready rose %0d ring cycles after the START frame", ring_count - start_edge));
        end

        if (s_valid === 1'b1 && search_open && beats_taken < beats_needed) begin
          beat_cycle[beats_taken] = clk_count;
          last_beat_cycle = clk_count;
          beats_taken++;
        end
      end
      else if (search_open && launched && beats_taken < beats_needed &&
               (beats_taken == 0 || clk_count - last_beat_cycle >= SLOT)) begin
        env.fail($sformatf("s_ready low while the search waits for beat %0d", beats_taken));
      end
    end
  end

  // candidate port driver and monitor
  always @(negedge clk) begin
    if (drivers_on)
      c_ready = !ready_hold && ($urandom_range(99, 0) < ready_pct);
    if (!c_ready && drain_due)
      drain_stalled = 1'b1;
  end

  always @(posedge clk) begin
    if (clk_count >= clk_judge_from) begin
      if ($isunknown(c_valid)) begin
        env.fail("c_valid unknown");
      end
      else begin
        if (last_c_valid && !last_c_ready && !(c_valid && c_data === last_c_data))
          env.fail("entry changed or withdrawn before its transfer");

        if (c_valid) begin
          if (!drain_due || beats_taken < beats_needed)
            env.fail("c_valid high with no drain due");
          if (!drain_seen) begin
            drain_seen = 1'b1;
            drain_first_cycle = clk_count;
            drain_first_time = $realtime;
            if (clk_count - last_beat_cycle > DRAIN_LIMIT)
              env.fail($sformatf("first entry %0d cycles after the last beat", clk_count - last_beat_cycle));
          end
          if (c_ready && drain_due) begin
            if ($isunknown(c_data))
              env.fail("c_data unknown in a transfer");
            entries[entries_taken] = c_data;
            entries_taken++;
            if (entries_taken == 32) begin
              drain_due = 1'b0;
              drain_last_cycle = clk_count;
              drain_last_time = $realtime;
            end
          end
        end
        else begin
          if (drain_seen && drain_due)
            env.fail($sformatf("c_valid fell after %0d entries", entries_taken));
          if (drain_due && !drain_seen && beats_taken == beats_needed && beats_needed > 0 &&
              clk_count - last_beat_cycle > DRAIN_LIMIT)
            env.fail("no entry within the drain limit after the last beat");
        end
      end
    end
    last_c_valid = (clk_count >= clk_judge_from) ? c_valid : 1'b0;
    last_c_ready = c_ready;
    last_c_data = c_data;
  end

  // ring_count at a falling edge is the index of the edge that captures what is driven now
  always @(negedge ring_clk) begin
    while (ring_timed.size() > 0 && ring_timed_edge[0] < ring_count) begin
      env.fail("bench: a timed ring frame missed its edge");
      ring_lost[ring_timed_id[0]] = 1'b1;
      void'(ring_timed.pop_front());
      void'(ring_timed_edge.pop_front());
      void'(ring_timed_id.pop_front());
      void'(ring_timed_back.pop_front());
      void'(ring_timed_expect.pop_front());
      void'(ring_timed_mask.pop_front());
    end

    if (!drivers_on) begin
    end
    else if (ring_timed.size() > 0 && ring_timed_edge[0] == ring_count) begin
      ring_i = ring_timed[0];
      env.ring_launch(ring_timed[0], ring_timed_id[0], ring_timed_back[0], ring_timed_expect[0], ring_timed_mask[0]);
      void'(ring_timed.pop_front());
      void'(ring_timed_edge.pop_front());
      void'(ring_timed_id.pop_front());
      void'(ring_timed_back.pop_front());
      void'(ring_timed_expect.pop_front());
      void'(ring_timed_mask.pop_front());
    end
    else if (ring_tx.size() > 0 && ring_rst_n === 1'b1 && ring_count >= ring_accept_edge) begin
      ring_i = ring_tx[0];
      env.ring_launch(ring_tx[0], ring_tx_id[0], 1'b1, ring_tx_expect[0], ring_tx_mask[0]);
      void'(ring_tx.pop_front());
      void'(ring_tx_id.pop_front());
      void'(ring_tx_expect.pop_front());
      void'(ring_tx_mask.pop_front());
    end
    else begin
      ring_i = ring_idle_random ? {1'b0, 31'($urandom())} : '0;
    end
  end

  // ring monitor: frames come back in order, after the fixed latency
  always @(posedge ring_clk) begin
    logic [31:0] sent;
    logic [3:0] hop;
    bit acted;

    if (ring_count >= ring_judge_from) begin
      if ($isunknown(ring_o)) begin
        env.fail($sformatf("ring_o unknown (%h)", ring_o));
      end
      else if (ring_o[31]) begin
        if (ring_fly.size() == 0) begin
          env.fail($sformatf("frame %h on ring_o with none in flight", ring_o));
        end
        else begin
          sent = ring_fly[0];
          hop = frame_hop(sent);
          acted = !frame_ack(sent) && hop <= 4'd8;
          if (ring_count - ring_fly_edge[0] != RING_LATENCY + 1)
            env.fail($sformatf("frame %h back after %0d ring cycles", sent, ring_count - ring_fly_edge[0] - 1));
          if (frame_write(ring_o) != frame_write(sent) || frame_addr(ring_o) != frame_addr(sent) ||
              frame_hop(ring_o) != 4'(hop - 4'd9) || frame_ack(ring_o) != (frame_ack(sent) || acted))
            env.fail($sformatf("frame %h came back as %h", sent, ring_o));
          else if ((!acted || frame_write(sent)) && frame_data(ring_o) != frame_data(sent))
            env.fail($sformatf("frame %h came back with data %h", sent, frame_data(ring_o)));
          else if (acted && !frame_write(sent) &&
                   ((frame_data(ring_o) ^ ring_fly_expect[0]) & ring_fly_mask[0]) != 0)
            env.fail($sformatf("read hop %0d addr %h returned %h, expected %h (mask %h)", hop, frame_addr(sent),
                           frame_data(ring_o), ring_fly_expect[0], ring_fly_mask[0]));
          ring_reply[ring_fly_id[0]] = ring_o;
          void'(ring_fly.pop_front());
          void'(ring_fly_id.pop_front());
          void'(ring_fly_edge.pop_front());
          void'(ring_fly_expect.pop_front());
          void'(ring_fly_mask.pop_front());
        end
      end
      else if (ring_o != '0) begin
        env.fail($sformatf("ring_o %h without a frame", ring_o));
      end
    end
  end

  // watchdog and test selection
  initial begin
    real limit_ns;

    $timeformat(-9, 3, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    #0;
    reset_ns = (90.0 * clk_period > 4.0 * RING_PERIOD_NS) ? 90.0 * clk_period : 4.0 * RING_PERIOD_NS;
    limit_ns = 400000.0 * clk_period;

    fork
      begin
        #(limit_ns);
        env.fail($sformatf("watchdog: %s still running after %0t", test_name, $realtime));
        env.finish_run();
      end
    join_none

    case (test_name)
      "workload": env.test_workload();
      "stalls": env.test_stalls();
      "short": env.test_short();
      "saturate": env.test_saturate();
      "ties": env.test_ties();
      "resets": env.test_resets();
      "ring": env.test_ring();
      "midsearch": env.test_midsearch();
      default: env.fail($sformatf("unknown test %s", test_name));
    endcase

    for (int i = 0; i < 100 && (ring_fly.size() != 0 || ring_tx.size() != 0); i++)
      env.wait_ring(1);
    if (ring_fly.size() != 0 || ring_tx.size() != 0)
      env.fail("ring frames still outstanding at the end");
    env.finish_run();
  end

endmodule
