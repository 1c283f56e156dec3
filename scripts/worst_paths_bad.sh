#!/bin/sh
# The worst path script must refuse each broken copy of a sign-off run's setup reports, for its
# own reason, and write no table. Each copy breaks the func report at the slow corner, or drops
# a report.
set -u
run=${SIGNOFF_RUN:-build/signoff/dfe_chip}
corner=slow_1p08V_125C
work=build/checks/worst_paths
rm -rf $work
status=0

# a copy of the run's setup reports at the corner
copy() {
  for mode in func shift bist jtag; do
    mkdir -p $work/$1/timing/$mode/$corner
    cp $run/timing/$mode/$corner/setup.rpt $work/$1/timing/$mode/$corner/setup.rpt || exit 1
  done
}

# $1 case, $2 pattern of the refusal, $3 what the case holds
refuse() {
  echo "python3 scripts/worst_paths.py $work/$1 --rst $work/$1.rst"
  python3 scripts/worst_paths.py $work/$1 --rst $work/$1.rst > $work/$1.out 2>&1
  code=$?
  cat $work/$1.out
  if [ $code -eq 0 ] || [ -e $work/$1.rst ]; then
    echo "-> the script passed $3"
    status=1
  elif grep -q -E "$2" $work/$1.out; then
    echo "-> the script refused $3, as it must"
  else
    echo "-> the script failed on $3 for another reason"
    status=1
  fi
}

report=timing/func/$corner/setup.rpt
arrival=$(grep -n -m1 'data arrival time' $run/$report | cut -d: -f1)
test -n "$arrival" || { echo "$run/$report has no data arrival time"; exit 1; }

copy truncated
head -n $((arrival - 5)) $run/$report > $work/truncated/$report
refuse truncated 'ends with the file, before a timing line or the data arrival time' 'a report that ends inside its first path'

copy dropped
sed "$((arrival - 3))d" $run/$report > $work/dropped/$report
refuse dropped 'line [0-9]+ has time .* not the .* before it plus' 'a path with a cell line taken out'

copy unknown
sed '0,/library setup time/s//clock gating setup time/' $run/$report > $work/unknown/$report
refuse unknown 'line [0-9]+ not understood where a timing line or the data required time is due' 'a path with a check line it does not know'

copy unslacked
sed '0,/slack (\(MET\|VIOLATED\))/{//d}' $run/$report > $work/unslacked/$report
refuse unslacked 'line [0-9]+ not understood where the slack is due' 'a path without its slack line'

copy empty
: > $work/empty/$report
refuse empty 'holds no path' 'a mode without paths'

copy missing
rm $work/missing/timing/shift/$corner/setup.rpt
refuse missing 'shift/.*setup.rpt is missing' 'a run without the shift report'

exit $status
