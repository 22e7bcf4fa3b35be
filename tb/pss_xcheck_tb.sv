`timescale 1ns/1ps

module pss_xcheck_tb;

  import pss_tb_pkg::*;

  localparam int OFFSETS = 2;

  // edges after the resets assert before the outputs are judged
  localparam int CLK_RESET_EDGES = 8;
  localparam int RING_RESET_EDGES = 5;

  real clk_period;
  real reset_ns;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  int clk_edges = 0;
  int ring_edges = 0;
  int errors = 0;
  int entries = 0;
  int beats = 0;
  int frames = 0;
  bit unknown_at_start = 1'b0;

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
    #7.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  task automatic fail(input string text);
    errors++;
    $display("ERROR %0t: %s", $realtime, text);
  endtask

  // control outputs, and the data that goes with them, known once the resets have acted
  always @(posedge clk) begin
    clk_edges++;
    if (clk_edges == 1 && $isunknown({s_ready, c_valid, ring_o}))
      unknown_at_start = 1'b1;
    if (clk_edges > CLK_RESET_EDGES) begin
      if ($isunknown(s_ready) || $isunknown(c_valid))
        fail($sformatf("s_ready %b c_valid %b", s_ready, c_valid));
      else if (c_valid && $isunknown(c_data))
        fail($sformatf("c_data %h with c_valid high", c_data));
      if ($isunknown(scan_out))
        fail("scan_out unknown");
      if (c_valid === 1'b1 && c_ready === 1'b1)
        entries++;
      if (s_valid === 1'b1 && s_ready === 1'b1)
        beats++;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
    if (ring_edges > RING_RESET_EDGES) begin
      if ($isunknown(ring_o))
        fail($sformatf("ring_o %h", ring_o));
      if (ring_o[31] === 1'b1)
        frames++;
    end
  end

  // samples are known while offered and unknown otherwise
  always @(negedge clk) begin
    if (beats < OFFSETS + FILL && rst_n === 1'b1) begin
      s_valid = 1'b1;
      s_data = {8{6'sd5, -6'sd9}};
    end
    else begin
      s_valid = 1'b0;
      s_data = 'x;
    end
  end

  task automatic send_frame(input logic [31:0] frame);
    @(negedge ring_clk);
    ring_i = frame;
    @(negedge ring_clk);
    ring_i = '0;
  endtask

  initial begin
    int waited;

    $timeformat(-9, 3, " ns", 12);
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    c_ready = 1'b1;
    ring_i = '0;
    scan_en = 1'b0;
    scan_in = '0;
    #0;
    reset_ns = (90.0 * clk_period > 4.0 * RING_PERIOD_NS) ? 90.0 * clk_period : 4.0 * RING_PERIOD_NS;
    #(reset_ns);
    rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // a read, then a search of two offsets and its drain
    repeat (4)
      @(negedge ring_clk);
    send_frame(ring_frame(1'b0, 4'd0, SPINE_VERSION, 16'h0));
    send_frame(ring_frame(1'b1, 4'd0, SEARCH_LEN, 16'(OFFSETS)));
    repeat (40)
      @(negedge ring_clk);
    send_frame(ring_frame(1'b1, 4'd0, CONTROL, 16'h0001));
    waited = 0;
    while (entries < 32 && waited < 40000) begin
      @(negedge clk);
      waited++;
    end
    repeat (40)
      @(negedge ring_clk);

    if (entries != 32 || frames != 3)
      fail($sformatf("%0d entries and %0d frames back", entries, frames));
    $display("outputs unknown before the resets acted: %s", unknown_at_start ? "yes" : "no");
    if (errors == 0) begin
      $display("%0t: no unknown output after reset, %0d beats, %0d entries", $realtime, beats, entries);
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("pss_xcheck_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000.0;
    fail("watchdog");
    $display("BENCH FAIL (watchdog)");
    $error("pss_xcheck_tb: watchdog");
    $finish;
  end

endmodule
