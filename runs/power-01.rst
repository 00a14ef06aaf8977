power-01: where the logic power of signoff-07 goes
===================================================

Sign-off's power check of run signoff-07 gives the power of every instance
at SS on the simulated workload, and the activity of every pin. The tables
below come from those two files and from a timing session at SS on the same
layout with sign-off's parasitics and constraints (``make power-tables
POWER_RUN=<the run's folder>``, scripts ``power_read.tcl`` and
``power_tables.py``). The clock group is every cell that the clock ports
reach through buffers and clock gates, and it adds up to sign-off's own
clock figure (2.233 mW).

===========  ========  ========  =========  =======  ========
Group        Cells     Internal  Switching  Leakage  Total
===========  ========  ========  =========  =======  ========
Clock        1,447     0.783     1.440      0.010    2.233 mW
Registers    17,641    3.398     0.209      0.088    3.695 mW
Logic        57,513    0.628     1.545      0.275    2.448 mW
Logic power  8.377 mW
===========  ========  ========  =========  =======  ========

Registers
---------

The clock pin decides a flop's power. A flop whose clock runs every cycle
draws 772 nW as an RVT SDFHx1, and one behind a clock gate draws 64 nW:

============  ==============  ========  ========  ======
Clock pin     Cell            Flops     Power     Each
============  ==============  ========  ========  ======
Free running  SDFHx1 RVT      2,466     1.903 mW  772 nW
Free running  SDFHx1 LVT      162       0.153 mW  942 nW
Free running  SDFHx4 SLVT 27  0.063 mW  2349 nW
Free running  others          445       0.439 mW
Gated         SDFHx1 RVT      13,422    0.853 mW  64 nW
Gated         SDFHx2 RVT      892       0.227 mW  255 nW
Gated         others          227       0.057 mW
============  ==============  ========  ========  ======

The 3,100 free-running flops draw 2.56 mW of the 3.70. Of them, 1,423
load under a condition (synthesis gives them an enable multiplexer) and
draw 1.08 mW while their data inputs toggle in under 3% of the cycles.
u_cache holds 1,616 free-running flops (1.29 mW); the largest banks are
``pending_bucket`` (320 bits, 0.24 mW) and ``fill_order`` (160, 0.12).

The flops that still sit in LVT or SLVT (391) or above x1 (1,538) all have
92 ps or more of setup slack at SS on both the data input and the output:

=======  =====  =========  =========  ==============
Cell     Flops  Worst D    Worst Q    Both >= 110 ps
=======  =====  =========  =========  ==============
x1 RVT   15888  +94.5 ps   +102.3 ps  15830
x1 LVT   187    +99.1 ps   +108.2 ps  184
x1 SLVT  28     +111.7 ps  +111.3 ps  28
x2 RVT   1015   +103.5 ps  +103.5 ps  989
x3 RVT   239    +105.2 ps  +109.7 ps  199
x4 RVT   108    +130.5 ps  +107.5 ps  104
x4 LVT   50     +128.1 ps  +105.0 ps  42
x4 SLVT  33     +177.8 ps  +108.5 ps  31
=======  =====  =========  =========  ==============

The threshold recovery of the ECO judged only the output, went by slack
alone and left these flops, because logic cells with more slack on the same
paths took it first. No step turns sizes back.

Clock tree
----------

By level from the clock port (level 1 is the root buffer). Slew is the worst
output slew at SS:

=======  ============  =====  =====  ========  =======  ======
Clock    Branch        Level  Cells  Power     Slew     Fanout
=======  ============  =====  =====  ========  =======  ======
clk      free          1-3    23     0.196 mW  48.3 ps  5.0
clk      free          4-5    159    0.233 mW  129 ps   1.3
clk      free          6      61     0.303 mW  75.0 ps  3.4
clk      free          7-8    257    1.187 mW  43.9 ps  12.5
clk      behind gates  5-9    927    0.312 mW  68.4 ps  16.5
clk_reg  all           1-4    20     0.003 mW  48.9 ps  5.0
=======  ============  =====  =====  ========  =======  ======

The 111 clock gates sit at levels 2 to 7 (2, 31, 45, 20 and 13 of them), so
they already branch off the trunk near its root. The free trunk (1.92 mW
with its gates' inputs) serves the 3,100 free-running flops and the 22
SRAMs, and the gates' own clock pins are 3% of its sinks, so pulling the
gates further up would save almost nothing. The slews above 60 ps are those
of the SRAM clock buffers and of the leaves that drive them, not of register
clock pins.

The tree builder aims its leaves at 37.5 ps at SS. The worst register clock
pin reads 45.1 ps at SS (median 38.2 ps) and 32.4 ps at TT, against the
limit of 60 ps at TT, so about 25 ps of slew is unused.

Router against sign-off
-----------------------

On the same layout the router read +96.4 ps of setup at SS after the ECO
and sign-off +94.5 ps, 1.9 ps less. On the 1.0 layout it was the other way
(router +80.3 ps, sign-off +84.2 ps).

What follows
------------

Three directions follow from these tables, tried in this order, each with a
record of its own:

#. Clock tree: use the unused slew by aiming the leaves at a slower edge,
   and keep the branches of port registers at 37.5 ps (run power-02).
#. Registers: turn flops above x1 back to x1 and judge the threshold
   recovery on both sides of a flop, flops first, at a margin of 92 ps
   (run power-03).
#. RTL: clock gates on the banks that load under a condition but run free
   (run power-04).
