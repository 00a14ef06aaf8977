signoff-14: ECO 1 at 900 MHz, recorded
======================================

In the clone of signoff-13 (``/work/rel-1.3``, fast-forwarded from
``fe88472`` to ``ff3b95c``, which mended the corridor fault's command and
changed no build input), ``make signoff ECO=1 GRADE=900
SIGNOFF_ARGS=--record`` ran the ECO stage on the 900 MHz released layout
(DEF md5 ``652e6321``, that of signoff-10), the copy's synthesis at
1,111 ps, the views and the whole ``signoff run
signoff/lmf_900_eco1.toml -j 8 --record`` (25 minutes). The ECO's DEF was
byte for byte that of run k of eco1-01 (md5 ``88721e20``).

The run ended in SIGNOFF FAIL on two checks::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed, 286 s
    PASS  rtl          7 of 7 items passed, 935 s
    PASS  gatesim      22 of 22 items passed, 1128 s
    PASS  clocks       16 of 16 items passed, 1495 s
    FAIL  goals        8 of 9 items passed, 0 s
    ERROR faults       0 of 6 items passed, 2 s
            error slvt_over_limit: the project could not be copied: [Errno 28] No space left on device
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lmf_900_eco1 (not signed off): 29 passed; failed: goals, faults; not applicable: antenna, levels, record

The faults could not run: the machine's disk had filled with the build
folders of earlier releases, which were removed afterwards. The goal that
failed is the ECO's own:

=====================  =============  ===========
Figure                 Goal           Result
=====================  =============  ===========
Cells added            at most 300    152
Cells removed          at most 50     4
Cells resized                         0
Start cells moved      0              0
Nets rerouted          at most 1,000  1,533
Setup, func, SS        +20 ps         +25.4 ps
Hold, every corner     +8 ps          +10.4 ps (FF)
=====================  =============  ===========

At 800 MHz the same stage rerouted 365 nets. At 900 MHz the repair needed
two rounds, the first ending at +3.7 ps in the router, and its 40 cells (12
setup buffers, 6 hold cells, 22 slew buffers) and each round's routing of
its changes touched the rest. The cause was not split further in this
session, so the miss stands in ``signoff/pending`` after one attempt.

Before and after
----------------

=========================  ======================  ======================
Figure                     1.2 (signoff-10)        ECO 1 (signoff-14)
=========================  ======================  ======================
Setup, func, SS / TT / FF  +24.1 / +196.2 / +284.6 ps  +25.4 / +195.9 / +283.6 ps
Setup, shift, SS / TT / FF +51.5 / +380.5 / +567.7 ps  +49.8 / +378.4 / +561.0 ps
Hold, SS / TT / FF         +26.6 / +16.7 / +10.5 ps  +30.1 / +15.3 / +10.4 ps
Port skew at SS (bound)    20.4 ps (55.5)          26.1 ps (55.5)
Clock skew, latency SS     100.0, 323.2 ps         164.5, 323.3 ps
Clock slew, TT             28.4 ps                 44.2 ps
Logic power, workload, SS  8.56 mW                 8.59 mW
SLVT share                 4.6%                    4.6% (3,490 of 75,627)
Synthesized, placed cells  62,825, 75,476          63,137, 75,627
Cell area                  12,708 um2              12,725 um2
IR drop, worst rail        1.88%                   1.88% (11.9 mV)
=========================  ======================  ======================

The clock skew and slew grew on the early leaf of the scorer's copy of
MIN_LENGTH, as at 800 MHz. The own checks ``xcheck``, ``scan-shift`` (17
of 17 chains), ``slvt-share``, ``check-final``, ``check-withdrawn`` and
``check-views`` passed in the same run, and ``check-recovery`` ended OPEN on
its listed inverter row (5,331 against 1,500, with 1,729 hold-repair
cells).
