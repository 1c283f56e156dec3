`timescale 1ns/1ps

// The gated memory BIST sequencer, SRAM wrappers and test control run beside
// release 1.1's ungated copies (module names ending in _ref) on the same
// stimulus, and every register is compared after every core clock edge. A collar
// register merged into its twin is compared through the twin.
module bist_gating_tb;

  localparam real CORE_PERIOD = 8.447;
  localparam real TCK_PERIOD = 100.0;

  int cycles = 200000;
  int seed = 1;

  logic clk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b1;
  logic trst_n = 1'b0;
  logic sel_mbist = 1'b0;
  logic sel_scan = 1'b0;
  logic test_enable = 1'b0;
  logic idle = 1'b0;

  // functional traffic to both banks, stopped while the sequencer aborts
  logic        traffic = 1'b0;
  logic        req = 1'b0;
  logic        we = 1'b0;
  logic [8:0]  addr = '0;
  logic [31:0] wdata = '0;

  // status events and counts for test control
  logic [8:0]  events = '0;
  logic [15:0] perf_solve = '0;
  logic [15:0] perf_build = '0;
  logic [15:0] perf_hold = '0;
  logic [15:0] core_tx = '0;

  always #(CORE_PERIOD / 2.0) clk = ~clk;
  always #(TCK_PERIOD / 2.0) tck = ~tck;

  // gated units
  logic        abort;
  logic [10:0] bist_mode;
  logic        bist_start;
  logic [10:0] bist_done;
  logic [10:0] bist_fail;
  logic [12:0] result;
  logic        st_bist_done;
  logic        st_bist_fail;
  logic [31:0] rdata_32;
  logic [15:0] rdata_16;

  mbist u_mbist (
    .clk          (clk),
    .rst_n        (rst_n),
    .test_enable  (test_enable),
    .sel_mbist    (sel_mbist),
    .abort        (abort),
    .idle         (idle),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .result       (result),
    .st_bist_done (st_bist_done),
    .st_bist_fail (st_bist_fail)
  );

  sram_512x32 u_bank (
    .clk           (clk),
    .rst_n         (rst_n),
    .req           (req),
    .we            (we),
    .addr          (addr),
    .wdata         (wdata),
    .rdata         (rdata_32),
    .bist_mode     (bist_mode[0]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[0]),
    .bist_fail     (bist_fail[0]),
    .collar_enable (abort),
    .test_enable   (test_enable)
  );

  sram_512x16 u_buffer (
    .clk           (clk),
    .rst_n         (rst_n),
    .req           (req),
    .we            (we),
    .addr          (addr),
    .wdata         (wdata[15:0]),
    .rdata         (rdata_16),
    .bist_mode     (bist_mode[8]),
    .bist_start    (bist_start),
    .bist_done     (bist_done[8]),
    .bist_fail     (bist_fail[8]),
    .collar_enable (abort),
    .test_enable   (test_enable)
  );

  assign bist_done[7:1] = '1;
  assign bist_done[10:9] = '1;
  assign bist_fail[7:1] = '0;
  assign bist_fail[10:9] = '0;

  logic [15:0] tap_status;
  logic [47:0] tap_perf;
  logic [12:0] tap_mbist;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_tx;

  test_ctrl u_test_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .st_cfg_reject      (events[0]),
    .st_format_error    (events[1]),
    .st_cir_drop_rx     (events[2]),
    .st_cir_drop_solver (events[3]),
    .st_late            (events[4]),
    .st_pivot_floor     (events[5]),
    .st_overflow        (events[6]),
    .st_bist_done       (st_bist_done),
    .st_bist_fail       (st_bist_fail),
    .perf_solve_cycles  (perf_solve),
    .perf_build_cycles  (perf_build),
    .perf_hold_cycles   (perf_hold),
    .mbist_result       (result),
    .tck                (tck),
    .trst_n             (trst_n),
    .tap_status         (tap_status),
    .tap_perf           (tap_perf),
    .tap_mbist          (tap_mbist),
    .sel_scan           (sel_scan),
    .pin_scan_en        (events[7]),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .core_tx_data       (core_tx),
    .scan_tx_data       (scan_tx)
  );

  // ungated copies
  logic        abort_ref;
  logic [10:0] bist_mode_ref;
  logic        bist_start_ref;
  logic [10:0] bist_done_ref;
  logic [10:0] bist_fail_ref;
  logic [12:0] result_ref;
  logic        st_bist_done_ref;
  logic        st_bist_fail_ref;
  logic [31:0] rdata_32_ref;
  logic [15:0] rdata_16_ref;

  mbist_ref u_mbist_ref (
    .clk          (clk),
    .rst_n        (rst_n),
    .sel_mbist    (sel_mbist),
    .abort        (abort_ref),
    .idle         (idle),
    .bist_mode    (bist_mode_ref),
    .bist_start   (bist_start_ref),
    .bist_done    (bist_done_ref),
    .bist_fail    (bist_fail_ref),
    .result       (result_ref),
    .st_bist_done (st_bist_done_ref),
    .st_bist_fail (st_bist_fail_ref)
  );

  sram_512x32_ref u_bank_ref (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (req),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata),
    .rdata      (rdata_32_ref),
    .bist_mode  (bist_mode_ref[0]),
    .bist_start (bist_start_ref),
    .bist_done  (bist_done_ref[0]),
    .bist_fail  (bist_fail_ref[0])
  );

  sram_512x16_ref u_buffer_ref (
    .clk        (clk),
    .rst_n      (rst_n),
    .req        (req),
    .we         (we),
    .addr       (addr),
    .wdata      (wdata[15:0]),
    .rdata      (rdata_16_ref),
    .bist_mode  (bist_mode_ref[8]),
    .bist_start (bist_start_ref),
    .bist_done  (bist_done_ref[8]),
    .bist_fail  (bist_fail_ref[8])
  );

  assign bist_done_ref[7:1] = '1;
  assign bist_done_ref[10:9] = '1;
  assign bist_fail_ref[7:1] = '0;
  assign bist_fail_ref[10:9] = '0;

  logic [15:0] tap_status_ref;
  logic [47:0] tap_perf_ref;
  logic [12:0] tap_mbist_ref;
  logic        test_mode_ref;
  logic        scan_en_ref;
  logic [15:0] scan_tx_ref;

  test_ctrl_ref u_test_ctrl_ref (
    .clk                (clk),
    .rst_n              (rst_n),
    .st_cfg_reject      (events[0]),
    .st_format_error    (events[1]),
    .st_cir_drop_rx     (events[2]),
    .st_cir_drop_solver (events[3]),
    .st_late            (events[4]),
    .st_pivot_floor     (events[5]),
    .st_overflow        (events[6]),
    .st_bist_done       (st_bist_done_ref),
    .st_bist_fail       (st_bist_fail_ref),
    .perf_solve_cycles  (perf_solve),
    .perf_build_cycles  (perf_build),
    .perf_hold_cycles   (perf_hold),
    .mbist_result       (result_ref),
    .tck                (tck),
    .trst_n             (trst_n),
    .tap_status         (tap_status_ref),
    .tap_perf           (tap_perf_ref),
    .tap_mbist          (tap_mbist_ref),
    .sel_scan           (sel_scan),
    .pin_scan_en        (events[7]),
    .test_mode          (test_mode_ref),
    .scan_en            (scan_en_ref),
    .core_tx_data       (core_tx),
    .scan_tx_data       (scan_tx_ref)
  );

  // comparison after every edge
  int compared = 0;
  int mismatches = 0;
  int tests_started = 0;
  int reruns = 0;
  int reads = 0;
  int view_loads = 0;

  task automatic differ(input string name, input logic [127:0] gated, input logic [127:0] reference);
    if (gated !== reference) begin
      mismatches++;
      if (mismatches <= 20) begin
        $display("%t ERROR: %s is %h, release 1.1 has %h", $realtime, name, gated, reference);
      end
    end
  endtask

  always @(negedge clk) begin
    if (compared < cycles) begin
      compared++;

      differ("mbist.state", 128'(u_mbist.state), 128'(u_mbist_ref.state));
      differ("mbist.wait_count", 128'(u_mbist.wait_count), 128'(u_mbist_ref.wait_count));
      differ("mbist.rerun", 128'(u_mbist.rerun), 128'(u_mbist_ref.rerun));
      differ("mbist.abort", 128'(abort), 128'(abort_ref));
      differ("mbist.bist_mode", 128'(bist_mode), 128'(bist_mode_ref));
      differ("mbist.bist_start", 128'(bist_start), 128'(bist_start_ref));
      differ("mbist.result", 128'(result), 128'(result_ref));
      differ("mbist.st_bist_done", 128'(st_bist_done), 128'(st_bist_done_ref));
      differ("mbist.st_bist_fail", 128'(st_bist_fail), 128'(st_bist_fail_ref));

      differ("bank.rdata", 128'(rdata_32), 128'(rdata_32_ref));
      differ("bank.state", 128'(u_bank.u_bist.state), 128'(u_bank_ref.u_bist.state));
      differ("bank.element", 128'(u_bank.u_bist.element), 128'(u_bank_ref.u_bist.element));
      differ("bank.second", 128'(u_bank.u_bist.second), 128'(u_bank_ref.u_bist.second));
      differ("bank.count", 128'(u_bank.u_bist.count), 128'(u_bank_ref.u_bist.count));
      differ("bank.drain_count", 128'(u_bank.u_bist.drain_count), 128'(u_bank_ref.u_bist.drain_count));
      differ("bank.pins", 128'({u_bank.u_bist.bist_men, u_bank.u_bist.bist_wen, u_bank.u_bist.bist_ren}),
             128'({u_bank_ref.u_bist.bist_men, u_bank_ref.u_bist.bist_wen, u_bank_ref.u_bist.bist_ren}));
      differ("bank.bist_addr", 128'(u_bank.u_bist.bist_addr), 128'(u_bank_ref.u_bist.bist_addr));
      differ("bank.bist_din", 128'(u_bank.u_bist.bist_din), 128'(u_bank_ref.u_bist.bist_din));
      differ("bank.compare", 128'({u_bank.u_bist.bist_ren, u_bank.u_bist.din_value,
                                   u_bank.u_bist.expect_read_1, u_bank.u_bist.expect_read_2,
                                   u_bank.u_bist.expect_value_1, u_bank.u_bist.expect_value_2}),
             128'({u_bank_ref.u_bist.issue_read, u_bank_ref.u_bist.issue_value,
                   u_bank_ref.u_bist.expect_read_1, u_bank_ref.u_bist.expect_read_2,
                   u_bank_ref.u_bist.expect_value_1, u_bank_ref.u_bist.expect_value_2}));
      differ("bank.result", 128'({bist_done[0], bist_fail[0]}), 128'({bist_done_ref[0], bist_fail_ref[0]}));

      differ("buffer.rdata", 128'(rdata_16), 128'(rdata_16_ref));
      differ("buffer.state", 128'(u_buffer.u_bist.state), 128'(u_buffer_ref.u_bist.state));
      differ("buffer.element", 128'(u_buffer.u_bist.element), 128'(u_buffer_ref.u_bist.element));
      differ("buffer.second", 128'(u_buffer.u_bist.second), 128'(u_buffer_ref.u_bist.second));
      differ("buffer.count", 128'(u_buffer.u_bist.count), 128'(u_buffer_ref.u_bist.count));
      differ("buffer.drain_count", 128'(u_buffer.u_bist.drain_count), 128'(u_buffer_ref.u_bist.drain_count));
      differ("buffer.pins", 128'({u_buffer.u_bist.bist_men, u_buffer.u_bist.bist_wen, u_buffer.u_bist.bist_ren}),
             128'({u_buffer_ref.u_bist.bist_men, u_buffer_ref.u_bist.bist_wen, u_buffer_ref.u_bist.bist_ren}));
      differ("buffer.bist_addr", 128'(u_buffer.u_bist.bist_addr), 128'(u_buffer_ref.u_bist.bist_addr));
      differ("buffer.bist_din", 128'(u_buffer.u_bist.bist_din), 128'(u_buffer_ref.u_bist.bist_din));
      differ("buffer.compare", 128'({u_buffer.u_bist.bist_ren, u_buffer.u_bist.din_value,
                                     u_buffer.u_bist.expect_read_1, u_buffer.u_bist.expect_read_2,
                                     u_buffer.u_bist.expect_value_1, u_buffer.u_bist.expect_value_2}),
             128'({u_buffer_ref.u_bist.issue_read, u_buffer_ref.u_bist.issue_value,
                   u_buffer_ref.u_bist.expect_read_1, u_buffer_ref.u_bist.expect_read_2,
                   u_buffer_ref.u_bist.expect_value_1, u_buffer_ref.u_bist.expect_value_2}));
      differ("buffer.result", 128'({bist_done[8], bist_fail[8]}), 128'({bist_done_ref[8], bist_fail_ref[8]}));

      differ("test_ctrl.status", 128'(u_test_ctrl.status), 128'(u_test_ctrl_ref.status));
      differ("test_ctrl.view_hold", 128'(u_test_ctrl.view_hold), 128'(u_test_ctrl_ref.view_hold));
      differ("test_ctrl.view_ack", 128'(u_test_ctrl.view_ack), 128'(u_test_ctrl_ref.view_ack));
      differ("test_ctrl.view_tck", 128'(u_test_ctrl.view_tck), 128'(u_test_ctrl_ref.view_tck));

      if (bist_start_ref) tests_started++;
      if (u_mbist_ref.state == 3'd5 && u_mbist_ref.rerun && u_mbist_ref.request) reruns++;
      if (req && !we) reads++;
      if (u_test_ctrl_ref.view_request_sync != u_test_ctrl_ref.view_ack) view_loads++;
    end
  end

  // traffic and the solver's idle flag
  always @(posedge clk) begin
    traffic <= !abort_ref;
    idle <= !traffic && !req;
    if (traffic && $urandom_range(99) < 60) begin
      req <= 1'b1;
      we <= $urandom_range(1);
      addr <= 9'($urandom);
      wdata <= $urandom;
    end else begin
      req <= 1'b0;
    end
    events <= '0;
    if ($urandom_range(999) < 4) events[$urandom_range(7)] <= 1'b1;
    if ($urandom_range(99) < 5) begin
      perf_solve <= 16'($urandom);
      perf_build <= 16'($urandom);
      perf_hold <= 16'($urandom);
    end
    core_tx <= 16'($urandom);
  end

  // the MBIST decode: entries held through a test, exits and re-entries in a test,
  // short exits, trst_n (which leaves MBIST) and rst_n during a test. The test enable of
  // the sequencer and the wrappers opens their gates at times; test control's own follows
  // the SCAN instruction, whose gates would load the view copy on every edge, so sel_scan
  // stays low.
  task automatic wait_cycles(input int low, input int high);
    repeat ($urandom_range(high, low)) @(posedge clk);
    #(CORE_PERIOD * real'($urandom_range(90)) / 100.0);
  endtask

  initial begin
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $timeformat(-9, 1, " ns", 12);

    // rst_n high at the start and low at 1 ns, as a board's power-on reset
    #1 rst_n = 1'b0;
    #(3.1 * TCK_PERIOD - 1.0);
    trst_n = 1'b1;
    #(2.3 * CORE_PERIOD);
    rst_n = 1'b1;

    forever begin
      case ($urandom_range(13))
        0, 1: begin
          sel_mbist = 1'b1;
          wait_cycles(5200, 6000);
          sel_mbist = 1'b0;
        end
        2, 3: begin
          sel_mbist = 1'b1;
          wait_cycles(20, 5000);
          sel_mbist = 1'b0;
          wait_cycles(1, 400);
          sel_mbist = 1'b1;
          wait_cycles(4000, 12000);
          sel_mbist = 1'b0;
        end
        4: begin
          sel_mbist = 1'b1;
          wait_cycles(1, 12);
          sel_mbist = 1'b0;
        end
        5: begin
          sel_mbist = 1'b1;
          wait_cycles(20, 5000);
          trst_n = 1'b0;
          sel_mbist = 1'b0;
          #(1.7 * TCK_PERIOD);
          trst_n = 1'b1;
        end
        6: begin
          sel_mbist = 1'b1;
          wait_cycles(20, 5000);
          rst_n = 1'b0;
          wait_cycles(1, 30);
          rst_n = 1'b1;
          wait_cycles(100, 6000);
          sel_mbist = 1'b0;
        end
        7: begin
          test_enable = 1'b1;
          wait_cycles(1, 60);
          test_enable = 1'b0;
        end
        9, 10: begin
          wait_cycles(1, 2000);
          rst_n = 1'b0;
          wait_cycles(1, 10);
          rst_n = 1'b1;
        end
        8: begin
          trst_n = 1'b0;
          #(1.3 * TCK_PERIOD);
          trst_n = 1'b1;
        end
        default: begin
          wait_cycles(1, 3000);
        end
      endcase
      wait_cycles(1, 200);
    end
  end

  initial begin
    wait (compared == cycles);
    $display("%0d cycles compared, %0d tests started, %0d further tests, %0d reads, %0d view loads, %0d mismatches",
             compared, tests_started, reruns, reads, view_loads, mismatches);
    if (mismatches == 0 && tests_started > 10 && reruns > 0 && reads > 1000 && view_loads > 100) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed");
    end
    $finish;
  end

endmodule
