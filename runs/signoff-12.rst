signoff-12: release 1.2, 900 MHz grade
======================================

In the same clone of ``30a9747`` as signoff-11, after that run, ``make
signoff GRADE=900 SIGNOFF_ARGS=--release`` built the 900 MHz views and ran
the whole ``signoff run signoff/lmf_900.toml -j 8 --release`` (23 minutes)
and the own checks, 26 minutes in all, ending with status 0. The final DEF
(md5 ``652e6321``) was byte for byte that of signoff-10 and grade900-02b,
and the rebuilt Liberty views equal the committed ``views/lmf_900_*.lib``.
The verdict::

    PASS  rebuilt      4 of 4 items passed
    PASS  lock         3 of 3 items passed
    PASS  bench        14 of 14 items passed
    PASS  slack        36 of 36 items passed, 289 s
    PASS  ir           2 of 2 items passed, 1131 s
    PASS  exceptions   3 of 3 items passed, 1370 s
    PASS  clocks       16 of 16 items passed, 1370 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 29 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lmf_900: 31 passed; not applicable: frozen, antenna, levels

Every recorded figure equals that of signoff-10 in ``runs/signoff.csv``
(setup +24.1 ps at SS, hold +10.5 ps, logic power 8.56 mW, 75,476 placed
cells, IR 11.9 mV). The eight faults of ``signoff/lmf_900.toml``, the two
four-copy faults at the 900 MHz card clock among them, were caught. The own
checks passed, ``check-handoff-sdc`` included (``xcheck``, ``scan-shift``
17 of 17 chains, ``slvt-share`` 4.6%, ``check-final`` 56.6%,
``check-withdrawn``, ``check-views``), and ``make check-recovery`` ended
OPEN on its listed inverter row (5,321 against 1,500).

Together with signoff-11, one commit is signed off in both grades beside
today's lock.
