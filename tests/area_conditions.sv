// Schedule conditions of the release 3.0 area cuts, checked on the present RTL.
// Every checker samples on the falling edge, so it sees the registers and the
// decode of the cycle that the next rising edge closes.

`define AREA_REPORT(name, checked, violations, first) \
  $display("AREA %s checked %0d violations %0d first %0d", name, checked, violations, first)

`define AREA_FAIL(name, count, first, cycle, text) \
  begin \
    if (count == 0) begin \
      first = cycle; \
      $display("AREA-VIOLATION %s cycle %0d: %s", name, cycle, text); \
    end \
    count++; \
  end

// per lane: C2, C4 and C7
module area_lane_check #(parameter int LANE = 0) (
  input logic               clk,
  input logic               rst_n,
  input logic               clock_enable,
  input logic               abort,
  input logic               c4_mac,
  input logic               c4_raw,
  input logic               c4_rawa,
  input logic               q_mac,
  input logic               q_raw,
  input logic               c5_mac,
  input logic               c5_raw,
  input logic               c6_mac,
  input logic               c6_raw,
  input logic               c6_first,
  input logic               c6_last,
  input logic               c6_dump,
  input logic               c6_pass,
  input logic [1:0]         c6_dest,
  input logic               hold_enable,
  input logic               self_wr,
  input logic               sum_loaded,
  input logic signed [39:0] sum_out,
  input logic signed [39:0] acc,
  input logic signed [39:0] hold,
  input logic               enq,
  input logic               deq,
  input logic               bc_hit,
  input logic               c4_pair,
  input logic               bank_req,
  input logic               bank_we,
  input logic [31:0]        bank_wdata,
  input logic [31:0]        wq_data
);

  localparam logic [1:0] D_OUT = 2'd1;

  longint cycle = 0;

  // C2
  longint raw_q_reads = 0, raw_q_bad = 0, raw_q_first = -1;
  longint raw_c5_reads = 0, raw_c5_bad = 0, raw_c5_first = -1;
  longint raw_c4_loads = 0, raw_c4_bad = 0, raw_c4_first = -1;

  // C4
  longint dump_edges = 0, dump_bad = 0, dump_first = -1;
  longint source_cycles = 0, source_bad = 0, source_first = -1;
  longint out_reads = 0, out_bad = 0, out_first = -1;
  longint hold_reads = 0, hold_bad = 0, hold_first = -1;
  longint pass_after = 0, pass_bad = 0, pass_first = -1;

  // C7
  longint deq_cycles = 0, deq_bad = 0, deq_first = -1;
  longint deq_bc = 0, deq_pair = 0, deq_self = 0;
  longint write_cycles = 0, write_bad = 0, write_first = -1;

  logic [1:0] loaded_from;
  logic       pass_open;

  localparam logic [1:0] FROM_NONE = 2'd0;
  localparam logic [1:0] FROM_ACC = 2'd1;
  localparam logic [1:0] FROM_HOLD = 2'd2;
  localparam logic [1:0] FROM_PRODUCT = 2'd3;

  logic out_load;
  logic acc_read;

  assign out_load = c6_last && c6_dest == D_OUT;
  assign acc_read = !c6_first && (c6_mac || c6_raw || c6_last || self_wr);

  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      loaded_from = FROM_NONE;
      pass_open = 1'b0;
    end else begin
      // raw and product slots in the operand and partial-product stages
      if (c4_raw || c4_rawa) begin
        raw_c4_loads++;
        if (c4_mac) `AREA_FAIL("C2", raw_c4_bad, raw_c4_first, cycle, $sformatf("lane %0d c4 raw and mac", LANE))
      end
      if (q_raw) begin
        raw_q_reads++;
        if (q_mac) `AREA_FAIL("C2", raw_q_bad, raw_q_first, cycle, $sformatf("lane %0d q_raw and q_mac", LANE))
      end
      if (c5_raw) begin
        raw_c5_reads++;
        if (c5_mac) `AREA_FAIL("C2", raw_c5_bad, raw_c5_first, cycle, $sformatf("lane %0d c5_raw and c5_mac", LANE))
      end

      // what the tree reads from sum_out in this cycle against acc and hold
      if (sum_loaded && loaded_from == FROM_ACC) begin
        out_reads++;
        if (sum_out != acc)
          `AREA_FAIL("C4", out_bad, out_first, cycle, $sformatf("lane %0d sum_out %0h acc %0h", LANE, sum_out, acc))
      end
      if (sum_loaded && loaded_from == FROM_HOLD) begin
        hold_reads++;
        if (sum_out != hold)
          `AREA_FAIL("C4", hold_bad, hold_first, cycle, $sformatf("lane %0d sum_out %0h hold %0h", LANE, sum_out, hold))
      end

      // acc may take the product on a pass only if no term reads it before the next first
      if (clock_enable && pass_open) begin
        if (acc_read) begin
          pass_after++;
          `AREA_FAIL("C4", pass_bad, pass_first, cycle, $sformatf("lane %0d acc read after a pass", LANE))
        end else if (c6_first) begin
          pass_after++;
        end
      end

      if (clock_enable) begin
        if (c6_dump) begin
          dump_edges++;
          if (hold_enable)
            `AREA_FAIL("C4", dump_bad, dump_first, cycle, $sformatf("lane %0d hold reloaded on its dump", LANE))
        end
        if (c6_dump || c6_pass || out_load) begin
          source_cycles++;
          if (32'(c6_dump) + 32'(c6_pass) + 32'(out_load) > 1)
            `AREA_FAIL("C4", source_bad, source_first, cycle, $sformatf("lane %0d two sum sources", LANE))
        end
        loaded_from = c6_dump ? FROM_HOLD : c6_pass ? FROM_PRODUCT : out_load ? FROM_ACC : FROM_NONE;
        if (c6_pass) begin
          pass_open = 1'b1;
        end else if (c6_first || abort) begin
          pass_open = 1'b0;
        end
      end else begin
        loaded_from = FROM_NONE;
      end

      // write queue: an enqueue in a dequeue cycle leaves bank_wdata behind wq_data
      if (clock_enable && deq) begin
        deq_cycles++;
        if (enq) begin
          `AREA_FAIL("C7", deq_bad, deq_first, cycle,
                     $sformatf("lane %0d enqueue (broadcast %0b, pair %0b, self %0b) while it dequeues", LANE, bc_hit, c4_pair, self_wr))
          if (bc_hit) deq_bc++;
          else if (c4_pair) deq_pair++;
          else deq_self++;
        end
      end
      if (bank_req && bank_we) begin
        write_cycles++;
        if (bank_wdata != wq_data)
          `AREA_FAIL("C7", write_bad, write_first, cycle,
                     $sformatf("lane %0d macro write of %0h with wq_data %0h", LANE, bank_wdata, wq_data))
      end
    end
  end

  final begin
    `AREA_REPORT("C2 c4 raw load without a product", raw_c4_loads, raw_c4_bad, raw_c4_first);
    `AREA_REPORT("C2 raw_q read without q_mac", raw_q_reads, raw_q_bad, raw_q_first);
    `AREA_REPORT("C2 c5_raw_value read without c5_mac", raw_c5_reads, raw_c5_bad, raw_c5_first);
    `AREA_REPORT("C4 hold not reloaded on a dump edge", dump_edges, dump_bad, dump_first);
    `AREA_REPORT("C4 one sum source a cycle", source_cycles, source_bad, source_first);
    `AREA_REPORT("C4 sum_out equals acc after an acc_next load", out_reads, out_bad, out_first);
    `AREA_REPORT("C4 sum_out equals hold after a dump", hold_reads, hold_bad, hold_first);
    `AREA_REPORT("C4 acc unread from a pass to the next first", pass_after, pass_bad, pass_first);
    `AREA_REPORT("C7 no enqueue in a dequeue cycle", deq_cycles, deq_bad, deq_first);
    `AREA_REPORT("C7 bank_wdata equals wq_data at a macro write", write_cycles, write_bad, write_first);
    $display("AREA-INFO C7 lane %0d enqueues in a dequeue cycle: broadcast %0d, pair %0d, self %0d", LANE, deq_bc, deq_pair, deq_self);
  end

