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

The RTL in `rtl/` is the frozen RTL of release 1.2. Release 1.4 fixes two
faults of its scorer with a patch in `fixes/`, which make applies to a copy
in `build/fixed`; both grades are synthesized and laid out from that copy.

![Routed slice](doc/layout.png)

The routed 800 MHz slice of release 1.4 (run layout-14) without its signal
wires (`make picture PICTURE_DEF=build/flow/results/6_final.def
PICTURE_PNG=doc/layout.png PICTURE_WIRES=0`): the cache SRAMs in a band
along the north edge with the tag SRAM over the monitor keep-out, the
monitor corridor along the keep-out's south side, the return buffer and
lookahead by the scorer in the east.

## Targets and results

Release 1.4 lays out both grades anew from the fixed RTL, with the
keep-out centred one third of the die's width from the west edge, and
applies ECO 1 (the register MIN_LENGTH) to each of them as before. The
figures below come from the whole sign-off runs signoff-28 (`lmf`,
800 MHz), signoff-29 (`lmf_900`), signoff-32 (`lmf_eco1`, 800 MHz after
ECO 1) and signoff-33 (`lmf_900_eco1`), each with `--record`, in a clean
clone of the project at the commits that their records name, and from
`runs/signoff.csv`. All four ended in SIGNOFF PASS.

