--- a/tb/adccal_tb.sv
+++ b/tb/adccal_tb.sv
@@ -127,6 +127,7 @@
   real adc_noise = 1.0;
   int adc_history[HISTORY][CHANNELS];
   int shift_input[CHANNELS];              // steady samples while ck_scan clocks the design
+  bit adc_steady[CHANNELS] = '{default: 0};  // sample held at the offset, without tones or noise
 
   // Tone phasors of every sub-converter, turned once a cycle and recomputed exactly now and then.
   real phasor_cos[CHANNELS][TONES];
@@ -221,6 +222,18 @@
   int bus_write_groups[$];
   int meet_drops = 0;
   bit delay_checks = 0;                  // the measured delays must repeat
+  typedef struct {
+    longint capture;
+    longint instant;                     // sample the word is set against, -1 for the word's own
+    longint other;                       // with a second sample, the word lies midway between the two
+    int delta;                           // error against the one sample
+    bit choice;                          // the model leaves the word to the test, which reads what it did
+    bit equal;                           // both samples were equal, so no use of the word shows
+    int position;
+    int data;
+  } directed_t;
+  directed_t directed[$];
+  bit lane_unsure[CHANNELS] = '{default: 0};  // dsp_data of the lane is not judged until its choice is read
 
   // TRIM WRITER MODEL
   int trim_want[CHANNELS];
@@ -312,6 +325,7 @@
   logic [31:0] first_request_word;
   int first_request_identity = -1;
   logic [31:0] answer_log[int];           // response words by request identity
+  longint answer_valid[int];              // and the edge ending the first cycle each was valid
   bit model_cfg_err = 0;                  // STATUS.CFG_ERR from release 2.1 on
 
   // SEQUENCE HELPERS
@@ -520,6 +534,8 @@
 
   function automatic int adc_sample(longint cycle, int position);
     real value;
+    if (adc_steady[position])
+      return clamp(round_real(adc_offset[position]), SAMPLE_MIN, SAMPLE_MAX);
     if (overload_level > 0.0) begin
       value = analog_input(sample_instant(cycle, position));
     end else begin
@@ -616,6 +632,7 @@
     int predicted;
     bit first;
     bit quiet;
+    int index;
     capture = edge_index + 1;
     ref_valid = 1'b0;
     ref_first = random_next() % 2;
@@ -634,6 +651,11 @@
         predicted = y_history[instant % HISTORY][reference_position];
       word = 4 * predicted;
     end
+    index = directed_find(capture);
+    if (index >= 0) begin
+      word = directed_data(index, reference_position, instant);
+      quiet = 0;
+    end
     ref_valid = 1'b1;
     ref_first = first;
     ref_data = word[9:0];
@@ -684,6 +706,8 @@
       model_position = (model_position + 1) % 64;
       model_instant += model_position == 0 ? 17 : 16;
     end
+    if (directed_choice(capture))
+      return;
     used = !model_freeze && model_first_seen && capture - model_first_edge > model_latency + 12;
     word.edge_number = capture;
     word.position = model_position;
@@ -701,12 +725,25 @@
     return y_cycle[cycle % HISTORY] == cycle;
   endfunction
 
-  function automatic void model_step();
-    word_t word;
+  // Signs of a word against the corrected samples of one instant, 0 while they are not all seen
+  function automatic bit instant_signs(int position, longint instant, int data, output signs_t signs);
     longint last_cycle;
     int earlier;
     int sample;
     int later;
+    last_cycle = position == 63 ? instant + 1 : instant;
+    if (!sample_known(instant) || !sample_known(last_cycle) || (position == 0 && !sample_known(instant - 1)))
+      return 0;
+    sample = y_history[instant % HISTORY][position];
+    earlier = position == 0 ? y_history[(instant - 1) % HISTORY][63] : y_history[instant % HISTORY][position - 1];
+    later = position == 63 ? y_history[(instant + 1) % HISTORY][0] : y_history[instant % HISTORY][position + 1];
+    signs = form_signs(data, earlier, sample, later);
+    return 1;
+  endfunction
+
+  function automatic void model_step();
+    word_t word;
+    longint last_cycle;
     signs_t signs;
     while (word_queue.size() > 0) begin
       word = word_queue[0];
