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
  input  logic         test_mode,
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
  output logic [7:0]   read_macro,        // [2*g +: 2]
  output logic [27:0]  read_row,          // [7*g +: 7]
  output logic [11:0]  read_byte,         // [3*g +: 3]
  input  logic [31:0]  read_sample,       // [8*g +: 8]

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

  logic                        request_pending;
  logic                        request_issue;
  logic [3:0]                  request_valid;
  logic [7:0]                  request_macro;
  logic [27:0]                 request_row;
  logic [11:0]                 request_byte;
  logic [5:0]                  request_position;
  logic [REF_WIDTH-1:0]        request_ref;
  logic                        gate_enable;

  logic [5:0]                  issued_position;
  logic [REF_WIDTH-1:0]        issued_ref;
  logic                        sample_valid;
  logic [5:0]                  sample_position;
  logic [REF_WIDTH-1:0]        sample_ref;

  logic [1:0]                  group_centre;
  logic [1:0]                  group_next;
  logic [1:0]                  group_prev;
  logic [SAMPLE_WIDTH-1:0]     sample_prev;
  logic [SAMPLE_WIDTH-1:0]     sample_centre;
  logic [SAMPLE_WIDTH-1:0]     sample_next;
  logic signed [REF_WIDTH:0]   error;
  logic signed [SAMPLE_WIDTH:0] slope;

  // CAPTURE ON CK_ADC
  ref_capture u_capture (
    .ck_adc           (ck_adc),
    .phase            (phase),
    .rst              (rst),
    .freeze           (freeze),
    .cal_reset        (cal_reset),
    .ref_latency      (ref_latency),
    .ref_latency_load (ref_latency_load),
    .aligned          (aligned),
    .ref_valid        (ref_valid),
    .ref_first        (ref_first),
    .ref_data         (ref_data),
    .write_row        (write_row),
    .request_pending  (request_pending),
    .request_issue    (request_issue),
    .request_valid    (request_valid),
    .request_macro    (request_macro),
    .request_row      (request_row),
    .request_byte     (request_byte),
    .request_position (request_position),
    .request_ref      (request_ref)
  );

  // CLOCK GATE
  // The gate stays open in either reset and until the last update has been cleared
  // from upd_valid, so a frozen aligner never holds an update on the bus.
  assign gate_enable = rst || cal_reset || request_pending || (|read_valid) || sample_valid || (|upd_valid);

  clock_gate u_align_gate (
    .ck_in       (ck_div4),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .ck_out      (ck_align)
  );

  // READ REQUEST
  always_ff @(posedge ck_align) begin
    if (rst || cal_reset) begin
      read_valid <= '0;
    end else if (request_issue) begin
      read_valid <= request_valid;
    end else begin
      read_valid <= '0;
    end
  end

  always_ff @(posedge ck_align) begin
    if (request_issue) begin
      read_macro <= request_macro;
      read_row <= request_row;
      read_byte <= request_byte;
      issued_position <= request_position;
      issued_ref <= request_ref;
    end
  end

  // MACRO READ
  always_ff @(posedge ck_align) begin
    if (rst || cal_reset) begin
      sample_valid <= 1'b0;
    end else begin
      sample_valid <= |read_valid;
    end
  end

  always_ff @(posedge ck_align) begin
    if (|read_valid) begin
      sample_position <= issued_position;
      sample_ref <= issued_ref;
    end
  end

  // SIGNS
  assign group_centre = sample_position[1:0];
  assign group_next = group_centre + 2'd1;
  assign group_prev = group_centre - 2'd1;
  assign sample_centre = read_sample[8*group_centre +: 8];
  assign sample_next = read_sample[8*group_next +: 8];
  assign sample_prev = read_sample[8*group_prev +: 8];

  assign error = {sample_ref[REF_WIDTH-1], sample_ref} - {sample_centre[SAMPLE_WIDTH-1], sample_centre, 2'b00};
  assign slope = {sample_next[SAMPLE_WIDTH-1], sample_next} - {sample_prev[SAMPLE_WIDTH-1], sample_prev};

  // UPDATE REGISTER
  always_ff @(posedge ck_align) begin
    if (rst || cal_reset) begin
      upd_valid <= '0;
    end else if (sample_valid) begin
      upd_valid <= 4'b0001 << group_centre;
    end else begin
      upd_valid <= '0;
    end
  end

  // A clipped sample gives an error of one sign only, so its error is taken as zero.
  always_ff @(posedge ck_align) begin
    if (rst) begin
      upd_lane <= '0;
      upd_err_neg <= 1'b0;
      upd_err_zero <= 1'b1;
      upd_slope_neg <= 1'b0;
      upd_slope_zero <= 1'b1;
      upd_sample_neg <= 1'b0;
      upd_sample_zero <= 1'b1;
    end else if (sample_valid) begin
      upd_lane <= sample_position[5:2];
      upd_err_neg <= error < 0;
      upd_err_zero <= (error == 0) || (sample_centre == 8'h7f) || (sample_centre == 8'h80);
      upd_slope_neg <= slope < 0;
      upd_slope_zero <= sample_next == sample_prev;
      upd_sample_neg <= sample_centre[SAMPLE_WIDTH-1];
      upd_sample_zero <= sample_centre == '0;
    end
  end

  // CHECKS
  // Scan loads the update register at will, and from a random power-up state it holds
  // any value until the first reset. The check therefore starts once a reset has
  // lasted two ck_div4 edges outside test mode, which a real reset always does. The
  // flags feed only the assertion.
  logic [1:0] reset_history = '0;
  logic       reset_seen = 1'b0;

  always @(posedge ck_align) begin
    reset_history <= {reset_history[0], rst & ~test_mode};
    if (test_mode) begin
      reset_seen <= 1'b0;
    end else if (&reset_history) begin
      reset_seen <= 1'b1;
    end
  end

  update_single_partition : assert property (
    @(posedge ck_align) disable iff (!reset_seen || rst !== 1'b0 || test_mode !== 1'b0) $onehot0(upd_valid)
  );

endmodule
