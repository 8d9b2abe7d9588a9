--- a/tb/molalla_pru_tb.sv
+++ b/tb/molalla_pru_tb.sv
@@ -22,6 +22,8 @@
   localparam int MATRIX_LATENCY_WRITE = 13;
   localparam int REQUIRED_LATENCY = 14;
   localparam int SAMPLE_LATENCY_LIMIT = 13;
+  localparam logic [3:0] REVISION = 4'd1;
+  localparam int COUNT_LIMIT = 4095;
 
   // power windows of the workload run
   localparam int BUSY_CYCLES = 2000;
@@ -35,6 +37,7 @@
   localparam logic [11:0] ADDR_GAINS = 12'h003;
   localparam logic [11:0] ADDR_STATUS = 12'h004;
   localparam logic [11:0] ADDR_REPORTS = 12'h005;
+  localparam logic [11:0] ADDR_SATCOUNT0 = 12'h006;
   localparam logic [11:0] ADDR_DELAY0 = 12'h008;
   localparam logic [11:0] ADDR_PHASE0 = 12'h00C;
   localparam logic [11:0] ADDR_FREQ0 = 12'h010;
@@ -330,6 +333,8 @@
   int burst_longest;
   int gap_longest;
   int probe_edge;
+  int clip_style;
+  int clip_gaps;
   logic [83:0] vector_input [4096];
   int vector_input_count;
   int vector_input_next;
@@ -340,6 +345,12 @@
   localparam int SAMPLES_BURSTS = 2;
   localparam int SAMPLES_VECTORS = 3;
   localparam int SAMPLES_PROBE = 4;
+  localparam int SAMPLES_CLIP = 5;
+
+  localparam int CLIP_FIRST = 0;
+  localparam int CLIP_SECOND = 1;
+  localparam int CLIP_EITHER = 2;
+  localparam int CLIP_BOTH = 3;
 
   // scoreboard state
   candidate_t candidates [$];
@@ -398,6 +409,24 @@
   int busy_last_edge;
   int first_valid_edge;
 
+  // saturation counts as the outputs show them
+  logic [1:0] word_clip;
+  bit word_clip_known;
+  bit quiet_clip;
+  int quiet_clips;
+  int clip_total [2];
+  int clip_total_after [2][RING];
+  bit count_known [2];
+  int count_bases [2][$];
+  int last_core_reset_edge;
+  int pending_count;
+  int pending_count_edge;
+  int count_request_phase;
+  int clear_offset [int];
+  int rise_reads;
+  int placed_reads;
+  int cut_count_reads;
+
   // report driver
   int report_mode;
   bit report_hold;
@@ -467,6 +496,28 @@
     busy_first_edge = 0;
     busy_last_edge = 0;
     first_valid_edge = NEVER;
+    clip_style = CLIP_EITHER;
+    clip_gaps = 0;
+    word_clip = 0;
+    word_clip_known = 0;
+    quiet_clip = 0;
+    quiet_clips = 0;
+    last_core_reset_edge = -NEVER;
+    pending_count = -1;
+    pending_count_edge = 0;
+    count_request_phase = 0;
+    rise_reads = 0;
+    placed_reads = 0;
+    cut_count_reads = 0;
+    for (int antenna = 0; antenna < 2; antenna++) begin
+      clip_total[antenna] = 0;
+      count_known[antenna] = 1;
+      count_bases[antenna].delete();
+      count_bases[antenna].push_back(0);
+      for (int index = 0; index < RING; index++) begin
+        clip_total_after[antenna][index] = 0;
+      end
+    end
     report_mode = REPORTS_OFF;
     report_hold = 0;
     report_offered = 0;
@@ -615,9 +666,12 @@
   endfunction
 
   function automatic logic [19:0] precode(logic [31:0] first_entry, logic [31:0] second_entry,
-                                          logic [23:0] first_sample, logic [23:0] second_sample);
+                                          logic [23:0] first_sample, logic [23:0] second_sample,
+                                          output bit clipped);
     longint real_sum;
     longint imaginary_sum;
