#!/bin/sh
# runs from the repository root; arguments go to the simulation as plusargs, for example +reset=core
set -eu

python=${PYTHON_EXE:-python3}
out=build/xcheck
kit=$PDK_ROOT/sky130A/libs.ref
mkdir -p $out/kit

files=$($python -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
macros=$($python -c 'import json; print(" ".join(json.load(open("design.json"))["macros"]))')

# sram models
# Icarus takes mem[addr] in the models' messages, which come ahead of the array's declaration, for an instance
# scope, so the run-time copies declare the array first; the message on every access is turned off
models=""
for macro in $macros; do
  sed -e '/^reg *\[DATA_WIDTH-1:0\] *mem *\[/d' \
      -e 's/^\( *parameter T_HOLD.*\)$/\1\n  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];/' \
      -e 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' \
      $kit/sky130_sram_macros/verilog/$macro.v > $out/kit/$macro.v
  models="$models $out/kit/$macro.v"
done

# concurrent assertions are left out, since Icarus does not run them
if ! iverilog -g2012 -gsupported-assertions -DFUNCTIONAL -DUNIT_DELAY= -s dubhe_vma_xcheck_tb -o $out/xcheck.vvp \
    tb/dubhe_vma_xcheck_tb.sv $files $models \
    $kit/sky130_fd_sc_hd/verilog/primitives.v $kit/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v \
    > $out/compile.log 2>&1; then
  grep -v "sorry: constant selects" $out/compile.log
  echo "XCHECK FAIL: compile"
  exit 1
fi

vvp -n $out/xcheck.vvp "$@" > $out/xcheck.log 2>&1 || true
cat $out/xcheck.log
grep -q "^XCHECK PASS" $out/xcheck.log
