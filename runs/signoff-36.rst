signoff-36: release 1.4 at 800 MHz, failed on two scan-description faults
=========================================================================

The clone of signoff-34 at ``f96682b`` ran ``signoff run
signoff/lmf.toml -j 14 --release`` after signoff-35, 21 minutes. It ended
in SIGNOFF FAIL::

    PASS  rebuilt      4 of 4 items passed, 4 s
    PASS  slack        36 of 36 items passed, 308 s
    PASS  clocks       16 of 16 items passed, 1225 s
    PASS  goals        8 of 8 items passed, 0 s
    FAIL  faults       11 of 13 items passed, 36 s
            fail scan_description_inversion: the command exited with 0 and did not print 'chain 5: FAIL, lmf_scan.txt gives'
            fail scan_description_complement: the command exited with 0 and did not print 'marks u_core_reset.reset$_DFF_P_'
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF FAIL lmf (not signed off): 30 passed; failed: faults; not applicable: frozen, antenna, levels

The two faults are planted only at a release. Each edits the built scan
description in ``build/flow/views`` and expects ``make scan-shift`` to
fail. In the fault's copy make wrote the description anew from the
netlist, because the built views were older than the released layout's
netlist: this session's make steps in the clone had rewritten the layout
(with the same netlist) after the views were built. The planted edit was
thus overwritten and the check passed. The faults are sound; the build
folder's dates were not.

The built views were then made again for both grades (``make views``,
``make views GRADE=900``). Their Liberty views differed from those
committed with layout-14 run d, because the released layouts had changed:
the clock ECO of the released layouts (``make eco``) reads the same hold
margin as the ECO 1 stage, ``LMF_ECO_HOLD_MARGIN``, which went from 10 to
13 ps at ``0fde682``, and the clone's make steps ran it again. At 800 MHz
the released layout now has 75,338 placed cells against 75,324 and hold
at FF +10.4 ps against +8.4 (signoff-37); the abstract is the same byte
for byte. The ECO 1 layouts of signoff-32 to signoff-35 stand on these
released layouts. The rebuilt views were committed at ``65aa21f``. The
900 MHz release run that had started after this one was stopped, since
its built views were older than its layout in the same way.

Every recorded figure of this run lay within the record of signoff-28
(the record check passed).
