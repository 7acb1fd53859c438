// Reset after test mode with the phase counters set out of step with the master counter.
`timescale 1ns/1ps
module reset_offsets_tb;

  localparam real PERIOD = 0.8889;
  localparam int UNITS = 5;
  localparam int TRAFFIC_CYCLES = 12;                // until the start state's master clear has reached the dividers
  localparam int RESET_ENTRY = 3;                    // ck_adc edges from rst_n falling to the internal reset
  localparam int AFTER_CYCLES = 32;
  localparam int RESPONSE_LIMIT = 8;                 // ck_div4 cycles, request to response
  localparam int LOAD_HOLD_EDGES = 5;                // ck_adc edges before rst_n falls that load trim_load 1
  localparam int FRAME_WAIT = 120;
  localparam int WATCHDOG_CYCLES = 600;              // besides the two resets
  localparam longint NEVER = 64'sh3fff_ffff_ffff_ffff;
  localparam logic [31:0] READ_ID = 32'h8800_0000;
  localparam logic [31:0] ID_RESPONSE = 32'h8800_ac03;

  logic          ck_adc = 1'b0;
  logic          ck_scan = 1'b0;
  logic          rst_n = 1'b1;
  logic          test_mode = 1'b1;
  logic          scan_en = 1'b0;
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
  logic          cfg_out_ready = 1'b1;
  logic [31:0]   cfg_out_data;

  adccal_top dut (.*);

  // CLOCK
  // ck_adc stands still until test mode ends, so the registers keep their start state.
  bit clock_run = 1'b0;

  initial begin
    forever #(PERIOD / 2.0) ck_adc = clock_run ? ~ck_adc : 1'b0;
  end

  // TRAFFIC
  // Samples, reference words and ID reads in mid-traffic. Before rst_n rises the link
  // is held with one ID read, which must be taken in the first cycle after reset.
  bit traffic = 1'b0;
  bit link_held = 1'b0;

  always @(negedge ck_adc) begin
    for (int word = 0; word < 16; word++) begin
      adc_data[32*word +: 32] = $urandom;
    end
    if (traffic) begin
      ref_valid = $urandom_range(0, 1);
      ref_data = $urandom;
    end
    if (traffic && !link_held) begin
      cfg_in_valid = $urandom_range(0, 3) != 0;
      cfg_in_data = READ_ID;
      cfg_out_ready = $urandom_range(0, 3) != 0;
    end
  end

  // PROBES
  // The netlists keep these registers under their RTL names, each flattened into one
  // escaped name, and the flops there have only an inverted output.
`ifdef NETLIST
  `define MASTER_PHASE ~{dut.\u_reset_phase.master_phase[1]$_DFF_P_ .QN, dut.\u_reset_phase.master_phase[0]$_DFF_P_ .QN}
  `define DIVIDER_PHASE(scope) ~{scope.\u_divider.phase[1]$_DFF_P_ .QN, scope.\u_divider.phase[0]$_DFF_P_ .QN}
`else
  `define MASTER_PHASE dut.u_reset_phase.master_phase
  `define DIVIDER_PHASE(scope) scope.u_divider.phase
`endif

  logic [1:0] master_phase;
  logic [1:0] phase_of [UNITS];

  assign master_phase = `MASTER_PHASE;
  assign phase_of[0] = `DIVIDER_PHASE(dut);
  assign phase_of[1] = `DIVIDER_PHASE(dut.u_part0);
  assign phase_of[2] = `DIVIDER_PHASE(dut.u_part1);
  assign phase_of[3] = `DIVIDER_PHASE(dut.u_part2);
  assign phase_of[4] = `DIVIDER_PHASE(dut.u_part3);

  // SETTING THE COUNTERS
  // RTL registers are forced and released between two edges and keep the value. A
  // netlist flop holds its state inside the cell model, so its D is forced for exactly
  // one edge instead. The D net also feeds other logic, so the force goes on the
  // model's own copy of D and leaves that logic alone. With SE low the flop takes
  // QN = ~D, so the register's value after the edge is D. The sync_phase registers
  // are cleared in the same step, so that no pulse is in flight and each divider
  // meets the master's phase only at the master's next pulse.
  logic [1:0] master_value;
  logic [1:0] divider_value [UNITS];
  real fall_at;

  task automatic set_counters();
