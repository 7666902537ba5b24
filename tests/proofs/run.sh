#!/bin/sh
# runs from the repository root; each proof compares a module with its mutant, which is written here from the RTL
set -eu

python=${PYTHON_EXE:-python3}
out=build/proofs
mkdir -p $out

# mutant 105 of the seed-1 draw: the read address loads while mem_req is low
$python - rtl/vma_capture.sv $out/vma_capture_mutant.sv <<'SCRIPT'
import sys
text = open(sys.argv[1]).read()
line = "    if (mem_req) begin\n      read_address <= mem_addr[11:2];"
if text.count(line) != 1 or text.count("module vma_capture (") != 1:
    sys.exit("the mutated line is not in " + sys.argv[1])
text = text.replace(line, line.replace("(mem_req)", "(!mem_req)"))
open(sys.argv[2], "w").write(text.replace("module vma_capture (", "module vma_capture_mutant ("))
SCRIPT

status=0
for proof in read_address; do
  start=$(date +%s)
  if sby -f -d $out/$proof tests/proofs/$proof.sby > $out/$proof.log 2>&1; then
    echo "proof $proof: PASS ($(( $(date +%s) - start )) s)"
  else
    grep -E "failed assertion|ERROR|DONE" $out/$proof.log | head -n 5
    echo "proof $proof: FAIL ($(( $(date +%s) - start )) s), see $out/$proof.log"
    status=1
  fi
done
exit $status
