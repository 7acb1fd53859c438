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

  localparam logic [3:0] HOLD_CYCLES = 4'd11;

  logic       rst_sync_n;
  logic       count_enable;
  logic [1:0] master_phase;
  logic [1:0] master_next;
  logic [3:0] hold_count;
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

  // MASTER COUNTER
  // The counter runs through reset, so the divided domains keep their edges, and
  // clears once, at the first edge after the synchronized rst_n rises. That edge is
  // the first known one after a power-up reset, which an edge at the start of reset
  // is not: the counter has no other reset.
  assign count_enable = ~rst_sync_n | released | (hold_count != 4'd0);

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
  // Release is launched at the edge where the counter moves to 3, 11 edges after
  // the clear, so the instances' input registers rise at a ck_div4 edge and every
  // domain has two of its own edges in reset after the clear.
  assign hold_done = (hold_count == HOLD_CYCLES);

  always_ff @(posedge ck_adc) begin
    if (rst_sync_n) begin
      hold_count <= hold_count + {3'd0, ~hold_done};
    end else begin
      hold_count <= 4'd0;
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
