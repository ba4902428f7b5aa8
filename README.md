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
Release 1.2 adds revision B0, release 1.0's netlist and outline with spare
cells, and revision B1, a metal-only ECO on B0 that fixes two faults of the
host handshake around a sample reset and reads a new `ID` version.
Release 1.3 adds `seg_quad`, a four-channel integration trial built from
B1's hand-off views and signed off as a level of its own, and the changes
to B1's hand-off that it called for. Release 1.4 mends B1's handshake after
a reset with `clk_smp` stopped, on six more spares, and rebuilds
`seg_quad` from the mended views. Release 1.5 adds revision C0, placed and
routed anew on B0's outline and pins, whose fabric reset also empties the
sample domain's request synchronizer (a mend that B0's spare cells could not
make), and rebuilds `seg_quad` from C0's views. Release 1.6 routes
`seg_quad` again with the stand-ins' clock trimmed at the slow and fast
corners together, the top's response and test-bus paths held to the
block's budgets, and wider M9 straps, which bring its sample bus, its
host outputs and its summed drop within their limits.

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
| Power, workload at TT | (no limit) | 65.88 mW (frozen 66.39 mW) | run 13 |

Run 13 is recorded in `runs/13_leakage_recovery.rst`.

## Compact derivative

![Compact layout](runs/compact/final.png)

`seg_channel_compact` is the frozen netlist on a smaller L, for a chip that
places four channels. It keeps the notch of 71.712 by 88.020 um, the pin
edges, the modes, clocks, port budgets, supply rules and full scan, and
changes the outline (150.984 by 192.240 um), the macro plan, the `clk_smp`
tree, the bumps and the scan order (specification, Floorplan, Compact
derivative). The three table SRAMs of the west column stand at the west
edge and the two of the east column under the notch, with the 30 um
crosstalk channel between them. The host logic sits at the top of the arm,
and the pattern SRAM in the south-east corner. `clk_smp` has a region tree,
with one root for the arm and one for each part of the bar. The picture is
the routed database of run 15 before recovery (standard cells by Vt, as
above); `runs/compact/placed.png` and `runs/compact/congestion_grt.png` show
its placement and global route. `runs/compact/final_paths.txt` and
`runs/compact/recovered_paths.txt` list the 10 worst setup paths at SS in
`func` and the 10 worst hold paths at FF in both modes of each path group,
from the flow's timing of the two databases.

Run 15 built the derivative from a clean build folder to GDS, with a hold
ECO on the routed database that swaps clock buffers to SLVT and changes no
wire (runs/15_compact_closing.rst). The first version of that ECO dropped
the router's patches and failed sign-off; the version of commit 0327bf8 is
signed off. Figures of run 15 with the ECO of 0327bf8, from
`signoff run --record` of both configurations, run from this checkout at
commit 0327bf8 and later, with the lock beside it. The release run of
commit c2e1035 (run 16, `--release`) gave the same figures, and its own
checks added leakage at SS and the scan shift of both signed-off netlists.
Limits are those of `seg_channel`, with the outline bounded by the
derivative's own goal.

| Target | Limit | Recovered derivative | Run, commit |
|---|---|---|---|
| Samples per cycle | 32 | 32 | run 15, bench `workload` |
| Latency, frame sync to first sample | 13 cycles at most | 10 | run 15, bench `workload` |
| Die outline | 29,250 um2 bounding box at most | 150.984 by 192.240 um, 29,025 um2, notch 71.712 by 88.020 um | runs 14 and 15 |
| Utilization over the L | 70% at the start | 69.8% synthesized, 75.6% routed | run 15 |
| Setup, `func`, SS | met | +5.4 ps (frozen +9.2 ps) | run 15 |
| Setup, `shift`, SS | met | +592.1 ps (frozen +606.7 ps) | run 15 |
| Hold, `func`, FF | met | +8.1 ps (frozen +5.4 ps) | run 15 |
| Hold, `shift`, FF | met | +7.6 ps (frozen +4.7 ps) | run 15 |
| SLVT and RVT shares, routed | 32% at most, 35% at least | 2.5%, 93.2% (frozen 14.0%, 60.5%) | run 15 |
| Leakage at TT, workload | under 0.920 mW | 0.803 mW (frozen 0.923 mW) | run 15 |
| Leakage at SS | | 1.029 mW (frozen 1.799 mW), SRAMs as at TT | run 16 |
| Static IR drop, worst rail | 3% | 2.58% (frozen 2.58%) | run 15 |
| `clk_smp` skew at SS, sign-off | (no limit) | 74.4 ps (frozen 74.4 ps) | run 15 |
| Power, workload at TT | (no limit) | 64.56 mW (frozen 65.07 mW) | run 15 |
| Scan chains | 32, within 5% | 32 of 275 or 276 flops, shifted end to end on the frozen and recovered netlists | runs 15 and 16 |
| DRC and LVS | clean | clean (stock ASAP7 rules aside) | run 15 |

The derivative saves 8,848 um2 of bounding box per channel against release
1.0 (37,873 to 29,025 um2, 23%), and 35,392 um2 on a chip of four channels.
The die area of the L falls from 31,560 to 22,713 um2.

## Revisions B0 and B1

![B0 placement with spare clusters](runs/b0/placed_spares.png)

B0 is release 1.0's netlist on release 1.0's outline, pins and bumps, with
61 clusters of 20 spare cells on a grid of about 18 um over the L (1,220
cells, 148.5 um2, about 1.8% of the standard-cell area). Every register lies
within 26.2 um of a cluster. The spares are tied low, RVT, outside the scan
chains and kept through repair (specification, Floorplan, Spare cells). The
picture is B0's placement with the clusters in blue.