| Target | Specification (800 / 900 MHz) | 800 MHz (signoff-28) | 900 MHz (signoff-29) | 800 MHz after ECO 1 (signoff-32) | 900 MHz after ECO 1 (signoff-33) | Source |
|---|---|---|---|---|---|---|
| Setup WNS, func, 5% OCV, 40 ps uncertainty | slack >= 0 at 1,250 / 1,111 ps | SS +93.9, TT +266.2, FF +360.3 ps | SS +25.5, TT +195.7, FF +288.0 ps | SS +90.2, TT +265.5, FF +359.7 ps | SS +25.5, TT +196.9, FF +287.6 ps | slack |
| Setup WNS, shift | slack >= 0 at 10 ns | SS +109.2, TT +473.0, FF +684.6 ps | SS +224.7, TT +517.2, FF +675.9 ps | SS +90.2, TT +460.2, FF +671.4 ps | SS +131.2, TT +476.9, FF +671.4 ps | slack |
| TNS, setup and hold, both modes, every corner | 0 | 0 | 0 | 0 | 0 | slack |
| Hold, 8 ps uncertainty | slack >= 0 | SS +28.1, TT +16.8, FF +8.4 ps | SS +21.8, TT +16.1, FF +9.3 ps | SS +38.4, TT +23.5, FF +10.4 ps | SS +29.9, TT +21.8, FF +11.9 ps | slack |
| Port budgets | AXI 560 / 498 ps, input 500 / 445 ps, match 440 / 392 ps, register 5 ns on `clk_reg` | held | held | held | held | sdc, constrained, slack |
| Port skew at port registers | at most 62.5 / 55.5 ps | 34.0 ps at SS | 39.0 ps at SS | 34.0 ps at SS | 38.9 ps at SS | clocks |
| Clock skew, latency, slew | slew at most 60 ps | 87.2, 320.3 (SS), 27.5 ps | 120.3, 329.5 (SS), 27.9 ps | 87.2, 320.4 (SS), 39.8 ps | 129.4, 329.6 (SS), 48.8 ps | clocks |
| DRC | no class beyond a stock block's | 0 judged markers (105 of 522 windows sampled) | 0 judged markers | 0 judged markers | 0 judged markers | drc |
| LVS | clean | pass | pass | pass | pass | lvs |
| Static IR drop, SS | at most 3% per rail (18.9 mV), SRAM power scaled by 900/800 at 900 MHz | 1.68% (10.6 mV), estimate | 1.88% (11.9 mV), estimate | 1.68% (10.6 mV), estimate | 1.88% (11.9 mV), estimate | ir |
| Power, workload, SS | | 131.1 mW, SRAMs 123.4, logic 7.70, estimate | 147.0 mW, SRAMs 138.4, logic 8.60, estimate | 131.2 mW, SRAMs 123.4, logic 7.72, estimate | 147.1 mW, SRAMs 138.4, logic 8.62, estimate | power, goals |
| SLVT share | at most 35% of cells | 2.6% (of 75,324) | 3.7% (of 76,538) | 2.6% (of 75,458) | 3.8% (of 76,674) | `make slvt-share` |
| Utilization | 52% at the start | 56.7% final | 56.9% final | 56.7% final | 57.0% final | `make check-final` |
| Outline | 1.6:1, fixed at RTL freeze | die 50,655 um2, unchanged | the same die | the same die | the same die | goals, frozen |
| Monitor keep-out | 24 x 24 um, centred one third of the width from the west edge at mid-height | x 82.896 to 106.896 um, y 76.965 to 100.965 um, centre (94.896, 88.965) | the same | the same | the same | `make check-final`, `make check-views` |
| Cells | about 50,000 | 62,330 synthesized, 75,324 placed | 62,775 synthesized, 76,538 placed | 63,308 synthesized, 75,458 placed | 62,956 synthesized, 76,674 placed | size, placement |
| Throughput | 8 bytes per cycle | 8.00 (workload run, RTL and netlist) | 8.00, bench at 1.111 ns | 8.00 | 8.00 | bench, gatesim |
| Cache-hit latency | at most 8 cycles to AR | 8 | 8 | 8 | 8 | bench, gatesim |
| Candidate rate | entries over the DRAM round trip | one every 12.12 cycles at 16 entries in the pace case (plan 11.88), 6.09 at 32 (plan 5.94, open) | the same RTL | the same | the same | bench `fetch_pace`, `make bench-entries32` |
| Equivalence | final netlist equals synthesis and RTL | proved equal to synthesis; equal to the RTL but for 303 of 55,622 compare points that rest on 20,000 random cycles | the same, 311 points on random cycles | the ECO netlist proved equal to the copy's synthesis; 300 of 55,664 points on random cycles | the ECO netlist proved equal to the copy's synthesis; 303 of 55,664 points on random cycles | equiv, rtl |
| Coverage | 90% of lines and branches | 99.7% lines, 99.3% branches | the same RTL | 99.7% lines, 99.3% branches | 99.7% lines, 99.3% branches | coverage |
| Mutants | 85% of all, 70% of control | 100% of all, 90% of control (93 and 96 survive) | 100% of all, 90% of control | 100% of all, 90% of control | 100% of all, 90% of control | mutants |
| Scan | 16 chains on `clk`, 1 on `clk_reg` | 17 of 17 chains shift as the description says (17,644 flops) | 17 of 17 chains pass | 17 of 17 chains pass (17,658 flops) | 17 of 17 chains pass | `make scan-shift` |
| Reset X check | no unknown control output after reset | none | the same RTL | none, on the copy's RTL | none, on the copy's RTL | `make xcheck` |
| Withdrawn SRAM shape | named nowhere | no netlist, DEF or LEF names it | the same | the same | the same | `make check-withdrawn` |
| Hand-off views | one abstract with the keep-out hole, the corridor open on M4 and the monitor supply, Liberty per corner, SDC that stands alone | pass; one abstract for all four configurations | pass | pass | pass | `make check-views`, rebuilt |
| Four copies | all four slices take the abstract unchanged | every port path meets its budget at SS, TT and FF (worst +88.2 ps setup, +12.2 ps hold), monitor sites clear, 0 router violations | worst +8.2 ps setup, +15.2 ps hold | worst +87.9 ps setup, +15.2 ps hold | worst +7.8 ps setup, +18.7 ps hold | `make four-copy`, four-copy-09, four-copy-10 |

The release 1.1 goals (placed cells at most 82,000, cell area at most
13,250 um2, logic power at most 8.1 mW, setup at SS at least +84 ps at
800 MHz and +20 ps at 900 MHz, hold at least +8 ps) are sign-off goals of
each configuration, and pass in all four runs. `make check-recovery`
counts 1,731 hold-repair cells at 800 MHz, 1,999 at 900 MHz, 1,746 and
2,015 after ECO 1 (at most 2,500), 16.7 um2 of row-less core, and 5,158,
5,232, 5,168 and 5,242 inverters behind flip-flops against 1,500 (open,
below).

ECO 1's own goals, from the frozen check against each grade's 1.4 layout:

| Goal | 800 MHz (signoff-32) | 900 MHz (signoff-33) |
|---|---|---|
| Start cells moved: 0 | 0 | 0 |
| Cells removed, fill aside: at most 50 | 4 | 4 |
| Cells added, fill aside: at most 300 | 124 | 126 |
| Nets rerouted: at most 1,000 | 226 | 272 |
| Setup at SS, func: at least +84 / +20 ps | +90.2 ps | +25.5 ps |
| Hold, every corner: at least +8 ps | +10.4 ps (FF) | +11.9 ps (FF) |
| Port skew within the bound, flow's aim 45 ps | 34.0 ps | 38.9 ps |

