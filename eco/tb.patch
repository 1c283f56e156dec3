--- a/tb/dfe_chip_tb.sv
+++ b/tb/dfe_chip_tb.sv
@@ -989,6 +989,442 @@
     finish_test();
   endtask
 
+  // MBIST re-entry
+  // Each change of the MBIST decode is logged against the count of clk_core edges, and a model
+  // turns the log into the result register's value on every edge. The model runs for each
+  // synchronizer delay, solver latency, test length and gap between tests within a cycle or so
+  // of the nominal figures, and a capture may read any value that one of these runs gives.
+  localparam int BIST_CYCLES = 5124;
+  localparam logic [12:0] BIST_PASS = 13'h1000;
+  localparam longint NEVER = 64'sd1 << 60;
+
+  typedef struct {
+    longint cycle;
+    bit held;
+  } decode_change_t;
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
+  } bist_capture_t;
+
+  longint core_edges = 0;
+  longint tck_history [8];
+  logic [3:0] ir_shift = '0;
+  bit mbist_held = 1'b0;
+  decode_change_t decode_log [$];
+  bist_capture_t capture_log [$];
+  bist_capture_t capture_now;
+
+  // the model starts from this edge, with MBIST left and the result given
+  longint model_from = 0;
+  logic [12:0] model_result = 13'h0;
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
+  // An entry acted on at edge e starts the test at e + 6, later by the solver's latency. At the
+  // end of a test, MBIST held after an exit in the test starts a further test, and MBIST held
+  // throughout holds the result until an exit. A new entry is acted on from 4 edges after the
+  // exit.
+  function automatic void bist_model(input int delay, input int latency, input int length, input int gap,
+                                     input longint horizon, output result_change_t results [$]);
+    longint from;
+    longint entry;
+    longint start;
+    longint finish;
+    longint leave;
+    bit running;
+
+    results = {};
+    results.push_back('{cycle: model_from, value: model_result});
+    from = model_from;
+    forever begin
+      entry = decode_first(1'b1, from, delay);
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
+      from = leave + 4;
+    end
+  endfunction
+
+  string sequence_name = "";
+  realtime sequence_origin = 0.0;
+  longint sequence_cycle = 0;
+  int sequence_capture = 0;
+
+  task automatic bist_sequence(input string name);
+    sequence_name = name;
+    sequence_origin = $realtime + 2000.0;
+    sequence_cycle = core_edges;
+    sequence_capture = capture_log.size();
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
+  // captures of the sequence against the model
+  task automatic bist_judge();
+    int count;
+    int wrong;
+    int open;
+    bit zero_ok [];
+    bit pass_ok [];
+    int tests;
+    int tests_first;
+    bit first_run;
+    result_change_t results [$];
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
+    first_run = 1'b1;
+    for (int delay = 2; delay <= 4; delay++) begin
+      for (int latency = 0; latency <= 4; latency++) begin
+        for (int length = BIST_CYCLES - 1; length <= BIST_CYCLES + 1; length++) begin
+          for (int gap = 3; gap <= 5; gap++) begin
+            bist_model(delay, latency, length, gap, core_edges, results);
+
+            // every run must give the same tests, or the schedule is too close to an edge
+            tests = 0;
+            foreach (results[j]) begin
+              if (results[j].cycle > sequence_cycle && results[j].value == 13'h0) tests++;
+            end
+            if (first_run) begin
+              tests_first = tests;
+              first_run = 1'b0;
+            end else if (tests != tests_first) begin
+              bench_error($sformatf("%s: the model's tests depend on its timing", sequence_name));
+            end
+
+            for (int i = 0; i < count; i++) begin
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
+            end
+          end
+        end
+      end
+    end
+
+    wrong = 0;
+    open = 0;
+    reads = "";
+    for (int i = 0; i < count; i++) begin
+      capture = capture_log[sequence_capture + i];
+      open += int'(zero_ok[i] && pass_ok[i]);
+      if (verbose) begin
+        $display("%t MBIST capture %.1f us into the sequence, edges %0d to %0d: %h, 0000 %s, 1000 %s",
+                 capture.when, sequence_us(capture.when), capture.oldest, capture.newest, capture.value,
+                 zero_ok[i] ? "allowed" : "not allowed", pass_ok[i] ? "allowed" : "not allowed");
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
+    end
+    if (wrong > 2) begin
+      fail($sformatf("%s: %0d wrong captures in all", sequence_name, wrong));
+    end
+    if (count > 0) begin
+      reads = {reads, $sformatf(" %h at %.1f to %.1f us", run_value, sequence_us(run_start), sequence_us(run_end))};
+    end
+    if (tests_first > 0) begin
+      status_set |= ST_BIST_DONE;
+    end
+    $display("%t MBIST %s: %0d tests, %0d captures (%0d open to both values):%s", $realtime, sequence_name,
+             tests_first, count, open, reads);
+  endtask
+
+  // The sequences start with MBIST left, the result given and no packet due. The first one
+  // takes a configuration and a CIR in its first test, which the receiver must ignore, so
+  // nothing may leave at that CIR's deadline; the first CIR after the exit is solved.
+  task automatic mbist_reentry(input logic [12:0] result_before);
+    int ignored;
+    int solved;
+    int ignored_eop;
+    int seen_before;
+
+    load_case("short_cir", ignored);
+    load_case("full_d63", solved);
+    model_from = core_edges;
+    model_result = result_before;
+
+    // left and loaded again while the test runs: a further test
+    bist_sequence("exit and re-entry in the test");
+    model_bist_enter();
+    bist_load(IR_MBIST, 0.0);
+    bist_load(IR_BYPASS, 3000.0);
+    bist_load(IR_MBIST, 6000.0);
+    fork
+      bist_until(20000.0);
+      begin
+        link_gap(200);
+        send_case_config(ignored);
+        send_cir(ignored);
+        ignored_eop = last_eop_edge;
+      end
+    join
+    bist_load(IR_BYPASS, 100000.0);
+    bist_until(102000.0);
+    bist_judge();
+
+    // traffic around that BIST run
+    model_bist_exit();
+    link_gap(BIST_WINDOW + 40);
+    seen_before = packets_seen;
+    send_case_config(solved);
+    send_cir(solved);
+    while (link_edge < ignored_eop + LATENCY + 600) begin
+      link_slot();
+    end
+    wait_drained(2 * LATENCY);
+    if (packets_seen != seen_before + 1) begin
+      fail($sformatf("%0d coefficient packets after the MBIST exit, expected 1", packets_seen - seen_before));
+    end
+    $display("%t MBIST exit and re-entry in the test: CIR of edge %0d ignored, none left by edge %0d; %0d packet after the exit",
+             $realtime, ignored_eop, link_edge, packets_seen - seen_before);
+
+    // left and loaded again after the end: a new test
+    bist_sequence("exit and re-entry after the end");
+    bist_load(IR_MBIST, 0.0);
+    bist_load(IR_BYPASS, 60000.0);
+    bist_load(IR_MBIST, 63000.0);
+    bist_load(IR_BYPASS, 116000.0);
+    bist_until(118000.0);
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
+  endtask
+
   // one MBIST run; the exit is by instruction or by trst_n
   task automatic mbist_poll(input int polls, output logic [63:0] result);
     for (int i = 0; i < polls; i++) begin
@@ -1182,9 +1618,19 @@
     send_case_config(ids[1]);
     send_cir(ids[1]);
     link_wait_until(last_eop_edge + LATENCY + 8);
+
+    // then the re-entry sequences, from the result of the last run
+    wait_drained(2 * LATENCY);
+    mbist_reentry(BIST_PASS);
     finish_test(ST_CIR_DROP | ST_FORMAT_ERROR);
   endtask
 
+  task automatic test_mbist_reentry();
+    start_chip();
+    mbist_reentry(13'h0);
+    finish_test();
+  endtask
+
   // singular and near-singular matrices
   task automatic test_singular();
     int ids [2];
@@ -1507,7 +1953,7 @@
         test_trst();
       end
       "mbist": begin
-        watchdog_ns = 2.4e6;
+        watchdog_ns = 4.0e6;
         test_mbist();
       end
       "singular": begin
@@ -1522,6 +1968,10 @@
         watchdog_ns = 2.7e6;
         test_errors();
       end
+      "mbist_reentry": begin
+        watchdog_ns = 1.6e6;
+        test_mbist_reentry();
+      end
       default: begin
         bench_error($sformatf("unknown test %s", test_name));
       end
--- a/tb/gate/mbist_tb.sv
+++ b/tb/gate/mbist_tb.sv
@@ -6,6 +6,7 @@
   localparam logic [12:0] RESULT_PASS = 13'h1000;
   localparam int MACROS = 11;
   localparam int ABSENT_MACRO = 7;
+  localparam int BIST_CYCLES = 5124;
 
   real core_period = 8.447;
   real link_period = 23.228;
@@ -87,6 +88,45 @@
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
+  // every macro's A_BIST_EN, watched from the first test's start to the further test's end
+  int enable_watches = 0;
+  int enables_high = 0;
+  realtime enable_from = 0.0;
+  realtime enable_to = 0.0;
+  int enable_misses = 0;
+  int enable_fewest = MACROS;
+  realtime enable_first_miss = 0.0;
+
+  function automatic void enable_note(input bit rise);
+    enables_high += rise ? 1 : -1;
+  endfunction
+
+  always @(posedge clk_core) begin
+    if (enable_to > 0.0 && $realtime >= enable_from && $realtime <= enable_to && enables_high != enable_watches) begin
+      if (enable_misses == 0) enable_first_miss = $realtime;
+      if (enables_high < enable_fewest) enable_fewest = enables_high;
+      enable_misses++;
+    end
+  end
+
+  function automatic bit overlaps(input realtime low, input realtime high, input realtime from, input realtime to);
+    return low <= to && high >= from;
+  endfunction
+
   function automatic string macro_name(input int bit_index);
     if (bit_index < 8) return $sformatf("lane bank %0d", bit_index);
     if (bit_index < 10) return $sformatf("CIR buffer %0d", bit_index - 8);
@@ -99,6 +139,11 @@
     logic [15:0] status;
     int polls;
     realtime entry_time;
+    realtime exit_time;
+    realtime done_time;
+    int first_errors;
+    int reentry_captures;
+    int passed;
 
     $timeformat(-9, 1, " ns", 12);
 
@@ -154,9 +199,78 @@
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
+    enable_from = first_start[1];
+    enable_to = second_end[0];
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
+    if (enable_watches != MACROS - 1) begin
+      fail($sformatf("re-entry: %0d macros watched, the chip has %0d", enable_watches, MACROS - 1));
+    end else if (enable_misses > 0) begin
+      fail($sformatf("re-entry: A_BIST_EN high on only %0d of %0d macros in %0d core cycles from %.1f us after the entry, expected all from %.1f to %.1f us",
+                     enable_fewest, enable_watches, enable_misses, (enable_first_miss - entry_time) / 1000.0,
+                     (enable_from - entry_time) / 1000.0, (enable_to - entry_time) / 1000.0));
+    end else begin
+      $display("%t re-entry: A_BIST_EN high on all %0d macros from %.1f to %.1f us after the entry", $realtime,
+               enable_watches, (enable_from - entry_time) / 1000.0, (enable_to - entry_time) / 1000.0);
+    end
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
@@ -164,3 +278,29 @@
   end
 
 endmodule
+
+module bist_enable_watch (
+  input logic enable
+);
+
+  bit high = 1'b0;
+
+  initial begin
+    mbist_tb.enable_watches++;
+  end
+
+  always @(enable) begin
+    if (enable === 1'b1 && !high) begin
+      high = 1'b1;
+      mbist_tb.enable_note(1'b1);
+    end else if (enable !== 1'b1 && high) begin
+      high = 1'b0;
+      mbist_tb.enable_note(1'b0);
+    end
+  end
+
+endmodule
+
+// bound to the kit's macro model, which the RTL and the netlist both instantiate
+bind RM_IHPSG13_1P_512x32_c2_bm_bist bist_enable_watch u_enable_watch (.enable(A_BIST_EN));
+bind RM_IHPSG13_1P_512x16_c2_bm_bist bist_enable_watch u_enable_watch (.enable(A_BIST_EN));
