// One signed step of 2**mu on an accumulator, held at its largest and smallest values.
module lms_step
  import adccal_pkg::*;
#(
  parameter int WIDTH = 21
) (
  input  logic [WIDTH-1:0]    value,
  input  logic                up,
  input  logic [MU_WIDTH-1:0] mu,
  output logic [WIDTH-1:0]    next
);

  logic [WIDTH-1:0] step;
  logic [WIDTH:0]   sum;

  assign step = WIDTH'(1) << mu;

  always_comb begin
    if (up) begin
      sum = {value[WIDTH-1], value} + {1'b0, step};
    end else begin
      sum = {value[WIDTH-1], value} - {1'b0, step};
    end
  end

  // SATURATE
  always_comb begin
    if (sum[WIDTH] != sum[WIDTH-1]) begin
      next = {sum[WIDTH], {(WIDTH - 1){~sum[WIDTH]}}};
    end else begin
      next = sum[WIDTH-1:0];
    end
  end

endmodule
