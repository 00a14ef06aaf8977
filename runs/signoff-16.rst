signoff-16: release 1.3, 900 MHz after ECO 1
============================================

In the clone of signoff-15 (``/work/rel-13b`` at ``8986b00``), ``make
signoff ECO=1 GRADE=900 SIGNOFF_ARGS=--release`` ran the whole ``signoff
run signoff/lmf_900_eco1.toml -j 8 --release`` and the own checks, 33
minutes. The released DEF (md5 ``652e6321``) and the ECO's DEF (md5
``88721e20``) were byte for byte those of signoff-10 and signoff-14. The run
ended in SIGNOFF FAIL on the ECO's goal of rerouted nets, which
``signoff/pending`` lists; the release bars allow no open item::

    PASS  frozen       7 of 7 items passed
    PASS  slack        36 of 36 items passed
    FAIL  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 1533 (at most 1000) [open: 1,533 nets rerouted against the ECO's goal of 1,000 ...]
    PASS  faults       6 of 6 items passed, 150 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL lmf_900_eco1 (not signed off): 31 passed; failed: goals; not applicable: antenna, levels

Every other check passed, the six faults of the configuration were planted
and caught, and every recorded figure lay within the record of signoff-14.
The own checks passed (``xcheck``, ``scan-shift`` with 17 of 17 chains,
``slvt-share``, ``check-final``, ``check-withdrawn``, ``check-views``), and
``check-recovery`` ended OPEN on its listed inverter row. The 900 MHz layout
after ECO 1 is therefore not signed off: it meets every limit of the
specification and misses one of the ECO's own goals.
