module pss_rstgen (
  input  logic       clk,
  input  logic       ring_clk,
  input  logic       rst_n,
  input  logic       ring_rst_n,
  output logic       spine_rst_n,
  output logic       spine_ring_rst_n,
  output logic [7:0] lane_rst_n,
  output logic [7:0] lane_ring_rst_n,
  output logic       clk_up_ring,
  output logic       ring_up_clk
);

  logic clk_sync;
  logic ring_sync;
  logic clk_dist_q;
  logic ring_dist_q;

  // the ports are asynchronous, every flop resets synchronously
  pss_sync #(.STAGES(2)) u_clk_reset_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (clk_sync)
  );

  pss_sync #(.STAGES(2)) u_ring_reset_sync (
    .clk (ring_clk),
    .d   (ring_rst_n),
    .q   (ring_sync)
  );

  // distribution
  always_ff @(posedge clk) begin
    clk_dist_q <= clk_sync;
  end

  always_ff @(posedge ring_clk) begin
    ring_dist_q <= ring_sync;
  end

  assign spine_rst_n = clk_dist_q;
  assign spine_ring_rst_n = ring_dist_q;

  // one further stage per lane, equal for all lanes
  always_ff @(posedge clk) begin
    lane_rst_n <= {8{clk_dist_q}};
  end

  always_ff @(posedge ring_clk) begin
    lane_ring_rst_n <= {8{ring_dist_q}};
  end

  // each domain's reset as seen from the other; taken after distribution so
  // that the view is released only once the logic behind it has left reset
  pss_sync #(.STAGES(2)) u_clk_reset_to_ring (
    .clk (ring_clk),
    .d   (clk_dist_q),
    .q   (clk_up_ring)
  );

  pss_sync #(.STAGES(2)) u_ring_reset_to_clk (
    .clk (clk),
    .d   (ring_dist_q),
    .q   (ring_up_clk)
  );

endmodule
