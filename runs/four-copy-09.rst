four-copy-09: the trial on the release 1.4 views
================================================

``make four-copy`` and ``make four-copy ECO=1``, each with and without
``GRADE=900``, ran in the build folder of ``/work/main`` on the views of
the layout-14 layouts: the one abstract with the keep-out hole centred at
(94.896, 88.965) um, and each configuration's Liberty views. The trial now
also checks that a 24 um square at the card's monitor spot of each copy
touches no obstruction, and takes the corridor at y = 76.965 to 80.965 um.

The first 800 MHz trial failed on the output slew of ``match_valid``
(725.5 ps at SS against the view's 320 ps), driven by a delay cell that
hold repair had put at the port. The clock ECO now gives such a port its
buffer back (layout-14), and the trial then passed. Both 800 MHz trials
pass every check; both 900 MHz trials fail on port-path setup at SS.

=================  ===================  ===================  ===================  ===================
Figure             800 MHz              800 MHz, ECO 1       900 MHz              900 MHz, ECO 1
=================  ===================  ===================  ===================  ===================
Monitor sites      clear, 4 copies      clear                clear                clear
Routing            0 overflow, 0 DRC    0, 0                 0, 0                 0, 0
Worst setup        +100.6 ps            +100.2 ps            -15.8 ps (axi, SS)   -15.7 ps (axi, SS)
Worst hold         +16.3 ps             +16.6 ps             +17.7 ps             +17.5 ps
Worst output slew  294.2 ps (in_ready)  within 320 ps        254.8 ps             within 320 ps
=================  ===================  ===================  ===================  ===================

The 900 MHz misses, from the trial's paths::

    four-copy: slow: c0_clk registers clocked 282.8 to 521.2 ps, launch and capture at 402.0 ps
    four-copy: slow: copy 0 axi   611 ports, setup   -15.8 ps, hold   62.4 ps, card side   8.1 of 498 ps FAIL
    four-copy: slow: copy 0 match  89 ports, setup    -4.6 ps, hold   86.2 ps, card side  49.2 of 392 ps FAIL

The worst path is ``axi_rvalid`` into the slice, whose view gives a setup
time of 200.8 ps at the clock pin. The trial launches and captures the
card's clock midway between the earliest and the latest register of the
views' clock tree arcs. The latest register of the 900 MHz layout is
clocked at 521.2 ps, so the trial's clock lies about 74 ps after the mean
arrival that the clock ECO measured (328.3 ps), and every input path of
the card loses that much against sign-off's port budgets, which count from
a register near the mean and hold (layout-14, sign-off's slack check).
Which register sets the 521.2 ps arc was not traced. The miss is listed in
``signoff/pending`` (``four-copy-900``).