`ifdef NETLIST
    @(negedge ck_adc);
    force dut.\u_reset_phase.master_phase[0]$_DFF_P_ .delayed_D = master_value[0];
    force dut.\u_reset_phase.master_phase[1]$_DFF_P_ .delayed_D = master_value[1];
    force dut.\u_divider.phase[0]$_DFF_P_ .delayed_D = divider_value[0][0];
    force dut.\u_divider.phase[1]$_DFF_P_ .delayed_D = divider_value[0][1];
    force dut.u_part0.\u_divider.phase[0]$_DFF_P_ .delayed_D = divider_value[1][0];
    force dut.u_part0.\u_divider.phase[1]$_DFF_P_ .delayed_D = divider_value[1][1];
    force dut.u_part1.\u_divider.phase[0]$_DFF_P_ .delayed_D = divider_value[2][0];
    force dut.u_part1.\u_divider.phase[1]$_DFF_P_ .delayed_D = divider_value[2][1];
    force dut.u_part2.\u_divider.phase[0]$_DFF_P_ .delayed_D = divider_value[3][0];
    force dut.u_part2.\u_divider.phase[1]$_DFF_P_ .delayed_D = divider_value[3][1];
    force dut.u_part3.\u_divider.phase[0]$_DFF_P_ .delayed_D = divider_value[4][0];
    force dut.u_part3.\u_divider.phase[1]$_DFF_P_ .delayed_D = divider_value[4][1];
    force dut.\u_reset_phase.sync_phase$_DFF_P_ .delayed_D = 1'b0;
    force dut.\u_reset_phase.local_sync_phase$_DFF_P_ .delayed_D = 1'b0;
    force dut.u_part0.\sync_phase_q$_DFF_P_ .delayed_D = 1'b0;
    force dut.u_part1.\sync_phase_q$_DFF_P_ .delayed_D = 1'b0;
    force dut.u_part2.\sync_phase_q$_DFF_P_ .delayed_D = 1'b0;
    force dut.u_part3.\sync_phase_q$_DFF_P_ .delayed_D = 1'b0;
    @(posedge ck_adc);
    #(PERIOD * fall_at / 2.0);
    release dut.\u_reset_phase.master_phase[0]$_DFF_P_ .delayed_D;
    release dut.\u_reset_phase.master_phase[1]$_DFF_P_ .delayed_D;
    release dut.\u_divider.phase[0]$_DFF_P_ .delayed_D;
    release dut.\u_divider.phase[1]$_DFF_P_ .delayed_D;
    release dut.u_part0.\u_divider.phase[0]$_DFF_P_ .delayed_D;
    release dut.u_part0.\u_divider.phase[1]$_DFF_P_ .delayed_D;
    release dut.u_part1.\u_divider.phase[0]$_DFF_P_ .delayed_D;
    release dut.u_part1.\u_divider.phase[1]$_DFF_P_ .delayed_D;
    release dut.u_part2.\u_divider.phase[0]$_DFF_P_ .delayed_D;
    release dut.u_part2.\u_divider.phase[1]$_DFF_P_ .delayed_D;
    release dut.u_part3.\u_divider.phase[0]$_DFF_P_ .delayed_D;
    release dut.u_part3.\u_divider.phase[1]$_DFF_P_ .delayed_D;
    release dut.\u_reset_phase.sync_phase$_DFF_P_ .delayed_D;
    release dut.\u_reset_phase.local_sync_phase$_DFF_P_ .delayed_D;
    release dut.u_part0.\sync_phase_q$_DFF_P_ .delayed_D;
    release dut.u_part1.\sync_phase_q$_DFF_P_ .delayed_D;
    release dut.u_part2.\sync_phase_q$_DFF_P_ .delayed_D;
    release dut.u_part3.\sync_phase_q$_DFF_P_ .delayed_D;
`else
    @(posedge ck_adc);
    #(PERIOD * fall_at / 2.0);
    force dut.u_reset_phase.master_phase = master_value;
    release dut.u_reset_phase.master_phase;
    force dut.u_divider.phase = divider_value[0];
    release dut.u_divider.phase;
    force dut.u_part0.u_divider.phase = divider_value[1];
    release dut.u_part0.u_divider.phase;
    force dut.u_part1.u_divider.phase = divider_value[2];
    release dut.u_part1.u_divider.phase;
    force dut.u_part2.u_divider.phase = divider_value[3];
    release dut.u_part2.u_divider.phase;
    force dut.u_part3.u_divider.phase = divider_value[4];
    release dut.u_part3.u_divider.phase;
    force dut.u_reset_phase.sync_phase = 1'b0;
    release dut.u_reset_phase.sync_phase;
    force dut.u_reset_phase.local_sync_phase = 1'b0;
    release dut.u_reset_phase.local_sync_phase;
    force dut.u_part0.sync_phase_q = 1'b0;
    release dut.u_part0.sync_phase_q;
    force dut.u_part1.sync_phase_q = 1'b0;
    release dut.u_part1.sync_phase_q;
    force dut.u_part2.sync_phase_q = 1'b0;
    release dut.u_part2.sync_phase_q;
    force dut.u_part3.sync_phase_q = 1'b0;
    release dut.u_part3.sync_phase_q;
