#!/usr/bin/env bash
# gated pivot unit, reduction tree and sequencer against release 1.1, cycle by cycle
set -uo pipefail
cd "$(dirname "$0")/.."

release=9b51a7f
lanes="${LANES:-7}"
work="build/solver/gating$lanes"
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
mkdir -p "$work/ref"

# the reference units are the RTL of release 1.1, renamed
for unit in pivot red_tree solve_seq; do
  if ! git show "$release:rtl/$unit.sv" > "$work/ref/$unit.sv"; then
    echo "no RTL of release 1.1 ($release) in this clone"
    echo "0 passed, 1 failed"
    exit 1
  fi
  sed -i -E "s/^module $unit\b/module ${unit}_ref/" "$work/ref/$unit.sv"
  grep -q "^module ${unit}_ref" "$work/ref/$unit.sv" || { echo "cannot rename $unit"; exit 1; }
done

# build: $1 the folder, $2 the RTL folder
build() {
  local dir="$1" rtl="$2"
  mkdir -p "$dir"
  cat > "$dir/files.f" <<END
+define+FUNCTIONAL
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x16_c2_bm_bist.v
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$(for f in bist_collar sram_512x32 sram_512x16 clk_gate lane red_tree pivot solve_seq cir_buf coef_buf dfe_solver; do
    echo "$rtl/$f.sv"
  done)
$work/ref/pivot.sv
$work/ref/red_tree.sv
$work/ref/solve_seq.sv
tests/solver_tb.sv
tests/gating_tb.sv
END
  verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD -Wno-INITIALDLY \
    -Wno-MULTIDRIVEN -j 4 -GLANES="$lanes" --top-module gating_tb -f "$dir/files.f" -Mdir "$dir" \
    -o gating_tb > "$dir/build.log" 2>&1
}

c=tests/cases
# label, whether the solver bench must pass too (an abort or reset in a
# solve loses its packet), arguments
runs=(
  "full_d0|1|+case=$c/full_d0.hex"
  "back_to_back|1|+case=$c/cfg_a.hex +case2=$c/two_path.hex +case3=$c/zero_cir.hex +gap=16000"
  "slow_drain|1|+case=$c/nf2_nb448_a.hex +case2=$c/nf2_nb448_b.hex +case3=$c/short_cir.hex +case4=$c/nf2_nb448_a.hex +gap=3000 +stall=85"
  "abort_idle|1|+case=$c/short_cir.hex +abort_at=7 +abort_len=1"
  "abort_build|0|+case=$c/cfg_a.hex +case2=$c/short_cir.hex +gap=12000 +abort_at=2000 +abort_len=40 +stop_at=20000"
  "abort_factor|0|+case=$c/cfg_a.hex +case2=$c/short_cir.hex +gap=12000 +abort_at=6000 +abort_len=300 +stop_at=20000"
  "abort_back|0|+case=$c/cfg_a.hex +case2=$c/short_cir.hex +gap=12000 +abort_at=8300 +abort_len=5 +stop_at=20000"
  "reset_factor|0|+case=$c/cfg_a.hex +case2=$c/short_cir.hex +gap=12000 +reset_at=6000 +stop_at=20000"
)

passed=0
failed=0

# run: $1 the folder, $2 an entry of runs
run() {
  local dir="$1" label strict args
  IFS='|' read -r label strict args <<< "$2"
  local log="$dir/$label.log"
  # shellcheck disable=SC2086
  timeout 300 "$dir/gating_tb" $args > "$log" 2>&1
  grep -q "^GATING PASS" "$log" || return 1
  [ "$strict" = 0 ] || grep -q "^SOLVER PASS" "$log"
}

build "$work/gated" rtl || { cat "$work/gated/build.log"; echo "0 passed, 1 failed"; exit 1; }
for entry in "${runs[@]}"; do
  label="${entry%%|*}"
  if run "$work/gated" "$entry"; then
    echo "ok   $label $(grep '^GATING PASS' "$work/gated/$label.log" | sed 's/^GATING PASS //')"
    passed=$((passed + 1))
  else
    echo "FAIL $label"
    grep -m 5 "GATING\|SOLVER FAIL\|ERROR" "$work/gated/$label.log"
    failed=$((failed + 1))
  fi
done

# each wrong enable, and the build count loaded at the end of the build, must be caught by at least one run
mutants=(
  "stage_shift|pivot.sv|s/assign stage_enable = \{valid\[9:0\], in_valid\};/assign stage_enable = {valid[10:1], in_valid};/"
  "short_window|solve_seq.sv|s/command_hold <= 4'd15;/command_hold <= 4'd2;/"
  "no_col0_tag|solve_seq.sv|s/ \|\| \(state == S_COL0 && count == 10'd0\)//"
  "no_gap1_perf|solve_seq.sv|s/state == S_GAP1 \|\| //"
  "perf_build_early|solve_seq.sv|s/build_count <= cir_age;/perf_build_cycles <= cir_age;/; s/perf_build_cycles <= build_count;//"
  "no_abort_wdone|solve_seq.sv|s/assign wdone_enable = w_valid \|\| abort \|\|/assign wdone_enable = w_valid ||/"
)

for entry in "${mutants[@]}"; do
  IFS='|' read -r label file expr <<< "$entry"
  dir="$work/mutant_$label"
  mkdir -p "$dir/rtl"
  cp rtl/*.sv "$dir/rtl/"
  sed -i -E "$expr" "$dir/rtl/$file"
  if cmp -s "rtl/$file" "$dir/rtl/$file"; then
    echo "FAIL mutant $label: the edit did not apply"
    failed=$((failed + 1))
    continue
  fi
  if ! build "$dir" "$dir/rtl"; then
    echo "FAIL mutant $label: no build"
    failed=$((failed + 1))
    continue
  fi
  caught=""
  for run_entry in "${runs[@]}"; do
    run_label="${run_entry%%|*}"
    if ! run "$dir" "$run_entry"; then
      caught="$run_label"
      break
    fi
  done
  if [ -n "$caught" ]; then
    echo "ok   mutant $label caught by $caught"
    passed=$((passed + 1))
  else
    echo "FAIL mutant $label not caught"
    failed=$((failed + 1))
  fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
