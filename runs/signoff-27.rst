signoff-27: the first 1.4 layout at 800 MHz, signed off and superseded
======================================================================

``make signoff SIGNOFF_ARGS=--record`` ran again in ``/work/main`` at
``ed77809``, after ``make xcheck`` was given the fixed copy as its
prerequisites (signoff-26): the whole ``signoff run signoff/lmf.toml -j 8
--record`` and the own checks, 36 minutes. make rebuilt nothing of the
layout, which is that of signoff-26 and layout-14.

The run ended in SIGNOFF PASS::

    PASS  bench        14 of 14 items passed, 101 s
    PASS  slack        36 of 36 items passed, 384 s
    PASS  rtl          7 of 7 items passed, 774 s
    PASS  drc          3 of 3 items passed, 1473 s
    PASS  mutants      2 of 2 items passed, 1589 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       11 of 11 items passed
    SIGNOFF PASS lmf: 30 passed; not applicable: frozen, antenna, levels, record

It wrote the configuration's 16 rows of ``runs/signoff.csv``, which
signoff-28 replaced. A review of the scorer fix then found that its second
lookahead group could be read after the lookahead had overwritten it
(layout-14, run d), so this layout is superseded.

Figures
-------

=========================  ===========================  ===========================
Figure                     1.2 (signoff-08)             1.4 (signoff-27)
=========================  ===========================  ===========================
Setup, func, SS / TT / FF  +88.1 ps at SS               +86.4 / +260.4 / +352.8 ps
Setup, shift, SS / TT / FF                              +150.2 / +504.3 / +698.6 ps
Hold, SS / TT / FF         +8.4 ps at FF                +27.7 / +16.7 / +9.4 ps
Port skew at SS (bound)                                 32.0 ps (62.5)
Clock skew, latency, slew                               124.7, 346.0 (SS), 53.0 ps
Logic power, workload, SS  7.75 mW                      7.89 mW (of 131.6 mW)
IR drop, worst rail                                     1.68% (10.6 mV)
Synthesized, placed cells  62,668, 75,944               62,591, 77,500
Cell area                  12,772 um2                   12,930 um2
Utilization, final         56.8%                        57.1%
Coverage, mutants                                       99.7% lines, 99.3% branches; 100% of all, 90% of control
=========================  ===========================  ===========================

The mutants that survive are 93 (``first_done`` inverted as the enable of
``available``) and 96 (``slot_valid[2]`` stuck at 1 in the record queue's
shift); why the bench misses them was not traced.
301 of 55,616 RTL compare points rest on 20,000 random cycles.

Own checks
----------

``make xcheck``, ``scan-shift`` (17 of 17 chains, ``clk`` chains of 1,097
to 1,098 flops), ``slvt-share`` (2.9% of 77,500 cells), ``check-final``
(keep-out at the required centre, corridor clear), ``check-withdrawn`` and
``check-views`` passed. ``check-recovery`` ended OPEN on its two listed
rows: 2,778 hold-repair cells against 2,500 and 5,249 inverters behind
flops against 1,500.
