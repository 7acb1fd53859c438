// Reset and divider phase bench: five dividers in step and control outputs known after reset.
`timescale 1ns/1ps
module reset_phase_tb;

  localparam real PERIOD = 0.8889;
  localparam int DIV4_CYCLES = 4;
  localparam int UNITS = 5;
  localparam int AFTER_CYCLES = 64;
  localparam int LONG_RESET_CYCLES = 12;
  localparam logic [31:0] READ_ID = 32'h8800_0000;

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

  // TRAFFIC
  // Samples every cycle, reference words and ID reads on the link. None of it stops
  // for a reset, so each reset lands in mid-traffic.
  bit traffic = 1'b0;

  always @(negedge ck_adc) begin
    for (int word = 0; word < 16; word++) begin
      adc_data[32*word +: 32] = $urandom;
    end
    if (traffic) begin
      ref_valid = $urandom_range(0, 1);
      ref_data = $urandom;
      cfg_in_valid = $urandom_range(0, 3) != 0;
      cfg_in_data = READ_ID;
      cfg_out_ready = $urandom_range(0, 3) != 0;
    end
  end

  // PROBES
  // The netlists keep the divider's registers and gates under their RTL names, each
  // flattened into one escaped name. The registers there have only an inverted output.
`ifdef NETLIST
  `define DIVIDER_PHASE(scope) ~{scope.\u_divider.phase[1]$_DFF_P_ .QN, scope.\u_divider.phase[0]$_DFF_P_ .QN}
  `define DIVIDER_DIV2(scope) scope.\u_divider.u_gate_div2.u_icg .GCLK
  `define DIVIDER_DIV4(scope) scope.\u_divider.u_gate_div4.u_icg .GCLK
  `define PART_RST ~dut.u_part0.\rst$_DFF_P_ .QN
