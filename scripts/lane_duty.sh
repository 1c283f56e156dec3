#!/usr/bin/env bash
# share of cycles in which each lane clock gate is open, over the correlation build and the
# whole solve of one case in the solver testbench (default full_d0, the power window's case)
set -euo pipefail
cd "$(dirname "$0")/.."

case_file="${1:-tests/cases/full_d0.hex}"
work="build/lane_duty"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
mkdir -p "$work"

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
  -Wno-MULTIDRIVEN -j 4 --top-module lane_duty +define+FUNCTIONAL \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
  "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
  "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
  rtl/bist_collar.sv rtl/sram_512x32.sv rtl/sram_512x16.sv rtl/clk_gate.sv rtl/lane.sv rtl/red_tree.sv \
  rtl/pivot.sv rtl/solve_seq.sv rtl/cir_buf.sv rtl/coef_buf.sv rtl/dfe_solver.sv tests/solver_tb.sv \
  scripts/lane_duty.sv -Mdir "$work" -o lane_duty > "$work/build.log" 2>&1 || { tail -20 "$work/build.log"; exit 1; }
"$work/lane_duty" +case="$case_file" > "$work/run.log" 2>&1
grep -q '^SOLVER PASS' "$work/run.log" || { echo "the solve failed"; grep -m 5 ERROR "$work/run.log"; exit 1; }
grep -E '^(build cycles|u_)' "$work/run.log"
