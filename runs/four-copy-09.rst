four-copy-09: the trial on the release 1.4 views
================================================

``make four-copy`` and ``make four-copy ECO=1``, each with and without
``GRADE=900``, ran on the views of the layout-14 layouts: the one abstract
with the keep-out hole centred at (94.896, 88.965) um, and each
configuration's Liberty views. The trial now also checks that a 24 um
square at the card's monitor spot of each copy touches no obstruction
(it finds 14 on the abstract of release 1.3), and takes the corridor at
y = 76.965 to 80.965 um.

On the views of the first 1.4 layouts (runs a and b of layout-14) the
800 MHz trial failed on the output slew of ``match_valid`` (725.5 ps at SS
against the view's 320 ps), driven by a delay cell that hold repair had
put at the port, and the 900 MHz trial missed port-path setup at SS by up
to 15.8 ps, because the latest register of that layout's clock tree arcs
(521.2 ps) moved the trial's card clock about 74 ps after the mean
arrival. The clock ECO now gives such a port its buffer back. On the views
of run d every trial passes every check:

=================  ===================  ===================  ===================  ===================
Figure             800 MHz              800 MHz, ECO 1       900 MHz              900 MHz, ECO 1
=================  ===================  ===================  ===================  ===================
Monitor sites      clear, 4 copies      clear                clear                clear
Routing            0 overflow, 0 DRC    0, 0                 0, 0                 0, 0
Worst setup        +88.2 ps             +104.9 ps            +8.2 ps              +16.7 ps
Worst hold         +12.2 ps             +12.3 ps             +15.2 ps             +15.3 ps
Worst output slew  256.8 ps             256.8 ps             254.7 ps             254.7 ps
Clock arcs, SS     291.9 to 405.8 ps                         300.7 to 459.1 ps
=================  ===================  ===================  ===================  ===================

The worst output slew is that of ``match_valid`` at SS, against the views'
320 ps. The 900 MHz setup margin of the trial, +8.2 ps, is smaller than
that of release 1.3 (+24.6 ps).