+    longint real_part;
+    longint imaginary_part;
     longint first_cos;
     longint first_sin;
     longint second_cos;
@@ -636,7 +690,10 @@
     second_q = sign_extend(longint'(second_sample[23:12]), 12);
     real_sum = first_cos * first_i - first_sin * first_q + second_cos * second_i - second_sin * second_q;
     imaginary_sum = first_cos * first_q + first_sin * first_i + second_cos * second_q + second_sin * second_i;
-    return {10'(saturate((imaginary_sum + 65536) >>> 17, 10)), 10'(saturate((real_sum + 65536) >>> 17, 10))};
+    real_part = (real_sum + 65536) >>> 17;
+    imaginary_part = (imaginary_sum + 65536) >>> 17;
+    clipped = saturate(real_part, 10) != real_part || saturate(imaginary_part, 10) != imaginary_part;
+    return {10'(saturate(imaginary_part, 10)), 10'(saturate(real_part, 10))};
   endfunction
 
   // words as the delay line stores them
@@ -673,7 +730,7 @@
   // one output word of one candidate for input cycle t
   task automatic candidate_step(inout candidate_t candidate, input int t,
                                 output logic expected_valid, output logic [79:0] expected_data,
-                                output bit expected_known);
+                                output bit expected_known, output bit [1:0] expected_clip);
     logic [23:0] later [2];
     logic [23:0] earlier [2];
     bit stream_valid [2];
@@ -728,11 +785,22 @@
     expected_data = 0;
     if (expected_valid) begin
       expected_known = candidate.matrix_known && stream_known[0] && stream_known[1];
-      for (int antenna = 0; antenna < 2; antenna++) begin
-        expected_data[40 * antenna +: 20] = precode(candidate.matrix[2 * antenna], candidate.matrix[2 * antenna + 1],
-                                                    earlier[0], earlier[1]);
-        expected_data[40 * antenna + 20 +: 20] = precode(candidate.matrix[2 * antenna], candidate.matrix[2 * antenna + 1],
-                                                         later[0], later[1]);
+    end
+
+    // clip flags, also of invalid words
+    for (int antenna = 0; antenna < 2; antenna++) begin
+      logic [19:0] earlier_output;
+      logic [19:0] later_output;
+      bit earlier_clipped;
+      bit later_clipped;
+      earlier_output = precode(candidate.matrix[2 * antenna], candidate.matrix[2 * antenna + 1], earlier[0], earlier[1],
+                               earlier_clipped);
+      later_output = precode(candidate.matrix[2 * antenna], candidate.matrix[2 * antenna + 1], later[0], later[1],
+                             later_clipped);
+      expected_clip[antenna] = earlier_clipped || later_clipped;
+      if (expected_valid) begin
+        expected_data[40 * antenna +: 20] = earlier_output;
+        expected_data[40 * antenna + 20 +: 20] = later_output;
       end
     end
   endtask
@@ -1042,6 +1110,9 @@
     bit any_known;
     int best_score;
     int best_index;
+    int clip_votes;
+    bit clip_agreed;
+    int quiet_votes;
     foreach (candidates[index]) begin
       candidate_t branches [$];
       branch_candidate(candidates[index], t, branches);
@@ -1050,13 +1121,18 @@
       end
     end
     any_known = 0;
+    clip_votes = 0;
+    clip_agreed = 1;
+    quiet_votes = 0;
+    quiet_clip = 1;
     foreach (branched[index]) begin
       logic expected_valid;
       logic [79:0] expected_data;
       bit expected_known;
+      bit [1:0] expected_clip;
       candidate_t candidate;
       candidate = branched[index];
-      candidate_step(candidate, t, expected_valid, expected_data, expected_known);
+      candidate_step(candidate, t, expected_valid, expected_data, expected_known, expected_clip);
       if (index == 0 || mismatch_score(expected_valid, expected_data, seen_valid, seen_data) < best_score) begin
         best_score = mismatch_score(expected_valid, expected_data, seen_valid, seen_data);
         best_index = index;
