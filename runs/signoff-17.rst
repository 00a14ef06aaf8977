signoff-17: release 1.3, 800 MHz grade as released in 1.2
========================================================

In the clone of signoff-15 (``/work/rel-13b`` at ``8986b00``), ``make
signoff SIGNOFF_ARGS=--release`` ran the whole ``signoff run
signoff/lmf.toml -j 8 --release`` and the own checks. The final DEF was
byte for byte that of signoff-08 (md5 ``fab809ac``), as in release 1.2. The
run ended in SIGNOFF FAIL on one fault entry::

    ERROR faults       11 of 12 items passed, 38 s
            error four_copy_mirrored: patch exited with 1: 1 out of 1 hunk FAILED -- saving rejects to file flow/four_copy/four_copy.mk.rej
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL lmf (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

ECO 1 gave the four-copy trial a build folder of its own for ``ECO=1``,
which changed the line of ``flow/four_copy/four_copy.mk`` that the fault's
patch names as context, so the patch no longer applied. The patch's context
was brought up to date in ``0bed64d``. Every other check passed, every
recorded figure lay within the record, and the own checks passed as in
signoff-11 (``check-recovery`` OPEN on its listed row). The 800 MHz layout
of 1.2 is unchanged, but this run does not sign it off at ``8986b00``.
