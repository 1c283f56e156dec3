`timescale 1ns/1ps

// The gated pivot unit, reduction tree and sequencer of the solver bench run
// beside ungated copies of release 1.1 (pivot_ref, red_tree_ref,
// solve_seq_ref) on the same inputs, and their registers are compared in
// every cycle. A register that holds an item is compared while its stage's
// valid bit says that it holds one; every other register in every cycle.
//
// Some pivot registers of release 1.1 ride in value now, so a pivot register
// is compared only for the kinds that read it. The reciprocal registers of
// stages 2 to 6 are compared for diagonal items, whose seed rides in
// value[2..5][29:16]. From stage 8 on, value[31:16] of every kind but COL0
// is compared with e and ry. The product (q8s, prod9, out10, ovf10) is not
// compared for a diagonal item, and out10 and ovf10 not for a COL0 item.
module gating_tb #(parameter int LANES = 7);

  solver_tb #(.LANES(LANES)) tb ();

  localparam int LEVELS = (LANES > 1) ? $clog2(LANES) : 1;
  localparam logic [2:0] K_COL0 = 3'd1;
  localparam logic [2:0] K_DIAG = 3'd2;

  logic clk;
  assign clk = tb.clk;

  // abort and reset pulses: +abort_at=CYCLE +abort_len=CYCLES, +reset_at=CYCLE
  longint cycle = 0;
  longint abort_at = -1;
  longint abort_len = 40;
  longint reset_at = -1;
  longint stop_at = -1;

  initial begin
    void'($value$plusargs("abort_at=%d", abort_at));
    void'($value$plusargs("abort_len=%d", abort_len));
    void'($value$plusargs("reset_at=%d", reset_at));
    void'($value$plusargs("stop_at=%d", stop_at));
  end

  always @(negedge clk) begin
    if (cycle == abort_at) begin
      tb.abort = 1'b1;
      $display("abort at cycle %0d in sequencer state %0d", cycle, tb.dut.u_seq.state);
    end
    if (cycle == reset_at) begin
      $display("reset at cycle %0d in sequencer state %0d", cycle, tb.dut.u_seq.state);
    end
    if (cycle == abort_at + abort_len) begin
      tb.abort = 1'b0;
    end
    if (cycle == reset_at) begin
      tb.rst_n = 1'b0;
    end
    if (cycle == reset_at + 3) begin
      tb.rst_n = 1'b1;
    end
  end

  // reference units
  logic [39:0] ref_tree_sum;
  logic        ref_tree_valid;
  logic [15:0] ref_tree_tag;

  red_tree_ref #(.LANES(LANES), .TAG_WIDTH(16)) u_tree_ref (
    .clk      (clk),
    .rst_n    (tb.dut.rst_n),
    .abort    (tb.dut.abort),
    .lane_sum (tb.dut.lane_sum),
    .tag_valid(tb.dut.tag_valid),
    .tag      (tb.dut.tag),
    .sum      (ref_tree_sum),
    .sum_valid(ref_tree_valid),
    .sum_tag  (ref_tree_tag)
  );

  logic        ref_bc_valid;
  logic        ref_bc_all;
  logic [3:0]  ref_bc_lane;
  logic [8:0]  ref_bc_addr;
  logic [31:0] ref_bc_data;
  logic        ref_coef_valid;
  logic [8:0]  ref_coef_addr;
  logic [15:0] ref_coef_data;
  logic        ref_w_valid;
  logic [5:0]  ref_w_idx;
  logic        ref_floor_event;
  logic        ref_ovf_event;

  pivot_ref u_pivot_ref (
    .clk        (clk),
    .rst_n      (tb.dut.rst_n),
    .abort      (tb.dut.abort),
    .in_sum     (tb.dut.tree_sum),
    .in_valid   (tb.dut.tree_valid),
    .in_tag     (tb.dut.tree_tag),
    .delta      (tb.dut.delta),
    .bc_valid   (ref_bc_valid),
    .bc_all     (ref_bc_all),
    .bc_lane    (ref_bc_lane),
    .bc_addr    (ref_bc_addr),
    .bc_data    (ref_bc_data),
    .coef_valid (ref_coef_valid),
    .coef_addr  (ref_coef_addr),
    .coef_data  (ref_coef_data),
    .w_valid    (ref_w_valid),
    .w_idx      (ref_w_idx),
    .floor_event(ref_floor_event),
    .ovf_event  (ref_ovf_event)
  );

  logic               s_cir_take;
  logic               s_cir_release;
  logic               s_rd_valid;
  logic signed [10:0] s_rd_addr;
  logic               s_rd_clear;
  logic [3:0]         s_rd_sel;
  logic               s_rd_pair;
  logic [2:0]         s_cmd_op;
  logic [3:0]         s_cmd_q;
  logic [3:0]         s_cmd_jl;
  logic [6:0]         s_cmd_j;
  logic [6:0]         s_cmd_i;
  logic [4:0]         s_cmd_t;
  logic               s_cmd_mask;
  logic               s_cmd_dump;
  logic [3:0]         s_cmd_dump_lane;
  logic [6:0]         s_lane_nf;
  logic [2:0]         s_late_asel;
  logic [2:0]         s_late_bsel;
  logic [3:0]         s_late_row;
  logic [5:0]         s_late_pidx;
  logic               s_late_pair;
  logic               s_tail_first;
  logic               s_tail_last;
  logic               s_tail_sub;
  logic [8:0]         s_tail_self;
  logic               s_tag_valid;
  logic [15:0]        s_tag;
  logic [31:0]        s_delta;
  logic               s_solve_start;
  logic [9:0]         s_solve_len;
  logic               s_solve_ovf;
  logic               s_st_pivot_floor;
  logic               s_st_overflow;
  logic [15:0]        s_perf_solve_cycles;
  logic [15:0]        s_perf_build_cycles;
  logic [15:0]        s_perf_hold_cycles;
  logic               s_busy;

  solve_seq_ref #(.LANES(LANES)) u_seq_ref (
    .clk              (clk),
    .rst_n            (tb.dut.rst_n),
    .abort            (tb.dut.abort),
    .cir_ready        (tb.dut.u_seq.cir_ready),
    .cir_take         (s_cir_take),
    .cir_release      (s_cir_release),
    .cfg_nf           (tb.dut.u_seq.cfg_nf),
    .cfg_nb           (tb.dut.u_seq.cfg_nb),
    .cfg_delay        (tb.dut.u_seq.cfg_delay),
    .cfg_load         (tb.dut.u_seq.cfg_load),
    .cfg_noise        (tb.dut.u_seq.cfg_noise),
    .cir_age          (tb.dut.u_seq.cir_age),
    .rd_valid         (s_rd_valid),
    .rd_addr          (s_rd_addr),
    .rd_clear         (s_rd_clear),
    .rd_sel           (s_rd_sel),
    .rd_pair          (s_rd_pair),
    .cmd_op           (s_cmd_op),
    .cmd_q            (s_cmd_q),
    .cmd_jl           (s_cmd_jl),
    .cmd_j            (s_cmd_j),
    .cmd_i            (s_cmd_i),
    .cmd_t            (s_cmd_t),
    .cmd_mask         (s_cmd_mask),
    .cmd_dump         (s_cmd_dump),
    .cmd_dump_lane    (s_cmd_dump_lane),
    .lane_nf          (s_lane_nf),
    .late_asel        (s_late_asel),
    .late_bsel        (s_late_bsel),
    .late_row         (s_late_row),
    .late_pidx        (s_late_pidx),
    .late_pair        (s_late_pair),
    .tail_first       (s_tail_first),
    .tail_last        (s_tail_last),
    .tail_sub         (s_tail_sub),
    .tail_self        (s_tail_self),
    .tag_valid        (s_tag_valid),
    .tag              (s_tag),
    .delta            (s_delta),
    .w_valid          (tb.dut.u_seq.w_valid),
    .w_idx            (tb.dut.u_seq.w_idx),
    .floor_event      (tb.dut.u_seq.floor_event),
    .ovf_event        (tb.dut.u_seq.ovf_event),
    .solve_start      (s_solve_start),
    .solve_len        (s_solve_len),
    .solve_ovf        (s_solve_ovf),
    .solve_done       (tb.dut.u_seq.solve_done),
    .free_below       (tb.dut.u_seq.free_below),
    .drain_hold       (tb.dut.u_seq.drain_hold),
    .st_pivot_floor   (s_st_pivot_floor),
    .st_overflow      (s_st_overflow),
    .perf_solve_cycles(s_perf_solve_cycles),
    .perf_build_cycles(s_perf_build_cycles),
    .perf_hold_cycles (s_perf_hold_cycles),
    .busy             (s_busy)
  );

  // comparison, sampled just before each rising edge
  longint checked = 0;
  longint mismatches = 0;
  longint abort_edges = 0;
  longint lane_differences = 0;
  logic   last_abort = 1'b0;

  task automatic differ(input string what);
    mismatches++;
    if (mismatches <= 20) begin
      $display("GATING MISMATCH cycle %0d: %s", cycle, what);
    end
  endtask

  // Release 1.1 loads its build count at the end of the build, and the gated sequencer only
  // when the solve ends, with the other two counts. The reference's count is taken at the
  // cycle in which its solve ends (state S_FLUSH, 14, with solve_done and no abort).
  localparam logic [3:0] REF_S_FLUSH = 4'd14;
  logic [15:0] ref_build_done = '0;

  always @(posedge clk or negedge tb.dut.rst_n) begin
    if (!tb.dut.rst_n) begin
      ref_build_done <= '0;
    end else if (!tb.dut.abort && 4'(u_seq_ref.state) == REF_S_FLUSH && tb.dut.u_seq.solve_done) begin
      ref_build_done <= s_perf_build_cycles;
    end
  end

  `define SAME(gated, reference, label) \
    if ((gated) !== (reference)) differ($sformatf("%s %0h, release 1.1 %0h", label, gated, reference));

  always @(negedge clk) begin
    cycle++;
  end

  always @(posedge clk) begin
    if (tb.rst_n) begin
      checked++;

      // reduction tree
      for (int l = 0; l <= LEVELS; l++) begin
        `SAME(tb.dut.u_tree.valid[l], u_tree_ref.valid[l], $sformatf("tree valid[%0d]", l))
      end
      if (u_tree_ref.valid[0]) begin
        for (int n = 0; n < LANES; n++) begin
          `SAME(tb.dut.u_tree.lane_q[n], u_tree_ref.lane_q[n], $sformatf("tree lane_q[%0d]", n))
        end
      end
      for (int l = 0; l <= LEVELS; l++) begin
        if (u_tree_ref.valid[l]) begin
          `SAME(tb.dut.u_tree.tags[l], u_tree_ref.tags[l], $sformatf("tree tags[%0d]", l))
        end
      end
      if (u_tree_ref.valid[1]) begin
        for (int n = 0; n < 4; n++) begin
          `SAME(tb.dut.u_tree.node[1][n], u_tree_ref.node[1][n], $sformatf("tree node[1][%0d]", n))
        end
      end
      if (u_tree_ref.valid[2]) begin
        for (int n = 0; n < 2; n++) begin
          `SAME(tb.dut.u_tree.node[2][n], u_tree_ref.node[2][n], $sformatf("tree node[2][%0d]", n))
        end
      end
      if (ref_tree_valid) begin
        `SAME(tb.dut.tree_sum, ref_tree_sum, "tree sum")
        `SAME(tb.dut.tree_tag, ref_tree_tag, "tree sum_tag")
      end

      // pivot unit
      `SAME(tb.dut.u_pivot.valid, u_pivot_ref.valid, "pivot valid")
      `SAME(tb.dut.bc_valid, ref_bc_valid, "pivot bc_valid")
      `SAME(tb.dut.coef_valid, ref_coef_valid, "pivot coef_valid")
      `SAME(tb.dut.w_valid, ref_w_valid, "pivot w_valid")
      `SAME(tb.dut.floor_event, ref_floor_event, "pivot floor_event")
      `SAME(tb.dut.pivot_ovf, ref_ovf_event, "pivot ovf_event")
      `SAME(tb.dut.u_pivot.r_column, u_pivot_ref.r_column, "pivot r_column")
      for (int n = 0; n < 10; n++) begin
        if (u_pivot_ref.valid[n]) begin
          `SAME(tb.dut.u_pivot.kind[n], u_pivot_ref.kind[n], $sformatf("pivot kind[%0d]", n))
          `SAME(tb.dut.u_pivot.addr[n], u_pivot_ref.addr[n], $sformatf("pivot addr[%0d]", n))
          `SAME(tb.dut.u_pivot.lane[n], u_pivot_ref.lane[n], $sformatf("pivot lane[%0d]", n))
          if (n >= 2 && n < 7 && u_pivot_ref.kind[n] == K_DIAG) begin
            `SAME({tb.dut.u_pivot.value[n][31:30], tb.dut.u_pivot.value[n][15:0]},
                  {u_pivot_ref.value[n][31:30], u_pivot_ref.value[n][15:0]}, $sformatf("pivot value[%0d] beside the seed", n))
          end else if (n < 7 || u_pivot_ref.kind[n] == K_COL0) begin
            `SAME(tb.dut.u_pivot.value[n], u_pivot_ref.value[n], $sformatf("pivot value[%0d]", n))
          end else begin
            `SAME(tb.dut.u_pivot.value[n][15:0], u_pivot_ref.value[n][15:0], $sformatf("pivot value[%0d][15:0]", n))
          end
          `SAME(tb.dut.u_pivot.flag_floor[n], u_pivot_ref.flag_floor[n], $sformatf("pivot flag_floor[%0d]", n))
          `SAME(tb.dut.u_pivot.flag_ovf[n], u_pivot_ref.flag_ovf[n], $sformatf("pivot flag_ovf[%0d]", n))
        end
      end
      if (u_pivot_ref.valid[0] && u_pivot_ref.kind[0] == K_DIAG) begin
        `SAME(tb.dut.u_pivot.value[0][30:0], u_pivot_ref.x1, "pivot value[0] as x1")
      end
      if (u_pivot_ref.valid[1] && u_pivot_ref.kind[1] == K_DIAG) begin
        `SAME(tb.dut.u_pivot.xn2, u_pivot_ref.xn2, "pivot xn2")
        `SAME(tb.dut.u_pivot.e2, u_pivot_ref.e2, "pivot e2")
      end
      if (u_pivot_ref.valid[2] && u_pivot_ref.kind[2] == K_DIAG) begin
        `SAME({tb.dut.u_pivot.y3, tb.dut.u_pivot.m3, tb.dut.u_pivot.e3},
              {u_pivot_ref.y3, u_pivot_ref.m3, u_pivot_ref.e3}, "pivot stage 3")
      end
      if (u_pivot_ref.valid[3] && u_pivot_ref.kind[3] == K_DIAG) begin
        `SAME({tb.dut.u_pivot.ysq4, tb.dut.u_pivot.value[3][29:16], tb.dut.u_pivot.m4, tb.dut.u_pivot.e4},
              {u_pivot_ref.ysq4, u_pivot_ref.y4, u_pivot_ref.m4, u_pivot_ref.e4}, "pivot stage 4")
      end
      if (u_pivot_ref.valid[4] && u_pivot_ref.kind[4] == K_DIAG) begin
        `SAME({tb.dut.u_pivot.t5[0], tb.dut.u_pivot.t5[1], tb.dut.u_pivot.t5[2], tb.dut.u_pivot.t5[3],
               tb.dut.u_pivot.value[4][29:16], tb.dut.u_pivot.e5},
              {u_pivot_ref.t5[0], u_pivot_ref.t5[1], u_pivot_ref.t5[2], u_pivot_ref.t5[3],
               u_pivot_ref.y5, u_pivot_ref.e5}, "pivot stage 5")
      end
      if (u_pivot_ref.valid[5] && u_pivot_ref.kind[5] == K_DIAG) begin
        `SAME({tb.dut.u_pivot.u6, tb.dut.u_pivot.y6, tb.dut.u_pivot.e6},
              {u_pivot_ref.u6, u_pivot_ref.y6, u_pivot_ref.e6}, "pivot stage 6")
      end
      if (u_pivot_ref.valid[6]) begin
        `SAME(tb.dut.u_pivot.r7, u_pivot_ref.r7, "pivot r7")
      end
      if (u_pivot_ref.valid[7]) begin
        `SAME({tb.dut.u_pivot.q8[0], tb.dut.u_pivot.q8[1], tb.dut.u_pivot.ry_low8},
              {u_pivot_ref.q8[0], u_pivot_ref.q8[1], u_pivot_ref.ry8[5:0]}, "pivot stage 8")
        if (u_pivot_ref.kind[7] != K_DIAG) begin
          `SAME({tb.dut.u_pivot.q8s[0], tb.dut.u_pivot.q8s[1]}, {u_pivot_ref.q8s[0], u_pivot_ref.q8s[1]}, "pivot q8s")
        end
        if (u_pivot_ref.kind[7] != K_COL0) begin
          `SAME(tb.dut.u_pivot.value[7][31:16], {u_pivot_ref.e8, u_pivot_ref.ry8[17:6]}, "pivot value[7] as e8, ry8")
        end
      end
      if (u_pivot_ref.valid[8]) begin
        `SAME(tb.dut.u_pivot.ry_low9, u_pivot_ref.ry9[5:0], "pivot stage 9")
        if (u_pivot_ref.kind[8] != K_DIAG) begin
          `SAME(tb.dut.u_pivot.prod9, u_pivot_ref.prod9, "pivot prod9")
        end
        if (u_pivot_ref.kind[8] != K_COL0) begin
          `SAME(tb.dut.u_pivot.value[8][31:16], {u_pivot_ref.e9, u_pivot_ref.ry9[17:6]}, "pivot value[8] as e9, ry9")
        end
      end
      if (u_pivot_ref.valid[9]) begin
        `SAME(tb.dut.u_pivot.ry_low10, u_pivot_ref.r10[5:0], "pivot stage 10")
        if (u_pivot_ref.kind[9] != K_COL0) begin
          `SAME(tb.dut.u_pivot.value[9][31:16], u_pivot_ref.r10[21:6], "pivot value[9] as r10")
        end
        if (u_pivot_ref.kind[9] != K_COL0 && u_pivot_ref.kind[9] != K_DIAG) begin
          `SAME({tb.dut.u_pivot.out10, tb.dut.u_pivot.ovf10}, {u_pivot_ref.out10, u_pivot_ref.ovf10}, "pivot stage 10")
        end
      end
      if (u_pivot_ref.valid[10]) begin
        `SAME({tb.dut.bc_all, tb.dut.bc_lane, tb.dut.bc_addr, tb.dut.bc_data, tb.dut.coef_addr,
               tb.dut.coef_data, tb.dut.w_idx},
              {ref_bc_all, ref_bc_lane, ref_bc_addr, ref_bc_data, ref_coef_addr, ref_coef_data,
               ref_w_idx}, "pivot outputs")
      end

      // sequencer outputs
      `SAME(tb.dut.cir_take, s_cir_take, "seq cir_take")
      `SAME(tb.dut.cir_release, s_cir_release, "seq cir_release")
      `SAME({tb.dut.rd_valid, tb.dut.rd_addr, tb.dut.rd_clear, tb.dut.rd_sel, tb.dut.rd_pair},
            {s_rd_valid, s_rd_addr, s_rd_clear, s_rd_sel, s_rd_pair}, "seq rd_*")
      `SAME({tb.dut.cmd_op, tb.dut.cmd_q, tb.dut.cmd_jl, tb.dut.cmd_j, tb.dut.cmd_i, tb.dut.cmd_t,
             tb.dut.cmd_mask, tb.dut.cmd_dump, tb.dut.cmd_dump_lane, tb.dut.lane_nf},
            {s_cmd_op, s_cmd_q, s_cmd_jl, s_cmd_j, s_cmd_i, s_cmd_t, s_cmd_mask, s_cmd_dump,
             s_cmd_dump_lane, s_lane_nf}, "seq cmd_*")
      `SAME({tb.dut.late_asel, tb.dut.late_bsel, tb.dut.late_row, tb.dut.late_pidx, tb.dut.late_pair,
             tb.dut.tail_first, tb.dut.tail_last, tb.dut.tail_sub, tb.dut.tail_self},
            {s_late_asel, s_late_bsel, s_late_row, s_late_pidx, s_late_pair, s_tail_first,
             s_tail_last, s_tail_sub, s_tail_self}, "seq late_* and tail_*")
      `SAME(tb.dut.tag_valid, s_tag_valid, "seq tag_valid")
      if (s_tag_valid) begin
        `SAME(tb.dut.tag, s_tag, "seq tag")
      end
      `SAME({tb.dut.delta, tb.dut.solve_start, tb.dut.solve_len, tb.dut.solve_ovf},
            {s_delta, s_solve_start, s_solve_len, s_solve_ovf}, "seq delta and solve_*")
      `SAME({tb.dut.st_pivot_floor, tb.dut.st_overflow}, {s_st_pivot_floor, s_st_overflow}, "seq status")
      `SAME({tb.dut.perf_solve_cycles, tb.dut.perf_build_cycles, tb.dut.perf_hold_cycles},
            {s_perf_solve_cycles, ref_build_done, s_perf_hold_cycles}, "seq perf_*")
      `SAME(tb.dut.seq_busy, s_busy, "seq busy")

      // sequencer registers
      `SAME(4'(tb.dut.u_seq.state), 4'(u_seq_ref.state), "seq state")
      `SAME({tb.dut.u_seq.count, tb.dut.u_seq.half, tb.dut.u_seq.q, tb.dut.u_seq.jl, tb.dut.u_seq.j,
             tb.dut.u_seq.i, tb.dut.u_seq.t, tb.dut.u_seq.gap, tb.dut.u_seq.waited},
            {u_seq_ref.count, u_seq_ref.half, u_seq_ref.q, u_seq_ref.jl, u_seq_ref.j, u_seq_ref.i,
             u_seq_ref.t, u_seq_ref.gap, u_seq_ref.waited}, "seq phase counters")
      `SAME({tb.dut.u_seq.nf, tb.dut.u_seq.nb, tb.dut.u_seq.d},
            {u_seq_ref.nf, u_seq_ref.nb, u_seq_ref.d}, "seq configuration")
      `SAME({tb.dut.u_seq.floor_seen, tb.dut.u_seq.ovf_seen, tb.dut.u_seq.hold_count},
            {u_seq_ref.floor_seen, u_seq_ref.ovf_seen, u_seq_ref.hold_count}, "seq events and hold_count")
      `SAME(tb.dut.u_seq.wdone, u_seq_ref.wdone, "seq wdone")
      `SAME({tb.dut.u_seq.dump_run, tb.dut.u_seq.dump_s, tb.dut.u_seq.dump_kind,
             tb.dut.u_seq.dump_base, tb.dut.u_seq.dump_limit},
            {u_seq_ref.dump_run, u_seq_ref.dump_s, u_seq_ref.dump_kind, u_seq_ref.dump_base,
             u_seq_ref.dump_limit}, "seq dump_*")
      `SAME({tb.dut.u_seq.a_op, tb.dut.u_seq.a_q, tb.dut.u_seq.a_jl, tb.dut.u_seq.a_j,
             tb.dut.u_seq.a_i, tb.dut.u_seq.a_t, tb.dut.u_seq.a_first, tb.dut.u_seq.a_last,
             tb.dut.u_seq.a_mask, tb.dut.u_seq.a_dump, tb.dut.u_seq.a_dump_lane},
            {u_seq_ref.a_op, u_seq_ref.a_q, u_seq_ref.a_jl, u_seq_ref.a_j, u_seq_ref.a_i,
             u_seq_ref.a_t, u_seq_ref.a_first, u_seq_ref.a_last, u_seq_ref.a_mask,
             u_seq_ref.a_dump, u_seq_ref.a_dump_lane}, "seq a_*")
      `SAME({tb.dut.u_seq.b_op, tb.dut.u_seq.b_q, tb.dut.u_seq.b_jl, tb.dut.u_seq.b_j,
             tb.dut.u_seq.b_i, tb.dut.u_seq.b_t, tb.dut.u_seq.b_first, tb.dut.u_seq.b_last,
             tb.dut.u_seq.b_mask, tb.dut.u_seq.b_dump, tb.dut.u_seq.b_dump_lane},
            {u_seq_ref.b_op, u_seq_ref.b_q, u_seq_ref.b_jl, u_seq_ref.b_j, u_seq_ref.b_i,
             u_seq_ref.b_t, u_seq_ref.b_first, u_seq_ref.b_last, u_seq_ref.b_mask,
             u_seq_ref.b_dump, u_seq_ref.b_dump_lane}, "seq b_*")
      `SAME({tb.dut.u_seq.cmd_first, tb.dut.u_seq.cmd_last},
            {u_seq_ref.cmd_first, u_seq_ref.cmd_last}, "seq cmd_first and cmd_last")
      `SAME(tb.dut.u_seq.tag_pipe_valid, u_seq_ref.tag_pipe_valid, "seq tag_pipe_valid")
      for (int n = 0; n < 11; n++) begin
        if (u_seq_ref.tag_pipe_valid[n]) begin
          `SAME(tb.dut.u_seq.tag_pipe[n], u_seq_ref.tag_pipe[n], $sformatf("seq tag_pipe[%0d]", n))
        end
      end
      `SAME({tb.dut.u_seq.l1_asel, tb.dut.u_seq.l2_asel, tb.dut.u_seq.l1_bsel, tb.dut.u_seq.l2_bsel,
             tb.dut.u_seq.l1_row, tb.dut.u_seq.l2_row, tb.dut.u_seq.l1_pidx, tb.dut.u_seq.l2_pidx,
             tb.dut.u_seq.l1_pair, tb.dut.u_seq.l2_pair},
            {u_seq_ref.l1_asel, u_seq_ref.l2_asel, u_seq_ref.l1_bsel, u_seq_ref.l2_bsel,
             u_seq_ref.l1_row, u_seq_ref.l2_row, u_seq_ref.l1_pidx, u_seq_ref.l2_pidx,
             u_seq_ref.l1_pair, u_seq_ref.l2_pair}, "seq l1_* and l2_*")
      `SAME({tb.dut.u_seq.l1_sub, tb.dut.u_seq.l2_sub, tb.dut.u_seq.l3_sub, tb.dut.u_seq.l4_sub,
             tb.dut.u_seq.l5_sub, tb.dut.u_seq.l1_self, tb.dut.u_seq.l2_self, tb.dut.u_seq.l3_self,
             tb.dut.u_seq.l4_self, tb.dut.u_seq.l5_self},
            {u_seq_ref.l1_sub, u_seq_ref.l2_sub, u_seq_ref.l3_sub, u_seq_ref.l4_sub,
             u_seq_ref.l5_sub, u_seq_ref.l1_self, u_seq_ref.l2_self, u_seq_ref.l3_self,
             u_seq_ref.l4_self, u_seq_ref.l5_self}, "seq sub and self")
      `SAME({tb.dut.u_seq.l1_first, tb.dut.u_seq.l2_first, tb.dut.u_seq.l3_first,
             tb.dut.u_seq.l4_first, tb.dut.u_seq.l5_first, tb.dut.u_seq.l1_last,
             tb.dut.u_seq.l2_last, tb.dut.u_seq.l3_last, tb.dut.u_seq.l4_last, tb.dut.u_seq.l5_last},
            {u_seq_ref.l1_first, u_seq_ref.l2_first, u_seq_ref.l3_first, u_seq_ref.l4_first,
             u_seq_ref.l5_first, u_seq_ref.l1_last, u_seq_ref.l2_last, u_seq_ref.l3_last,
             u_seq_ref.l4_last, u_seq_ref.l5_last}, "seq first and last")

      // the lanes' enable equals that of release 1.1 except where abort
      // changes, as it enters one cycle late
      if (tb.dut.lane_enable !== (s_busy || tb.dut.abort || tb.dut.lane_hold != 5'd0)) begin
        if (tb.dut.abort != last_abort) begin
          lane_differences++;
        end else begin
          differ("lane_enable");
        end
      end
      if (tb.dut.abort != last_abort) begin
        abort_edges++;
      end
      last_abort = tb.dut.abort;
    end

    if (cycle == stop_at) begin
      $finish;
    end
  end

  final begin
    if (checked == 0) begin
      $display("GATING FAIL no cycle checked");
    end else if (mismatches != 0) begin
      $display("GATING FAIL %0d mismatches in %0d cycles", mismatches, checked);
    end else begin
      $display("GATING PASS %0d cycles, %0d abort edges, lane enable late on %0d of them",
               checked, abort_edges, lane_differences);
    end
  end

endmodule
