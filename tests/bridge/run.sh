#!/bin/sh
# runs from the repository root; the bench must pass on the RTL with req 0 and 10 ns late, and fail on mutant 107
# of the seed-1 draw with req 10 ns late
# BRIDGE_OUT names another build folder
set -eu

python=${PYTHON_EXE:-python3}
out=${BRIDGE_OUT:-build/bridge}
mkdir -p $out/rtl $out/mutant

cp rtl/vma_apb_bridge.sv $out/rtl/vma_apb_bridge.sv
$python - rtl/vma_apb_bridge.sv $out/mutant/vma_apb_bridge.sv <<'SCRIPT'
import sys
text = open(sys.argv[1]).read()
block = "      held_strobe <= pstrb_pin;\n      held_wdata <= pwdata_pin;\n    end\n  end\n"
if text.count(block) != 1:
    sys.exit("the mutated lines are not in " + sys.argv[1])
open(sys.argv[2], "w").write(text.replace(block, "      held_strobe <= pstrb_pin;\n    end\n    held_wdata <= pwdata_pin;\n  end\n"))
SCRIPT

status=0
for run in rtl:0.0 rtl:10.0 mutant:10.0; do
  source=${run%%:*}
  delay=${run#*:}
  folder=$out/$source/$delay
  mkdir -p $folder
  start=$(date +%s)
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module bridge_tb -GREQ_DELAY_NS=$delay -j 2 \
      --Mdir $folder/obj -o bridge rtl/vma_sync.sv rtl/vma_reset_sync.sv rtl/vma_regfile.sv \
      $out/$source/vma_apb_bridge.sv tests/bridge/bridge_tb.sv > $folder/build.log 2>&1; then
    tail -n 20 $folder/build.log
    echo "bridge $source, req $delay ns late: FAIL, the bench does not build"
    status=1
    continue
  fi
  if $folder/obj/bridge > $folder/run.log 2>&1 && grep -q "^PASS" $folder/run.log; then
    result=pass
  else
    result=fail
  fi
  grep -E "^(PASS|FAIL)" $folder/run.log | head -n 4
  seconds=$(( $(date +%s) - start ))

  wanted=fail
  if [ $source = rtl ]; then
    wanted=pass
  fi
  if [ $result = $wanted ]; then
    echo "bridge $source, req $delay ns late: PASS, the bench reads $result as it should ($seconds s)"
  else
    echo "bridge $source, req $delay ns late: FAIL, the bench reads $result ($seconds s), see $folder/run.log"
    status=1
  fi
done
exit $status
