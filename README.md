# seg_channel

`seg_channel` is the stressed-eye synthesizer channel of a 16 GT/s
receiver-compliance pattern generator. Every cycle of its 1.0 GHz sample
clock it sends 32 signed 8-bit samples (16 UI at two samples per UI) to the
channel's DAC serializer. The victim pattern (PRBS7, PRBS15, PRBS31 or a user
pattern of up to 16,384 bits) is delayed per sample by a jitter delay and a
pattern-dependent delay, interpolated linearly, and summed with crosstalk
from an independent PRBS31 aggressor through five distributed-arithmetic
table SRAMs. A host programs it over AHB-Lite on a 250 MHz fabric clock. The
block is hardened in ASAP7 at SS, 0.63 V, 100 C, as one flat level on an
L-shaped outline whose cut-out north-east corner holds the DAC's retiming
block.

![Placed layout](runs/placed.png)

The picture is the placed design of run 02 (commit da1dd85): the pattern
SRAM in the north-west, the five table SRAMs in two columns around the
crosstalk channel, the lanes along the notch's inner edges, and the
sample-bus pins on those edges.

## Targets and results

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Samples per cycle | 32 | 32 | bench `workload`, dee936f |
| Latency, frame sync to first sample | 13 cycles at most | 10 | bench `workload`, dee936f |
| Bench, bit-exact against the model | 10 runs pass | 10 pass | `signoff --only bench`, 0c2178c |
| Line and branch coverage | 90% | 100%, 100% | `signoff --only coverage`, 0c2178c |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 95% | `signoff --only mutants`, 0c2178c |
| Placed cells | about 47,000 | 47,248 | run 02, da1dd85 |
| Utilization over the L | 50% at the start | 50.2% | run 02, da1dd85 |
| Setup at SS, 1.0 GHz, after placement | met | +64.2 ps (ideal clocks) | run 02, da1dd85 |
| Hold at FF, after placement | met | +0.2 ps (ideal clocks) | run 02, da1dd85 |
| SLVT share of cells | 32% at most | 18.1% (placed) | run 02, da1dd85 |
| RVT share of cells | 35% at least | 58.3% (placed) | run 02, da1dd85 |
| Scan chains | 32, within 5% | not built yet | |
| Setup and hold, both modes, every corner, after routing | met | not run yet | |
| Static IR drop per rail | 3% | not run yet | |

## RTL freeze

The RTL is frozen at commit e63d4e5. Its last three changes each answered a
path of a placement or global-route report (runs 04 and 05). From here an
RTL change needs a reason from a report, a review or a failing test. The
outline that 50% starting utilization over the L gives for the frozen
netlist (6,853 um2 of cells, 8,483 um2 of macros) is a die of 215.136 by
176.040 um with a notch of 71.712 by 88.020 um, 31,560 um2 of die and
30,720 um2 of core over the L.

## Status

Closed: the specification, the reference model, the full-size RTL, the
testbench with coverage and mutants, the constraints of both modes, and the
flow through placement on the designed L floorplan with timing met at SS
before the clock tree.

Open: scan insertion, the clock trees, routing, GDS and the whole sign-off
run, leakage recovery, and the hand-off views. The design is not signed
off.

## Use

The test command, which CI runs:

    make ci

It regenerates the bench cases from the model and compares them, runs
`signoff run signoff/seg_channel.toml --only lock,design,bench,coverage,mutants`,
the four-state simulation, the flow through global placement, the early
sign-off on the placed database, and the floorplan check. Other targets:
`make synth`, `make floorplan`, `make place`, `make bench`, `make cases`.
Stages write to `build/seg_channel/` and rerun only when the content of their
inputs changes.

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
(default `/opt/orfs/flow`), read in place at run time.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | SystemVerilog RTL, one module per file, list in `rtl/files.f` |
| `sim/` | simulation model of the `fakeram7_64x256` macro |
| `model/` | bit-exact Python reference model |
| `tb/` | self-checking testbench and the four-state bench |
| `tests/` | generated bench cases with their generator, own check scripts |
| `constraints/` | one SDC for each mode |
| `flow/` | synthesis, floorplan, grid and placement stages, CI steps |
| `signoff/` | sign-off configuration and the locked limits |
| `runs/` | table of runs and their records |
