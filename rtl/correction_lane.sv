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
  localparam int PRODUCT_WIDTH = DIFF_WIDTH + GAIN_WIDTH;
  localparam int SUM_WIDTH = DIFF_WIDTH + GAIN_FRACTION;

  logic signed [SAMPLE_WIDTH-1:0]  sample_q;
  logic signed [OFFSET_WIDTH-1:0]  offset_q;
  logic signed [GAIN_WIDTH-1:0]    gain_q;
  logic signed [DIFF_WIDTH-1:0]    diff_q;
  logic signed [DIFF_WIDTH-1:0]    diff_delay_q;
  logic signed [PRODUCT_WIDTH-1:0] product_q;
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

  // MULTIPLY BY THE GAIN FRACTION
  always_ff @(posedge ck) begin
    product_q <= diff_q * PRODUCT_WIDTH'(gain_q);
    diff_delay_q <= diff_q;
  end

  // ADD UNIT GAIN, ROUND AND SHIFT
  // The unit term diff * 2**F has zero low bits, so the rounding half is placed there
  // and one adder does both. Only the bits above the fraction are kept.
  always_ff @(posedge ck) begin
    scaled_q <= DIFF_WIDTH'(({diff_delay_q, 1'b1, (GAIN_FRACTION - 1)'(0)} + SUM_WIDTH'(product_q)) >> GAIN_FRACTION);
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
