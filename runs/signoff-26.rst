signoff-26: the first whole run of release 1.4 at 800 MHz
==========================================================

``make signoff SIGNOFF_ARGS=--record`` ran in ``/work/main`` on the 800 MHz
layout of layout-14 (fixed RTL, centred keep-out, port driver of
``match_valid`` back to a buffer), with the views of ``5ed234a`` committed:
the whole ``signoff run signoff/lmf.toml -j 8 --record`` and the own
checks, 33 minutes.

The run ended in SIGNOFF FAIL on one fault of its own list::

    PASS  slack        36 of 36 items passed, 409 s
    PASS  clocks       16 of 16 items passed, 1619 s
    PASS  mutants      2 of 2 items passed, 1714 s
    PASS  goals        8 of 8 items passed, 0 s
    FAIL  faults       10 of 11 items passed, 43 s
            fail unknown_after_reset: the command exited with 0 and did not print 'axi_rready unknown'
    SIGNOFF FAIL lmf (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

The fault patches ``rtl/lmf_axi.sv`` in sign-off's copy of the project and
expects ``make xcheck`` to fail. The check simulated the fixed copy in
``build/fixed``, which it named only in its recipe, so make did not build
the copy again from the patched RTL, and the check ran on the unpatched
RTL. ``make xcheck`` now has the copy's files as prerequisites, and
``signoff run signoff/lmf.toml --only faults`` then passed 11 of 11. Every
other check passed; the figures are those of signoff-27.

Of the own checks, ``check-recovery`` failed on a target that the release
1.1 plan set, besides its listed inverter row::

    recovery: hold-repair cells 2778 (at most 2500; 1328 BUFx2, 522 BUFx4, 350 HB1xp67, 192 HB2xp67, 304 HB3xp67, 82 HB4xp67) FAIL
    recovery: inverters behind a flop output 5249 (at most 1500; of 17642 flops) FAIL, open in signoff/pending as recovery-inverters
    recovery: row-less core outside the corridor 16.7 (at most 100.0; um2, from 3221 rows) pass

The release 1.3 layouts needed 1,988 (800 MHz) and 1,723 (900 MHz)
hold-repair cells, and this first 1.4 layout 2,778 (2,908 at 900 MHz); the
cause was not traced. The layouts of layout-14's run d need 1,731 and
1,999, within the target.