The first ECO layouts of release 1.4 failed: signoff-30 on the setup goal
at 800 MHz (+69.0 ps), signoff-31 at 900 MHz on its function (the netlist
held two copies of the record-push net and the ECO replaced one) and on
its rerouted nets (2,355). `runs/eco1-03.rst` traces the causes and the
changes to the ECO stage.

Timing and power that touch the SRAMs are estimates, because the SRAM views
are typical only. The slice is one flat level, so there is no flat timing
across a hierarchy to run.

## Release 1.4

| Item | Fault | Fix | Test |
|---|---|---|---|
| Overrun test one beat early | the scorer dropped a window when beat a/8 + 512 could arrive before its read, not when it had been written | drop at a lag of 513, or 512 with a beat written in the read cycle; the second lookahead group, which can wait for the history port, is tested again against beat a/8 + 516 | bench `lookahead_edge` (input stopped at a/8 + 511, 512, 513) and `lookahead_wait` (history latencies 488 to 498); the first fails on the frozen RTL, the second on the fix without the second test |
| Scorer pace | one fetch entry in six cycles, so a 32-entry table drained at the scorer's pace | the history rows are read with the first two lookahead groups and the next entry loads during the third: one entry in four cycles | `make bench-entries32`: 213.4 cycles a turn on the frozen RTL (fails the limit of 200), 194.7 on the fixed RTL |
| Keep-out off its centre | centred on a third of the core width, 0.696 um east of the required spot | centred on a third of the die's width and half its height, off the site and row grids | `check_floorplan.py` derives the keep-out from the die (fault `keepout_position`); the four-copy trial checks the card's 24 um monitor site (14 obstructions on the 1.3 abstract) |

The RTL mends are `fixes/scorer.patch`; `rtl/` stays frozen. The run
records are `runs/layout-14.rst` (layouts), `runs/eco1-03.rst` (ECO 1 on
them), `runs/signoff-26.rst` to `runs/signoff-33.rst`,
`runs/four-copy-09.rst` and `runs/four-copy-10.rst`. The first 1.4
layouts, of the fix before the second group's test, were signed off at
800 MHz in signoff-27 and are superseded; so are the first ECO layouts of
signoff-30 and signoff-31.

## Releases

| Release | Commit | Run | What changed |
|---|---|---|---|
| 1.0 | `3dd89fe` | signoff-06 | the slice signed off at every target of the specification, with its hand-off views |
| 1.1 | `9a0b842` | signoff-09 (figures of signoff-08) | the monitor corridor on M4 alone and the north-west rows placed, scan chains ordered after the clock tree, hold repair with delay cells, 62 more clock gates in the RTL, flop size and threshold recovery in the ECO, logic power 7.75 mW against 8.73; the inverter target open |
| 1.2 | `30a9747` | 800 MHz: signoff-11 (figures of signoff-08); 900 MHz: signoff-12 (figures of signoff-10) | the 900 MHz grade beside the 800 MHz one from the same RTL and abstract (`GRADE=900`, `signoff/lmf_900.toml`); both grades signed off from one commit; the 800 MHz layout unchanged byte for byte; the inverter target open in both |
| 1.3 | `f00a14b` | recorded: signoff-19 (800 MHz), signoff-21 (900 MHz); `--release` from one clean clone: `lmf_eco1` signoff-22, `lmf_900_eco1` signoff-23, `lmf` signoff-24, `lmf_900` signoff-25, all SIGNOFF PASS | ECO 1: MIN_LENGTH at register index 9 on both grades' released databases (`ECO=1`, `signoff/lmf_eco1.toml`, `signoff/lmf_900_eco1.toml`); 1.2 layouts unchanged byte for byte; abstract unchanged; new Liberty views in `views/eco1/`; the first ECO layouts (signoff-13 to signoff-18, at `8986b00`) are superseded |
| 1.4 | `65aa21f` (the layouts of `e602f86` with the clock ECO's hold margin of 13 ps, ECO 1 of `736e411`) | recorded: `lmf` signoff-28, `lmf_900` signoff-29, `lmf_eco1` signoff-32, `lmf_900_eco1` signoff-33; `--release` from one clean clone: `lmf_eco1` signoff-34 and `lmf_900_eco1` signoff-35 at `f96682b`, `lmf` signoff-37 and `lmf_900` signoff-38 at `65aa21f`, all SIGNOFF PASS (signoff-36, a first `lmf` release run, failed on two faults that stale built views hid) | the scorer's overrun test at the read edge and its pace of one entry in four cycles (`fixes/`), the keep-out centred on one third of the die's width; both grades laid out anew and ECO 1 applied to each; abstract with the moved hole; the first 1.4 layouts (signoff-26, signoff-27) and the first ECO layouts (signoff-30, signoff-31) superseded |

Open, estimated or unchecked:

- The released layouts of the release runs and of ECO 1 differ from
  those of signoff-28 and signoff-29: the clock ECO of the released
  layouts reads the ECO's hold margin, raised from 10 to 13 ps for ECO 1,
  and ran again in the release clone. At 800 MHz they have 75,338 placed
  cells (75,324) and hold at FF +10.4 ps (+8.4); at 900 MHz 76,552 and
  +11.9 ps (+9.3); setup is unchanged (signoff-37, signoff-38). The
  800 and 900 MHz columns above give signoff-28 and signoff-29, and the
  base four-copy figures four-copy-09, on the earlier layouts; the
  release runs found every recorded figure within those records.
- At 32 fetch entries the pace case turns the table in 194.7 cycles, one
  fetch every 6.09 cycles against the plan's 5.94 (listed in
  `signoff/pending`). The scorer no longer sets the rate, since 16 entries
  turn in 193.9 cycles; the rest is the wait from allocation to AR and the
  case's anchor spacing. The frozen RTL turned 16 entries in 190.0 cycles,
  so the fixed scorer, which frees an entry one cycle later, gives one
  fetch every 12.12 cycles at 16 entries against the plan's 11.9.
