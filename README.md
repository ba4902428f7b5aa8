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
block. After sign-off a leakage-recovery ECO swaps every cell that has
slack to spare to a higher threshold voltage of the same footprint, and the
recovered design is the one handed to chip integration. Release 1.1 adds
`seg_channel_compact`, the same netlist on an L of 70% starting utilization
instead of 50%, signed off and leakage-recovered beside release 1.0.

![Recovered layout](runs/recovered.png)

The recovered design of run 13, with standard cells coloured by threshold
voltage (RVT green, LVT amber, SLVT red): the pattern SRAM in the north-west,
the five table SRAMs in two columns around the crosstalk channel, the lanes
along the notch's inner edges, and the sample-bus pins on those edges. The
SLVT cells left are in the lanes, the jitter delay line and the crosstalk
sum. `runs/final.png` shows the frozen design before recovery.

## Targets and results

Figures of the recovered design from run 13: the frozen design's stages of
commit c398e9b rebuilt from a clean build folder, then `flow/signoff.sh` of
commit 995628b on that folder (the leakage ECO, the views, both sign-off runs
and the project's own checks), and its release run from commit 09557d5,
which gave the same figures. The frozen design's own figures equal run
10's. The design is one flat level, so the sign-off command's own timing is
the flat timing. Paths into the SRAMs and every SRAM power figure rest on
their typical-only views and are estimates.

| Target | Limit | Recovered design | Run, commit |
|---|---|---|---|
| Samples per cycle | 32 | 32 | run 13, bench `workload` |
| Latency, frame sync to first sample | 13 cycles at most | 10 | run 13, bench `workload` |
| Bench, bit-exact against the model | 10 runs pass | 10 pass, on RTL and both netlists | run 13 |
| Line and branch coverage | 90% | 100%, 100% | run 13 |
| Mutants caught | 85% of 30, 70% of 20 in control | 100%, 95% (survivor 99) | run 13 |
| Placed cells | about 47,000 | 52,091 (48,761 at placement) | run 13 |
| Die outline | 37,873 um2 bounding box at most | 215.136 by 176.040 um, notch 71.712 by 88.020 um | run 13 |
| Utilization over the L | 50% at the start | 49.9% synthesized, 54.3% routed | run 13 |
| Setup, `func`, SS, 1.0 GHz | met | +5.1 ps (frozen +16.9 ps) | run 13 |
| Setup, `shift`, SS | met | +4,688 ps | run 13 |
| Hold, `func`, FF | met | +1.7 ps (frozen +1.5 ps) | run 13 |
| Hold, `shift`, FF | met | +1.7 ps (frozen +1.8 ps) | run 13 |
| SLVT share of cells, routed | 32% at most | 2.9% (frozen 13.8%) | run 13 |
| RVT share of cells, routed | 35% at least | 93.0% (frozen 60.8%) | run 13 |
| Leakage at TT, workload | under the frozen design's 0.923 mW | 0.806 mW, of which 0.773 mW SRAMs | run 13 |
| Leakage at SS | | 1.049 mW (frozen 1.799 mW), SRAMs as at TT | run 13 |
| Scan chains | 32, within 5% | 32 of 275 or 276 flops, shifted end to end on the recovered netlist | run 13 |
| Static IR drop, VDD and VSS | 3% | 1.07%, 1.51% | run 13 |
| DRC and LVS | clean | clean (stock ASAP7 rules aside) | run 13 |
| Power, workload at TT | | 65.88 mW (frozen 66.39 mW) | run 13 |

Run 13 is recorded in `runs/13_leakage_recovery.rst`.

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

Release 1.0 is commit 09557d5, tagged `v1.0`. Its figures are those of the
targets table above: run 13, whose release run (`flow/signoff.sh` of
09557d5 with `--release`) gave SIGNOFF PASS for both `seg_channel` (28
checks passed) and `seg_channel_recovered` (29 checks passed), with nothing
pending, and passed all 15 of its steps. Both designs are signed off. The
project's own checks passed on both databases: scan shift through all 32
chains, the four-state simulation at the shortest resets, the routed Vt
shares, the floorplan check, leakage at SS, and the integration tables
remade from the build and compared with the committed ones.
`signoff/pending` is empty. The hand-off views and what the chip needs to
integrate the block are in `doc/integration.rst`.

Open:

- Hold margin is thin. Hold at FF is +1.7 ps in both modes, at `scan_in[5]`,
  against the 10 ps that the flow repaired to at global route. Detailed
  routing took about 8 ps of it (runs/10_closing_run.rst), and the ECO keeps
  it from getting worse but does not repair it.
- One mutant survives (survivor 99): the victim reads the pattern SRAM
  during PRBS frames, which no port shows and the specification does not
  forbid (specification, Verification).
- The `clk_smp` tree was not redesigned for the L. The worst setup paths at
  SS run into the lanes' interpolation, the jitter delay line and the
  crosstalk sum, and these also hold the SLVT cells that the ECO could not
  swap.
- The hand-off views have been checked only against the block itself. No
  chip-level tool has read them, and the timing models were not compared
  with a chip's flat timing. The LEF has no overlap layer (the kit's
  technology LEF defines none), so a placer that takes the block's `SIZE`
  rectangle reports the DAC block in the notch as an overlap.
- `scan_en` is held constant in each mode by case analysis, so its input
  budget is never timed.

## Use

The test command, which CI runs:

    make ci

It regenerates the bench cases from the model and compares them, runs
`signoff run signoff/seg_channel.toml --only lock,design,bench,coverage,mutants`,
the four-state simulation, the flow through global placement, the early
sign-off on the placed database, and the floorplan check. Other targets:
`make synth`, `make floorplan`, `make place`, `make cts`, `make route`,
`make final` (the frozen design's database, DEF, netlist, SPEF and GDS),
`make recover` (the leakage ECO on that database, which writes
`7_recovered.*` beside it), `make views VIEW_SOURCE=7_recovered` (the
hand-off views under `build/seg_channel/views/`), `make bench` and
`make cases`. `make signoff` runs all of it from a clean checkout: the
frozen design to GDS, the ECO, the views, `signoff run` on
`signoff/seg_channel.toml` and on `signoff/seg_channel_recovered.toml`, and
the project's own checks on both databases (scan shift through all 32
chains, the four-state run, the routed Vt shares, utilization over the L,
and leakage at SS). Stages write to `build/seg_channel/` and rerun only when
the content of their inputs changes. On 8 threads the frozen design takes
45 to 110 minutes to GDS, most of it in detailed routing, the ECO about 12
minutes and each sign-off run 15 to 18 (run 13).

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
(default `/opt/orfs/flow`), read in place at run time.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file, list in `rtl/files.f` |
| `sim/` | simulation model of the `fakeram7_64x256` macro |
| `model/` | bit-exact Python reference model |
| `tb/` | self-checking testbench and the four-state bench |
| `tests/` | generated bench cases with their generator, own check scripts (four-state, scan shift) |
| `constraints/` | one SDC for each mode |
| `flow/` | synthesis, floorplan, grid, scan, placement, clock tree, routing, GDS and view stages, CI and sign-off steps |
| `eco/` | leakage-recovery ECO on the routed database |
| `signoff/` | sign-off configurations of the frozen and the recovered design, their shared part, the locked limits and the pending list |
| `runs/` | table of runs and their records |
