// Offset, gain and skew accumulators of the 16 lanes, with the skew trim handshake.
module lms_bank
  import adccal_pkg::*;
(
  input  logic                                   ck_div4,
  input  logic                                   scan_en,
  input  logic                                   rst,

  // UPDATES
  input  logic                                   upd_valid,
  input  logic [3:0]                             upd_lane,
  input  logic                                   upd_err_neg,
  input  logic                                   upd_err_zero,
  input  logic                                   upd_slope_neg,
  input  logic                                   upd_slope_zero,
  input  logic                                   upd_sample_neg,
  input  logic                                   upd_sample_zero,

  // REGISTER WRITES
  input  logic                                   write_any,
  input  logic                                   write_offset,
  input  logic                                   write_gain,
  input  logic                                   write_skew,
  input  logic [3:0]                             write_lane,
  input  logic [COEF_WIDTH_MAX-1:0]               write_data,
  input  logic                                   cal_reset,
  input  logic [MU_WIDTH-1:0]                    mu_offset,
  input  logic [MU_WIDTH-1:0]                    mu_gain,
  input  logic [MU_WIDTH-1:0]                    mu_skew,

  // COEFFICIENTS
  output logic [LANES-1:0][OFFSET_WIDTH-1:0]     offset_coef,
  output logic [LANES-1:0][GAIN_WIDTH-1:0]       gain_coef,
  output logic [LANES-1:0][SKEW_WIDTH-1:0]       skew_coef,

  // SKEW TRIMS
  output logic                                   skew_valid,
  output logic [3:0]                             skew_lane,
  output logic [SKEW_WIDTH-1:0]                  skew_trim,
  input  logic [LANES-1:0]                       skew_busy
);

  localparam int OFFSET_ACC_WIDTH = OFFSET_WIDTH + ACC_FRACTION;
  localparam int GAIN_ACC_WIDTH = GAIN_WIDTH + ACC_FRACTION;
  localparam int SKEW_ACC_WIDTH = SKEW_WIDTH + ACC_FRACTION;

  logic                        update_q;
  logic [3:0]                  lane_q;
  logic                        err_neg_q;
  logic                        err_zero_q;
  logic                        slope_neg_q;
  logic                        slope_zero_q;
  logic                        sample_neg_q;
  logic                        sample_zero_q;
  logic                        ck_lms;
  logic                        apply;
  logic [LANES-1:0]            wait_rise_q;    // trim sent, writer not yet busy
  logic [LANES-1:0]            wait_fall_q;    // writer busy with the trim
  logic [LANES-1:0]            lane_busy;
  logic [LANES-1:0]            skew_busy_q;    // writer's busy flags at the input

  logic [LANES-1:0][OFFSET_ACC_WIDTH-1:0] offset_acc;
  logic [LANES-1:0][GAIN_ACC_WIDTH-1:0]   gain_acc;
  logic [LANES-1:0][SKEW_ACC_WIDTH-1:0]   skew_acc;
  logic [OFFSET_ACC_WIDTH-1:0] offset_next;
  logic [GAIN_ACC_WIDTH-1:0]   gain_next;
  logic [SKEW_ACC_WIDTH-1:0]   skew_next;
  logic                        offset_move;
  logic                        gain_move;
  logic                        skew_move;
  logic                        skew_changed;
  logic                        send;
  logic [3:0]                  send_lane;
  logic [SKEW_WIDTH-1:0]       send_trim;

  // INPUT STAGE
  // A calibration reset drops the update that the aligner still holds at its clear
  // edge, since that update would otherwise land after the fractions are cleared.
  always_ff @(posedge ck_div4) begin
    update_q <= upd_valid & ~rst & ~cal_reset;
    lane_q <= upd_lane;
    err_neg_q <= upd_err_neg;
    err_zero_q <= upd_err_zero;
    slope_neg_q <= upd_slope_neg;
    slope_zero_q <= upd_slope_zero;
    sample_neg_q <= upd_sample_neg;
    sample_zero_q <= upd_sample_zero;
  end

  // CLOCK GATE
  // Reset opens the gate, so the accumulators see reset edges while nothing else
  // would wake them.
  clock_gate u_lms_gate (
    .ck_in       (ck_div4),
    .enable      (update_q | write_any | rst),
    .test_enable (scan_en),
    .ck_out      (ck_lms)
  );

  // SHARED STEP
  // Updates come at most one lane a cycle, so the three adders work on the
  // selected lane alone. A register write in the same cycle drops the update whole.
  assign apply = update_q & ~write_any;

  assign offset_move = ~err_zero_q;
  assign gain_move = ~err_zero_q & ~sample_zero_q;
  assign skew_move = ~err_zero_q & ~slope_zero_q & ~lane_busy[lane_q];

  lms_step #(
    .WIDTH (OFFSET_ACC_WIDTH)
  ) u_offset_step (
    .value (offset_acc[lane_q]),
    .up    (err_neg_q),
    .mu    (mu_offset),
    .next  (offset_next)
  );

  lms_step #(
    .WIDTH (GAIN_ACC_WIDTH)
  ) u_gain_step (
    .value (gain_acc[lane_q]),
    .up    (err_neg_q == sample_neg_q),
    .mu    (mu_gain),
    .next  (gain_next)
  );

  lms_step #(
    .WIDTH (SKEW_ACC_WIDTH)
  ) u_skew_step (
    .value (skew_acc[lane_q]),
    .up    (err_neg_q == slope_neg_q),
    .mu    (mu_skew),
    .next  (skew_next)
  );

  // ACCUMULATORS
  for (genvar k = 0; k < LANES; k++) begin : lane_gen
    lms_accumulator #(
      .COEF_WIDTH (OFFSET_WIDTH)
    ) u_offset (
      .ck             (ck_lms),
      .rst            (rst),
      .clear_fraction (cal_reset),
      .load           (write_offset && write_lane == k),
      .load_value     (write_data[OFFSET_WIDTH-1:0]),
      .step           (apply && offset_move && lane_q == k),
      .step_value     (offset_next),
      .value          (offset_acc[k])
    );

    lms_accumulator #(
      .COEF_WIDTH (GAIN_WIDTH)
    ) u_gain (
      .ck             (ck_lms),
      .rst            (rst),
      .clear_fraction (cal_reset),
      .load           (write_gain && write_lane == k),
      .load_value     (write_data[GAIN_WIDTH-1:0]),
      .step           (apply && gain_move && lane_q == k),
      .step_value     (gain_next),
      .value          (gain_acc[k])
    );

    lms_accumulator #(
      .COEF_WIDTH (SKEW_WIDTH)
    ) u_skew (
      .ck             (ck_lms),
      .rst            (rst),
      .clear_fraction (cal_reset),
      .load           (write_skew && write_lane == k),
      .load_value     (write_data[SKEW_WIDTH-1:0]),
      .step           (apply && skew_move && lane_q == k),
      .step_value     (skew_next),
      .value          (skew_acc[k])
    );

    assign offset_coef[k] = offset_acc[k][OFFSET_ACC_WIDTH-1:ACC_FRACTION];
    assign gain_coef[k] = gain_acc[k][GAIN_ACC_WIDTH-1:ACC_FRACTION];
    assign skew_coef[k] = skew_acc[k][SKEW_ACC_WIDTH-1:ACC_FRACTION];
  end

  // SKEW TRIM OUT
  assign skew_changed = skew_next[SKEW_ACC_WIDTH-1:ACC_FRACTION] != skew_acc[lane_q][SKEW_ACC_WIDTH-1:ACC_FRACTION];
  assign send = ~rst & (write_skew | (apply & skew_move & skew_changed));

  always_comb begin
    if (write_skew) begin
      send_lane = write_lane;
      send_trim = write_data[SKEW_WIDTH-1:0];
    end else begin
      send_lane = lane_q;
      send_trim = skew_next[SKEW_ACC_WIDTH-1:ACC_FRACTION];
    end
  end

  always_ff @(posedge ck_div4) begin
    skew_valid <= send;
    skew_lane <= send_lane;
    skew_trim <= send_trim;
  end

  // SKEW BUSY
  // The writer's flags are registered at the input, because the partition's timing
  // view folds this ck_div4 path onto a single ck_adc period at the top.
  always_ff @(posedge ck_div4) begin
    skew_busy_q <= skew_busy;
  end

  // A lane is marked at the edge that raises skew_valid, because the registered
  // skew_busy rises three cycles later and no skew step may land in between.
  always_ff @(posedge ck_div4) begin
    for (int k = 0; k < LANES; k++) begin
      if (rst) begin
        wait_rise_q[k] <= 1'b0;
        wait_fall_q[k] <= 1'b0;
      end else if (send && send_lane == 4'(k)) begin
        wait_rise_q[k] <= 1'b1;
        wait_fall_q[k] <= 1'b0;
      end else if (wait_rise_q[k] && skew_busy_q[k]) begin
        wait_rise_q[k] <= 1'b0;
        wait_fall_q[k] <= 1'b1;
      end else if (wait_fall_q[k] && !skew_busy_q[k]) begin
        wait_fall_q[k] <= 1'b0;
      end
    end
  end

  // A lane is also busy whenever the writer holds its trim, so that the steps stop
  // while every trim is sent again after a calibration reset.
  assign lane_busy = wait_rise_q | wait_fall_q | skew_busy_q;

endmodule
