#!/usr/bin/env bash
# unit testbench of dfe_solver: every case of tests/cases, then back-to-back runs
set -uo pipefail
cd "$(dirname "$0")/.."

lanes="${LANES:-7}"
work="build/solver/tb$lanes"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
mkdir -p "$work"

cat > "$work/files.f" <<END
+define+FUNCTIONAL
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
rtl/bist_collar.sv
rtl/sram_512x32.sv
rtl/sram_512x16.sv
rtl/clk_gate.sv
rtl/lane.sv
rtl/red_tree.sv
rtl/pivot.sv
rtl/solve_seq.sv
rtl/cir_buf.sv
rtl/coef_buf.sv
rtl/dfe_solver.sv
tests/solver_tb.sv
END

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
  -j 4 -GLANES="$lanes" --top-module solver_tb -f "$work/files.f" -Mdir "$work" -o solver_tb \
  > "$work/build.log" 2>&1 || { cat "$work/build.log"; echo "0 passed, 1 failed"; exit 1; }

passed=0
failed=0

check() {
  local label="$1"
  shift
  local log="$work/$label.log"
  "$work/solver_tb" "$@" > "$log" 2>&1
  if ! grep -q "^SOLVER PASS" "$log"; then
    echo "FAIL $label"
    grep -m 5 "ERROR\|Error\|FAIL" "$log"
    failed=$((failed + 1))
    return
  fi
  # every solve takes the model's cycle count unless the drain held it back
  if [ "$label" != "${label#case_}" ]; then
    local file="tests/cases/${label#case_}.hex"
    local measured expected
    measured=$(sed -n 's/^case .* solve_cycles \([0-9]*\) .*/\1/p' "$log")
    expected=$(python3 -c "import sys; sys.path.insert(0, 'model'); import dfe_model as m; \
w = [int(x, 16) for x in open('$file') if not x.startswith('//')]; print(m.cycles(w[0], w[1], $lanes)['total'])")
    if [ "$measured" != "$expected" ]; then
      echo "FAIL $label: $measured cycles, model $expected"
      failed=$((failed + 1))
      return
    fi
  fi
  echo "ok   $label $(sed -n 's/^case [^ ]* //p' "$log" | head -1)"
  passed=$((passed + 1))
}

for file in tests/cases/*.hex; do
  name=$(basename "$file" .hex)
  check "case_$name" +case="$file"
done

c=tests/cases
check spacing +case=$c/full_d0.hex +case2=$c/cfg_b.hex +case3=$c/short_cir.hex +gap=33088
check slow_drain +case=$c/nf2_nb448_a.hex +case2=$c/nf2_nb448_b.hex +case3=$c/short_cir.hex \
  +case4=$c/nf2_nb448_a.hex +gap=3000 +stall=85
check withheld +case=$c/two_path.hex +case2=$c/short_cir.hex +case3=$c/two_path.hex \
  +case4=$c/load_reject.hex +gap=3600 +stall=85

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
