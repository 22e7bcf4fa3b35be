module fakeram7_128x64 (
  output logic [63:0] rd_out,
  input  logic [6:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [63:0] mem [0:127];

  // read data holds for the one cycle after a read and is unknown otherwise
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1 && we_in === 1'b1) begin
      mem[addr_in] <= wd_in;
      rd_out <= 'x;
    end
    else if (ce_in === 1'b1 && we_in === 1'b0) begin
      rd_out <= mem[addr_in];
    end
    else begin
      rd_out <= 'x;
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      assert (!$isunknown({we_in, addr_in}))
        else $error("fakeram7_128x64: unknown we_in or addr_in with ce_in high at %0t", $time);
    end
  end

endmodule
