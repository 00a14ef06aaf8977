signoff-19: ECO 1 at 800 MHz, recorded again after the leaf change
=================================================================

A fresh clone of ``d32fb19`` at ``/work/rel-14`` beside the specification's
lock, with an empty build folder, built both grades' released layouts, the
ECO stage on each, the patched copy and its synthesis and all views
(``make eco1``, ``make synth ECO=1``, ``make views ECO=1`` and ``make
views``, each grade on four threads side by side, 21 minutes), then ran
``make signoff ECO=1 SIGNOFF_ARGS=--record``: the whole ``signoff run
signoff/lmf_eco1.toml -j 8 --record`` and the own checks, 34 minutes. The
released DEF was byte for byte that of signoff-08 (md5 ``fab809ac``), the
900 MHz one that of signoff-10 (``652e6321``), and the ECO's DEF
(``93fac3b0``) that of the rebuild in ``/work/main`` whose rerouted nets
run eco1-02 counted.

The run ended in SIGNOFF PASS::

    PASS  frozen       7 of 7 items passed, 348 s
    PASS  bench        15 of 15 items passed, 390 s
    PASS  equiv        6 of 6 items passed, 398 s
    PASS  slack        36 of 36 items passed, 399 s
    PASS  rtl          7 of 7 items passed, 1213 s
    PASS  gatesim      22 of 22 items passed, 1359 s
    PASS  clocks       16 of 16 items passed, 1597 s
    PASS  drc          3 of 3 items passed, 1608 s
    PASS  mutants      2 of 2 items passed, 1714 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       6 of 6 items passed, 145 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lmf_eco1: 31 passed; not applicable: antenna, levels, record

It wrote the configuration's 16 rows of ``runs/signoff.csv`` anew; six of
them moved from signoff-13 (setup slack 0.088116 to 0.086613 ns, hold
0.00848 to 0.00847 ns, logic power 7.76977 to 7.76835 mW, power, cell area
and wire length).

Frozen figures and goals
------------------------

The frozen check found no change of ports, pins, pin order, outline,
placement or clock tree beyond its ``except`` list: the two cells that
drove ``record_push`` alone and the 14 new clock sinks.

=====================  =============  ===========
Figure                 Goal           Result
=====================  =============  ===========
Cells added            at most 300    127
Cells removed          at most 50     2
Cells resized                         0
Start cells moved      0              0
Nets rerouted          at most 1,000  315
Setup, func, SS        +84 ps         +86.6 ps
Hold, every corner     +8 ps          +8.5 ps (FF)
=====================  =============  ===========

Before and after
----------------

=========================  ===========================  ===========================  ===========================
Figure                     1.2 (signoff-08)             first ECO (signoff-13)       ECO 1 now (signoff-19)
=========================  ===========================  ===========================  ===========================
Setup, func, SS / TT / FF  +88.1 / +262.8 / +356.9 ps   +88.1 / +262.7 / +357.5 ps   +86.6 / +262.8 / +356.5 ps
Setup, shift, SS / TT / FF +162.4 / +492.2 / +671.3 ps  +147.9 / +479.3 / +659.1 ps  +148.1 / +479.4 / +659.1 ps
Hold, SS / TT / FF         +31.1 / +14.4 / +8.4 ps      +32.6 / +16.6 / +8.5 ps      +32.6 / +16.6 / +8.5 ps
Port skew at SS (bound)    32.1 ps (62.5)               47.7 ps (62.5)               32.6 ps (62.5)
Clock skew, latency SS     94.1, 330.8 ps               174.3, 330.9 ps              94.7, 330.8 ps
Clock slew, TT             34.1 ps                      46.0 ps                      34.1 ps
Logic power, workload, SS  7.75 mW                      7.77 mW                      7.77 mW
SLVT share                 3.0%                         3.0%                         3.0% (of 76,069)
Synthesized, placed cells  62,668, 75,944               63,392, 76,070               63,392, 76,069
Cell area                  12,772 um2                   12,787 um2                   12,787 um2
IR drop, worst rail        1.68%                        1.68% (10.6 mV)              1.68% (10.6 mV)
=========================  ===========================  ===========================  ===========================

The worst setup end at SS is ``u_axi.writes_outstanding[6]`` (+86.6 ps),
the worst hold end ``u_regs.command_address[1]`` at FF (+8.5 ps). The
port skew is again that of ``u_regs.rdata_hold[5]``, now 32.6 ps after the
mean, within the flow's aim of 45 ps, and the clock skew and slew are
back at their 1.2 values: the new flops hang on true leaves
(``clknet_leaf_139_clk`` and ``clknet_leaf_172_clk``), and the
response-hold gate's clock net is no longer rerouted.

Own checks
----------

``make xcheck`` (the copy's RTL), ``scan-shift`` (17 of 17 chains; two
``clk`` chains of 1,105 flops), ``slvt-share``, ``check-final``,
``check-withdrawn`` and ``check-views`` passed on the ECO layout and views;
``check-recovery`` ended OPEN on its listed inverter row (5,124 against
1,500; hold-repair cells 1,988). The proof from reset against the 1.2 RTL
(``make equiv-eco1``) is not part of the run and ends without a verdict
(``signoff/pending``).
