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

The picture shows the routed slice without its signal wires: the cache SRAMs
in a band along the north edge with the tag SRAM over the monitor keep-out,
the return buffer and lookahead by the scorer in the east, and the rows north
of the corridor wall in the north-west left empty (`runs/route-08.rst`).

**Status: not signed off.** The whole sign-off run on the final layout passes
26 checks and fails clocks (port skew) and structure (reserved record bits,
since listed); see the open items below. The RTL is
frozen at commit `b55bab6`, with one later change (eight write-buffer
entries, commit `8f0c52c`) whose reason, a gate-level run that dropped an
anchor, is in its commit.

## Targets and results

Figures come from the whole `signoff run signoff/lmf.toml` (run signoff-02,
recorded in `runs/signoff.csv`, record `runs/signoff-02.rst`) on the layout
that `make final` built from an empty build folder with the RTL and flow of
commit `bb1a68c`, unless the row names another source.

| Target | Specification | Result | Source |
|---|---|---|---|
| Setup, func, SS, 5% OCV, 40 ps uncertainty | slack >= 0 at 1,250 ps | +90.5 ps (TT +275.1, FF +361.4) | slack |
| Setup, shift, SS | slack >= 0 at 10 ns | +326.4 ps | slack |
| Hold, FF, 8 ps uncertainty | slack >= 0 | +5.8 ps (func and shift) | slack |
| TNS, every mode and corner | 0 | 0 | slack |
| Port budgets | AXI 560 ps, input 500 ps, match 440 ps, register 5 ns on `clk_reg` | held | sdc, constrained |
| Port skew at port registers | at most 62.5 ps | **79.2 ps** (6 of 1,368 registers over) | clocks, open |
| Clock skew, latency, slew | | 103.7 ps, 323.1 ps, 34.6 ps | clocks |
| DRC | no class beyond a stock block's | 0 judged markers | drc |
| LVS | clean | pass | lvs |
| Static IR drop, SS | at most 3% per rail (18.9 mV) | 1.68% (10.6 mV), estimate | ir |
| Power | | 132.3 mW, of which SRAMs 123.6 mW, estimate | power |
| SLVT share | at most 35% of cells | 3.3% of the final netlist | `make slvt-share` |
| Utilization | 52% at the start | 51.9% at the start, 58.6% final | `make check-final` |
| Cells | about 50,000 | 64,175 synthesized (FETCH_ENTRIES 16), 88,190 placed with scan, tree, hold buffers and taps | size, placement |
| Throughput | 8 bytes per cycle | 8.00 (workload run, on the RTL and both netlists) | bench, gatesim |
| Cache-hit latency | at most 8 cycles to AR | 8 | bench, gatesim |
| Equivalence | final netlist equals synthesis and RTL | proved | equiv, rtl |
| Coverage | 90% of lines and branches | 99.5% lines, 98.9% branches | coverage |
| Mutants | 26 of 30, 14 of 20 | 27 of 30, 15 of 20 | mutants |
| Scan | 16 chains on `clk`, 1 on `clk_reg` | 1,097 to 1,098 flops, and 81; every chain shifts | `make scan-shift` |
| Reset X check | no unknown control output after reset | none | `make xcheck` |
| Withdrawn SRAM shape | named nowhere | no netlist, DEF or LEF names it | `make check-withdrawn` |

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
| `make ci` | the test command that CI runs (`.ci/run`): model tests; sign-off lock, design, bench, coverage and mutants; synthesis and its equivalence proof; placement; the floorplan and scan check; equivalence of the placed netlist; `signoff --early` on the placed DEF; the withdrawn-shape check. About 14 minutes. |
| `make model` | the two Murphi models of the cache protocol and pipeline (outside CI) |
| `make synth`, `make place`, `make route`, `make final` | the layout stages; each stage's database and DEF stay in `build/flow` |
| `make xcheck`, `make scan-shift`, `make slvt-share`, `make check-final` | the project's own checks that sign-off does not make |
| `make signoff` | rebuilds to GDS, runs the whole `signoff run signoff/lmf.toml`, then the own checks |

`build/` may be a link to a cache folder; CI starts with it empty.

## Documents

- `doc/plan.rst`: the specification, floorplan and clocking, with the derived sizes and margins.
- `doc/interface.rst`: ports and registers, fully enough to verify from.
- `doc/design_review.rst`: the review findings and the test or check that covers each.
- `doc/integration.rst`: notes for the card's top.
- `runs/README.rst`: the table of layout runs and their records; `runs/signoff.csv` the recorded sign-off figures.

## Open items

- Port skew (`signoff/pending`): 6 of the 1,368 port registers, input-stream
  registers on the west edge, are clocked 79 ps from the mean arrival, over
  the 62.5 ps that the clocks check allows at ports. The next step is an ECO
  on the routed database that moves those registers' clock pins to earlier
  leaves.
- The structure check failed in signoff-02 on the reserved record bits
  127 to 87, which are constant by the interface; they are now listed with
  their reason, and the next whole run will show whether that clears it.
- `make signoff` has not yet been run whole from a clean checkout; signoff-02
  comes from `make final` and a separate whole run at the same commit.
- The cell count is 28% over the planned 50,000 at the smallest accepted
  FETCH_ENTRIES (16). The flops have only a QN output, so storage takes an
  inverter a bit, and the cache's queues and forwarding take 33,000 cells.
- The hand-off views (LEF with the keep-out and corridor as holes, Liberty
  per corner, the timing abstract) are not yet written. The flow's final
  report drops the keep-out and corridor routing blockages from the DEF, so
  the abstract must add them back.
- Eight mutants survive (listed in the mutants report); the bars are met.
