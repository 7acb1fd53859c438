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

  logic                        word_pending;
  logic                        word_issue;
  logic [5:0]                  word_position;
  logic [7:0]                  word_instant;
  logic [REF_WIDTH-1:0]        word_ref;
  logic                        gate_enable;

  logic [5:0]                  tap_position [4];
  logic [7:0]                  tap_cycle [4];
  logic [3:0]                  tap_valid;

  logic                        valid_b;
  logic [5:0]                  position_a;
  logic [5:0]                  position_b;
  logic [REF_WIDTH-1:0]        ref_a;
  logic [REF_WIDTH-1:0]        ref_b;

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
    .word_pending     (word_pending),
    .word_issue       (word_issue),
    .word_position    (word_position),
    .word_instant     (word_instant),
    .word_ref         (word_ref)
  );

  // CLOCK GATE
  // The gate stays open in either reset and until the last update has been cleared
  // from upd_valid, so a frozen aligner never holds an update on the bus.
  assign gate_enable = rst || cal_reset || word_pending || (|read_valid) || valid_b || (|upd_valid);

  clock_gate u_align_gate (
    .ck_in       (ck_div4),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .ck_out      (ck_align)
  );

  // TAPS PER GROUP
  // Group p mod 4 reads the word's own sample, the group after it position p + 1 and
  // the group before it position p - 1. Positions 63 and 0 cross into the next and the
  // previous cycle.
  for (genvar g = 0; g < 4; g++) begin : gen_tap
    logic [1:0] offset;

    assign offset = 2'(g) - word_position[1:0];

    always_comb begin
      tap_valid[g] = 1'b1;
      tap_position[g] = word_position;
      tap_cycle[g] = word_instant;
      if (offset == 2'd1) begin
        tap_position[g] = word_position + 6'd1;
        tap_cycle[g] = word_instant + {7'd0, word_position == 6'd63};
      end else if (offset == 2'd3) begin
        tap_position[g] = word_position - 6'd1;
        tap_cycle[g] = word_instant - {7'd0, word_position == 6'd0};
      end else if (offset == 2'd2) begin
        tap_valid[g] = 1'b0;
      end
    end

    // READ REQUEST
    always_ff @(posedge ck_align) begin
      if (rst || cal_reset) begin
        read_valid[g] <= 1'b0;
      end else begin
        read_valid[g] <= word_issue && tap_valid[g];
      end
    end

    always_ff @(posedge ck_align) begin
      if (word_issue) begin
        read_macro[2*g +: 2] <= {tap_cycle[g][0], tap_position[g][5]};
        read_row[7*g +: 7] <= tap_cycle[g][7:1];
        read_byte[3*g +: 3] <= tap_position[g][4:2];
      end
    end
  end

  // WORD ALONG THE PIPELINE
  always_ff @(posedge ck_align) begin
    if (rst || cal_reset) begin
      valid_b <= 1'b0;
    end else begin
      valid_b <= |read_valid;
    end
  end

  always_ff @(posedge ck_align) begin
    if (word_issue) begin
      position_a <= word_position;
      ref_a <= word_ref;
    end
  end

  always_ff @(posedge ck_align) begin
    if (|read_valid) begin
      position_b <= position_a;
      ref_b <= ref_a;
    end
  end

  // SIGNS
  assign group_centre = position_b[1:0];
  assign group_next = group_centre + 2'd1;
  assign group_prev = group_centre - 2'd1;
  assign sample_centre = read_sample[8*group_centre +: 8];
  assign sample_next = read_sample[8*group_next +: 8];
  assign sample_prev = read_sample[8*group_prev +: 8];

  assign error = {ref_b[REF_WIDTH-1], ref_b} - {sample_centre[SAMPLE_WIDTH-1], sample_centre, 2'b00};
  assign slope = {sample_next[SAMPLE_WIDTH-1], sample_next} - {sample_prev[SAMPLE_WIDTH-1], sample_prev};

  // UPDATE REGISTER
  always_ff @(posedge ck_align) begin
    if (rst || cal_reset) begin
      upd_valid <= '0;
    end else if (valid_b) begin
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
    end else if (valid_b) begin
      upd_lane <= position_b[5:2];
      upd_err_neg <= error < 0;
      upd_err_zero <= (error == 0) || (sample_centre == 8'h7f) || (sample_centre == 8'h80);
      upd_slope_neg <= slope < 0;
      upd_slope_zero <= sample_next == sample_prev;
      upd_sample_neg <= sample_centre[SAMPLE_WIDTH-1];
      upd_sample_zero <= sample_centre == '0;
    end
  end

  // CHECKS
  update_single_partition : assert property (@(posedge ck_align) disable iff (rst) (upd_valid & (upd_valid - 4'd1)) == 4'd0);

endmodule
