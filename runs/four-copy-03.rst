four-copy-03: monitor corridor open on M4 only (draft, stand-in abstract)
=========================================================================

.. note::

   This is a draft. Every figure below comes from a stand-in abstract, not
   from the views of release 1.1. The figures will be replaced after the
   trial has run on the real 1.1 views.

In release 1.1 the slice gives the card's monitor wires M4 alone in the
monitor corridor (x 0 to 83.592 um, y 76.95 to 80.95 um in slice
coordinates), because the slice's own wires now cross the corridor on M1,
M3, M5 and M7. Its abstract leaves the corridor open on M4 and obstructs it
on M1 to M3, M5 to M9 and the implant layers. The trial of release 1.0
counted obstructions on M1 to M7 between the monitor's pins and the copy's
west edge, so it would refuse every copy of such an abstract before routing.

The stand-in was made from the committed 1.0 abstract (sha256
``1c5b0368f65dfcd0``) by adding the corridor as an obstruction on every layer
of the abstract's obstructions except M4 (the six implant layers and M1 to M3,
M5 to M9) and cutting the corridor out of M4, where the 1.0 abstract already
had no obstruction. Its sha256 is ``48be49c3808850ae``. The pins, the keep-out
and the Liberty views are those of 1.0 (``4154968a8cd8f979`` slow,
``eb2210b42e0aaee3`` typical, ``ce15f7667b8871f2`` fast). You run the trial on
another abstract with the Liberty views of ``views/`` as follows::

    make four-copy FOUR_COPY_LEF=FILE FOUR_COPY_WORK=build/four_copy_other

Without ``FOUR_COPY_LEF`` the trial reads ``views/lmf.lef`` as before.

Changes to the trial
--------------------

Before routing, the trial now reads the obstructions of each copy as placed
and requires, over that copy's whole corridor, no obstruction on M4 and full
cover on every other layer. The other layers are M1 to M3, M5 to M9 and every
implant layer that the abstract obstructs anywhere. The check of the monitor
in the keep-out stays as it was for the monitor itself (no obstruction on M1
to M7), and the band from the monitor's signal pins to the copy's west edge
must now be free on M4 alone.

The top places a routing blockage over each corridor on M2, M3, M5, M6 and
M7, the layers that the router may use for signals. A blockage holds in the
corridor alone, whereas a layer range holds for the whole net, and every
monitor net leaves its corridor on M4 and runs on down the channel on M3 and
M5. The blockages also keep every other top net off those layers in the
corridors.

After detailed routing the trial reads every signal wire and via of the top
and every supply shape, and fails a corridor that does not carry all 16
monitor nets of its copy on M4, or that holds any signal wire or via off M4.
Supply shapes count too, except on M9 and Pad, where the top's V9 arrays
reach the slice's M9 straps over the corridor by design.

Results on the stand-in
-----------------------

The run on commit ``6df246d`` passed every check in 18 s on four threads.
The corridor lines read::

    four-copy: monitor of copy 0 in the keep-out, corridor open on M4 PASS
    four-copy: corridor of copy 0 open on M4, closed on 14 other layers PASS
    four-copy: 20 blockages keep the top's signal wires in the corridors on M4
    four-copy: global route of 3980 signal nets, overflow 0 tracks PASS
    four-copy: detailed route leaves 0 violations PASS
    four-copy: corridor of copy 0 carries 16 of 16 monitor nets on M4, 0 other nets on M4, no wire off M4 PASS

Copies 1 to 3 printed the same. The table compares the trial as it stood in
``b22dac3`` on the 1.0 abstract with this run. Slack is the worst of the four
copies and the card side the longest, in ps.

=================================  ======================  ======================
Figure                             1.0 abstract, b22dac3   Stand-in, 6df246d
=================================  ======================  ======================
Signal wiring                      106.3 mm               106.4 mm
Wiring on M4 and M6                9.2 mm and 2.4 mm       10.4 mm and 1.2 mm
Vias                               10,036                  9,948
Router violations                  0                       0
SS setup, input stream             230.6                   229.1
SS setup, match stream             172.6                   172.9
SS hold, worst interface           47.0 (input stream)     47.0 (input stream)
SS card side, input stream         101.6 of 500            95.6 of 500
FF hold, input stream              20.0                    20.1
=================================  ======================  ======================

The AXI and register port slacks are unchanged at every corner, and no other
worst slack moved by more than 3.9 ps (TT setup, input stream, 368.4 to
364.5). On the 1.0 abstract some monitor wires crossed the corridor on M6
(last row of the table below). In this run M6 carries 1.2 mm less and M4
1.3 mm more, which fits those wires moving to M4, though the run does not
trace them.

Seen to fail
------------

==========================  =====================================================  ============================================================
Check                       Bad input                                              Printed
==========================  =====================================================  ============================================================
Corridor layers             the committed 1.0 abstract (``views/lmf.lef``)         ``corridor of copy 0 open on M4, open on 12 of 14 other
                                                                                   layers (um2: M1 334.4, ...) FAIL``, stopped before routing
Corridor on M4              the stand-in with an M4 obstruction over the           ``corridor of copy 0 obstructed on M4 over 334.4 of 334.4
                            corridor (``tests/faults/four_copy_m4_closed.py``)     um2, closed on 14 other layers FAIL`` and ``monitor of copy 0
                                                                                   lies on 0 obstructions of its copy, corridor on 1 FAIL``
Mirrored copy               the stand-in with copy 1 mirrored (MY)                 ``monitor of copy 1 lies on 7 obstructions of its copy,
                                                                                   corridor on 1 FAIL``
Routed corridor             the 1.0 abstract, with a changed copy of the layout    ``corridor of copy 0 carries 12 of 16 monitor nets on M4, 0
                            script that went on past the corridor check and        other nets on M4, 4 nets off M4 (m0_cfg[3] on M6, ...) FAIL``
                            placed no blockages                                    and 5, 12 and 10 nets off M4 in copies 1 to 3
==========================  =====================================================  ============================================================

The M4 fault stopped the trial after 0.7 s, with all eight corridor checks
failed. The mirrored copy (MX as well as MY) still fails at the monitor
check, and the patch of that fault applies unchanged.

Left unchecked
--------------

* The stand-in is not the 1.1 abstract. Its corridor obstructions are exact
  rectangles of the corridor, and the real views may cut them otherwise.
* While ``views/`` holds the 1.0 abstract, ``make four-copy`` fails at the
  corridor check, so the release faults of the trial can't be judged on a
  clean copy until the 1.1 views are committed.
* The supply part of the routed-corridor check was not seen to fail. No run
  put a supply shape below M9 in a corridor.
* The coupling between the monitor wires and the slice's wires that cross the
  corridor is not in the trial's parasitics, because those wires are inside
  the abstract. The router's extraction also grounds the capacitance of a
  crossing, so it never appears as a coupling capacitor.
* The pictures of ``four-copy-01`` were not redrawn, and every item left
  unchecked in ``four-copy-02`` still stands.
