#!/bin/sh
# The XOR of the base layers must fail on a copy of the release GDS with one standard cell
# moved one site, and only on that cell's layers, next to it.
set -u
old=${XOR_OLD:-build/v1.0/src/build/flow/gds/dfe_chip.gds}
work=${XOR_BAD_DIR:-build/eco/xor/bad}
mkdir -p $work
rm -f $work/dfe_chip_moved.gds $work/moved.txt $work/xor.txt

echo "klayout -zz -r scripts/xor_bad.py -rd in_file=$old -rd out_file=$work/dfe_chip_moved.gds -rd moved_file=$work/moved.txt"
klayout -zz -r scripts/xor_bad.py -rd in_file=$old -rd out_file=$work/dfe_chip_moved.gds \
  -rd moved_file=$work/moved.txt || exit 1
if [ ! -s $work/moved.txt ]; then
  echo "-> no copy with a moved cell was made"
  exit 1
fi

echo "klayout -zz -r scripts/xor_base.py -rd old_file=$old -rd new_file=$work/dfe_chip_moved.gds -rd report_file=$work/xor.txt"
klayout -zz -r scripts/xor_base.py -rd old_file=$old -rd new_file=$work/dfe_chip_moved.gds \
  -rd report_file=$work/xor.txt > $work/xor.log 2>&1
status=$?
rm -f $work/dfe_chip_moved.gds
grep -E 'FAIL|PASS|error' $work/xor.txt

# the failing pairs are exactly the compared layers that the move changes next to the cell,
# found flat by the copy's script, with all of their XOR inside the boxes before and after
awk -v status=$status '
  FNR == NR && ($1 == "before" || $1 == "after") {
    split($2, box, ","); if (!x1 || box[1] < x1) x1 = box[1]; if (!y1 || box[2] < y1) y1 = box[2]
    if (box[3] > x2) x2 = box[3]; if (box[4] > y2) y2 = box[4]; next }
  FNR == NR && $1 == "changed" { for (k = 2; k <= NF; k++) changed[$k] = 1; next }
  FNR == NR { next }
  /^left out/ { for (k = 1; k <= NF; k++) if ($k ~ /^[0-9]+,?$/) { sub(/,/, "", $k); left[$k] = 1 } next }
  /^error/ { print "-> " $0; bad = 1 }
  $1 ~ /^[0-9]+\/[0-9]+$/ && $10 == "FAIL" {
    fail[$1] = 1; fails++
    if (!($1 in changed)) { print "-> " $1 " fails and is not changed by the move"; bad = 1 }
    match($0, /xor box \([^)]*\)/); split(substr($0, RSTART + 9, RLENGTH - 10), xor, /[,;]/)
    if (xor[1] < x1 || xor[2] < y1 || xor[3] > x2 || xor[4] > y2) {
      print "-> " $1 " differs outside the moved cell"; bad = 1 }
  }
  { last = $0 }
  END {
    for (pair in changed) { split(pair, number, "/")
      if (!(pair in fail) && !(number[1] in left)) { print "-> " pair " is changed by the move and passed"; bad = 1 } }
    if (status == 0 || last != "XOR FAIL" || !fails || bad) { print "-> the moved cell was not caught (exit " status ")"; exit 1 }
    print "-> the XOR failed on the " fails " compared layers that the move changes, as it must (exit " status ")"
  }' $work/moved.txt $work/xor.txt
