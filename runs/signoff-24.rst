signoff-24: release 1.3, 800 MHz grade as released in 1.2
========================================================

In the clone of signoff-22 (``/work/rel-14`` at ``f00a14b``), ``make
signoff SIGNOFF_ARGS=--release`` ran the whole ``signoff run
signoff/lmf.toml -j 8 --release`` and the own checks, 34 minutes, ending
with status 0. The final DEF was byte for byte that of signoff-08 (md5
``fab809ac``), as in release 1.2.

::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  slack        36 of 36 items passed, 389 s
    PASS  clocks       16 of 16 items passed, 1745 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       12 of 12 items passed, 65 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lmf: 31 passed; not applicable: frozen, antenna, levels

The four-copy fault whose patch had lost its context in signoff-17
(``four_copy_mirrored``, mended in ``0bed64d``) was planted and caught with
the other eleven. Every recorded figure lay within the record of
signoff-08. The own checks passed as in signoff-11 (``scan-shift`` with 17
of 17 chains, ``slvt-share`` 3.0% of 75,944 cells, and the rest), and
``check-recovery`` ended OPEN on its listed inverter row.
