four-copy-07: the trial on the ECO 1 views
==========================================

``make four-copy ECO=1`` and ``make four-copy ECO=1 GRADE=900`` ran in the
build folder of ``/work/main`` at commit ``fe88472`` on the committed views:
the one abstract (sha256 ``6a76042c7898a242``, that of release 1.2) and the
ECO's Liberty views (800 MHz: ``views/eco1/lmf_slow.lib`` sha256
``1374f016a23b86b9``, typical ``20c03d2aed73b4b6``, fast
``146cf882fffcc548``; 900 MHz: ``afe36150b2bbfcb3``, ``a8fb0c2e02b96bb4``,
``6f1048b7697eefad``). Both passed every check in 9 s::

    four-copy: global route of 3980 signal nets, overflow 0 tracks PASS
    four-copy: detailed route leaves 0 violations PASS
    four-copy: every check PASS in 9 s

Worst port-path slack of the four copies, in ps, against the 1.2 views
(four-copy-06):

=================  =====================  =====================
Figure             800 MHz, 1.2 / ECO 1   900 MHz, 1.2 / ECO 1
=================  =====================  =====================
Setup, SS          +94.1 / +120.7         +24.5 / +49.0
Setup, TT          +267.8 / +287.6        not recorded / +216.6
Setup, FF          +361.0 / +376.5        not recorded / +300.1
Hold, SS           +37.5 / +38.2          not recorded / +35.7
Hold, TT           +20.6 / +21.1          not recorded / +20.9
Hold, FF           +13.3 / +13.6          +14.8 / +15.0
Output slew, SS    305.1 / 305.1 ps       248.6 / 248.5 ps
=================  =====================  =====================

The 800 MHz figures of 1.2 were read again on the same day with ``make
four-copy`` and match four-copy-06. The 900 MHz ones of 1.2 are those of
four-copy-06, which gave only the worst of each kind.

The AXI, input and match paths moved by about 26 ps, setup up and hold
down, because the ECO's views place the trial's ``clk`` edge earlier. The
trial puts it midway between the earliest and latest register, and the
scorer's copy of MIN_LENGTH sits on an early leaf, which moved the earliest
``clk`` register at SS from 286.1 to 231.8 ps (800 MHz). The latest moved
by 1.3 ps. The integration notes give both views' ranges. The worst hold,
on the register port at FF, is not on those paths and moved by 0.3 ps.
