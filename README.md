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

The picture is the routed design of run 10 (flow of commit b690d0c, RTL of
commit e63d4e5): the pattern SRAM in the north-west, the five table SRAMs in
two columns around the crosstalk channel, the lanes along the notch's inner
edges, and the sample-bus pins on those edges.

## Targets and results

Figures from run 10: the committed flow of b690d0c from a clean build to GDS,
then the whole sign-off run and the project's own checks. The design is one
flat level, so the sign-off command's own timing is the flat timing. Paths
into the SRAMs rest on their typical-only timing views and are estimates.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Samples per cycle | 32 | 32 | bench `workload`, e63d4e5 |
| Latency, frame sync to first sample | 13 cycles at most | 10 | bench `workload`, e63d4e5 |
| Bench, bit-exact against the model | 10 runs pass | 10 pass, also on both netlists | run 10 |
| Line and branch coverage | 90% | 100%, 100% | run 10 |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 95% | run 10 |
| Placed cells | about 47,000 | 52,091 after the tree and repair (48,761 at placement) | run 10 |
| Die outline | 37,873 um2 bounding box at most | 215.136 by 176.040 um, notch 71.712 by 88.020 um | run 10 |
| Utilization over the L | 50% at the start | 49.9% synthesized, 54.3% routed | run 10 |
| Setup, `func`, SS, 1.0 GHz | met | +16.9 ps (+577.3 ps in `shift`) | run 10 |
| Hold, `func`, FF | met | +1.5 ps | run 10 |
| Hold, `shift`, FF | met | +1.8 ps | run 10 |
| SLVT share of cells, routed | 32% at most | 13.8% | run 10 |
| RVT share of cells, routed | 35% at least | 60.8% | run 10 |
| Scan chains | 32, within 5% | 32 of 275 or 276 flops, shifted end to end | run 10 |
| Static IR drop, worst rail | 3% | 1.52% | run 10 |
| DRC and LVS | clean | clean (stock ASAP7 rules aside) | run 10 |
| Power, workload at TT | | 66.4 mW, of which 0.92 mW leakage (SRAMs from their Liberty, an estimate) | run 10 |

## RTL freeze

The RTL is frozen at commit e63d4e5. Its last three changes each answered a
path of a placement or global-route report (runs 04 and 05). From here an
RTL change needs a reason from a report, a review or a failing test. The
outline that 50% starting utilization over the L gives for the frozen
netlist (6,853 um2 of cells, 8,483 um2 of macros) is a die of 215.136 by
176.040 um with a notch of 71.712 by 88.020 um, 31,560 um2 of die and
30,720 um2 of core over the L. These figures are fixed constants of the
floorplan (`flow/outline.py`), and the floorplan check holds every placed
database to them.

## Status

The design is signed off at commit b690d0c: run 10 gave SIGNOFF PASS for
`seg_channel`, with 28 checks passed and none pending, and the project's own
checks passed on its routed database (scan shift through all 32 chains, the
four-state simulation, the routed Vt shares and the floorplan check with
utilization over the L). `signoff/pending` is empty.

Open:

- Hold margin is thin. Hold at FF is +1.5 ps in `func` and +1.8 ps in
  `shift`, against the 10 ps that the flow repaired to at global route.
  Detailed routing took about 8 ps of it (runs/10_closing_run.rst).
- Leakage recovery has not been run. The routed Vt mix already meets the
  limits, but no leakage has been recovered, and there is no recovered
  design, sign-off configuration for it, or release yet.
- The hand-off views are those of `make views` (LEF, Liberty for each corner
  in a session of its own, netlist, SPEF, SDC and GDS). Timing reports for
  each corner and the generated pin tables of `doc/integration.rst` are not
  done.
- The four-state simulation holds the reset longer than the shortest that
  the specification allows, so it cannot show a flop that the reset misses.
  The table-set switch case runs at one phase of `clk_fab` against `clk_smp`.
- One mutant survives (survivor 99): the victim reads the pattern SRAM
  during PRBS frames, which no port shows.
- The `clk_smp` tree was not redesigned for the L. The worst setup paths at
  SS run from `u_regbank.cfg_jit_shift[1]_reg` into the jitter delay line
  and from the table registers into the crosstalk sum.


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
routing (run 10: 45 minutes to GDS, 11 minutes of sign-off).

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
