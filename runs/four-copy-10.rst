four-copy-10: the trial on the views of the mended ECO 1 layouts
================================================================

``make four-copy ECO=1`` and ``make four-copy ECO=1 GRADE=900`` ran on the
views that ``make views ECO=1`` built from the ECO 1 layouts of
``runs/eco1-03.rst`` (commit ``1b53fc1``): the one abstract of release 1.4,
unchanged, and the ECO's new Liberty views of each grade. The trials
without ECO 1 are those of four-copy-09, whose views did not change.

Both trials pass every check:

=================  ===================  ===================
Figure             800 MHz, ECO 1       900 MHz, ECO 1
=================  ===================  ===================
Monitor sites      clear, 4 copies      clear, 4 copies
Routing            0 overflow, 0 DRC    0 overflow, 0 DRC
Worst setup        +87.9 ps             +7.8 ps
Worst hold         +15.2 ps             +18.7 ps
Worst output slew  256.8 ps (SS)        254.7 ps (SS)
=================  ===================  ===================

The worst setup is the smallest setup slack of any port group and copy at
any corner in the trial's log, and the worst hold likewise; four-copy-09
read +104.9 and +16.7 ps of setup on the views of the first ECO layouts.
