#!/bin/sh
# Each read-back check of the hand-off views runs on a copy of the views with one broken, and
# must fail there. The script stops with exit 1 when a check passes a broken copy.
set -u
export FLOW_BUILD=${FLOW_BUILD:-build/flow}
views=$FLOW_BUILD/handoff
work=build/checks/handoff_bad
missed=""

# $1 case, $2 check, $3 corner, $4 pattern of the FAIL line; the copy is in $work/$1
run_case() {
  echo "== $1"
  echo "HANDOFF_VIEWS=$work/$1 HANDOFF_CHECK=$2 HANDOFF_CORNER=$3 openroad -threads 4 -exit -no_init flow/handoff_check.tcl"
  HANDOFF_VIEWS=$work/$1 HANDOFF_CHECK=$2 HANDOFF_CORNER=$3 \
    openroad -threads 4 -exit -no_init flow/handoff_check.tcl > $work/$1.log 2>&1
  status=$?
  grep -E '^(PASS|FAIL|handoff check)' $work/$1.log
  if [ $status -ne 0 ] && grep -q -E "^FAIL $2 $3: $4" $work/$1.log; then
    echo "-> failed as it must (exit $status)"
  else
    echo "-> not caught (exit $status)"
    missed="$missed $1"
  fi
}

# a copy of the views with links to the good files
copy() {
  rm -rf $work/$1
  mkdir -p $work/$1
  for file in dfe_chip.lef dfe_chip.v dfe_chip_slow.lib dfe_chip_slow.spef; do
    test -s $views/$file || { echo "$views/$file is missing: run make handoff first"; exit 1; }
    ln -s $(realpath $views/$file) $work/$1/$file
  done
}

# parasitics: the first routed net's entry taken out of the SPEF
copy spef_net
rm $work/spef_net/dfe_chip_slow.spef
awk '/^\*D_NET / && !done { skip = 1 } skip && /^\*END/ { skip = 0; done = 1; next } !skip' \
  $views/dfe_chip_slow.spef > $work/spef_net/dfe_chip_slow.spef
run_case spef_net parasitics slow "every driver on a routed net"

# timing view: one output renamed
copy lib_pin
rm $work/lib_pin/dfe_chip_slow.lib
sed 's/pin("lnk_tx_valid")/pin("lnk_tx_valud")/' $views/dfe_chip_slow.lib > $work/lib_pin/dfe_chip_slow.lib
run_case lib_pin abstract slow "[0-9]+ signal ports"

# abstract: 10 um narrower than the die
copy lef_size
rm $work/lef_size/dfe_chip.lef
awk '/^ *SIZE / && !done { $2 = $2 - 10; done = 1; print "  " $0; next } { print }' \
  $views/dfe_chip.lef > $work/lef_size/dfe_chip.lef
run_case lef_size abstract slow "the abstract is"

# the whole target against a sign-off run whose netlist has one line more than the layout's
rm -rf $work/stale_run $work/stale_views
mkdir -p $work/stale_run/layout
run=${SIGNOFF_RUN:-build/signoff/dfe_chip}
for folder in parasitics timing ir; do
  ln -s $(realpath $run/$folder) $work/stale_run/$folder
done
{ cat $run/layout/final.pg.v; echo "// another layout"; } > $work/stale_run/layout/final.pg.v
echo "== stale_run"
echo "SIGNOFF_RUN=$work/stale_run HANDOFF_VIEWS=$work/stale_views flow/handoff.sh"
SIGNOFF_RUN=$work/stale_run HANDOFF_VIEWS=$work/stale_views flow/handoff.sh > $work/stale_run.log 2>&1
status=$?
grep '^handoff:' $work/stale_run.log
if [ $status -ne 0 ] && grep -q 'differs from the final layout' $work/stale_run.log; then
  echo "-> failed as it must (exit $status)"
else
  echo "-> not caught (exit $status)"
  missed="$missed stale_run"
fi

if [ -n "$missed" ]; then
  echo "broken views that passed:$missed"
  exit 1
fi
echo "every read-back check failed on its broken view"
