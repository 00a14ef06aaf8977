cts-01: SRAM clocks on the register tree
========================================

The tree builder gives SRAMs a tree of their own, which clocks them well ahead
of the registers that take their read data. In this flow the 22 SRAM clock
pins (``clk``, and ``wclk`` with ``rclk`` on the lookahead banks) are taken off
the clock net before the tree is built (``flow/pre_cts.tcl``). After the tree,
each SRAM gets a ``BUFx12f`` at its clock pin, and the buffer is fed from the
net of the tree that brings the SRAM's clock closest to the mean arrival at its
read registers (``flow/sram_clocks.tcl``). Clock wires are priced as M5 during
the tree step, not at the platform's average.

The tree itself, on the netlist of place-07::

    [INFO CTS-0010]  Clock net "clk" has 17200 sinks.
    [INFO CTS-0901]  Latency 390.0 - 418.2 ps, skew 28.2 ps, largest slew at a register 45.2 ps, wire 59094 um
    [INFO CTS-0010]  Clock net "clk_reg" has 81 sinks.
    [INFO CTS-0901]  Latency 305.6 - 306.9 ps, skew 1.3 ps, largest slew at a register 35.7 ps, wire 704 um

Three ways of choosing the SRAM's place on the tree were tried:

========================================  ============================  ============
Choice                                    SRAM against read registers   Hold buffers
========================================  ============================  ============
leaf of the read registers, else the      down to -248 ps               8,361
nearest clock net
parent of the nearest leaf, buffer at     -4 to +151 ps                 8,808
the clock pin
tree net chosen by timing, buffer at      -67 to +23 ps                 8,389
the clock pin
========================================  ============================  ============

The read registers of every SRAM sit behind a clock gate (the slots' read
gates and the scorer's capture gates), so an SRAM can't share their leaf
without changing its function. The first try then fell back on the nearest
clock net of any kind, so some SRAMs hung on trunks of the tree and some on
another SRAM's buffer. In the second, the clock pins at the north end of the
upper SRAMs lay far from every leaf, and nine SRAMs shared one parent net,
so they arrived up to 151 ps late. The third tries the eight nets of the SRAM's own branch nearest to its
pin that arrive early enough, times each, and keeps the closest. This is the
flow's choice. Per SRAM, ``reports/.../sram_clocks.rpt`` lists the net and
both arrivals.

After the tree the constraints are read again with ``clock_tree_built`` set,
so that port budgets count from the mean register arrival, and setup and hold
are repaired at both corners with a hold margin of 10 ps::

    worst slack max 16.83
    worst slack min 10.00

Most hold buffers go on scan paths, where a flop's output runs straight to the
next flop's scan input. The shift paths keep their hold check in functional
mode as well, so they are repaired here.

In final-01, with the rows north of the corridor left without cells, the
SRAMs are clocked between 49 ps ahead of and 52 ps behind their read
registers. The widest offsets are at the lookahead banks, whose read
registers sit behind the scorer's capture gates. The repair after the tree ended at +64.5 ps setup
and +10.0 ps hold, with 7,025 hold buffers.