`endif
  endtask

  // TRIM LOADS AT THE FALL
  // Scan data can leave the trim writer's load registers high when rst_n falls. They
  // are held at 1 over the last ck_div4 edges before the fall, the RTL ones by a force
  // and the netlist ones through D as above.
  task automatic hold_trim_loads();
`ifdef NETLIST
    force dut.\u_trim_writer.rst_n$_DFF_P_ .delayed_D = 1'b1;
    force dut.\u_trim_writer.g_lane[0].u_lane.trim_load$_DFF_P_ .delayed_D = 1'b1;
    force dut.\u_trim_writer.g_lane[1].u_lane.trim_load$_DFF_P_ .delayed_D = 1'b1;
    force dut.\u_trim_writer.g_lane[2].u_lane.trim_load$_DFF_P_ .delayed_D = 1'b1;
    force dut.\u_trim_writer.g_lane[3].u_lane.trim_load$_DFF_P_ .delayed_D = 1'b1;
`else
    force dut.u_trim_writer.rst_n = 1'b1;
    force dut.u_trim_writer.g_lane[0].u_lane.trim_load = 1'b1;
    force dut.u_trim_writer.g_lane[1].u_lane.trim_load = 1'b1;
    force dut.u_trim_writer.g_lane[2].u_lane.trim_load = 1'b1;
    force dut.u_trim_writer.g_lane[3].u_lane.trim_load = 1'b1;
`endif
  endtask

  task automatic release_trim_loads();
`ifdef NETLIST
    release dut.\u_trim_writer.rst_n$_DFF_P_ .delayed_D;
    release dut.\u_trim_writer.g_lane[0].u_lane.trim_load$_DFF_P_ .delayed_D;
    release dut.\u_trim_writer.g_lane[1].u_lane.trim_load$_DFF_P_ .delayed_D;
    release dut.\u_trim_writer.g_lane[2].u_lane.trim_load$_DFF_P_ .delayed_D;
    release dut.\u_trim_writer.g_lane[3].u_lane.trim_load$_DFF_P_ .delayed_D;
`else
    release dut.u_trim_writer.rst_n;
    release dut.u_trim_writer.g_lane[0].u_lane.trim_load;
    release dut.u_trim_writer.g_lane[1].u_lane.trim_load;
    release dut.u_trim_writer.g_lane[2].u_lane.trim_load;
    release dut.u_trim_writer.g_lane[3].u_lane.trim_load;
