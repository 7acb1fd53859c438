// Expect: equivalent
// Top: adccal_part
// File: rtl/lms_accumulator.sv
// Coefficient bits no longer held by clear_fraction, in every lane (mutant 109).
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
    end else begin
      if (clear_fraction) begin
        value[ACC_FRACTION-1:0] <= '0;
      end else if (load) begin
        value[ACC_FRACTION-1:0] <= '0;
      end else if (step) begin
        value[ACC_FRACTION-1:0] <= step_value[ACC_FRACTION-1:0];
      end
      if (load) begin
        value[COEF_WIDTH+ACC_FRACTION-1:ACC_FRACTION] <= load_value;
      end else if (step) begin
        value[COEF_WIDTH+ACC_FRACTION-1:ACC_FRACTION] <= step_value[COEF_WIDTH+ACC_FRACTION-1:ACC_FRACTION];
      end
    end
  end
endmodule
