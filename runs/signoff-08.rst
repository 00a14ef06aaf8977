signoff-08: release 1.1 with the power work, recorded
======================================================

First run: one scan enable pin over its slew limit
--------------------------------------------------

A fresh clone of ``2425d33`` beside the specification's lock, with an empty
build folder, ran ``make signoff SIGNOFF_ARGS=--record`` (a first call with
``--record --release`` together was refused by sign-off, which wants the
record written in a run of its own). The layout's final DEF was byte for
byte that of run power-04. Every check passed but one::

    FAIL  electrical   11 of 13 items passed, 773 s
            fail slew/func/SS: 1 pins over; worst u_regs.u_mask_gate.u_icg/SE 0.3369 ns (at most 0.32)
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       9 of 9 items passed, 76 s
    SIGNOFF FAIL lmf (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, record

The scan enable tree is built after global placement and kept from repair,
and the clock tree builder moves clock gates to places of its own. The new
gate ``u_regs.u_mask_gate`` ended 130 um from the leaf buffer (a BUFx4 with
32 pins) that drives its test enable, which put 75 fF on the leaf. 69 scan
enable pins, all of them clock gates, lay more than 40 um from their leaf,
against a 99th percentile of 9.6 um. The router's own session read the
worst of them at 146 ps, so a repair by its slew figure would not have
caught it.

The ECO now moves each scan enable pin more than 40 um from its leaf
buffer to the nearest leaf (``flow/scan_enable.tcl``), before the other
edits are placed and routed. On the same routed database it moved the 69
pins with no routing violation, and sign-off's ``--only electrical`` and
``--only slack`` then passed (13 of 13 and 36 of 36, setup +88.1 ps at SS,
hold +8.4 ps at FF). A second whole run from ``634f7ff`` failed the rebuilt
check at once, because the views had not been built again after the fix,
and was stopped. The views were rebuilt and committed (``c2b5a37``).
