#!/bin/sh
# runs from the repository root; the bench must pass on the RTL and fail on mutant 103 of the seed-1 draw
# DIVIDER_OUT names another build folder
set -eu

python=${PYTHON_EXE:-python3}
out=${DIVIDER_OUT:-build/divider}
mkdir -p $out/rtl $out/upper $out/chain

# mutant 103 in two readings: only the upper word's own update at a group's first +1 digit takes the keep branch,
# or the whole conversion chain that loads upper_digits sees that digit as 0
cp rtl/vma_fit_divider.sv $out/rtl/vma_fit_divider.sv
$python - rtl/vma_fit_divider.sv $out/upper/vma_fit_divider.sv $out/chain/vma_fit_divider.sv <<'SCRIPT'
import sys
text = open(sys.argv[1]).read()
call = "{whole_digits, lower_digits, upper_digits} <= convert({whole_digits, lower_digits, upper_digits}, last_plus, last_minus);"
head = "  function automatic logic [47:0] convert(logic [47:0] state, logic [3:0] plus, logic [3:0] minus);\n"
step = "      if (plus[i]) begin\n        {whole, lower, upper} = {whole[14:0], 1'b1, whole[14:0], 1'b0, upper[14:0], 1'b0};\n"
loop = "    for (int i = 3; i >= 0; i--) begin\n"
if text.count(call) != 1 or text.count(head) != 1 or text.count(step) != 1 or text.count(loop) != 1:
    sys.exit("the mutated lines are not in " + sys.argv[1])

start = text.index(head)
end = text.index("  endfunction\n", start) + len("  endfunction\n")
function = text[start:end].replace("convert(", "convert_mutant(")
function = function.replace(step, "      if (plus[i]) begin\n        {whole, lower} = {whole[14:0], 1'b1, whole[14:0], 1'b0};\n"
                            "        upper = i == 3 ? {whole_before[14:0], 1'b1} : {upper[14:0], 1'b0};\n")
function = function.replace(loop, loop + "      logic [15:0] whole_before;\n      whole_before = whole;\n")
upper = text[:end] + "\n" + function + text[end:]
open(sys.argv[2], "w").write(upper.replace(call, call.replace("<= convert(", "<= convert_mutant(")))

state = "{whole_digits, lower_digits, upper_digits}"
chain = ("{whole_digits, lower_digits} <= 32'(convert(" + state + ", last_plus, last_minus) >> 16);\n"
         "      upper_digits <= 16'(convert(" + state + ", {1'b0, last_plus[2:0]}, last_minus));")
open(sys.argv[3], "w").write(text.replace(call, chain))
SCRIPT

status=0
for source in rtl upper chain; do
  start=$(date +%s)
  if ! verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --top-module divider_tb -j 2 \
      --Mdir $out/$source/obj -o divider $out/$source/vma_fit_divider.sv tests/divider/divider_tb.sv \
      > $out/$source/build.log 2>&1; then
    tail -n 20 $out/$source/build.log
    echo "divider $source: FAIL, the bench does not build"
    status=1
    continue
  fi
  if $out/$source/obj/divider > $out/$source/run.log 2>&1 && grep -q "^PASS" $out/$source/run.log; then
    result=pass
  else
    result=fail
  fi
  grep -E "^(PASS|FAIL)" $out/$source/run.log | head -n 4
  seconds=$(( $(date +%s) - start ))

  # the RTL must pass, and each mutant must fail
  wanted=fail
  if [ $source = rtl ]; then
    wanted=pass
  fi
  if [ $result = $wanted ]; then
    echo "divider $source: PASS, the bench reads $result as it should ($seconds s)"
  else
    echo "divider $source: FAIL, the bench reads $result ($seconds s), see $out/$source/run.log"
    status=1
  fi
done
exit $status
