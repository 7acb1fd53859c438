// Two ck_adc cycles of corrected samples into one ck_div2 word.
module gearbox
  import adccal_pkg::*;
(
  input  logic                            ck_leaf,
  input  logic                            ck_div2,
  input  logic [LANES*SAMPLE_WIDTH-1:0]   lane_data,
  output logic [2*LANES*SAMPLE_WIDTH-1:0] word
);

  logic [LANES*SAMPLE_WIDTH-1:0] earlier_q;

  // EARLIER HALF
  // Loaded at every ck_adc edge without an enable. At a ck_div2 edge it holds the
  // samples of the cycle before, which are the earlier half.
  always_ff @(posedge ck_leaf) begin
    earlier_q <= lane_data;
  end

  // OUTPUT REGISTER
  always_ff @(posedge ck_div2) begin
    word <= {lane_data, earlier_q};
  end

endmodule
