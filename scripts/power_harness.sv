`timescale 1ns/1ps

// the sequencer's state register in the netlist; a run on the RTL gives its own path
`ifndef POWER_STATE
`define POWER_STATE {dfe_chip_tb.dut.\u_core.u_solver.u_seq.state[3] , dfe_chip_tb.dut.\u_core.u_solver.u_seq.state[2] , \
  dfe_chip_tb.dut.\u_core.u_solver.u_seq.state[1] , dfe_chip_tb.dut.\u_core.u_solver.u_seq.state[0] }
`endif

module power_harness;

  wire [3:0] state = `POWER_STATE;

  longint edges = 0;
  longint first_ps = 0;
  longint last_ps = 0;
  longint period_ps = 0;
  longint irregular = 0;
  longint end_ps;

  // the cast rounds to the nearest picosecond
  function automatic longint now_ps();
    return longint'($realtime * 1000.0);
  endfunction

  // rising edges of the core clock: the first, the period and any interval that differs
  always @(posedge dfe_chip_tb.clk_core) begin
    if (edges == 0) begin
      first_ps = now_ps();
    end else if (edges == 1) begin
      period_ps = now_ps() - last_ps;
    end else if (now_ps() - last_ps != period_ps) begin
      irregular++;
    end
    last_ps = now_ps();
    edges++;
  end

  always @(state) begin
    $display("POWER STATE %0d %0d", state, now_ps());
  end

  // the run ends with the window that it records
  initial begin
    if ($value$plusargs("window_end_ps=%d", end_ps)) begin
      #(end_ps * 1ps);
      $display("POWER WINDOW END %0d", now_ps());
      $finish;
    end
  end

  final begin
    $display("POWER CLOCK %0d %0d %0d %0d", first_ps, period_ps, edges, irregular);
  end

endmodule
