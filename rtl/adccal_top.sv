// Calibrator top: four partitions, alignment buffer, aligner, trim writer and decoder.
module adccal_top
  import adccal_pkg::*;
(
  // CLOCKS, RESET, TEST
  input  logic          ck_adc,
  input  logic          ck_scan,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [35:0]   scan_in,
  output logic [35:0]   scan_out,

  // ADC SAMPLES AND REFERENCE
  input  logic [511:0]  adc_data,
  input  logic          ref_valid,
  input  logic          ref_first,
  input  logic [9:0]    ref_data,

  // DSP
  output logic [1023:0] dsp_data,
  output logic          div_sync,

  // TRIMS
  output logic          trim_clk,
  output logic [3:0]    trim_data,
  output logic [3:0]    trim_load,

  // CONFIGURATION
  output logic          cfg_clk,
  input  logic          cfg_in_valid,
  output logic          cfg_in_ready,
  input  logic [31:0]   cfg_in_data,
  output logic          cfg_out_valid,
  input  logic          cfg_out_ready,
  output logic [31:0]   cfg_out_data
);

  logic          ck_root;
  logic          ck_leaf;
  logic          ck_div2;
  logic          ck_div4;
  logic          ck_align;
  logic [1:0]    phase;
  logic          sync_rst_n;
  logic          sync_phase;
  logic          local_rst;
  logic          local_sync_phase;
  logic          forward_enable;
  logic [1023:0] buf_data;
  logic [6:0]    write_row;
  logic [3:0]    read_valid;
  logic [7:0]    read_macro;
  logic [27:0]   read_row;
  logic [11:0]   read_byte;
  logic [31:0]   read_sample;
  logic [3:0]    upd_valid;
  logic [3:0]    upd_lane;
  logic          upd_err_neg;
  logic          upd_err_zero;
  logic          upd_slope_neg;
  logic          upd_slope_zero;
  logic          upd_sample_neg;
  logic          upd_sample_zero;
  logic [3:0]    reg_valid;
  logic          reg_write;
  logic [7:0]    reg_addr;
  logic [15:0]   reg_wdata;
  logic [3:0]    reg_rvalid;
  logic [63:0]   reg_rdata;
  logic [3:0]    skew_valid;
  logic [15:0]   skew_lane;
  logic [23:0]   skew_trim;
  logic [63:0]   skew_busy;
  logic          freeze;
  logic          cal_reset;
  logic [7:0]    ref_latency;
  logic          ref_latency_load;
  logic          aligned;
  logic          trim_busy;
  logic [3:0]    trim_load_raw;

  // CLOCK ROOT
  clock_mux u_clock_mux (
    .ck_func     (ck_adc),
    .ck_test     (ck_scan),
    .select_test (test_mode),
    .ck_out      (ck_root)
  );

  // RESET AND PHASE
  reset_phase u_reset_phase (
    .ck_adc           (ck_root),
    .ck_leaf          (ck_leaf),
    .rst_n            (rst_n),
    .test_mode        (test_mode),
    .phase            (phase),
    .sync_rst_n       (sync_rst_n),
    .sync_phase       (sync_phase),
    .local_rst        (local_rst),
    .local_sync_phase (local_sync_phase),
    .forward_enable   (forward_enable),
    .div_sync         (div_sync)
  );

  clock_divider u_divider (
    .ck_adc     (ck_root),
    .sync_phase (local_sync_phase),
    .test_mode  (test_mode),
    .ck_leaf    (ck_leaf),
    .ck_div2    (ck_div2),
    .ck_div4    (ck_div4),
    .phase      (phase)
  );

  // FORWARDED CLOCKS
  clock_gate u_gate_trim_clk (
    .ck_in       (ck_root),
    .enable      (forward_enable),
    .test_enable (1'b0),
    .ck_out      (trim_clk)
  );

  clock_gate u_gate_cfg_clk (
    .ck_in       (ck_root),
    .enable      (forward_enable),
    .test_enable (1'b0),
    .ck_out      (cfg_clk)
  );

  // PARTITIONS
  adccal_part u_part0 (
    .ck_adc          (ck_root),
    .sync_rst_n      (sync_rst_n),
    .sync_phase      (sync_phase),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[8*0 +: 8]),
    .scan_out        (scan_out[8*0 +: 8]),
    .adc_data        (adc_data[128*0 +: 128]),
    .corr_data       (dsp_data[256*0 +: 256]),
    .buf_data        (buf_data[256*0 +: 256]),
    .upd_valid       (upd_valid[0]),
    .upd_lane        (upd_lane),
    .upd_err_neg     (upd_err_neg),
    .upd_err_zero    (upd_err_zero),
    .upd_slope_neg   (upd_slope_neg),
    .upd_slope_zero  (upd_slope_zero),
    .upd_sample_neg  (upd_sample_neg),
    .upd_sample_zero (upd_sample_zero),
    .reg_valid       (reg_valid[0]),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rvalid      (reg_rvalid[0]),
    .reg_rdata       (reg_rdata[16*0 +: 16]),
    .skew_valid      (skew_valid[0]),
    .skew_lane       (skew_lane[4*0 +: 4]),
    .skew_trim       (skew_trim[6*0 +: 6]),
    .skew_busy       (skew_busy[16*0 +: 16])
  );

  adccal_part u_part1 (
    .ck_adc          (ck_root),
    .sync_rst_n      (sync_rst_n),
    .sync_phase      (sync_phase),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[8*1 +: 8]),
    .scan_out        (scan_out[8*1 +: 8]),
    .adc_data        (adc_data[128*1 +: 128]),
    .corr_data       (dsp_data[256*1 +: 256]),
    .buf_data        (buf_data[256*1 +: 256]),
    .upd_valid       (upd_valid[1]),
    .upd_lane        (upd_lane),
    .upd_err_neg     (upd_err_neg),
    .upd_err_zero    (upd_err_zero),
    .upd_slope_neg   (upd_slope_neg),
    .upd_slope_zero  (upd_slope_zero),
    .upd_sample_neg  (upd_sample_neg),
    .upd_sample_zero (upd_sample_zero),
    .reg_valid       (reg_valid[1]),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rvalid      (reg_rvalid[1]),
    .reg_rdata       (reg_rdata[16*1 +: 16]),
    .skew_valid      (skew_valid[1]),
    .skew_lane       (skew_lane[4*1 +: 4]),
    .skew_trim       (skew_trim[6*1 +: 6]),
    .skew_busy       (skew_busy[16*1 +: 16])
  );

  adccal_part u_part2 (
    .ck_adc          (ck_root),
    .sync_rst_n      (sync_rst_n),
    .sync_phase      (sync_phase),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[8*2 +: 8]),
    .scan_out        (scan_out[8*2 +: 8]),
    .adc_data        (adc_data[128*2 +: 128]),
    .corr_data       (dsp_data[256*2 +: 256]),
    .buf_data        (buf_data[256*2 +: 256]),
    .upd_valid       (upd_valid[2]),
    .upd_lane        (upd_lane),
    .upd_err_neg     (upd_err_neg),
    .upd_err_zero    (upd_err_zero),
    .upd_slope_neg   (upd_slope_neg),
    .upd_slope_zero  (upd_slope_zero),
    .upd_sample_neg  (upd_sample_neg),
    .upd_sample_zero (upd_sample_zero),
    .reg_valid       (reg_valid[2]),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rvalid      (reg_rvalid[2]),
    .reg_rdata       (reg_rdata[16*2 +: 16]),
    .skew_valid      (skew_valid[2]),
    .skew_lane       (skew_lane[4*2 +: 4]),
    .skew_trim       (skew_trim[6*2 +: 6]),
    .skew_busy       (skew_busy[16*2 +: 16])
  );

  adccal_part u_part3 (
    .ck_adc          (ck_root),
    .sync_rst_n      (sync_rst_n),
    .sync_phase      (sync_phase),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in[8*3 +: 8]),
    .scan_out        (scan_out[8*3 +: 8]),
    .adc_data        (adc_data[128*3 +: 128]),
    .corr_data       (dsp_data[256*3 +: 256]),
    .buf_data        (buf_data[256*3 +: 256]),
    .upd_valid       (upd_valid[3]),
    .upd_lane        (upd_lane),
    .upd_err_neg     (upd_err_neg),
    .upd_err_zero    (upd_err_zero),
    .upd_slope_neg   (upd_slope_neg),
    .upd_slope_zero  (upd_slope_zero),
    .upd_sample_neg  (upd_sample_neg),
    .upd_sample_zero (upd_sample_zero),
    .reg_valid       (reg_valid[3]),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rvalid      (reg_rvalid[3]),
    .reg_rdata       (reg_rdata[16*3 +: 16]),
    .skew_valid      (skew_valid[3]),
    .skew_lane       (skew_lane[4*3 +: 4]),
    .skew_trim       (skew_trim[6*3 +: 6]),
    .skew_busy       (skew_busy[16*3 +: 16])
  );

  // ALIGNMENT BUFFER AND ALIGNER
  alignment_buffer u_buffer (
    .ck_div2     (ck_div2),
    .ck_read     (ck_align),
    .rst         (local_rst),
    .buf_data    (buf_data),
    .write_row   (write_row),
    .read_valid  (read_valid),
    .read_macro  (read_macro),
    .read_row    (read_row),
    .read_byte   (read_byte),
    .read_sample (read_sample)
  );

  ref_aligner u_aligner (
    .ck_adc           (ck_leaf),
    .ck_div4          (ck_div4),
    .phase            (phase),
    .rst              (local_rst),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .ck_align         (ck_align),
    .freeze           (freeze),
    .cal_reset        (cal_reset),
    .ref_latency      (ref_latency),
    .ref_latency_load (ref_latency_load),
    .aligned          (aligned),
    .ref_valid        (ref_valid),
    .ref_first        (ref_first),
    .ref_data         (ref_data),
    .write_row        (write_row),
    .read_valid       (read_valid),
    .read_macro       (read_macro),
    .read_row         (read_row),
    .read_byte        (read_byte),
    .read_sample      (read_sample),
    .upd_valid        (upd_valid),
    .upd_lane         (upd_lane),
    .upd_err_neg      (upd_err_neg),
    .upd_err_zero     (upd_err_zero),
    .upd_slope_neg    (upd_slope_neg),
    .upd_slope_zero   (upd_slope_zero),
    .upd_sample_neg   (upd_sample_neg),
    .upd_sample_zero  (upd_sample_zero)
  );

  // CONFIGURATION
  cfg_decoder u_decoder (
    .ck_div4          (ck_div4),
    .sync_rst_n       (sync_rst_n),
    .cfg_in_valid     (cfg_in_valid),
    .cfg_in_ready     (cfg_in_ready),
    .cfg_in_data      (cfg_in_data),
    .cfg_out_valid    (cfg_out_valid),
    .cfg_out_ready    (cfg_out_ready),
    .cfg_out_data     (cfg_out_data),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rvalid       (reg_rvalid),
    .reg_rdata        (reg_rdata),
    .freeze           (freeze),
    .cal_reset        (cal_reset),
    .ref_latency      (ref_latency),
    .ref_latency_load (ref_latency_load),
    .aligned          (aligned),
    .trim_busy        (trim_busy)
  );

  // TRIMS
  trim_writer u_trim_writer (
    .ck_div4    (ck_div4),
    .sync_rst_n (sync_rst_n),
    .cal_reset  (cal_reset),
    .skew_valid (skew_valid),
    .skew_lane  (skew_lane),
    .skew_trim  (skew_trim),
    .skew_busy  (skew_busy),
    .trim_data  (trim_data),
    .trim_load  (trim_load_raw),
    .trim_busy  (trim_busy)
  );

  // The ADC's delay lines must never load scan data, so the loads are masked
  // after the writer's registers.
  assign trim_load = trim_load_raw & {4{~test_mode}};

  // SCAN
  // The top's own chains are stitched in layout.
  assign scan_out[35:32] = '0;

endmodule
