package kamchatka_pkg;

  // sizing
  localparam int TAPS_PER_CYCLE = 4;
  localparam int TAPS = 16;
  localparam int LANE_CYCLES = (TAPS + TAPS_PER_CYCLE - 1) / TAPS_PER_CYCLE;
  localparam int LANES = 4;
  localparam int LANE_LATENCY = LANE_CYCLES + 15;

  // raster and frame store
  localparam int IMAGE_WIDTH = 1024;
  localparam int IMAGE_HEIGHT = 768;
  localparam int LINES = 128;
  localparam int SAMPLES = 256;
  localparam int WORDS_PER_LINE = SAMPLES / 8;
  localparam int BANKS = 8;
  localparam int BANK_WORDS = 1024;
  localparam int FRAC_BITS = 5;

  // address pipeline
  localparam int CORDIC_ITERATIONS = 15;
  localparam int CORDIC_WIDTH = 24;
  localparam int ANGLE_WIDTH = 18;

  // lane port widths
  localparam int TAP_BITS = TAPS * 8;
  localparam int WEIGHT_BITS = 4 * 8;
  localparam int CFG_ADDR_BITS = 7;
  localparam int CFG_GAIN_ADDR = 64;

  // output merge
  localparam int FIFO_DEPTH = 16;
  localparam int CREDITS = 4 * FIFO_DEPTH;

  // scan
  localparam int SCAN_CHAINS = 8;
  localparam int LANE_SCAN_CHAINS = 2;

  // input packets
  localparam logic [7:0] TYPE_SYNC = 8'h00;
  localparam logic [7:0] TYPE_LINE = 8'h01;
  localparam logic [7:0] TYPE_CONFIG = 8'h02;
  localparam logic [3:0] TARGET_GEOMETRY = 4'd0;
  localparam logic [3:0] TARGET_RANGE = 4'd1;
  localparam logic [3:0] TARGET_LATERAL = 4'd2;
  localparam logic [3:0] TARGET_INTENSITY = 4'd3;
  localparam logic [3:0] TARGET_GAIN = 4'd4;

  typedef struct packed {
    logic end_on_flag;
    logic signed [15:0] apex_x;
    logic signed [15:0] apex_y;
    logic signed [15:0] angle_start;
    logic [15:0] line_scale;
    logic [23:0] radius_start;
    logic [15:0] radius_scale;
    logic [6:0] line_last;
    logic [4:0] word_last;
  } geometry_t;

endpackage
