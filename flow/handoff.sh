#!/bin/sh
# The views are written from the final layout and the last whole sign-off run, read back in
# the sessions that would use them, and gathered with that run's reports. Any failing step
# stops the script with exit 1.
set -eu
build=${FLOW_BUILD:-build/flow}
run=${SIGNOFF_RUN:-build/signoff/dfe_chip}
out=${HANDOFF_VIEWS:-$build/handoff}
corners="slow typ fast"
modes="func shift bist jtag"
export FLOW_BUILD=$build HANDOFF_PARASITICS=$run/parasitics HANDOFF_VIEWS=$out

fail() {
  echo "handoff: $*"
  exit 1
}

session() {
  log=$1
  shift
  env "$@" openroad -threads 4 -exit -no_init -log $out/logs/$log.log $script > /dev/null 2>&1 || {
    tail -20 $out/logs/$log.log
    fail "$log failed, see $out/logs/$log.log"
  }
}

corner_name() {
  case $1 in
    slow) echo slow_1p08V_125C ;;
    typ) echo typ_1p20V_25C ;;
    fast) echo fast_1p32V_m40C ;;
  esac
}

# the sign-off run that the views and reports come from
for corner in $corners; do
  test -s $run/parasitics/$(corner_name $corner).spef || fail "no parasitics of $corner in $run: run make signoff first"
  for mode in $modes; do
    test -s $run/timing/$mode/$(corner_name $corner)/setup.rpt || fail "no $mode timing at $corner in $run"
  done
done
test -s $run/layout/final.pg.v || fail "no netlist of the layout in $run"
test -s $build/gds/dfe_chip.gds || fail "no GDS in $build/gds"

rm -rf $out
mkdir -p $out/logs

# abstract, netlists and the LVS netlist
script=flow/handoff.tcl
session layout HANDOFF_CORNER=layout

# The sign-off run must be of this layout: its export of the database, written the same way
# as the LVS netlist here, has to be equal to it.
cmp -s $out/dfe_chip_lvs.v $run/layout/final.pg.v ||
  fail "the netlist of the sign-off run in $run differs from the final layout's: run make signoff again"
echo "handoff: the LVS netlist equals that of the sign-off run in $run"

# timing view and parasitics, one corner a session
for corner in $corners; do
  session $corner HANDOFF_CORNER=$corner
done

cp $build/gds/dfe_chip.gds $out/
for mode in $modes; do
  cp sdc/$mode.sdc $out/dfe_chip_$mode.sdc
done

# read-back
script=flow/handoff_check.tcl
for corner in $corners; do
  session check_abstract_$corner HANDOFF_CHECK=abstract HANDOFF_CORNER=$corner
  session check_parasitics_$corner HANDOFF_CHECK=parasitics HANDOFF_CORNER=$corner
done

# the sign-off run's reports: timing of every mode and corner, the drop map of each supply
for mode in $modes; do
  for corner in $corners; do
    folder=$out/reports/timing/$mode/$corner
    mkdir -p $folder
    cp $run/timing/$mode/$(corner_name $corner)/*.rpt $run/timing/$mode/$(corner_name $corner)/effective.sdc $folder/
  done
done
mkdir -p $out/reports/ir
for net in VDD VSS; do
  test -s $run/ir/$net.voltage.csv || fail "no drop map of $net in $run"
  cp $run/ir/$net.voltage.csv $run/ir/$net.log $out/reports/ir/
done

# summary of the read-back and the sign-off figures, for the run record
{
  echo "views of $(git describe --always --dirty --abbrev=7 2>/dev/null || echo "an unknown commit"), sign-off run $run"
  grep -h -E '^(PASS|FAIL) |: unannotated by design|: worst output' $out/logs/check_*.log
  for mode in $modes; do
    for corner in $corners; do
      for check in setup hold; do
        slack=$(awk '/^ *-?[0-9.]+ +slack/ && (worst == "" || $1 < worst) { worst = $1 } END { print worst }' \
          $out/reports/timing/$mode/$corner/$check.rpt)
        echo "$mode $corner worst $check slack of the reported paths ${slack:-none}"
      done
    done
  done
  for net in VDD VSS; do
    echo "$net $(grep -h -E '^(Worstcase IR drop|Percentage drop)' $out/reports/ir/$net.log | tr -s ' ' | paste -s -d ',')"
  done
} > $out/summary.txt
grep -q '^FAIL' $out/summary.txt && fail "a read-back check failed, see $out/summary.txt"

(cd $out && find . -type f ! -path './logs/*' ! -name MANIFEST | sort | xargs sha256sum > MANIFEST)
cat $out/summary.txt
echo "handoff: views in $out, listed with their sums in $out/MANIFEST"
