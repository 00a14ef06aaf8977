signoff-29: release 1.4 at 900 MHz
===================================

``make signoff GRADE=900 SIGNOFF_ARGS=--record`` ran in the clean clone
``/work/fx`` at ``89d9bf3`` on the 900 MHz layout of layout-14's run d: the
whole ``signoff run signoff/lmf_900.toml -j 8 --record`` and the own
checks, 30 minutes.

The run ended in SIGNOFF PASS::

    SIGNOFF PASS lmf_900: 30 passed; not applicable: frozen, antenna, levels, record

It wrote the configuration's rows of ``runs/signoff.csv``.

=========================  ===========================  ===========================
Figure                     1.2 (signoff-10)             1.4 (signoff-29)
=========================  ===========================  ===========================
Setup, func, SS / TT / FF  +24.1 / +196.2 / +284.6 ps   +25.5 / +195.7 / +288.0 ps
Setup, shift, SS / TT / FF +51.5 / +380.5 / +567.7 ps   +224.7 / +517.2 / +675.9 ps
Hold, SS / TT / FF         +26.6 / +16.7 / +10.5 ps     +21.8 / +16.1 / +9.3 ps
Port skew at SS (bound)    20.4 ps (55.5)               39.0 ps (55.5)
Clock skew, latency, slew  100.0, 323.2 (SS), 28.4 ps   120.3, 329.5 (SS), 27.9 ps
Logic power, workload, SS  8.56 mW                      8.60 mW (of 147.0 mW)
IR drop, worst rail        1.88%                        1.88% (11.9 mV)
Synthesized, placed cells  62,825, 75,476               62,775, 76,538
Utilization, final         56.6%                        56.9%
Coverage, mutants                                       99.7% lines, 99.3% branches; 100% of all, 90% of control
=========================  ===========================  ===========================

Mutants 93 and 96 survive as in signoff-28. 311 of 55,622 RTL compare
points rest on 20,000 random cycles.

Own checks: ``make xcheck``, ``scan-shift`` (17 of 17 chains),
``slvt-share`` (3.7% of 76,538 cells), ``check-final``, ``check-withdrawn``
and ``check-views`` passed. ``check-recovery`` ended OPEN on its listed
inverter row (5,232 against 1,500), with 1,999 hold-repair cells.
