signoff-30: release 1.4 at 800 MHz after ECO 1, one goal missed
================================================================

``make signoff ECO=1 SIGNOFF_ARGS=--record`` ran in the clean clone
``/work/fx`` at ``7f9e8f0`` on the ECO 1 layout built on the 800 MHz
layout of layout-14's run d: the whole ``signoff run
signoff/lmf_eco1.toml -j 8 --record`` and the own checks, 30 minutes.

The run ended in SIGNOFF FAIL on one goal::

    PASS  frozen       7 of 7 items passed, 267 s
    FAIL  goals        11 of 12 items passed, 0 s
            fail setup_slack_func_SS_ns: 0.069017 (at least 0.084)
    PASS  faults       6 of 6 items passed, 135 s
    SIGNOFF FAIL lmf_eco1 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, record

The worst path at SS runs from ``u_fingerprint.fp_valid`` through the idle
tree and the register unit's write rule (``u_regs._3638_`` to
``u_regs._3670_``) into the ECO's error multiplexer ``u_regs.eco1_error``
ahead of ``u_regs.err_hold``. On this layout the ECO placed the register
unit's new cells in two groups about 100 um apart, by the registers that
they read (``command_address`` near y = 135 um, ``rdata_hold`` near
y = 33 um), and the ECO stage's repair ended short of its target::

    ECO 1 after: slow setup 58.9 ps, hold 29.4 ps
    [INFO RCX-0970] The rounds end short of the target (setup), since repair_timing fell short of the target in round 2

The miss is listed in ``signoff/pending``; it was not mended in this
session.

=====================  =============  ===========
Goal                   Limit          Result
=====================  =============  ===========
Cells added            at most 300    144
Cells removed          at most 50     2
Cells resized                         0
Start cells moved      0              0
Nets rerouted          at most 1,000  377
Setup, func, SS        +84 ps         +69.0 ps, missed
Hold, every corner     +8 ps          +8.9 ps (FF)
=====================  =============  ===========

Other figures: setup at TT and FF +272.6 and +365.1 ps, shift +100.2 ps at
SS, port skew 33.9 ps, clock slew 39.8 ps, logic power 7.72 mW, IR drop
1.68%, 63,308 synthesized and 75,466 placed cells. The own checks passed
but ``check-recovery``, OPEN on its listed inverter row (5,172), with
1,732 hold-repair cells.
