signoff-28: release 1.4 at 800 MHz
===================================

``make signoff SIGNOFF_ARGS=--record`` ran in the clean clone ``/work/fx``
at ``8702951`` (the pending rows of the first layout were taken out in
``89d9bf3`` while it ran), on the 800 MHz layout of layout-14's run d: the
whole ``signoff run signoff/lmf.toml -j 8 --record`` and the own checks,
30 minutes.

The run ended in SIGNOFF PASS::

    PASS  bench        14 of 14 items passed
    PASS  slack        36 of 36 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       11 of 11 items passed
    SIGNOFF PASS lmf: 30 passed; not applicable: frozen, antenna, levels, record

It wrote the configuration's 16 rows of ``runs/signoff.csv``.

=========================  ===========================  ===========================
Figure                     1.2 (signoff-08)             1.4 (signoff-28)
=========================  ===========================  ===========================
Setup, func, SS / TT / FF  +88.1 ps at SS               +93.9 / +266.2 / +360.3 ps
Setup, shift, SS / TT / FF                              +109.2 / +473.0 / +684.6 ps
Hold, SS / TT / FF         +8.4 ps at FF                +28.1 / +16.8 / +8.4 ps
Port skew at SS (bound)                                 34.0 ps (62.5)
Clock skew, latency, slew                               87.2, 320.3 (SS), 27.5 ps
Logic power, workload, SS  7.75 mW                      7.70 mW (of 131.1 mW)
IR drop, worst rail                                     1.68% (10.6 mV)
Synthesized, placed cells  62,668, 75,944               62,330, 75,324
Cell area                  12,772 um2                   12,738 um2
Utilization, final         56.8%                        56.7%
Coverage, mutants                                       99.7% lines, 99.3% branches; 100% of all, 90% of control
=========================  ===========================  ===========================

Mutants 93 (``first_done`` inverted as the enable of ``available``) and 96
(``slot_valid[2]`` stuck at 1 in the record queue's shift) survive; why
the bench misses them was not traced. 303 of 55,622 RTL compare points rest
on 20,000 random cycles.

Own checks: ``make xcheck``, ``scan-shift`` (17 of 17 chains, 17,644 scan
flops), ``slvt-share`` (2.6% of 75,324 cells), ``check-final`` (keep-out at
the required centre), ``check-withdrawn`` and ``check-views`` passed.
``check-recovery`` ended OPEN on its listed inverter row (5,158 against
1,500), with 1,731 hold-repair cells and 16.7 um2 of row-less core.
