// Two-stage synchronizer for a level from another clock or a pin.
module sync_cell (
  input  logic ck,
  input  logic d,
  output logic q
);

  logic stage1;

  always_ff @(posedge ck) begin
    stage1 <= d;
    q <= stage1;
  end

endmodule
