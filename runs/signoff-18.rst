signoff-18: release 1.3, 900 MHz grade as released in 1.2
========================================================

In the same clone, ``make signoff GRADE=900 SIGNOFF_ARGS=--release`` ran
the whole ``signoff run signoff/lmf_900.toml -j 8 --release`` and the own
checks. The final DEF was byte for byte that of signoff-10 (md5
``652e6321``). The run ended in SIGNOFF FAIL on the same fault entry as
signoff-17, whose patch had lost its context::

    ERROR faults       7 of 8 items passed, 30 s
            error four_copy_mirrored: patch exited with 1: 1 out of 1 hunk FAILED
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL lmf_900 (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

Every other check passed. After the clone was fast-forwarded to ``65dbfbb``
(the mended patch), the fault was planted by hand and caught, and the trial
passed again without it::

    four-copy: monitor of copy 1 lies on 7 obstructions of its copy, corridor on 1 FAIL
    four-copy: every check PASS in 8 s

``signoff run signoff/lmf.toml --only faults`` at ``65dbfbb`` passed its 10
non-release faults. The release runs of both 1.2 configurations were not
made again at a commit with the mended patch.
