# LMF slice

The long-range match finder (LMF) is one of the four identical slices of the
archive compressor card. It takes the input stream at 8 bytes per cycle on a
64-bit valid/ready port, marks anchor positions with a windowed CRC-32C
fingerprint, keeps each anchor in a bucket table in card DRAM through a
1,024-bucket, four-way write-back cache, fetches 64 bytes of history over a
256-bit AXI4 manager port for every earlier position whose checksum tag
matches, and sends the longest match of each anchor to the LZ encoder as a
128-bit record. It is one flat level, `lmf`, on ASAP7, with 22 SRAMs (16 + 1
`fakeram_256x64`, 1 `fakeram7_64x256`, 4 `fakeregfile_128x64`), in a die of
284.688 x 177.930 um fixed at RTL freeze. It comes in two speed grades from
the same RTL, outline, pins and abstract: 800 MHz for cards with DDR5-6400
controllers and 900 MHz for DDR5-7200 (`make ... GRADE=900`).

![Routed slice](doc/layout.png)

The routed slice of run signoff-08 (release 1.1) without its signal wires (`make picture
PICTURE_DEF=build/flow/results/6_final.def PICTURE_PNG=doc/layout.png
PICTURE_WIRES=0`): the cache SRAMs in a band along the north edge with the
tag SRAM over the monitor keep-out, the monitor corridor along the
keep-out's south side, the return buffer and lookahead by the scorer in the
east, and cells in the north-west again.

## Targets and results

Release 1.3 adds ECO 1, the register MIN_LENGTH, to both grades as an ECO on
their released routed databases. The figures below are those of the layouts
after ECO 1, from the recorded runs signoff-19 (800 MHz,
`runs/signoff-19.rst`) and signoff-21 (900 MHz, `runs/signoff-21.rst`),
both from one clean clone of `d32fb19` (fast-forwarded to `f00a14b`, records
only, for signoff-21), and from `runs/signoff.csv`. From the same clone at `f00a14b`, the
`--release` runs of all four configurations ended in SIGNOFF PASS: `lmf_eco1` (signoff-22),
`lmf_900_eco1` (signoff-23), and the two 1.2 configurations `lmf`
(signoff-24) and `lmf_900` (signoff-25), whose layouts are those of
signoff-08 and signoff-10 byte for byte. `f00a14b` is release 1.3.
The layouts of release 1.2, which `make` without `ECO=1` still builds byte for byte, have
the figures of signoff-08 and signoff-10.

