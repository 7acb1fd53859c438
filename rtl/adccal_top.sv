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

endmodule
