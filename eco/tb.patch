--- a/tb/pss_lane_tb.sv
+++ b/tb/pss_lane_tb.sv
@@ -119,6 +119,8 @@
   bit cfg_watch = 1'b0;
   bit cfg_seen_low = 1'b0;
   bit cfg_fall_checked = 1'b1;
+  bit cfg_refresh = 1'b0;
+  bit cfg_refresh_low = 1'b0;
 
   // accesses in the first cycle after a reset
   bit probe_after_reset = 1'b1;
@@ -684,6 +686,173 @@
       check_status(2'b10, 2'b11, "bankx end");
     endtask
 
+    // samples of several searches at the full rate, each search's first sample flagged; one early flagged
+    // sample may be sent in front of sample drop_at, and is dropped
+    task automatic send_searches(input int starts [$], input int length, input int drop_at);
+      int early;
+
+      for (int n = 0; n < length; n++) begin
+        if (n == drop_at) begin
+          early = $urandom_range(SLOT - 1, 1);
+          send_sample(1'b1, 12'($urandom()), early);
+          send_sample(1'b0, source[n], SLOT - early);
+        end
+        else begin
+          send_sample(n inside {starts}, source[n], (n == 0) ? 1 : SLOT);
+        end
+      end
+      end_samples();
+    endtask
+
+    // full-scale samples with windows that drive single partials to their largest value of either sign;
+    // blocks of 16 start 17 samples apart, so each lies on the segment of one offset
+    function automatic void make_extremes(input int length, input int offsets);
+      int segments [$];
+      int segment;
+      int root;
+
+      for (int n = 0; n < length; n++)
+        source[n] = full_scale_sample();
+      for (int start = 0; start + 16 <= length; start += 17) begin
+        segments.delete();
+        for (int s = 0; s < 8; s++)
+          if (start - 16 * s >= 0 && start - 16 * s < offsets)
+            segments.push_back(s);
+        if (segments.size() > 0) begin
+          segment = segments[$urandom_range(segments.size() - 1, 0)];
+          root = $urandom_range(2, 0);
+          for (int k = 0; k < 16; k++)
+            source[start + k] = extreme_sample(segment, root, k, (start / 17) % 2 == 1, (start / 34) % 2 == 1);
+        end
+      end
+    endfunction
+
+    function automatic field_stats_t source_stats(input int offsets, input logic [1:0] shift);
+      /* verilator no_inline_task */
+      field_stats_t stats;
+      window_t window;
+
+      stats = '0;
+      for (int t = 0; t < offsets; t++)
+        for (int s = 0; s < 8; s++) begin
+          for (int k = 0; k < 16; k++)
+            window[k] = source[t + 16 * s + k];
+          stats = add_field_stats(stats, window, s, shift);
+        end
+      return stats;
+    endfunction
+
+    task automatic shift_search(input logic [1:0] shift, input int offsets, input string label);
+      field_stats_t stats;
+
+      write_config(shift);
+      wait_cfg_ready(400);
+      check_config(label);
+      stats = source_stats(offsets, shift);
+      $display("%0t: %s, %s", $realtime, label, stats_text(stats, shift));
+      send_stream(offsets + FILL, SLOT, 0);
+      wait_results();
+    endtask
+
+    // every part_shift value, and back, on a strong PSS over noise
+    task automatic test_shifts();
+      logic [1:0] order [6];
+
+      power_on();
+      order = '{2'd1, 2'd3, 2'd0, 2'd2, 2'd3, 2'd1};
+      foreach (order[i]) begin
+        make_source(40 + FILL, 10);
+        add_pss(5 + 7 * i, i % 3, (3 * i) % 16, 24.0, 40 + FILL);
+        shift_search(order[i], 40, $sformatf("search %0d", i));
+      end
+      if (results_checked != 40 * 6)
+        fail($sformatf("%0d offsets checked", results_checked));
+    endtask
+
+    // partials at the ends of the range: at shift 0 they saturate at both ends, and at shifts 1 to 3 the
+    // same inputs stay inside, the largest within a few codes of the ends
+    task automatic test_shiftsat();
+      field_stats_t stats;
+      int limit;
+
+      power_on();
+      for (int shift = 0; shift < 4; shift++) begin
+        make_extremes(48 + FILL, 48);
+        stats = source_stats(48, 2'(shift));
+        limit = (shift == 1) ? 500 : 250;
+        if (shift == 0 && (stats.high < 4 || stats.low < 4))
+          fail($sformatf("stimulus saturates too few fields, %s", stats_text(stats, 2'(shift))));
+        if (shift > 0 && (stats.kept < 8 || stats.largest < limit || stats.smallest > -limit))
+          fail($sformatf("stimulus misses the ends of the range, %s", stats_text(stats, 2'(shift))));
+        shift_search(2'(shift), 48, $sformatf("extremes at shift %0d", shift));
+      end
+
+      // lone windows of the largest value of each sign and part, at offsets 0, 11, 22 and 33, the rest zero
+      for (int shift = 1; shift >= 0; shift--) begin
+        for (int n = 0; n < 48 + FILL; n++)
+          source[n] = '0;
+        for (int target = 0; target < 4; target++)
+          for (int k = 0; k < 16; k++)
+            source[43 * target + 16 + k] = extreme_sample(2 * target + 1, (target + 1) % 3, k, target / 2,
+                                                          target % 2);
+        shift_search(2'(shift), 48, $sformatf("lone extremes at shift %0d", shift));
+      end
+      if (results_checked != 48 * 6)
+        fail($sformatf("%0d offsets checked", results_checked));
+    endtask
+
+    // a CONFIG write in mid-search reaches the datapath only at the next flagged sample that the lane takes
+    task automatic test_shiftwrite();
+      power_on();
+      write_config(2'd1);
+      wait_cfg_ready(400);
+
+      // two writes while search A runs, the second carried after the first; B follows at the full rate
+      make_source(2 * (48 + FILL), 12);
+      add_pss(20, 1, 4, 20.0, 48 + FILL);
+      add_pss(48 + FILL + 30, 2, 9, 20.0, 2 * (48 + FILL));
+      fork
+        send_searches('{0, 48 + FILL}, 2 * (48 + FILL), -1);
+        begin
+          while (accepted_total < 40)
+            @(negedge clk);
+          write_config(2'd3);
+          write_config(2'd2);
+          check_config("written in search A");
+        end
+      join
+      wait_results();
+
+      // in search C a write lands and a flagged sample is dropped: C keeps shift 3 to its end
+      write_config(2'd3);
+      wait_cfg_ready(400);
+      make_source(48 + FILL, 12);
+      add_pss(10, 0, 14, 20.0, 48 + FILL);
+      fork
+        send_searches('{0}, 48 + FILL, 100);
+        begin
+          while (sample_count < 30)
+            @(negedge clk);
+          write_config(2'd0);
+          wait_cfg_ready(400);
+        end
+      join
+      wait_results();
+      if (dropped_total != 1)
+        fail($sformatf("%0d samples dropped", dropped_total));
+      wait_ring(FLAG_LIMIT + 2);
+      check_status(2'b11, 2'b11, "dropped flagged sample");
+      ring_write(LANE_STATUS, 16'h0001);
+
+      // D takes the write made in C
+      make_source(24 + FILL, 12);
+      send_stream(24 + FILL, SLOT, 0);
+      wait_results();
+      if (results_checked != 48 * 3 + 24)
+        fail($sformatf("%0d offsets checked", results_checked));
+      check_status(2'b10, 2'b11, "shiftwrite end");
+    endtask
+
   endclass
 
   bench env = new();
@@ -796,6 +965,22 @@
     end
   end
 
+  // after a reset of either domain the handshake runs again, and the pending copy holds CONFIG once
+  // cfg_ready is back
+  always @(posedge clk) begin
+    if (rst_n !== 1'b1 || ring_rst_n !== 1'b1) begin
+      cfg_refresh = 1'b1;
+      cfg_refresh_low = 1'b0;
+    end
+    else if (cfg_refresh && cfg_ready === 1'b0) begin
+      cfg_refresh_low = 1'b1;
+    end
+    else if (cfg_refresh && cfg_refresh_low && cfg_ready === 1'b1) begin
+      cfg_refresh = 1'b0;
+      ready_config = reg_config;
+    end
+  end
+
   // ring driver: ring_count at a falling edge is the index of the edge that captures what is driven now
   always @(negedge ring_clk) begin
     if (!ring_driver_on) begin
@@ -924,6 +1109,9 @@
       "overrun": env.test_overrun();
       "resets": env.test_resets();
       "bankx": env.test_bankx();
+      "shifts": env.test_shifts();
+      "shiftsat": env.test_shiftsat();
+      "shiftwrite": env.test_shiftwrite();
       default: env.fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/tb/pss_tb_pkg.sv
+++ b/tb/pss_tb_pkg.sv
@@ -6,8 +6,8 @@
   localparam int FILL = 128;
   localparam real RING_PERIOD_NS = 20.0;
 
-  // part_shift reaches the datapath only with the late change, so results use shift 0 until then
-  localparam bit PART_SHIFT_USED = 1'b0;
+  // results use each lane's part_shift
+  localparam bit PART_SHIFT_USED = 1'b1;
 
   // node 0 registers
   localparam logic [8:0] SPINE_VERSION = 9'h000;
@@ -118,6 +118,77 @@
     add_samples = make_sample(real'(x.i) + re, real'(x.q) + im);
   endfunction
 
+  // sample k of a segment window that drives one part of partial (segment, root) to its largest value of
+  // the given sign: each tap takes -32 or 31, whichever its replica sign turns into the larger term
+  function automatic sample_t extreme_sample(input int segment, input int root, input int k, input bit quadrature,
+                                             input bit negative);
+    logic [127:0] re_neg;
+    logic [127:0] im_neg;
+    bit a_neg;
+    bit b_neg;
+    sample_t result;
+
+    re_neg = pss_replica_pkg::replica_re_neg(2'(root));
+    im_neg = pss_replica_pkg::replica_im_neg(2'(root));
+    a_neg = re_neg[16 * segment + k];
+    b_neg = im_neg[16 * segment + k];
+    if (!quadrature) begin
+      result.i = (a_neg ^ negative) ? -6'sd32 : 6'sd31;
+      result.q = (b_neg ^ negative) ? -6'sd32 : 6'sd31;
+    end
+    else begin
+      result.q = (a_neg ^ negative) ? -6'sd32 : 6'sd31;
+      result.i = (b_neg ^ !negative) ? -6'sd32 : 6'sd31;
+    end
+    return result;
+  endfunction
+
+  function automatic sample_t full_scale_sample();
+    full_scale_sample.i = $urandom_range(1, 0) ? 6'sd31 : -6'sd32;
+    full_scale_sample.q = $urandom_range(1, 0) ? 6'sd31 : -6'sd32;
+  endfunction
+
+  // stored fields of a stimulus at one shift: how many sit at each end of the range, how many the shift
+  // brought inside from beyond it, and the largest and smallest
+  typedef struct packed {
+    int high;
+    int low;
+    int kept;
+    int largest;
+    int smallest;
+  } field_stats_t;
+
+  function automatic field_stats_t add_field_stats(input field_stats_t stats, input window_t window,
+                                                   input int segment, input logic [1:0] shift);
+    partial_t value;
+    logic signed [11:0] part;
+    logic signed [9:0] stored;
+
+    for (int root = 0; root < 3; root++) begin
+      value = partial(window, segment, root);
+      for (int component = 0; component < 2; component++) begin
+        part = (component == 0) ? value.i : value.q;
+        stored = sat10(part, shift);
+        if (stored == 10'sd511)
+          stats.high++;
+        else if (stored == -10'sd512)
+          stats.low++;
+        else if (part > 12'sd511 || part < -12'sd512)
+          stats.kept++;
+        if (int'(stored) > stats.largest)
+          stats.largest = int'(stored);
+        if (int'(stored) < stats.smallest)
+          stats.smallest = int'(stored);
+      end
+    end
+    return stats;
+  endfunction
+
+  function automatic string stats_text(input field_stats_t stats, input logic [1:0] shift);
+    stats_text = $sformatf("shift %0d: %0d fields at 511, %0d at -512, %0d brought inside, from %0d to %0d",
+                           shift, stats.high, stats.low, stats.kept, stats.smallest, stats.largest);
+  endfunction
+
   // candidate word fields
   function automatic string entry_text(input logic [63:0] word);
     entry_text = $sformatf("valid %0d carrier %0d rank %0d root %0d f %0d offset %0d metric %0d (%016h)",
--- a/tb/pss_top_tb.sv
+++ b/tb/pss_top_tb.sv
@@ -1448,6 +1448,191 @@
       finish_status(1'b0);
       read_back_all();
     endtask
+
+    // CONFIG of every lane, two bits a lane with lane 0 in bits 1:0
+    task automatic set_shifts(input logic [15:0] shifts, input bit wait_ready);
+      int ids [$];
+      logic [31:0] reply;
+
+      for (int lane = 0; lane < 8; lane++)
+        ids.push_back(ring_post(ring_frame(1'b1, lane_hop(lane), LANE_CONFIG, {14'd0, shifts[2 * lane +: 2]})));
+      if (wait_ready) begin
+        foreach (ids[i])
+          ring_wait(ids[i], reply);
+        wait_lanes_ready(60);
+      end
+    endtask
+
+    function automatic logic [15:0] shift_pattern(input int base);
+      logic [15:0] shifts;
+
+      for (int lane = 0; lane < 8; lane++)
+        shifts[2 * lane +: 2] = 2'(base + lane);
+      return shifts;
+    endfunction
+
+    // full-scale samples with windows that drive single partials to their largest value of either sign;
+    // blocks of 16 start 17 samples apart, so each lies on the segment of one offset
+    function automatic void add_extremes(input int lane, input int length, input int offsets);
+      int segments [$];
+      int segment;
+      int root;
+
+      for (int n = 0; n < length; n++)
+        stream[lane][n] = full_scale_sample();
+      for (int start = 0; start + 16 <= length; start += 17) begin
+        segments.delete();
+        for (int s = 0; s < 8; s++)
+          if (start - 16 * s >= 0 && start - 16 * s < offsets)
+            segments.push_back(s);
+        if (segments.size() > 0) begin
+          segment = segments[$urandom_range(segments.size() - 1, 0)];
+          root = $urandom_range(2, 0);
+          for (int k = 0; k < 16; k++)
+            stream[lane][start + k] = extreme_sample(segment, root, k, (start / 17) % 2 == 1, (start / 34) % 2 == 1);
+        end
+      end
+    endfunction
+
+    function automatic field_stats_t stream_stats(input int lane, input int offsets, input logic [1:0] shift);
+      /* verilator no_inline_task */
+      field_stats_t stats;
+      window_t window;
+
+      stats = '0;
+      for (int t = 0; t < offsets; t++)
+        for (int s = 0; s < 8; s++) begin
+          for (int k = 0; k < 16; k++)
+            window[k] = stream[lane][t + 16 * s + k];
+          stats = add_field_stats(stats, window, s, shift);
+        end
+      return stats;
+    endfunction
+
+    // every part_shift value in every lane, searches of 16 offsets so that each offset has its entry
+    task automatic test_shifts();
+      logic [15:0] shifts;
+      int length;
+
+      power_on();
+      wait_lanes_ready(60);
+
+      // lane k at (k + i) mod 4 in search i, then lanes 0 to 2 at 2 beside lane 3 at 0 with carrier 1 all at 1
+      for (int i = 0; i < 5; i++) begin
+        shifts = (i < 4) ? shift_pattern(i) : 16'h552a;
+        set_shifts(shifts, 1'b1);
+        length = 16 + FILL;
+        random_streams(length, 6);
+        add_pss(0, 3 + i, i % 3, 2 * i + 1, 22.0, length);
+        add_pss(1, 9 - i, (i + 1) % 3, 15 - 2 * i, 22.0, length);
+        run_search(16, $sformatf("shifts %h", shifts));
+        finish_status(1'b0);
+      end
+      read_back_all();
+    endtask
+
+    // partials at the ends of the range in every lane at every shift; carrier 1 takes carrier 0's samples
+    // with shifts 2 and 3 swapped, so its entries must equal carrier 0's
+    task automatic test_shiftsat();
+      logic [15:0] shifts;
+      logic [1:0] shift;
+      field_stats_t stats;
+      int length;
+      int limit;
+
+      power_on();
+      wait_lanes_ready(60);
+      length = 16 + FILL;
+      for (int i = 0; i < 4; i++) begin
+        for (int lane = 0; lane < 4; lane++) begin
+          shift = 2'(lane + i);
+          shifts[2 * lane +: 2] = shift;
+          shifts[2 * lane + 8 +: 2] = shift[1] ? shift ^ 2'd1 : shift;
+        end
+        set_shifts(shifts, 1'b1);
+
+        for (int lane = 0; lane < 4; lane++) begin
+          add_extremes(lane, length, 16);
+          for (int n = 0; n < length; n++)
+            stream[lane + 4][n] = stream[lane][n];
+          shift = shifts[2 * lane +: 2];
+          stats = stream_stats(lane, 16, shift);
+          $display("%0t: lane %0d, %s", $realtime, lane, stats_text(stats, shift));
+          limit = (shift == 2'd1) ? 500 : 250;
+          if (shift == 2'd0 && (stats.high < 4 || stats.low < 4))
+            fail($sformatf("lane %0d saturates too few fields, %s", lane, stats_text(stats, shift)));
+          if (shift != 2'd0 && (stats.kept < 8 || stats.largest < limit || stats.smallest > -limit))
+            fail($sformatf("lane %0d misses the ends of the range, %s", lane, stats_text(stats, shift)));
+        end
+
+        run_search(16, $sformatf("extremes at shifts %h", shifts));
+        for (int rank = 0; rank < 16; rank++)
+          if (entries[16 + rank] !== (entries[rank] | 64'h4000_0000_0000_0000))
+            fail($sformatf("carrier 1 rank %0d, with shift 3 in place of 2, differs from carrier 0: %s", rank,
+                           entry_text(entries[16 + rank])));
+        finish_status(1'b0);
+      end
+    endtask
+
+    // CONFIG writes in mid-search, right in front of a START, and before a clk reset with the START right
+    // behind it: each search runs with the shifts written before its START
+    task automatic test_shiftwrite();
+      logic [15:0] value;
+      int length;
+
+      power_on();
+      wait_lanes_ready(60);
+      length = 16 + FILL;
+
+      // a gap after every beat stretches the search over the writes and their crossings
+      set_shifts(shift_pattern(1), 1'b1);
+      random_streams(length, 8);
+      add_pss(0, 6, 1, 6, 20.0, length);
+      add_pss(1, 12, 2, 3, 20.0, length);
+      long_gap_pct = 100;
+      set_search_len(16);
+      start_search(16, 1'b1);
+      do
+        ring_read(0, SPINE_STATUS, value);
+      while (!value[STATUS_BUSY]);
+      while (beats_taken < 40)
+        @(negedge clk);
+      set_shifts(shift_pattern(3), 1'b1);
+      $display("%0t: writes in every lane taken by beat %0d", $realtime, beats_taken);
+      if (beats_taken >= beats_needed)
+        fail("bench: the writes outlasted the search");
+      wait_search_end(16);
+      check_entries(16, "search with writes in mid-search");
+      finish_status(1'b0);
+      long_gap_pct = 0;
+
+      random_streams(length, 8);
+      add_pss(0, 2, 0, 9, 20.0, length);
+      run_search(16, "search after the writes");
+      finish_status(1'b0);
+
+      // writes to every lane with the START right behind them
+      random_streams(length, 8);
+      add_pss(1, 4, 1, 12, 20.0, length);
+      set_shifts(shift_pattern(2), 1'b0);
+      start_search(16, 1'b0);
+      watch_lane_ready("search started right behind the writes");
+      check_entries(16, "search started right behind the writes");
+      finish_status(1'b0);
+
+      // a clk reset alone, with no lane at its reset value, and a START as soon as it is taken
+      set_shifts(16'h9e79, 1'b1);
+      random_streams(length, 10);
+      add_pss(0, 8, 2, 0, 20.0, length);
+      wait_ring(3);
+      pulse_reset(1'b1, 1'b0);
+      wait_ring(4);
+      start_search(16, 1'b0);
+      watch_lane_ready("clk reset then START");
+      check_entries(16, "clk reset then START");
+      finish_status(1'b0);
+      read_back_all();
+    endtask
   endclass
 
   bench env = new();
@@ -1696,6 +1881,9 @@
       "resets": env.test_resets();
       "ring": env.test_ring();
       "midsearch": env.test_midsearch();
+      "shifts": env.test_shifts();
+      "shiftsat": env.test_shiftsat();
+      "shiftwrite": env.test_shiftwrite();
       default: env.fail($sformatf("unknown test %s", test_name));
     endcase
 
--- a/designs/pss_lane.json
+++ b/designs/pss_lane.json
@@ -29,7 +29,8 @@
     "data": [],
     "seconds": 40,
     "timescale": "1ns/1ps",
-    "plusargs": ["+test=workload", "+test=overrun", "+test=resets", "+test=bankx"]
+    "plusargs": ["+test=workload", "+test=overrun", "+test=resets", "+test=bankx", "+test=shifts", "+test=shiftsat",
+      "+test=shiftwrite"]
   },
   "spec": "doc/spec.rst",
   "model": "model/pss_model_pkg.sv",
--- a/design.json
+++ b/design.json
@@ -67,7 +67,10 @@
       "+test=ties",
       "+test=resets",
       "+test=ring",
-      "+test=midsearch"
+      "+test=midsearch",
+      "+test=shifts",
+      "+test=shiftsat",
+      "+test=shiftwrite"
     ]
   },
   "spec": "doc/spec.rst",
