grade900-02: the flow at 1,111 ps
=================================

The first of the plan's three directions. The read of grade900-01 showed
cell delay, not wire, behind every miss, so the flow was given the grade's
own aims and nothing else: synthesis with the 900 MHz constraints
(``make synth GRADE=900``), repair after the clock tree to 50 ps past the
period, the ECO's power recovery down to the grade's margin, and the same
floorplan, hooks and ECO as the 800 MHz grade. Three layouts were built
from the same synthesized netlist in ``build/grade900`` and judged after
the ECO on the routed database and with sign-off's slack check
(``signoff run signoff/lmf_900.toml --only slack,electrical``).

Synthesis
---------

Synthesis at 1,111 ps gave 62,847 cells (62,690 at 1,250 ps), 3,220 of them
SLVT, and estimated the clock missed by 42 ps, the latest path running from
the configuration register ``u_regs.history_base`` into a fetch entry's
address. Placement repaired it, and the tree stage ended at +47.8 ps at SS
by the router's estimate.

Run a: a scan chain head behind a slow branch
---------------------------------------------

The ECO stopped on its own check::

    Corner slow after the ECO: setup 25.1 ps, hold 22.5 ps
    Latest port register +59.8 ps from the mean (aim 45 ps), 0 routing violations
    Error: eco.tcl, 233 Clock ECO missed its aim

The register was ``u_cache.tag_read_register[54]``, a port register only
because ``scan_in[5]`` feeds its scan input: it is the head of chain 5. The
tree builder had delayed the clock gate's branch of the tag read registers
by 148 ps, to lend time to their SRAM read paths, which are tighter at
1,111 ps. The tree stage's own repair strengthened three buffers and left
it at +64.7 ps, and the ECO found no tree buffer over its slew aim, so
nothing weak was left to mend. Sign-off's bound is 55.5 ps.

Fix: the tree stage now swaps a head that is still later than the ECO's
aim of 45 ps with the nearest flop of its chain within 17.5 ps of the mean
(``flow/scan_heads.tcl``). The 800 MHz build has no head over that aim and
gives the DEF and netlist of signoff-08 byte for byte.

Run b: recovery to 24 ps
------------------------

::

    Scan chain 5: head u_cache.tag_read_register[54]$_DFF_P_ +64.7 ps swapped with
        u_cache.gen_writeback[0].data_register[127]$_DFF_P_ -3.0 ps, 103.4 um away
    Corner slow before the ECO: setup 48.8 ps, hold 23.4 ps
    Corner slow after the threshold swaps: setup 24.0 ps, hold 22.3 ps
    Corner slow after the ECO: setup 25.2 ps, hold 29.0 ps
    Corner fast after the ECO: setup 289.7 ps, hold 10.3 ps
    Latest port register +20.6 ps from the mean (aim 45 ps), 0 routing violations

Sign-off's slack check passed with setup +24.1 ps at SS and hold +10.5 ps,
so the router read 1.1 ps more than sign-off.

Run c: recovery to 22 ps
------------------------

The margin was set to the aim plus that gap, rounded up (22 ps). The router
read +23.4 ps after the ECO, and sign-off +19.7 ps, a gap of 3.7 ps: the
layout passes, but sign-off's figure is under the aim. The gap depends on
which cells the recovery touches, so the margin takes the larger of the two
measured gaps and is 24 ps again, which gives run b's layout back.

Figures
-------

=====================================  ==========  ==========  ==========
Figure                                 a           b           c
=====================================  ==========  ==========  ==========
Recovery margin                        24 ps       24 ps       22 ps
Setup at SS, router, after the ECO     +25.1 ps    +25.2 ps    +23.4 ps
Setup at SS, sign-off                  n/a         +24.1 ps    +19.7 ps
Hold, sign-off (FF)                    n/a         +10.5 ps    +10.5 ps
Latest port register, router           +59.8 ps    +20.6 ps    +20.6 ps
Worst output slew, SS                  209.7 ps    202.4 ps    202.4 ps
Router violations                      0           0           0
=====================================  ==========  ==========  ==========

Before and after, at 1,111 ps: the 1.1 layout as read in grade900-01, and
the layout of run b as the recorded whole run signoff-10 rebuilt and judged
it (``signoff-10.rst``):

==============================  =========================  =========================
Figure                          1.1 layout (grade900-01)   grade900-02b (signoff-10)
==============================  =========================  =========================
Setup, func, SS / TT / FF       -45.7 / +185.8 / +279.9    +24.1 / +196.2 / +284.6
Hold, SS / TT / FF              +31.1 / +14.4 / +8.4       +26.6 / +16.7 / +10.5
Failing endpoints, SS           1,663 of 37,287            0
Port skew, SS (bound 55.5)      32.1 ps                    20.4 ps
Clock slew, TT                  34.1 ps                    28.4 ps
Logic power, workload, SS       not run at 1,111 ps        8.56 mW
SLVT share                      3.0%                       4.6%
Placed cells, cell area         75,944, 12,772 um2         75,476, 12,708 um2
==============================  =========================  =========================
 The RTL and floorplan directions were not
needed: the flow closed every path, and no failing path was left for the
report to show.
