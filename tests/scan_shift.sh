#!/bin/bash
# scan shift through every chain of a netlist in icarus
set -eu
netlist=$(realpath -m "${1:?usage: tests/scan_shift.sh NETLIST [CHAIN_ORDER]}")
order=$(realpath -m "${2:-$(dirname "$netlist")/reports/scan_chains.txt}")
cd "$(dirname "$0")/.."
out=${SCAN_SHIFT_OUT:-build/scan_shift}
FLOW_HOME=${FLOW_HOME:-/opt/orfs/flow}
mkdir -p "$out"
rm -f "$out/sim" "$out/run.log"

for file in "$netlist" "$order"; do
  if [[ ! -s $file ]]; then
    echo "SCAN SHIFT FAIL: $file is missing or empty"
    exit 1
  fi
done

# chain lengths from the stitch order, one hex line a chain
if ! python3 - "$order" "$out/lengths.hex" <<'EOF'
import collections
import sys

counts = collections.Counter()
with open(sys.argv[1]) as order:
    header = order.readline().split()
    if header != ["chain", "position", "instance"]:
        raise SystemExit(f"unexpected header {header}")
    for line in order:
        chain, position, instance = line.split()
        if int(position) != counts[int(chain)]:
            raise SystemExit(f"chain {chain} skips to position {position}")
        counts[int(chain)] += 1
if sorted(counts) != list(range(32)):
    raise SystemExit(f"chains {sorted(counts)} instead of 0 to 31")
with open(sys.argv[2], "w") as lengths:
    lengths.writelines(f"{counts[chain]:x}\n" for chain in range(32))
EOF
then
  echo "SCAN SHIFT FAIL: $order is not a chain order"
  exit 1
fi

# kit models for every Vt flavour
tests/kit_models.sh "$out"

iverilog -g2012 -o "$out/sim" -s seg_channel_scan_tb \
  "$out"/asap7sc7p5t_*.v "$out/physical.v" "$out/fakeram_256x64.v" sim/fakeram7_64x256.sv \
  "$netlist" tb/seg_channel_scan_tb.sv > "$out/compile.log" 2>&1 || {
  tail -n 20 "$out/compile.log"
  echo "SCAN SHIFT FAIL: $netlist does not compile"
  exit 1
}
timeout 600 vvp -n "$out/sim" "+lengths=$out/lengths.hex" > "$out/run.log" 2>&1 || true
grep -v "^VCD\|warning: ce_in" "$out/run.log" | tail -n 40
if ! grep -q "^SCAN SHIFT PASS" "$out/run.log"; then
  grep -q "^SCAN SHIFT FAIL" "$out/run.log" || echo "SCAN SHIFT FAIL: the simulation ended without a result"
  exit 1
fi
