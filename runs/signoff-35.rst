signoff-35: release 1.4, 900 MHz after ECO 1
============================================

The clone of signoff-34 at ``f96682b`` ran ``signoff run
signoff/lmf_900_eco1.toml -j 14 --release`` next, on the layouts that
signoff-33 signed off (ECO DEF md5 ``f7a749d2``, released DEF
``d8dfaac2``), 27 minutes; the own checks ran in signoff-33.

::

    PASS  rebuilt      4 of 4 items passed, 2 s
    PASS  frozen       7 of 7 items passed, 294 s
    PASS  slack        36 of 36 items passed, 322 s
    PASS  clocks       16 of 16 items passed, 1472 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       6 of 6 items passed, 129 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lmf_900_eco1: 32 passed; not applicable: antenna, levels

Every recorded figure lay within the record of signoff-33, and the faults
check caught each of the six faults of ``signoff/lmf_900_eco1.toml``.
