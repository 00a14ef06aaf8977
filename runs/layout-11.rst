layout-11: the first layouts of release 1.1
===========================================

Three runs of ``make final`` took the 1.1 flow (the corridor on M4 alone,
the north-west rows placed, chains ordered by clock leaf after the tree,
hold repair with the delay cells) from the frozen netlist to the clock ECO,
four threads each. The 1.0 figures are those of its ECO on the layout of
signoff-05.

Run a: setup margin 60 ps
-------------------------

The layout routed clean, but the ECO stopped::

    Corner slow before the ECO: setup 79.5 ps, hold 6.3 ps
    Resized clkbuf_4_9_0_clk from BUFx3_ASAP7_75t_R to BUFx8_ASAP7_75t_R: output slew 113.9 ps to 53.6 ps
    Corner slow after the ECO: setup 52.1 ps, hold 13.9 ps
    Latest port register +68.0 ps from the mean (aim 45 ps), 0 routing violations
    Error: eco.tcl, 202 Clock ECO missed its aim

The tree builder had slowed four branches with BUFx2 and BUFx3 buffers
(120 to 180 ps of output slew at SS) to lend time to late paths. The worst
path launched from ``u_fingerprint.fp_value[227]`` at 512 ps of clock
latency, 160 ps after the mean. Port registers under those branches
(``u_cache.write_set[59]`` at +75.2 ps) broke the port budgets, and the
ECO's stronger buffers took back the lent time: setup fell by 27 ps and one
register stayed 68 ps late.

Run b: port registers at the tree
---------------------------------

The tree stage now strengthens the slow buffers ahead of port registers
more than 35 ps late before timing repair, so that repair sees the clock
that the ECO would otherwise change afterwards (``flow/port_skew.tcl``). It
resized the same four buffers and took the latest port register from +85.3
to +71.8 ps. The rest was ``u_cache.u_slot2.read_register[60]``, with no
slow buffer on its branch. Setup was +53.6 ps after the tree and +55.2 ps
after the ECO, which stopped again at +67.5 ps.

Run c: setup margin 80 ps
-------------------------

Placement and tree repair aim 80 ps past the period instead of 60. The tree
came out with every port register within 35.8 ps, so the new step resized
nothing, and the ECO met every aim.

==============================  ===========  ===========  ===========
Figure (router's extraction)    1.0          Run a        Run c
==============================  ===========  ===========  ===========
Setup, SS, before the ECO       +80.3 ps     +79.5 ps     +119.2 ps
Setup, SS, after the ECO        +80.3 ps     +52.1 ps     +119.2 ps
Hold, FF, after the ECO         +10.1 ps     +10.3 ps     +10.1 ps
Latest port register            +38.6 ps     +68.0 ps     +28.9 ps
Hold-repair cells               13,098       n/a          1,695
Placed cells                    88,277       n/a          76,603
Core without rows, outside      5,105 um2    n/a          16.7 um2
the corridor
SLVT share                      3.3%         n/a          6.1%
==============================  ===========  ===========  ===========

Sign-off's slack, electrical and power checks on run c (``--only``) passed.
Its power check gave 8.79 mW of logic power at SS on the workload, against
8.73 mW of 1.0 and the 1.1 goal of 8.1 mW. The hold-repair cells of 1.0
drew only 0.09 mW, because they sit on scan inputs, so taking them out
saved far less than the plan's estimate of 0.8 to 1.0 mW. The larger setup
margin cost more LVT and SLVT cells, and an LVT SDFHx1 draws four times the
power of an RVT one at SS. The next change therefore gives spare setup
slack back for power (``eco-03.rst``).

The corridor holds no M2, M4 or M6 shape and no V3 or V4 cut in run c.
Signal wires cross it 511 times on M3, 410 on M5 and 267 on M7, and supply
straps 60 times on M5 and 16 on M7. The four-copy trial passed on its views.
