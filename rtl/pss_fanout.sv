module pss_fanout (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             smp_vld,
  input  logic             smp_first,
  input  logic [95:0]      smp_data,
  output logic [7:0]       lane_vld,
  output logic [7:0]       lane_first,
  output logic [7:0][11:0] lane_data
);

  // two stages to every lane: the first splits the run along the spine,
  // the second sits at the lane's pins
  logic [7:0]       mid_vld_q;
  logic [7:0]       mid_first_q;
  logic [7:0][11:0] mid_data_q;
  logic [7:0]       pin_vld_q;
  logic [7:0]       pin_first_q;
  logic [7:0][11:0] pin_data_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mid_vld_q <= '0;
      mid_first_q <= '0;
      pin_vld_q <= '0;
      pin_first_q <= '0;
    end else begin
      mid_vld_q <= {8{smp_vld}};
      mid_first_q <= {8{smp_first}};
      pin_vld_q <= mid_vld_q;
      pin_first_q <= mid_first_q;
    end
  end

  always_ff @(posedge clk) begin
    mid_data_q <= smp_data;
    pin_data_q <= mid_data_q;
  end

  assign lane_vld = pin_vld_q;
  assign lane_first = pin_first_q;
  assign lane_data = pin_data_q;

endmodule
