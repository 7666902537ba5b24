#!/bin/sh
# runs from the repository root; arguments are the feedback tap counts, 84 126 140 by default
# TAPS_RTL names another RTL folder (a copy with a fault, say) and TAPS_OUT another build folder
set -eu

python=${PYTHON_EXE:-python3}
rtl=${TAPS_RTL:-rtl}
out=${TAPS_OUT:-build/taps}
kit=$PDK_ROOT/sky130A/libs.ref
sizes=${*:-84 126 140}
mkdir -p $out/kit

# sram models, with the message on every access turned off
macros=$($python -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')
models=tests/models/sky130_fd_sc_hd__sdlclkp_1.sv
for macro in $macros; do
  sed -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' $kit/sky130_sram_macros/verilog/$macro.v > $out/kit/$macro.v
  models="$models $out/kit/$macro.v"
done

status=0
for taps in $sizes; do
  folder=$out/$taps
  mkdir -p $folder

  # the top's default is the only change, so the bench instantiates dut as it always does
  files=""
  for file in $($python -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'); do
    name=$(basename $file)
    if [ $name = dubhe_vma.sv ]; then
      sed -e "s/parameter int DFE_TAPS = [0-9]*/parameter int DFE_TAPS = $taps/" $rtl/$name > $folder/$name
      files="$files $folder/$name"
    else
      files="$files $rtl/$name"
    fi
  done
  if ! grep -q "parameter int DFE_TAPS = $taps\$" $folder/dubhe_vma.sv; then
    echo "taps $taps: FAIL, DFE_TAPS not found in $rtl/dubhe_vma.sv"
    status=1
    continue
  fi

  start=$(date +%s)
  if ! verilator --binary --timing --assert -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD --timescale 1ns/1ps \
      -DFUNCTIONAL -DUNIT_DELAY= --top-module dubhe_vma_tb -j 2 --Mdir $folder/obj -o bench \
      $models $files tb/dubhe_vma_tb.sv > $folder/build.log 2>&1; then
    tail -n 20 $folder/build.log
    echo "taps $taps: FAIL, the bench does not build"
    status=1
    continue
  fi

  # a run passes as the sign-off bench does: BENCH PASS, and no failure, error or assertion
  $folder/obj/bench +case=taps$taps +period_ns=12.5 > $folder/run.log 2>&1 || true
  grep -v "WARNING: Writing and reading" $folder/run.log | grep -E "MISMATCH|BENCH|FIGURE|%Error|Assertion" | head -n 20
  seconds=$(( $(date +%s) - start ))
  if grep -q "^BENCH PASS" $folder/run.log && ! grep -q -E "BENCH FAIL|%Error|Assertion failed" $folder/run.log; then
    echo "taps $taps: PASS ($seconds s)"
  else
    echo "taps $taps: FAIL ($seconds s), see $folder/run.log"
    status=1
  fi
done
exit $status
