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

![Placed slice](runs/placed.png)

The picture shows the placed slice (run place-07): the cache SRAMs in a band
along the north edge, the tag SRAM over the monitor keep-out, the corridor
from the keep-out to the west edge, and the return buffer and lookahead by
the scorer in the east.

**Status: not signed off.** The slice is placed; clock tree, routing and a
whole sign-off run are open. See [Open items](#open-items).

## Targets and results

Figures come from commit `HEAD` of this file's last change unless the row
names another run. Timing before the clock tree uses ideal clocks and
placement-estimated wires, so it is an estimate of the signed-off figure.

| Target | Specification | Result | Source |
|---|---|---|---|
| Core clock | 1,250 ps, setup uncertainty 40 ps, hold 8 ps, 5% OCV | WNS +60.2 ps, TNS 0 at SS after placement (estimate) | runs/README.rst, place-07 |
| Hold (FF) | no violation | -5.2 ps after placement, before hold repair | place-07 |
| Port budgets | AXI 560 ps, input 500 ps, match 440 ps, register 5 ns on `clk_reg` | in the constraints; held by `signoff --early` | `make early` |
| Throughput | 8 bytes per cycle | 8.00 bytes per cycle (workload run) | bench, `FIGURE bytes_per_cycle` |
| Cache-hit latency | at most 8 cycles to AR | 8 cycles (latency run) | bench, `FIGURE hit_latency_cycles` |
| SLVT share | at most 35% of cells | 3.9% synthesized, 9.3% placed | `make slvt-share` |
| Starting utilization | 52% | 52% outline; 55.4% placed with scan, taps and repair | floorplan, place-07 |
| Cells | about 50,000 | 58,384 at synthesis with FETCH_ENTRIES 16 | `make synth` |
| Static IR drop | at most 3% per rail | not measured yet | open |
| SRAM count | 14 to 22 | 22 | netlist |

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
equivalence tools, which `tools/` names and describes (`tools/README.rst`).

| Command | Result |
|---|---|
| `make ci` | the test command that CI runs: model tests, sign-off lock, design and bench, synthesis and its equivalence proof, placement, floorplan and scan check, equivalence of the placed netlist, `signoff --early`, withdrawn-shape check |
| `make model` | the two Murphi models of the cache protocol and pipeline (outside CI) |
| `make synth`, `make place`, `make route`, `make final` | the layout stages; each stage's database and DEF stay in `build/flow` |
| `make xcheck`, `make scan-shift`, `make slvt-share` | the project's own checks that sign-off does not make |
| `make signoff` | the whole `signoff run signoff/lmf.toml` |

`build/` may be a link to a cache folder; CI starts with it empty.

## Documents

- `doc/plan.rst`: the specification, floorplan and clocking, with the derived sizes and margins.
- `doc/interface.rst`: ports and registers, fully enough to verify from.
- `doc/design_review.rst`: the review findings and the test or check that covers each.
- `doc/integration.rst`: notes for the card's top.
- `runs/README.rst`: the table of layout runs and their records.

## Open items

- The bench fails its latency, misses and history runs on cache faults
  (anchors dropped for lack of write-buffer credit at sparse traffic, replays
  starved under dense anchors, victims written back to the wrong bucket);
  these are listed in `signoff/pending`.
- Clock tree, routing, final views and a whole sign-off run are not done.
- The cell count is 17% over the planned 50,000 at the smallest accepted
  FETCH_ENTRIES (16).
