#!/usr/bin/env bash
# the gated memory BIST sequencer, SRAM wrappers, collars and test control against release
# 1.1's ungated copies, then the same run on copies with a wrong enable or a wrong fanout
# of a merged flop, which must fail
set -uo pipefail
cd "$(dirname "$0")/.."

# release 1.1 is the RTL of release 1.0 at this commit with the ECO patch of the same commit
release=1e6e666
work="build/bist_gating"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
rm -rf "$work"
mkdir -p "$work/ref/rtl" "$work/ref/eco"

for file in mbist sram_512x32 sram_512x16 test_ctrl bist_collar; do
  git show "$release:rtl/$file.sv" > "$work/ref/rtl/$file.sv" || { echo "0 passed, 1 failed"; exit 1; }
done
git show "$release:eco/rtl.patch" > "$work/ref/eco/rtl.patch" || { echo "0 passed, 1 failed"; exit 1; }
patch -p1 -s -d "$work/ref" < "$work/ref/eco/rtl.patch" || { echo "0 passed, 1 failed"; exit 1; }
grep -q 'rerun' "$work/ref/rtl/mbist.sv" || { echo "release 1.1 copy lacks rerun"; echo "0 passed, 1 failed"; exit 1; }
sed -i -E 's/^module (mbist|sram_512x32|sram_512x16|test_ctrl|bist_collar) /module \1_ref /' "$work"/ref/rtl/*.sv
test "$(grep -c '^module [a-z0-9_]*_ref ' "$work"/ref/rtl/*.sv | awk -F: '{ sum += $2 } END { print sum }')" -eq 5 || {
  echo "release 1.1 copies not renamed"; echo "0 passed, 1 failed"; exit 1; }

# the reference wrappers take release 1.1's collar, so that merged collar flops are
# compared with the registers they replace
sed -i -E 's/^  bist_collar #\(/  bist_collar_ref #(/' "$work"/ref/rtl/sram_512x32.sv "$work"/ref/rtl/sram_512x16.sv
test "$(grep -c '^  bist_collar_ref #(' "$work"/ref/rtl/sram_512x*.sv | awk -F: '{ sum += $2 } END { print sum }')" -eq 2 || {
  echo "release 1.1 wrappers do not take the release 1.1 collar"; echo "0 passed, 1 failed"; exit 1; }

# $(1) label, $(2) folder of the gated RTL; prints the run's closing line
run() {
  local label="$1"
  local rtl="$2"
  local folder="$work/$label"
  mkdir -p "$folder"
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
    -j 4 --top-module bist_gating_tb +define+FUNCTIONAL \
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v" "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v" \
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v" \
    rtl/clk_gate.sv rtl/sync_2ff.sv \
    "$rtl/bist_collar.sv" "$rtl/mbist.sv" "$rtl/sram_512x32.sv" "$rtl/sram_512x16.sv" "$rtl/test_ctrl.sv" \
    "$work"/ref/rtl/*.sv tests/bist_gating_tb.sv \
    -Mdir "$folder" -o bist_gating_tb > "$folder/build.log" 2>&1 || { tail -20 "$folder/build.log"; return 1; }
  "$folder/bist_gating_tb" +cycles="${CYCLES:-300000}" +seed="${SEED:-1}" > "$folder/run.log" 2>&1
  grep -m 5 'ERROR' "$folder/run.log"
  grep 'cycles compared' "$folder/run.log"
  grep -q '^1 passed, 0 failed$' "$folder/run.log"
}

passed=0
failed=0

if run gated rtl; then
  echo "ok   gated units equal release 1.1 in every cycle"
  passed=$((passed + 1))
else
  echo "FAIL gated units differ from release 1.1"
  failed=$((failed + 1))
fi

# $(1) label, $(2) file, $(3) sed expression that breaks an enable, $(4) register that must differ
fault() {
  local label="$1"
  local file="$2"
  local broken="$work/$label/rtl"
  mkdir -p "$broken"
  cp rtl/mbist.sv rtl/sram_512x32.sv rtl/sram_512x16.sv rtl/test_ctrl.sv rtl/bist_collar.sv "$broken/"
  sed -i -E "$3" "$broken/$file"
  if cmp -s "rtl/$file" "$broken/$file"; then
    echo "FAIL $label: the fault did not change $file"
    failed=$((failed + 1))
  elif run "$label" "$broken" > "$work/$label.out"; then
    echo "FAIL $label: passed with a wrong enable"
    failed=$((failed + 1))
  elif grep -q "ERROR: $4 is" "$work/$label/run.log"; then
    echo "ok   $label: fails on $4, as it must"
    passed=$((passed + 1))
  else
    echo "FAIL $label: failed, but not on $4"
    cat "$work/$label.out"
    failed=$((failed + 1))
  fi
}

fault no_bist_read sram_512x32.sv 's/\(req \&\& !we\) \|\| bist_ren;/(req \&\& !we);/' bank.rdata
fault reset_shut sram_512x16.sv "s/capture_enable <= 1'b1;/capture_enable <= 1'b0;/" buffer.rdata
fault no_wait_count mbist.sv 's/ \|\| wait_count != 2.d0;/;/' mbist.wait_count
fault din_one_bit bist_collar.sv "s/assign bist_din = \{WIDTH\{din_value\}\};/assign bist_din = WIDTH'(din_value);/" bank.bist_din
fault mode_one_bit mbist.sv "s/assign bist_mode = \{11\{mode\}\};/assign bist_mode = 11'(mode);/" mbist.bist_mode

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
