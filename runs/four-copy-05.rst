four-copy-05: the trial on the views of release 1.1
===================================================

The views of commit ``c2b5a37`` are the ones that the recorded run of
signoff-08 built again and that sign-off's rebuilt check held equal. The
abstract is the same file as in four-copy-04 (sha256
``6a76042c7898a242``); the Liberty views changed with the scan enable
regroup of the ECO (``60f7fa916183fb3a`` slow, ``5a6e79691673f862``
typical, ``750e1bcf08b42334`` fast). ``make four-copy``, run in the build
folder of that recorded run, passed every check on four threads::

    four-copy: corridor of copy 0 open on M4, closed on 14 other layers PASS
    four-copy: global route of 3980 signal nets, overflow 0 tracks PASS
    four-copy: detailed route leaves 0 violations PASS
    four-copy: corridor of copy 0 carries 16 of 16 monitor nets on M4, 0 other nets on M4, no wire off M4 PASS
    four-copy: slow: 0 of 1936 switching copy outputs over their Liberty max_transition, worst match_valid of copy 1 at 305.1 of 320.0 ps, 396 outputs without an arc left out PASS
    four-copy: every check PASS in 8 s

Copies 1 to 3 printed the same as copy 0. The views place the clock of
``clk`` at 354.9 ps at SS, 247.4 ps at TT and 187.2 ps at FF, the midpoint
of each corner's arrival range. Worst port-path slack of the four copies
and the longest card side, in ps, against four-copy-04:

=========================  ================  ================
Figure                     power-04 views    release 1.1 views
=========================  ================  ================
SS setup, worst interface  +90.7 (match)     +94.1 (AXI)
SS setup, match            +90.7             +99.0
FF hold, worst interface   +13.3 (register)  +13.3 (register)
SS card side, match        58.9 of 440       58.9 of 440
Router violations          0                 0
Worst output slew at SS    305.1 of 320      305.1 of 320
=========================  ================  ================

Every port path of every copy meets its budget at SS, TT and FF. The
worst switching output is still ``match_valid`` at 305.1 ps, 15 ps inside
its limit. The mirrored-copy and M4-closed faults were not run by hand on
these views; the release run plants both.
