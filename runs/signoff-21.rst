signoff-21: ECO 1 at 900 MHz, recorded after the leaf change
============================================================

The clone of signoff-19 and signoff-20 (``/work/rel-14``), fast-forwarded
from ``d32fb19`` to ``f00a14b``, which changes only run records, documents,
``runs/signoff.csv`` and the pending list, ran ``make signoff ECO=1
GRADE=900 SIGNOFF_ARGS=--record`` again with the stale pending row of the
rerouted-net miss taken out: the whole ``signoff run
signoff/lmf_900_eco1.toml -j 8 --record`` and the own checks, 35
minutes. make rebuilt nothing of the layout; the ECO's DEF was that of
signoff-20 (md5 ``0f7da32e``), on the released DEF of signoff-10
(``652e6321``).

The run ended in SIGNOFF PASS::

    PASS  frozen       7 of 7 items passed, 262 s
    PASS  bench        15 of 15 items passed, 283 s
    PASS  slack        36 of 36 items passed, 349 s
    PASS  equiv        6 of 6 items passed, 439 s
    PASS  rtl          7 of 7 items passed, 857 s
    PASS  gatesim      22 of 22 items passed, 1129 s
    PASS  drc          3 of 3 items passed, 1397 s
    PASS  mutants      2 of 2 items passed, 1496 s
    PASS  clocks       16 of 16 items passed, 1744 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       6 of 6 items passed, 145 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lmf_900_eco1: 31 passed; not applicable: antenna, levels, record

It wrote the configuration's 16 rows of ``runs/signoff.csv``; every value equalled that of signoff-20,
already committed in ``f00a14b``, so the clone stayed clean.

Frozen figures and goals
------------------------

The frozen check found no change of ports, pins, pin order, outline,
placement or clock tree beyond its ``except`` list: the cell that drove
``record_push`` alone (``u_scorer._07806_``) and the 14 new clock sinks.

=====================  =============  ===========
Figure                 Goal           Result
=====================  =============  ===========
Cells added            at most 300    151
Cells removed          at most 50     4
Cells resized                         0
Start cells moved      0              0
Nets rerouted          at most 1,000  306
Setup, func, SS        +20 ps         +25.0 ps
Hold, every corner     +8 ps          +10.4 ps (FF)
=====================  =============  ===========

Sign-off counts four removed cells, as in signoff-14. A comparison of its
start and final netlists by instance name finds one besides fill, the
replaced driver of ``record_push`` (``u_scorer._07806_``); which three more
cells the check counts was not traced.

Before and after
----------------

=========================  ===========================  ===========================  ===========================
Figure                     1.2 (signoff-10)             first ECO (signoff-14)       ECO 1 now (signoff-21)
=========================  ===========================  ===========================  ===========================
Setup, func, SS / TT / FF  +24.1 / +196.2 / +284.6 ps   +25.4 / +195.9 / +283.6 ps   +25.0 / +196.0 / +283.9 ps
Setup, shift, SS / TT / FF +51.5 / +380.5 / +567.7 ps   +49.8 / +378.4 / +561.0 ps   +53.6 / +380.6 / +564.0 ps
Hold, SS / TT / FF         +26.6 / +16.7 / +10.5 ps     +30.1 / +15.3 / +10.4 ps     +26.6 / +15.4 / +10.4 ps
Port skew at SS (bound)    20.4 ps (55.5)               26.1 ps (55.5)               20.4 ps (55.5)
Clock skew, latency SS     100.0, 323.2 ps              164.5, 323.3 ps              100.0, 323.2 ps
Clock slew, TT             28.4 ps                      44.2 ps                      35.3 ps
Logic power, workload, SS  8.56 mW                      8.59 mW                      8.59 mW
SLVT share                 4.6%                         4.6% (of 75,627)             4.6% (of 75,626)
Synthesized, placed cells  62,825, 75,476               63,137, 75,627               63,137, 75,626
Cell area                  12,708 um2                   12,725 um2                   12,725 um2
IR drop, worst rail        1.88%                        1.88% (11.9 mV)              1.88% (11.9 mV)
=========================  ===========================  ===========================  ===========================

The port skew and the clock skew are back at their 1.2 values. The clock
slew at TT, 35.3 ps against 28.4 ps in 1.2, is that of the new flops'
leaf, within the limit of 60 ps.

Own checks
----------

``make xcheck`` (the copy's RTL), ``scan-shift`` (17 of 17 chains; two
``clk`` chains of 1,105 flops), ``slvt-share`` (4.6% of 75,626 cells),
``check-final``, ``check-withdrawn`` and ``check-views`` passed on the ECO
layout and views; ``check-recovery`` ended OPEN on its listed inverter row
(5,331 against 1,500; hold-repair cells 1,726). The proof from reset
against the 1.2 RTL (``make equiv-eco1``) is not part of the run and ends
without a verdict (``signoff/pending``).
