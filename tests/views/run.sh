#!/bin/sh
# runs from the repository root on views that make views has built
set -u

build=${1:?build folder}
top=${2:?top}
tech=${3:?technology LEF}
python=${PYTHON_EXE:-python3}
out=$build/views_test
corners="ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95"
checks="lef|liberty ss_100C_1v60|liberty tt_025C_1v80|liberty ff_n40C_1v95|netlist|power netlist|gds|spef|sdc func|sdc shift"
unmet=0

rm -rf $out
$python tests/views/make_bad.py $build $out --top $top || exit 1

# expect CASE CHECKS...: the named checks fail, the others pass, and the exit status follows
expect() {
  case=$1
  shift
  $python scripts/check_views.py --build $out/$case --top $top --tech $tech --corners $corners > $out/$case.txt 2>&1
  status=$?
  old_ifs=$IFS
  IFS='|'
  for check in $checks; do
    wanted=PASS
    for failing in "$@"; do
      if [ "$failing" = "$check" ]; then
        wanted=FAIL
      fi
    done
    if ! grep -q "^$wanted  $check:" $out/$case.txt; then
      echo "unmet: $case, $check should $wanted"
      unmet=1
    fi
  done
  IFS=$old_ifs
  if { [ $# -eq 0 ] && [ $status -ne 0 ]; } || { [ $# -gt 0 ] && [ $status -eq 0 ]; }; then
    echo "unmet: $case, exit status $status"
    unmet=1
  fi
  echo "$case: exit $status, $(grep '^VIEW CHECK' $out/$case.txt)"
  grep -A 2 '^FAIL' $out/$case.txt | grep -v '^--' | grep -v '^PASS' | sed 's/^/    /'
}

expect good
expect moved_pin "lef"
expect wrong_setup "liberty ss_100C_1v60"
expect slow_outputs "liberty ff_n40C_1v95"
expect dropped_cell "netlist"
expect derate_in_sdc "sdc func"
expect missing_model "liberty tt_025C_1v80"

if [ $unmet -ne 0 ]; then
  echo "VIEW CHECK TESTS FAIL"
  exit 1
fi
echo "VIEW CHECK TESTS PASS"