@@ -714,15 +751,11 @@
       if (edge_index < last_cycle + 8 || edge_index < word.hold_until)
         return;
       void'(word_queue.pop_front());
-      if (!sample_known(word.instant) || !sample_known(last_cycle) || (word.position == 0 && !sample_known(word.instant - 1))) begin
+      if (!instant_signs(word.position, word.instant, word.data, signs)) begin
         if (!word.ambiguous)
           fail($sformatf("bench: samples of cycle %0d not observed for a used word", word.instant));
         continue;
       end
-      sample = y_history[word.instant % HISTORY][word.position];
-      earlier = word.position == 0 ? y_history[(word.instant - 1) % HISTORY][63] : y_history[word.instant % HISTORY][word.position - 1];
-      later = word.position == 63 ? y_history[(word.instant + 1) % HISTORY][0] : y_history[word.instant % HISTORY][word.position + 1];
-      signs = form_signs(word.data, earlier, sample, later);
       if (word.ambiguous) begin
         if (!signs.err_zero)
           fail($sformatf("bench: neutral word at edge %0d has a non-zero error", word.edge_number));
@@ -939,6 +972,8 @@
     bit match_old_offset;
     bit offset_moved;
 
+    if (lane_unsure[position])
+      return;
     keep = 0;
     for (int index = 0; index < previous_count[position]; index++) begin
       if (previous_until[position][index] >= cycle) begin
@@ -1749,6 +1784,7 @@
     end
     request = inflight.pop_front();
     answer_log[request.identity] = answer;
+    answer_valid[request.identity] = first_valid;
     expected = response(request.word, request.refuse, request.data);
     if (answer[31:16] !== expected[31:16] || ((answer[15:0] ^ expected[15:0]) & request.mask[15:0]) != 0)
       fail($sformatf("request %h answered %h, expected %h (data mask %h)", request.word, answer, expected, request.mask[15:0]));
@@ -2851,7 +2887,7 @@
   endtask
 
   task automatic hold_test_start();
-    $display("then %s from edge %0d", then_name, edge_index);
+    $display("%s from edge %0d", then_name == "" ? test_name : {"then ", then_name}, edge_index);
     cfg_gap_percent = 0;
     cfg_ready_percent = 100;
     cfg_ready_hold = 0;
@@ -3530,6 +3566,453 @@
                            updates_applied - updates_before, wrong, CHANNELS));
   endtask
 
