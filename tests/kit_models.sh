#!/bin/bash
# run-time copies of the kit's cell and pattern-sram models for icarus
set -eu
out=${1:?usage: tests/kit_models.sh FOLDER}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"

# icarus can't parse the specify blocks, so the copies go without them, and
# the delayed_ nets that the timing checks drove become the pins. flop and
# latch outputs get 10 ps so that a zero-delay clock tree cannot race the data.
cells=$FLOW_HOME/platforms/asap7/verilog/stdcell
python3 - "$out" "$cells"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_TT_*.v <<'PY'
import os
import re
import sys

out = sys.argv[1]
for path in sys.argv[2:]:
    text = open(path).read()
    text = re.sub(r"^\s*specify\b.*?^\s*endspecify\b", "", text, flags=re.S | re.M)
    text = re.sub(r"^\s*wire (delayed_\w+(, )?)+;\n", "", text, flags=re.M)
    text = re.sub(r"\bdelayed_([A-Za-z0-9]+)\b", r"\1", text)
    text = re.sub(r"^(\s*)buf \((Q|QN), (int_fwire_\w+)\);", r"\1buf #(0.01) (\2, \3);", text, flags=re.M)
    for flavour in ("R", "L", "SL"):
        name = os.path.basename(path).replace("_RVT_", f"_{flavour}VT_")
        with open(os.path.join(out, name), "w") as model:
            model.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", text))
PY

# physical cells have no function
for flavour in R L SL; do
  for cell in TAPCELL FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10; do
    echo "module ${cell}_ASAP7_75t_${flavour}; endmodule"
  done
done > "$out/physical.v"

sed '/^\s*specify/,/^\s*endspecify/d' "$FLOW_HOME/platforms/asap7/verilog/fakeram_256x64.v" > "$out/fakeram_256x64.v"
