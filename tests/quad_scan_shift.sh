#!/bin/bash
# scan shift through the 32 chains of seg_quad, with the four channels as netlists, in icarus
set -eu
if [[ $# -ne 3 ]]; then
  echo "usage: tests/quad_scan_shift.sh TOP_NETLIST BLOCK_NETLIST BLOCK_CHAIN_ORDER"
  echo "SCAN SHIFT FAIL: wrong arguments"
  exit 1
fi
top=$(realpath -m "$1")
block=$(realpath -m "$2")
order=$(realpath -m "$3")
cd "$(dirname "$0")/.."
out=${QUAD_SCAN_OUT:-build/quad_scan}
trap 'echo "SCAN SHIFT FAIL: line $LINENO of $0 stopped the check"' ERR
mkdir -p "$out"
rm -f "$out/sim" "$out/compile.log" "$out/run.log" "$out/lengths.hex" "$out/inversions.bin" "$out/scan_chains.txt"

for file in "$top" "$block" "$order"; do
  if [[ ! -s $file ]]; then
    echo "SCAN SHIFT FAIL: $file is missing or empty"
    exit 1
  fi
done

# top chain order, lengths and polarity
if ! python3 - "$top" "$block" "$order" "$out" <<'EOF'
import collections
import re
import sys

top_path, block_path, order_path, out = sys.argv[1:]
chains = 32
channels = ["u_ch0", "u_ch1", "u_ch2", "u_ch3"]

# the top's own flops head chains 0 and 1; they keep their rtl value, and
# synthesis puts an inverter behind each DFFHQNx1 to do so
heads = {0: ["u_ahb.select_q[0]_reg", "u_ahb.select_q[1]_reg"], 1: ["frame_sync_q_reg"]}

instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", re.M)


def instances(path):
    return {name.lstrip("\\"): cell for cell, name in instance_pattern.findall(open(path).read())}


block_chains = collections.defaultdict(list)
with open(order_path) as order:
    header = order.readline().split()
    if header != ["chain", "position", "instance"]:
        raise SystemExit(f"{order_path}: unexpected header {header}")
    for line in order:
        chain, position, instance = line.split()
        if int(position) != len(block_chains[int(chain)]):
            raise SystemExit(f"{order_path}: chain {chain} skips to position {position}")
        block_chains[int(chain)].append(instance)
if sorted(block_chains) != list(range(chains)):
    raise SystemExit(f"{order_path}: chains {sorted(block_chains)} instead of 0 to {chains - 1}")

# every block scan flop is SDFHx1, whose QN inverts the bit
block_cells = instances(block_path)
for chain, members in block_chains.items():
    for instance in members:
        cell = block_cells.get(instance)
        if cell is None or not cell.startswith("SDFH"):
            raise SystemExit(f"{block_path}: chain {chain} flop {instance} is {cell}, not an SDFH scan flop")

top_cells = instances(top_path)
for channel in channels:
    if top_cells.get(channel) != "seg_channel":
        raise SystemExit(f"{top_path}: no seg_channel {channel}")
for chain, members in heads.items():
    for instance in members:
        if instance not in top_cells:
            raise SystemExit(f"{top_path}: no flop {instance} at the head of chain {chain}")

lengths = []
inversions = []
with open(f"{out}/scan_chains.txt", "w") as top_order:
    top_order.write("chain\tposition\tinstance\n")
    for chain in range(chains):
        members = heads.get(chain, []) + [
            f"{channel}/{instance}" for channel in channels for instance in block_chains[chain]
        ]
        top_order.writelines(f"{chain}\t{position}\t{instance}\n" for position, instance in enumerate(members))
        lengths.append(len(members))
        inversions.append(len(channels) * len(block_chains[chain]) % 2)

with open(f"{out}/lengths.hex", "w") as hex_file:
    hex_file.writelines(f"{length:x}\n" for length in lengths)
with open(f"{out}/inversions.bin", "w") as bin_file:
    bin_file.writelines(f"{inversion}\n" for inversion in inversions)

print("chain  flops  inverted")
for chain in range(chains):
    print(f"{chain:5}  {lengths[chain]:5}  {'yes' if inversions[chain] else 'no'}")
spread = (max(lengths) - min(lengths)) / min(lengths)
print(f"chains of {min(lengths)} to {max(lengths)} flops, {100 * spread:.2f}% apart")
if spread > 0.05:
    raise SystemExit("chains are more than 5% apart")
EOF
then
  echo "SCAN SHIFT FAIL: no top chain order from $order"
  exit 1
fi

tests/kit_models.sh "$out/models"

# The timing-check gates left in the flop models drive only the removed
# specify blocks. Dropping them takes a third off the run time.
sed -i '/^\s*\/\/ Timing$/,/^endmodule/{/^endmodule/!d}' "$out"/models/asap7sc7p5t_SEQ_*.v

iverilog -g2012 -o "$out/sim" -s seg_quad_scan_tb \
  "$out"/models/asap7sc7p5t_*.v "$out/models/physical.v" "$out/models/fakeram_256x64.v" \
  sim/fakeram7_64x256.sv \
  "$block" "$top" tb/seg_quad_scan_tb.sv > "$out/compile.log" 2>&1 || {
  tail -n 20 "$out/compile.log"
  echo "SCAN SHIFT FAIL: $top does not compile"
  exit 1
}

start=$SECONDS
timeout 900 vvp -n "$out/sim" "+lengths=$out/lengths.hex" "+inversions=$out/inversions.bin" > "$out/run.log" 2>&1 || true
grep -v "^VCD\|warning: ce_in" "$out/run.log" | tail -n 40
echo "simulation took $((SECONDS - start)) s"
if ! grep -q "^SCAN SHIFT PASS" "$out/run.log"; then
  grep -q "^SCAN SHIFT FAIL" "$out/run.log" || echo "SCAN SHIFT FAIL: the simulation ended without a result"
  exit 1
fi
