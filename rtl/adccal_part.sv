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

endmodule
