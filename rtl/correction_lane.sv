// One sub-converter's offset and gain correction, five ck_adc stages deep.
module correction_lane
  import adccal_pkg::*;
(
  input  logic                           ck,
  input  logic signed [SAMPLE_WIDTH-1:0] sample,
  input  logic signed [OFFSET_WIDTH-1:0] offset,
  input  logic signed [GAIN_WIDTH-1:0]   gain,
  output logic signed [SAMPLE_WIDTH-1:0] corrected
);

  localparam int DIFF_WIDTH = SAMPLE_WIDTH + 1;
  localparam int LOW_WIDTH = GAIN_WIDTH / 2;
  localparam int HIGH_WIDTH = GAIN_WIDTH - LOW_WIDTH;
  localparam int LOW_PRODUCT_WIDTH = DIFF_WIDTH + LOW_WIDTH;
  localparam int HIGH_PRODUCT_WIDTH = DIFF_WIDTH + HIGH_WIDTH;
  localparam int SUM_WIDTH = DIFF_WIDTH + GAIN_FRACTION;

  logic signed [SAMPLE_WIDTH-1:0]  sample_q;
  logic signed [OFFSET_WIDTH-1:0]  offset_q;
  logic signed [GAIN_WIDTH-1:0]    gain_q;
  logic signed [DIFF_WIDTH-1:0]    diff_q;
  logic signed [DIFF_WIDTH-1:0]    diff_delay_q;
  logic signed [LOW_PRODUCT_WIDTH-1:0]  low_product_q;
  logic signed [HIGH_PRODUCT_WIDTH-1:0] high_product_q;
  logic signed [DIFF_WIDTH-1:0]    scaled_q;

  // COEFFICIENT REGISTERS
  // Loaded at every edge from the accumulators on ck_div4, which keeps the move from
  // the bank a one-period path with a fixed latency.
  always_ff @(posedge ck) begin
    offset_q <= offset;
    gain_q <= gain;
  end

  // CAPTURE
  always_ff @(posedge ck) begin
    sample_q <= sample;
  end

  // SUBTRACT OFFSET
  always_ff @(posedge ck) begin
    diff_q <= DIFF_WIDTH'(sample_q) - DIFF_WIDTH'(offset_q);
  end

  // MULTIPLY BY THE GAIN HALVES
  // The gain is split into a signed upper and an unsigned lower half, whose two short
  // products are summed in the next stage. A full product here would make this the
  // longest stage of the lane.
  always_ff @(posedge ck) begin
    low_product_q <= diff_q * signed'({1'b0, gain_q[LOW_WIDTH-1:0]});
    high_product_q <= diff_q * signed'(gain_q[GAIN_WIDTH-1:LOW_WIDTH]);
    diff_delay_q <= diff_q;
  end

  // ADD UNIT GAIN, ROUND AND SHIFT
  // The unit term diff * 2**F has zero low bits, so the rounding half is placed there.
  // Only the bits above the fraction are kept.
  always_ff @(posedge ck) begin
    scaled_q <= DIFF_WIDTH'(({diff_delay_q, 1'b1, (GAIN_FRACTION - 1)'(0)}
                             + (SUM_WIDTH'(high_product_q) << LOW_WIDTH)
                             + SUM_WIDTH'(low_product_q)) >> GAIN_FRACTION);
  end

  // SATURATE
  always_ff @(posedge ck) begin
    if (scaled_q[DIFF_WIDTH-1] == scaled_q[SAMPLE_WIDTH-1]) begin
      corrected <= scaled_q[SAMPLE_WIDTH-1:0];
    end else begin
      corrected <= {scaled_q[DIFF_WIDTH-1], {(SAMPLE_WIDTH - 1){~scaled_q[DIFF_WIDTH-1]}}};
    end
  end

endmodule
