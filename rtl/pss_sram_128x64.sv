module pss_sram_128x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic [63:0] macro_rdata;

  // the word is stored rotated by four bits, so that the always-zero bits 63:60 sit on the
  // macro's rd_out[3:0]; rd_out[0] lies 48 nm from the edge that abuts the next bank, and a
  // wire on it breaks M4 spacing to that bank's pins
  fakeram7_128x64 u_mem (
    .clk     (clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   ({wdata[59:0], wdata[63:60]}),
    .rd_out  (macro_rdata)
  );

  assign rdata = {macro_rdata[3:0], macro_rdata[63:4]};

endmodule
