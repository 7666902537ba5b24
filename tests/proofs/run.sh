#!/bin/sh
# runs from the repository root; each proof compares a module with its mutant, which is written here from the RTL
set -eu

python=${PYTHON_EXE:-python3}
out=build/proofs
mkdir -p $out

# mutant 105 of the seed-1 draw: the read address loads while mem_req is low
$python - rtl/vma_capture.sv $out/vma_capture_mutant.sv $out/vma_capture_late.sv <<'SCRIPT'
import sys
text = open(sys.argv[1]).read()
line = "    if (mem_req) begin\n      read_address <= mem_addr[11:2];"
if text.count(line) != 1 or text.count("module vma_capture (") != 1:
    sys.exit("the mutated line is not in " + sys.argv[1])
mutant = text.replace(line, line.replace("(mem_req)", "(!mem_req)"))
open(sys.argv[2], "w").write(mutant.replace("module vma_capture (", "module vma_capture_mutant ("))

# the proof must find a copy whose address loads with the read enables, a cycle late
late = text.replace(line, line.replace("(mem_req)", "(soft_read != 2'b00 || residual_read || snap_read)"))
open(sys.argv[3], "w").write(late.replace("module vma_capture (", "module vma_capture_mutant ("))
SCRIPT

# mutant 107 of the seed-1 draw: the held write data loads in every pclk cycle
$python - rtl/vma_apb_bridge.sv $out/vma_apb_bridge_mutant.sv <<'SCRIPT'
import sys
text = open(sys.argv[1]).read()
block = "      held_strobe <= pstrb_pin;\n      held_wdata <= pwdata_pin;\n    end\n  end\n"
if text.count(block) != 1 or text.count("module vma_apb_bridge (") != 1:
    sys.exit("the mutated lines are not in " + sys.argv[1])
text = text.replace(block, "      held_strobe <= pstrb_pin;\n    end\n    held_wdata <= pwdata_pin;\n  end\n")
open(sys.argv[2], "w").write(text.replace("module vma_apb_bridge (", "module vma_apb_bridge_mutant ("))
SCRIPT

# mutant 103 of the seed-1 draw: in the compression divider, a +1 digit that starts a cycle's group does not update q + 1
$python - rtl/vma_fit_divider.sv rtl/vma_fit_engine.sv tests/proofs/digit_run_miter.sv $out/vma_fit_divider_mutant.sv <<'SCRIPT'
import sys
text = open(sys.argv[1]).read()
call = "{whole_digits, lower_digits, upper_digits} <= convert({whole_digits, lower_digits, upper_digits}, last_plus, last_minus);"
head = "  function automatic logic [47:0] convert(logic [47:0] state, logic [3:0] plus, logic [3:0] minus);\n"
step = "      if (plus[i]) begin\n        {whole, lower, upper} = {whole[14:0], 1'b1, whole[14:0], 1'b0, upper[14:0], 1'b0};\n"
if text.count(call) != 1 or text.count(head) != 1 or text.count(step) != 1:
    sys.exit("the mutated lines are not in " + sys.argv[1])
start = text.index(head)
end = text.index("  endfunction\n", start) + len("  endfunction\n")
function = text[start:end].replace("convert(", "convert_mutant(")
function = function.replace(step, "      if (plus[i]) begin\n        {whole, lower} = {whole[14:0], 1'b1, whole[14:0], 1'b0};\n"
                            "        upper = i == 3 ? {whole_before[14:0], 1'b1} : {upper[14:0], 1'b0};\n")
function = function.replace("    for (int i = 3; i >= 0; i--) begin\n",
                            "    for (int i = 3; i >= 0; i--) begin\n      logic [15:0] whole_before;\n      whole_before = whole;\n")
text = text[:end] + "\n" + function + text[end:]
text = text.replace(call, call.replace("<= convert(", "<= convert_mutant("))
open(sys.argv[4], "w").write(text.replace("module vma_fit_divider #(", "module vma_fit_divider_mutant #("))

# the miter repeats the fit engine's difference of products, which must still read as in the engine
engine = open(sys.argv[2]).read()
miter = open(sys.argv[3]).read()
for line in miter.splitlines():
    if line.startswith("  assign {merge_rows") or line.startswith("  assign {combine_rows") \
            or line.startswith("  assign combine_rows") or line.startswith("  assign {total_sum") \
            or line.startswith("  assign compression_") or line.startswith("    return {x ^ y ^ z"):
        if line not in engine.splitlines():
            sys.exit("the fit engine no longer has the line: " + line.strip())
SCRIPT

# read_address must prove its mutant equal with no bound, find the copy that loads late and reach a read of each memory
# write_data must pass at the specified clocks, and find the mutant with a 17.5 ns pclk or with req 10 ns late
# digit_run's equal task must leave its cover unreached, and its reach task must reach both of its covers
status=0
for proof in read_address:equal read_address:late read_address:reach write_data:spec write_data:fast write_data:crossing digit_run:equal digit_run:reach; do
  file=${proof%%:*}
  task=
  name=$file
  if [ "$file" != "$proof" ]; then
    task=${proof#*:}
    name=${file}_$task
  fi
  start=$(date +%s)
  if sby -f -d $out/$name tests/proofs/$file.sby $task > $out/$name.log 2>&1; then
    echo "proof $name: PASS ($(( $(date +%s) - start )) s)"
  else
    grep -E "failed assertion|ERROR|DONE" $out/$name.log | head -n 5
    echo "proof $name: FAIL ($(( $(date +%s) - start )) s), see $out/$name.log"
    status=1
  fi
done
exit $status
