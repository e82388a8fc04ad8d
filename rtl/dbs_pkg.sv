// DBS shared constants

package dbs_pkg;

  // Lane count
  localparam int BLEND_LANES = 2;

  // Subpatch geometry
  localparam int PULSES = 32;
  localparam int RANGE_BINS = 64;
  localparam int SUBPATCH_SAMPLES = PULSES * RANGE_BINS;

  // Map tile geometry
  localparam int TILE_ROWS = 32;
  localparam int TILE_COLS = 32;

  // Number formats
  localparam int SAMPLE_WIDTH = 16;
  localparam int WIDE_WIDTH = 17;
  localparam int COEF_WIDTH = 13;
  localparam int TWIDDLE_WIDTH = 16;
  localparam int PHASE_WIDTH = 16;
  localparam int MAG_WIDTH = 18;
  localparam int POWER_WIDTH = 18;
  localparam int AMP_WIDTH = 24;
  localparam int WEIGHT_WIDTH = 8;

  // Register offsets
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h08;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h0C;
  localparam logic [7:0] REG_RANGE_WALK = 8'h10;
  localparam logic [7:0] REG_ACCEL = 8'h14;
  localparam logic [7:0] REG_DOPPLER_INIT = 8'h18;
  localparam logic [7:0] REG_LOOP_GAIN = 8'h1C;
  localparam logic [7:0] REG_RANGE_START = 8'h20;
  localparam logic [7:0] REG_RANGE_STEP = 8'h24;
  localparam logic [7:0] REG_ANGLE_CENTER = 8'h28;
  localparam logic [7:0] REG_ANGLE_STEP = 8'h2C;
  localparam logic [7:0] REG_TILE_X0 = 8'h30;
  localparam logic [7:0] REG_TILE_Y0 = 8'h34;
  localparam logic [7:0] REG_TILE_SUBPATCHES = 8'h38;
  localparam logic [7:0] REG_DOPPLER_EST = 8'h3C;
  localparam logic [7:0] REG_SUBPATCH_COUNT = 8'h40;
  localparam logic [7:0] REG_FRAME_ERRORS = 8'h44;
  localparam logic [7:0] REG_TILE_COUNT = 8'h48;
  localparam logic [7:0] REG_ID = 8'h4C;

  localparam logic [31:0] BLOCK_ID = 32'h0DB5_0100;

endpackage