@@ -1068,8 +1144,20 @@
       end
       if (!compare || (expected_valid === seen_valid && (!expected_known || expected_data === seen_data))) begin
         survivors.push_back(candidate);
+        if (expected_valid === 1'b1) begin
+          if (!expected_known || (clip_votes > 0 && expected_clip != word_clip)) begin
+            clip_agreed = 0;
+          end
+          word_clip = expected_clip;
+          clip_votes++;
+        end else begin
+          quiet_clip = quiet_clip && expected_clip != 0;
+          quiet_votes++;
+        end
       end
     end
+    word_clip_known = clip_agreed && clip_votes > 0;
+    quiet_clip = quiet_clip && quiet_votes > 0;
     if (compare) begin
       compared_words++;
       if (seen_valid === 1) begin
@@ -1099,7 +1187,9 @@
                branched[best_index].next_event - 1, branched[best_index].last_fork, branched[best_index].delay[0],
                branched[best_index].delay[1], branched[best_index].mute_out);
       survivors.push_back(branched[best_index]);
-      candidate_step(survivors[0], t, closest_valid, closest_data, any_known);
+      candidate_step(survivors[0], t, closest_valid, closest_data, any_known, word_clip);
+      word_clip_known = 0;
+      quiet_clip = 0;
     end
     candidates.delete();
     foreach (survivors[index]) begin
@@ -1382,6 +1472,32 @@
     end
     compare = observed_edge >= compare_from_edge;
     model_cycle(observed_edge - LATENCY, dac_valid, dac_data, compare);