+  // RELEASE 3.0 TESTS
+
+  function automatic int directed_find(longint capture);
+    foreach (directed[index])
+      if (directed[index].capture == capture)
+        return index;
+    return -1;
+  endfunction
+
+  function automatic bit directed_choice(longint capture);
+    int index;
+    index = directed_find(capture);
+    return index >= 0 && directed[index].choice;
+  endfunction
+
+  // A directed word carries a set error against the sample of one instant, or lies midway between the
+  // samples of two instants, so that it moves the lane one way or the other depending on which is used.
+  function automatic int directed_data(int index, int position, longint own_instant);
+    int first_sample;
+    int second_sample;
+    if (directed[index].instant < 0)
+      directed[index].instant = own_instant;
+    directed[index].position = position;
+    if (!sample_known(directed[index].instant) || (directed[index].other != NEVER && !sample_known(directed[index].other))) begin
+      fail($sformatf("bench: directed word at edge %0d before its samples were seen", directed[index].capture));
+      return 0;
+    end
+    first_sample = y_history[directed[index].instant % HISTORY][position];
+    if (directed[index].other == NEVER) begin
+      directed[index].data = clamp(4 * first_sample + directed[index].delta, REF_MIN, REF_MAX);
+    end else begin
+      second_sample = y_history[directed[index].other % HISTORY][position];
+      directed[index].equal = first_sample == second_sample;
+      directed[index].data = 2 * (first_sample + second_sample);
+    end
+    if (directed[index].choice)
+      lane_unsure[position] = 1;
+    return directed[index].data;
+  endfunction
+
+  // directed word for one capture edge
+  function automatic int plan_word(longint capture, int delta, bit choice = 0, longint instant = -1, longint other = NEVER);
+    directed_t word;
+    word.capture = capture;
+    word.instant = instant;
+    word.other = other;
+    word.delta = delta;
+    word.choice = choice;
+    word.equal = 0;
+    word.position = -1;
+    word.data = 0;
+    directed.push_back(word);
+    return directed.size() - 1;
+  endfunction
+
+  function automatic void directed_clear();
+    directed.delete();
+    for (int position = 0; position < CHANNELS; position++) begin
+      lane_unsure[position] = 0;
+      target_word[position] = 0;
+      adc_steady[position] = 0;
+    end
+  endfunction
+
+  function automatic int offset_after(int position, signs_t signs);
+    if (signs.err_zero)
+      return coefficient(acc_offset[position]);
+    return coefficient(accumulate(acc_offset[position], signs.err_neg, mu[channel_group(position)][CLASS_OFFSET], CLASS_OFFSET));
+  endfunction
+
+  localparam int OUTCOME_UNUSED = 0;
+  localparam int OUTCOME_FIRST = 1;                   // used against its first sample
+  localparam int OUTCOME_OTHER = 2;                   // used against the other sample
+
+  function automatic string outcome_name(int outcome);
+    case (outcome)
+      OUTCOME_UNUSED: return "not used";
+      OUTCOME_FIRST: return "used against the first sample";
+      OUTCOME_OTHER: return "used against the other sample";
+      default: return "moved the offset as no outcome does";
+    endcase
+  endfunction
+
+  // Reads the lane's offset once a choice word's update has surely landed, and tells from it what the word
+  // did: -1 when the offset fits no outcome. The model then takes the update that the lane shows.
+  task automatic resolve_choice(int index, output int outcome, output int offset_read);
+    int position;
+    int identity;
+    logic [31:0] answer;
+    signs_t first_signs;
+    signs_t other_signs;
+    bit first_known;
+    bit other_known;
+    while (edge_index < directed[index].capture + 2 * COEF_LIMIT)
+      @(step_done);
+    position = directed[index].position;
+    cfg_send(request(OP_READ, channel_group(position), ADDR_OFFSET + channel_lane(position), 0), 0);
+    identity = request_identity;
+    cfg_drain();
+    answer = answer_of(identity);
+    offset_read = sign_extend(int'(answer[15:0]), 16);
+    first_known = instant_signs(position, directed[index].instant, directed[index].data, first_signs);
+    other_known = directed[index].other != NEVER && instant_signs(position, directed[index].other, directed[index].data, other_signs);
+    if (!first_known || first_signs.slope_zero == 0 || (other_known && other_signs.slope_zero == 0))
+      fail($sformatf("bench: choice word at edge %0d has unknown samples or a slope", directed[index].capture));
+    outcome = -1;
+    if (offset_read == coefficient(acc_offset[position]))
+      outcome = OUTCOME_UNUSED;
+    else if (first_known && offset_read == offset_after(position, first_signs))
+      outcome = OUTCOME_FIRST;
+    else if (other_known && offset_read == offset_after(position, other_signs))
+      outcome = OUTCOME_OTHER;
+    if (outcome == OUTCOME_FIRST)
+      apply_update(position, first_signs, directed[index].capture);
+    else if (outcome == OUTCOME_OTHER)
+      apply_update(position, other_signs, directed[index].capture);
+    if (outcome < 0) begin
+      acc_offset[position] = preset(offset_read);
+      lane_change(position, offset_read, coefficient(acc_gain[position]), -1, -1, -1);
+    end
+    lane_unsure[position] = 0;
+  endtask
+
+  task automatic read_lane(int position, output int offset, output int gain, output int skew);
+    logic [31:0] answer;
+    send_word(request(OP_READ, channel_group(position), ADDR_OFFSET + channel_lane(position), 0), answer);
+    offset = sign_extend(int'(answer[15:0]), 16);
+    send_word(request(OP_READ, channel_group(position), ADDR_GAIN + channel_lane(position), 0), answer);
+    gain = sign_extend(int'(answer[15:0]), 16);
+    send_word(request(OP_READ, channel_group(position), ADDR_SKEW + channel_lane(position), 0), answer);
+    skew = sign_extend(int'(answer[15:0]), 16);
+  endtask
+
+  // CALIBRATION RESET AFTER A USED WORD
+
+  // Waits until no trim is pending and the lane's wait after its last frame is over.
+  task automatic wait_trims_sent(int position);
+    longint limit;
+    limit = edge_index + 17 * FRAME_EDGES + 200;
+    while ((trim_any_pending() || trim_busy[position] || edge_index < trim_busy_clear[position] + 16) && edge_index < limit)
+      @(step_done);
+    if (edge_index >= limit)
+      fail($sformatf("trims of %0d sub-channels still pending, group %0d lane %0d busy %0b", pending_count(), channel_group(position),
+                     channel_lane(position), trim_busy[position]));
+  endtask
+
+  localparam int SPACING_POSITION = 4 * 2 + 2;          // group 2, sub-converter 2
+  localparam int SPACING_SKEW = 5;
+
+  // One calibration reset taken 'spacing' edges after the capture of a used word of the lane. The lane
+  // starts at offset -2, gain 0 and skew 5 with zero fractions, and every step is a quarter of an LSB. Two
+  // words below the sample step all three classes up twice, and a third word above it steps them down once,
+  // which leaves each a quarter above its whole value. The reset is taken after that word, so its update may
+  // be anywhere from the aligner to the accumulators as the reset acts. Applied before the clear or dropped,
+  // it leaves the whole values, and the next word after the reset must move all three down at once.
+  task automatic spacing_round(int spacing, output bit passed);
+    int position;
+    longint first;
+    longint capture;
+    longint accept;
+    int offset;
+    int gain;
+    int skew;
+    int offset_next;
+    int gain_next;
+    int skew_next;
+    position = SPACING_POSITION;
+
+    // lane at whole values
+    cfg_send(request(OP_WRITE, channel_group(position), ADDR_OFFSET + channel_lane(position), -2));
+    cfg_send(request(OP_WRITE, channel_group(position), ADDR_GAIN + channel_lane(position), 0));
+    cfg_send(request(OP_WRITE, channel_group(position), ADDR_SKEW + channel_lane(position), SPACING_SKEW));
+    cfg_drain();
+    wait_trims_sent(position);
+
+    // two words below the sample, each in a sweep of its own
+    first = edge_index + 20;
+    for (int word = 0; word < 2; word++) begin
+      reference_restart(first);
+      capture = word_capture(sweep_start, position);
+      void'(plan_word(capture, -8));
+      while (edge_index < capture)
+        @(step_done);
+      first = capture + 17;
+    end
+
+    // A sweep begun 17 to 20 edges after the last word puts the request on a ck_div4 edge.
+    capture = word_capture(first - reference_delay, position);
+    accept = div4_edge_from(capture + spacing);
+    reference_restart(first + accept - capture - spacing);
+    capture = word_capture(sweep_start, position);
+    void'(plan_word(capture, 8));
+    send_at(request(OP_WRITE, TARGET_TOP, ADDR_CTRL, 2), capture + spacing);
+    wait_cycles(2 * COEF_LIMIT);
+    read_lane(position, offset, gain, skew);
+
+    // next word, once every trim is sent again after the reset
+    wait_trims_sent(position);
+    reference_restart(edge_index + 20);
+    capture = word_capture(sweep_start, position);
+    void'(plan_word(capture, 8));
+    while (edge_index < capture + 2 * COEF_LIMIT)
+      @(step_done);
+    read_lane(position, offset_next, gain_next, skew_next);
+
+    passed = offset == -2 && gain == 0 && skew == SPACING_SKEW && offset_next == -3 && gain_next == -1 && skew_next == SPACING_SKEW - 1;
+    check_result($sformatf("cal_reset_spacing_%0d", spacing), passed,
+                 $sformatf("CAL_RESET taken %0d edges after the capture of a used word of group %0d lane %0d: offset %0d, gain %0d, skew %0d after it (expected -2, 0, %0d); %0d, %0d, %0d after the next word (expected -3, -1, %0d)",
+                           spacing, channel_group(position), channel_lane(position), offset, gain, skew, SPACING_SKEW,
+                           offset_next, gain_next, skew_next, SPACING_SKEW - 1));
+  endtask
+
+  task automatic test_cal_reset_spacing();
+    int position;
+    int rounds;
+    bit passed;
+    hold_test_start();
+    directed_clear();
+    position = SPACING_POSITION;
+
+    // Steady samples: the lane's below zero, and its neighbours' falling across it, so that every
+    // class moves on its words and the slope sign is fixed. Every other word carries no error.
+    set_tones(0.0);
+    adc_noise = 0.0;
+    set_adc_steady(0.0, 0.0, 0.0);
+    adc_offset[position] = -6.0;
+    adc_offset[position - 1] = 20.0;
+    adc_offset[position + 1] = -20.0;
+    quiet_words = 1;
+    calibration_start(30, 0.0, 13, 13, 13);
+
+    rounds = 0;
+    for (int spacing = 0; spacing <= 12; spacing++) begin
+      spacing_round(spacing, passed);
+      if (passed)
+        rounds++;
+    end
+    check_result("cal_reset_spacing", rounds == 13,
+                 $sformatf("%0d of 13 calibration resets, 0 to 12 edges after a used word, left every class of the lane whole and with a zero fraction", rounds));
+    quiet_words = 0;
+    adc_noise = 1.0;
+    directed_clear();
+  endtask
+
+  // REF_LATENCY WRITTEN AS A REF_FIRST WORD ARRIVES
+
+  localparam int LATENCY_LOW = 20;
+  localparam int LATENCY_HIGH = 116;
+  localparam int LATE_POSITION = 12;                    // group 0, sub-converter 3
+  localparam int CHOICE_NEIGHBOURS[4] = '{63, 1, LATE_POSITION - 1, LATE_POSITION + 1};
+
+  // A write of REF_LATENCY whose response is queued at edge 'load', and a ref_first word for group 0 lane 0
+  // captured 'offset' edges later. The word lies midway between the lane's samples at the instants that the
+  // old and the new value give, so that used against either it moves the offset a different way. At the load
+  // edge it may fall before the write (used against the old value's instant, the wait starting again) or
+  // after it (not used, the new anchor). Later it anchors and is not used, and in the ck_div4 cycle after
+  // the load edge it starts no wait. The word of lane 3 twelve positions on shows whether a wait runs, and
+  // that of the next sweep that the next ref_first starts one.
+  task automatic latency_round(int offset, int old_latency, int new_latency, int queue_delay, output bit conclusive, output bit passed);
+    longint load;
+    int anchor;
+    int late;
+    int again;
+    int identity;
+    int anchor_outcome;
+    int late_outcome;
+    int again_outcome;
+    int late_expected;
+    int offset_read;
+    logic [31:0] answer;
+    bit anchor_legal;
+
+    while (edge_index < model_first_edge + old_latency + 48)
+      @(step_done);
+    read_status(answer);
+    if (answer[0] !== 1'b1)
+      fail($sformatf("STATUS %h before the REF_LATENCY write, expected ALIGNED 1", answer));
+    load = div4_edge_from(edge_index + 48);
+    while (edge_index < load + offset - 40)
+      @(step_done);
+    reference_delay = new_latency;
+    reference_restart(load + offset);
+    anchor = plan_word(load + offset, 0, 1, load + offset - old_latency, load + offset - new_latency);
+    // The lane 3 words step its offset toward zero and back.
+    late = plan_word(word_capture(sweep_start, LATE_POSITION), coefficient(acc_offset[LATE_POSITION]) > 0 ? 2 : -2, 1);
+    again = plan_word(word_capture(sweep_start + SWEEP, LATE_POSITION), coefficient(acc_offset[LATE_POSITION]) > 0 ? -2 : 2, 1);
+    send_at(request(OP_WRITE, TARGET_TOP, ADDR_REF_LATENCY, new_latency), load - queue_delay);
+    identity = request_identity;
+    cfg_drain();
+    if (answer_valid[identity] - 4 != load)
+      fail($sformatf("bench: REF_LATENCY response queued at edge %0d, planned %0d", answer_valid[identity] - 4, load));
+
+    resolve_choice(anchor, anchor_outcome, offset_read);
+    conclusive = !directed[anchor].equal;
+    anchor_legal = anchor_outcome == OUTCOME_UNUSED || (offset == 0 && anchor_outcome == OUTCOME_FIRST);
+    if (offset == 0)
+      late_expected = anchor_outcome == OUTCOME_FIRST ? OUTCOME_UNUSED : OUTCOME_FIRST;
+    else
+      late_expected = offset < 4 ? OUTCOME_UNUSED : OUTCOME_FIRST;
+    resolve_choice(late, late_outcome, offset_read);
+    resolve_choice(again, again_outcome, offset_read);
+
+    passed = anchor_legal && late_outcome == late_expected && again_outcome == OUTCOME_FIRST;
+    if (!conclusive)
+      $display("latency_write: samples of lane 0 at instants %0d and %0d equal, round repeated", load + offset - old_latency, load + offset - new_latency);
+    else
+      check_result($sformatf("latency_write_%0d", offset), passed,
+                   $sformatf("REF_LATENCY %0d to %0d loaded at edge %0d, ref_first %0d edges later %s (old value's instant %0d, new %0d); lane 3 word %0d edges after it %s, expected %s; next sweep's %s",
+                             old_latency, new_latency, load, offset, outcome_name(anchor_outcome),
+                             load + offset - old_latency, load + offset - new_latency, 16 * LATE_POSITION,
+                             outcome_name(late_outcome), outcome_name(late_expected), outcome_name(again_outcome)));
+  endtask
+
+  task automatic test_latency_write();
+    longint accept;
+    int identity;
+    int queue_delay;
+    int latency;
+    int next_latency;
+    int rounds;
+    int tries;
+    bit conclusive;
+    bit passed;
+    hold_test_start();
+    directed_clear();
+
+    // Neighbours of both lanes hold one steady value, so that their words take no skew step.
+    for (int index = 0; index < 4; index++) begin
+      adc_steady[CHOICE_NEIGHBOURS[index]] = 1;
+      adc_offset[CHOICE_NEIGHBOURS[index]] = 10.0;
+    end
+    quiet_words = 1;
+    calibration_start(LATENCY_LOW, 0.0, 15, 15, 15);
+
+    // edges from a request's acceptance to the queue edge of its response
+    accept = div4_edge_from(edge_index + 8);
+    send_at(request(OP_WRITE, TARGET_TOP, ADDR_TRIM_CTRL, 0), accept);
+    identity = request_identity;
+    cfg_drain();
+    queue_delay = int'(answer_valid[identity] - 4 - accept);
+
+    latency = LATENCY_LOW;
+    rounds = 0;
+    tries = 0;
+    for (int offset = 0; offset <= 8 && tries < 16; tries++) begin
+      next_latency = latency == LATENCY_LOW ? LATENCY_HIGH : LATENCY_LOW;
+      latency_round(offset, latency, next_latency, queue_delay, conclusive, passed);
+      latency = next_latency;
+      if (conclusive) begin
+        if (passed)
+          rounds++;
+        offset++;
+      end
+    end
+    check_result("latency_write", rounds == 9,
+                 $sformatf("%0d of 9 REF_LATENCY writes loaded 0 to 8 edges before a ref_first word gave a legal instant and use, in %0d tries", rounds, tries));
+    quiet_words = 0;
+    directed_clear();
+  endtask
+
+  // TEST MODE FROM EVERY PHASE
+
+  // Enters test mode half a cycle after the ck_adc edge that moved the counters to entry_phase, in shift or
+  // in capture first, with ck_adc stopped or left running, and leaves it while ck_adc is low.
+  task automatic test_mode_episode(int entry_phase, bit running, bit capture_first);
+    bit test_done;
+    while (!phase_locked || phase != entry_phase)
+      @(step_done);
+    shift_mode = 1;
+    phase_locked = 0;
+    adc_clock_hold = !running;
+    #(period_ns / 2.0);
+    test_mode = 1'b1;
+    scan_en = !capture_first;
+    phase_unknown = 1;
+    test_done = 0;
+    fork
+      begin
+        if (capture_first) begin
+          for (int pattern = 0; pattern < 2; pattern++) begin
+            shift_samples();
+            repeat (32)
+              #5.0 ck_scan = ~ck_scan;
+            check_shift_samples();
+          end
+          scan_en = 1'b1;
+        end
+        repeat (32) begin
+          #5.0 ck_scan = ~ck_scan;
+          scan_in = {random_next(), random_next()};
+        end
+        // After a shift the registers of a netlist hold chain data, so this capture is not judged.
+        if (!capture_first) begin
+          scan_en = 1'b0;
+          shift_samples();
+          repeat (32)
+            #5.0 ck_scan = ~ck_scan;
+        end
+        scan_en = 1'b0;
+        test_done = 1;
+      end
+      begin
+        while (!test_done) begin
+          #(0.1 + random_real(0.0, 1.8));
+          if (trim_clk !== 1'b0 || cfg_clk !== 1'b0 || trim_load !== 4'b0000)
+            fail($sformatf("trim_clk %b, cfg_clk %b, trim_load %b with test_mode 1, scan_en %b", trim_clk, cfg_clk, trim_load, scan_en));
+        end
+      end
+    join
+    ck_scan = 1'b0;
+    if (running) begin
+      @(negedge ck_adc);
+      #(period_ns / 8.0);
+    end
+    test_mode = 1'b0;
+    if (!running)
+      #(2.0 * period_ns);
+    adc_clock_hold = 0;
+    wait_cycles(4);
+    shift_mode = 0;
+  endtask
+
+  task automatic test_shift_phases();
+    int entered[4];
+    entered = '{default: 0};
+    hold_test_start();
+    for (int episode = 0; episode < 16; episode++) begin
+      calibration_start(16, 0.0, 15, 15, 15);
+      cfg_send(request(OP_READ, TARGET_TOP, ADDR_ID, 0));
+      cfg_send(request(OP_READ, episode % GROUPS, ADDR_MU, 0));
+      wait_cycles(300);
+
+      // The words stop first, so that every update is in the lanes before a capture is judged.
+      reference_running = 0;
+      cfg_drain();
+      wait_cycles(2 * COEF_LIMIT);
+      test_mode_episode(episode % 4, (episode / 4) % 2, episode / 8);
+      entered[episode % 4]++;
+      pulse_reset(8);
+    end
+    calibration_start(16, 0.0, 15, 15, 15);
+    wait_cycles(SWEEP);
+    check_result("shift_phases", entered[0] == 4 && entered[1] == 4 && entered[2] == 4 && entered[3] == 4,
+                 $sformatf("test mode entered %0d, %0d, %0d and %0d times after the counters moved to 0, 1, 2 and 3, with ck_adc stopped and running, in shift and in capture first, each followed by rst_n and calibration",
+                           entered[0], entered[1], entered[2], entered[3]));
+  endtask
+
   initial begin
     for (int position = 0; position < CHANNELS; position++) begin
       adc_trim[position] = 0;
@@ -3557,6 +4040,9 @@
       "trims": test_trims();
       "windows": test_windows();
       "shift": test_shift();
+      "cal_reset_spacing": test_cal_reset_spacing();
+      "latency_write": test_latency_write();
+      "shift_phases": test_shift_phases();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     case (then_name)
@@ -3568,6 +4054,9 @@
       "cfg_err": test_cfg_err();
       "cfg_err_reset": test_cfg_err_reset();
       "saturate": test_saturate();
+      "cal_reset_spacing": test_cal_reset_spacing();
+      "latency_write": test_latency_write();
+      "shift_phases": test_shift_phases();
       default: fail($sformatf("unknown test %s", then_name));
     endcase
     finish_run();
