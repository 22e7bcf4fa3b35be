module pss_top (
  input  logic        clk,
  input  logic        ring_clk,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        s_valid,
  output logic        s_ready,
  input  logic [95:0] s_data,
  output logic        c_valid,
  input  logic        c_ready,
  output logic [63:0] c_data,
  input  logic [31:0] ring_i,
  output logic [31:0] ring_o,
  input  logic        scan_en,
  input  logic [71:0] scan_in,
  output logic [71:0] scan_out
);

  logic              spine_rst_n;
  logic              spine_ring_rst_n;
  logic [7:0]        lane_rst_n;
  logic [7:0]        lane_ring_rst_n;
  logic              clk_up_ring;
  logic              ring_up_clk;
  logic              launch;
  logic [15:0]       launch_len;
  logic              launch_taken;
  logic [7:0]        cfg_ready;
  logic              busy;
  logic              started;
  logic              search_start;
  logic [15:0]       last_offset;
  logic              smp_vld;
  logic              smp_first;
  logic [95:0]       smp_data;
  logic [7:0]        lane_smp_vld;
  logic [7:0]        lane_smp_first;
  logic [7:0][11:0]  lane_smp_data;
  logic [7:0]        res_vld;
  logic [7:0]        res_sop;
  logic [7:0][127:0] res_data;
  logic [7:0]        lane_cfg_ready;
  logic [7:0][31:0]  lane_ring_i;
  logic [7:0][31:0]  lane_ring_o;
  logic [1:0]        cand_vld;
  logic [1:0]        cand_last;
  logic [1:0][17:0]  cand_metric;
  logic [1:0][15:0]  cand_offset;
  logic [1:0][1:0]   cand_root;
  logic [1:0][3:0]   cand_f;
  logic [3:0]        read_rank;
  logic [1:0]        read_valid;
  logic [1:0][17:0]  read_metric;
  logic [1:0][15:0]  read_offset;
  logic [1:0][1:0]   read_root;
  logic [1:0][3:0]   read_f;
  logic [1:0]        list_done;
  logic              drain_start;
  logic              drain_done;
  logic              unused_scan_in;

  // resets
  pss_rstgen u_rstgen (
    .clk              (clk),
    .ring_clk         (ring_clk),
    .rst_n            (rst_n),
    .ring_rst_n       (ring_rst_n),
    .spine_rst_n      (spine_rst_n),
    .spine_ring_rst_n (spine_ring_rst_n),
    .lane_rst_n       (lane_rst_n),
    .lane_ring_rst_n  (lane_ring_rst_n),
    .clk_up_ring      (clk_up_ring),
    .ring_up_clk      (ring_up_clk)
  );

  // sample path
  pss_ingress u_ingress (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .s_valid      (s_valid),
    .s_ready      (s_ready),
    .s_data       (s_data),
    .launch       (launch),
    .launch_len   (launch_len),
    .launch_taken (launch_taken),
    .cfg_ready    (cfg_ready),
    .drain_done   (drain_done),
    .busy         (busy),
    .started      (started),
    .search_start (search_start),
    .last_offset  (last_offset),
    .smp_vld      (smp_vld),
    .smp_first    (smp_first),
    .smp_data     (smp_data)
  );

  pss_fanout u_fanout (
    .clk        (clk),
    .rst_n      (spine_rst_n),
    .smp_vld    (smp_vld),
    .smp_first  (smp_first),
    .smp_data   (smp_data),
    .lane_vld   (lane_smp_vld),
    .lane_first (lane_smp_first),
    .lane_data  (lane_smp_data)
  );

  // lanes 0 to 3 carry carrier 0, lanes 4 to 7 carrier 1
  pss_lane u_lane0 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (lane_rst_n[0]),
    .ring_rst_n (lane_ring_rst_n[0]),
    .smp_vld    (lane_smp_vld[0]),
    .smp_first  (lane_smp_first[0]),
    .smp_data   (lane_smp_data[0]),
    .res_vld    (res_vld[0]),
    .res_sop    (res_sop[0]),
    .res_data   (res_data[0]),
    .cfg_ready  (lane_cfg_ready[0]),
    .ring_i     (lane_ring_i[0]),
    .ring_o     (lane_ring_o[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[15:8]),
    .scan_out   (scan_out[15:8])
  );

  pss_lane u_lane1 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (lane_rst_n[1]),
    .ring_rst_n (lane_ring_rst_n[1]),
    .smp_vld    (lane_smp_vld[1]),
    .smp_first  (lane_smp_first[1]),
    .smp_data   (lane_smp_data[1]),
    .res_vld    (res_vld[1]),
    .res_sop    (res_sop[1]),
    .res_data   (res_data[1]),
    .cfg_ready  (lane_cfg_ready[1]),
    .ring_i     (lane_ring_i[1]),
    .ring_o     (lane_ring_o[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[23:16]),
    .scan_out   (scan_out[23:16])
  );

  pss_lane u_lane2 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (lane_rst_n[2]),
    .ring_rst_n (lane_ring_rst_n[2]),
    .smp_vld    (lane_smp_vld[2]),
    .smp_first  (lane_smp_first[2]),
    .smp_data   (lane_smp_data[2]),
    .res_vld    (res_vld[2]),
    .res_sop    (res_sop[2]),
    .res_data   (res_data[2]),
    .cfg_ready  (lane_cfg_ready[2]),
    .ring_i     (lane_ring_i[2]),
    .ring_o     (lane_ring_o[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[31:24]),
    .scan_out   (scan_out[31:24])
  );

  pss_lane u_lane3 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (lane_rst_n[3]),
    .ring_rst_n (lane_ring_rst_n[3]),
    .smp_vld    (lane_smp_vld[3]),
    .smp_first  (lane_smp_first[3]),
    .smp_data   (lane_smp_data[3]),
    .res_vld    (res_vld[3]),
    .res_sop    (res_sop[3]),
    .res_data   (res_data[3]),
    .cfg_ready  (lane_cfg_ready[3]),
    .ring_i     (lane_ring_i[3]),
    .ring_o     (lane_ring_o[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[39:32]),
    .scan_out   (scan_out[39:32])
  );

  pss_lane u_lane4 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (lane_rst_n[4]),
    .ring_rst_n (lane_ring_rst_n[4]),
    .smp_vld    (lane_smp_vld[4]),
    .smp_first  (lane_smp_first[4]),
    .smp_data   (lane_smp_data[4]),
    .res_vld    (res_vld[4]),
    .res_sop    (res_sop[4]),
    .res_data   (res_data[4]),
    .cfg_ready  (lane_cfg_ready[4]),
    .ring_i     (lane_ring_i[4]),
    .ring_o     (lane_ring_o[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[47:40]),
    .scan_out   (scan_out[47:40])
  );

  pss_lane u_lane5 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (lane_rst_n[5]),
    .ring_rst_n (lane_ring_rst_n[5]),
    .smp_vld    (lane_smp_vld[5]),
    .smp_first  (lane_smp_first[5]),
    .smp_data   (lane_smp_data[5]),
    .res_vld    (res_vld[5]),
    .res_sop    (res_sop[5]),
    .res_data   (res_data[5]),
    .cfg_ready  (lane_cfg_ready[5]),
    .ring_i     (lane_ring_i[5]),
    .ring_o     (lane_ring_o[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[55:48]),
    .scan_out   (scan_out[55:48])
  );

  pss_lane u_lane6 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (lane_rst_n[6]),
    .ring_rst_n (lane_ring_rst_n[6]),
    .smp_vld    (lane_smp_vld[6]),
    .smp_first  (lane_smp_first[6]),
    .smp_data   (lane_smp_data[6]),
    .res_vld    (res_vld[6]),
    .res_sop    (res_sop[6]),
    .res_data   (res_data[6]),
    .cfg_ready  (lane_cfg_ready[6]),
    .ring_i     (lane_ring_i[6]),
    .ring_o     (lane_ring_o[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[63:56]),
    .scan_out   (scan_out[63:56])
  );

  pss_lane u_lane7 (
    .clk        (clk),
    .ring_clk   (ring_clk),
    .rst_n      (lane_rst_n[7]),
    .ring_rst_n (lane_ring_rst_n[7]),
    .smp_vld    (lane_smp_vld[7]),
    .smp_first  (lane_smp_first[7]),
    .smp_data   (lane_smp_data[7]),
    .res_vld    (res_vld[7]),
    .res_sop    (res_sop[7]),
    .res_data   (res_data[7]),
    .cfg_ready  (lane_cfg_ready[7]),
    .ring_i     (lane_ring_i[7]),
    .ring_o     (lane_ring_o[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_in[71:64]),
    .scan_out   (scan_out[71:64])
  );

  // per-carrier sums and peak lists
  pss_collect u_collect0 (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .scan_en      (scan_en),
    .search_start (search_start),
    .last_offset  (last_offset),
    .res_vld      (res_vld[3:0]),
    .res_sop      (res_sop[3:0]),
    .res_data     (res_data[3:0]),
    .cand_vld     (cand_vld[0]),
    .cand_last    (cand_last[0]),
    .cand_metric  (cand_metric[0]),
    .cand_offset  (cand_offset[0]),
    .cand_root    (cand_root[0]),
    .cand_f       (cand_f[0])
  );

  pss_peaklist u_peaklist0 (
    .clk         (clk),
    .rst_n       (spine_rst_n),
    .scan_en     (scan_en),
    .clear       (search_start),
    .cand_vld    (cand_vld[0]),
    .cand_last   (cand_last[0]),
    .cand_metric (cand_metric[0]),
    .cand_offset (cand_offset[0]),
    .cand_root   (cand_root[0]),
    .cand_f      (cand_f[0]),
    .read_rank   (read_rank),
    .read_valid  (read_valid[0]),
    .read_metric (read_metric[0]),
    .read_offset (read_offset[0]),
    .read_root   (read_root[0]),
    .read_f      (read_f[0]),
    .done        (list_done[0])
  );

  pss_collect u_collect1 (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .scan_en      (scan_en),
    .search_start (search_start),
    .last_offset  (last_offset),
    .res_vld      (res_vld[7:4]),
    .res_sop      (res_sop[7:4]),
    .res_data     (res_data[7:4]),
    .cand_vld     (cand_vld[1]),
    .cand_last    (cand_last[1]),
    .cand_metric  (cand_metric[1]),
    .cand_offset  (cand_offset[1]),
    .cand_root    (cand_root[1]),
    .cand_f       (cand_f[1])
  );

  pss_peaklist u_peaklist1 (
    .clk         (clk),
    .rst_n       (spine_rst_n),
    .scan_en     (scan_en),
    .clear       (search_start),
    .cand_vld    (cand_vld[1]),
    .cand_last   (cand_last[1]),
    .cand_metric (cand_metric[1]),
    .cand_offset (cand_offset[1]),
    .cand_root   (cand_root[1]),
    .cand_f      (cand_f[1]),
    .read_rank   (read_rank),
    .read_valid  (read_valid[1]),
    .read_metric (read_metric[1]),
    .read_offset (read_offset[1]),
    .read_root   (read_root[1]),
    .read_f      (read_f[1]),
    .done        (list_done[1])
  );

  // candidate port
  pss_egress u_egress (
    .clk          (clk),
    .rst_n        (spine_rst_n),
    .search_start (search_start),
    .list_done    (list_done),
    .read_rank    (read_rank),
    .read_valid   (read_valid),
    .read_metric  (read_metric),
    .read_offset  (read_offset),
    .read_root    (read_root),
    .read_f       (read_f),
    .c_valid      (c_valid),
    .c_ready      (c_ready),
    .c_data       (c_data),
    .drain_start  (drain_start),
    .drain_done   (drain_done)
  );

  // register ring
  pss_ring_spine u_ring_spine (
    .ring_clk       (ring_clk),
    .ring_rst_n     (spine_ring_rst_n),
    .clk_up         (clk_up_ring),
    .clk            (clk),
    .rst_n          (spine_rst_n),
    .ring_up        (ring_up_clk),
    .ring_i         (ring_i),
    .ring_o         (ring_o),
    .lane_ring_i    (lane_ring_i),
    .lane_ring_o    (lane_ring_o),
    .lane_cfg_ready (lane_cfg_ready),
    .cfg_ready      (cfg_ready),
    .launch         (launch),
    .launch_len     (launch_len),
    .launch_taken   (launch_taken),
    .busy           (busy),
    .started        (started),
    .drain_start    (drain_start),
    .drain_done     (drain_done)
  );

  // the spine's own chains are stitched after synthesis
  assign scan_out[7:0] = 8'd0;
  assign unused_scan_in = ^scan_in[7:0];

endmodule