B1 is a metal-only change of B0's recovered database that uses 21 of the
spares (specification, Revisions). It registers the sample reset's
assertion once in `clk_fab` before the slave's responses read it (finding
T1 of `doc/design_review.rst`), takes the fabric side's copy of the sample
reset from the sample domain's own synchronized reset (T2), raises `req`
only once the sample domain has seen it low, so that an access abandoned
by either reset can never answer the next transfer with `clk_smp` stopped
(S1 and T2), and sets the version field of `ID` to 2 (T3). No cell is added, moved, resized or
swapped. The RTL and bench of B1 are release 1.0's with `eco/b1_rtl.patch`
and `eco/b1_bench.patch` applied to a copy in the build folder.

Figures of B0 from run 17 (`runs/17_revision_b0.rst`): the build of
commits c84674b and a1d0345 on 8 threads, and `signoff run --record` of both
configurations from commit a1d0345 with the lock beside it. Limits are those
of `seg_channel`.

| Target | Limit | B0 recovered (frozen) | Run, commit |
|---|---|---|---|
| Bench, coverage, mutants | as release 1.0 | 10 runs pass on RTL and both netlists, 100% and 100%, 100% and 95% | run 17, a1d0345 |
| Die outline, pins, bumps | release 1.0's | 215.136 by 176.040 um, notch 71.712 by 88.020 um, pins and bumps of release 1.0 | run 17 |
| Spare cells | 1.5 to 2% of cell area, every register near a cluster | 1,220 cells in 61 clusters, 148.5 um2 (1.8%), every register within 26.2 um | run 17 |
| Utilization over the L | | 54.8% routed, 54.3% without the spares | run 17 |
| Setup, `func`, SS | met | +5.4 ps (+10.9 ps) | run 17 |
| Setup, `shift`, SS | met | +4,692 ps (+4,695 ps) | run 17 |
| Hold, `func` and `shift`, FF | met | +3.8 and +3.9 ps (+3.7 and +3.7 ps), both at `scan_in[5]` | run 17 |
| SLVT and RVT shares, routed | 32% at most, 35% at least | 3.0%, 93.2% (13.5%, 61.6%) | run 17 |
| Leakage at TT, workload | under 0.920 mW | 0.807 mW (0.924 mW) | run 17 |
| Static IR drop, worst rail | 3% | 1.51% (1.51%) | run 17 |
| Power, workload at TT | (no limit) | 65.90 mW (66.41 mW) | run 17 |
| Leakage at SS | | 1.057 mW (1.803 mW), SRAMs as at TT | run 20 |
| Scan chains | 32, within 5% | 32 of 275 or 276 flops, shifted end to end on both netlists | runs 17 and 20 |
| DRC and LVS | clean | clean (stock ASAP7 rules aside) | run 17 |

The worst hold path at FF in both modes runs from `scan_in[5]` to the
first flop of chain 5, `u_xtalk_tables.host_pick_q[0]_reg`. The input is
timed from the `clk_smp` register at the mean arrival, and that flop is
clocked later, so the routed design missed by 2.8 ps until the hold ECO
swapped the buffers above it to SLVT. `runs/b0/paths.txt` lists the 10
worst setup paths at SS in `func` and hold paths at FF in both modes of the
recovered database, and `runs/b0/final.png` shows the frozen layout.

Figures of B1 from run 25 (`runs/25_b1_idle.rst`): B0 and the ECO rebuilt
from the committed files, the ECO of commit fe7e226 on B0's recovered
database, and `make signoff VARIANT=b1` with `--release` from commits db47c75
and 8bec641 with the lock beside it. Its own targets are the frozen base and leakage not
above B0's recovered figure.

| Target | Limit | B1 | Run, commit |
|---|---|---|---|
| Finding T1, reset crossing of the netlist | fails on B0, passes on B1 | `tests/reset_crossing.py`: FAIL on B0's recovered netlist, PASS on B1's | run 25, db47c75 |
| Finding T2, transfer after a reset with `clk_smp` stopped | hangs on B0, ERROR then served on B1 | bench run `smp_clock_stopped`: hangs on release 1.0's RTL (`make findings`), passes on B1's RTL and both netlists | run 25 |
| Findings S1 and T2, transfer after an access abandoned or cut with `clk_smp` stopped | served with its own data | bench run `abandoned_access`: wrong data, a lost write and hangs on the B1 RTL of releases 1.2 and 1.3, passes on B1's RTL and both netlists | run 25 |
| `ID` | 0x53454722 | 0x53454722 in every bench run | run 25 |
| Bench, coverage, mutants | as release 1.0 | 12 runs pass on RTL and both netlists, 100% and 100%, 100% and 95% | run 25 |
| Equivalence to the synthesized patched RTL | proved | 8,824 of 8,824 registers, 291 outputs | run 25 |
| Metal only against B0 | no cell added, moved, resized or swapped | 0 of each; 21 spares used, 44 nets routed again (42 of the change, 2 released), `frozen` passed on base layers, placement, ports, pins and V6 up | run 25 |
| Masks cut again | | M1 to M6, V1 to V5 | run 25 |
| Setup, `func`, SS | met | +2.6 ps, `cmd_addr[4]` into `ack_rdata[27]` | run 25 |
| Hold, `func` and `shift`, FF | met | +3.8 and +4.1 ps, at `scan_in[5]` | run 25 |
| Leakage at TT, workload | B0's recovered 0.807 mW at most | 0.807 mW | run 25 |
| Static IR drop, worst rail | 3% | 1.51% | run 25 |
| Routing and DRC | clean | clean (stock ASAP7 rules aside) | run 25 |

Run 18 routed the change with every other net held as special wiring, and
left corner-to-corner spacings on M2 and M3 that its router does not check
against such wiring. Run 21 routes the changed nets in a session on B0's
whole database, where every other net keeps its wires as a regular net
without a guide. The router then checks the new wires against all of them
and moves none. Two held nets that blocked the new reset net are released
by name (`eco/b1_released_nets.txt`). `runs/b1/eco_spares.png` shows the
spares used (red), `runs/b1/eco_changes.txt` lists them with the touched
nets, `runs/b1/metal_compare.txt` holds the comparison with B0, and
`runs/b1/paths.txt` the worst paths.

