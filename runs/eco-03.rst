eco-03: power recovery in the clock ECO
=======================================

Sign-off's power check on layout-11 run c read 8.79 mW of logic power at SS
on the workload (all but the SRAMs), against the 1.1 goal of 8.1 mW. By
group and threshold, from the same run:

==========================  ========  ========  =========  ========
Cells                       Count     Internal  Switching  Leakage
==========================  ========  ========  =========  ========
RVT                         159,340   3.81 mW   2.36 mW    0.12 mW
LVT                         35,682    0.86 mW   0.74 mW    0.21 mW
SLVT                        8,567     0.26 mW   0.10 mW    0.33 mW
==========================  ========  ========  =========  ========

The counts take in taps, fill and decap cells. The registers (3.8 mW) and
the clock tree (1.9 mW) draw most of it. An SDFHx1 draws 164 nW in RVT, 686
nW in LVT and 1,332 nW in SLVT, and 21,512 of the LVT and SLVT cells of
run c have at least 95 ps of setup slack at SS, because placement and tree
repair aim 80 ps past the period.

Attempts
--------

The router's own power recovery (``repair_timing -recover_power 100`` with
a setup margin of 95 ps, with and without its options that keep sizes,
pins, buffers and logic) changed no cell on the routed database of run c:
R 159,340, L 35,682 and SL 8,567 before and after, and setup 119.19 ps at
SS before and 119.18 ps after.

A threshold recovery of the project's own (``flow/vt_recovery.tcl``, called
by the ECO) turns each LVT or SLVT cell outside the clock network to RVT,
or an SLVT cell to LVT, while the setup slack through it stays at 95 ps or
more, the cells with the most slack first. Only thresholds change, so no
wire moves. Its first form left setup at 84.7 ps, because a turned cell
loads its driver a little more and so slows paths that do not pass through
it. It now turns back the cells of every path left under the margin, which
took two rounds (13 paths and 108 cells, then 3 paths and 16 cells).

In the ECO on run c it looked at 21,512 cells with at least 95 ps and
turned 16,046 of them (1,797 SLVT and 13,485 LVT to RVT, 835 SLVT to LVT),
in about eight minutes::

    Corner slow after the threshold swaps: setup 95.0 ps, hold 18.5 ps
    Corner slow after the ECO: setup 96.4 ps, hold 26.4 ps
    Corner fast after the ECO: setup 360.2 ps, hold 10.1 ps
    Latest port register +28.9 ps from the mean (aim 45 ps), 0 routing violations

The router's power report at SS with the workload activity of sign-off's
power check, in one session before and after the same recovery:

==============  =========  =========
Group           Before     After
==============  =========  =========
Sequential      3.80 mW    3.70 mW
Combinational   2.83 mW    2.50 mW
Clock           2.29 mW    2.29 mW
Logic           8.92 mW    8.49 mW
==============  =========  =========

That report reads 1.5% above sign-off's on the layout before, so the
recovery gives about 8.4 mW, still over the goal. The flip-flops on
critical paths keep their thresholds, and the clock network, which the
recovery leaves alone because its latencies hold the port skew and hold
slack, keeps its 2.3 mW. The goal is open in ``signoff/pending``; the
figure of the whole run is in its record.
