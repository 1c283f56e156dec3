#!/usr/bin/env bash
# schedule conditions of the area cuts, checked by bound monitors over every
# case of tests/cases and the back-to-back runs of the solver testbench;
# with -bad, on a copy of the RTL whose lanes take different tap_h0 words
set -uo pipefail
cd "$(dirname "$0")/.."

mode="${1:-}"
work="build/area_conditions"
rtl="rtl"
if [ "$mode" = "-bad" ]; then
  work="build/area_conditions/bad"
  rtl="$work/rtl"
  rm -rf "$rtl" && mkdir -p "$rtl" && cp rtl/*.sv "$rtl"/
  sed -i 's/^    tap_h0_q <= tap_h0;$/    tap_h0_q <= tap_h0 ^ 16'"'"'(LANE);/' "$rtl/lane.sv"
  grep -q "tap_h0_q <= tap_h0 ^ 16'(LANE);" "$rtl/lane.sv" || { echo "the bad copy of lane.sv was not made"; exit 1; }
fi
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
mkdir -p "$work"

cat > "$work/files.f" <<END
+define+FUNCTIONAL
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$rtl/bist_collar.sv
$rtl/sram_512x32.sv
$rtl/sram_512x16.sv
$rtl/clk_gate.sv
$rtl/lane.sv
$rtl/red_tree.sv
$rtl/pivot.sv
$rtl/solve_seq.sv
$rtl/cir_buf.sv
$rtl/coef_buf.sv
$rtl/dfe_solver.sv
tests/solver_tb.sv
tests/area_conditions.sv
END

verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
  -j 4 -GLANES=7 --top-module solver_tb -f "$work/files.f" -Mdir "$work/obj" -o solver_tb \
  > "$work/build.log" 2>&1 || { tail -30 "$work/build.log"; echo "AREA CONDITIONS FAIL: build"; exit 1; }

failed=0
rm -f "$work"/run_*.log

run() {
  local label="$1"
  shift
  local log="$work/run_$label.log"
  "$work/obj/solver_tb" "$@" > "$log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || ! grep -q "^SOLVER PASS" "$log"; then
    echo "bench failed on $label (exit $status)"
    grep -m 3 "ERROR\|Error\|FAIL" "$log"
    failed=1
  fi
  if ! grep -q "^AREA " "$log"; then
    echo "no condition report from $label"
    failed=1
  fi
}

for file in tests/cases/*.hex; do
  run "case_$(basename "$file" .hex)" +case="$file"
done

c=tests/cases
run spacing +case=$c/full_d0.hex +case2=$c/cfg_b.hex +case3=$c/short_cir.hex +gap=33088
run slow_drain +case=$c/nf2_nb448_a.hex +case2=$c/nf2_nb448_b.hex +case3=$c/short_cir.hex \
  +case4=$c/nf2_nb448_a.hex +gap=3000 +stall=85
run withheld +case=$c/two_path.hex +case2=$c/short_cir.hex +case3=$c/two_path.hex \
  +case4=$c/load_reject.hex +gap=3600 +stall=85

# one line a condition, summed over lanes and runs; the first violation names its run
for log in "$work"/run_*.log; do
  label=$(basename "$log" .log)
  label=${label#run_}
  sed -n "s/^AREA \(.*\) checked \([0-9]*\) violations \([0-9]*\) first \(-\?[0-9]*\)$/\1|\2|\3|\4|$label/p" "$log"
done > "$work/conditions.txt"

# C7 failed on the present RTL: the write queue takes pivot broadcasts in dequeue
# cycles, so bank_wdata stays and its two lines are printed without a verdict
awk -F'|' '
  !($1 in checked) { order[++n] = $1; checked[$1] = 0; bad[$1] = 0 }
  { checked[$1] += $2; bad[$1] += $3
    if ($3 > 0 && !($1 in first)) first[$1] = "first at cycle " $4 " of " $5 }
  END {
    status = 0
    for (k = 1; k <= n; k++) {
      name = order[k]
      verdict = "held"
      if (checked[name] == 0) { verdict = "NEVER EXERCISED"; status = 1 }
      else if (name ~ /^C7 /) verdict = "measured only, cut C7 dropped (" bad[name] " cases)"
      else if (bad[name] > 0) { verdict = "VIOLATED, " first[name]; status = 1 }
      printf "%-60s %10d checked %6d violations  %s\n", name, checked[name], bad[name], verdict
    }
    if (n == 0) { print "no condition lines"; status = 1 }
    exit status
  }' "$work/conditions.txt" | tee "$work/summary.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || failed=1

grep -h "^AREA-INFO" "$work"/run_*.log | sort | uniq -c | sort -rn | head -3 > "$work/info.txt"
runs=$(ls "$work"/run_*.log | wc -l)
echo "$runs runs"

# the bad copy must be caught by the tap_h0_q condition, whatever else it upsets
if [ "$mode" = "-bad" ]; then
  if grep -q "^C5 tap_h0_q equal .* VIOLATED" "$work/summary.txt"; then
    echo "the bad copy was caught by C5 tap_h0_q, as it must be"
    exit 0
  fi
  echo "the bad copy was not caught by C5 tap_h0_q"
  exit 1
fi

if [ "$failed" -ne 0 ]; then
  echo "AREA CONDITIONS FAIL"
  exit 1
fi
echo "AREA CONDITIONS PASS"
