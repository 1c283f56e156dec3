#!/bin/sh
# The pinout script must refuse a copy of the interface document whose west row has its first
# two entries swapped, and write nothing.
set -u
layout=${PINOUT_DEF:-build/flow/finish/dfe_chip.def}
work=build/checks/bad
mkdir -p $work
rm -f $work/pinout.rst

awk 'swap { match($0, /^ *- /); head = substr($0, 1, RLENGTH); split(substr($0, RLENGTH + 1), items, ", ");
    line = head items[2] ", " items[1]; for (k = 3; k in items; k++) line = line ", " items[k]; print line; swap = 0; next }
  /^   \* - west$/ { swap = 1 } { print }' doc/interface.rst > $work/interface_swapped.rst
diff doc/interface.rst $work/interface_swapped.rst

echo "python3 scripts/pinout.py --def $layout --interface $work/interface_swapped.rst --out $work/pinout.rst"
python3 scripts/pinout.py --def $layout --interface $work/interface_swapped.rst --out $work/pinout.rst
status=$?
if [ $status -ne 0 ] && [ ! -e $work/pinout.rst ]; then
  echo "-> the pinout script failed on the swapped pads as it must (exit $status)"
else
  echo "-> the pinout script passed the swapped pads (exit $status)"
  exit 1
fi
