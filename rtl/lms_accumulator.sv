// Saturating sign-sign LMS accumulator whose top bits are one coefficient.
module lms_accumulator
  import adccal_pkg::*;
#(
  parameter int COEF_WIDTH = 6
) (
  input  logic                                 ck,
  input  logic                                 rst,
  input  logic                                 clear_fraction,
  input  logic                                 load,
  input  logic [COEF_WIDTH-1:0]                load_value,
  input  logic                                 step,
  input  logic [COEF_WIDTH+ACC_FRACTION-1:0]   step_value,
  output logic [COEF_WIDTH+ACC_FRACTION-1:0]   value
);

  always_ff @(posedge ck) begin
    if (rst) begin
      value <= '0;
    end else if (clear_fraction) begin
      value[ACC_FRACTION-1:0] <= '0;
    end else if (load) begin
      value <= {load_value, ACC_FRACTION'(0)};
    end else if (step) begin
      value <= step_value;
    end
  end

endmodule