+    count_clips(observed_edge);
+  endtask
+
+  // a count rises at the edge at which a clipped word enters the output register with dac_valid set
+  task automatic count_clips(input int observed_edge);
+    for (int antenna = 0; antenna < 2; antenna++) begin
+      if (dac_valid === 1'b1) begin
+        if (!word_clip_known) begin
+          count_known[antenna] = 0;
+        end else if (word_clip[antenna]) begin
+          clip_total[antenna]++;
+        end
+      end
+      if (core_reset_core_edges > 0) begin
+        count_bases[antenna].delete();
+        count_bases[antenna].push_back(clip_total[antenna]);
+        count_known[antenna] = 1;
+      end
+      clip_total_after[antenna][observed_edge % RING] = clip_total[antenna];
+    end
+    if (core_reset_core_edges > 0) begin
+      last_core_reset_edge = observed_edge;
+    end
+    if (dac_valid === 1'b0 && quiet_clip) begin
+      quiet_clips++;
+    end
   endtask
 
   task automatic drive_samples(input int capture_edge);
@@ -1419,6 +1535,10 @@
         valid = capture_edge == probe_edge;
         data = {4{10'h39C, 10'd100}};
       end
+      SAMPLES_CLIP: begin
+        valid = random_range(0, 99) >= clip_gaps;
+        data = clip_word(clip_style);
+      end
       default: begin
       end
     endcase
@@ -1431,6 +1551,36 @@
     in_data[capture_edge % RING] = data;
   endtask
 
+  // at zero phase antenna 0 carries the sum of the streams and antenna 1 their difference, so equal streams
+  // clip antenna 0 alone and opposite streams antenna 1 alone, from a magnitude of 362 up
+  function automatic logic [79:0] clip_word(int style);
+    logic [19:0] first [2];
+    logic [19:0] second [2];
+    for (int sample = 0; sample < 2; sample++) begin
+      int sign;
+      sign = random_range(0, 1) ? 1 : -1;
+      case (style)
+        CLIP_FIRST: begin
+          first[sample] = {10'(random_range(-400, 400)), 10'(random_range(-400, 400))};
+          second[sample] = first[sample];
+        end
+        CLIP_SECOND: begin
+          first[sample] = {10'(random_range(-400, 400)), 10'(random_range(-400, 400))};
+          second[sample] = {-first[sample][19:10], -first[sample][9:0]};
+        end
+        CLIP_BOTH: begin
+          first[sample] = {10'(sign * random_range(370, 511)), 10'(sign * random_range(370, 511))};
+          second[sample] = {10'(-sign * random_range(370, 511)), 10'(sign * random_range(370, 511))};
+        end
+        default: begin
+          first[sample] = {10'(random_range(-512, 511)), 10'(random_range(-512, 511))};
+          second[sample] = {10'(random_range(-512, 511)), 10'(random_range(-512, 511))};
+        end
+      endcase
+    end
+    return {second[1], second[0], first[1], first[0]};
+  endfunction
+
   // report port, every rpt_clk cycle
   int ready_expected_edge;
 
@@ -1762,7 +1912,13 @@
     pending_state = -1;
     pending_event = -1;
     pending_table = 0;
+    pending_count = -1;
     if (!write) begin
+      if (address == ADDR_SATCOUNT0 || address == ADDR_SATCOUNT0 + 1) begin
+        pending_count = address - ADDR_SATCOUNT0;
+        pending_count_edge = request_edge;
+        count_request_phase = int'(reg_period * 100.0) * 100000 + int'(($realtime - core_edge_time[core_edge % RING]) * 100.0);
+      end
       return;
     end
     if (engine_address(address) && address != ADDR_REPORTS && !(address >= ADDR_FREQ0)) begin
@@ -1839,6 +1995,13 @@
   endtask
 
   task automatic register_dropped();
+    if (pending_count >= 0) begin
+      // a dropped read may have cleared its count at any edge of its attempt
+      cut_count_reads++;
+      for (int clear_edge = latest(pending_count_edge, last_core_reset_edge) + 1; clear_edge < core_edge; clear_edge++) begin
+        add_base(clip_total_after[pending_count][(clear_edge - 1) % RING], count_bases[pending_count]);
+      end
+    end
     if (pending_table != 0) begin
       table_write_open = 0;
       table_write_done_edge = core_edge + 40;
@@ -1892,11 +2055,15 @@
     int count;
     bit fits;
     if (address == ADDR_ID) begin
-      if (value[31:4] !== 28'h4D5_0000 || value[3:0] < 3 || value[3:0] > 6 || (taps_read && value[3:0] != taps)) begin
+      if (!id_fits(value) || (taps_read && value[3:0] != taps)) begin
         fail($sformatf("ID reads %08h", value));
       end
       return;
     end
+    if (address == ADDR_SATCOUNT0 || address == ADDR_SATCOUNT0 + 1) begin
+      check_count(address - ADDR_SATCOUNT0, value, request_edge, ack_edge);
+      return;
+    end
     if (address == ADDR_STATUS) begin
       if (value[31:5] !== 0) begin
         fail($sformatf("STATUS reserved bits read %08h", value));
@@ -1966,6 +2133,86 @@
     end
   endtask
 
+  task automatic add_base(input int base, inout int bases [$]);
+    foreach (bases[index]) begin
+      if (bases[index] == base) begin
+        return;
+      end
+    end
+    bases.push_back(base);
+  endtask
+
+  // the read clears at one edge between request and acknowledge and returns the rises since the last clear
+  // up to the edge before it, so a rise at its own edge is left for the next read
+  task automatic check_count(input int antenna, input logic [31:0] value, input int request_edge, input int ack_edge);
+    int bases [$];
+    int window [$];
+    int fitting [$];
+    int lowest;
+    int highest;
+    int on_rise;
+    if (value[31:12] !== 0) begin
+      fail($sformatf("SATCOUNT%0d reserved bits read %08h", antenna, value));
+    end
+    if (!count_known[antenna] || last_core_reset_edge > request_edge) begin
+      return;
+    end
+    lowest = NEVER;
+    highest = -1;
+    for (int clear_edge = request_edge + 1; clear_edge < ack_edge; clear_edge++) begin
+      int earlier_total;
+      earlier_total = clip_total_after[antenna][(clear_edge - 1) % RING];
+      add_base(earlier_total, window);
+      foreach (count_bases[antenna][index]) begin
+        int expected;
+        expected = earlier_total - count_bases[antenna][index];
+        if (expected > COUNT_LIMIT) begin
+          expected = COUNT_LIMIT;
+        end
+        lowest = (expected < lowest) ? expected : lowest;
+        highest = latest(highest, expected);
+        if (expected == int'(value[11:0])) begin
+          fitting.push_back(clear_edge);
+          break;
+        end
+      end
+    end
+    if (fitting.size() == 0) begin
+      fail($sformatf("SATCOUNT%0d reads %0d, expected %0d to %0d", antenna, value[11:0], lowest, highest));
+      count_bases[antenna] = window;
+      return;
+    end
+
+    // a value that fits one edge only shows where the port clears, and a read of a stopped count, which
+    // fits many edges, is placed where earlier reads at the same clock phase cleared
+    if (fitting.size() == 1) begin
+      if (!clear_offset.exists(count_request_phase)) begin
+        clear_offset[count_request_phase] = fitting[0] - request_edge;
+      end else if (clear_offset[count_request_phase] != fitting[0] - request_edge) begin
+        clear_offset[count_request_phase] = -NEVER;
+      end
+    end else if (clear_offset.exists(count_request_phase)) begin
+      foreach (fitting[index]) begin
+        if (fitting[index] == request_edge + clear_offset[count_request_phase]) begin
+          fitting = '{fitting[index]};
+          placed_reads++;
+          break;
+        end
+      end
+    end
+    on_rise = 0;
+    foreach (fitting[index]) begin
+      add_base(clip_total_after[antenna][(fitting[index] - 1) % RING], bases);
+      if (clip_total_after[antenna][fitting[index] % RING] != clip_total_after[antenna][(fitting[index] - 1) % RING]) begin
+        on_rise++;
+      end
+    end
+    if (on_rise == fitting.size()) begin
+      rise_reads++;
+    end
+    count_bases[antenna] = bases;
+  endtask
+
   // register port rules, every reg_clk cycle
   bit request_seen;
 
@@ -2050,6 +2297,11 @@
     state_certain.delete();
     push_state(fall_edge, fall_edge);
     word_floor = fall_edge;
+    for (int antenna = 0; antenna < 2; antenna++) begin
+      count_bases[antenna].delete();
+      count_bases[antenna].push_back(clip_total[antenna]);
+      count_known[antenna] = 1;
+    end
     candidates.delete();
     candidates.push_back(fresh_candidate());
     candidates[0].mute_from[0] = fall_edge;
@@ -2148,10 +2400,15 @@
     end
   endtask
 
+  function automatic bit id_fits(logic [31:0] value);
+    return value[31:12] === 20'h4D500 && value[11:8] === REVISION && value[7:4] === 4'd0 && value[3:0] >= 3
+        && value[3:0] <= 6;
+  endfunction
+
   task automatic read_id();
     logic [31:0] value;
     read_register(ADDR_ID, value);
-    if (value[31:4] !== 28'h4D5_0000 || value[3:0] < 3 || value[3:0] > 6) begin
+    if (!id_fits(value)) begin
       fail($sformatf("ID reads %08h", value));
       taps = 4;
     end else begin
@@ -2301,6 +2558,7 @@
       "bursts": run_bursts();
       "averaging": run_averaging();
       "model": run_model();
+      "saturation": run_saturation();
       default: begin
         $display("BENCH FAIL unknown run %s", test_name);
         $finish;
@@ -2623,7 +2881,7 @@
 
   task automatic run_tables();
     logic [31:0] value;
-    logic [11:0] unmapped [8] = '{12'h006, 12'h007, 12'h00A, 12'h016, 12'h3FF, 12'hB00, 12'hC35, 12'hFFF};
+    logic [11:0] unmapped [8] = '{12'h00A, 12'h00B, 12'h016, 12'h017, 12'h3FF, 12'hB00, 12'hC35, 12'hFFF};
     logic [11:0] read_only [7] = '{ADDR_ID, ADDR_STATUS, ADDR_REPORTS, ADDR_FREQ0 + 2, ADDR_TFREQ0 + 1,
                                    ADDR_PHASE_HISTORY + 5, ADDR_TIMING_HISTORY + 12'h1FE};
     power_on();
@@ -3353,4 +3611,263 @@
     reg_period = 10.0;
   endtask
 
+  // saturation run
+  int count_sum [2];
+  int count_start [2];
+  int count_reads;
+
+  task automatic read_count(input int antenna, output logic [31:0] value);
+    read_register(ADDR_SATCOUNT0 + 12'(antenna), value);
+    count_sum[antenna] += int'(value[11:0]);
+    count_reads++;
+  endtask
+
+  task automatic start_counting();
+    quiet_clips = 0;
+    for (int antenna = 0; antenna < 2; antenna++) begin
+      count_start[antenna] = clip_total[antenna];
+      count_sum[antenna] = 0;
+    end
+  endtask
+
+  // once the samples stop, the reads of the phase and the final ones add up to the words counted
+  task automatic stop_counting(input string name, output int clipped [2]);
+    logic [31:0] value;
+    sample_mode = SAMPLES_OFF;
+    wait_core(40);
+    read_count(0, value);
+    read_count(1, value);
+    for (int antenna = 0; antenna < 2; antenna++) begin
+      clipped[antenna] = clip_total[antenna] - count_start[antenna];
+      if (!count_known[antenna]) begin
+        fail($sformatf("bench: clipped words of antenna %0d not known in the %s phase", antenna, name));
+      end else if (count_sum[antenna] != clipped[antenna]) begin
+        fail($sformatf("%s: SATCOUNT%0d reads add up to %0d, %0d clipped words were sent", name, antenna,
+                       count_sum[antenna], clipped[antenna]));
+      end
+    end
+    $display("saturation %s: %0d and %0d clipped words counted, %0d clipped words left invalid", name, clipped[0],
+             clipped[1], quiet_clips);
+  endtask
+
+  task automatic clip_flow(input int style, input int gaps);
+    clip_style = style;
+    clip_gaps = gaps;
+    sample_mode = SAMPLES_CLIP;
+  endtask
+
+  // reads and ignored writes at random points while the words flow
+  task automatic clip_phase(input string name, input int style, input int gaps, input int cycles,
+                            output int clipped [2]);
+    logic [31:0] value;
+    int stop_edge;
+    start_counting();
+    clip_flow(style, gaps);
+    stop_edge = core_edge + cycles;
+    while (core_edge < stop_edge) begin
+      wait_core(random_range(5, 60));
+      if (random_range(0, 3) == 0) begin
+        write_register(ADDR_SATCOUNT0 + 12'(random_range(0, 1)), random_word());
+      end else begin
+        read_count(random_range(0, 1), value);
+      end
+    end
+    stop_counting(name, clipped);
+  endtask
+
+  task automatic run_saturation();
+    logic [31:0] value;
+    logic [63:0] unit_taps;
+    int clipped [2];
+    int expected [2];
+    power_on();
+    reg_period = 2.5;
+    read_id();
+    count_reads = 0;
+
+    // ID with the revision field, writes to it and to the counts ignored
+    read_register(ADDR_ID, value);
+    if (value !== {20'h4D500, REVISION, 4'd0, 4'(taps)}) begin
+      fail($sformatf("ID reads %08h, expected %08h", value, {20'h4D500, REVISION, 4'd0, 4'(taps)}));
+    end
+    write_register(ADDR_ID, random_word());
+    read_register(ADDR_ID, value);
+    start_counting();
+    write_register(ADDR_SATCOUNT0, 32'hFFFF_FFFF);
+    write_register(ADDR_SATCOUNT0 + 1, 32'h0000_0FFF);
+    read_count(0, value);
+    read_count(1, value);
+    if (count_sum[0] != 0 || count_sum[1] != 0) begin
+      fail($sformatf("SATCOUNT0 and SATCOUNT1 read %0d and %0d after the core reset", count_sum[0], count_sum[1]));
+    end
+
+    // unit centre tap and zero phase on both streams, equal delays
+    load_coefficients(0, 0, single_tap_coefficients());
+    load_coefficients(1, 0, single_tap_coefficients());
+    load_sincos(0, sincos_entry(0));
+    load_sincos(128, sincos_entry(128));
+    delay_target[0] = 5 * 128;
+    delay_target[1] = 5 * 128;
+    for (int path = 0; path < 4; path++) begin
+      phase_target[path] = 0;
+    end
+    configure(0, 16'h6262, 3'b000);
+    require_known = 1;
+    wait_core(20);
+
+    // each antenna alone and both
+    clip_phase("antenna 0", CLIP_FIRST, 25, 1500, clipped);
+    if (clipped[0] == 0 || clipped[1] != 0) begin
+      fail($sformatf("bench: antenna 0 phase clipped %0d and %0d words", clipped[0], clipped[1]));
+    end
+    clip_phase("antenna 1", CLIP_SECOND, 25, 1500, clipped);
+    if (clipped[0] != 0 || clipped[1] == 0) begin
+      fail($sformatf("bench: antenna 1 phase clipped %0d and %0d words", clipped[0], clipped[1]));
+    end
+    clip_phase("both antennas", CLIP_EITHER, 10, 1500, clipped);
+    if (clipped[0] == 0 || clipped[1] == 0) begin
+      fail($sformatf("bench: phase on both antennas clipped %0d and %0d words", clipped[0], clipped[1]));
+    end
+
+    // words that leave invalid under MUTE are not counted, though the modulator keeps sending
+    start_counting();
+    clip_flow(CLIP_BOTH, 0);
+    wait_core(200);
+    read_count(0, value);
+    write_engine(ADDR_CTRL, 32'b001);
+    wait_core(100);
+    read_count(1, value);
+    wait_core(100);
+    read_count(0, value);
+    write_engine(ADDR_CTRL, 32'b000);
+    wait_core(200);
+    stop_counting("MUTE", clipped);
+    if (quiet_clips == 0) begin
+      fail("bench: no word that the precoder clipped left invalid under MUTE");
+    end
+
+    // every tap at unity, so that the invalid words beside a burst carry clipped tails into the precoder
+    unit_taps = 0;
+    for (int tap = 0; tap < taps; tap++) begin
+      unit_taps = unit_taps | (64'(1 << (coef_width - 2)) << (coef_width * tap));
+    end
+    load_coefficients(0, 0, unit_taps);
+    load_coefficients(1, 0, unit_taps);
+    write_delay(0, delay_target[0]);
+    write_delay(1, delay_target[1]);
+    wait_core(20);
+    clip_phase("burst tails", CLIP_BOTH, 50, 1000, clipped);
+    if (quiet_clips == 0) begin
+      fail("bench: no invalid word beside a burst was clipped in the precoder");
+    end
+    load_coefficients(0, 0, single_tap_coefficients());
+    load_coefficients(1, 0, single_tap_coefficients());
+    write_delay(0, delay_target[0]);
+    write_delay(1, delay_target[1]);
+    wait_core(20);
+
+    // every word clipped for longer than the count holds, then reads while every edge brings a rise
+    placed_reads = 0;
+    clip_flow(CLIP_BOTH, 0);
+    wait_core(COUNT_LIMIT + 600);
+    for (int antenna = 0; antenna < 2; antenna++) begin
+      read_count(antenna, value);
+      if (value !== COUNT_LIMIT) begin
+        fail($sformatf("SATCOUNT%0d reads %0d after %0d clipped words, it stops at %0d", antenna, value,
+                       clip_total[antenna] - count_start[antenna], COUNT_LIMIT));
+      end
+      wait_core(300);
+    end
+    if (clip_total[1] - count_start[1] <= COUNT_LIMIT + 1) begin
+      fail("bench: the stop was not passed");
+    end
+    rise_reads = 0;
+    for (int index = 0; index < 8; index++) begin
+      wait_core(random_range(3, 40));
+      read_count(index % 2, value);
+    end
+    if (rise_reads < 8 || placed_reads == 0) begin
+      fail($sformatf("bench: %0d of 8 reads met a rise at their edge, %0d reads of a stopped count were placed",
+                     rise_reads, placed_reads));
+    end
+    sample_mode = SAMPLES_OFF;
+    wait_core(40);
+    read_count(0, value);
+    read_count(1, value);
+    rise_reads = 0;
+    start_counting();
+    clip_flow(CLIP_BOTH, 0);
+    for (int index = 0; index < 8; index++) begin
+      wait_core(random_range(3, 40));
+      read_count(index % 2, value);
+    end
+    if (rise_reads < 8) begin
+      fail($sformatf("bench: only %0d of 8 reads met a rise at their edge", rise_reads));
+    end
+    stop_counting("rise at the read", clipped);
+
+    // counts at rest: writes are ignored and a register reset alone keeps them
+    start_counting();
+    clip_flow(CLIP_EITHER, 10);
+    wait_core(300);
+    sample_mode = SAMPLES_OFF;
+    wait_core(40);
+    for (int antenna = 0; antenna < 2; antenna++) begin
+      expected[antenna] = clip_total[antenna] - count_start[antenna];
+    end
+    write_register(ADDR_SATCOUNT0, 32'd0);
+    write_register(ADDR_SATCOUNT0 + 1, random_word());
+    pulse_resets(0, 0, 1, 50.0, 6.25, 50.0);
+    for (int antenna = 0; antenna < 2; antenna++) begin
+      read_count(antenna, value);
+      if (value !== expected[antenna] || expected[antenna] == 0) begin
+        fail($sformatf("SATCOUNT%0d reads %0d after writes and a register reset, %0d words were counted", antenna,
+                       value, expected[antenna]));
+      end
+    end
+
+    // reads cut by a register reset may or may not have cleared
+    clip_flow(CLIP_EITHER, 10);
+    for (int offset = 0; offset < 6; offset++) begin
+      reset_during_access(0, 0, 1, 0, ADDR_SATCOUNT0 + 12'(offset % 2), offset * 3.5 + 1.0);
+      wait_core(random_range(5, 40));
+    end
+    sample_mode = SAMPLES_OFF;
+    wait_core(40);
+    read_count(0, value);
+    read_count(1, value);
+    if (cut_count_reads == 0) begin
+      fail("bench: no read of a count was cut by the register reset");
+    end
+
+    // the core reset clears both counts, at rest and in mid-flow
+    for (int round = 0; round < 2; round++) begin
+      clip_flow(CLIP_BOTH, 0);
+      wait_core(200 + 50 * round);
+      if (round == 0) begin
+        sample_mode = SAMPLES_OFF;
+        wait_core(40);
+      end
+      pulse_resets(1, 0, 0, 50.0, 6.25, 50.0);
+      for (int antenna = 0; antenna < 2; antenna++) begin
+        read_count(antenna, value);
+        if (value !== 0) begin
+          fail($sformatf("SATCOUNT%0d reads %0d after the core reset", antenna, value));
+        end
+      end
+      sample_mode = SAMPLES_OFF;
+      bring_up_again();
+      wait_core(20);
+      clip_phase("after the core reset", CLIP_EITHER, 10, 400, clipped);
+    end
+    for (int antenna = 0; antenna < 2; antenna++) begin
+      if (!count_known[antenna]) begin
+        fail($sformatf("bench: clipped words of antenna %0d not known", antenna));
+      end
+    end
+    $display("saturation: %0d reads of the counts, %0d cut by a reset, %0d and %0d clipped words in all", count_reads,
+             cut_count_reads, clip_total[0], clip_total[1]);
+    reg_period = 10.0;
+  endtask
+
 endmodule
