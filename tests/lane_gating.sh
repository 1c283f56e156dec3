#!/usr/bin/env bash
# the gated lanes against release 1.1's ungated lane, in the solver over solves, aborts,
# memory BIST and a reset, then the same run on copies with a wrong enable, which must fail
set -uo pipefail
cd "$(dirname "$0")/.."

release=1e6e666
work="build/lane_gating"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
rm -rf "$work"
mkdir -p "$work/ref"

for file in lane sram_512x32; do
  git show "$release:rtl/$file.sv" > "$work/ref/$file.sv" || { echo "0 passed, 1 failed"; exit 1; }
done
sed -i -E 's/^module (lane|sram_512x32) /module \1_ref /; s/^  sram_512x32 u_bank/  sram_512x32_ref u_bank/' "$work"/ref/*.sv
test "$(grep -c '^module [a-z0-9_]*_ref \|^  sram_512x32_ref u_bank' "$work"/ref/*.sv | awk -F: '{ sum += $2 } END { print sum }')" -eq 3 || {
  echo "release 1.1 copies not renamed"; echo "0 passed, 1 failed"; exit 1; }

# $(1) label, $(2) folder of the gated lane; prints the run's closing lines
run() {
  local label="$1"
  local rtl="$2"
  local folder="$work/$label"
  mkdir -p "$folder"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
    -Wno-MULTIDRIVEN -j 4 --top-module lane_gating_tb +define+FUNCTIONAL \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
    rtl/clk_gate.sv rtl/bist_collar.sv rtl/sram_512x32.sv rtl/sram_512x16.sv "$rtl/lane.sv" \
    rtl/red_tree.sv rtl/pivot.sv rtl/solve_seq.sv rtl/cir_buf.sv rtl/coef_buf.sv rtl/dfe_solver.sv \
    "$work"/ref/*.sv tests/lane_gating_tb.sv \
    -Mdir "$folder" -o lane_gating_tb > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; return 1; }
  "$folder/lane_gating_tb" > "$folder/run.log" 2>&1
  grep -m 5 'ERROR' "$folder/run.log"
  grep 'cycles compared' "$folder/run.log"
  grep -q '^1 passed, 0 failed$' "$folder/run.log"
}

passed=0
failed=0

if run gated rtl; then
  echo "ok   gated lanes equal release 1.1"
  passed=$((passed + 1))
else
  echo "FAIL gated lanes differ from release 1.1"
  failed=$((failed + 1))
fi

# $(1) label, $(2) sed expression that breaks an enable of lane.sv, $(3) register that must differ
fault() {
  local label="$1"
  local broken="$work/$label/rtl"
  mkdir -p "$broken"
  cp rtl/lane.sv "$broken/"
  sed -i -E "$2" "$broken/lane.sv"
  if cmp -s rtl/lane.sv "$broken/lane.sv"; then
    echo "FAIL $label: the fault did not change lane.sv"
    failed=$((failed + 1))
  elif run "$label" "$broken" > "$work/$label.out"; then
    echo "FAIL $label: passed with a wrong enable"
    failed=$((failed + 1))
  elif grep -q "ERROR: $3 is" "$work/$label/run.log"; then
    echo "ok   $label: fails on $3, as it must"
    passed=$((passed + 1))
  else
    echo "FAIL $label: failed, but not on $3"
    cat "$work/$label.out"
    failed=$((failed + 1))
  fi
}

fault no_sum_loaded 's/sum_enable = sum_load \|\| sum_loaded \|\| abort;/sum_enable = sum_load || abort;/' sum_out
fault no_first 's/accumulator_enable = c6_first \|\| /accumulator_enable = /' acc
fault no_pair 's/select_enable = c3_mac \|\| c3_caprow \|\| late_pair;/select_enable = c3_mac || c3_caprow;/' wq_data
fault wdata_reset_shut "s/wdata_enable <= 1'b1;/wdata_enable <= 1'b0;/" bank_wdata

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
