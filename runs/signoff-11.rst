signoff-11: release 1.2, 800 MHz grade
======================================

A fresh clone of ``30a9747`` at ``/work/rel-1.2`` beside the
specification's lock, with an empty build folder, built both grades'
layouts side by side (``make final`` and ``make final GRADE=900``, after
``make platform``) and then ran ``make signoff SIGNOFF_ARGS=--release`` for
the 800 MHz grade: the views, the whole ``signoff run signoff/lmf.toml -j
8 --release`` (26 minutes) and the own checks, 31 minutes after the flow.
The command ended with status 0. The lock it was judged against holds the
900 MHz limits too, which the commits of 1.0 and 1.1 lack.

The final DEF (md5 ``fab809ac``) and netlist were byte for byte those of
signoff-08 and signoff-09, although the constraints, the Makefile, the
flow configuration and the tree stage's hook changed for the grade
variable. The verdict::

    PASS  rebuilt      4 of 4 items passed
    PASS  lock         3 of 3 items passed
    PASS  slack        36 of 36 items passed, 332 s
    PASS  exceptions   3 of 3 items passed, 1448 s
    PASS  clocks       16 of 16 items passed, 1449 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       12 of 12 items passed, 38 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lmf: 31 passed; not applicable: frozen, antenna, levels

Every recorded figure equals that of ``runs/signoff.csv`` (setup +88.1 ps
at SS, hold +8.4 ps, logic power 7.75 mW, 75,944 placed cells). The
faults check planted all twelve faults of ``signoff/lmf.toml``, the new
``sdc_unread`` (an SDC line that synthesis can't run) and the two four-copy
faults among them, and each was caught. The own checks passed as in
signoff-08, and ``make check-recovery`` ended OPEN on its listed inverter
row (5,109 against 1,500).
