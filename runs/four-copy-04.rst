four-copy-04: the trial on the views of the power layout
=========================================================

The views were rebuilt from the layout of run power-04 (the new clock gates,
flop size recovery and the skew repairs that follow clock gates) and
committed. The abstract is the same file as before (sha256
``6a76042c7898a242``); the Liberty views are new (``9ec97b604a5b9d7d``
slow, ``2ee6e6db3fd29ce2`` typical, ``781ea1fc9f8db7de`` fast). ``make
four-copy`` on them passed every check on four threads::

    four-copy: corridor of copy 0 open on M4, closed on 14 other layers PASS
    four-copy: global route of 3980 signal nets, overflow 0 tracks PASS
    four-copy: detailed route leaves 0 violations PASS
    four-copy: corridor of copy 0 carries 16 of 16 monitor nets on M4, 0 other nets on M4, no wire off M4 PASS
    four-copy: slow: 0 of 1936 switching copy outputs over their Liberty max_transition, worst match_valid of copy 1 at 305.1 of 320.0 ps, 396 outputs without an arc left out PASS
    four-copy: every check PASS in 17 s

Copies 1 to 3 printed the same as copy 0. The views now place the clock of
``clk`` at 355.0 ps at SS, 247.5 ps at TT and 187.2 ps at FF, the midpoint
of each corner's arrival range, and the trial launches and captures the
card's port paths there. Worst port-path slack of the four copies and the
longest card side, in ps, against four-copy-03 on the views of signoff-07:

=========================  ================  ================
Figure                     signoff-07 views  power-04 views
=========================  ================  ================
SS setup, worst interface  +98.6 (match)     +90.7 (match)
FF hold, worst interface   +11.8 (register)  +13.3 (register)
SS card side, match        52.8 of 440       58.9 of 440
Router violations          0                 0
Worst output slew at SS    250.7 of 320      305.1 of 320
=========================  ================  ================

Every port path of every copy meets its budget at SS, TT and FF. The worst
switching output, ``match_valid``, is 54 ps slower than on the views of
signoff-07 and 15 ps inside its limit: the ECO holds it to 250 ps at the
constraints' 10 fF, and the trial's wire to the card's cell loads it more.
The mirrored-copy and M4-closed faults were not run by hand on these views;
the release run plants both.
