signoff-25: release 1.3, 900 MHz grade as released in 1.2
========================================================

In the clone of signoff-22 (``/work/rel-14`` at ``f00a14b``), ``make
signoff GRADE=900 SIGNOFF_ARGS=--release`` ran the whole ``signoff run
signoff/lmf_900.toml -j 8 --release`` and the own checks, 33 minutes,
ending with status 0. The final DEF was byte for byte that of signoff-10
(md5 ``652e6321``), as in release 1.2.

::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  slack        36 of 36 items passed, 402 s
    PASS  clocks       16 of 16 items passed, 1675 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 38 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lmf_900: 31 passed; not applicable: frozen, antenna, levels

Each of the eight faults was planted and caught, and every recorded figure
lay within the record of signoff-10. The own checks passed as in
signoff-12 (``scan-shift`` with 17 of 17 chains, ``slvt-share`` 4.6% of 75,476 cells,
and the rest), and ``check-recovery`` ended OPEN on its listed inverter
row.
