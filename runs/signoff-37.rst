signoff-37: release 1.4 at 800 MHz, SIGNOFF PASS
================================================

The clone ``/work/fx``, fast-forwarded to ``65aa21f`` (the rebuilt views of
the released layouts, see signoff-36), ran ``signoff run
signoff/lmf.toml -j 14 --release``, 24 minutes::

    PASS  rebuilt      4 of 4 items passed, 3 s
    PASS  slack        36 of 36 items passed, 320 s
    PASS  clocks       16 of 16 items passed, 1400 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       13 of 13 items passed, 45 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lmf: 31 passed; not applicable: frozen, antenna, levels

The two scan-description faults that signoff-36 missed were caught. The
run judged the released layout whose clock ECO pads hold to 13 ps: setup
at SS, TT and FF +93.9, +266.2 and +360.3 ps, hold +38.5, +23.7 and
+10.4 ps, port skew 34.0 ps, logic power 7.70 mW, 62,330 synthesized and
75,338 placed cells. Every recorded figure lay within the record of
signoff-28. The own checks of this layout were not run again.