## Revision C0

![C0 recovered layout](runs/c0/recovered.png)

C0 is B1's RTL with one more patch, placed and routed anew on B0's outline,
ports and pins, with B0's spare clusters (specification, Revisions). The
fabric reset now also clears the sample domain's request synchronizer, so a
request that the reset dropped cannot stay there while `clk_smp` is stopped
and later start an access on the next transfer's buses. The held command
registers load between accesses instead of at `start`, so that a clear on
the edge that starts an access still leaves a whole command. B1's `idle`
synchronizer stands behind the wrapper `seg_sync_fall`, and `ID` reads
0x53454732. B0's spares hold no flop with an asynchronous clear, so the
mend could not be a metal-only change. The picture is C0's recovered
layout, coloured by threshold voltage as above.

Figures from run 26 (`runs/26_revision_c0.rst`): the build of commit
e4ffed4 on 8 threads, `signoff run --record` of both configurations from
commits e4ffed4 (routed) and 11232b9 (recovered), and the release run
`make signoff VARIANT=c0 SIGNOFF_FLAGS="--release -j 6"` from commit
9127421. Limits are those of `seg_channel`.

| Target | Limit | C0 recovered (routed) | Run |
|---|---|---|---|
| Dropped request left in the synchronizer with `clk_smp` stopped | no access with parts of two transfers | bench run `abandoned_access`, 68 more cases: STATUS reads ARMED on B1's RTL, passes on C0's RTL and both netlists | run 26 |
| Reset crossing of the netlist | passes | `tests/reset_crossing.py` PASS on the synthesized and recovered netlists | run 26 |
| `ID` | 0x53454732 | 0x53454732 in every bench run and the four-state run | run 26 |
| Bench, coverage, mutants | as release 1.0 | 12 runs pass on RTL and both netlists, 100% and 100%, 100% and 95% | run 26 |
| Equivalence to the synthesized patched RTL | proved | 8,824 of 8,824 registers | run 26 |
| Outline, ports, pins | B0's | `frozen` passed on ports, pins, pin order and outline against B0's recovered database | run 26 |
| Spare cells | as B0 | 1,220 cells in 61 clusters, every register within 26.2 um | run 26 |
| Placed cells | about 47,000 | 53,842 (48,389 synthesized) | run 26 |
| Setup, `func`, SS | met | +5.4 ps (+34.3 ps) | run 26 |
| Setup, `shift`, SS | met | +600 ps on `smp_rst_n`'s 1.0 ns bound, +4,696 ps on the chains | run 26 |
| Hold, `func` and `shift`, FF | met | +5.2 and +5.1 ps (+5.1 and +4.9 ps) | run 26 |
| Leakage at TT, workload | under 0.920 mW | 0.799 mW (0.925 mW) | run 26 |
| Static IR drop, worst rail | 3% | 1.52% (1.52%) | run 26 |
| Power, workload at TT | (no limit) | 65.89 mW (66.40 mW) | run 26 |
| Scan chains | 32, within 5% | 32 of 275 or 276 flops | run 26 |
| DRC and LVS | clean | clean (stock ASAP7 rules aside) | run 26 |

Detailed routing left one spacing marker on M2 between a scan net and the
obstruction at the notch's inner edge. The stage `5_3_repair` routes the
nets of the router's markers again in a session where every other net keeps
its wires, as B1's ECO did, and ended with none. `runs/c0/placed_spares.png`
shows the placement with the spare clusters, and `runs/c0/paths.txt` the 10
worst setup paths at SS in `func` and hold paths at FF in both modes of the
recovered database. The worst setup paths run into the crosstalk sum and the
jitter delay line, as in release 1.0.

## Four-channel integration trial

![Four-channel top, routed](runs/quad/6_final.png)

`seg_quad` is the part of the chip that holds the four channels, built from
revision C0's hand-off views alone, as a chip team would build it, and signed
off as a level of its own (`signoff/seg_quad.toml`). Four hardened instances
of C0 (`u_ch0` to `u_ch3`) stand in a 2 by 2 array with their notches at the
die corners (R0 north-east, MY north-west, R180 south-west, MX south-east),
and a DAC retiming stand-in `seg_dac_retime` (`u_dac0` to `u_dac3`: LEF,
Liberty for each corner and a behavioural model, no GDS) sits 1 um inside
each notch. The top adds the host decoder `seg_quad_ahb` (bits 17:16 of
`ahb_haddr` pick the channel, and the data phase's response comes from the
channel registered in the address phase), the frame-sync capture flop on
`clk_smp`, the two clock trees, and the 32-bit test bus with a lockup latch
(`DLLx1`) on every hop into a channel. The picture shows the routed top with
the blocks in grey and the stand-ins in blue.

`smp_rst_n`, `ahb_hresetn`, `clk_smp` and `clk_fab` reach the four
channels through no logic but buffers and the clock trees, so each
channel's reset windows hold at the top's ports. The stand-in's simulation
model drives `dac_out[c]` with channel c's `dac_marker` one `clk_smp` edge
later, and models no serializer.

It proves that the views can be read by a chip's tools and signed off
there: the abstract, the timing models, the port budgets, the supply
straps and the scan chains. It does not prove the DAC retiming block, whose
stand-in is a black box sized to the notch, nor a package or the chip's
supply up to the bumps.

