// Shared sizes of the calibrator.
package adccal_pkg;

  // SAMPLE PATH
  localparam int SAMPLE_WIDTH = 8;
  localparam int LANES = 16;
  localparam int GROUPS = 4;
  localparam int OFFSET_WIDTH = 6;
  localparam int GAIN_WIDTH = 8;
  localparam int GAIN_FRACTION = GAIN_WIDTH + 2;

  // CALIBRATION
  localparam int REF_WIDTH = 10;
  localparam int SKEW_WIDTH = 6;
  localparam int COEF_WIDTH_MAX = (GAIN_WIDTH > OFFSET_WIDTH)
                                  ? ((GAIN_WIDTH > SKEW_WIDTH) ? GAIN_WIDTH : SKEW_WIDTH)
                                  : ((OFFSET_WIDTH > SKEW_WIDTH) ? OFFSET_WIDTH : SKEW_WIDTH);
  localparam int ACC_FRACTION = 15;
  localparam int MU_WIDTH = 4;
  localparam int REF_LATENCY_MAX = 203;

  // SCAN
  localparam int PART_CHAINS = 8;
  localparam int TOP_CHAINS = 4;

endpackage
