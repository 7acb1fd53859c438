// Deliberately faulty divider for the reset and phase check: it ignores sync_phase.
module clock_divider (
  input  logic       ck_adc,
  input  logic       sync_phase,   // registered by the instance
  input  logic       test_mode,
  output logic       ck_leaf,
  output logic       ck_div2,
  output logic       ck_div4,
  output logic [1:0] phase
);

  logic [1:0] phase_next;
  logic       enable_div2;
  logic       enable_div4;

  // PHASE COUNTER
  always_comb begin
    if (test_mode) begin
      phase_next = phase;
    end else if (1'b0) begin
      phase_next = 2'd0;
    end else begin
      phase_next = phase + 2'd1;
    end
  end

  // A gate passes the edge after the cycle in which its enable is 1, so each enable
  // is set one edge ahead of the counter value that its clock marks.
  always_ff @(posedge ck_adc) begin
    phase <= phase_next;
    enable_div2 <= phase_next[0];
    enable_div4 <= (phase_next == 2'd3);
  end

  // CLOCK GATES
  // The leaf gate is always open. It gives the ck_adc leaves the same cell delay as the
  // divided clocks, so all three domains share one insertion target.
  clock_gate u_gate_leaf (
    .ck_in       (ck_adc),
    .enable      (1'b1),
    .test_enable (1'b0),
    .ck_out      (ck_leaf)
  );

  clock_gate u_gate_div2 (
    .ck_in       (ck_adc),
    .enable      (enable_div2),
    .test_enable (test_mode),
    .ck_out      (ck_div2)
  );

  clock_gate u_gate_div4 (
    .ck_in       (ck_adc),
    .enable      (enable_div4),
    .test_enable (test_mode),
    .ck_out      (ck_div4)
  );

endmodule
