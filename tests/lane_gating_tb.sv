`timescale 1ns/1ps

// The solver runs with its gated lanes, and beside each lane release 1.1's
// ungated copy (lane_ref, with its own bank) takes the same inputs. After every
// core clock edge the lane's outputs, its bank's inputs and every register
// that keeps its release 1.1 value are compared in full, and the registers
// that now hold while unused are compared in the cycles that read them.
module lane_gating_tb;

  localparam int LANES = 7;
  localparam int WORDS = 1032;
  localparam logic [1:0] D_OUT = 2'd1;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        cir_start = 1'b0;
  logic        tap_valid = 1'b0;
  logic [15:0] tap_data = '0;
  logic        cir_end = 1'b0;
  logic        cir_ok = 1'b0;
  logic [15:0] cir_noise = '0;
  logic [9:0]  cir_taps = '0;
  logic [6:0]  cir_nf = '0;
  logic [8:0]  cir_nb = '0;
  logic [6:0]  cir_delay = '0;
  logic [7:0]  cir_load = '0;
  logic        drain_valid;
  logic [15:0] drain_data;
  logic        drain_sop;
  logic        drain_eop;
  logic        drain_skip;
  logic        st_cir_drop;
  logic        st_pivot_floor;
  logic        st_overflow;
  logic [15:0] perf_solve_cycles;
  logic [15:0] perf_build_cycles;
  logic [15:0] perf_hold_cycles;
  logic        abort = 1'b0;
  logic        idle;
  logic [10:0] bist_mode = '0;
  logic        bist_start = 1'b0;
  logic [10:0] bist_done;
  logic [10:0] bist_fail;

  always #4.2235 clk = !clk;
  // The stimulus changes 1 ns after each clock edge. Driven by nonblocking assignments at the
  // edge itself, the simulator let the free-running registers take a new input in the cycle it
  // was set, while a gate's latch, closed at that edge, passed it a cycle later, as the
  // hardware does; the free and gated registers then differed for a reason of the bench alone.
  logic        clk_drive;
  assign #1 clk_drive = clk;

  dfe_solver #(.LANES(LANES)) dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_mode        (1'b0),
    .scan_en          (1'b0),
    .cir_start        (cir_start),
    .tap_valid        (tap_valid),
    .tap_data         (tap_data),
    .cir_end          (cir_end),
    .cir_ok           (cir_ok),
    .cir_noise        (cir_noise),
    .cir_taps         (cir_taps),
    .cir_nf           (cir_nf),
    .cir_nb           (cir_nb),
    .cir_delay        (cir_delay),
    .cir_load         (cir_load),
    .drain_valid      (drain_valid),
    .drain_ready      (1'b1),
    .drain_data       (drain_data),
    .drain_sop        (drain_sop),
    .drain_eop        (drain_eop),
    .drain_skip       (drain_skip),
    .tx_level         ('0),
    .st_cir_drop      (st_cir_drop),
    .st_pivot_floor   (st_pivot_floor),
    .st_overflow      (st_overflow),
    .perf_solve_cycles(perf_solve_cycles),
    .perf_build_cycles(perf_build_cycles),
    .perf_hold_cycles (perf_hold_cycles),
    .abort            (abort),
    .idle             (idle),
    .bist_mode        (bist_mode),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail)
  );

  // reference lanes on the gated lanes' inputs
  for (genvar l = 0; l < LANES; l++) begin : g_ref
    logic [39:0] sum_out;
    logic        ovf_event;
    logic        busy;
    logic        bist_done_ref;
    logic        bist_fail_ref;

    lane_ref #(.LANES(LANES), .LANE(l)) u_ref (
      .clk          (clk),
      .rst_n        (rst_n),
      .clock_enable (dut.g_lane[l].u_lane.clock_enable),
      .test_enable  (dut.g_lane[l].u_lane.test_enable),
      .abort        (dut.g_lane[l].u_lane.abort),
      .cmd_op       (dut.g_lane[l].u_lane.cmd_op),
      .cmd_q        (dut.g_lane[l].u_lane.cmd_q),
      .cmd_jl       (dut.g_lane[l].u_lane.cmd_jl),
      .cmd_j        (dut.g_lane[l].u_lane.cmd_j),
      .cmd_i        (dut.g_lane[l].u_lane.cmd_i),
      .cmd_t        (dut.g_lane[l].u_lane.cmd_t),
      .cmd_mask     (dut.g_lane[l].u_lane.cmd_mask),
      .cmd_dump     (dut.g_lane[l].u_lane.cmd_dump),
      .cmd_dump_lane(dut.g_lane[l].u_lane.cmd_dump_lane),
      .cfg_nf       (dut.g_lane[l].u_lane.cfg_nf),
      .late_asel    (dut.g_lane[l].u_lane.late_asel),
      .late_bsel    (dut.g_lane[l].u_lane.late_bsel),
      .late_row     (dut.g_lane[l].u_lane.late_row),
      .late_pidx    (dut.g_lane[l].u_lane.late_pidx),
      .late_pair    (dut.g_lane[l].u_lane.late_pair),
      .tail_first   (dut.g_lane[l].u_lane.tail_first),
      .tail_last    (dut.g_lane[l].u_lane.tail_last),
      .tail_sub     (dut.g_lane[l].u_lane.tail_sub),
      .tail_self    (dut.g_lane[l].u_lane.tail_self),
      .tap_h0       (dut.g_lane[l].u_lane.tap_h0),
      .tap_lane     (dut.g_lane[l].u_lane.tap_lane),
      .bc_valid     (dut.bc_valid),
      .bc_all       (dut.bc_all),
      .bc_lane      (dut.bc_lane),
      .bc_addr      (dut.bc_addr),
      .bc_data      (dut.bc_data),
      .sum_out      (sum_out),
      .ovf_event    (ovf_event),
      .busy         (busy),
      .bist_mode    (dut.g_lane[l].u_lane.bist_mode),
      .bist_start   (dut.g_lane[l].u_lane.bist_start),
      .bist_done    (bist_done_ref),
      .bist_fail    (bist_fail_ref)
    );
  end

  // comparison, half a period after each edge
  int errors = 0;
  longint compared = 0;
  string held [] = '{"bc_all_q", "bc_lane_q", "bc_addr_q", "bc_data_q", "c1_q", "c1_jl", "c1_j", "c1_i", "c1_t",
                     "nf", "opa", "opb", "c4_row", "c4_pidx", "tap_h0_q", "tap_lane_q", "opa_q", "opb_q", "raw_q",
                     "pp_lo", "pp_hi", "c5_raw_value", "product"};
  longint checks [string];
  logic sum_load_seen [LANES];

  function automatic void differ(int l, string name, logic [63:0] gated, logic [63:0] reference);
    if (errors < 20) begin
      $display("ERROR: %s is %0h in lane %0d, release 1.1 has %0h (t = %0t)", name, gated, l, reference, $time);
    end
    errors++;
  endfunction

`define LANE(l) dut.g_lane[l].u_lane
`define REF(l) g_ref[l].u_ref
`define SAME(l, name) \
  checks[`"name`"] = checks[`"name`"] + 1; \
  if (`LANE(l).name !== `REF(l).name) differ(l, `"name`", 64'(`LANE(l).name), 64'(`REF(l).name));
`define SAME_WHEN(l, cond, name) \
  if (`REF(l).cond) begin \
    `SAME(l, name) \
  end

`define COMPARE(l) \
  always @(negedge clk) begin \
    compared++; \
    `SAME(l, sum_out) `SAME(l, ovf_event) `SAME(l, busy) \
    `SAME(l, bank_req) `SAME(l, bank_we) `SAME(l, bank_addr) `SAME(l, bank_wdata) \
    `SAME(l, rdata) `SAME(l, bist_done) `SAME(l, bist_fail) \
    `SAME(l, c1_op) `SAME(l, c1_dump) `SAME(l, c1_mask) \
    `SAME(l, d_rd) `SAME(l, d_addr) `SAME(l, d_mac) `SAME(l, d_raw) `SAME(l, d_rawa) \
    `SAME(l, d_capx) `SAME(l, d_capy) `SAME(l, d_caprow) `SAME(l, d_dest) `SAME(l, d_pass) \
    `SAME(l, c2_mac) `SAME(l, c3_mac) `SAME(l, c4_mac) `SAME(l, q_mac) `SAME(l, c5_mac) `SAME(l, c6_mac) \
    `SAME(l, c2_raw) `SAME(l, c3_raw) `SAME(l, c4_raw) `SAME(l, q_raw) `SAME(l, c5_raw) `SAME(l, c6_raw) \
    `SAME(l, c2_rawa) `SAME(l, c3_rawa) `SAME(l, c4_rawa) \
    `SAME(l, c2_capx) `SAME(l, c3_capx) `SAME(l, c4_capx) \
    `SAME(l, c2_capy) `SAME(l, c3_capy) `SAME(l, c4_capy) \
    `SAME(l, c2_caprow) `SAME(l, c3_caprow) `SAME(l, c4_caprow) \
    `SAME(l, c2_dump) `SAME(l, c3_dump) `SAME(l, c4_dump) `SAME(l, q_dump) `SAME(l, c5_dump) `SAME(l, c6_dump) \
    `SAME(l, c2_pass) `SAME(l, c3_pass) `SAME(l, c4_pass) `SAME(l, q_pass) `SAME(l, c5_pass) `SAME(l, c6_pass) \
    `SAME(l, c2_dest) `SAME(l, c3_dest) `SAME(l, c4_dest) `SAME(l, q_dest) `SAME(l, c5_dest) `SAME(l, c6_dest) \
    `SAME(l, c4_pair) `SAME(l, c6_first) `SAME(l, c6_last) `SAME(l, c6_sub) `SAME(l, c6_self) \
    `SAME(l, wq_full) `SAME(l, wq_addr) `SAME(l, wq_data) `SAME(l, bc_valid_q) \
    `SAME(l, held_x) `SAME(l, held_ya) `SAME(l, acc) `SAME(l, hold) \
    for (int r = 0; r < `LANE(l).ROWS; r++) begin \
      checks["row_l"] = checks["row_l"] + 1; \
      if (`LANE(l).row_l[r] !== `REF(l).row_l[r]) differ(l, $sformatf("row_l[%0d]", r), 64'(`LANE(l).row_l[r]), 64'(`REF(l).row_l[r])); \
    end \
    `SAME_WHEN(l, bc_valid_q, bc_all_q) `SAME_WHEN(l, bc_valid_q, bc_lane_q) \
    `SAME_WHEN(l, bc_valid_q, bc_addr_q) `SAME_WHEN(l, bc_valid_q, bc_data_q) \
    if (`REF(l).c1_op inside {3'd3, 3'd4, 3'd5, 3'd6}) begin \
      `SAME(l, c1_q) `SAME(l, c1_jl) `SAME(l, c1_j) `SAME(l, c1_i) `SAME(l, c1_t) `SAME(l, nf) \
    end \
    `SAME_WHEN(l, c4_mac, opa) `SAME_WHEN(l, c4_mac, opb) `SAME_WHEN(l, c4_caprow, c4_row) \
    `SAME_WHEN(l, c4_pair, c4_pidx) `SAME_WHEN(l, c4_pair, tap_h0_q) `SAME_WHEN(l, c4_pair, tap_lane_q) \
    `SAME_WHEN(l, q_mac, opa_q) `SAME_WHEN(l, q_mac, opb_q) `SAME_WHEN(l, q_raw, raw_q) \
    `SAME_WHEN(l, c5_mac, pp_lo) `SAME_WHEN(l, c5_mac, pp_hi) `SAME_WHEN(l, c5_raw, c5_raw_value) \
    if (`REF(l).c6_mac || `REF(l).c6_raw) begin \
      `SAME(l, product) \
    end \
    /* sum_out is zero in every cycle that follows no result */ \
    checks["sum_out zero"] = checks["sum_out zero"] + 1; \
    if (rst_n && !sum_load_seen[l] && `LANE(l).sum_out != '0) begin \
      differ(l, "sum_out after no result", 64'(`LANE(l).sum_out), 64'(0)); \
    end \
  end \
  always @(posedge clk or negedge rst_n) begin \
    if (!rst_n) begin \
      sum_load_seen[l] <= 1'b0; \
    end else if (`LANE(l).clock_enable) begin \
      sum_load_seen[l] <= `LANE(l).c6_dump || `LANE(l).c6_pass || (`LANE(l).c6_last && `LANE(l).c6_dest == D_OUT); \
    end \
  end

  `COMPARE(0)
  `COMPARE(1)
  `COMPARE(2)
  `COMPARE(3)
  `COMPARE(4)
  `COMPARE(5)
  `COMPARE(6)

  // cases
  localparam int CASES = 7;
  string       case_name [CASES] = '{"cfg_a", "cfg_b", "short_cir", "nf2_nb448_a", "two_path", "load_reject",
                                     "full_d0"};
  logic [15:0] vec [CASES][WORDS];
  logic [15:0] load [WORDS];
  string       case_dir = "tests/cases";

  function automatic int index(string name);
    for (int n = 0; n < CASES; n++) begin
      if (case_name[n] == name) begin
        return n;
      end
    end
    $fatal(1, "no case %s", name);
    return 0;
  endfunction

  task automatic send(string name);
    int n;
    n = index(name);
    @(posedge clk_drive);
    cir_start <= 1'b1;
    @(posedge clk_drive);
    cir_start <= 1'b0;
    for (int k = 0; k < int'(vec[n][5]); k++) begin
      tap_valid <= 1'b1;
      tap_data <= vec[n][8 + k];
      @(posedge clk_drive);
    end
    tap_valid <= 1'b0;
    cir_end <= 1'b1;
    cir_ok <= 1'b1;
    cir_nf <= 7'(vec[n][0]);
    cir_nb <= 9'(vec[n][1]);
    cir_delay <= 7'(vec[n][2]);
    cir_load <= 8'(vec[n][3]);
    cir_noise <= vec[n][4];
    cir_taps <= 10'(vec[n][5]);
    @(posedge clk_drive);
    cir_end <= 1'b0;
    cir_ok <= 1'b0;
  endtask

  // the packet of a case, checked word by word
  int    expect_id = -1;
  int    expect_word = 0;
  int    packets = 0;

  always @(posedge clk) begin
    if (drain_valid && expect_id >= 0) begin
      int length;
      length = int'(vec[expect_id][0]) + int'(vec[expect_id][1]);
      if ((int'(vec[expect_id][6]) & 32) != 0) begin
        if (!drain_skip) begin
          $display("ERROR: %s sends words, expected its skip marker", case_name[expect_id]);
          errors++;
        end
        expect_id = -1;
        packets++;
      end else begin
        if (drain_data !== vec[expect_id][520 + expect_word]) begin
          if (errors < 20) begin
            $display("ERROR: %s word %0d is %04x, expected %04x", case_name[expect_id], expect_word, drain_data,
                     vec[expect_id][520 + expect_word]);
          end
          errors++;
        end
        expect_word++;
        if (expect_word == length) begin
          expect_id = -1;
          packets++;
        end
      end
    end
  end

  task automatic run_case(string name);
    expect_id = index(name);
    expect_word = 0;
    send(name);
    wait (expect_id < 0);
    repeat (60) @(posedge clk_drive);
    wait (idle);
  endtask

  // abort in the cycle of an event: 0 a first-column dump, 1 a factor row's
  // sum to the tree, 2 a pass of the reciprocal; with bist, memory BIST follows
  task automatic abort_at(string name, int kind, int skip, bit bist);
    int seen;
    expect_id = -1;
    send(name);
    seen = 0;
    forever begin
      @(negedge clk_drive);
      if (kind == 0 && `LANE(0).c5_dump || kind == 1 && dut.u_seq.state == 4'd7 && `LANE(0).tail_last ||
          kind == 2 && (`LANE(0).c5_pass || `LANE(1).c5_pass || `LANE(2).c5_pass || `LANE(3).c5_pass ||
                        `LANE(4).c5_pass || `LANE(5).c5_pass || `LANE(6).c5_pass)) begin
        if (seen == skip) begin
          break;
        end
        seen++;
      end
    end
    @(posedge clk_drive);
    abort <= 1'b1;
    $display("abort of %s in the cycle of event %0d at %0t", name, kind, $time);
    repeat (4) @(posedge clk_drive);
    if (bist) begin
      bist_mode <= 11'h07f;
      repeat (3) @(posedge clk_drive);
      bist_start <= 1'b1;
      @(posedge clk_drive);
      bist_start <= 1'b0;
      repeat (5200) @(posedge clk_drive);
      if (bist_done[7:0] !== 8'hff || bist_fail[7:0] !== 8'h00) begin
        $display("ERROR: lane bank BIST done %02x fail %02x", bist_done[7:0], bist_fail[7:0]);
        errors++;
      end
      bist_mode <= '0;
      repeat (3) @(posedge clk_drive);
    end
    abort <= 1'b0;
    repeat (40) @(posedge clk_drive);
    wait (idle);
    repeat (5) @(posedge clk_drive);
  endtask

  initial begin
    void'($value$plusargs("cases=%s", case_dir));
    foreach (held[n]) begin
      checks[held[n]] = 0;
    end
    for (int n = 0; n < CASES; n++) begin
      $readmemh({case_dir, "/", case_name[n], ".hex"}, load);
      for (int w = 0; w < WORDS; w++) begin
        vec[n][w] = load[w];
      end
    end

    repeat (5) @(posedge clk_drive);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk_drive);

    run_case("cfg_b");
    run_case("short_cir");
    abort_at("cfg_a", 0, 2, 1'b1);
    run_case("cfg_a");
    abort_at("cfg_b", 1, 30, 1'b1);
    run_case("nf2_nb448_a");
    abort_at("short_cir", 2, 5, 1'b0);
    run_case("two_path");
    abort_at("cfg_a", 1, 100, 1'b0);
    run_case("load_reject");

    // reset in the middle of a factorization, just after lane 0 has queued a word
    expect_id = -1;
    send("cfg_a");
    wait (dut.u_seq.state == 4'd7);
    repeat (37) @(posedge clk_drive);
    do begin
      @(negedge clk_drive);
    end while (!`LANE(0).enq);
    @(posedge clk_drive);
    #1.3 rst_n = 1'b0;
    repeat (3) @(posedge clk_drive);
    rst_n <= 1'b1;
    repeat (5) @(posedge clk_drive);
    run_case("full_d0");

    $display("%0d cycles compared, %0d packets checked", compared / LANES, packets);
    foreach (held[n]) begin
      $display("%-14s compared in %0d lane cycles", held[n], checks[held[n]]);
    end
    foreach (checks[name]) begin
      if (checks[name] == 0) begin
        $display("ERROR: %s never compared", name);
        errors++;
      end
    end
    if (packets != 7) begin
      $display("ERROR: %0d packets checked, expected 7", packets);
      errors++;
    end
    if (errors == 0) begin
      $display("1 passed, 0 failed");
    end else begin
      $display("0 passed, 1 failed: %0d differences", errors);
    end
    $finish;
  end

  // rst_n high at the start and low at 1 ns, as a board's power-on reset, so that every
  // asynchronous reset sees a falling edge
  initial begin
    #1 rst_n = 1'b0;
  end

  initial begin
    #20ms;
    $display("ERROR: watchdog");
    $display("0 passed, 1 failed: watchdog");
    $finish;
  end

endmodule
