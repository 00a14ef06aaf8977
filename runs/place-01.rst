place-01: first placement of the full netlist
=============================================

The first run placed the synthesized netlist of 58,670 instances (15,749
flops, 22 SRAMs) on the outline that the floorplan derives for 52%
utilization, a die of 280.4 x 175.2 um. The run went from the floorplan to
detailed placement in 90 s on four threads. The scan flops were swapped in,
the 17 chains were stitched (979 to 980 flops on ``clk``, 81 on ``clk_reg``),
and ``scan_en`` was buffered as a tree of 623 leaf and 53 branch buffers.

The placement stage of the flow only repairs slew and capacitance, so this run
shows the netlist as placed, without timing repair::

    corner slow
    setup_wns_ps -429.4
    setup_tns_ps -30520.5
    235 failing ends in 4 classes
    u_regs   u_regs        33  -5279.5  -429.4  u_regs.g_counter[7].count[9] -> u_regs.g_counter[7].count[31]
    u_cache  u_cache      192 -24918.4  -189.8  u_cache.u_slot0.read_register[129] -> u_cache.cand_start[127]
    u_scorer u_scorer       1    -78.6   -78.6  u_scorer.header_anchor[1] -> u_scorer.test_arrived
    u_regs   u_cache SRAM   9   -244.1   -58.7  u_regs.mask[7] -> u_cache.u_slot3.u_way1.u_macro/ce_in

Cause
-----

The worst path is a 32-bit event counter of the register block. Its bits 0 to
8 and 24 to 31 were placed at y = 73 to 75 um and bits 9 to 23 at y = 80 to
83 um, on both sides of the monitor corridor (y = 75.6 to 79.6 um, from the
west edge to the keep-out). The corridor is blocked on M1 to M7, so with the
keep-out it forms a wall from x = 0 to x = 106 um. The placer does not see
the wall, because it counts wire length as if the corridor were open. Wires
across it are estimated around the keep-out's east end, which is up to
160 um for cells that are 6 um apart, and the repair of slew put chains of
buffers on them.

The west third of the core is in effect two areas. Below the corridor, cells
reach the rest of the die freely to the east. Above it, slot 0's four SRAMs
and the free rows west of them reach the rest of the die only north of the
keep-out, between y = 99.6 um and the tag SRAM. In this run 925 cells of the
register block and 1,033 cells of the bucket cache sat in that north-west
pocket beside 273 cells of slot 0.

The second class is a long path in the RTL: slot 0's read register goes
through about 30 levels (way select, compare, a carry chain) to the candidate
start, with about 1 ns of logic before any wire.

Result
------

The checks of the floorplan passed once the check read supply straps as
special wires with flush ends (see below). The equivalence check of the placed
netlist passed in 22 s.

The floorplan check first failed on its own parser::

    FAIL keepout supply wiring: 2 M1 to M7 shapes inside, first [('M7', (101088, 99457, 101632, 170489))]
    FAIL corridor supply wiring: 8 M1 to M7 shapes inside, first [('M7', (79488, 79400, 80032, 170489))]

The check widened each supply wire by half its width at the ends too. Special
wires in DEF end flush with their points, and the database shows the M7 strap
ending at y = 79.672 um, above the corridor's top edge at 79.6 um. The check
now widens special wires across their direction only.
