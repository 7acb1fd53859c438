// One group's correction lanes, gearbox and LMS bank.
module adccal_part
  import adccal_pkg::*;
(
  // CLOCK, RESET, PHASE, TEST
  input  logic         ck_adc,
  input  logic         sync_rst_n,
  input  logic         sync_phase,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  // SAMPLES
  input  logic [127:0] adc_data,
  output logic [255:0] corr_data,
  output logic [255:0] buf_data,

  // LMS UPDATES FROM THE ALIGNER
  input  logic         upd_valid,
  input  logic [3:0]   upd_lane,
  input  logic         upd_err_neg,
  input  logic         upd_err_zero,
  input  logic         upd_slope_neg,
  input  logic         upd_slope_zero,
  input  logic         upd_sample_neg,
  input  logic         upd_sample_zero,

  // REGISTER BUS
  input  logic         reg_valid,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [15:0]  reg_wdata,
  output logic         reg_rvalid,
  output logic [15:0]  reg_rdata,

  // SKEW TRIMS
  output logic         skew_valid,
  output logic [3:0]   skew_lane,
  output logic [5:0]   skew_trim,
  input  logic [15:0]  skew_busy
);

  logic                               rst;
  logic                               sync_phase_q;
  logic                               ck_leaf;
  logic                               ck_div2;
  logic                               ck_div4;
  logic [1:0]                         phase;
  logic [LANES*SAMPLE_WIDTH-1:0]      lane_data;
  logic [2*LANES*SAMPLE_WIDTH-1:0]    gearbox_word;
  logic [LANES-1:0][OFFSET_WIDTH-1:0] offset_coef;
  logic [LANES-1:0][GAIN_WIDTH-1:0]   gain_coef;
  logic [LANES-1:0][SKEW_WIDTH-1:0]   skew_coef;
  logic                               write_any;
  logic                               write_offset;
  logic                               write_gain;
  logic                               write_skew;
  logic [3:0]                         write_lane;
  logic [COEF_WIDTH_MAX-1:0]          write_data;
  logic                               cal_reset;
  logic [MU_WIDTH-1:0]                mu_offset;
  logic [MU_WIDTH-1:0]                mu_gain;
  logic [MU_WIDTH-1:0]                mu_skew;

  // RESET AND PHASE INPUTS
  always_ff @(posedge ck_adc) begin
    rst <= ~sync_rst_n;
    sync_phase_q <= sync_phase;
  end

  // DIVIDER
  clock_divider u_divider (
    .ck_adc     (ck_adc),
    .sync_phase (sync_phase_q),
    .test_mode  (test_mode),
    .ck_leaf    (ck_leaf),
    .ck_div2    (ck_div2),
    .ck_div4    (ck_div4),
    .phase      (phase)
  );

  // CORRECTION LANES
  for (genvar k = 0; k < LANES; k++) begin : lane_gen
    correction_lane u_lane (
      .ck        (ck_leaf),
      .sample    (adc_data[SAMPLE_WIDTH*k +: SAMPLE_WIDTH]),
      .offset    (offset_coef[k]),
      .gain      (gain_coef[k]),
      .corrected (lane_data[SAMPLE_WIDTH*k +: SAMPLE_WIDTH])
    );
  end

  // GEARBOX
  gearbox u_gearbox (
    .ck_leaf   (ck_leaf),
    .ck_div2   (ck_div2),
    .lane_data (lane_data),
    .word      (gearbox_word)
  );

  assign corr_data = gearbox_word;
  assign buf_data = gearbox_word;

  // LMS BANK
  lms_bank u_lms (
    .ck_div4         (ck_div4),
    .scan_en         (scan_en),
    .rst             (rst),
    .upd_valid       (upd_valid),
    .upd_lane        (upd_lane),
    .upd_err_neg     (upd_err_neg),
    .upd_err_zero    (upd_err_zero),
    .upd_slope_neg   (upd_slope_neg),
    .upd_slope_zero  (upd_slope_zero),
    .upd_sample_neg  (upd_sample_neg),
    .upd_sample_zero (upd_sample_zero),
    .write_any       (write_any),
    .write_offset    (write_offset),
    .write_gain      (write_gain),
    .write_skew      (write_skew),
    .write_lane      (write_lane),
    .write_data      (write_data),
    .cal_reset       (cal_reset),
    .mu_offset       (mu_offset),
    .mu_gain         (mu_gain),
    .mu_skew         (mu_skew),
    .offset_coef     (offset_coef),
    .gain_coef       (gain_coef),
    .skew_coef       (skew_coef),
    .skew_valid      (skew_valid),
    .skew_lane       (skew_lane),
    .skew_trim       (skew_trim),
    .skew_busy       (skew_busy)
  );

  // REGISTERS
  part_regs u_regs (
    .ck_div4      (ck_div4),
    .rst          (rst),
    .reg_valid    (reg_valid),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_rvalid   (reg_rvalid),
    .reg_rdata    (reg_rdata),
    .offset_coef  (offset_coef),
    .gain_coef    (gain_coef),
    .skew_coef    (skew_coef),
    .write_any    (write_any),
    .write_offset (write_offset),
    .write_gain   (write_gain),
    .write_skew   (write_skew),
    .write_lane   (write_lane),
    .write_data   (write_data),
    .cal_reset    (cal_reset),
    .mu_offset    (mu_offset),
    .mu_gain      (mu_gain),
    .mu_skew      (mu_skew)
  );

  // SCAN
  // The chains are stitched after placement, so the RTL leaves scan_in open.
  assign scan_out = '0;

  // ASSERTIONS
  // corr_data may change only in the ck_adc cycle after a ck_div2 edge. The top's
  // two-cycle setup from corr_data to dsp_data rests on this in functional mode. In
  // test mode ck_scan loads the gearbox at every edge, and from a random power-up state
  // the divider's enable flops and counter disagree until the first reset. The check
  // therefore starts once a reset has lasted four edges outside test mode, which a real
  // reset always does. The flags feed only the assertion.
  logic [3:0] reset_history = '0;
  logic       reset_seen = 1'b0;

  always @(posedge ck_leaf) begin
    reset_history <= {reset_history[2:0], rst & ~test_mode};
    if (test_mode) begin
      reset_seen <= 1'b0;
    end else if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  corr_data_stable: assert property (
    @(posedge ck_leaf) disable iff (!reset_seen || rst !== 1'b0 || test_mode !== 1'b0)
      phase[0] |-> $stable(corr_data)
  );

endmodule
