signoff-33: release 1.4 at 900 MHz after ECO 1, SIGNOFF PASS
=============================================================

``make signoff ECO=1 GRADE=900 SIGNOFF_ARGS="--record -j 14"`` ran in the
clean clone ``/work/fx`` at ``736e411``, after signoff-32, on the ECO 1
layout of ``runs/eco1-03.rst``, built on the 900 MHz layout of
layout-14's run d: the whole ``signoff run signoff/lmf_900_eco1.toml
--record`` on 14 cores and the own checks, 44 minutes with the make steps
that the clone's file dates called for (they rebuilt the same layout).

The run ended in SIGNOFF PASS::

    PASS  equiv        6 of 6 items passed, 251 s
    PASS  frozen       7 of 7 items passed, 291 s
    PASS  gatesim      22 of 22 items passed, 824 s
    PASS  rtl          7 of 7 items passed, 854 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       6 of 6 items passed, 142 s
    SIGNOFF PASS lmf_900_eco1: 31 passed; not applicable: antenna, levels, record

The ECO netlist is proved equal to the copy's synthesis, and the
gate-level ``min_length`` cases pass: both copies of the record-push net
now take the compare with MIN_LENGTH (signoff-31 failed all three checks).

=====================  =============  ===========
Goal                   Limit          Result
=====================  =============  ===========
Cells added            at most 300    126
Cells removed          at most 50     4
Cells resized                         0
Start cells moved      0              0
Nets rerouted          at most 1,000  272
Setup, func, SS        +20 ps         +25.5 ps
Hold, every corner     +8 ps          +11.9 ps (FF)
=====================  =============  ===========

The worst setup paths at SS are the released AXI response counters
(``u_axi.writes_outstanding[6]`` from ``axi_bvalid``, +25.5 ps, as in
signoff-29); the worst path that the ECO made runs from
``u_scorer.record_min_length[0]`` into the record slots at +37.4 ps. Other
figures: setup at TT and FF +196.9 and +287.6 ps, shift +131.2 ps at SS,
hold at SS and TT +29.9 and +21.8 ps, port skew 38.9 ps, clock skew
129.4 ps, latency 329.6 ps and slew 48.8 ps, logic power 8.62 mW of
147.1 mW, IR drop 1.88%, 62,956 synthesized and 76,674 placed cells, 57.0%
utilization. Mutants 93 and 96 survive.

The own checks passed but ``check-recovery``, OPEN on its listed inverter
row (5,242 inverters behind flip-flop outputs), with 2,015 hold-repair
cells (at most 2,500); ``scan-shift`` passed 17 of 17 chains
(17,658 flops); SLVT share 3.8% of 76,674 cells.
