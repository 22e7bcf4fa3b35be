module pss_result (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             mag_valid,
  input  logic             mag_sop,
  input  logic [7:0][15:0] mag,
  output logic             res_vld,
  output logic             res_sop,
  output logic [127:0]     res_data
);

  logic         gclk;
  logic         res_vld_q;
  logic         res_sop_q;
  logic [127:0] res_data_q;

  pss_clock_gate u_gate (
    .clk     (clk),
    .en      (mag_valid | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_vld_q <= 1'b0;
      res_sop_q <= 1'b0;
    end
    else begin
      res_vld_q <= mag_valid;
      res_sop_q <= mag_sop;
    end
  end

  always_ff @(posedge gclk) begin
    if (!rst_n)
      res_data_q <= '0;
    else
      res_data_q <= mag;
  end

  assign res_vld = res_vld_q;
  assign res_sop = res_sop_q;
  assign res_data = res_data_q;

endmodule
