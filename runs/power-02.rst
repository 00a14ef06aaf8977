power-02: clock tree leaves at a slower edge
=============================================

Cause
-----

In run signoff-07 the free-running trunk of the clock tree drew 1.92 mW, of
which the leaf levels drew 1.19 mW, and the worst register clock pin read
45.1 ps at SS and 32.4 ps at TT against a limit of 60 ps at TT (run
power-01). The tree builder sizes its leaves to its own aim of 37.5 ps at
SS, so about 25 ps of slew went unused.

Change
------

The tree stage set a clock-path slew limit of 55 ps before the tree was
built, and the libraries' 320 ps again right after it, so that the repairs
and the ECO would leave the tree's sizes alone. Before the skew repair, the
buffers on the branches of the 1,377 port registers were strengthened back
to 37.5 ps (120 of 299), and the list of buffers that both skew repairs may
strengthen took in BUFx4, BUFx5, BUFx12 and BUFx24, which the tree uses
(290 of its cells) and the list lacked. The layout was redone from the
placed database of signoff-07.

Result
------

The tree builder took 42.3 ps as its aim ("within twice the libraries'
pace") and built a deeper tree with more cells, not smaller ones:

==========================  ==============  ==============
Tree of clk, placement      signoff-07      power-02
==========================  ==============  ==============
Buffers                     1,296           1,521
Leaf buffers                995             1,072
Levels                      9               11
Latency                     331.8-363.3 ps  356.0-395.1 ps
Skew                        31.5 ps         39.0 ps
Latest port register        +35.8 ps        +91.1 ps
Setup at SS after the tree  +85.2 ps        +90.5 ps
==========================  ==============  ==============

The latest port register (``u_cache.gen_write[6].row_register[62]``) stayed
91 ps late after its branch was strengthened, so the lateness came from the
branch's depth, not from a weak buffer. The ECO found no buffer over its
60 ps aim ahead of it and stopped with the register at +81.0 ps from the
mean, against the aim of 45 ps and the limit of 62.5 ps::

    Latest port register +81.0 ps from the mean (aim 45 ps), 0 routing violations
    Error: eco.tcl, 212 Clock ECO missed its aim

The ECO's recovery therefore never ran, and there is no judged database.
The router's power report at SS on the routed database before the ECO,
with the workload activity of signoff-07 in both sessions:

===========  ==========  =========
Group        signoff-07  power-02
===========  ==========  =========
Registers    3.80 mW     3.84 mW
Logic        2.83 mW     2.82 mW
Clock        2.29 mW     2.35 mW
Logic power  8.92 mW     9.01 mW
Setup at SS  +119.2 ps   +114.4 ps
Hold at FF   +6.2 ps     +6.7 ps
===========  ==========  =========

The slower aim costs 0.06 mW in the clock and breaks the port-register
skew, so nothing of this attempt is kept. The LVT and SLVT flop counts were
not changed by it (the ECO's recovery did not run). Leaf sizing by hand
after the tree was not tried: the builder already sizes each leaf to its
load at its aim, and the trunk's power follows its 3,100 free-running flops
and 22 SRAMs, which only clock gates take off it.
