#!/bin/sh
# The BSDL generator must refuse broken documents, and the read-back must refuse a broken
# description. The script stops with exit 1 when a broken input passes.
set -u
python=${BSDL_CHECK_PYTHON:-build/bsdl-venv/bin/python}
work=build/checks/bsdl_bad
mkdir -p $work
missed=""

# $1 case, $2 pattern of the failure, then the command
run_case() {
  name=$1
  pattern=$2
  shift 2
  echo "== $name"
  echo "$*"
  "$@" > $work/$name.log 2>&1
  status=$?
  grep -E '^(FAIL|bsdl:)' $work/$name.log
  if [ $status -ne 0 ] && grep -q -E "$pattern" $work/$name.log; then
    echo "-> failed as it must (exit $status)"
  else
    echo "-> not caught (exit $status)"
    missed="$missed $name"
  fi
}

# the description with the keyword of its boundary length misspelt
sed 's/attribute BOUNDARY_LENGTH of/attribute BOUNDARY_LENGTH off/' doc/dfe_chip.bsd > $work/misspelt.bsd
run_case misspelt "^FAIL check_bsr_length" $python scripts/bsdl_check.py $work/misspelt.bsd

# a boundary register table without its row of rst_n
awk '!/^19 +rst_n +input/' doc/interface.rst > $work/interface_row.rst
run_case boundary_row "bsdl: the boundary register table does not give bits" \
  python3 scripts/bsdl.py --interface $work/interface_row.rst --out $work/boundary_row.bsd

# a pinout with tdo and tdi on one pad
awk '$3 == "tdi" { tdi = $1 } { lines[NR] = $0 } $3 == "tdo" { tdo = NR }
  END { for (k = 1; k <= NR; k++) { if (k == tdo) sub(/^[0-9]+ /, tdi " ", lines[k]); print lines[k] } }' doc/pinout.rst > $work/pinout_twice.rst
run_case pad_twice "bsdl: a pad number stands twice" \
  python3 scripts/bsdl.py --pinout $work/pinout_twice.rst --out $work/pad_twice.bsd

if [ -n "$missed" ]; then
  echo "broken inputs that passed:$missed"
  exit 1
fi
echo "every broken input failed"