`else
  `define DIVIDER_PHASE(scope) scope.u_divider.phase
  `define DIVIDER_DIV2(scope) scope.u_divider.ck_div2
  `define DIVIDER_DIV4(scope) scope.u_divider.ck_div4
  `define PART_RST dut.u_part0.rst
`endif

  logic [1:0] phase_of [UNITS];
  logic       div4_of [UNITS];
  logic       div2_of [UNITS];
  logic       part_rst;

  assign phase_of[0] = `DIVIDER_PHASE(dut);
  assign phase_of[1] = `DIVIDER_PHASE(dut.u_part0);
  assign phase_of[2] = `DIVIDER_PHASE(dut.u_part1);
  assign phase_of[3] = `DIVIDER_PHASE(dut.u_part2);
  assign phase_of[4] = `DIVIDER_PHASE(dut.u_part3);
  assign div2_of[0] = `DIVIDER_DIV2(dut);
  assign div2_of[1] = `DIVIDER_DIV2(dut.u_part0);
  assign div2_of[2] = `DIVIDER_DIV2(dut.u_part1);
  assign div2_of[3] = `DIVIDER_DIV2(dut.u_part2);
  assign div2_of[4] = `DIVIDER_DIV2(dut.u_part3);
  assign div4_of[0] = `DIVIDER_DIV4(dut);
  assign div4_of[1] = `DIVIDER_DIV4(dut.u_part0);
  assign div4_of[2] = `DIVIDER_DIV4(dut.u_part1);
  assign div4_of[3] = `DIVIDER_DIV4(dut.u_part2);
  assign div4_of[4] = `DIVIDER_DIV4(dut.u_part3);
  assign part_rst = `PART_RST;

  // SAMPLES
  // Taken in the middle of the high phase, when every gate output has settled. A
  // gated clock is high there exactly when its counter has just wrapped, which
  // also checks the polarity of the netlist probes.
  typedef struct {
    int         edge_number;
    logic       pin;
    logic       part_rst;
    bit         phase_good [UNITS];
    bit         clocks_agree;
    bit         clocks_track;
    bit         div4_all_high;
    bit         controls_known;
  } sample_t;

  sample_t samples [$];
  int edge_count = 0;

  always @(posedge ck_adc) begin
    sample_t sample;
    edge_count++;
    sample.edge_number = edge_count;
    sample.pin = rst_n;
    #(PERIOD / 4.0);
    sample.part_rst = part_rst;
    sample.clocks_agree = 1'b1;
    sample.clocks_track = 1'b1;
    sample.div4_all_high = 1'b1;
    for (int unit = 0; unit < UNITS; unit++) begin
      sample.phase_good[unit] = !$isunknown(phase_of[unit]) && phase_of[unit] === phase_of[0];
      if ($isunknown({div4_of[unit], div2_of[unit]}) || div4_of[unit] !== div4_of[0]
          || div2_of[unit] !== div2_of[0]) begin
        sample.clocks_agree = 1'b0;
      end
      if (div4_of[unit] !== (phase_of[unit] == 2'd0) || div2_of[unit] !== !phase_of[unit][0]) begin
        sample.clocks_track = 1'b0;
      end
      if (div4_of[unit] !== 1'b1) begin
        sample.div4_all_high = 1'b0;
      end
    end
    sample.controls_known = !$isunknown({cfg_in_ready, cfg_out_valid, trim_load, trim_clk, cfg_clk,
                                         div_sync});
    samples.push_back(sample);
  end

  // SCENARIO RESULT
  // Cycles count ck_adc edges from the first edge that samples rst_n high. A divider
  // is in phase from the edge after its last unknown or differing sample. Release is
  // where the partitions' reset register clears. It must fall on a ck_div4 edge of
  // all five, and every divider must be in phase within two ck_div4 cycles of it.
  int errors = 0;
  int scenarios = 0;
  string start_state;

  function automatic string padded(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  // "<=" marks a value that held over the whole window, "never" one that never settled
  function automatic string cycle_text(int edge_number, int pin_edge, int first, int last);
    if (edge_number > last) return "never";
    if (edge_number <= first) return $sformatf("<=%0d", edge_number - pin_edge);
    return $sformatf("%0d", edge_number - pin_edge);
  endfunction

  task automatic close_scenario(string name);
    int pin_edge = -1;
    int release_edge = -1;
    int settled [UNITS];
    int clocks_settled;
    int tracking_from;
    int shared_edge = -1;
    int first;
    int last;
    int limit;
    int unknown_controls = 0;
    string line;

    scenarios++;
    first = samples[0].edge_number;
    last = samples[$].edge_number;
    for (int index = 1; index < samples.size(); index++) begin
      if (pin_edge < 0 && samples[index].pin === 1'b1 && samples[index - 1].pin !== 1'b1) begin
        pin_edge = samples[index].edge_number;
      end
      if (pin_edge >= 0 && release_edge < 0 && samples[index].part_rst === 1'b0
          && samples[index - 1].part_rst === 1'b1) begin
        release_edge = samples[index].edge_number;
      end
    end

    clocks_settled = first;
    tracking_from = first;
    foreach (settled[unit]) settled[unit] = first;
    foreach (samples[index]) begin
      for (int unit = 0; unit < UNITS; unit++) begin
        if (!samples[index].phase_good[unit]) settled[unit] = samples[index].edge_number + 1;
      end
      if (!samples[index].clocks_agree) clocks_settled = samples[index].edge_number + 1;
      if (!samples[index].clocks_track) tracking_from = samples[index].edge_number + 1;
      if (samples[index].edge_number >= (release_edge < 0 ? pin_edge : release_edge)
          && !samples[index].controls_known) begin
        unknown_controls++;
      end
    end
    foreach (samples[index]) begin
      if (shared_edge < 0 && samples[index].edge_number >= pin_edge
          && samples[index].edge_number >= clocks_settled && samples[index].div4_all_high) begin
        shared_edge = samples[index].edge_number;
      end
    end

    line = $sformatf("SCENARIO %s start %s release %s phase", padded(name, 18), padded(start_state, 10),
                     release_edge < 0 ? "none" : $sformatf("%0d", release_edge - pin_edge));
    for (int unit = 0; unit < UNITS; unit++) begin
      line = {line, " ", cycle_text(settled[unit], pin_edge, first, last)};
    end
    line = {line, " clocks ", cycle_text(clocks_settled, pin_edge, first, last), " div4 ",
            shared_edge < 0 ? "none" : $sformatf("%0d", shared_edge - pin_edge)};
    $display("%s", line);

    if (pin_edge < 0 || release_edge < 0) begin
      $display("FAIL %s: no reset release seen", name);
      errors++;
    end
    limit = release_edge < 0 ? last : release_edge + 2 * DIV4_CYCLES;
    for (int unit = 0; unit < UNITS; unit++) begin
      if (settled[unit] > limit) begin
        $display("FAIL %s: divider %0d in phase at cycle %s, limit %0d", name, unit,
                 cycle_text(settled[unit], pin_edge, first, last), limit - pin_edge);
        errors++;
      end
    end
    if (clocks_settled > limit || shared_edge < 0) begin
      $display("FAIL %s: divided clocks apart until cycle %s, limit %0d", name,
               cycle_text(clocks_settled, pin_edge, first, last), limit - pin_edge);
      errors++;
    end
    foreach (samples[index]) begin
      if (samples[index].edge_number == release_edge && !samples[index].div4_all_high) begin
        $display("FAIL %s: release off the shared ck_div4 edge", name);
        errors++;
      end
    end
    if (tracking_from > limit) begin
      $display("FAIL %s: a gated clock off its counter until cycle %s, limit %0d", name,
               cycle_text(tracking_from, pin_edge, first, last), limit - pin_edge);
      errors++;
    end
    if (unknown_controls > 0) begin
      $display("FAIL %s: a control output unknown in %0d cycles after reset", name,
               unknown_controls);
      errors++;
    end
    samples.delete();
  endtask

  // SEQUENCE
  // Power-up with rst_n low, released at a point of the ck_adc phase given in cycles.
  // Then long resets in mid-traffic released at four points, and shortest pulses.
  real release_at;
  real pulse_at;
  int pulse_cycles;
  real long_release [4] = '{0.1, 1.35, 2.6, 3.85};

  task automatic wait_cycles(real cycles);
    #(PERIOD * cycles);
  endtask

  initial begin
    if (!$value$plusargs("release_at=%f", release_at)) release_at = 0.1;
    if (!$value$plusargs("pulse_at=%f", pulse_at)) pulse_at = 0.3;
    if (!$value$plusargs("pulse_cycles=%d", pulse_cycles)) pulse_cycles = 2;
    if (!$value$plusargs("start=%s", start_state)) start_state = "unknown";

    rst_n = 1'b0;
    repeat (24) @(posedge ck_adc);
    wait_cycles(release_at);
    rst_n = 1'b1;
    traffic = 1'b1;
    repeat (AFTER_CYCLES) @(posedge ck_adc);
    close_scenario($sformatf("power-up@%.2f", release_at));

    foreach (long_release[point]) begin
      wait_cycles(0.45);
      rst_n = 1'b0;
      repeat (LONG_RESET_CYCLES) @(posedge ck_adc);
      wait_cycles(long_release[point]);
      rst_n = 1'b1;
      repeat (AFTER_CYCLES) @(posedge ck_adc);
      close_scenario($sformatf("long-reset@%.2f", long_release[point]));
    end

    for (int point = 0; point < 2; point++) begin
      wait_cycles(pulse_at + 0.5 * point);
      rst_n = 1'b0;
      wait_cycles(pulse_cycles);
      rst_n = 1'b1;
      repeat (AFTER_CYCLES) @(posedge ck_adc);
      close_scenario($sformatf("pulse%0d@%.2f", pulse_cycles, pulse_at + 0.5 * point));
    end

    $display("%0d scenarios", scenarios);
    if (errors == 0) begin
      $display("RESET PHASE PASS");
    end else begin
      $display("RESET PHASE FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
