#!/bin/sh
# runs from the repository root
set -u

python=${PYTHON_EXE:-python3}
lef=$FLOW_HOME/platforms/sky130hd/lef
lefs="--lef $lef/sky130_fd_sc_hd.tlef --lef $lef/sky130_fd_sc_hd_merged.lef"
lefs="$lefs --lef $PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/lef/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
out=build/rules/test
good=tests/rule_report/good.def
unmet=0

mkdir -p $out
$python tests/rule_report/make_bad.py $good $out $lefs || exit 1
lefs="$lefs --lef $out/rule_macro.lef"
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

# expect TEXT in the reserved-track line of the last report
counted() {
  if ! grep '^[A-Z]*  reserved tracks:' $out/report.txt | grep -q -F "$1"; then
    echo "unmet: the reserved-track line lacks \"$1\""
    unmet=1
  fi
}

expect $good
counted " 0 closed by macro met4"
counted " 20 cross the block free"
expect $out/trunk.def "clock trunks"
expect $out/padding.def "padding"
expect $out/reserved.def "reserved tracks"
counted " 0 closed by macro met4"
counted " 1 block met4 shapes"

# small macro clear of the tracks, then its obstruction and its pin each on one track. the via into the pin is
# left to the pin, and the pin still closes the track
expect $out/macro.def
counted " 0 closed by macro met4 (every pin and obstruction shape of 1 placed macro,"
expect $out/obstruction.def "reserved tracks"
counted " 1 closed by macro met4"
counted " 0 block met4 shapes"
expect $out/pin.def "reserved tracks"
counted " 1 closed by macro met4"
counted " 0 block met4 shapes"
counted " 1 inside their own macro pin"

# the flipped 1 KB SRAM at x 84 um has met4 from x 84.62 to 563.16 um with no gap that clears a track, so
# tracks k = 23 to 153 close. its pins alone reach only 36 of them, so the count shows that the obstructions
# are read
expect $out/sram.def "reserved tracks"
counted " 131 closed by macro met4"

expect $out/missing.def "clock trunks" "padding" "reserved tracks"
expect $out/truncated.def "clock trunks" "padding" "reserved tracks"

if [ $unmet -ne 0 ]; then
  echo "RULE REPORT TESTS FAIL"
  exit 1
fi
echo "RULE REPORT TESTS PASS"
