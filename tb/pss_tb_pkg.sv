package pss_tb_pkg;

  import pss_model_pkg::*;

  localparam int SLOT = pss_pkg::SLOT_CYCLES;
  localparam int FILL = 128;
  localparam real RING_PERIOD_NS = 20.0;

  // part_shift reaches the datapath only with the late change, so results use shift 0 until then
  localparam bit PART_SHIFT_USED = 1'b0;

  // node 0 registers
  localparam logic [8:0] SPINE_VERSION = 9'h000;
  localparam logic [8:0] SEARCH_LEN = 9'h001;
  localparam logic [8:0] CONTROL = 9'h002;
  localparam logic [8:0] SPINE_STATUS = 9'h003;
  localparam logic [8:0] LANE_READY = 9'h004;

  // lane registers
  localparam logic [8:0] LANE_VERSION = 9'h000;
  localparam logic [8:0] LANE_CONFIG = 9'h001;
  localparam logic [8:0] LANE_STATUS = 9'h002;

  localparam logic [15:0] SPINE_VERSION_VALUE = 16'h0100;
  localparam logic [15:0] LANE_VERSION_VALUE = 16'h0101;

  // spine status bits
  localparam int STATUS_BUSY = 0;
  localparam int STATUS_DRAIN = 1;
  localparam int STATUS_DONE = 2;
  localparam int STATUS_PENDING = 4;

  // lane status bits
  localparam int STATUS_OVERRUN = 0;

  // ring frame
  function automatic logic [31:0] ring_frame(input logic write, input logic [3:0] hop, input logic [8:0] addr,
                                             input logic [15:0] data);
    ring_frame = {1'b1, write, 1'b0, hop, addr, data};
  endfunction

  function automatic logic frame_valid(input logic [31:0] frame);
    frame_valid = frame[31];
  endfunction

  function automatic logic frame_write(input logic [31:0] frame);
    frame_write = frame[30];
  endfunction

  function automatic logic frame_ack(input logic [31:0] frame);
    frame_ack = frame[29];
  endfunction

  function automatic logic [3:0] frame_hop(input logic [31:0] frame);
    frame_hop = frame[28:25];
  endfunction

  function automatic logic [8:0] frame_addr(input logic [31:0] frame);
    frame_addr = frame[24:16];
  endfunction

  function automatic logic [15:0] frame_data(input logic [31:0] frame);
    frame_data = frame[15:0];
  endfunction

  // ring order: node 0, lanes 0 to 3, then lanes 7 down to 4
  function automatic logic [3:0] lane_hop(input int lane);
    lane_hop = (lane < 4) ? 4'(lane + 1) : 4'(12 - lane);
  endfunction

  // sample from real parts, rounded and clipped to 6 bits
  function automatic logic signed [5:0] clip6(input real value);
    int rounded;

    rounded = (value < 0.0) ? -int'($floor(-value + 0.5)) : int'($floor(value + 0.5));
    if (rounded > 31)
      rounded = 31;
    if (rounded < -32)
      rounded = -32;
    clip6 = 6'(rounded);
  endfunction

  function automatic sample_t make_sample(input real re, input real im);
    sample_t result;

    result.i = clip6(re);
    result.q = clip6(im);
    return result;
  endfunction

  // replica chip m of root r, rotated by f half bins and a phase, scaled
  function automatic void pss_chip(input int root, input int m, input int f, input real amplitude, input real phase,
                                   output real re, output real im);
    logic [127:0] re_neg;
    logic [127:0] im_neg;
    real a;
    real b;
    real angle;

    re_neg = pss_replica_pkg::replica_re_neg(2'(root));
    im_neg = pss_replica_pkg::replica_im_neg(2'(root));
    a = re_neg[m] ? -1.0 : 1.0;
    b = im_neg[m] ? -1.0 : 1.0;

    // one bin of the 8-point DFT is 1/128 cycle per sample and f counts half bins; bins 4 to 7 of the DFT
    // are the negative frequencies
    angle = phase + 3.14159265358979 * real'((f >= 8) ? f - 16 : f) * real'(m) / 128.0;
    re = amplitude * (a * $cos(angle) - b * $sin(angle));
    im = amplitude * (a * $sin(angle) + b * $cos(angle));
  endfunction

  function automatic real noise(input int spread);
    noise = real'(int'($urandom_range(2 * spread, 0)) - spread);
  endfunction

  // sums of two samples, clipped
  function automatic sample_t add_samples(input sample_t x, input real re, input real im);
    add_samples = make_sample(real'(x.i) + re, real'(x.q) + im);
  endfunction

  // candidate word fields
  function automatic string entry_text(input logic [63:0] word);
    entry_text = $sformatf("valid %0d carrier %0d rank %0d root %0d f %0d offset %0d metric %0d (%016h)",
                           word[63], word[62], word[61:58], word[57:56], word[55:52], word[51:36], word[17:0],
                           word);
  endfunction

endpackage