`endif
  endtask

  // RESULTS
  int errors = 0;
  longint edge_index = 0;

  function automatic void fail(string message);
    errors++;
    if (errors <= 20) begin
      $display("FAIL edge %0d: %s", edge_index, message);
    end
    if (errors == 20) begin
      $display("further errors are counted only");
    end
  endfunction

  // PHASE FROM DIV_SYNC
  // As the main bench does after test mode, the phase is unknown until the first
  // div_sync after rst_n falls, and div_sync sets it again at every pulse in reset.
  int phase = 0;
  bit phase_locked = 1'b0;
  bit watching = 1'b0;
  bit reset_window = 1'b0;

  function automatic void track_phase();
    bit sync_high;
    sync_high = div_sync === 1'b1;
    if (phase_locked) begin
      phase = (phase + 1) % 4;
    end
    if (!phase_locked || reset_window) begin
      if (sync_high) begin
        phase = 0;
        phase_locked = 1'b1;
      end
      return;
    end
    if ($isunknown(div_sync)) begin
      fail("div_sync unknown");
    end else if (sync_high != (phase == 0)) begin
      fail($sformatf("div_sync %0b in phase %0d", div_sync, phase));
    end
  endfunction

  // RESET RULES
  // Both rules of the main bench are judged at every edge. The chosen one counts as
  // errors, the other is only reported.
  typedef enum int {POWERUP, LATER} rule_t;

  rule_t rule;
  longint reset_fall_edge = NEVER;
  longint reset_rise_edge = NEVER;
  longint reset_end_edge = NEVER;
  longint first_breach [2] = '{NEVER, NEVER};
  string first_message [2] = '{"", ""};

  function automatic string rule_name(rule_t which);
    return which == POWERUP ? "powerup" : "later";
  endfunction

  function automatic bit reset_in_force(rule_t which);
    longint entry;
    entry = which == POWERUP ? RESET_ENTRY + 4 : RESET_ENTRY;
    return phase_locked && edge_index - phase >= reset_fall_edge + entry;
  endfunction

  function automatic void breach(rule_t which, string message);
    if (first_breach[which] == NEVER) begin
      first_breach[which] = edge_index;
      first_message[which] = message;
    end
    if (which == rule) begin
      fail(message);
    end
  endfunction

  function automatic void judge_rule(rule_t which);
    bit phase_unknown;
    phase_unknown = which == POWERUP;
    if (edge_index >= reset_fall_edge + 8 && edge_index <= reset_rise_edge + 8
        && (!phase_unknown || reset_in_force(which))) begin
      if (cfg_in_ready !== 1'b0) breach(which, "cfg_in_ready not 0 in reset");
      if (cfg_out_valid !== 1'b0) breach(which, "cfg_out_valid not 0 in reset");
    end
    if (reset_in_force(which) && edge_index <= reset_rise_edge + 8 && trim_load !== 4'b0000) begin
      breach(which, $sformatf("trim_load %b in reset, in the ck_div4 cycle from %0d edges after rst_n fell",
                              trim_load, edge_index - phase - reset_fall_edge));
    end
  endfunction

  // RESET END
  // Reset ends at the first ck_div4 edge after rst_n rises where cfg_in_ready is 1.
  function automatic void watch_reset();
    if (!reset_window) return;
    judge_rule(POWERUP);
    judge_rule(LATER);
    if (rst_n !== 1'b1 || reset_rise_edge == NEVER || edge_index <= reset_rise_edge) return;
    if (phase_locked && phase == 0 && cfg_in_ready === 1'b1) begin
      reset_window = 1'b0;
      reset_end_edge = edge_index;
      if (edge_index - reset_rise_edge < 8) begin
        fail($sformatf("reset ended %0d edges after rst_n rose", edge_index - reset_rise_edge));
      end
    end else if (edge_index > reset_rise_edge + 24) begin
      fail("reset not over 24 ck_adc cycles after rst_n rose");
      reset_window = 1'b0;
      reset_end_edge = edge_index;
    end
  endfunction

  // AFTER RESET
  // The held ID read is taken at the ck_div4 edge that closes the first cycle after
  // reset, and exactly one response follows, within the response limit.
  longint request_edge = NEVER;
  int responses = 0;
  bit access_good = 1'b0;

  function automatic void check_after_reset();
    bit phases_good;
    if (reset_end_edge == NEVER || edge_index > reset_end_edge + AFTER_CYCLES) return;

    // phases
    phases_good = !$isunknown(phase_of[0]);
    for (int unit = 1; unit < UNITS; unit++) begin
      if ($isunknown(phase_of[unit]) || phase_of[unit] !== phase_of[0]) phases_good = 1'b0;
    end
    if (!phases_good) begin
      fail($sformatf("divider phases %0d %0d %0d %0d %0d, %0d edges after reset ended", phase_of[0], phase_of[1],
                     phase_of[2], phase_of[3], phase_of[4], edge_index - reset_end_edge));
    end

    // control outputs
    if ($isunknown({cfg_in_ready, cfg_out_valid, trim_load, trim_clk, cfg_clk, div_sync})) begin
      fail($sformatf("control output unknown %0d edges after reset ended", edge_index - reset_end_edge));
    end

    // first access
    if (phase != 0) return;
    if (edge_index == reset_end_edge) begin
      if (cfg_in_valid !== 1'b1 || cfg_in_ready !== 1'b1) begin
        fail("held ID read not offered in the first cycle after reset");
      end
      request_edge = reset_end_edge + 4;
    end
    if (edge_index == request_edge) begin
      cfg_in_valid = 1'b0;
    end
    if (cfg_out_valid === 1'b1) begin
      responses++;
      if (edge_index < request_edge) begin
        fail("response before the first request after reset");
      end else if (responses == 1) begin
        access_good = 1'b1;
        if (cfg_out_data !== ID_RESPONSE) begin
          fail($sformatf("ID read returned %h, expected %h", cfg_out_data, ID_RESPONSE));
          access_good = 1'b0;
        end
        if (edge_index - request_edge > 4 * RESPONSE_LIMIT) begin
          fail($sformatf("ID response %0d ck_div4 cycles after its request", (edge_index - request_edge) / 4));
          access_good = 1'b0;
        end
      end else begin
        fail($sformatf("response %0d after reset, one expected", responses));
      end
    end
  endfunction

  // ONE STEP A QUARTER PERIOD AFTER EACH EDGE
  bit load_watch = 1'b0;
  bit load_seen = 1'b0;

  always @(posedge ck_adc) begin
    edge_index++;
    #(PERIOD / 4.0);
    if (load_watch && trim_load !== 4'b0000) begin
      load_seen = 1'b1;
    end
    if (watching) begin
      track_phase();
      watch_reset();
      check_after_reset();
    end
  end

  // RUN RESULT
  int offset [UNITS];
  int low_cycles;
  bit frames;
  string offsets_text;
  bit finished = 1'b0;

  function automatic string edge_text(longint edge_number, longint base, string base_name);
    if (edge_number == NEVER) return "none";
    return $sformatf("%s+%0d", base_name, edge_number - base);
  endfunction

  function automatic string rule_summary(rule_t which);
    if (first_breach[which] == NEVER) return "none";
    return $sformatf("%s (%s)", edge_text(first_breach[which], reset_fall_edge, "fall"), first_message[which]);
  endfunction

  task automatic finish_run();
    rule_t other;
    if (finished) return;
    finished = 1'b1;
    other = rule == POWERUP ? LATER : POWERUP;
    if (reset_end_edge == NEVER) begin
      fail("reset never ended");
    end else if (!access_good) begin
      fail("no good response to the ID read held over reset");
    end
    $display("OFFSETS %s rule %s start %s fall edge %0d broken %s end %s access %s %s",
             offsets_text, rule_name(rule), frames ? "frames" : "random", reset_fall_edge, rule_summary(rule),
             edge_text(reset_end_edge, reset_rise_edge, "rise"), access_good ? "good" : "bad",
             errors == 0 ? "pass" : "fail");
    $display("OTHER rule %s would %s, broken %s", rule_name(other),
             first_breach[other] == NEVER ? "pass" : "fail", rule_summary(other));
    if (errors == 0) begin
      $display("RESET OFFSETS PASS");
    end else begin
      $display("RESET OFFSETS FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  task automatic watchdog();
    #(PERIOD * (WATCHDOG_CYCLES + 2 * low_cycles));
    fail("watchdog: run did not finish");
    finish_run();
  endtask

  // SEQUENCE
  initial begin
    string rule_text;
    int fields;
    bit settings_good;
    int seen [UNITS];

    // The start state and the set below move corr_data off its ck_div2 edges, as scan
    // data would, so the design's own assertions are off until the reset ends.
    $assertoff(0, dut);

    // settings
    if (!$value$plusargs("offsets=%s", offsets_text)) offsets_text = "0,0,0,0,0";
    fields = $sscanf(offsets_text, "%d,%d,%d,%d,%d", offset[0], offset[1], offset[2], offset[3], offset[4]);
    if (!$value$plusargs("rule=%s", rule_text)) rule_text = "powerup";
    if (!$value$plusargs("fall_at=%f", fall_at)) fall_at = 0.3;
    if (!$value$plusargs("low_cycles=%d", low_cycles)) low_cycles = 8;
    frames = $test$plusargs("frames");
    rule = rule_text == "later" ? LATER : POWERUP;
    settings_good = fields == UNITS && rule_text == rule_name(rule) && fall_at > 0.0 && fall_at < 1.0 && low_cycles >= 2;
    foreach (offset[unit]) begin
      if (offset[unit] < 0 || offset[unit] > 3) settings_good = 1'b0;
    end
    if (!settings_good) begin
      fail($sformatf("bad settings: offsets %s rule %s fall_at %.2f low_cycles %0d", offsets_text, rule_text, fall_at,
                     low_cycles));
      finish_run();
    end

    // watchdog
    fork
      watchdog();
    join_none

    // trim frames on the wire
    // After a power-up reset every trim is sent as 0, so frames are on the wire when
    // test mode starts. The registers keep that state through test mode, which is one
    // possible scan state. A reset longer than a frame of 40 ck_adc edges then covers
    // the load of the frame on the wire, whatever its phase.
    if (frames) begin
      test_mode = 1'b0;
      rst_n = 1'b0;
      clock_run = 1'b1;
      traffic = 1'b1;
      repeat (low_cycles) @(posedge ck_adc);
      #(PERIOD * fall_at);
      rst_n = 1'b1;
      repeat (24) @(posedge ck_adc);
      load_watch = 1'b1;
      for (int cycle = 0; cycle < FRAME_WAIT && !load_seen; cycle++) begin
        @(posedge ck_adc);
      end
      #(PERIOD * 0.3);
      if (!load_seen) begin
        fail("no trim frame after the power-up reset");
        finish_run();
      end
      clock_run = 1'b0;
      test_mode = 1'b1;
    end

    // end of test mode
    #(2.0 * PERIOD);
    test_mode = 1'b0;
    #(2.0 * PERIOD);
    clock_run = 1'b1;
    traffic = 1'b1;
    repeat (TRAFFIC_CYCLES) @(posedge ck_adc);
    #(PERIOD * 0.1);

    // trim loads high
    hold_trim_loads();
    repeat (LOAD_HOLD_EDGES - 1) @(posedge ck_adc);

    // counters out of step, at the last edge before the fall
    master_value = $urandom_range(0, 3);
    for (int unit = 0; unit < UNITS; unit++) begin
      divider_value[unit] = master_value - offset[unit];
    end
    set_counters();
    #(PERIOD * fall_at / 2.0);
    if (trim_load !== 4'b1111) begin
      fail($sformatf("trim_load %b at the fall of rst_n, 1111 asked", trim_load));
    end
    for (int unit = 0; unit < UNITS; unit++) begin
      seen[unit] = int'(2'(master_phase - phase_of[unit]));
      if ($isunknown({master_phase, phase_of[unit]}) || seen[unit] != offset[unit]) begin
        fail($sformatf("unit %0d offset %0d at the fall of rst_n, %0d asked", unit, seen[unit], offset[unit]));
      end
    end
    $display("SET master %0d dividers %0d %0d %0d %0d %0d, offsets at the fall %0d,%0d,%0d,%0d,%0d", master_phase,
             phase_of[0], phase_of[1], phase_of[2], phase_of[3], phase_of[4], seen[0], seen[1], seen[2], seen[3],
             seen[4]);

    // reset
    rst_n = 1'b0;
    release_trim_loads();
    reset_fall_edge = edge_index;
    watching = 1'b1;
    reset_window = 1'b1;
    #(PERIOD * (low_cycles - 1));
    link_held = 1'b1;
    cfg_in_valid = 1'b1;
    cfg_in_data = READ_ID;
    cfg_out_ready = 1'b1;
    #(PERIOD);
    rst_n = 1'b1;
    reset_rise_edge = edge_index;

    // after reset
    wait (reset_end_edge != NEVER);
    $asserton(0, dut);
    repeat (AFTER_CYCLES + 1) @(posedge ck_adc);
    #(PERIOD / 2.0);
    finish_run();
  end

endmodule
