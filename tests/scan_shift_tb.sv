// Scan shift bench: a random pattern flushed through every chain of the stitched netlist.
`timescale 1ns/1ps
module scan_shift_tb;

  `include "scan_chains.svh"

  localparam real SCAN_PERIOD = 10.0;
  function automatic int longest_chain();
    int longest = 0;
    foreach (CHAIN_LENGTH[chain]) longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    return longest;
  endfunction

  localparam int CYCLES = 2 * longest_chain() + 16;

  logic          ck_adc = 1'b0;
  logic          ck_scan = 1'b0;
  logic          rst_n = 1'b1;
  logic          test_mode = 1'b1;
  logic          scan_en = 1'b1;
  logic [35:0]   scan_in = '0;
  logic [35:0]   scan_out;
  logic [511:0]  adc_data = '0;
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
  logic          cfg_out_ready = 1'b0;
  logic [31:0]   cfg_out_data;

  adccal_top dut (.*);

  int errors = 0;
  logic [35:0] pattern [CYCLES];

  // OUTPUTS TO THE ADC AND THE LINK PARTNER
  // trim_clk, trim_load and cfg_clk must stay low for as long as test_mode is 1,
  // checked on every change after the inputs have settled at time zero.
  logic held_low_checked = 1'b0;

  always @(trim_clk or trim_load or cfg_clk or held_low_checked) begin
    if (held_low_checked && (trim_clk !== 1'b0 || trim_load !== 4'b0 || cfg_clk !== 1'b0)) begin
      errors++;
      $display("ERROR %0t ps: trim_clk %b trim_load %b cfg_clk %b in shift", $time, trim_clk, trim_load,
               cfg_clk);
    end
  end

  // CHAINS FROM THE NETLIST
  initial begin
    automatic int flops = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      flops += CHAIN_LENGTH[chain];
      if (CHAIN_SOURCE[chain] != chain) begin
        errors++;
        $display("ERROR chain %0d: scan_out[%0d] is not reached from scan_in[%0d]", chain, chain, chain);
      end
    end
    if (flops != SCAN_FLOPS) begin
      errors++;
      $display("ERROR %0d scan flops in the netlist, %0d of them on chains", SCAN_FLOPS, flops);
    end
  end

  // FLUSH
  // A chain of length L with an odd number of inversions shows each bit inverted L cycles
  // after it entered. Inputs change at the falling edge and outputs are read there too.
  initial begin
    int mismatches [CHAIN_COUNT];
    logic expected;

    #1 held_low_checked = 1'b1;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      mismatches[chain] = 0;
    end

    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      #(SCAN_PERIOD / 2.0);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          expected = pattern[cycle - CHAIN_LENGTH[chain]][chain] ^ CHAIN_INVERTS[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              $display("ERROR chain %0d: scan_out %b, expected %b at shift %0d", chain, scan_out[chain],
                       expected, cycle);
            end
            mismatches[chain]++;
          end
        end
      end
      scan_in = {$urandom, $urandom};
      pattern[cycle] = scan_in;
      ck_scan = 1'b0;
      #(SCAN_PERIOD / 2.0);
      ck_scan = 1'b1;
    end

    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      errors += mismatches[chain];
      $display("chain %2d: %3d flops, %s, %0d of %0d bits wrong", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "non-inverting", mismatches[chain],
               CYCLES - CHAIN_LENGTH[chain]);
    end
    $display("%0d chains, %0d scan flops, %0d shift cycles", CHAIN_COUNT, SCAN_FLOPS, CYCLES);
    if (errors == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
