#!/bin/sh
# runs from the repository root
set -u

python=${PYTHON_EXE:-python3}
lef=$FLOW_HOME/platforms/sky130hd/lef
lefs="--lef $lef/sky130_fd_sc_hd.tlef --lef $lef/sky130_fd_sc_hd_merged.lef"
out=build/rules/test
good=tests/rule_report/good.def
unmet=0

mkdir -p $out
$python tests/rule_report/make_bad.py $good $out $lefs || exit 1
head -n 60 $good > $out/truncated.def

# expect DEF CHECKS...: the named checks fail, the others pass, and the exit status follows
expect() {
  design=$1
  shift
  $python scripts/rule_report.py --def $design $lefs > $out/report.txt 2>&1
  status=$?
  for check in "clock trunks" "padding" "reserved tracks"; do
    wanted=PASS
    for failing in "$@"; do
      if [ "$failing" = "$check" ]; then
        wanted=FAIL
      fi
    done
    if ! grep -q "^$wanted  $check:" $out/report.txt; then
      echo "unmet: $design, $check should $wanted"
      unmet=1
    fi
  done
  if { [ $# -eq 0 ] && [ $status -ne 0 ]; } || { [ $# -gt 0 ] && [ $status -eq 0 ]; }; then
    echo "unmet: $design, exit status $status"
    unmet=1
  fi
  echo "$design: exit $status, $(grep '^RULE REPORT' $out/report.txt)"
  grep -A 1 '^FAIL' $out/report.txt | grep -v '^--' | sed 's/^/    /'
}

expect $good
expect $out/trunk.def "clock trunks"
expect $out/padding.def "padding"
expect $out/reserved.def "reserved tracks"
expect $out/missing.def "clock trunks" "padding" "reserved tracks"
expect $out/truncated.def "clock trunks" "padding" "reserved tracks"

if [ $unmet -ne 0 ]; then
  echo "RULE REPORT TESTS FAIL"
  exit 1
fi
echo "RULE REPORT TESTS PASS"
