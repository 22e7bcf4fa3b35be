`timescale 1ns/1ps

module pss_lane_tb;

  import pss_model_pkg::*;
  import pss_tb_pkg::*;

  localparam int MAX_SAMPLES = 4096;
  localparam int EDGE_SLOTS = 16384;
  localparam int TRANSFER_CLK_CYCLES = 150;
  localparam int TRANSFER_RING_CYCLES = 8;
  localparam int STATUS_CLK_CYCLES = 120;

  // lane timing
  localparam int LATENCY = 19;
  localparam int RING_DELAY = 2;
  localparam int CFG_FALL_LIMIT = 16;
  localparam int CFG_RISE_LIMIT = 8;
  localparam int FLAG_LIMIT = 12;

  // edges after a reset asserts at the pin before its outputs are judged
  localparam int CLK_RESET_EDGES = 4;
  localparam int RING_RESET_EDGES = 3;

  // clocks and counters
  real clk_period;
  int clk_reset_cycles;
  int seed;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  longint clk_count;
  longint ring_count;
  real ring_edge_time [0:EDGE_SLOTS-1];

  // ports
  logic rst_n;
  logic ring_rst_n;
  logic smp_vld;
  logic smp_first;
  logic [11:0] smp_data;
  logic res_vld;
  logic res_sop;
  logic [127:0] res_data;
  logic cfg_ready;
  logic [31:0] ring_i;
  logic [31:0] ring_o;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  // sample pins as set by the tests
  logic drive_vld;
  logic drive_first;
  logic [11:0] drive_data;
  event sample_set;

  pss_lane dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .smp_vld(smp_vld),
    .smp_first(smp_first),
    .smp_data(smp_data),
    .res_vld(res_vld),
    .res_sop(res_sop),
    .res_data(res_data),
    .cfg_ready(cfg_ready),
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

  int errors = 0;
  string test_name;

  // reset state seen by the monitors
  longint clk_judge_from = 64'h7fff_ffff_ffff_ffff;
  longint ring_judge_from = 64'h7fff_ffff_ffff_ffff;
  longint clk_release_edge = 0;
  int rst_seen = -1;

  // register model
  logic [1:0] reg_config = 2'd0;
  logic [1:0] ready_config = 2'd0;

  // sample stream since the last smp_first or reset, as the lane takes it
  sample_t stream [0:MAX_SAMPLES-1];
  int sample_count = 0;
  longint last_accept_edge = -1000;
  logic [1:0] active_shift = 2'd0;
  int accepted_total = 0;
  int dropped_total = 0;
  real overrun_time = 0.0;

  // result beats due at the pins
  beats_t due_beats [$];
  longint due_edge [$];
  int due_offset [$];
  int results_checked = 0;
  longint sop_edge [$];

  // configuration crossing, watched from the ring edge at which a write changes CONFIG
  longint cfg_land_edge = 0;
  bit cfg_watch = 1'b0;
  bit cfg_seen_low = 1'b0;
  bit cfg_fall_checked = 1'b1;

  // accesses in the first cycle after a reset
  bit probe_after_reset = 1'b1;
  bit stream_stop = 1'b0;
  longint ring_release_count = 0;
  int ring_rst_seen = -1;

  // ring
  logic [31:0] ring_tx [$];
  int ring_tx_id [$];
  bit ring_tx_optional [$];
  logic [31:0] ring_fly [$];
  int ring_fly_id [$];
  longint ring_fly_edge [$];
  bit ring_fly_optional [$];
  logic [31:0] ring_reply [int];
  longint ring_drive_edge [int];
  bit ring_lost [int];
  int ring_next_id = 0;
  bit ring_idle_random = 1'b0;
  bit ring_driver_on = 1'b1;
  int probes_taken = 0;
  int probes_dropped = 0;
  int cfg_checks = 0;

  class bench;

    function automatic real edge_time(input longint index);
      edge_time = ring_edge_time[index % EDGE_SLOTS];
    endfunction

    task automatic finish_run();
      if (errors == 0) begin
        $display("%0t: %s done, %0d offsets checked, %0d configuration crossings timed", $realtime, test_name,
                 results_checked, cfg_checks);
        if (probes_taken + probes_dropped > 0)
          $display("frames in the first ring cycle after a reset: %0d taken, %0d dropped", probes_taken,
                   probes_dropped);
        $display("BENCH PASS");
      end
      else begin
        $display("BENCH FAIL (%0d errors)", errors);
        $error("pss_lane_tb: %0d errors", errors);
      end
      $finish;
    endtask

    task automatic fail(input string text);
      errors++;
      $display("ERROR %0t: %s", $realtime, text);
      if (errors >= 20)
        finish_run();
    endtask

    // the model stays out of line: inlined at every caller, its unrolled loops swamp the build
    function automatic beats_t model_beats(input span_t span, input logic [1:0] shift);
      /* verilator no_inline_task */
      return lane_result(span, shift);
    endfunction

    // a sample taken by the lane, and the result that it completes
    function automatic void take_sample(input longint at_edge, input logic first, input logic [11:0] data);
      span_t span;
      int t;

      if (first) begin
        sample_count = 0;
        active_shift = PART_SHIFT_USED ? ready_config : 2'd0;
      end
      stream[sample_count] = data;
      sample_count++;
      accepted_total++;
      last_accept_edge = at_edge;
      if (sample_count > FILL) begin
        t = sample_count - 1 - FILL;
        for (int j = 0; j < 128; j++)
          span[j] = stream[t + j];
        due_beats.push_back(model_beats(span, active_shift));
        due_edge.push_back(at_edge + LATENCY);
        due_offset.push_back(t);
      end
    endfunction

    // ring

    function automatic int ring_post(input logic [31:0] frame, input bit optional);
      int id;

      id = ring_next_id;
      ring_next_id++;
      ring_tx.push_back(frame);
      ring_tx_id.push_back(id);
      ring_tx_optional.push_back(optional);
      return id;
    endfunction

    task automatic ring_wait(input int id, output logic [31:0] reply);
      int waited;

      waited = 0;
      while (!ring_reply.exists(id) && !ring_lost.exists(id)) begin
        @(negedge ring_clk);
        waited++;
        if (waited > 500) begin
          fail($sformatf("ring frame %0d never came back", id));
          reply = '0;
          return;
        end
      end
      reply = ring_reply.exists(id) ? ring_reply[id] : '0;
    endtask

    task automatic ring_read(input logic [8:0] addr, output logic [15:0] data);
      logic [31:0] reply;

      ring_wait(ring_post(ring_frame(1'b0, 4'd0, addr, 16'h0), 1'b0), reply);
      data = frame_data(reply);
    endtask

    task automatic ring_write(input logic [8:0] addr, input logic [15:0] data);
      logic [31:0] reply;

      ring_wait(ring_post(ring_frame(1'b1, 4'd0, addr, data), 1'b0), reply);
    endtask

    task automatic write_config(input logic [1:0] value);
      ring_write(LANE_CONFIG, {14'd0, value});
    endtask

    task automatic wait_ring(input int cycles);
      repeat (cycles) @(negedge ring_clk);
    endtask

    task automatic wait_clk(input int cycles);
      repeat (cycles) @(negedge clk);
    endtask

    task automatic wait_cfg_ready(input int limit);
      int waited;

      waited = 0;
      while (cfg_ready !== 1'b1) begin
        @(negedge clk);
        waited++;
        if (waited > limit) begin
          fail("cfg_ready stays low");
          return;
        end
      end
    endtask

    task automatic check_config(input string label);
      logic [15:0] value;

      ring_read(LANE_CONFIG, value);
      if (value != {14'd0, reg_config})
        fail($sformatf("%s: CONFIG reads %h, expected %0d", label, value, reg_config));
    endtask

    task automatic check_status(input logic [1:0] bits, input logic [1:0] mask, input string label);
      logic [15:0] value;

      ring_read(LANE_STATUS, value);
      if ((value & {14'h3fff, mask}) != {14'd0, bits & mask})
        fail($sformatf("%s: STATUS reads %h, expected %h", label, value, bits));
    endtask

    // samples

    task automatic idle_sample_pins();
      drive_vld = 1'b0;
      drive_first = 1'($urandom_range(1, 0));
      drive_data = 12'($urandom());
      -> sample_set;
    endtask

    // one sample in the next cycle, then the pins idle
    task automatic send_sample(input logic first, input logic [11:0] data, input int gap);
      repeat (gap - 1) begin
        @(negedge clk);
        idle_sample_pins();
      end
      @(negedge clk);
      drive_vld = 1'b1;
      drive_first = first;
      drive_data = data;
      -> sample_set;
    endtask

    task automatic end_samples();
      @(negedge clk);
      idle_sample_pins();
    endtask

    task automatic wait_results();
      int waited;

      waited = 0;
      while (due_beats.size() > 0 && waited < 200) begin
        @(negedge clk);
        waited++;
      end
      if (due_beats.size() > 0)
        fail("results still due");
    endtask

    sample_t source [0:MAX_SAMPLES-1];

    function automatic void make_source(input int length, input int spread);
      for (int n = 0; n < length; n++)
        source[n] = make_sample(noise(spread), noise(spread));
    endfunction

    function automatic void add_pss(input int offset, input int root, input int f, input real amplitude,
                                    input int length);
      real re;
      real im;

      for (int m = 0; m < 128; m++)
        if (offset + m < length) begin
          pss_chip(root, m, f, amplitude, 0.3 * real'(offset), re, im);
          source[offset + m] = add_samples(source[offset + m], re, im);
        end
    endfunction

    // source samples at a fixed gap, the first flagged
    task automatic send_stream(input int length, input int gap, input int extra_gap_pct);
      int spacing;

      stream_stop = 1'b0;
      for (int n = 0; n < length && !stream_stop; n++) begin
        spacing = gap;
        if (extra_gap_pct > 0 && $urandom_range(99, 0) < extra_gap_pct)
          spacing = gap + $urandom_range(12, 1);
        send_sample(n == 0, source[n], (n == 0) ? 1 : spacing);
      end
      end_samples();
    endtask

    // resets, held for the minimum length and driven between the clocks' edges

    // a flagged sample in the first cycle after the release; whether the lane takes it is left open, and
    // the next search starts with its own flagged sample
    task automatic clk_reset_pulse();
      @(negedge clk);
      stream_stop = 1'b1;
      rst_n = 1'b0;
      idle_sample_pins();
      repeat (clk_reset_cycles)
        @(negedge clk);
      rst_n = 1'b1;
      if (probe_after_reset) begin
        drive_vld = 1'b1;
        drive_first = 1'b1;
        drive_data = 12'($urandom());
        -> sample_set;
        @(negedge clk);
        idle_sample_pins();
      end
    endtask

    // a read in the first cycle after the release, which may be taken or dropped, and one behind it that
    // must be taken
    task automatic ring_reset_pulse();
      @(negedge ring_clk);
      ring_rst_n = 1'b0;
      ring_release_count = ring_count + 4;
      repeat (3)
        @(negedge ring_clk);
      if (probe_after_reset) begin
        void'(ring_post(ring_frame(1'b0, 4'd0, LANE_VERSION, 16'h0), 1'b1));
        void'(ring_post(ring_frame(1'b0, 4'd0, LANE_VERSION, 16'h0), 1'b0));
      end
      @(negedge ring_clk);
      ring_rst_n = 1'b1;
    endtask

    task automatic reset_pulse(input bit clk_side, input bit ring_side);
      fork
        if (clk_side)
          clk_reset_pulse();
        if (ring_side)
          ring_reset_pulse();
      join
    endtask

    task automatic power_on();
      rst_n = 1'b0;
      ring_rst_n = 1'b0;
      idle_sample_pins();
      ring_i = '0;
      scan_en = 1'b0;
      scan_in = '0;
      repeat (clk_reset_cycles)
        @(negedge clk);
      @(negedge ring_clk);
      repeat (4)
        @(negedge ring_clk);
      fork
        begin
          @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          @(negedge ring_clk);
          ring_rst_n = 1'b1;
        end
      join
      wait_cfg_ready(400);
      if (due_beats.size() != 0)
        fail("results due after power-up");
    endtask

    // steady-state interval between first beats, measured at res_sop
    task automatic print_figure();
      int interval;
      int largest;

      largest = 0;
      for (int i = 4; i < sop_edge.size(); i++) begin
        interval = int'(sop_edge[i] - sop_edge[i - 1]);
        if (interval > largest)
          largest = interval;
        if (interval != SLOT)
          fail($sformatf("res_sop %0d and %0d are %0d cycles apart", i - 1, i, interval));
      end
      $display("FIGURE cycles_per_offset %0d", largest);
    endtask

    // every result beat at the full rate
    task automatic test_workload();
      logic [15:0] value;

      power_on();
      ring_read(LANE_VERSION, value);
      if (value != LANE_VERSION_VALUE)
        fail($sformatf("VERSION reads %h", value));
      write_config(2'd2);
      wait_cfg_ready(400);
      check_config("workload");

      make_source(160 + FILL, 4);
      add_pss(20, 0, 2, 10.0, 160 + FILL);
      add_pss(90, 2, 11, 10.0, 160 + FILL);
      sop_edge.delete();

      // frames for other nodes and acknowledged frames pass unchanged but for the hop count, and idle words
      // with stray bits leave as zero
      ring_idle_random = 1'b1;
      for (int hop = 1; hop < 16; hop++) begin
        void'(ring_post(ring_frame(1'b1, 4'(hop), LANE_CONFIG, 16'h0003), 1'b0));
        void'(ring_post(ring_frame(1'b0, 4'(hop), LANE_VERSION, 16'(hop)), 1'b0));
      end
      void'(ring_post(ring_frame(1'b1, 4'd0, LANE_CONFIG, 16'h0001) | 32'h2000_0000, 1'b0));
      void'(ring_post(ring_frame(1'b0, 4'd0, LANE_VERSION, 16'h5555) | 32'h2000_0000, 1'b0));
      send_stream(160 + FILL, SLOT, 0);
      ring_idle_random = 1'b0;
      wait_results();
      print_figure();
      check_config("workload after frames for other nodes");

      // a second search restarts the count with smp_first, straight after the first
      make_source(40 + FILL, 6);
      add_pss(7, 1, 5, 10.0, 40 + FILL);
      send_stream(40 + FILL, SLOT, 0);
      wait_results();
      check_status(2'b10, 2'b11, "workload end");
    endtask

    // early samples, dropped whole, set the sticky overrun flag
    task automatic test_overrun();
      logic [15:0] value;
      int early;
      int n;
      int waited;

      power_on();
      check_status(2'b10, 2'b11, "overrun start");
      make_source(100 + FILL, 8);
      add_pss(33, 1, 6, 9.0, 100 + FILL);
      n = 0;
      while (n < 100 + FILL) begin
        if (n > 0 && n % 23 == 5) begin
          // an early sample, flagged first now and then, then the next one exactly a slot after the last taken
          early = $urandom_range(SLOT - 1, 1);
          send_sample(1'((n / 23) % 2), 12'($urandom()), early);
          send_sample(1'b0, source[n], SLOT - early);
          if (n < 40) begin
            // the flag arrives in time and clears
            end_samples();
            waited = 0;
            do begin
              ring_read(LANE_STATUS, value);
              waited++;
            end while (!value[STATUS_OVERRUN] && waited < 20);
            if (!value[STATUS_OVERRUN] || $realtime > overrun_time + (FLAG_LIMIT + RING_DELAY + 2) * RING_PERIOD_NS)
              fail($sformatf("overrun not visible in time (%0t after the event)", $realtime - overrun_time));
            ring_write(LANE_STATUS, 16'h0001);
            check_status(2'b10, 2'b11, "overrun cleared");
          end
        end
        else begin
          send_sample(n == 0, source[n], (n == 0) ? 1 : SLOT + ((n % 7 == 0) ? 1 : 0));
        end
        n++;
      end
      end_samples();
      wait_results();
      wait_ring(FLAG_LIMIT + 2);
      check_status(2'b11, 2'b11, "overrun end");
      ring_write(LANE_STATUS, 16'h0003);
      check_status(2'b10, 2'b11, "overrun end cleared");
      if (dropped_total == 0)
        fail("no sample was dropped");
      $display("%0t: %0d samples taken, %0d dropped", $realtime, accepted_total, dropped_total);
    endtask

    // a search whose samples run while a reset hits, then a clean one
    task automatic reset_mid_search(input bit clk_side, input bit ring_side, input string label);
      make_source(60 + FILL, 6);
      add_pss(12, 2, 3, 9.0, 60 + FILL);
      write_config(2'($urandom_range(3, 1)));
      wait_cfg_ready(400);
      fork
        send_stream(60 + FILL, SLOT, 10);
        begin
          wait_clk(150 * SLOT);
          reset_pulse(clk_side, ring_side);
        end
      join
      wait_results();
      after_reset(label);
    endtask

    // read-back, then a clean search
    task automatic after_reset(input string label);
      check_config(label);
      wait_cfg_ready(600);
      check_status(2'b10, 2'b11, label);

      // a clean search with the next smp_first
      make_source(20 + FILL, 9);
      add_pss(4, 0, 9, 9.0, 20 + FILL);
      send_stream(20 + FILL, SLOT, 0);
      wait_results();
    endtask

    // a reset in a chosen cycle of a configuration transfer, counted from the ring edge at which the write
    // changes CONFIG: clk cycles for a clk reset, alone or with the ring one, ring cycles for a ring reset
    task automatic reset_in_transfer(input bit clk_side, input bit ring_side, input int delay);
      int id;
      logic [31:0] reply;

      wait_cfg_ready(400);
      id = ring_post(ring_frame(1'b1, 4'd0, LANE_CONFIG, {14'd0, reg_config + 2'd1}), 1'b0);
      while (!ring_drive_edge.exists(id))
        @(posedge clk);
      while (ring_count <= ring_drive_edge[id] + 2)
        @(posedge clk);
      if (clk_side)
        wait_clk(delay);
      else
        wait_ring(delay);
      reset_pulse(clk_side, ring_side);
      ring_wait(id, reply);
      check_config($sformatf("reset %0d cycles into a transfer", delay));
      wait_cfg_ready(600);
      check_status(2'b10, 2'b11, $sformatf("reset %0d cycles into a transfer", delay));
    endtask

    // a reset in a chosen clk cycle after an overrun, while its flag crosses to the ring: the flag may be
    // lost or kept, and the next one must arrive
    task automatic reset_in_status(input bit clk_side, input bit ring_side, input int delay);
      logic [15:0] value;
      int waited;

      send_sample(1'b1, 12'h0, 1);
      send_sample(1'b0, 12'h0, 2);
      end_samples();
      wait_clk(delay);
      reset_pulse(clk_side, ring_side);
      wait_cfg_ready(600);
      ring_write(LANE_STATUS, 16'h0001);
      send_sample(1'b1, 12'h0, SLOT);
      send_sample(1'b0, 12'h0, 1);
      end_samples();
      waited = 0;
      do begin
        ring_read(LANE_STATUS, value);
        waited++;
      end while (!value[STATUS_OVERRUN] && waited < 8);
      if (!value[STATUS_OVERRUN])
        fail($sformatf("overrun after a reset %0d cycles into a status crossing never arrived", delay));
      ring_write(LANE_STATUS, 16'h0001);
      check_status(2'b10, 2'b11, "status crossing");
    endtask

    // resets
    task automatic test_resets();
      // random start: pins wander with both resets released, then both at the minimum length
      rst_n = 1'b1;
      ring_rst_n = 1'b1;
      scan_en = 1'b0;
      scan_in = '0;
      ring_driver_on = 1'b0;
      repeat (200) begin
        @(negedge clk);
        drive_vld = 1'($urandom_range(1, 0));
        drive_first = 1'($urandom_range(1, 0));
        drive_data = 12'($urandom());
        -> sample_set;
        if (ring_clk)
          ring_i = $urandom();
      end
      idle_sample_pins();
      @(negedge ring_clk);
      ring_i = '0;
      ring_driver_on = 1'b1;
      reset_pulse(1'b1, 1'b1);
      after_reset("power-up from a random start");

      // overrun flag held on the ring side survives a clk reset, not a ring reset
      send_sample(1'b1, 12'h0, 1);
      send_sample(1'b0, 12'h0, 2);
      end_samples();
      wait_ring(FLAG_LIMIT + 2);
      check_status(2'b11, 2'b11, "overrun before the clk reset");
      reset_pulse(1'b1, 1'b0);
      check_status(2'b01, 2'b01, "overrun kept through the clk reset");
      wait_cfg_ready(600);
      reset_pulse(1'b0, 1'b1);
      check_status(2'b00, 2'b01, "overrun after the ring reset");
      wait_cfg_ready(600);

      reset_mid_search(1'b1, 1'b0, "clk reset in mid-search");
      reset_mid_search(1'b0, 1'b1, "ring reset in mid-search");
      reset_mid_search(1'b1, 1'b1, "both resets in mid-search");

      for (int delay = 0; delay < TRANSFER_CLK_CYCLES; delay++) begin
        reset_in_transfer(1'b1, 1'b0, delay);
        reset_in_transfer(1'b1, 1'b1, delay);
      end
      for (int delay = 0; delay < TRANSFER_RING_CYCLES; delay++)
        reset_in_transfer(1'b0, 1'b1, delay);
      for (int delay = 0; delay < STATUS_CLK_CYCLES; delay++)
        reset_in_status(delay % 3 != 1, delay % 3 != 0, delay);
      after_reset("after the transfer resets");
    endtask

    // stale bank data: a long stretch at the full rate, then with gaps
    task automatic test_bankx();
      power_on();
      write_config(2'd1);
      wait_cfg_ready(400);
      make_source(420, 12);
      add_pss(150, 1, 0, 8.0, 420);
      add_pss(260, 0, 13, 8.0, 420);
      send_stream(420, SLOT, 0);
      wait_results();
      make_source(330, 12);
      add_pss(60, 2, 4, 8.0, 330);
      send_stream(330, SLOT, 40);
      wait_results();
      make_source(200, 31);
      send_stream(200, SLOT, 10);
      wait_results();
      check_status(2'b10, 2'b11, "bankx end");
    endtask

  endclass

  bench env = new();

  // The tests set the sample pins through this module process. Verilator's timing mode does not
  // evaluate a netlist's gates again after a write from a class method, so a gate between a pin
  // and its input register would keep the old value until the next clock edge.
  always @(sample_set) begin
    smp_vld = drive_vld;
    smp_first = drive_first;
    smp_data = drive_data;
  end

  // known read data; STATUS is checked by the tests
  function automatic logic [15:0] expected_read(input logic [8:0] addr, input logic [15:0] actual);
    case (addr)
      LANE_VERSION: expected_read = LANE_VERSION_VALUE;
      LANE_CONFIG: expected_read = {14'd0, reg_config};
      LANE_STATUS: expected_read = {14'd0, actual[1:0]};
      default: expected_read = 16'h0;
    endcase
  endfunction

  // counters advance after every process has seen the edge
  always @(posedge clk)
    clk_count <= clk_count + 1;

  always @(posedge ring_clk) begin
    ring_edge_time[ring_count % EDGE_SLOTS] = $realtime;
    ring_count <= ring_count + 1;
  end

  // reset tracking and the sample model, at the edge that samples the pins
  always @(posedge clk) begin
    if (rst_n === 1'b0 && rst_seen != 0) begin
      clk_judge_from = clk_count + CLK_RESET_EDGES;
      due_beats.delete();
      due_edge.delete();
      due_offset.delete();
      sample_count = 0;
      active_shift = 2'd0;
      last_accept_edge = -1000;
      cfg_watch = 1'b0;
    end
    if (rst_n === 1'b1 && rst_seen == 0)
      clk_release_edge = clk_count;
    rst_seen = (rst_n === 1'b1) ? 1 : ((rst_n === 1'b0) ? 0 : -1);

    if (smp_vld === 1'b1 && rst_n === 1'b1) begin
      if (clk_count == clk_release_edge) begin
        // first cycle after the reset: the tests follow it with a flagged sample a slot later
        last_accept_edge = clk_count;
      end
      else if (clk_count - last_accept_edge < SLOT) begin
        dropped_total++;
        overrun_time = $realtime;
      end
      else begin
        env.take_sample(clk_count, smp_first, smp_data);
      end
    end
  end

  // result beats
  always @(posedge clk) begin
    int beat;

    if (clk_count >= clk_judge_from) begin
      if ($isunknown({res_vld, res_sop, cfg_ready})) begin
        env.fail($sformatf("res_vld %b, res_sop %b or cfg_ready %b unknown", res_vld, res_sop, cfg_ready));
      end
      else if (rst_n === 1'b0 && (res_vld || res_sop || cfg_ready)) begin
        env.fail("res_vld, res_sop or cfg_ready high in reset");
      end
      else if (due_beats.size() > 0 && clk_count >= due_edge[0]) begin
        beat = int'(clk_count - due_edge[0]);
        if (!res_vld || res_sop != (beat == 0))
          env.fail($sformatf("offset %0d beat %0d: res_vld %b res_sop %b", due_offset[0], beat, res_vld, res_sop));
        else if (res_data !== due_beats[0][beat])
          env.fail($sformatf("offset %0d beat %0d: %h, expected %h", due_offset[0], beat, res_data,
                             due_beats[0][beat]));
        if (beat == 0)
          sop_edge.push_back(clk_count);
        if (beat == 5) begin
          void'(due_beats.pop_front());
          void'(due_edge.pop_front());
          void'(due_offset.pop_front());
          results_checked++;
        end
      end
      else if (res_vld || res_sop) begin
        env.fail($sformatf("res_vld %b res_sop %b with no result due", res_vld, res_sop));
      end
    end
  end

  // cfg_ready falls soon after a write changes CONFIG and rises within the limit after it
  always @(posedge clk) begin
    real landed;

    if (cfg_watch && rst_n === 1'b1 && ring_rst_n === 1'b1 && ring_count > cfg_land_edge) begin
      landed = env.edge_time(cfg_land_edge);
      if (cfg_ready === 1'b0 && $realtime > landed)
        cfg_seen_low = 1'b1;
      if (!cfg_fall_checked && $realtime > landed + CFG_FALL_LIMIT * clk_period) begin
        cfg_fall_checked = 1'b1;
        if (!cfg_seen_low)
          env.fail("cfg_ready did not fall after a CONFIG write");
      end
      if (cfg_seen_low && cfg_ready === 1'b1) begin
        cfg_checks++;
        cfg_watch = 1'b0;
        ready_config = reg_config;
      end
      else if ($realtime > landed + CFG_RISE_LIMIT * RING_PERIOD_NS + clk_period) begin
        cfg_watch = 1'b0;
        env.fail("cfg_ready not back within the limit after a CONFIG write");
      end
    end
  end

  // ring driver: ring_count at a falling edge is the index of the edge that captures what is driven now
  always @(negedge ring_clk) begin
    if (!ring_driver_on) begin
    end
    else if (ring_tx.size() > 0 && (ring_rst_n === 1'b1 || ring_count == ring_release_count)) begin
      if (!ring_tx_optional[0] && frame_write(ring_tx[0]) && !frame_ack(ring_tx[0]) && frame_hop(ring_tx[0]) == 4'd0 &&
          frame_addr(ring_tx[0]) == LANE_CONFIG && frame_data(ring_tx[0])[1:0] != reg_config) begin
        // CONFIG changes at the edge after the lane's input register takes the frame
        reg_config = frame_data(ring_tx[0])[1:0];
        cfg_land_edge = ring_count + 1;
        cfg_seen_low = 1'b0;
        cfg_fall_checked = 1'b0;
        cfg_watch = 1'b1;
      end
      ring_i = ring_tx[0];
      ring_drive_edge[ring_tx_id[0]] = ring_count - 1;
      ring_fly.push_back(ring_tx[0]);
      ring_fly_id.push_back(ring_tx_id[0]);
      ring_fly_edge.push_back(ring_count - 1);
      ring_fly_optional.push_back(ring_tx_optional[0]);
      void'(ring_tx.pop_front());
      void'(ring_tx_id.pop_front());
      void'(ring_tx_optional.pop_front());
    end
    else begin
      ring_i = ring_idle_random ? {1'b0, 31'($urandom())} : '0;
    end
  end

  // ring monitor: every frame is due a fixed number of edges after it was driven
  always @(posedge ring_clk) begin
    logic [31:0] sent;
    bit acted;
    bit due;

    if (ring_rst_n === 1'b0) begin
      if (ring_count >= ring_judge_from && ring_o !== '0)
        env.fail($sformatf("ring_o %h in ring reset", ring_o));
      foreach (ring_fly_id[i])
        ring_lost[ring_fly_id[i]] = 1'b1;
      ring_fly.delete();
      ring_fly_id.delete();
      ring_fly_edge.delete();
      ring_fly_optional.delete();
    end
    else if (ring_count >= ring_judge_from) begin
      due = ring_fly.size() > 0 && ring_count - ring_fly_edge[0] == RING_DELAY + 1;
      if ($isunknown(ring_o)) begin
        env.fail($sformatf("ring_o unknown (%h)", ring_o));
      end
      else if (due && ring_o[31]) begin
        sent = ring_fly[0];
        acted = !frame_ack(sent) && frame_hop(sent) == 4'd0;
        if (frame_write(ring_o) != frame_write(sent) || frame_addr(ring_o) != frame_addr(sent) ||
            frame_hop(ring_o) != 4'(frame_hop(sent) - 4'd1) || frame_ack(ring_o) != (frame_ack(sent) || acted))
          env.fail($sformatf("frame %h came back as %h", sent, ring_o));
        else if ((!acted || frame_write(sent)) && frame_data(ring_o) != frame_data(sent))
          env.fail($sformatf("frame %h came back with data %h", sent, frame_data(ring_o)));
        else if (acted && !frame_write(sent) && frame_data(ring_o) != expected_read(frame_addr(sent), frame_data(ring_o)))
          env.fail($sformatf("read of %h returned %h", frame_addr(sent), frame_data(ring_o)));
        if (ring_fly_optional[0])
          probes_taken++;
        ring_reply[ring_fly_id[0]] = ring_o;
        void'(ring_fly.pop_front());
        void'(ring_fly_id.pop_front());
        void'(ring_fly_edge.pop_front());
        void'(ring_fly_optional.pop_front());
      end
      else if (due && ring_fly_optional[0]) begin
        probes_dropped++;
        ring_lost[ring_fly_id[0]] = 1'b1;
        void'(ring_fly.pop_front());
        void'(ring_fly_id.pop_front());
        void'(ring_fly_edge.pop_front());
        void'(ring_fly_optional.pop_front());
      end
      else if (due) begin
        env.fail($sformatf("frame %h did not come back", ring_fly[0]));
        ring_lost[ring_fly_id[0]] = 1'b1;
        void'(ring_fly.pop_front());
        void'(ring_fly_id.pop_front());
        void'(ring_fly_edge.pop_front());
        void'(ring_fly_optional.pop_front());
      end
      else if (ring_o !== '0) begin
        env.fail($sformatf("ring_o %h with no frame due", ring_o));
      end
    end
  end

  // ring reset: the register model returns to its defaults
  always @(negedge ring_clk) begin
    if (ring_rst_n === 1'b0) begin
      reg_config = 2'd0;
      cfg_watch = 1'b0;
      if (ring_rst_seen != 0)
        ring_judge_from = ring_count + RING_RESET_EDGES;
    end
    ring_rst_seen = (ring_rst_n === 1'b1) ? 1 : ((ring_rst_n === 1'b0) ? 0 : -1);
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
    clk_reset_cycles = (90.0 * clk_period > 4.0 * RING_PERIOD_NS) ? 90 : int'($ceil(4.0 * RING_PERIOD_NS / clk_period));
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
      "overrun": env.test_overrun();
      "resets": env.test_resets();
      "bankx": env.test_bankx();
      default: env.fail($sformatf("unknown test %s", test_name));
    endcase

    for (int i = 0; i < 100 && (ring_fly.size() != 0 || ring_tx.size() != 0); i++)
      env.wait_ring(1);
    if (ring_fly.size() != 0 || ring_tx.size() != 0)
      env.fail("ring frames still outstanding at the end");
    env.finish_run();
  end

endmodule
