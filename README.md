# LMF slice

## Release 1.0

Release 1.0 of the LMF slice is commit `3dd89fe`. `make signoff
SIGNOFF_ARGS=--release` from a clean clone of that commit, beside the
specification's lock and with an empty build folder, ended in SIGNOFF PASS
with the release bars (run signoff-06, `runs/signoff-06.rst`), and the
project's own checks and the views check passed in the same run. Signed off
are the full-size slice at every target of the specification below, the
outline fixed at RTL freeze (die 284.688 x 177.930 um, 50,655 um2), and the
hand-off views: GDS, scan-inserted netlist with its chain description, SDC
of both modes that stand alone, SPEF, Liberty at SS, TT and FF, and the LEF
abstract with the keep-out, corridor and monitor supply. The committed
abstract and Liberty views (`views/`) equal the ones rebuilt from the
layout, and four copies of them route and meet every port budget at a
trial top (`make four-copy`, `runs/four-copy-02.rst`).

Open or estimated, none failing a check:

- The SRAM views are typical only, so SRAM power, IR drop and every timing
  path through an SRAM are estimates.
- 304 of 55,613 compare points of the RTL equivalence (the anchor's check
  value) rest on 20,000 random cycles; the rest is proved.
- The DRC deck ran on 105 of the die's 522 windows, the command's sample.
  DRC and LVS took the SRAMs as black boxes with their LEF pins, because
  the kit ships no SRAM layout, and the GDS holds them as empty cells.
- Mutants 93 and 97 survive. Each changes a value only while the interface
  does not show it (reasons in `runs/signoff-04.rst`).
- The cell count is 64,175 synthesized against the specification's
  50,000, at the smallest accepted fetch table. The plan, section Cell
  count, gives where the cells go. Nothing is padded or cut.
- A plain OpenSTA session leaves the flip-flops behind the clock gates
  untimed in mode shift, so the views' shift SDC counts the budgets from
  flip-flops outside the gates, within 4.4 ps of the mean at SS.
- The bench's `held_entry` case is timed to the dense run's 180-cycle read
  latency, and can stop catching mutant 27 if that timing changes.
- The monitor's allowance of 5 mA a rail is worked out by hand from the
  kit's M8 and V8 resistances (plan, section Monitor supply), not by a drop
  analysis with the monitor's current. The slice's own drop is judged with
  its M9 pins as ideal supplies.
- The four-copy trial places its card clock at the midpoint of the views'
  clock tree arcs, about 18 ps after the slice's mean at SS, and has no
  merged GDS, so no DRC or LVS of the trial top ran.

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

The picture shows the routed slice of run signoff-05 without its signal
wires (`make picture PICTURE_DEF=build/flow/results/6_final.def
PICTURE_PNG=doc/layout.png PICTURE_WIRES=0`): the cache SRAMs in a band
along the north edge with the tag SRAM over the monitor keep-out, the return
buffer and lookahead by the scorer in the east, and the rows north of the
corridor wall in the north-west left empty (`runs/route-08.rst`).

The RTL is frozen at commit `b55bab6`, with one later change (eight
write-buffer entries, commit `8f0c52c`) whose reason, a gate-level run that
dropped an anchor, is in its commit. The outline, fixed at freeze for 52%
utilization at 1.6:1: die 284.688 x 177.930 um (50,655 um2), core 280.368 x
173.610 um (48,675 um2). Since signoff-04 the clock ECO
also holds every switching output to 250 ps (`runs/eco-02.rst`).

## Targets and results

