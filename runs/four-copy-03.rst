four-copy-03: monitor corridor open on M4 only
==============================================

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

Results on the 1.1 views
------------------------

``make four-copy`` on the views committed with ``ed07088`` (abstract sha256
``6a76042c7898a242``, from the layout of ``eco-03.rst``) passed every check
in 22 s on four threads::

    four-copy: monitor of copy 0 in the keep-out, corridor open on M4 PASS
    four-copy: corridor of copy 0 open on M4, closed on 14 other layers PASS
    four-copy: 20 blockages keep the top's signal wires in the corridors on M4
    four-copy: global route of 3980 signal nets, overflow 0 tracks PASS
    four-copy: detailed route leaves 0 violations PASS
    four-copy: corridor of copy 0 carries 16 of 16 monitor nets on M4, 0 other nets on M4, no wire off M4 PASS

Copies 1 to 3 printed the same. Worst port-path slack of the four copies and
the longest card side, in ps, against four-copy-02 on the 1.0 views:

=========================  ===================  ===================
Figure                     1.0 views            1.1 views
=========================  ===================  ===================
SS setup, worst interface  +131.6               +98.6 (match)
FF hold, worst interface   +20.0 (input)        +11.8 (register)
SS card side, match        n/a                  52.8 of 440
Router violations          0                    0
Outputs over their slew    0 of 1,936           0 of 1,936
limit at SS
=========================  ===================  ===================

Every port path of every copy meets its budget at SS, TT and FF. The worst
switching copy output at SS is ``match_valid`` of copy 1 at 250.7 ps of its
320 ps limit.

The stand-in abstract that the trial was first written against was made
from the 1.0 abstract by closing the corridor on every layer but M4. On it
the trial passed the same checks, with the AXI and register slacks of 1.0
and no other worst slack moved by more than 3.9 ps.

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

* The supply part of the routed-corridor check was not seen to fail. No run
  put a supply shape below M9 in a corridor.
* The coupling between the monitor wires and the slice's wires that cross the
  corridor is not in the trial's parasitics, because those wires are inside
  the abstract. The router's extraction also grounds the capacitance of a
  crossing, so it never appears as a coupling capacitor.
* The pictures of ``four-copy-01`` were not redrawn, and every item left
  unchecked in ``four-copy-02`` still stands.