Figures from the release run of commit b4a212c (run record 27): the top
built by `make final VARIANT=quad` on 8 threads from C0's views, C0 from
its own release run of commit c3798cf, and `signoff run --release` of
`signoff/seg_quad.toml` with the lock beside it. Limits are
`signoff/seg_quad.limits.toml`. The flow is run 24's with four additions:
the routed hold ECO of the frame-sync input (`flow/quad/hold_eco.tcl`, run
record 26), the trims chosen on a probe route (`flow/quad/trim.tcl`), the
routed budget ECO (`flow/quad/budget_eco.tcl`) and M9 straps 2.0 um wide
(run record 27). Release 1.5's routed clock ECO, which trimmed the
stand-ins with RVT swaps at SS alone, is kept as
`flow/quad/retired/clock_eco.tcl`, outside the build and CI. It runs as
`flow/quad/clock_eco.tcl` of commit f4b88e4, in release 1.5's flow.

| Target | Limit | `seg_quad` |
|---|---|---|
| Bench runs, coverage, mutants | pass; 90%; 85% and 70% | 7 runs pass on RTL and both netlists; 100%; 90% and 90% |
| Samples per cycle, four channels | 128 at least | 128 |
| Latency from `frame_sync` at the top's port | 13 cycles at most | 11 |
| First-sample edge across channels | 0 cycles apart | 0 |
| Top's own cells | 12,000 at most | 1,862 placed (358 logic after synthesis), 11,673 taps and end caps |
| Die, and area the top adds | | 504.304 by 426.080 um, 214,874 um2; 63,384 um2 over the four blocks' boxes (42%) |
| Channels between blocks, ring | multiple of 50 um | 50 um, 12 um |
| Global route, detailed route | no overflow, no violation | 0 overflow (1.2% of the resource used) on the first global route, and no congestion report from the second; 0 violations on the probe route and on the final route |
| Setup, `func`, SS | met | +465.5 ps at the blocks' `smp_rst_n`; the lockup latches borrow time and show 0 |
| Hold, `func` and `shift`, FF | met | +17.2 ps (`frame_sync` into its flop) and +36.3 ps |
| Setup, `shift`, SS | met | +465.5 ps |
| Clock checks | sign-off's | pass: port registers within 49.9 ps of their mean, skew 81.6 ps |
| Static drop, worst rail | 3% | 1.60% (VDD), with each block's power from C0's own run (263.6 mW) |
| Top's drop plus block's drop | 3% each rail | VDD 2.67% (1.60 + 1.07), VSS 2.05% (0.53 + 1.52) |
| Scan chains | 32, within 5% | 1,100 to 1,106 flops, 0.55% apart, shifted end to end on the routed netlist |
| LVS, DRC | clean | clean (stock ASAP7 rules aside) |
| Macros | inside, no overlap, on the grid | overlap of each stand-in with its block's box open as a `tool:` row; notch check passes |


