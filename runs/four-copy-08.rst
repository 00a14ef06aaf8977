four-copy-08: the trial on the ECO 1 views after the leaf change
================================================================

``make four-copy ECO=1`` and ``make four-copy ECO=1 GRADE=900`` ran in the
build folder of ``/work/main`` on the ECO views rebuilt after the change of
eco1-02 (the new flops' clock leaf): the one abstract (sha256
``6a76042c7898a242``, that of release 1.2) and the ECO's Liberty views
(800 MHz: ``views/eco1/lmf_slow.lib`` sha256 ``4ed2037d0f091da7``, typical
``32ece005862fa501``, fast ``c6d5431d1eebd892``; 900 MHz:
``bc58cc04ae99bab7``, ``7de104088c8f61b4``, ``09476c3648fb6477``). Both
passed every check, in 9 and 11 s::

    four-copy: global route of 3980 signal nets, overflow 0 tracks PASS
    four-copy: detailed route leaves 0 violations PASS
    four-copy: every check PASS in 9 s

Worst port-path slack of the four copies, in ps, against the 1.2 views
(four-copy-06 and four-copy-07) and the first ECO views (four-copy-07):

=================  ==============================  ==============================
Figure             800 MHz, 1.2 / first / now      900 MHz, 1.2 / first / now
=================  ==============================  ==============================
Setup, SS          +94.1 / +120.7 / +93.2          +24.5 / +49.0 / +24.6
Setup, TT          +267.8 / +287.6 / +267.3        not recorded / +216.6 / +201.4
Setup, FF          +361.0 / +376.5 / +360.6        not recorded / +300.1 / +289.1
Hold, SS           +37.5 / +38.2 / +38.2           not recorded / +35.7 / +35.7
Hold, TT           +20.6 / +21.1 / +21.1           not recorded / +20.9 / +21.0
Hold, FF           +13.3 / +13.6 / +13.6           +14.8 / +15.0 / +15.0
Output slew, SS    305.1 / 305.1 / 305.1 ps        248.6 / 248.5 / 248.6 ps
=================  ==============================  ==============================

The first ECO views placed the trial's ``clk`` edge about 26 ps earlier,
because the scorer's copy sat on a tree net that drives further buffers.
The new flops now hang on true leaves, the views' ``clk`` insertion is
within 1.6 ps of 1.2 at every corner (integration notes, section Release
1.3), and the port paths are back within 1 ps of the 1.2 views.
