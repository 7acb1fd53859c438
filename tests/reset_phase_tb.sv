// Four-state reset check: dividers in phase and control outputs known after reset.
`timescale 1ns/1ps
module reset_phase_tb;

  localparam real PERIOD = 0.8889;
  localparam int DIV4_CYCLES = 4;

  logic          ck_adc = 1'b0;
  logic          ck_scan = 1'b0;
  logic          rst_n;
  logic          test_mode = 1'b0;
  logic          scan_en = 1'b0;
  logic [35:0]   scan_in = '0;
  logic [35:0]   scan_out;
  logic [511:0]  adc_data;
  logic          ref_valid = 1'b0;
  logic          ref_first = 1'b0;
  logic [9:0]    ref_data = '0;
  logic [1023:0] dsp_data;
  logic          div_sync;
  logic          trim_clk;
  logic [3:0]    trim_data;
  logic [3:0]    trim_load;
  logic          cfg_clk;
  logic          cfg_in_valid = 1'b0;
  logic          cfg_in_ready;
  logic [31:0]   cfg_in_data = '0;
  logic          cfg_out_valid;
  logic          cfg_out_ready = 1'b1;
  logic [31:0]   cfg_out_data;

  adccal_top dut (.*);

  always #(PERIOD / 2.0) ck_adc = ~ck_adc;

  int errors = 0;
  int edges_since_release = -1;

  // SAMPLE STIMULUS
  always @(negedge ck_adc) begin
    for (int word = 0; word < 16; word++) begin
      adc_data[32*word +: 32] = $urandom;
    end
  end

  // DIVIDER PHASE
  // From the second ck_div4 cycle after release, every counter must equal the top's at
  // every edge, and every divided clock must be high in the same half period.
  logic [1:0] phase_of [5];
  logic       div4_of [5];
  logic       div2_of [5];

  assign phase_of[0] = dut.u_divider.phase;
  assign phase_of[1] = dut.u_part0.u_divider.phase;
  assign phase_of[2] = dut.u_part1.u_divider.phase;
  assign phase_of[3] = dut.u_part2.u_divider.phase;
  assign phase_of[4] = dut.u_part3.u_divider.phase;
  assign div4_of[0] = dut.u_divider.ck_div4;
  assign div4_of[1] = dut.u_part0.u_divider.ck_div4;
  assign div4_of[2] = dut.u_part1.u_divider.ck_div4;
  assign div4_of[3] = dut.u_part2.u_divider.ck_div4;
  assign div4_of[4] = dut.u_part3.u_divider.ck_div4;
  assign div2_of[0] = dut.u_divider.ck_div2;
  assign div2_of[1] = dut.u_part0.u_divider.ck_div2;
  assign div2_of[2] = dut.u_part1.u_divider.ck_div2;
  assign div2_of[3] = dut.u_part2.u_divider.ck_div2;
  assign div2_of[4] = dut.u_part3.u_divider.ck_div2;

  logic top_rst;
  logic top_rst_q;

  assign top_rst = dut.u_part0.rst;

  always @(posedge ck_adc) begin
    top_rst_q <= top_rst;
    if (top_rst === 1'b0 && top_rst_q === 1'b1) begin
      edges_since_release = 0;
      $display("reset released at %0t ps", $time);
    end else if (edges_since_release >= 0) begin
      edges_since_release++;
    end
  end

  // Checked in the middle of the high phase, when every gate output has settled.
  always @(posedge ck_adc) begin
    #(PERIOD / 4.0);
    if (edges_since_release >= 2 * DIV4_CYCLES) begin
      for (int unit = 0; unit < 5; unit++) begin
        if (phase_of[unit] !== phase_of[0] || $isunknown(phase_of[unit])) begin
          $display("FAIL divider %0d phase %b, top %b at %0t ps", unit, phase_of[unit], phase_of[0], $time);
          errors++;
        end
        if (div4_of[unit] !== div4_of[0] || div2_of[unit] !== div2_of[0]) begin
          $display("FAIL divider %0d clocks div2 %b div4 %b against top %b %b at %0t ps",
                   unit, div2_of[unit], div4_of[unit], div2_of[0], div4_of[0], $time);
          errors++;
        end
      end
    end
  end

  // CONTROL OUTPUTS
  always @(posedge ck_adc) begin
    #(PERIOD / 4.0);
    if (edges_since_release >= 0) begin
      if ($isunknown({cfg_in_ready, cfg_out_valid, trim_load, trim_clk, cfg_clk, div_sync})) begin
        $display("FAIL unknown control output at %0t ps: ready %b valid %b load %b trim_clk %b cfg_clk %b div_sync %b",
                 $time, cfg_in_ready, cfg_out_valid, trim_load, trim_clk, cfg_clk, div_sync);
        errors++;
      end
    end
  end

  // SEQUENCE
  int pulse_cycles;

  initial begin
    if (!$value$plusargs("pulse_cycles=%d", pulse_cycles)) begin
      pulse_cycles = 2;
    end
    rst_n = 1'b0;
    repeat (24) @(posedge ck_adc);
    rst_n = 1'b1;
    repeat (80) @(posedge ck_adc);

    // shortest pulse in mid-traffic
    edges_since_release = -1;
    #(PERIOD * 0.3);
    rst_n = 1'b0;
    #(PERIOD * pulse_cycles);
    rst_n = 1'b1;
    repeat (80) @(posedge ck_adc);

    if (edges_since_release < 0) begin
      $display("FAIL no reset release seen after the %0d-cycle pulse", pulse_cycles);
      errors++;
    end
    if (errors == 0) begin
      $display("RESET PHASE PASS");
    end else begin
      $display("RESET PHASE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
