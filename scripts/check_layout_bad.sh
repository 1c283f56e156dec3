#!/bin/sh
# Each layout check is run on a copy of the layout (or of the interface document) that breaks
# its target, and must fail there. The script stops with exit 1 when a check passes a bad copy.
set -u
layout=${CHECK_LAYOUT:-build/flow/route/dfe_chip.def}
export FLOW_BUILD=${FLOW_BUILD:-build/flow}
work=build/checks/bad
mkdir -p $work
missed=""

# run the named checks on a copy and require a FAIL line of the check under test
# $1 case, $2 check that must fail, $3 checks to run, $4 layout, $5 interface document
run_case() {
  echo "== $1"
  echo "${CHECK_CLOCK_TO_OUT_NS:+CHECK_CLOCK_TO_OUT_NS=$CHECK_CLOCK_TO_OUT_NS }CHECK_LAYOUT=$4 CHECK_PINOUT=$5 CHECK_ONLY=\"$3\" openroad -threads 4 -exit -no_init scripts/check_layout.tcl"
  CHECK_LAYOUT=$4 CHECK_PINOUT=$5 CHECK_ONLY="$3" \
    openroad -threads 4 -exit -no_init scripts/check_layout.tcl > $work/$1.log 2>&1
  status=$?
  grep -E '^(FIGURE|PASS|FAIL|layout checks)' $work/$1.log
  if [ $status -ne 0 ] && grep -q "^FAIL $2:" $work/$1.log; then
    echo "-> $2 failed as it must (exit $status)"
  else
    echo "-> $2 was not caught (exit $status)"
    missed="$missed $1"
  fi
  [ "$4" = "$layout" ] || rm -f "$4"
}

if [ ! -r "$layout" ]; then
  echo "$layout cannot be read"
  exit 1
fi

# utilization: the top 400 um of rows taken away, so the same cells sit in a smaller core
awk 'NR == FNR { if ($1 == "ROW" && $5 > top) top = $5; next }
  !($1 == "ROW" && $5 > top - 400000)' "$layout" "$layout" > $work/utilization.def
run_case utilization utilization utilization $work/utilization.def doc/interface.rst

# decap share: every second decap cell removed
awk '!/^    - u_decap_[0-9]*[13579] /' "$layout" > $work/decap_share.def
run_case decap_share decap decap $work/decap_share.def doc/interface.rst

# decap coverage: no decap in 400 x 220 um of logic south-west of the bank array
awk '!(/^    - u_decap_/ && $7 >= 400000 && $7 <= 800000 && $8 >= 400000 && $8 <= 620000)' "$layout" > $work/decap_hole.def
run_case decap_hole decap_coverage decap $work/decap_hole.def doc/interface.rst

# spare distance: the four spare groups of the south-west corner moved 1,200 um north-east
awk '/^    - u_spare_(0|1|6|7)_/ && ($5 == "FIXED" || $5 == "PLACED") { $7 += 1200000; $8 += 1200000; print "    " $0; next } { print }' "$layout" > $work/spare_corner.def
run_case spare_corner spare_distance spares $work/spare_corner.def doc/interface.rst

# spare share: the cells of the groups whose number ends in 0 to 5 renamed, so they no
# longer count as spares and about 0.7% of the instances are left
sed -E 's/u_spare_([0-9]*[0-5])_/u_plain_\1_/g' "$layout" > $work/spare_share.def
run_case spare_share spares spares $work/spare_share.def doc/interface.rst

# clocks: the wires of the clk_link tree taken out, so its nets carry no parasitics
awk '/^NETS/ { nets = 1 }
  nets && /^    - / { tree = ($2 ~ /clk_link_root/) }
  nets && tree && /^      \+ ROUTED/ { skip = 1 }
  skip { if (/;$/) { print "      ;"; skip = 0 } next }
  { print }' "$layout" > $work/clock_wires.def
run_case clock_wires clocks clocks $work/clock_wires.def doc/interface.rst

# clock-to-out: even the kit's slowest output pad (4 mA) misses 12 ns by only about 0.1 ns in
# the pad drive study, too little to be sure of a failure, so the bad input is a limit below
# the measured figure
CHECK_CLOCK_TO_OUT_NS=7.0 run_case tight_limit clock_to_out clock_to_out "$layout" doc/interface.rst

# two pads of the layout change places, $1 and $2 instances, $3 output
swap_pads() {
  awk -v first="$1" -v second="$2" 'NR == FNR { if ($2 == first) a = $7 " " $8 " " $9 " " $10; if ($2 == second) b = $7 " " $8 " " $9 " " $10; next }
    $2 == first { sub(/\( .* \) [A-Z0-9]+ ;$/, "( " b " ;") }
    $2 == second { sub(/\( .* \) [A-Z0-9]+ ;$/, "( " a " ;") }
    { print }' "$layout" "$layout" > "$3"
  grep -E "^    - ($1|$2) " "$3"
}

# pad order: lnk_rx_data[3] and lnk_rx_data[4] change places
swap_pads u_pad_w_lnk_rx_data_3 u_pad_w_lnk_rx_data_4 $work/pad_swap.def
run_case pad_swap pad_order pad_order $work/pad_swap.def doc/interface.rst

# pad order: the southern I/O supply of the east row and lnk_tx_data[5] change places
swap_pads u_pad_e_iovdd_3 u_pad_e_lnk_tx_data_5 $work/supply_swap.def
run_case supply_swap pad_order pad_order $work/supply_swap.def doc/interface.rst

# pad order: the document's table without its south row
awk '/^   \* - south$/ { skip = 2 } skip { skip--; next } { print }' doc/interface.rst > $work/interface.rst
run_case pinout_row pad_order pad_order "$layout" $work/interface.rst

# no layout at all
run_case no_layout input utilization $work/missing.def doc/interface.rst

if [ -n "$missed" ]; then
  echo "bad copies that passed:$missed"
  exit 1
fi
echo "every check failed on its bad copy"
