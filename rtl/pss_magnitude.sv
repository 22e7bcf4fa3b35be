module pss_magnitude (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_en,
  input  logic             bin_valid,
  input  logic             bin_sop,
  input  logic [7:0][13:0] bin_i,
  input  logic [7:0][13:0] bin_q,
  output logic             mag_valid,
  output logic             mag_sop,
  output logic [7:0][15:0] mag
);

  logic             gclk;
  logic [1:0]       valid_q;
  logic [1:0]       sop_q;
  logic [7:0][13:0] abs_i_q;
  logic [7:0][13:0] abs_q_q;
  logic [7:0][13:0] larger_q;
  logic [7:0][13:0] smaller_q;

  pss_clock_gate u_gate (
    .clk     (clk),
    .en      (bin_valid | valid_q[0] | ~rst_n),
    .test_en (test_en),
    .gclk    (gclk)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      sop_q <= '0;
    end
    else begin
      valid_q <= {valid_q[0], bin_valid};
      sop_q <= {sop_q[0], bin_sop};
    end
  end

  // absolute values, then larger and smaller
  always_ff @(posedge gclk) begin
    for (int m = 0; m < 8; m++) begin
      abs_i_q[m] <= bin_i[m][13] ? 14'(-signed'(bin_i[m])) : bin_i[m];
      abs_q_q[m] <= bin_q[m][13] ? 14'(-signed'(bin_q[m])) : bin_q[m];
    end
  end

  always_ff @(posedge gclk) begin
    for (int m = 0; m < 8; m++) begin
      if (abs_i_q[m] > abs_q_q[m]) begin
        larger_q[m] <= abs_i_q[m];
        smaller_q[m] <= abs_q_q[m];
      end
      else begin
        larger_q[m] <= abs_q_q[m];
        smaller_q[m] <= abs_i_q[m];
      end
    end
  end

  // bins stay within 14 bits, so the sum never reaches the 16-bit limit
  for (genvar m = 0; m < 8; m++) begin : g_sum
    assign mag[m] = 16'(larger_q[m]) + 16'(smaller_q[m] >> 1);
  end

  assign mag_valid = valid_q[1];
  assign mag_sop = sop_q[1];

endmodule