endmodule

// across lanes: C1, C5 and C6
module area_lanes_check #(parameter int LANES = 7) (
  input logic                   clk,
  input logic                   rst_n,
  input logic                   lane_enable,
  input logic [15:0]            tap_h0,
  input logic [LANES-1:0][15:0] tap_h0_q,
  input logic [LANES-1:0][5:0]  c4_pidx,
  input logic [LANES-1:0][8:0]  c6_self,
  input logic [LANES-1:0]       select_enable,
  input logic [5:0]             late_pidx,
  input logic [LANES-1:0]       c4_mac,
  input logic [LANES-1:0][2:0]  c4_asel,
  input logic [LANES-1:0]       c4_pair,
  input logic [LANES-1:0]       bc_hit,
  input logic [LANES-1:0][6:0]  c1_i,
  input logic [LANES-1:0][6:0]  c1_j,
  input logic [LANES-1:0][3:0]  c1_jl,
  input logic [LANES-1:0][6:0]  nf,
  input logic [LANES-1:0]       bc_valid_q,
  input logic [LANES-1:0]       bc_all_q,
  input logic [LANES-1:0][3:0]  bc_lane_q,
  input logic [LANES-1:0][8:0]  bc_addr_q,
  input logic [LANES-1:0][31:0] bc_data_q
);

  localparam logic [2:0] A_H0 = 3'd3;

  longint cycle = 0;
  longint all_cycles = 0;
  longint bc_bad = 0, bc_first = -1;
  longint command_bad = 0, command_first = -1;
  longint self_bad = 0, self_first = -1;
  longint h0_reads = 0, h0_bad = 0, h0_first = -1;
  longint pidx_reads = 0, pidx_bad = 0, pidx_first = -1;
  longint shared_bad = 0, shared_first = -1;
  longint h0_unequal = 0, h0_unequal_first = -1;
  longint pidx_unequal = 0, pidx_unequal_first = -1;

  // one copy loaded whenever any lane's select gate opens, as the cut would have it
  logic [15:0] shared_h0;
  logic [5:0]  shared_pidx;
  logic        shared_load;
  logic [15:0] next_h0;
  logic [5:0]  next_pidx;

  function automatic logic same16(input logic [LANES-1:0][15:0] word);
    for (int l = 1; l < LANES; l++) if (word[l] !== word[0]) return 1'b0;
    return 1'b1;
  endfunction

  function automatic logic same6(input logic [LANES-1:0][5:0] word);
    for (int l = 1; l < LANES; l++) if (word[l] !== word[0]) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    if (LANES != 7) $fatal(1, "area_lanes_check binds seven lanes, not %0d", LANES);
  end

  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      all_cycles++;

      for (int l = 1; l < LANES; l++) begin
        if (bc_valid_q[l] !== bc_valid_q[0] || bc_all_q[l] !== bc_all_q[0] || bc_lane_q[l] !== bc_lane_q[0] ||
            bc_addr_q[l] !== bc_addr_q[0] || bc_data_q[l] !== bc_data_q[0])
          `AREA_FAIL("C1", bc_bad, bc_first, cycle, $sformatf("lane %0d broadcast capture differs from lane 0", l))
        if (c1_i[l] !== c1_i[0] || c1_j[l] !== c1_j[0] || c1_jl[l] !== c1_jl[0] || nf[l] !== nf[0])
          `AREA_FAIL("C6", command_bad, command_first, cycle, $sformatf("lane %0d command fields differ from lane 0", l))
        if (c6_self[l] !== c6_self[0])
          `AREA_FAIL("C5", self_bad, self_first, cycle, $sformatf("lane %0d c6_self differs from lane 0", l))
      end

      if (!same16(tap_h0_q)) begin
        if (h0_unequal == 0) h0_unequal_first = cycle;
        h0_unequal++;
      end
      if (!same6(c4_pidx)) begin
        if (pidx_unequal == 0) pidx_unequal_first = cycle;
        pidx_unequal++;
      end

      // each lane's reads, against every other lane's copy and the shared copy
      for (int l = 0; l < LANES; l++) begin
        if ((c4_mac[l] && c4_asel[l] == A_H0) || (c4_pair[l] && !bc_hit[l])) begin
          h0_reads++;
          if (!same16(tap_h0_q))
            `AREA_FAIL("C5", h0_bad, h0_first, cycle, $sformatf("lane %0d reads tap_h0_q, lanes differ", l))
          if (tap_h0_q[l] !== shared_h0)
            `AREA_FAIL("C5", shared_bad, shared_first, cycle, $sformatf("lane %0d tap_h0_q differs from the shared copy", l))
        end
        if (c4_pair[l] && !bc_hit[l]) begin
          pidx_reads++;
          if (!same6(c4_pidx))
            `AREA_FAIL("C5", pidx_bad, pidx_first, cycle, $sformatf("lane %0d reads c4_pidx, lanes differ", l))
          if (c4_pidx[l] !== shared_pidx)
            `AREA_FAIL("C5", shared_bad, shared_first, cycle, $sformatf("lane %0d c4_pidx differs from the shared copy", l))
        end
      end
    end

    shared_load = lane_enable && (select_enable != '0);
    next_h0 = tap_h0;
    next_pidx = late_pidx;
  end

  always @(posedge clk) begin
    if (shared_load) begin
      shared_h0 <= next_h0;
      shared_pidx <= next_pidx;
    end
  end

  final begin
    `AREA_REPORT("C1 bc_*_q equal in all lanes (one register since the cut)", all_cycles, bc_bad, bc_first);
    `AREA_REPORT("C5 c6_self equal in all lanes", all_cycles, self_bad, self_first);
    `AREA_REPORT("C5 tap_h0_q equal in all lanes at every read", h0_reads, h0_bad, h0_first);
    `AREA_REPORT("C5 c4_pidx equal in all lanes at every read", pidx_reads, pidx_bad, pidx_first);
    `AREA_REPORT("C5 reads match one copy loaded on any select gate", h0_reads + pidx_reads, shared_bad, shared_first);
    `AREA_REPORT("C6 c1_i c1_j c1_jl nf equal in all lanes", all_cycles, command_bad, command_first);
    $display("AREA-INFO C5 tap_h0_q unequal in %0d of %0d cycles (first %0d), c4_pidx unequal in %0d (first %0d)",
             h0_unequal, all_cycles, h0_unequal_first, pidx_unequal, pidx_unequal_first);
  end

endmodule

// pivot: C9; C8 is made, and the gating bench compares value[0][30:0] with release 1.1's x1
module area_pivot_check (
  input logic              clk,
  input logic              rst_n,
  input logic [10:0]       valid,
  input logic [10:0][2:0]  kind,
  input logic [10:0][31:0] value
);

  localparam logic [2:0] K_DIAG = 3'd2;

  longint cycle = 0;
  longint diag_cycles = 0, diag_bad = 0, diag_first = -1;
  longint multiply_cycles = 0, multiply_bad = 0, multiply_first = -1;
  longint square_uses = 0, scale_uses = 0, newton_uses = 0;

  function automatic logic is_diag(input int n, input logic [10:0] v, input logic [10:0][2:0] k);
    return v[n] && k[n] == K_DIAG;
  endfunction

  int diag_items;
  int multiplies;

  always @(negedge clk) begin
    cycle++;
    if (rst_n) begin
      // stage n holds the item of valid[n-1]; stages 3 to 7
      diag_items = 0;
      for (int n = 2; n <= 6; n++) diag_items += is_diag(n, valid, kind);
      if (diag_items > 0) begin
        diag_cycles++;
        if (diag_items > 1) `AREA_FAIL("C9", diag_bad, diag_first, cycle, $sformatf("%0d diagonal items in stages 3 to 7", diag_items))
      end

      // y0 squared reads stage 3, m * y0^2 stage 4, y0 * u stage 6
      multiplies = 32'(is_diag(2, valid, kind)) + 32'(is_diag(3, valid, kind)) + 32'(is_diag(5, valid, kind));
      square_uses += is_diag(2, valid, kind);
      scale_uses += is_diag(3, valid, kind);
      newton_uses += is_diag(5, valid, kind);
      if (multiplies > 0) begin
        multiply_cycles++;
        if (multiplies > 1) `AREA_FAIL("C9", multiply_bad, multiply_first, cycle, "two reciprocal products in one cycle")
      end

    end
  end

  final begin
    `AREA_REPORT("C9 one diagonal item in stages 3 to 7", diag_cycles, diag_bad, diag_first);
    `AREA_REPORT("C9 one reciprocal product a cycle", multiply_cycles, multiply_bad, multiply_first);
    $display("AREA-INFO C9 y0 squared %0d cycles (stage 4 from stage 3), m x y0^2 %0d (stage 5 from stage 4), y0 x u %0d (stage 7 from stage 6)",
             square_uses, scale_uses, newton_uses);
  end

endmodule

// sequencer: C13
module area_seq_check (
  input logic        clk,
  input logic        rst_n,
  input logic        abort,
  input logic [3:0]  state,
  input logic [4:0]  t,
  input logic [6:0]  i,
  input logic [6:0]  j,
  input logic [63:0] wdone,
  input logic        w_valid,
  input logic [5:0]  w_idx
);

  localparam logic [3:0] S_LOAD = 4'd1;
  localparam logic [3:0] S_BACK = 4'd10;
  localparam logic [3:0] S_FWAIT = 4'd11;

  longint cycle = 0;
  longint writes = 0, order_bad = 0, order_first = -1;
  longint back_reads = 0, back_bad = 0, back_first = -1;
  longint fwait_reads = 0, fwait_bad = 0, fwait_first = -1;

  // lowest index written in this solve, 64 for none
  int w_low;
  int last_idx;

  always @(negedge clk) begin
    cycle++;
    if (!rst_n) begin
      w_low = 64;
      last_idx = 64;
    end else begin
      if (state == S_BACK && t == 5'd2 && i == j + 7'd1) begin
        back_reads++;
        if (wdone[i[5:0]] !== (32'(i) >= w_low))
          `AREA_FAIL("C13", back_bad, back_first, cycle, $sformatf("wdone[%0d] %0b, lowest written %0d", i, wdone[i[5:0]], w_low))
      end
      if (state == S_FWAIT) begin
        fwait_reads++;
        if (wdone[0] !== (w_low == 0))
          `AREA_FAIL("C13", fwait_bad, fwait_first, cycle, $sformatf("wdone[0] %0b, lowest written %0d", wdone[0], w_low))
      end

      if (state == S_LOAD || abort) begin
        w_low = 64;
        last_idx = 64;
      end else if (w_valid) begin
        writes++;
        if (32'(w_idx) >= last_idx)
          `AREA_FAIL("C13", order_bad, order_first, cycle, $sformatf("w[%0d] written after w[%0d]", w_idx, last_idx))
        last_idx = 32'(w_idx);
        if (32'(w_idx) < w_low) w_low = 32'(w_idx);
      end
    end
  end

  final begin
    `AREA_REPORT("C13 w written in falling index order", writes, order_bad, order_first);
    `AREA_REPORT("C13 wdone[j+1] in S_BACK equals j+1 >= lowest written", back_reads, back_bad, back_first);
    `AREA_REPORT("C13 wdone[0] in S_FWAIT equals lowest written == 0", fwait_reads, fwait_bad, fwait_first);
  end

endmodule

bind lane area_lane_check #(.LANE(LANE)) u_area_lane (.*);

bind pivot area_pivot_check u_area_pivot (.*);

bind solve_seq area_seq_check u_area_seq (.*);

`define AREA_LANES(field) {g_lane[6].u_lane.field, g_lane[5].u_lane.field, g_lane[4].u_lane.field, \
  g_lane[3].u_lane.field, g_lane[2].u_lane.field, g_lane[1].u_lane.field, g_lane[0].u_lane.field}

bind dfe_solver area_lanes_check #(.LANES(LANES)) u_area_lanes (
  .clk          (clk),
  .rst_n        (rst_n),
  .lane_enable  (lane_enable),
  .tap_h0       (g_lane[0].u_lane.tap_h0),
  .tap_h0_q     (`AREA_LANES(tap_h0_q)),
  .c4_pidx      (`AREA_LANES(c4_pidx)),
  .c6_self      (`AREA_LANES(c6_self)),
  .select_enable(`AREA_LANES(select_enable)),
  .late_pidx    (g_lane[0].u_lane.late_pidx),
  .c4_mac       (`AREA_LANES(c4_mac)),
  .c4_asel      (`AREA_LANES(c4_asel)),
  .c4_pair      (`AREA_LANES(c4_pair)),
  .bc_hit       (`AREA_LANES(bc_hit)),
  .c1_i         (`AREA_LANES(c1_i)),
  .c1_j         (`AREA_LANES(c1_j)),
  .c1_jl        (`AREA_LANES(c1_jl)),
  .nf           (`AREA_LANES(nf)),
  .bc_valid_q   (`AREA_LANES(bc_valid_q)),
  .bc_all_q     (`AREA_LANES(bc_all_q)),
  .bc_lane_q    (`AREA_LANES(bc_lane_q)),
  .bc_addr_q    (`AREA_LANES(bc_addr_q)),
  .bc_data_q    (`AREA_LANES(bc_data_q))
);
