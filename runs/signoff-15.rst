signoff-15: release 1.3, 800 MHz after ECO 1
============================================

A fresh clone of ``0c1931a`` at ``/work/rel-13b`` beside the
specification's lock built both grades' released layouts, the ECO stage on
each, the copy's synthesis and the views, with an empty build folder
(``make platform eco-copy``, then ``make eco1``, ``make synth ECO=1``,
``make views ECO=1`` and ``make views`` for each grade). Before the release
runs the clone was fast-forwarded to ``8986b00``, which adds the records of
signoff-13 and signoff-14 to ``runs/`` and changes the README and
``signoff/pending``, and no build input. ``make signoff ECO=1
SIGNOFF_ARGS=--release`` then ran the whole ``signoff run
signoff/lmf_eco1.toml -j 8 --release`` and the own checks, 33 minutes, and
ended with status 0. The released DEF (md5 ``fab809ac``) and the ECO's DEF
(md5 ``0d08336a``) were byte for byte those of signoff-08 and signoff-13.

::

    PASS  rebuilt      4 of 4 items passed
    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       6 of 6 items passed, 150 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lmf_eco1: 32 passed; not applicable: antenna, levels

The faults check planted the six faults of ``signoff/lmf_eco1.toml``, the
RTL patch that keeps the compare at 32 among them (caught by the bench),
and each was caught. Every recorded figure lay within the record of
signoff-13. The own checks passed (``xcheck``, ``scan-shift`` with 17 of 17
chains, ``slvt-share`` 3.0%, ``check-final``, ``check-withdrawn``,
``check-views``), and ``check-recovery`` ended OPEN on its listed inverter
row.
