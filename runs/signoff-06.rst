signoff-06: release 1.0, with the release bars
==============================================

A fresh clone of ``3dd89fe`` beside the specification's lock, with an empty
build folder, ran ``make signoff SIGNOFF_ARGS=--release`` in 70 minutes
(the flow and ECO 12, the whole sign-off run 54, the own checks and the
views check 4). Since signoff-05 the commit adds the views' SDC that stands
alone and its check, the port figures at SS, TT and FF, and records and
notes. The layout is the same. With ``--release`` an open item fails, and
the four-copy trial's fault is planted too::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 5 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       8 of 8 items passed, 35 s
            pass four_copy_mirrored : the command exited with 2 and printed 'monitor of copy 1 lies on'
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lmf: 31 passed; not applicable: frozen, antenna, levels

Every other check passed as in signoff-05: design, bench, size, structure,
crossings, placement, macros, grid, routing, corners, parasitics,
electrical, slack, clocks, sdc, constrained, exceptions, power, ir, drc,
lvs, coverage, mutants, equiv, rtl and gatesim. Not applicable: frozen,
antenna and levels, for the reasons given in ``signoff-05.rst``.

The record check compared the run with ``runs/signoff.csv`` of signoff-05.
Its 17 items are the 15 recorded figures and two items on the file itself
(every figure of the run is listed, and every listed figure was measured).
All 15 figures came out the same: setup +84.2 ps and hold +8.2 ps, power
132.35 mW, 64,175 synthesized cells, die 50,655 um2, 891,778 um of wire.
Of every figure in the report, only the RTL simulation time differs. The
worst paths, clock, IR and DRC lines are those of ``signoff-05.rst``.

The own checks passed after it: scan shift 17 of 17 chains with both chain
descriptions in agreement, no unknown after reset, SLVT 3.3% (2,904 of
88,277 cells), the final layout against the floorplan, no withdrawn shape,
the views, and the views' SDC against the project's own in plain OpenSTA
sessions (``check-handoff-sdc: PASS``, 0.000 ps apart on every endpoint at
SS in both modes).

Open and unchecked
------------------

The estimates and samples of signoff-05 stand: typical-only SRAM views, 304
of 55,613 RTL compare points on 20,000 random cycles, the DRC sample of 105
of 522 windows, and surviving mutants 93 and 97. The release bars passed
with these, because the command lists them as notes, not as open items.
