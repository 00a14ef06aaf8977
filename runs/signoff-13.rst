signoff-13: ECO 1 at 800 MHz, recorded
======================================

A fresh clone of ``fe88472`` at ``/work/rel-1.3`` beside the
specification's lock, with an empty build folder, ran ``make signoff ECO=1
SIGNOFF_ARGS=--record``: the 800 MHz released layout (``make final``), the
ECO stage on it, the patched copy and its synthesis, the ECO views, the
whole ``signoff run signoff/lmf_eco1.toml -j 8 --record`` (24 minutes) and
the own checks, 46 minutes in all. The 900 MHz layout was built beside it.
The released DEF was byte for byte that of signoff-08 (md5 ``fab809ac``),
and the ECO's DEF that of the development run k of eco1-01 (md5
``0d08336a``).

The run ended in SIGNOFF FAIL on one fault entry, and passed every other
check::

    PASS  frozen       7 of 7 items passed, 221 s
    PASS  equiv        6 of 6 items passed, 270 s
    PASS  slack        36 of 36 items passed, 296 s
    PASS  bench        15 of 15 items passed, 314 s
    PASS  rtl          7 of 7 items passed, 868 s
    PASS  gatesim      22 of 22 items passed, 1120 s
    PASS  clocks       16 of 16 items passed, 1341 s
    PASS  goals        12 of 12 items passed, 0 s
    ERROR faults       5 of 6 items passed, 129 s
            error corridor_via: the command fails without the fault: floorplan check: 1 failed
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lmf_eco1 (not signed off): 30 passed; failed: faults; not applicable: antenna, levels, record

The corridor fault's command called the floorplan check without the ECO's
flop group (``--chain-group 7``), so the clean check already failed on the
scan chains' spread. The command was mended in ``ff3b95c``; the release run
of the configuration judges it again. The record was not run a second
time.

Frozen figures and goals
------------------------

The frozen check found no change of ports, pins, pin order, outline,
placement or clock tree beyond its ``except`` list: the two cells that
drove ``record_push`` alone (``u_scorer._08584_``, ``u_scorer._08585_``) and
the 14 new clock sinks.

=====================  ===========  ===========
Figure                 Goal         Result
=====================  ===========  ===========
Cells added            at most 300  128
Cells removed          at most 50   2
Cells resized                       0
Start cells moved      0            0
Nets rerouted          at most 1,000  365
Setup, func, SS        +84 ps       +88.1 ps
Hold, every corner     +8 ps        +8.5 ps (FF)
=====================  ===========  ===========

The 128 cells are the 109 of the edits, 3 setup buffers, 3 hold cells and
13 slew buffers of the repair.

Before and after
----------------

=========================  ====================  ====================
Figure                     1.2 (signoff-08)      ECO 1 (signoff-13)
=========================  ====================  ====================
Setup, func, SS / TT / FF  +88.1 / +262.8 / +356.9 ps  +88.1 / +262.7 / +357.5 ps
Setup, shift, SS / TT / FF +162.4 / +492.2 / +671.3 ps  +147.9 / +479.3 / +659.1 ps
Hold, SS / TT / FF         +31.1 / +14.4 / +8.4 ps  +32.6 / +16.6 / +8.5 ps
Port skew at SS (bound)    32.1 ps (62.5)        47.7 ps (62.5)
Clock skew, latency SS     94.1, 330.8 ps        174.3, 330.9 ps
Clock slew, TT             34.1 ps               46.0 ps
Logic power, workload, SS  7.75 mW               7.77 mW
SLVT share                 3.0%                  3.0%
Synthesized, placed cells  62,668, 75,944        63,392, 76,070
Cell area                  12,772 um2            12,787 um2
IR drop, worst rail        1.68%                 1.68% (10.6 mV)
=========================  ====================  ====================

The port skew is that of ``u_regs.rdata_hold[5]``, 47.7 ps after the mean
at SS, against the bound of 62.5 ps and above the flow's aim of 45 ps. The
response-hold gate's clock net, which clocks ``rdata_hold``, was rerouted
around the read-back cells that stand beside those flops, and arrives
15.6 ps later than in the release. The clock skew and slew grew on the
early leaf that clocks the scorer's copy of MIN_LENGTH
(``u_scorer.record_min_length[1]`` has the worst slew, 46.0 of 60 ps). The
shift mode's setup lost 14.5 ps on the same flops. Every figure is within
its limit.

Own checks
----------

``make xcheck`` (the copy's RTL), ``scan-shift`` (17 of 17 chains, 1,669
reset flops equal to the RTL), ``slvt-share``, ``check-final``,
``check-withdrawn`` and ``check-views`` passed on the ECO layout and views;
``check-recovery`` ended OPEN on its listed inverter row (5,124 against
1,500). The proof from reset against the 1.2 RTL (``make equiv-eco1``)
is not part of the run and ends without a verdict (``signoff/pending``).
