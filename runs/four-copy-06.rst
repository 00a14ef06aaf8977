four-copy-06: the trial on the views of both grades
===================================================

The trial's card clock and port budgets now follow the grade
(``flow/four_copy/card.sdc`` and ``timing.tcl`` read ``LMF_GRADE``), so it
was run on the committed views of each grade, in the build folder of
``/work/main`` at commit ``4991ca8``, on four threads:

* ``make four-copy``: the 800 MHz views of release 1.1 with the card clock
  at 1,250 ps and the budgets of 560, 500 and 440 ps.
* ``make four-copy GRADE=900``: the 900 MHz Liberty views
  (``views/lmf_900_*.lib``: sha256 ``43e00edf75d633c0`` slow,
  ``0386f91430f46baa`` typical, ``1ef8fec829945c9b`` fast) with the card
  clock at 1,111 ps and the budgets of 498, 445 and 392 ps.

Both read the one abstract (sha256 ``6a76042c7898a242``), which both grades'
layouts give byte for byte. Both passed every check::

    four-copy: global route of 3980 signal nets, overflow 0 tracks PASS
    four-copy: detailed route leaves 0 violations PASS
    four-copy: corridor of copy 0 carries 16 of 16 monitor nets on M4, 0 other nets on M4, no wire off M4 PASS
    four-copy: every check PASS in 8 s

The 800 MHz figures are those of four-copy-05, digit for digit. Worst
port-path slack of the four copies and the longest card side, in ps:

===========================  =====================  =====================
Figure                       800 MHz                900 MHz
===========================  =====================  =====================
``clk`` placed at, SS        354.9                  351.0
SS setup, worst interface    +94.1 (AXI)            +24.5 (match)
SS setup, AXI                +94.1                  +32.5
FF hold, worst interface     +13.3 (register)       +14.8 (register)
SS card side, longest        62.8 of 500 (input)    81.1 of 445 (input)
Router violations            0                      0
Worst output slew at SS      305.1 of 320           248.6 of 320
===========================  =====================  =====================

At 900 MHz every port path of every copy meets its budget at SS, TT and
FF, with the match stream of copy 1 closest at +24.5 ps. The worst output
slew at SS is 248.6 ps against 305.1 ps at 800 MHz; the cause was not
traced. The mirrored-copy and M4-closed faults were not run by
hand; the release runs of both configurations plant them.