- The proof from reset that the ECO RTL equals the fixed RTL when index 9
  is never accessed (`make equiv-eco1`) ends without a verdict, listed in
  `signoff/pending`. Without that environment it finds the index 9
  difference.
- The proof against the 1.0 RTL (`make equiv-rtl10`) holds for the frozen
  RTL only, because the scorer fixes change its cycle behaviour on
  purpose. It last ran at `f00a14b` (release 1.3) and is no longer in CI.
- The commits before 1.3 predate the two ECO limits files, and those of
  releases 1.0 and 1.1 the 900 MHz limits, so beside today's lock they fail
  `signoff lock` on those files.
- 5,158 inverters (5,232 at 900 MHz) stand behind flip-flop outputs
  against the 1.1 target of 1,500. The kit's scan flip-flops have no true
  output, 3,976 registers are read in both polarities, and folding the
  inversion into the data logic closed neither equivalence proof
  (`runs/polarity-01.rst`). The target is not pursued further. `make
  check-recovery` prints FAIL on it and ends OPEN, with status 0 because
  the miss is listed in `signoff/pending`.
- Hold at FF is +10.4 ps at 800 MHz against the 1.1 goal of +8 ps
  (+8.4 ps in signoff-28), and the 900 MHz four-copy trial's worst setup
  is +8.2 ps (+7.8 ps after ECO 1;
  +24.6 ps in release 1.3).
- The testbench's DRAM model counts its delay in cycles, so the 900 MHz
  workload run stands for a shorter round trip in time than the card's.
- The SRAM views are typical only, so SRAM power, IR drop and every timing
  path through an SRAM are estimates.
- 303 of 55,622 RTL compare points (the anchor's check value) rest on
  20,000 random cycles at 800 MHz; the rest is proved.
- The DRC deck ran on 105 of the die's 522 windows, the command's sample,
  with the SRAMs as black boxes, and the GDS holds them as empty cells.
- Mutants 93 and 96 of the run's draw survive (signoff-28), and 2 lines and
  3 branches of the RTL are not reached.
- The cell count is 62,330 synthesized against the specification's 50,000,
  at the smallest accepted fetch table (plan, section Cell count).
- The views' shift SDC counts budgets from flip-flops outside the clock
  gates, because plain OpenSTA leaves those behind the gates untimed in mode
  shift.
- The bench's `held_entry` case is timed to the dense run's read latency.
- The monitor's own 5 mA drop is a hand calculation (plan, section Monitor
  supply), the slice's drop at the keep-out's M8 straps takes one V8 cut's
  resistance for each branch of sign-off's analysis (an upper bound), and
  the coupling of the monitor wires to the slice wires that cross the
  corridor is an estimate from the extraction rules.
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
