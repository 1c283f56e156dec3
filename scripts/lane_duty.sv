// share of the solver's correlation build and whole solve in which each
// clock gate of the lanes, and the solver's broadcast gate that serves them all, is open
module lane_duty;
  solver_tb #(.LANES(7)) tb ();
  localparam int NE = 15;
  longint build_n, solve_n, busy_n;
  longint cb [7][NE];
  longint cs [7][NE];
  string names [NE] = '{"u_gate", "u_row_gate", "u_sum_gate", "u_hold_gate", "u_broadcast_gate", "u_held_x_gate",
                        "u_held_ya_gate", "u_queue_gate", "u_wdata_gate", "u_command_gate", "u_select_gate",
                        "u_operand_gate", "u_partial_gate", "u_product_gate", "u_accumulator_gate"};
  initial begin
    build_n = 0;
    solve_n = 0;
    foreach (cb[l, e]) begin
      cb[l][e] = 0;
      cs[l][e] = 0;
    end
  end

`define L(n) tb.dut.g_lane[n].u_lane
`define ONE(n) \
  always @(posedge tb.clk) begin \
    logic e [NE]; int st; \
    st = int'(tb.dut.u_seq.state); \
    e[0] = `L(n).clock_enable; \
    e[1] = `L(n).c4_caprow; \
    e[2] = `L(n).sum_enable; \
    e[3] = `L(n).hold_enable; \
    e[4] = tb.dut.broadcast_enable; \
    e[5] = `L(n).c4_capx; \
    e[6] = `L(n).c4_capy; \
    e[7] = `L(n).enq; \
    e[8] = `L(n).wdata_enable; \
    e[9] = `L(n).command_enable; \
    e[10] = `L(n).select_enable; \
    e[11] = `L(n).operand_enable; \
    e[12] = `L(n).partial_enable; \
    e[13] = `L(n).product_enable; \
    e[14] = `L(n).accumulator_enable; \
    for (int k = 0; k < NE; k++) begin \
      if (st >= 2 && st <= 6) cb[n][k] += longint'(e[k]); \
      if (st != 0) cs[n][k] += longint'(e[k]); \
    end \
    if (n == 0) begin if (st >= 2 && st <= 6) build_n++; if (st != 0) solve_n++; end \
  end
  `ONE(0) `ONE(1) `ONE(2) `ONE(3) `ONE(4) `ONE(5) `ONE(6)
  final begin
    $display("build cycles %0d solve cycles %0d", build_n, solve_n);
    for (int k = 0; k < NE; k++) begin
      real b, s;
      b = 0; s = 0;
      for (int l = 0; l < 7; l++) begin b += real'(cb[l][k]); s += real'(cs[l][k]); end
      $display("%-20s build %6.2f%%  solve %6.2f%%", names[k], 100.0 * b / (7.0 * real'(build_n)), 100.0 * s / (7.0 * real'(solve_n)));
    end
  end
endmodule
