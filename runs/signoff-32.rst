signoff-32: release 1.4 at 800 MHz after ECO 1, SIGNOFF PASS
=============================================================

``make signoff ECO=1 SIGNOFF_ARGS="--record -j 14"`` ran in the clean
clone ``/work/fx`` at ``736e411`` on the ECO 1 layout of
``runs/eco1-03.rst``, built on the 800 MHz layout of layout-14's run d:
the whole ``signoff run signoff/lmf_eco1.toml --record`` on 14 cores
(26 minutes) and the own checks.

The run ended in SIGNOFF PASS::

    PASS  frozen       7 of 7 items passed, 385 s
    PASS  equiv        6 of 6 items passed, 408 s
    PASS  gatesim      22 of 22 items passed, 912 s
    PASS  rtl          7 of 7 items passed, 977 s
    PASS  goals        12 of 12 items passed, 0 s
    PASS  faults       6 of 6 items passed, 124 s
    SIGNOFF PASS lmf_eco1: 31 passed; not applicable: antenna, levels, record

=====================  =============  ===========
Goal                   Limit          Result
=====================  =============  ===========
Cells added            at most 300    124
Cells removed          at most 50     4
Cells resized                         0
Start cells moved      0              0
Nets rerouted          at most 1,000  226
Setup, func, SS        +84 ps         +90.2 ps
Hold, every corner     +8 ps          +10.4 ps (FF)
=====================  =============  ===========

The worst setup path at SS is the read-back of ``u_regs.rdata_hold[1]``
from ``u_regs.command_address[3]``. The error path that failed signoff-30
(+69.0 ps) reads +103.7 ps into ``u_regs.err_hold``, and bit 3 of the
read-back +137.1 ps (+107.2 in signoff-30). Other figures:
setup at TT and FF +265.5 and +359.7 ps, shift +90.2 ps at SS, hold at SS
and TT +38.4 and +23.5 ps, port skew 34.0 ps, clock skew 87.2 ps, latency
320.4 ps and slew 39.8 ps, logic power 7.72 mW of 131.2 mW, IR drop
1.68%, 63,308 synthesized and 75,458 placed cells, 56.7% utilization.
Mutants 93 and 96 survive, as in signoff-28.

The own checks passed but ``check-recovery``, OPEN on its listed inverter
row (5,168 inverters behind flip-flop outputs), with 1,746 hold-repair
cells (at most 2,500); ``scan-shift`` passed 17 of 17 chains
(17,658 flops).
