--- a/tb/dfe_chip_tb.sv
+++ b/tb/dfe_chip_tb.sv
@@ -1185,6 +1185,497 @@
     finish_test(ST_CIR_DROP | ST_FORMAT_ERROR);
   endtask
 
+  // MBIST re-entry
+  // Each change of the MBIST decode is logged against the count of clk_core edges, and a model
+  // turns the log into the result register's value on every edge. The model runs for each
+  // synchronizer delay, solver latency, test length and gap between tests within a cycle or so
+  // of the nominal figures, and a capture may read any value that one of these runs gives.
+  localparam int BIST_CYCLES = 5124;
+  localparam logic [12:0] BIST_PASS = 13'h1000;
+  localparam int BIST_MACROS = LANES + 3;
+  localparam longint NEVER = 64'sd1 << 60;
+
+  typedef struct {
+    longint cycle;
+    bit held;
+  } decode_change_t;
+
+  typedef struct {
+    longint cycle;
+    bit rise;
+  } enable_change_t;
+
+  typedef struct {
+    longint cycle;
+    logic [12:0] value;
+  } result_change_t;
+
+  typedef struct {
+    realtime when;
+    longint oldest;
+    longint newest;
+    logic [12:0] value;
+    int enables;
+  } bist_capture_t;
+
+  longint core_edges = 0;
+  longint tck_history [8];
+  logic [3:0] ir_shift = '0;
+  bit mbist_held = 1'b0;
+  decode_change_t decode_log [$];
+  enable_change_t enable_log [$];
+  bist_capture_t capture_log [$];
+  bist_capture_t capture_now;
+  int enable_watches = 0;
+  int enables_high = 0;
+
+  always @(posedge clk_core) begin
+    core_edges++;
+  end
+
+  function automatic void decode_note(input bit held);
+    if (held != mbist_held) begin
+      mbist_held = held;
+      decode_log.push_back('{cycle: core_edges, held: held});
+    end
+  endfunction
+
+  // A capture reads a value at most 8 tck cycles old, but only while clk_core runs. The history
+  // skips tck edges with clk_core stopped, so such a capture allows the value of 8 running tck
+  // cycles before the stop.
+  always @(posedge tck) begin
+    if (tap_state == TAP_SHIFT_IR) begin
+      ir_shift <= {tdi, ir_shift[3:1]};
+    end
+    if (tap_state == TAP_CAPTURE_DR) begin
+      capture_now.when = $realtime;
+      capture_now.oldest = tck_history[7];
+      capture_now.newest = core_edges;
+      capture_now.enables = enables_high;
+    end
+    if (core_edges != tck_history[0]) begin
+      for (int i = 7; i > 0; i--) begin
+        tck_history[i] = tck_history[i - 1];
+      end
+      tck_history[0] = core_edges;
+    end
+  end
+
+  // instruction updates; Test-Logic-Reset selects BYPASS
+  always @(negedge tck) begin
+    if (tap_state == TAP_UPDATE_IR) begin
+      decode_note(ir_shift == IR_MBIST);
+    end else if (tap_state == TAP_RESET) begin
+      decode_note(1'b0);
+    end
+  end
+
+  always @(negedge trst_n) begin
+    decode_note(1'b0);
+  end
+
+  // from the A_BIST_EN watch of every macro
+  function automatic void enable_note(input bit rise);
+    enables_high += rise ? 1 : -1;
+    enable_log.push_back('{cycle: core_edges, rise: rise});
+  endfunction
+
+  // the decode that the core acts on at a core edge
+  function automatic bit decode_seen(input longint cycle, input int delay);
+    bit held;
+    held = 1'b0;
+    for (int i = 0; i < decode_log.size(); i++) begin
+      if (decode_log[i].cycle + delay > cycle) begin
+        return held;
+      end
+      held = decode_log[i].held;
+    end
+    return held;
+  endfunction
+
+  // the first core edge from the given one on that acts on the given decode
+  function automatic longint decode_first(input bit held, input longint from, input int delay);
+    if (decode_seen(from, delay) == held) begin
+      return from;
+    end
+    for (int i = 0; i < decode_log.size(); i++) begin
+      if (decode_log[i].held == held && decode_log[i].cycle + delay > from) begin
+        return decode_log[i].cycle + delay;
+      end
+    end
+    return NEVER;
+  endfunction
+
+  // An entry acted on at edge e raises A_BIST_EN at e + 3 and starts the test at e + 6, both
+  // later by the solver's latency. At the end of a test, an exit lowers A_BIST_EN on the next
+  // edge; MBIST held after an exit in the test starts a further test; MBIST held throughout
+  // holds the result until an exit. A new entry is acted on from 4 edges after the fall.
+  function automatic void bist_model(input int delay, input int latency, input int length, input int gap,
+                                     input longint horizon, output result_change_t results [$],
+                                     output enable_change_t enables [$]);
+    longint from;
+    longint entry;
+    longint start;
+    longint finish;
+    longint leave;
+    bit running;
+
+    results = {};
+    enables = {};
+    from = 0;
+    forever begin
+      entry = decode_first(1'b1, from, delay);
+      if (entry + 3 + latency > horizon) begin
+        return;
+      end
+      enables.push_back('{cycle: entry + 3 + latency, rise: 1'b1});
+      start = entry + 6 + latency;
+      running = 1'b1;
+      while (running) begin
+        if (start > horizon) begin
+          return;
+        end
+        results.push_back('{cycle: start, value: 13'h0});
+        finish = start + length;
+        if (finish + 1 > horizon) begin
+          return;
+        end
+        results.push_back('{cycle: finish, value: BIST_PASS});
+        running = 1'b0;
+        if (!decode_seen(finish + 1, delay)) begin
+          leave = finish + 1;
+        end else if (decode_first(1'b0, start + 1, delay) <= finish) begin
+          start = finish + gap;
+          running = 1'b1;
+        end else begin
+          leave = decode_first(1'b0, finish + 1, delay);
+        end
+      end
+      if (leave > horizon) begin
+        return;
+      end
+      enables.push_back('{cycle: leave, rise: 1'b0});
+      from = leave + 4;
+    end
+  endfunction
+
+  // A_BIST_EN at an edge: 1 high, 0 low, 2 within a cycle of a change
+  function automatic int enable_state(input enable_change_t enables [$], input longint cycle);
+    int state;
+    state = 0;
+    foreach (enables[i]) begin
+      if (enables[i].cycle >= cycle - 1 && enables[i].cycle <= cycle + 1) begin
+        return 2;
+      end
+      if (enables[i].cycle < cycle) begin
+        state = enables[i].rise;
+      end
+    end
+    return state;
+  endfunction
+
+  string sequence_name = "";
+  realtime sequence_origin = 0.0;
+  longint sequence_cycle = 0;
+  int sequence_capture = 0;
+  int sequence_enable = 0;
+
+  task automatic bist_sequence(input string name);
+    sequence_name = name;
+    sequence_origin = $realtime + 2000.0;
+    sequence_cycle = core_edges;
+    sequence_capture = capture_log.size();
+    sequence_enable = enable_log.size();
+  endtask
+
+  function automatic real sequence_us(input realtime when);
+    return (when - sequence_origin) / 1000.0;
+  endfunction
+
+  task automatic bist_capture();
+    logic [63:0] data_out;
+    tap_idle(2);
+    dr_scan(13, 64'h0, data_out);
+    capture_now.value = data_out[12:0];
+    capture_log.push_back(capture_now);
+  endtask
+
+  // captures while MBIST is held, until shortly before the given time
+  task automatic bist_until(input real offset_ns);
+    realtime stop_time;
+    stop_time = sequence_origin + offset_ns;
+    forever begin
+      if (mbist_held && $realtime + 22.0 * tck_period < stop_time) begin
+        bist_capture();
+      end else if ($realtime + 2.0 * tck_period < stop_time) begin
+        tap_idle(1);
+      end else begin
+        break;
+      end
+    end
+  endtask
+
+  task automatic bist_load(input logic [3:0] code, input real offset_ns);
+    bist_until(offset_ns - 14.0 * tck_period);
+    ir_scan_at(code, sequence_origin + offset_ns);
+  endtask
+
+  task automatic bist_trst(input real offset_ns);
+    bist_until(offset_ns - 2.0 * tck_period);
+    trst_pulse();
+  endtask
+
+  // clk_core stopped after the given number of rising edges
+  task automatic core_step(input int edges);
+    core_run = 1'b1;
+    repeat (edges) @(posedge clk_core);
+    core_run = 1'b0;
+  endtask
+
+  // captures and A_BIST_EN changes of the sequence against the model
+  task automatic bist_judge();
+    int count;
+    int wrong;
+    int open;
+    bit zero_ok [];
+    bit pass_ok [];
+    int enable_want [];
+    int enables_matched [];
+    int predicted [2];
+    int predicted_first [2];
+    int tests;
+    int tests_first;
+    bit first_run;
+    result_change_t results [$];
+    enable_change_t enables [$];
+    logic [12:0] value;
+    bist_capture_t capture;
+    string expected;
+    string reads;
+    logic [12:0] run_value;
+    realtime run_start;
+    realtime run_end;
+
+    count = capture_log.size() - sequence_capture;
+    zero_ok = new[count];
+    pass_ok = new[count];
+    enable_want = new[count];
+    enables_matched = new[enable_log.size() - sequence_enable];
+    foreach (enable_want[i]) begin
+      enable_want[i] = -1;
+    end
+    first_run = 1'b1;
+    for (int delay = 2; delay <= 4; delay++) begin
+      for (int latency = 0; latency <= 4; latency++) begin
+        for (int length = BIST_CYCLES - 1; length <= BIST_CYCLES + 1; length++) begin
+          for (int gap = 3; gap <= 5; gap++) begin
+            bist_model(delay, latency, length, gap, core_edges, results, enables);
+
+            // every run must give the same tests, or the schedule is too close to an edge
+            tests = 0;
+            foreach (results[j]) begin
+              if (results[j].cycle > sequence_cycle && results[j].value == 13'h0) tests++;
+            end
+            predicted = '{0, 0};
+            foreach (enables[j]) begin
+              if (enables[j].cycle > sequence_cycle) predicted[enables[j].rise]++;
+            end
+            if (first_run) begin
+              tests_first = tests;
+              predicted_first = predicted;
+              first_run = 1'b0;
+            end else if (tests != tests_first || predicted != predicted_first) begin
+              bench_error($sformatf("%s: the model's tests or A_BIST_EN changes depend on its timing", sequence_name));
+            end
+
+            for (int i = 0; i < count; i++) begin
+              int state;
+              capture = capture_log[sequence_capture + i];
+              value = 13'h0;
+              foreach (results[j]) begin
+                if (results[j].cycle <= capture.oldest - 1) begin
+                  value = results[j].value;
+                end else if (results[j].cycle <= capture.newest + 1) begin
+                  if (results[j].value == 13'h0) zero_ok[i] = 1'b1;
+                  else pass_ok[i] = 1'b1;
+                end
+              end
+              if (value == 13'h0) zero_ok[i] = 1'b1;
+              else pass_ok[i] = 1'b1;
+              state = enable_state(enables, capture.newest);
+              if (enable_want[i] == -1) enable_want[i] = state;
+              else if (enable_want[i] != state) enable_want[i] = 2;
+            end
+
+            foreach (enables_matched[k]) begin
+              foreach (enables[j]) begin
+                if (enables[j].rise == enable_log[sequence_enable + k].rise &&
+                    enables[j].cycle >= enable_log[sequence_enable + k].cycle - 1 &&
+                    enables[j].cycle <= enable_log[sequence_enable + k].cycle + 1) begin
+                  enables_matched[k] = 1;
+                end
+              end
+            end
+          end
+        end
+      end
+    end
+
+    // captures
+    wrong = 0;
+    open = 0;
+    reads = "";
+    for (int i = 0; i < count; i++) begin
+      capture = capture_log[sequence_capture + i];
+      open += int'(zero_ok[i] && pass_ok[i]);
+      if (verbose) begin
+        $display("%t MBIST capture %.1f us into the sequence, edges %0d to %0d: %h, 0000 %s, 1000 %s, A_BIST_EN on %0d",
+                 capture.when, sequence_us(capture.when), capture.oldest, capture.newest, capture.value,
+                 zero_ok[i] ? "allowed" : "not allowed", pass_ok[i] ? "allowed" : "not allowed", capture.enables);
+      end
+      if (i == 0 || capture.value !== run_value) begin
+        if (i > 0) reads = {reads, $sformatf(" %h at %.1f to %.1f us,", run_value, sequence_us(run_start), sequence_us(run_end))};
+        run_value = capture.value;
+        run_start = capture.when;
+      end
+      run_end = capture.when;
+      if (!((capture.value === 13'h0 && zero_ok[i]) || (capture.value === BIST_PASS && pass_ok[i]))) begin
+        wrong++;
+        if (wrong <= 2) begin
+          expected = zero_ok[i] && pass_ok[i] ? "0000 or 1000" : zero_ok[i] ? "0000" : "1000";
+          fail($sformatf("%s: MBIST capture %.1f us into the sequence read %h, expected %s", sequence_name,
+                         sequence_us(capture.when), capture.value, expected));
+        end
+      end
+      if (enable_want[i] < 2 && capture.enables != (enable_want[i] == 1 ? BIST_MACROS : 0)) begin
+        wrong++;
+        if (wrong <= 2) begin
+          fail($sformatf("%s: %0d of %0d macros with A_BIST_EN high at the capture %.1f us into the sequence, expected %0d",
+                         sequence_name, capture.enables, BIST_MACROS, sequence_us(capture.when),
+                         enable_want[i] == 1 ? BIST_MACROS : 0));
+        end
+      end
+    end
+    if (wrong > 2) begin
+      fail($sformatf("%s: %0d wrong captures in all", sequence_name, wrong));
+    end
+    if (count > 0) begin
+      reads = {reads, $sformatf(" %h at %.1f to %.1f us", run_value, sequence_us(run_start), sequence_us(run_end))};
+    end
+
+    // every A_BIST_EN change is one of the model's, on every macro
+    wrong = 0;
+    predicted = '{0, 0};
+    foreach (enables_matched[k]) begin
+      predicted[enable_log[sequence_enable + k].rise]++;
+      if (!enables_matched[k]) wrong++;
+    end
+    if (wrong > 0 || predicted[1] != predicted_first[1] * BIST_MACROS || predicted[0] != predicted_first[0] * BIST_MACROS) begin
+      fail($sformatf("%s: A_BIST_EN rose %0d and fell %0d times over the macros, %0d of them unpredicted; the model gives %0d and %0d on each of %0d macros",
+                     sequence_name, predicted[1], predicted[0], wrong, predicted_first[1], predicted_first[0], BIST_MACROS));
+    end
+    if (tests_first > 0) begin
+      status_set |= ST_BIST_DONE;
+    end
+    $display("%t MBIST %s: %0d tests, A_BIST_EN up %0d down %0d, %0d captures (%0d open to both values):%s", $realtime,
+             sequence_name, tests_first, predicted_first[1], predicted_first[0], count, open, reads);
+  endtask
+
+  task automatic test_mbist_reentry();
+    start_chip();
+    if (enable_watches != BIST_MACROS) begin
+      bench_error($sformatf("%0d macros watched, the chip has %0d", enable_watches, BIST_MACROS));
+    end
+    if (enables_high != 0) begin
+      fail($sformatf("A_BIST_EN high on %0d macros after reset", enables_high));
+    end
+
+    // left and loaded again while the test runs: a further test
+    bist_sequence("exit and re-entry in the test");
+    bist_load(IR_MBIST, 0.0);
+    bist_load(IR_BYPASS, 3000.0);
+    bist_load(IR_MBIST, 6000.0);
+    bist_until(100000.0);
+    bist_judge();
+
+    // then, with the result held, left and loaded again: a new test
+    bist_sequence("exit and re-entry after the end");
+    bist_load(IR_BYPASS, 0.0);
+    bist_load(IR_MBIST, 3000.0);
+    bist_load(IR_BYPASS, 56000.0);
+    bist_until(58000.0);
+    bist_judge();
+
+    // several exits in one test: one further test
+    bist_sequence("three exits in the test");
+    bist_load(IR_MBIST, 0.0);
+    bist_load(IR_BYPASS, 3000.0);
+    bist_load(IR_MBIST, 6000.0);
+    bist_load(IR_BYPASS, 14000.0);
+    bist_load(IR_MBIST, 17000.0);
+    bist_load(IR_BYPASS, 30000.0);
+    bist_load(IR_MBIST, 34000.0);
+    bist_load(IR_BYPASS, 100000.0);
+    bist_until(102000.0);
+    bist_judge();
+
+    // a re-entry during the further test: a third test
+    bist_sequence("re-entry in the further test");
+    bist_load(IR_MBIST, 0.0);
+    bist_load(IR_BYPASS, 3000.0);
+    bist_load(IR_MBIST, 6000.0);
+    bist_load(IR_BYPASS, 55000.0);
+    bist_load(IR_MBIST, 58000.0);
+    bist_load(IR_BYPASS, 142000.0);
+    bist_until(144000.0);
+    bist_judge();
+
+    // left again before the end: no further test, the result kept, and a later entry runs one
+    // test; the first captures of that entry come with clk_core stopped, before it can start
+    bist_sequence("exit, re-entry and exit in the test");
+    bist_load(IR_MBIST, 0.0);
+    bist_load(IR_BYPASS, 3000.0);
+    bist_load(IR_MBIST, 6000.0);
+    bist_load(IR_BYPASS, 9000.0);
+    bist_until(58000.0);
+    core_run = 1'b0;
+    bist_load(IR_MBIST, 60000.0);
+    bist_capture();
+    bist_capture();
+    core_run = 1'b1;
+    bist_load(IR_BYPASS, 115000.0);
+    bist_until(117000.0);
+    bist_judge();
+
+    // trst_n counts as an exit
+    bist_sequence("trst_n in the test");
+    bist_load(IR_MBIST, 0.0);
+    bist_trst(3000.0);
+    bist_load(IR_MBIST, 6000.0);
+    bist_load(IR_BYPASS, 100000.0);
+    bist_until(102000.0);
+    bist_judge();
+
+    // Left and loaded again in the cycles between the entry and the start. clk_core stands
+    // still during each instruction scan and then runs two edges, so the core acts on the
+    // entry for two cycles and on the exit for two, and on the re-entry at least two cycles
+    // before the start.
+    bist_sequence("exit and re-entry before the start");
+    core_run = 1'b0;
+    bist_until(0.0);
+    ir_scan(IR_MBIST);
+    core_step(2);
+    ir_scan(IR_BYPASS);
+    core_step(2);
+    ir_scan(IR_MBIST);
+    core_run = 1'b1;
+    bist_load(IR_BYPASS, 60000.0);
+    bist_until(62000.0);
+    bist_judge();
+
+    finish_test();
+  endtask
+
   // singular and near-singular matrices
   task automatic test_singular();
     int ids [2];
@@ -1522,6 +2013,10 @@
         watchdog_ns = 2.7e6;
         test_errors();
       end
+      "mbist_reentry": begin
+        watchdog_ns = 0.9e6;
+        test_mbist_reentry();
+      end
       default: begin
         bench_error($sformatf("unknown test %s", test_name));
       end
@@ -1529,3 +2024,30 @@
   end
 
 endmodule
+
+// A_BIST_EN of every macro, for the MBIST re-entry test
+module bist_enable_watch (
+  input logic enable
+);
+
+  bit high = 1'b0;
+
+  initial begin
+    dfe_chip_tb.enable_watches++;
+  end
+
+  always @(enable) begin
+    if (enable === 1'b1 && !high) begin
+      high = 1'b1;
+      dfe_chip_tb.enable_note(1'b1);
+    end else if (enable !== 1'b1 && high) begin
+      high = 1'b0;
+      dfe_chip_tb.enable_note(1'b0);
+    end
+  end
+
+endmodule
+
+// bound to the kit's macro model, which the RTL and the netlist both instantiate
+bind RM_IHPSG13_1P_512x32_c2_bm_bist bist_enable_watch u_enable_watch (.enable(A_BIST_EN));
+bind RM_IHPSG13_1P_512x16_c2_bm_bist bist_enable_watch u_enable_watch (.enable(A_BIST_EN));
--- a/tb/gate/mbist_tb.sv
+++ b/tb/gate/mbist_tb.sv
@@ -6,6 +6,7 @@
   localparam logic [12:0] RESULT_PASS = 13'h1000;
   localparam int MACROS = 11;
   localparam int ABSENT_MACRO = 7;
+  localparam int BIST_CYCLES = 5124;
 
   real core_period = 8.447;
   real link_period = 23.228;
@@ -87,6 +88,24 @@
     end
   end
 
+  realtime update_time = 0.0;
+
+  always @(negedge tck) begin
+    if (tap_state == TAP_UPDATE_IR) update_time = $realtime;
+  end
+
+  // A test starts 8 to 15 core cycles after the instruction update, the synchronizer's delay
+  // and the solver's latency included, and takes its length within a cycle. A further test
+  // starts 3 to 5 cycles after the end. A capture reads a value of the last 8 tck cycles.
+  realtime first_start [2];
+  realtime first_end [2];
+  realtime second_start [2];
+  realtime second_end [2];
+
+  function automatic bit overlaps(input realtime low, input realtime high, input realtime from, input realtime to);
+    return low <= to && high >= from;
+  endfunction
+
   function automatic string macro_name(input int bit_index);
     if (bit_index < 8) return $sformatf("lane bank %0d", bit_index);
     if (bit_index < 10) return $sformatf("CIR buffer %0d", bit_index - 8);
@@ -99,6 +118,11 @@
     logic [15:0] status;
     int polls;
     realtime entry_time;
+    realtime exit_time;
+    realtime done_time;
+    int first_errors;
+    int reentry_captures;
+    int passed;
 
     $timeformat(-9, 1, " ns", 12);
 
@@ -154,9 +178,66 @@
     end
     ir_scan(IR_BYPASS);
     tap_idle(4);
+    first_errors = errors;
+
+    // left and loaded again while the test runs: a further test, and done only at its end
+    ir_scan(IR_MBIST);
+    entry_time = update_time;
+    first_start[0] = entry_time + 8.0 * core_period;
+    first_start[1] = entry_time + 15.0 * core_period;
+    first_end[0] = first_start[0] + real'(BIST_CYCLES - 1) * core_period;
+    first_end[1] = first_start[1] + real'(BIST_CYCLES + 1) * core_period;
+    second_start[0] = first_end[0] + 3.0 * core_period;
+    second_start[1] = first_end[1] + 5.0 * core_period;
+    second_end[0] = second_start[0] + real'(BIST_CYCLES - 1) * core_period;
+    second_end[1] = second_start[1] + real'(BIST_CYCLES + 1) * core_period;
+    tap_idle(20);
+    ir_scan(IR_BYPASS);
+    exit_time = update_time;
+    tap_idle(20);
+    ir_scan(IR_MBIST);
+    $display("%t re-entry: MBIST left %.1f us and loaded again %.1f us after the entry", $realtime,
+             (exit_time - entry_time) / 1000.0, (update_time - entry_time) / 1000.0);
+    if (exit_time < first_start[1] + 2.0 * tck_period || update_time > first_end[0] - 2.0 * tck_period) begin
+      fail("re-entry: the exit and re-entry are not inside the first test");
+    end
+
+    done_time = 0.0;
+    reentry_captures = 0;
+    while ($realtime < entry_time + 2.0 * real'(BIST_CYCLES) * core_period + 10000.0) begin
+      realtime low;
+      realtime high;
+      bit zero_ok;
+      bit pass_ok;
+      tap_idle(2);
+      dr_scan(13, 64'h0, data_out);
+      result = data_out[12:0];
+      reentry_captures++;
+
+      // the capture edge is 15 tck cycles before the end of the scan
+      high = $realtime - 15.0 * tck_period + core_period;
+      low = high - 8.0 * tck_period - 2.0 * core_period;
+      zero_ok = overlaps(low, high, first_start[0], first_end[1]) || overlaps(low, high, second_start[0], second_end[1]);
+      pass_ok = low <= first_start[1] || overlaps(low, high, first_end[0], second_start[1]) || high >= second_end[0];
+      if (!((result === 13'h0 && zero_ok) || (result === RESULT_PASS && pass_ok))) begin
+        fail($sformatf("re-entry: capture %.1f us after the entry read %h, expected %s", (high - entry_time) / 1000.0,
+                       result, zero_ok && pass_ok ? "0000 or 1000" : zero_ok ? "0000" : "1000"));
+      end
+      if (result === RESULT_PASS && done_time == 0.0) begin
+        done_time = high;
+      end
+    end
+    $display("%t re-entry: result %h after %0d captures, 1000 first read %.1f us after the entry", $realtime, result,
+             reentry_captures, (done_time - entry_time) / 1000.0);
+    if (result !== RESULT_PASS) begin
+      fail($sformatf("re-entry: final result %h, expected %h", result, RESULT_PASS));
+    end
+    ir_scan(IR_BYPASS);
+    tap_idle(4);
 
     $display("mbist: result %h, status %h, %0d tdo checks, %0d errors", result, status, tdo_checks, errors);
-    $display("%0d passed, %0d failed", errors == 0, errors != 0);
+    passed = int'(first_errors == 0) + int'(errors == first_errors);
+    $display("%0d passed, %0d failed", passed, 2 - passed);
     if (errors != 0) begin
       $error("memory BIST failed");
     end
