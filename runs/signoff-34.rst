signoff-34: release 1.4, 800 MHz after ECO 1
============================================

The clean clone ``/work/fx`` of signoff-32 and signoff-33, fast-forwarded
to ``f96682b`` (run records, ``runs/signoff.csv``, the runs table; no build
input), ran ``signoff run signoff/lmf_eco1.toml -j 14 --release`` on the
layouts that signoff-32 signed off (ECO DEF md5 ``b1c95785``, released DEF
``7f087bb5``), 26 minutes. The release runs of signoff-34 to signoff-37
ran the command alone, one after another; the own checks of these layouts
ran in signoff-28, signoff-29, signoff-32 and signoff-33 and were not run
again.

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  slack        36 of 36 items passed, 350 s
    PASS  frozen       7 of 7 items passed, 377 s
    PASS  clocks       16 of 16 items passed, 1423 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       6 of 6 items passed, 102 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lmf_eco1: 32 passed; not applicable: antenna, levels

Every recorded figure lay within the record of signoff-32, and the faults
check caught each of the six faults of ``signoff/lmf_eco1.toml``.
