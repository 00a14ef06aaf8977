signoff-22: release 1.3, 800 MHz after ECO 1
============================================

The clone of signoff-19 to signoff-21 (``/work/rel-14``), made at
``d32fb19`` with an empty build folder and fast-forwarded to ``f00a14b``
(run records, documents, ``runs/signoff.csv`` and the pending list, no
build input), ran ``make signoff ECO=1 SIGNOFF_ARGS=--release``: the whole
``signoff run signoff/lmf_eco1.toml -j 8 --release`` and the own checks,
32 minutes, ending with status 0. make rebuilt nothing of the layouts: the
released DEF (md5 ``fab809ac``) and the ECO's DEF (``93fac3b0``) were
those of signoff-08 and signoff-19.

::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  frozen       7 of 7 items passed, 256 s
    PASS  slack        36 of 36 items passed, 342 s
    PASS  clocks       16 of 16 items passed, 1445 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       6 of 6 items passed, 142 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lmf_eco1: 32 passed; not applicable: antenna, levels

The faults check planted the six faults of ``signoff/lmf_eco1.toml``, the
RTL patch that keeps the compare at 32 among them, and each was caught.
Every recorded figure lay within the record of signoff-19. The own checks
passed (``xcheck``, ``scan-shift`` with 17 of 17 chains, ``slvt-share``
3.0% of 76,069 cells, ``check-final``, ``check-withdrawn``,
``check-views``), and ``check-recovery`` ended OPEN on its listed inverter
row.