| Target | Specification (800 / 900 MHz) | 800 MHz after ECO 1 (signoff-19) | 900 MHz after ECO 1 (signoff-21) | Source |
|---|---|---|---|---|
| Setup WNS, func, 5% OCV, 40 ps uncertainty | slack >= 0 at 1,250 / 1,111 ps | SS +86.6, TT +262.8, FF +356.5 ps | SS +25.0, TT +196.0, FF +283.9 ps | slack |
| Setup WNS, shift | slack >= 0 at 10 ns | SS +148.1, TT +479.4, FF +659.1 ps | SS +53.6, TT +380.6, FF +564.0 ps | slack |
| TNS, setup and hold, both modes, every corner | 0 | 0 | 0 | slack |
| Hold, 8 ps uncertainty | slack >= 0 | SS +32.6, TT +16.6, FF +8.5 ps | SS +26.6, TT +15.4, FF +10.4 ps | slack |
| Port budgets | AXI 560 / 498 ps, input 500 / 445 ps, match 440 / 392 ps, register 5 ns on `clk_reg` | held | held | sdc, constrained, slack |
| Port skew at port registers | at most 62.5 / 55.5 ps | 32.6 ps at SS (`u_regs.rdata_hold[5]`) | 20.4 ps at SS | clocks |
| Clock skew, latency, slew | slew at most 60 ps | 94.7, 330.8 (SS), 34.1 ps (TT) | 100.0, 323.2 (SS), 35.3 ps (TT) | clocks |
| DRC | no class beyond a stock block's | 0 judged markers (105 of 522 windows sampled) | 0 judged markers | drc |
| LVS | clean | pass (0 opens, 0 shorts; metal traced to pins) | pass | lvs |
| Static IR drop, SS | at most 3% per rail (18.9 mV), SRAM power scaled by 900/800 at 900 MHz | 1.68% (10.6 mV), estimate | 1.88% (11.9 mV), estimate | ir |
| Power, workload, SS | | 131.2 mW, SRAMs 123.4, logic 7.77, estimate | 147.0 mW, SRAMs 138.5, logic 8.59, estimate | power, goals |
| SLVT share | at most 35% of cells | 3.0% (of 76,069) | 4.6% (of 75,626) | `make slvt-share ECO=1` |
| Utilization | 52% at the start | 56.8% final | 56.7% final | `make check-final ECO=1` |
| Outline | 1.6:1, fixed at RTL freeze | die 50,655 um2, unchanged | the same die | goals, frozen |
| Cells | about 50,000 | 63,392 synthesized (copy), 76,069 placed | 63,137 synthesized, 75,626 placed | size, placement |
| Throughput | 8 bytes per cycle | 8.00 (workload run, on the copy's RTL and the ECO netlist) | 8.00, bench at 1.111 ns | bench, gatesim |
| Cache-hit latency | at most 8 cycles to AR | 8 | 8 | bench, gatesim |
| Equivalence | final netlist equals synthesis and RTL | the ECO netlist proved equal to the copy's synthesis; equal to the copy's RTL but for 305 of 55,655 compare points that rest on 20,000 random cycles | the same, 308 points on random cycles | equiv, rtl |
| Coverage | 90% of lines and branches | 99.8% lines, 99.3% branches, on the copy's RTL | the same | coverage |
| Mutants | 85% of all (26 of 30), 70% of control (14 of 20) | 30 of 30, 18 of 20, on the copy's RTL | 30 of 30, 18 of 20 | mutants |
| Scan | 16 chains on `clk`, 1 on `clk_reg` | 17 of 17 chains shift as the description says (two `clk` chains 1,105 flops long), 1,669 reset flops unload their RTL values | 17 of 17 chains pass | `make scan-shift ECO=1` |
| Reset X check | no unknown control output after reset | none, on the copy's RTL | the same RTL | `make xcheck ECO=1` |
| Withdrawn SRAM shape | named nowhere | no netlist, DEF or LEF names it | the same | `make check-withdrawn` |
| Hand-off views | one abstract with the keep-out hole, the corridor open on M4 and the monitor supply, Liberty per corner, SDC that stands alone | pass; the abstract is that of 1.2 byte for byte; the ECO Liberty views equal the rebuilt ones | pass; the same abstract | `make check-views ECO=1`, rebuilt |
| Four copies | all four slices take the abstract unchanged | every port path meets its budget at SS, TT and FF (worst +93.2 ps setup, +13.6 ps hold), 0 router violations | worst +24.6 ps setup, +15.0 ps hold, 0 router violations | `make four-copy ECO=1`, four-copy-08 |

ECO 1's own goals, from the frozen check against each grade's released
layout:

| Goal | 800 MHz (signoff-19) | 900 MHz (signoff-21) |
|---|---|---|
| Start cells moved: 0 | 0 | 0 |
| Cells removed, fill aside: at most 50 | 2 | 4 |
| Cells added, fill aside: at most 300 | 127 | 151 |
| Nets rerouted: at most 1,000 | 315 | 306 |
| Setup at SS, func: at least +84 / +20 ps | +86.6 ps | +25.0 ps |
| Hold, every corner: at least +8 ps | +8.5 ps (FF) | +10.4 ps (FF) |
| Port skew within the bound, flow's aim 45 ps | 32.6 ps | 20.4 ps |

The first ECO layouts (signoff-13 to signoff-16, `fe88472` and `8986b00`)
rerouted 1,533 nets at 900 MHz, because the new flops hung on tree nets
that drive further buffers and the repair then needed a second round; the
stage now takes true leaves whose registers keep setup room
(`runs/eco1-02.rst`).

The targets of release 1.1 (`doc/plan.rst`, section Release 1.1) against
release 1.0 (signoff-05):

| Figure | 1.0 | 1.1 target | 1.1 result | Source |
|---|---|---|---|---|
| Hold-repair cells | 13,098 | at most 2,500 | 1,987 | `make check-recovery` |
| Inverters directly behind a flip-flop output | 5,711 | at most 1,500 | 5,109, open (not pursued) | `make check-recovery` |
| Placed standard cells | 88,277 | at most 82,000 | 75,944 | goals |
| Standard cell area | 13,726 um2 | at most 13,250 um2 | 12,772 um2 | goals |
| Logic power (all but the SRAMs), workload, SS | 8.73 mW | at most 8.1 mW | 7.75 mW | goals |
| Core without rows outside the corridor | 5,105 um2 | the corridor only (at most 100 um2) | 16.7 um2 | `make check-recovery` |
| Setup WNS, func, SS | +84.2 ps | at least +84 ps | +88.1 ps | goals |
| Hold WNS at every corner | +8.2 ps (FF) | at least +8 ps | +8.4 ps (FF) | goals |

The 900 MHz grade is held to the same recovery limits by `make
check-recovery` (1,723 hold-repair cells, 5,321 inverters, open, and
16.7 um2 of row-less core in signoff-10). After ECO 1 the 800 MHz layout
has 1,988 hold-repair cells and 5,124 inverters (signoff-19), and its other
1.1 figures are in the first table.

Timing and power that touch the SRAMs are estimates, because the SRAM views
are typical only. The slice is one flat level, so there is no flat timing
across a hierarchy to run.

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | `3dd89fe` | signoff-06 | the slice signed off at every target of the specification, with its hand-off views |
| 1.1 | `9a0b842` | signoff-09 (figures of signoff-08) | the monitor corridor on M4 alone and the north-west rows placed, scan chains ordered after the clock tree, hold repair with delay cells, 62 more clock gates in the RTL, flop size and threshold recovery in the ECO, logic power 7.75 mW against 8.73; the inverter target open |
| 1.2 | `30a9747` | 800 MHz: signoff-11 (figures of signoff-08); 900 MHz: signoff-12 (figures of signoff-10) | the 900 MHz grade beside the 800 MHz one from the same RTL and abstract (`GRADE=900`, `signoff/lmf_900.toml`); both grades signed off from one commit; the 800 MHz layout unchanged byte for byte; the inverter target open in both |
| 1.3 | `f00a14b` | recorded: signoff-19 (800 MHz), signoff-21 (900 MHz); `--release` from one clean clone: `lmf_eco1` signoff-22, `lmf_900_eco1` signoff-23, `lmf` signoff-24, `lmf_900` signoff-25, all SIGNOFF PASS | ECO 1: MIN_LENGTH at register index 9 on both grades' released databases (`ECO=1`, `signoff/lmf_eco1.toml`, `signoff/lmf_900_eco1.toml`); 1.2 layouts unchanged byte for byte; abstract unchanged; new Liberty views in `views/eco1/`; the first ECO layouts (signoff-13 to signoff-18, at `8986b00`) are superseded |

Open, estimated or unchecked:

- Release 1.3 signs off both grades after ECO 1 and, unchanged, without
  it. The ECO's own proof from reset (below) and the listed inverter row
  stay open.
- The commits before 1.3 predate the two ECO limits files, so beside today's
  lock they fail `signoff lock` on those files.
- The proof from reset that the ECO RTL equals the 1.2 RTL when index 9 is
  never accessed (`make equiv-eco1`) ends without a verdict, listed in
  `signoff/pending`. Without that environment it finds the index 9
  difference. The locked testbench on the ECO RTL gives the 1.2 logs in
  every run but the index 9 read (`runs/bench-eco1.rst`).
- Two `clk` scan chains are 1,105 flops long after ECO 1, against 1,097 to
  1,098, so a full shift takes 7 more cycles.
- The ECO stage's router session read `scan_out[9]` of the released
  900 MHz layout at +9.5 ps where sign-off read +137.0 ps, with a different
  port reference register; the cause was not traced (`runs/eco1-02.rst`).
  Sign-off counts 4 cells removed at 900 MHz where a name comparison of its
  start and final netlists finds one besides fill (`runs/signoff-21.rst`).

- The commits of releases 1.0 and 1.1 predate the 900 MHz limits, so beside
  today's lock they fail `signoff lock` on that one missing file, and
  `make signoff` on them ends in SIGNOFF FAIL. Release 1.2 signs off both
  grades instead.

- 5,109 inverters (5,321 at 900 MHz) stand behind flip-flop outputs
  against the 1.1 target of 1,500. The kit's scan flip-flops have no true output, 3,976 registers are
  read in both polarities, and folding the inversion into the data logic
  closed neither equivalence proof (`runs/polarity-01.rst`). The target is
  not pursued further. `make check-recovery` prints FAIL on it and ends
  OPEN, with status 0 because the miss is listed in `signoff/pending`.
- The proof against the 1.0 RTL (`make equiv-rtl10`) compares from reset
  at the ports with `scan_en` at 0. It does not pair registers by name: the
  1.0 fetch table reads x in states that reset never reaches, and unit by
  unit an added clock gate has no partner in the 1.0 design, so a paired
  proof of a gated unit did not close (`tools/README.rst`).
- Hold at FF is +8.4 ps against the 1.1 goal of +8 ps at 800 MHz (+10.5 ps
  at 900 MHz), and the worst switching output of the four-copy trial is
  305.1 of 320 ps at SS at 800 MHz (248.6 ps at 900 MHz).
- At 900 MHz setup at SS is +24.1 ps and the four-copy trial's match
  stream +24.5 ps, close to the flow's aim of +20 ps. The testbench's DRAM
  model counts its delay in cycles, so the 900 MHz workload run stands for
  a shorter round trip in time than the card's; the sustained candidate
  rate at the card's round trip comes from the plan's sizing (one every
  13.4 cycles), not from a simulation.
- The 900 MHz netlist is proved equal to the RTL, and the RTL to the 1.0
  RTL through the 800 MHz netlist (`make equiv-rtl10`); `make equiv-rtl10
  GRADE=900` is not part of CI.
- The SRAM views are typical only, so SRAM power, IR drop and every timing
  path through an SRAM are estimates.
- 299 (800 MHz) and 307 (900 MHz) of 55,613 RTL compare points (the
  anchor's check value) rest on 20,000 random cycles; the rest is proved.
- The DRC deck ran on 105 of the die's 522 windows, the command's sample,
  with the SRAMs as black boxes, and the GDS holds them as empty cells.
- Mutants 93 and 96 of the run's draw survive in both grades
  (`runs/signoff-08.rst`, `runs/signoff-10.rst`), and 2 lines and 3
  branches of the RTL are not reached.
- The cell count is 62,668 synthesized against the specification's 50,000,
  at the smallest accepted fetch table (plan, section Cell count).
- The views' shift SDC counts budgets from flip-flops outside the clock
  gates, because plain OpenSTA leaves those behind the gates untimed in mode
  shift. Their offset from the mean at SS is 1.5 ps (`clk`) and 0.5 ps
  (`clk_reg`) on the layout of signoff-08.
- The bench's `held_entry` case is timed to the dense run's read latency.
- The monitor's own 5 mA drop is a hand calculation (plan, section Monitor
  supply), the slice's drop at the keep-out's M8 straps takes one V8 cut's
  resistance for each branch of sign-off's analysis (an upper bound), and the coupling of the monitor wires to the slice wires that
  cross the corridor is an estimate from the extraction rules.
- The four-copy trial places its card clock at the midpoint of the views'
  clock arcs and merges no GDS, so no DRC or LVS of the trial top ran.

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
| `make ci` | the test command that CI runs (`.ci/run`): model tests; sign-off lock, design, bench, coverage and mutants; synthesis and its equivalence proof against the fixed RTL; placement; the floorplan and scan check; equivalence of the placed netlist; `signoff --early` on the placed DEF; the withdrawn-shape check; the ECO configurations' lock checks and the patched testbench on the ECO copy's RTL; then the 900 MHz grade's lock check, placement and `signoff --early`. About 15 minutes. |
| `make model` | the two Murphi models of the cache protocol and pipeline (outside CI) |
| `make synth`, `make place`, `make route`, `make final` | the layout stages; each stage's database and DEF stay in `build/flow`; `make final` ends with the clock ECO and copies its DEF, netlist and GDS to `build/flow/results` |
| `make eco` | the clock ECO on the routed database alone: resizes slow tree buffers ahead of late port registers, turns cells to slower thresholds where setup slack allows, buffers outputs over the output slew aim, pads hold to the flow's margin, and fails if a port register is late or an output slow |
| `make views`, `make check-views` | the hand-off views in `build/flow/views` (abstract with the keep-out and corridor holes and the monitor's M8 supply pins, Liberty and SPEF at SS, TT and FF, netlist, GDS, an SDC per mode that stands alone, scan chain description) and their check |
| `make views-commit` | copies the built abstract and Liberty views into `views/`, which sign-off holds to the rebuilt ones |
| `make four-copy` | the four-copy trial of the views at a card top (outside CI, about half a minute): routes four copies with their monitors and times every port path at SS, TT and FF |
| `make xcheck`, `make scan-shift`, `make slvt-share`, `make check-final`, `make check-recovery` | the project's own checks that sign-off does not make |
| `make bench-entries32` | the testbench's pace case with the slice at 32 fetch entries (outside CI and sign-off, which run the default of 16); `SOURCE_ROOT=` runs it on the frozen RTL |
| `make check-handoff-sdc`, `make port-timing` | the views' SDC against the project's own in plain OpenSTA sessions at SS (part of `make check-views`); clock insertion delay and worst port slack at SS, TT and FF in `build/flow/reports/port_timing` |
| `GRADE=900` | on any command below, builds, checks and signs off the 900 MHz grade in `build/grade900` with `signoff/lmf_900.toml`; without it the 800 MHz grade in `build/flow` |
| `ECO=1` | on any command below, the grade's layout after ECO 1 (in `build/eco1` or `build/grade900/eco1`), its views and own checks, the patched copy's RTL and `signoff/lmf_eco1.toml` or `signoff/lmf_900_eco1.toml`; the released layout is built first as the ECO's start |
| `make eco-copy`, `make eco1`, `make equiv-eco1` | the patched copy of the RTL, model, testbench and cases in `build/eco1/copy`; the released layout and the ECO stage on it; the proof from reset that the ECO RTL equals the fixed RTL when index 9 is never accessed (ends without a verdict, see the open list) |
| `make grade-paths`, `make keepout-drop` | setup paths of a layout by class, unit, threshold and wire at SS from a sign-off run's parasitics; the supply drop at the keep-out's M8 straps from a sign-off run's IR analysis |
| `make signoff` | rebuilds to GDS, runs the whole `signoff run signoff/lmf.toml -j 8`, then the own checks and the views check; fails if any fails. `make signoff SIGNOFF_ARGS=--record` also writes `runs/signoff.csv`. About 40 minutes from an empty build folder (signoff-08). Add `--release` for the release bars. |

`build/` may be a link to a cache folder; CI starts with it empty.

## Documents

- `doc/plan.rst`: the specification, floorplan and clocking, with the derived sizes and margins.
- `doc/interface.rst`: ports and registers, fully enough to verify from.
- `doc/design_review.rst`: the review findings and the test or check that covers each.
- `doc/integration.rst`: notes for the card's top.
- `views/`: the released abstract of both grades and the Liberty views of each (`lmf_CORNER.lib` at 800 MHz, `lmf_900_CORNER.lib` at 900 MHz), generated by `make views` and held to the rebuilt ones at sign-off; `views/eco1/` the Liberty views of both grades after ECO 1, from `make views ECO=1`.
- `rtl/`: the RTL as frozen. `fixes/`: the fixes of release 1.4 as patches, which make applies to a copy in `build/fixed`; both grades are synthesized and laid out from that copy, and `design.json` lists its files.
- `eco/`: ECO 1 as patches to a copy of the frozen sources and the fixes, its new bench cases, the netlist edits, the scan and clock hookup of its flops, and the tap finder.
- `tools/README.rst`: the tools, their versions and steps, and the own checks seen to fail.
- `runs/README.rst`: the table of layout runs and their records; `runs/signoff.csv` the recorded sign-off figures.
