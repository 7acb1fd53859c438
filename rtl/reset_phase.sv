// Reset synchronizer, master phase counter and the top's own phase registers.
module reset_phase (
  input  logic       ck_adc,
  input  logic       ck_leaf,
  input  logic       rst_n,
  input  logic       test_mode,
  input  logic [1:0] phase,            // the top divider's counter
  output logic       sync_rst_n,
  output logic       sync_phase,
  output logic       local_rst,
  output logic       local_sync_phase,
  output logic       forward_enable,
  output logic       div_sync
);

  localparam logic [2:0] HOLD_CYCLES = 3'd6;

  logic       rst_sync_n;
  logic       rst_sync_last_n;
  logic       count_enable;
  logic [1:0] master_phase;
  logic [1:0] master_next;
  logic [2:0] hold_count;
  logic       hold_done;
  logic       released;
  logic [1:0] phase_next;
  logic       forward_enable_q;

  // SYNCHRONIZER
  sync_cell u_sync (
    .ck (ck_adc),
    .d  (rst_n),
    .q  (rst_sync_n)
  );

  always_ff @(posedge ck_adc) begin
    rst_sync_last_n <= rst_sync_n;
  end

  // MASTER COUNTER
  // The counter clears only in the first cycle of reset and then runs, so the
  // divided domains keep their edges while reset is held. The enable is written
  // so that an unknown synchronizer state selects the clear.
  assign count_enable = rst_sync_n | ~rst_sync_last_n;

  always_comb begin
    if (count_enable) begin
      master_next = master_phase + 2'd1;
    end else begin
      master_next = 2'd0;
    end
  end

  always_ff @(posedge ck_adc) begin
    master_phase <= master_next;
  end

  // Every instance registers sync_phase once and loads 0 one edge later, so the
  // pulse leaves two edges before the master counter reaches 0.
  always_ff @(posedge ck_adc) begin
    sync_phase <= (master_next == 2'd2);
  end

  // RELEASE
  // Release is launched at the edge where the counter moves to 3, so the
  // instances' input registers rise at a ck_div4 edge, at least 8 cycles after
  // the synchronized pin.
  assign hold_done = (hold_count == HOLD_CYCLES);

  always_ff @(posedge ck_adc) begin
    if (rst_sync_n) begin
      hold_count <= hold_count + {2'd0, ~hold_done};
    end else begin
      hold_count <= 3'd0;
    end
  end

  always_ff @(posedge ck_adc) begin
    released <= rst_sync_n & (released | (hold_done & (master_next == 2'd3)));
  end

  assign sync_rst_n = rst_sync_n & released;

  // TOP INPUT REGISTERS
  always_ff @(posedge ck_adc) begin
    local_rst <= ~sync_rst_n;
    local_sync_phase <= sync_phase;
  end

  // FORWARDED CLOCK ENABLE
  // Same next-phase rule as the divider, so the forwarded clocks match ck_div4.
  // Test mode is applied after the register because the register shifts scan data.
  always_comb begin
    if (test_mode) begin
      phase_next = phase;
    end else if (local_sync_phase) begin
      phase_next = 2'd0;
    end else begin
      phase_next = phase + 2'd1;
    end
  end

  always_ff @(posedge ck_adc) begin
    forward_enable_q <= (phase_next == 2'd3);
  end

  assign forward_enable = forward_enable_q & ~test_mode;

  // DSP PHASE
  always_ff @(posedge ck_leaf) begin
    div_sync <= (phase_next == 2'd0);
  end

endmodule