Figures come from run signoff-05, the whole `signoff run signoff/lmf.toml
-j 8 --record` that `make signoff SIGNOFF_ARGS=--record` ran from a clean
clone of commit `4d1f01b` beside the lock, recorded in `runs/signoff.csv`
(`runs/signoff-05.rst`). The release run signoff-06 rebuilt the same layout
with every recorded figure the same (`runs/signoff-06.rst`).

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup WNS, func, 5% OCV, 40 ps uncertainty | slack >= 0 at 1,250 ps | SS +84.2 ps, TT +275.3 ps, FF +361.5 ps | slack, signoff-05 |
| Setup WNS, shift | slack >= 0 at 10 ns | SS +326.4 ps, TT +616.1 ps, FF +776.0 ps | slack, signoff-05 |
| TNS, setup and hold, both modes, every corner | 0 | 0 (no path with negative slack) | slack, signoff-05 |
| Hold, 8 ps uncertainty | slack >= 0 | func and shift: SS +19.3 ps, TT +15.3 ps, FF +8.2 ps | slack, signoff-05 |
| Port budgets | AXI 560 ps, input 500 ps, match 440 ps, register 5 ns on `clk_reg` | held; output setup >= +343.5 ps, output hold >= +53.8 ps | sdc, constrained, slack, signoff-05 |
| Port skew at port registers | at most 62.5 ps | 38.9 ps at SS, 0 of 1,368 registers over | clocks, signoff-05 |
| Clock skew, latency, slew | slew at most 60 ps | 78.4 ps, 323.0 ps (SS), 34.9 ps (TT) | clocks, signoff-05 |
| DRC | no class beyond a stock block's | 0 judged markers (105 of 522 windows sampled) | drc, signoff-05 |
| LVS | clean | pass (0 opens, 0 shorts; metal traced to pins, no device deck for the kit) | lvs, signoff-05 |
| Static IR drop, SS | at most 3% per rail (18.9 mV) | VDD 1.63% (10.2 mV), VSS 1.68% (10.6 mV), estimate | ir, signoff-05 |
| Power | | 132.4 mW at SS on the workload, of which SRAMs 123.6 mW, estimate | power, signoff-05 |
| SLVT share | at most 35% of cells | 3.3% of the final netlist (2,904 of 88,277) | `make slvt-share`, signoff-05 |
| Utilization | 52% at the start | 51.9% at the start, 58.6% final | `make check-final`, signoff-05 |
| Outline | 1.6:1, fixed at RTL freeze | die 50,655 um2, the goal's limit | goals, signoff-05 |
| Cells | about 50,000 | 64,175 synthesized (63,863 without buffers and ties; FETCH_ENTRIES 16), 88,277 placed with scan, tree, hold and output buffers and taps | size, placement, signoff-05 |
| Throughput | 8 bytes per cycle | 8.00 (workload run, on the RTL and both netlists) | bench, gatesim, signoff-05 |
| Cache-hit latency | at most 8 cycles to AR | 8 | bench, gatesim, signoff-05 |
| Equivalence | final netlist equals synthesis and RTL | proved, but for 304 of 55,613 RTL compare points that rest on 20,000 random cycles | equiv, rtl, signoff-05 |
| Coverage | 90% of lines and branches | 99.8% lines, 99.4% branches | coverage, signoff-05 |
| Mutants | 85% of all (26 of 30), 70% of control (14 of 20) | 30 of 30, 18 of 20 | mutants, signoff-05 |
| Scan | 16 chains on `clk`, 1 on `clk_reg` | 1,097 to 1,098 flops, and 81; every chain shifts, as the chain description says | `make scan-shift`, signoff-05 |
| Reset X check | no unknown control output after reset | none in 1,381 `clk` and 173 `clk_reg` cycles | `make xcheck`, signoff-05 |
| Withdrawn SRAM shape | named nowhere | no netlist, DEF or LEF names it | `make check-withdrawn`, signoff-05 |
| Hand-off views | abstract with holes and monitor supply, Liberty per corner, SDC that stands alone | pass; committed views equal the rebuilt ones | `make check-views`, rebuilt, signoff-05 |
| Four copies | all four slices take the abstract unchanged | four R0 copies routed with 0 violations; every port path meets its budget at SS, TT and FF (worst +131.6 ps setup, +20.0 ps hold) | `make four-copy`, four-copy-02 |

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
| `make eco` | the clock ECO on the routed database alone: resizes slow tree buffers ahead of late port registers, buffers outputs over the output slew aim, pads hold to the flow's margin, and fails if a port register is late or an output slow |
| `make views`, `make check-views` | the hand-off views in `build/flow/views` (abstract with the keep-out and corridor holes and the monitor's M8 supply pins, Liberty and SPEF at SS, TT and FF, netlist, GDS, an SDC per mode that stands alone, scan chain description) and their check |
| `make views-commit` | copies the built abstract and Liberty views into `views/`, which sign-off holds to the rebuilt ones |
| `make four-copy` | the four-copy trial of the views at a card top (outside CI, about half a minute): routes four copies with their monitors and times every port path at SS, TT and FF |
| `make xcheck`, `make scan-shift`, `make slvt-share`, `make check-final` | the project's own checks that sign-off does not make |
| `make check-handoff-sdc`, `make port-timing` | the views' SDC against the project's own in plain OpenSTA sessions at SS (part of `make check-views`); clock insertion delay and worst port slack at SS, TT and FF in `build/flow/reports/port_timing` |
| `make signoff` | rebuilds to GDS, runs the whole `signoff run signoff/lmf.toml -j 8`, then the own checks and the views check; fails if any fails. `make signoff SIGNOFF_ARGS=--record` also writes `runs/signoff.csv`. About 60 to 70 minutes from an empty build folder. Add `--release` for the release bars. |

`build/` may be a link to a cache folder; CI starts with it empty.

## Documents

- `doc/plan.rst`: the specification, floorplan and clocking, with the derived sizes and margins.
- `doc/interface.rst`: ports and registers, fully enough to verify from.
- `doc/design_review.rst`: the review findings and the test or check that covers each.
- `doc/integration.rst`: notes for the card's top.
- `views/`: the released abstract and Liberty views, generated by `make views` and held to the rebuilt ones at sign-off.
- `tools/README.rst`: the tools, their versions and steps, and the own checks seen to fail.
- `runs/README.rst`: the table of layout runs and their records; `runs/signoff.csv` the recorded sign-off figures.

## Open items

Nothing is on the pending list (`signoff/pending` is empty), and no limit of
the lock was found to misstate the specification. The open and estimated
items are those listed under Release 1.0.
