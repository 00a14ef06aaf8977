signoff-23: release 1.3, 900 MHz after ECO 1
============================================

In the clone of signoff-22 (``/work/rel-14`` at ``f00a14b``), ``make signoff
ECO=1 GRADE=900 SIGNOFF_ARGS=--release`` ran the whole ``signoff run
signoff/lmf_900_eco1.toml -j 8 --release`` and the own checks, 34 minutes,
ending with status 0. make rebuilt nothing of the layouts: the released DEF
(md5 ``652e6321``) and the ECO's DEF (``0f7da32e``) were those of
signoff-10 and signoff-21.

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  frozen       7 of 7 items passed, 300 s
    PASS  slack        36 of 36 items passed, 409 s
    PASS  clocks       16 of 16 items passed, 1699 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       6 of 6 items passed, 153 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lmf_900_eco1: 32 passed; not applicable: antenna, levels

The goals held with 306 rerouted nets against at most 1,000, and each of
the configuration's six faults was caught. Every recorded figure lay within
the record of signoff-21. The own checks passed (``xcheck``,
``scan-shift`` with 17 of 17 chains, ``slvt-share`` 4.6% of 75,626 cells,
``check-final``, ``check-withdrawn``, ``check-views``), and
``check-recovery`` ended OPEN on its listed inverter row.
