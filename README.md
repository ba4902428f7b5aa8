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

![Routed layout](runs/final.png)

The picture is the routed design of run 07 (RTL of commit e63d4e5): the
pattern SRAM in the north-west, the five table SRAMs in two columns around
the crosstalk channel, the lanes along the notch's inner edges, and the
sample-bus pins on those edges.

## Targets and results

Figures from the whole sign-off run of run 07 unless the row says
otherwise. The design is one flat level, so the sign-off command's own
timing is the flat timing.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Samples per cycle | 32 | 32 | bench `workload`, e63d4e5 |
| Latency, frame sync to first sample | 13 cycles at most | 10 | bench `workload`, e63d4e5 |
| Bench, bit-exact against the model | 10 runs pass | 10 pass, also on both netlists | run 07 |
| Line and branch coverage | 90% | 100%, 100% | run 07 |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 95% | run 07 |
| Placed cells | about 47,000 | 52,753 after the tree and repair (48,958 at placement) | run 07 |
| Utilization over the L | 50% at the start | 49.9% synthesized | run 07 |
| Setup, `func`, SS, 1.0 GHz | met | +11.2 ps | run 07 |
| Hold, `func`, FF | met | +1.4 ps | run 07 |
| Hold, `shift`, FF | met | -0.6 ps on 2 endpoints (open) | run 07 |
| Clock-pin slew at TT | 60 ps | 112 ps on one pin (open) | run 07 |
| Data slew | 320 ps | 329 ps on four pins (open) | run 07 |
| SLVT share of cells, routed | 32% at most | 16.8% | run 07 |
| RVT share of cells, routed | 35% at least | 57.2% | run 07 |
| Scan chains | 32, within 5% | 32 of 272 or 273 flops, 0.37% | run 07 |
| Static IR drop, worst rail | 3% | 2.89% | run 07 |
| DRC and LVS | clean | clean (stock ASAP7 rules aside) | run 07 |

## RTL freeze

The RTL is frozen at commit e63d4e5. Its last three changes each answered a
path of a placement or global-route report (runs 04 and 05). From here an
RTL change needs a reason from a report, a review or a failing test. The
outline that 50% starting utilization over the L gives for the frozen
netlist (6,853 um2 of cells, 8,483 um2 of macros) is a die of 215.136 by
176.040 um with a notch of 71.712 by 88.020 um, 31,560 um2 of die and
30,720 um2 of core over the L.

## Status

Closed: the specification, the reference model, the full-size RTL (frozen),
the testbench with coverage and mutants, the constraints of both modes, scan
insertion, the clock trees, routing, GDS, the hand-off views, and a whole
sign-off run on the frozen RTL (run 07), in which 24 checks pass, IR drop,
DRC and LVS among them.

Open, each in `signoff/pending` with its figure: the `rtl` proof (249
registers whose next state differs from the RTL, though equivalence with
the synthesized netlist and gate-level simulation pass), hold in `shift` at
FF (-0.6 ps), one clock pin's slew and four data pins' slew. The flow now
carries a fix for each (run 07 gives the causes), but no run with them has
completed, so the committed flow is one step ahead of the figures above.
Leakage recovery is not done yet. One mutant
survives: it reads the pattern SRAM during PRBS frames, which no port
shows. The design is not signed off.

## Use

The test command, which CI runs:

    make ci

It regenerates the bench cases from the model and compares them, runs
`signoff run signoff/seg_channel.toml --only lock,design,bench,coverage,mutants`,
the four-state simulation, the flow through global placement, the early
sign-off on the placed database, and the floorplan check. Other targets:
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make final` (database, DEF, netlist, SPEF, GDS), `make views` (the hand-off
views under `build/seg_channel/views/`), `make signoff` (everything to GDS,
the whole sign-off run and the project's own checks: scan shift through all
32 chains, the four-state run, the routed Vt shares and utilization over the
L), `make bench` and `make cases`. Stages write to `build/seg_channel/` and
rerun only when the content of their inputs changes. From a clean checkout
`make signoff` takes about an hour on 8 threads, most of it in detailed
routing.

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
| `tests/` | generated bench cases with their generator, own check scripts (four-state, scan shift) |
| `constraints/` | one SDC for each mode |
| `flow/` | synthesis, floorplan, grid, scan, placement, clock tree, routing, GDS and view stages, CI and sign-off steps |
| `signoff/` | sign-off configuration, the locked limits and the pending list |
| `runs/` | table of runs and their records |
