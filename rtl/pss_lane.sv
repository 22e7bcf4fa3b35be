module pss_lane (
  input  logic         clk,
  input  logic         ring_clk,
  input  logic         rst_n,
  input  logic         ring_rst_n,
  input  logic         smp_vld,
  input  logic         smp_first,
  input  logic [11:0]  smp_data,
  output logic         res_vld,
  output logic         res_sop,
  output logic [127:0] res_data,
  output logic         cfg_ready,
  input  logic [31:0]  ring_i,
  output logic [31:0]  ring_o,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  logic             rst_n_q;
  logic             ring_rst_n_q;
  logic             smp_vld_q;
  logic             smp_first_q;
  logic [11:0]      smp_data_q;
  logic             accept;
  logic             search_start;
  logic             overrun;
  logic             corr_load;
  logic [3:0]       corr_phase;
  logic [15:0][6:0] win_sum;
  logic [15:0][6:0] win_diff;
  logic [7:0][63:0] hold_word;
  logic [7:0]       bank_ce;
  logic [7:0]       bank_we;
  logic [7:0][6:0]  bank_addr;
  logic [7:0][63:0] bank_rdata;
  logic             read_capture;
  logic             beat_valid;
  logic [1:0]       beat_root;
  logic             beat_pass;
  logic             beat_sop;
  logic             bin_valid;
  logic             bin_sop;
  logic [7:0][13:0] bin_i;
  logic [7:0][13:0] bin_q;
  logic             mag_valid;
  logic             mag_sop;
  logic [7:0][15:0] mag;

  // port registers
  always_ff @(posedge clk) begin
    rst_n_q <= rst_n;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_n_q <= ring_rst_n;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_q) begin
      smp_vld_q <= 1'b0;
      smp_first_q <= 1'b0;
    end
    else begin
      smp_vld_q <= smp_vld;
      smp_first_q <= smp_first;
    end
  end

  always_ff @(posedge clk) begin
    smp_data_q <= smp_data;
  end

  pss_lane_ctrl u_ctrl (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .smp_vld      (smp_vld_q),
    .smp_first    (smp_first_q),
    .accept       (accept),
    .search_start (search_start),
    .overrun      (overrun),
    .corr_load    (corr_load),
    .corr_phase   (corr_phase),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .read_capture (read_capture),
    .beat_valid   (beat_valid),
    .beat_root    (beat_root),
    .beat_pass    (beat_pass),
    .beat_sop     (beat_sop)
  );

  pss_delay_line u_delay (
    .clk      (clk),
    .rst_n    (rst_n_q),
    .test_en  (scan_en),
    .shift    (accept),
    .smp_data (smp_data_q),
    .win_sum  (win_sum),
    .win_diff (win_diff)
  );

  pss_correlator u_corr (
    .clk        (clk),
    .rst_n      (rst_n_q),
    .test_en    (scan_en),
    .corr_load  (corr_load),
    .corr_phase (corr_phase),
    .win_sum    (win_sum),
    .win_diff   (win_diff),
    .hold_word  (hold_word)
  );

  // segment banks
  pss_sram_128x64 u_bank0 (
    .clk   (clk),
    .ce    (bank_ce[0]),
    .we    (bank_we[0]),
    .addr  (bank_addr[0]),
    .wdata (hold_word[0]),
    .rdata (bank_rdata[0])
  );

  pss_sram_128x64 u_bank1 (
    .clk   (clk),
    .ce    (bank_ce[1]),
    .we    (bank_we[1]),
    .addr  (bank_addr[1]),
    .wdata (hold_word[1]),
    .rdata (bank_rdata[1])
  );

  pss_sram_128x64 u_bank2 (
    .clk   (clk),
    .ce    (bank_ce[2]),
    .we    (bank_we[2]),
    .addr  (bank_addr[2]),
    .wdata (hold_word[2]),
    .rdata (bank_rdata[2])
  );

  pss_sram_128x64 u_bank3 (
    .clk   (clk),
    .ce    (bank_ce[3]),
    .we    (bank_we[3]),
    .addr  (bank_addr[3]),
    .wdata (hold_word[3]),
    .rdata (bank_rdata[3])
  );

  pss_sram_128x64 u_bank4 (
    .clk   (clk),
    .ce    (bank_ce[4]),
    .we    (bank_we[4]),
    .addr  (bank_addr[4]),
    .wdata (hold_word[4]),
    .rdata (bank_rdata[4])
  );

  pss_sram_128x64 u_bank5 (
    .clk   (clk),
    .ce    (bank_ce[5]),
    .we    (bank_we[5]),
    .addr  (bank_addr[5]),
    .wdata (hold_word[5]),
    .rdata (bank_rdata[5])
  );

  pss_sram_128x64 u_bank6 (
    .clk   (clk),
    .ce    (bank_ce[6]),
    .we    (bank_we[6]),
    .addr  (bank_addr[6]),
    .wdata (hold_word[6]),
    .rdata (bank_rdata[6])
  );

  pss_sram_128x64 u_bank7 (
    .clk   (clk),
    .ce    (bank_ce[7]),
    .we    (bank_we[7]),
    .addr  (bank_addr[7]),
    .wdata (hold_word[7]),
    .rdata (bank_rdata[7])
  );

  pss_rotcomb u_rotcomb (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .test_en      (scan_en),
    .rdata        (bank_rdata),
    .read_capture (read_capture),
    .beat_valid   (beat_valid),
    .beat_root    (beat_root),
    .beat_pass    (beat_pass),
    .beat_sop     (beat_sop),
    .bin_valid    (bin_valid),
    .bin_sop      (bin_sop),
    .bin_i        (bin_i),
    .bin_q        (bin_q)
  );

  pss_magnitude u_mag (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .test_en   (scan_en),
    .bin_valid (bin_valid),
    .bin_sop   (bin_sop),
    .bin_i     (bin_i),
    .bin_q     (bin_q),
    .mag_valid (mag_valid),
    .mag_sop   (mag_sop),
    .mag       (mag)
  );

  pss_result u_result (
    .clk       (clk),
    .rst_n     (rst_n_q),
    .test_en   (scan_en),
    .mag_valid (mag_valid),
    .mag_sop   (mag_sop),
    .mag       (mag),
    .res_vld   (res_vld),
    .res_sop   (res_sop),
    .res_data  (res_data)
  );

  pss_lane_regs u_regs (
    .clk          (clk),
    .rst_n        (rst_n_q),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n_q),
    .ring_i       (ring_i),
    .ring_o       (ring_o),
    .search_start (search_start),
    .overrun      (overrun),
    .cfg_ready    (cfg_ready)
  );

  // scan chains are stitched after synthesis
  assign scan_out = 8'd0;

endmodule
