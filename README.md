# LMF slice

The long-range match finder (LMF) is one of the four identical slices of the
archive compressor card. It takes the input stream at 8 bytes per cycle on a
64-bit valid/ready port, marks anchor positions with a windowed CRC-32C
fingerprint, keeps each anchor in a bucket table in card DRAM through a
1,024-bucket, four-way write-back cache, fetches 64 bytes of history over a
256-bit AXI4 manager port for every earlier position whose checksum tag
matches, and sends the longest match of each anchor to the LZ encoder as a
128-bit record. It is one flat level, `lmf`, on ASAP7 at 800 MHz, with 22
SRAMs (16 + 1 `fakeram_256x64`, 1 `fakeram7_64x256`, 4 `fakeregfile_128x64`).

![Routed slice](doc/layout.png)

The picture shows the routed slice of runs signoff-03 and signoff-04
without its signal wires (`make picture
PICTURE_DEF=build/flow/results/6_final.def PICTURE_PNG=doc/layout.png
PICTURE_WIRES=0`): the cache SRAMs in a band along the north edge with the
tag SRAM over the monitor keep-out, the return buffer and lookahead by the
scorer in the east, and the rows north of the corridor wall in the
north-west left empty (`runs/route-08.rst`).

**Status: signed off.** `make signoff` from a clean checkout of commit
`b96b5ef` (run signoff-04, `runs/signoff-04.rst`) ended in SIGNOFF PASS: 27
checks passed, and lock, frozen, antenna, rebuilt, levels, faults and record
had nothing to judge there (the lock check passes in the project's checkout,
where the specification's lock lies beside it). The project's own checks and
the hand-off views check passed in the same run. The run before it,
signoff-03 at commit `11598a8` with two bench cases fewer, gave the same
layout and figures, and a run on that layout with the release bars
(`--release`) passed too, with every recorded figure the same. The RTL is
frozen at commit `b55bab6`, with one later change (eight write-buffer
entries, commit `8f0c52c`) whose reason, a gate-level run that dropped an
anchor, is in its
commit. The outline, fixed at freeze for 52% utilization at 1.6:1: die
284.688 x 177.930 um (50,655 um2), core 280.368 x 173.610 um (48,675 um2).

## Targets and results

Figures come from run signoff-04: the whole `signoff run signoff/lmf.toml
-j 8 --record` that `make signoff SIGNOFF_ARGS=--record` ran on the layout it
built from an empty build folder at commit `b96b5ef`, recorded in
`runs/signoff.csv`. Run signoff-03 (commit `11598a8`) gave the same figures
on the same layout, and its record has the report excerpts
(`runs/signoff-03.rst`).

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup WNS, func, 5% OCV, 40 ps uncertainty | slack >= 0 at 1,250 ps | SS +84.2 ps, TT +273.6 ps, FF +361.8 ps | slack, signoff-04 |
| Setup WNS, shift | slack >= 0 at 10 ns | SS +326.4 ps, TT +616.1 ps, FF +776.0 ps | slack, signoff-04 |
| TNS, setup and hold, both modes, every corner | 0 | 0 (no path with negative slack) | slack, signoff-04 |
| Hold, 8 ps uncertainty | slack >= 0 | func and shift: SS +19.3 ps, TT +15.3 ps, FF +8.2 ps | slack, signoff-04 |
| Port budgets | AXI 560 ps, input 500 ps, match 440 ps, register 5 ns on `clk_reg` | held; output setup >= +340.6 ps, output hold >= +53.5 ps | sdc, constrained, slack, signoff-04 |
| Port skew at port registers | at most 62.5 ps | 38.9 ps at SS, 0 of 1,368 registers over | clocks, signoff-04 |
| Clock skew, latency, slew | slew at most 60 ps | 78.4 ps, 323.0 ps (SS), 34.6 ps (TT) | clocks, signoff-04 |
| DRC | no class beyond a stock block's | 0 judged markers (105 of 522 windows sampled) | drc, signoff-04 |
| LVS | clean | pass (0 opens, 0 shorts; metal traced to pins, no device deck for the kit) | lvs, signoff-04 |
| Static IR drop, SS | at most 3% per rail (18.9 mV) | VDD 1.63% (10.2 mV), VSS 1.68% (10.6 mV), estimate | ir, signoff-04 |
| Power | | 132.4 mW at SS on the workload, of which SRAMs 123.6 mW, estimate | power, signoff-04 |
| SLVT share | at most 35% of cells | 3.3% of the final netlist (2,884 of 88,244) | `make slvt-share`, signoff-04 |
| Utilization | 52% at the start | 51.9% at the start, 58.6% final | `make check-final`, signoff-04 |
| Cells | about 50,000 | 64,175 synthesized (63,863 without buffers and ties; FETCH_ENTRIES 16), 88,244 placed with scan, tree, hold buffers and taps | size, placement, signoff-04 |
| Throughput | 8 bytes per cycle | 8.00 (workload run, on the RTL and both netlists) | bench, gatesim, signoff-04 |
| Cache-hit latency | at most 8 cycles to AR | 8 | bench, gatesim, signoff-04 |
| Equivalence | final netlist equals synthesis and RTL | proved, but for 304 of 55,613 RTL compare points that rest on 20,000 random cycles | equiv, rtl, signoff-04 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.4% branches | coverage, signoff-04 |
| Mutants | 85% of all (26 of 30), 70% of control (14 of 20) | 30 of 30, 18 of 20 | mutants, signoff-04 |
| Scan | 16 chains on `clk`, 1 on `clk_reg` | 1,097 to 1,098 flops, and 81; every chain shifts | `make scan-shift`, signoff-04 |
| Reset X check | no unknown control output after reset | none in 1,381 `clk` and 173 `clk_reg` cycles | `make xcheck`, signoff-04 |
| Withdrawn SRAM shape | named nowhere | no netlist, DEF or LEF names it | `make check-withdrawn`, signoff-04 |
| Hand-off views | abstract with holes, Liberty per corner | pass | `make check-views`, signoff-04 |

Timing and power that touch the SRAMs are estimates, because the SRAM views
are typical only. The slice is one flat level, so there is no flat timing
across a hierarchy to run.

## Former way banks

The bucket data was planned as four banks of the withdrawn 256-word by
256-bit macro, one per way. Each former bank is now the four slot macros of
its way, one entry of the bucket in each.

| Former bank | New instances (`u_macro` inside each wrapper) | Read latency |
|---|---|---|
| Way 0 | `u_cache/u_slot0/u_way0`, `u_cache/u_slot1/u_way0`, `u_cache/u_slot2/u_way0`, `u_cache/u_slot3/u_way0` | address at edge 2, data registered at edge 3 |
| Way 1 | `u_cache/u_slot0/u_way1`, `u_cache/u_slot1/u_way1`, `u_cache/u_slot2/u_way1`, `u_cache/u_slot3/u_way1` | address at edge 2, data registered at edge 3 |
| Way 2 | `u_cache/u_slot0/u_way2`, `u_cache/u_slot1/u_way2`, `u_cache/u_slot2/u_way2`, `u_cache/u_slot3/u_way2` | address at edge 2, data registered at edge 3 |
| Way 3 | `u_cache/u_slot0/u_way3`, `u_cache/u_slot1/u_way3`, `u_cache/u_slot2/u_way3`, `u_cache/u_slot3/u_way3` | address at edge 2, data registered at edge 3 |
| Tags, valid, dirty, victim pointer | `u_cache/u_tag_ram` | address at edge 2, data registered at edge 3 |

A victim read for a fill or a flush reads the four slot macros of one way and
the tag macro in one cycle. An anchor one beat behind an update of its bucket
reads no macro and takes the bucket from the update register at edge 4.

## Building and testing

You need the machine's installed tools: OpenROAD-flow-scripts in
`$FLOW_HOME`, OpenROAD and KLayout, Verilator, Python 3 with pytest, the
sign-off command `signoff`, and the team's synthesis, layout, simulation and
equivalence tools, which `tools/README.rst` names and describes.

| Command | Result |
|---|---|
| `make ci` | the test command that CI runs (`.ci/run`): model tests; sign-off lock, design, bench, coverage and mutants; synthesis and its equivalence proof; placement; the floorplan and scan check; equivalence of the placed netlist; `signoff --early` on the placed DEF; the withdrawn-shape check. About 14 to 20 minutes. |
| `make model` | the two Murphi models of the cache protocol and pipeline (outside CI) |
| `make synth`, `make place`, `make route`, `make final` | the layout stages; each stage's database and DEF stay in `build/flow`; `make final` ends with the clock ECO and copies its DEF, netlist and GDS to `build/flow/results` |
| `make eco` | the clock ECO on the routed database alone: resizes slow tree buffers ahead of late port registers, pads hold to the flow's margin, and fails if a port register is still late |
| `make views`, `make check-views` | the hand-off views in `build/flow/views` (abstract with the keep-out and corridor holes, Liberty and SPEF per corner, netlist, GDS, SDC per mode, scan chain description) and their check |
| `make xcheck`, `make scan-shift`, `make slvt-share`, `make check-final` | the project's own checks that sign-off does not make |
| `make check-handoff-sdc`, `make port-timing` | the views' SDC against the project's own in plain OpenSTA sessions at SS (part of `make check-views`); clock insertion delay and worst port slack at SS, TT and FF in `build/flow/reports/port_timing` |
| `make signoff` | rebuilds to GDS, runs the whole `signoff run signoff/lmf.toml -j 8`, then the own checks and the views check; fails if any fails. `make signoff SIGNOFF_ARGS=--record` also writes `runs/signoff.csv`. About 45 to 66 minutes from an empty build folder. |

`build/` may be a link to a cache folder; CI starts with it empty.

## Documents

- `doc/plan.rst`: the specification, floorplan and clocking, with the derived sizes and margins.
- `doc/interface.rst`: ports and registers, fully enough to verify from.
- `doc/design_review.rst`: the review findings and the test or check that covers each.
- `doc/integration.rst`: notes for the card's top.
- `runs/README.rst`: the table of layout runs and their records; `runs/signoff.csv` the recorded sign-off figures.

## Open items

Nothing is on the pending list (`signoff/pending` is empty). Open or
estimated, and not failing any check:

- The cell count is 28% over the planned 50,000 at the smallest accepted
  FETCH_ENTRIES (16): 64,175 synthesized. The flops have only a QN output,
  so storage takes an inverter a bit, and the cache's queues and forwarding
  take 33,000 cells. The size check's limit (150,000) is met.
- The SRAM views are typical only, so SRAM power, IR drop and every timing
  path through an SRAM are estimates.
- The equivalence of RTL and final netlist rests on 20,000 random cycles
  for 304 of 55,613 compare points (the anchor's check value); the rest is
  proved.
- The DRC deck ran on 105 of the die's 522 windows, the command's sample.
- Two mutants survive (93 and 97), each changing a value only while it is
  not shown at the interface; the reasons are in `runs/signoff-04.rst`.
  Mutants 19 and 27, which also survived there, now fail the dense run's
  cases `revisits` and `held_entry` with a DROP_CREDIT count. The bench's
  cache cases depend on its DRAM timing (read latency 180 cycles, write
  delay 250).
- In mode shift, OpenSTA passes no rising edge through a clock gate whose
  test enable is held at 1, so a plain session of the views leaves the
  flip-flops behind the 111 gates unclocked (7,167 setup endpoints timed
  in shift, against 37,822 in func). The views' shift SDC therefore counts the budgets from
  flip-flops outside the gates, 4.4 ps (`clk`) and 1.2 ps (`clk_reg`) off
  the mean of all flip-flops at SS (`doc/integration.rst`).
