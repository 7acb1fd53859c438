// Reference aligner: finds each reference word's sample and sends its LMS update.
module ref_aligner
  import adccal_pkg::*;
(
  // CLOCKS, RESET, TEST
  input  logic         ck_adc,
  input  logic         ck_div4,
  input  logic [1:0]   phase,
  input  logic         rst,
  input  logic         scan_en,
  output logic         ck_align,          // gated ck_div4, also the buffer's read clock

  // CONTROL FROM THE DECODER
  input  logic         freeze,
  input  logic         cal_reset,
  input  logic [7:0]   ref_latency,
  input  logic         ref_latency_load,
  output logic         aligned,

  // REFERENCE PINS
  input  logic         ref_valid,
  input  logic         ref_first,
  input  logic [9:0]   ref_data,

  // BUFFER
  input  logic [6:0]   write_row,
  output logic [3:0]   read_valid,
  output logic [7:0]   read_macro,
  output logic [27:0]  read_row,
  output logic [11:0]  read_byte,
  input  logic [31:0]  read_sample,

  // UPDATES TO THE PARTITIONS
  output logic [3:0]   upd_valid,
  output logic [3:0]   upd_lane,
  output logic         upd_err_neg,
  output logic         upd_err_zero,
  output logic         upd_slope_neg,
  output logic         upd_slope_zero,
  output logic         upd_sample_neg,
  output logic         upd_sample_zero
);

endmodule
