module pss_delay_line (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             shift,
  input  logic [11:0]      smp_data,
  output logic [15:0][6:0] win_sum,
  output logic [15:0][6:0] win_diff
);

  logic              gclk;
  logic signed [6:0] new_i;
  logic signed [6:0] new_q;
  logic [15:0][6:0]  sum_q;
  logic [15:0][6:0]  diff_q;

  pss_clock_gate u_gate (
    .clk     (clk),
    .en      (shift | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk)
  );

  // each tap keeps I+Q and Q-I, which are all the correlator needs of a sample
  assign new_i = 7'(signed'(smp_data[5:0]));
  assign new_q = 7'(signed'(smp_data[11:6]));

  always_ff @(posedge gclk) begin
    if (shift) begin
      sum_q <= {7'(new_i + new_q), sum_q[15:1]};
      diff_q <= {7'(new_q - new_i), diff_q[15:1]};
    end
  end

  assign win_sum = sum_q;
  assign win_diff = diff_q;

endmodule