The top's clock tree balances the blocks' registers (pin arrival plus each
block's insertion from its model) with the stand-ins' clock pins. The
stand-ins' trims are chosen on a probe route of the whole top, after
extraction, since trims on estimated parasitics left them 27 to 55 ps early
at SS, and the top is then routed again with them (`flow/quad/trim.tcl`):
each stand-in's delay cells are SLVT, whose delay falls from SS to FF about
as the blocks' trees do, and 4 to 6 SLVT cells are added at its pin. After
the final route each stand-in lies 0.7 to 7.8 ps after its block's
registers at SS and 3.6 to 6.0 ps at FF, in the model. Each block's
`clk_fab` pin sees its clock 2.5 to 10.5 ps after its `clk_smp` pin at SS
(`runs/quad/clock_arrivals.txt`).

Flat timing (`make flat VARIANT=quad`, the four blocks' final netlists and
parasitics linked under the top) agrees with the model-based timing on the
top's own paths (0.0 ps apart in every table). Where a path enters a
block, flat is 24 to 51 ps worse at SS on the frame-sync and host inputs
of the tables (the model has one setup number for each pin) and 10 to
15 ps better on the sample bus (the top derates the model's arcs again).
No flat session misses: the scan hops in `func` at SS (-30.4 ps in run 24) and the
removal check of each block's fabric-side reset synchronizer in `shift` at
FF (-19.9 ps in run 24) pass with C0's views, for a reason that was not
traced. Against each block's own budgets every pin passes in `shift`, and
in `func` every pin but `u_ch0/scan_in`, which needs 545 ps against 400 at
SS (486.8 at TT, 410.2 at FF) with its paths in SLVT, so the step fails.
The stand-ins' sample bus needs at most 343.2 ps against 350 at SS, 336.9
at TT and 333.5 at FF, and the south blocks' `ahb_hrdata` 1,787.1 ps
against 1,800 at SS, after a routed ECO (`flow/quad/budget_eco.tcl`) put
the top's cells on the paths of the host outputs and of the test bus in
SLVT wherever the model needed more than the budget less 25 ps. The tables
are in `runs/quad/flat_paths_MODE_CORNER.txt` and the causes in run records
24, 26 and 27.

What the trial changed in the block's hand-off, and what a chip team must
do, is in the integration notes (`doc/integration.rst`, Four-channel
integration). In short: the abstracts of B1 and C0 open a corridor on M9 along each
supply strap, so that the chip's M9 straps can lie on the block's pins (a
top strap over a pin otherwise lies in the obstruction, and sign-off found
the four blocks cut off from the grid); the chip's technology LEF needs its
own overlap layer for a placer to read the L; mirrored neighbours on
50 um channels put the pins of two blocks 8 nm off the 48 nm M4 and M5
tracks, which the chip's router needs track patterns for; and the chip's
tree must delay the stand-ins' clock to the blocks' register arrival and
bring `clk_fab` to the blocks' pins with `clk_smp` for shift.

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

Release 1.0 is commit 09557d5, tagged `v1.0`, on the 50% outline. Its
figures are those of the first targets table: run 13, whose release run
(`flow/signoff.sh` of 09557d5 with `--release`) gave SIGNOFF PASS for
`seg_channel` and `seg_channel_recovered`.

Release 1.1 is commit c2e1035 with the documents of the commit tagged
`v1.1`. It adds the compact derivative (section Compact derivative) and
keeps release 1.0 as it was. Its release run (run 16) was `make signoff`
with `--release` from this checkout at c2e1035, with the lock beside it,
for both outlines. Every configuration passed with `lock` and `record`
judged:

| Configuration | Verdict | Checks passed | Own checks |
|---|---|---|---|
| `seg_channel` | SIGNOFF PASS | 29 | 15 of 15 steps |
| `seg_channel_recovered` | SIGNOFF PASS | 30, `frozen` among them | (same run) |
| `seg_channel_compact` | SIGNOFF PASS | 29 | 15 of 15 steps |
| `seg_channel_compact_recovered` | SIGNOFF PASS | 30, `frozen` among them | (same run) |

The own checks are the scan shift through all 32 chains on both netlists,
the four-state simulation at the shortest resets, the routed Vt shares, the
floorplan check with utilization, leakage at SS, and the integration tables
remade from the build and compared with the committed ones. For release
1.0 the final stage, the leakage ECO and the views ran again, since
`flow/final.tcl` had changed. They gave the same DEFs and the same
figures as run 13. The derivative's stages were skipped on unchanged
inputs. A fresh clone of c2e1035 with an empty build folder then ran
release 1.0's `make signoff` with `--release` in 152 minutes on 8 threads.
It rebuilt every database of run 13 byte for byte and gave SIGNOFF PASS
for both configurations and 15 of 15 steps. The derivative was rebuilt
there only through global route, with the same databases through the
clock tree and the same global-route reports as run 15.

Release 1.2 adds revisions B0 and B1 and keeps releases 1.0 and 1.1 as
they were. Its release runs (run 22) were `make signoff` with `--release`
from this checkout with the lock beside it, after the views were changed to
time the registers behind clock gates in `shift` (run record 22). Release
1.0 and the derivative were built again from the committed files and gave
the sign-off figures of runs 13 and 15 to the last digit. B0 and B1 are the
builds of run 21. Release 1.0 ran from commit e0d1603, the derivative
from 92a377f, B0 from 9f4280d and B1 from b475998. Later commits change
only documents, so the inputs of every configuration equal those of the
commit of this README, which is release 1.2.

| Configuration | Verdict | Checks passed | Own checks |
|---|---|---|---|
| `seg_channel` | SIGNOFF PASS | 29 | 15 of 15 steps |
| `seg_channel_recovered` | SIGNOFF PASS | 30, `frozen` among them | (same run) |
| `seg_channel_compact` | SIGNOFF PASS | 29 | 15 of 15 steps |
| `seg_channel_compact_recovered` | SIGNOFF PASS | 30, `frozen` among them | (same run) |
| `seg_channel_b0` | SIGNOFF PASS | 29 | 15 of 15 steps |
| `seg_channel_b0_recovered` | SIGNOFF PASS | 30, `frozen` among them | (same run) |
| `seg_channel_b1` | SIGNOFF PASS | 30, `frozen` among them | 12 of 12 steps |

Release 1.3 adds the four-channel trial `seg_quad` and changes B1's
hand-off views only in its abstract, whose M9 obstruction now leaves a
corridor along each supply strap (integration notes, Four-channel
integration). Its release runs (run 24) were `make signoff` with
`--release` from this checkout with the lock beside it: release 1.0 and the
compact derivative from commit 12dd966, B0 from 4153b9c, B1 from efe903a and
`seg_quad` from 678d854, whose scan shift script and its bench were in
the checkout and were committed unchanged in d3e897b. Later commits change
only documents, those two files and the pending list, so the inputs of every configuration equal those of the
commit of this README, which is release 1.3.

| Configuration | Verdict | Checks passed | Own checks |
|---|---|---|---|
| `seg_channel` | SIGNOFF PASS | 29 | 15 of 15 steps |
| `seg_channel_recovered` | SIGNOFF PASS | 30, `frozen` among them | (same run) |
| `seg_channel_compact` | SIGNOFF PASS | 29 | 15 of 15 steps |
| `seg_channel_compact_recovered` | SIGNOFF PASS | 30, `frozen` among them | (same run) |
| `seg_channel_b0` | SIGNOFF PASS | 29 | 15 of 15 steps |
| `seg_channel_b0_recovered` | SIGNOFF PASS | 30, `frozen` among them | (same run) |
| `seg_channel_b1` | SIGNOFF PASS | 30, `frozen` among them | 12 of 12 steps |
| `seg_quad` | SIGNOFF FAIL with `--release` (the `tool:` row of `macros`, which a run without it reports as open) | 30, `levels`, `rebuilt` and `record` among them | 5 of 8 steps: notch, scan shift, bench fault, B1 and flow pass; `signoff`, flat timing and summed drop fail |

Release 1.4 mends B1's handshake after a reset with `clk_smp` stopped
(run record 25) and keeps every other configuration as it was. B1 was
rebuilt from B0's recovered database, itself rebuilt from the committed
files, and `seg_quad` from B1's new views. Their release runs were `make
signoff` with `--release` from this checkout with the lock beside it: B1
from commit db47c75 and again from 8bec641, after its integration tables
were written again, and `seg_quad` from commit 1b894c6 with B1's views of
commit 2e6fe9b. Later commits change only documents and run records. Release 1.0, the compact derivative and B0 keep their
release 1.3 runs, since none of their inputs changed.

| Configuration | Verdict | Checks passed | Own checks |
|---|---|---|---|
| `seg_channel_b1` | SIGNOFF PASS | 30, `frozen` and `record` among them | 12 of 12 steps (from 8bec641; the run from db47c75 failed `integration_tables` on the tables of run 21) |
| `seg_quad` | SIGNOFF FAIL with `--release` (the `tool:` row of `macros`) | 30, `levels`, `rebuilt` and `record` among them | 5 of 8 steps: block, flow, notch, scan shift and bench fault pass; `signoff`, flat timing and summed drop fail, with run 24's figures |

Release 1.5 adds revision C0 (run record 26), which mends the last fault
of the request after a fabric reset that B1 could not mend in metal, and
rebuilds `seg_quad` from C0's views. The release runs were `make signoff`
with `SIGNOFF_FLAGS="--release -j 6"` and the lock beside the checkout: C0
from commit 9127421, after `--record` runs of both configurations, and
again from commit c3798cf, and `seg_quad` from c3798cf. For the runs from
c3798cf, B0, C0 and the top were built again from the committed files in an
empty folder on 8 threads. C0's abstract and timing models came out equal
to the committed `views/seg_channel_c0` byte for byte, and its sign-off
figures equal to the recorded ones. Release 1.0, the compact derivative and
B0 keep their release 1.3 runs and B1 its release 1.4 run, since none of
their inputs changed. Later commits change only documents and run records.

| Configuration | Verdict | Checks passed | Own checks |
|---|---|---|---|
| `seg_channel_c0` | SIGNOFF PASS | 30, `frozen` and `record` among them | 16 of 16 steps, in both runs |
| `seg_channel_c0_recovered` | SIGNOFF PASS | 30, `frozen` and `record` among them | (same run) |
| `seg_quad` | SIGNOFF FAIL with `--release` (the `tool:` row of `macros`) | 30, `levels`, `rebuilt` and `record` among them | 5 of 8 steps: block, flow, notch, scan shift and bench fault pass; `signoff`, flat timing (block budgets in `func`) and summed drop fail |

Release 1.6 keeps every configuration of the block as it was and rebuilds
`seg_quad` (run record 27). The top was built from the committed files on
8 threads, with release 1.5's placement and clock tree (the wider M9
aside), and its release run was `make signoff VARIANT=quad` with
`SIGNOFF_FLAGS="--release -j 6"` from commit b4a212c, with C0's release run
of c3798cf as its block step and the lock beside the checkout. Later
commits change only documents, run records, the retired clock ECO kept
outside the build, and comments of `flow/quad/trim.tcl` and
`flow/quad/budget_eco.tcl`, whose stages, run again, gave the same
databases and GDS byte for byte.

| Configuration | Verdict | Checks passed | Own checks |
|---|---|---|---|
| `seg_quad` | SIGNOFF FAIL with `--release` (the `tool:` row of `macros`) | 30, `levels`, `rebuilt` and `record` among them | 6 of 8 steps: block, flow, notch, scan shift, summed drop and bench fault pass; `signoff` and flat timing (`u_ch0/scan_in` alone) fail |

The seven configurations of the block that releases 1.0 to 1.4 signed off
stay signed off, and C0's two are signed off. C0 is the revision to hand
over. `seg_quad` is not signed off: its one open sign-off item is the
`tool:` row of the stand-ins' overlap with their blocks' bounding boxes,
which the sign-off command reported again in release 1.6's run, where the
project's notch check stands in and passes, and one of its own checks fails (the
flat timing, on `u_ch0/scan_in` alone), as listed below and in
`signoff/pending`.

Tags are kept only in this repository's own clone. Where a tag is missing,
the commit that this section names is the record of the release.

The hand-off views and what the chip needs to integrate the block are in
`doc/integration.rst`.

Open:

- Releases 1.0 and 1.1, B0, and every released B1 (releases 1.2, 1.3 and
  1.4, commit 3b25a61 and earlier) keep the fault that C0 mends: a request
  that a fabric reset drops after the sample domain's request synchronizer
  took it, with `clk_smp` stopped before an access starts, later starts an
  access on the slave's held buses without `ack`, which can carry the next
  transfer's address and direction with the dropped write's data (run
  record 26). Releases 1.0 and 1.1, B0 and the B1 of releases 1.2 and 1.3
  also keep the earlier faults of the request after a reset: the next
  transfer can be answered OKAY by an abandoned access or get no response
  (specification, Revisions, Faults of earlier revisions). The chip must
  keep `clk_smp` running through fabric resets with all of them. Every B1
  reads `ID` 0x53454722, so software cannot tell the B1 of release 1.4
  from the earlier ones; C0 reads 0x53454732.
- `seg_quad:macros:overlap` (`tool:`): the sign-off command takes each
  instance's bounding box, so each DAC stand-in in its block's notch counts
  as an overlap in every form of the L (run record 23).
  `flow/quad/check_notch.py` stands in for it and passes on the routed top.
- Flat timing of the top has no miss, but `u_ch0/scan_in` misses the
  block's own budget in `func` at every corner (545 ps against 400 at SS),
  with the top's cells on its paths in SLVT (run record 27). The flat
  misses of run 24 (the scan hops in `func` at SS, -30.4 ps, and the
  removal check between each block's two clock pins in `shift` at FF,
  -19.9 ps) pass with C0's views, for a reason that was not traced, so
  they can come back with another layout of the block. The worst hop has
  only +0.7 ps (into `u_ch3/scan_in[9]`), where release 1.5's route left
  +9.7 ps: the final route made the lockup latch's wire to the block's
  pin longer, and the model shows 18 ps less on that hop. The removal
  check has +32.9 ps.
- The top's drop of VDD still reaches each block's load point through the
  block's own M9 straps, so the summed drop (VDD 2.67%, within 3%) counts
  part of the block's drop twice (run records 24 and 27).
- The stand-ins' trims are centred on C0's model insertion, which sits 3
  to 7 ps before the registers' flat mean. A block whose flat mean lies
  further from its model would need the trims to take flat timing.
- The top's own registers sit 7 to 14 ps after the blocks' registers at
  SS and 29 to 33 ps before them at FF, since they share their branch with
  the stand-ins. The frame-sync flop's hold at FF (+17.2 ps) rests on the
  two RVT delay cells that the trim stage puts on its input.
- Five of the mutants drawn for `seg_quad` survive its bench (90% caught,
  limit 85%), all in the channel's RTL: the request synchronizer never
  reset, a bit of the victim's placement select, the sequencer's stop
  request, and two control terms of the slave's `raise` and the register
  bank's `read_ok`. The top's bench does not tell them from the design, and they
  were not run against C0's own bench.
- No four-state simulation of the top was run, and the lockup latches are
  tested only on the netlist, since the channels' RTL leaves `scan_in`
  unread.
- C0's bench cases read `STATUS`, `CTRL` and `JITTER` after each case and
  every register only after each sweep, and none lands the fabric reset's
  clear on the edge that starts an access, which only a gate-level run with
  delays could place. That the command registers then hold a whole command
  rests on the RTL and on the reset-crossing check, not on a simulation.
- C0 leaves seven flops out of the scan chains: the six with an
  asynchronous clear (the four of the reset synchronizers and the two of
  the request synchronizer) and the falling-edge first flop of `idle`'s
  synchronizer, which would need a chain of its own.
- C0's detailed route ended with one spacing marker between a scan net and
  the notch's edge, which the repair stage `5_3_repair` cleared. Its
  global placement leaves one register 38.4 um from a spare cluster, over
  the 30 um reach, which legalization brings within 26.2 um, so CI checks
  C0's floorplan on the placed database.
- B1's setup margin is thin: +2.5 ps at SS in sign-off, from
  `cmd_addr[4]` into `ack_rdata[27]`, where B0 has +9.0 ps. The fix adds a
  load to a buffered copy of `cmd_addr[4]`, and the read paths of the
  register bank had 9 to 40 ps in B0. B0's hold at FF is +3.7 ps at
  `scan_in[5]`, after the routed hold ECO.
- The leakage recovery's `shift` session reads the kit's sequential
  libraries, in which OpenSTA passes no rising edge through a clock gate
  whose `SE` is held at 1, so it does not time the registers behind clock
  gates in `shift`. The views and path reports read copies without that
  arc's condition (`flow/gate_liberty.tcl`, run record 22), and sign-off
  times those registers. Changing the recovery would change every recovered
  database, and was not done.
- B1's routing needs the two held nets of `eco/b1_released_nets.txt`,
  named after an earlier attempt left two shorts between them and the new
  reset net that the router could not clear. The routing session also
  takes the non-default rule off the 98 clock nets that carry one, because
  read back with it they showed 248 spacing faults to the rails that B0's
  own routing did not report. Their wires keep B0's shapes, but why the
  router saw those faults was not traced.
- B1 cuts the masks of M1 to M6 and V1 to V5. Nets that get a new load are
  routed again from end to end, so their old wires on M5 and M6 go too. A
  router that adds a branch to a held net would leave M5 and M6 alone; the
  one used here reroutes whole nets.
- The fix of finding T1 keeps `raise` on the unregistered `smp_held`, against
  the plan to use `held` in all three terms, because the plan failed the
  bench run `sample_reset` (run record 18).
- The reset-crossing check does not show that the flops of reset use take
  the reset value at the same edge, assumes `scan_en` low, and gives a
  flop with both a clear and a preset driven a failure rather than a model.
- The compact derivative's global-route database differs in its bytes from
  run to run (a stored list of 2,258 or 2,257 numbers), while every later
  database is the same and the clean rebuild of run 19 signed off with run
  15's figures. The cause inside the router was not traced.
- Hold margin is thin on both outlines. Release 1.0 has +1.7 ps at FF in
  both modes, at `scan_in[5]`, against the 10 ps that the flow repaired to
  at global route. Detailed routing took about 8 ps of it
  (runs/10_closing_run.rst), and the leakage ECO keeps it from getting worse
  but does not repair it. The derivative's frozen design has +5.4 ps in
  `func` and +4.7 ps in `shift`.
- The derivative's hold rests on the hold ECO's SLVT clock buffers, four
  levels of the east part's tree, for one scan input whose first flop is
  clocked 26.6 ps after the reference register.
- Code repeated in this release: the extraction block of `eco/hold.tcl`,
  `eco/write.tcl` and `flow/final.tcl`, the parts of the L in
  `flow/cts.tcl` and `flow/clock_paths.tcl`, the buffer placed at its
  loads' centre for a region root and for a clock gate in `flow/cts.tcl`,
  and the database checks of `flow/bumps.py` and
  `flow/congestion_image.py`. The stage scripts were left as they are so
  that release 1.0 rebuilds the same databases. Release 1.2 adds two more
  (`duplicates --change --base e6ee802`): `flow/spare_image.py` repeats the
  LEF and DEF reading of `flow/layout_image.py`, a stage input of release
  1.0, and `flow/spares.py` repeats six lines of `flow/scan_stitch.py`.
  The small netlists of `tests/cases/reset_crossing` share most of their
  lines by design. Release 1.5 adds two (`duplicates --change --base
  3b25a61`): the apply session of `flow/quad/hold_eco.tcl`, which reads a
  swap list and applies it, repeats that of `flow/quad/clock_eco.tcl` and
  of `eco/hold.tcl`. They were kept apart so that the stage inputs of the
  routed top's clock ECO and of the block's hold ECO stay as they were.
  Release 1.6 adds two (`duplicates --change --base f4b88e4`): the
  extraction and timing set-up of `flow/quad/trim.tcl` repeat those of
  `flow/quad/clock_eco.tcl`, and its frame-sync hold session repeats the
  set-up and the hold function of `flow/quad/hold_eco.tcl`, which was left
  as it is for the same reason. `flow/quad/retired/clock_eco.tcl` is
  release 1.5's form of `flow/quad/clock_eco.tcl` and repeats most of it.
- One mutant survives (survivor 99): the victim reads the pattern SRAM
  during PRBS frames, which no port shows and the specification does not
  forbid (specification, Verification).
- The worst setup paths at SS of release 1.0 run into the lanes'
  interpolation, the jitter delay line and the crosstalk sum, and these also
  hold the SLVT cells that the ECO could not swap. The `clk_smp` tree of 1.0
  was left as it is; the region tree is used only by the derivative.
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
the four-state simulation, and for each outline and for B0 the flow through
global placement, the early sign-off on the placed database and the
floorplan check. It then writes C0's patched RTL and bench, runs that bench
(`--only design,bench` of `signoff/seg_channel_c0.toml`), takes C0 through
placement with the early sign-off and the floorplan check, and runs the
reset-crossing check on its small cases. Other targets:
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
minutes and each sign-off run 15 to 25 (runs 13 and 15).

`VARIANT=compact` selects the compact derivative in every target, for
example `make signoff VARIANT=compact`. It builds into
`build/seg_channel_compact/` from the netlist that release 1.0 synthesizes
in `build/seg_channel/` (`SYNTH_BUILD_DIR` names another), adds the hold ECO
on the routed database (`5_2_hold`), and signs off with
`signoff/seg_channel_compact.toml` and
`signoff/seg_channel_compact_recovered.toml`. `make tree-study` builds a
clock tree (`CLOCK_TREE=stock` or `region`) and global route on a placed
database copied into a folder of its own, and `make paths` writes the worst
paths of a routed or recovered database.

`VARIANT=b0` builds revision B0 into `build/seg_channel_b0/` from release
1.0's floorplan and global placement (in `build/seg_channel/`, or
`BASE_BUILD_DIR`), adds the spares, takes the routed hold ECO, and signs off
with `signoff/seg_channel_b0.toml` and `signoff/seg_channel_b0_recovered.toml`.
`VARIANT=c0` writes C0's patched RTL and bench into
`build/seg_channel_c0/source/` (`make source`: release 1.0's RTL and bench
with `eco/b1_rtl.patch`, `eco/b1_bench.patch`, `eco/c0_rtl.patch` and
`eco/c0_bench.patch`), synthesizes them, places them on release 1.0's
outline with the spares added after global placement, takes the routed hold
ECO and a routing repair of the nets that the router left markers on
(`5_3_repair`), recovers leakage, and signs off with
`signoff/seg_channel_c0.toml` and `signoff/seg_channel_c0_recovered.toml`.
Its `make signoff` also runs the reset-crossing check on C0's recovered
netlist.

`VARIANT=b1` is B1's metal-only ECO as released in 1.4, which is no longer
part of the release's build or CI. Its scripts (`eco/metal.py`,
`eco/metal_route.py`, `eco/metal_compare.py`, `eco/b1_released_nets.txt`)
stay in the tree and run as they did at commit 3b25a61: it writes the
patched RTL and bench into `build/seg_channel_b1/source/`, applies the
metal change to B0's recovered database, and signs off with
`signoff/seg_channel_b1.toml`. `make findings` runs B1's bench on release
1.0's RTL, where the run `smp_clock_stopped` must hang, and
`make spare-image` draws the spare clusters over a placement.

`VARIANT=quad` builds the four-channel trial into `build/seg_quad/` from
C0's committed hand-off views (`views/seg_channel_c0/`, held equal to C0's
build by sign-off's `rebuilt` check) and C0's GDS, which it builds first
when missing: `make final VARIANT=quad` runs synthesis of the top, the
floorplan with its grid and bump feed points (`make power-sources`),
placement, the clock trees with their trims, a probe route and the trims
chosen on it (`5_1_trim`), the final route, the routed clock, hold and
budget ECOs, and the GDS merge. `make flat VARIANT=quad` writes the flat and model-based
timing tables, `make images VARIANT=quad` the pictures, and
`make signoff VARIANT=quad` runs C0's sign-off if its report is missing, the
top's sign-off and its own checks (notch, scan shift through the 32 chains
of the four channels, flat timing, summed drop and the bench's fault case).
CI adds the top's bench (`--only design,bench,coverage,mutants`), its flow
through placement with the constraint, supply and macro checks, the early
sign-off and the notch check.

Tools: the `signoff` command (the project's sign-off; only SIGNOFF PASS is
signed off), OpenROAD, Yosys with `read_slang`, Verilator, Icarus Verilog,
KLayout and the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`
(default `/opt/orfs/flow`), read in place at run time.

## Contents

| Path | Contents |
|---|---|
| `doc/` | specification, interface, integration notes, design review |
| `rtl/` | SystemVerilog RTL, one module per file, list in `rtl/files.f`; the four-channel top in `rtl/quad/` |
| `sim/` | simulation models of the `fakeram7_64x256` macro and of the DAC retiming stand-in |
| `model/` | bit-exact Python reference model |
| `tb/` | self-checking testbenches of the block and the four-channel top, the four-state bench and the top's scan bench |
| `tests/` | generated bench cases with their generator, own check scripts (four-state, scan shift of the block and the top, reset crossing, the top bench's fault case) and the reset-crossing check's cases |
| `constraints/` | one SDC for each mode |
| `flow/` | synthesis, floorplan, grid, scan, placement, clock tree, routing, GDS and view stages, CI and sign-off steps; the four-channel top's flow, stand-in views, flat timing, bump and notch checks in `flow/quad/` |
| `eco/` | leakage-recovery ECO on the routed database, the routed hold ECO, the patches of revisions B1 and C0, and B1's netlist change, routing and comparison (C0 uses the routing for its repair) |
| `views/seg_channel_c0/` | C0's committed abstract and timing models, which the four-channel top reads |
| `designs/` | design file of the four-channel top |
| `signoff/` | sign-off configurations of the frozen and the recovered design of both outlines and of B0 and C0, of B1, their shared part, the generated bump patterns, the locked limits and the pending list |
| `runs/` | table of runs and their records, pictures and path lists (`runs/compact/`, `runs/b0/`, `runs/b1/`, `runs/c0/` and `runs/quad/` for the derivative, the revisions and the four-channel top) |
