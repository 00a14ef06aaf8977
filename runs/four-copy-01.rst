four-copy-01: four copies of the hand-off views at a trial top
==============================================================

``make four-copy`` builds a small top of the card, ``lmf_card_trial``, with
four copies of the slice's abstract and a placeholder monitor in each
keep-out. It routes the top, extracts it and times every port path of every
copy against the port budgets of the LMF slice plan (section Port budgets)
at SS, TT and FF. It reads only the abstract and the Liberty views, never a
database of the slice, and it runs outside CI.

The run recorded here used the views committed in ``b8e3307``: the abstract
with the M8 supply pins in the keep-out, and the slow, typical and fast
Liberty views. ``views/`` was not yet merged into this branch, so the rule
read copies of those four files from ``build/flow/views/``. It reads
``views/`` first once that folder is in the checkout. A clone of this branch
merged with ``b8e3307``, with an empty build folder, read the four views
from ``views/`` and gave the same figures.

.. image:: four-copy.png

Trial top
---------

The four copies stand unmirrored (R0) in one row from west to east at a
pitch of 302.4 um, with 17.712 um channels between them. The pitch is a
multiple of 43.2 um, so every copy lies on the same routing tracks. Each
copy's AXI edge faces the top's south edge and its register edge the north
edge, and its keep-out and corridor sit at the same place in every copy. The
monitor stub (``tests/cases/monitor_stub.lef``, 20 x 20 um) is placed at
(84.672, 78.336) in each copy, 1.08 um inside the keep-out's west edge and
1.386 um inside its south edge, so its 16 signal pins face the corridor and
its M7 supply pins lie under the slice's M8 supply pins.

==================  =========================================================
Item                Trial top
==================  =========================================================
Die                 1214.928 x 206.730 um
Margins             11.52 um west, east and north, 17.28 um south
Instances           4 copies of ``lmf``, 4 monitor stubs
Top pins            979 for each copy (clocks and resets included), 16 for
                    each monitor, VDD and VSS on Pad
Signal nets         3,980, each from one top pin to one copy or monitor pin
Signal wiring       106.3 mm on M2 to M7 (76.8 mm of it on M5), 10,036 vias
Supply              33 horizontal Pad straps 2 um wide at a 10.8 um pitch,
                    3,432 V9 arrays on the copies' M9 pins, 16 V7 arrays
                    from the monitors' M7 pins to the copies' M8 pins
==================  =========================================================

Each copy's AXI ports, ``clk`` and ``rst_n`` leave by the south edge below
the copy, and its register and scan ports by the north edge above it. The
input stream and monitor of copy 0 leave by the west edge and the match
stream of copy 3 by the east edge. The other streams and monitors run down
the channels to south pins within 15 um of their channel. The picture below
shows copy 1's monitor with its 16 wires through the corridor into the
channel, with M8 and above hidden.

.. image:: four-copy-keepout.png

The abstract blocks M9 over the whole slice, its M9 supply pins included, so
the top cannot extend the slice's straps on M9. A first version that drew
M9 straps over the pins left 208 router shorts on M9, one for each pin. The
top now reaches the pins from above, with Pad straps and V9 arrays onto
every M9 pin. Each monitor lands its two VDD and two VSS pins on the copy's
M8 pins in the keep-out by V7 arrays, as the LMF slice integration notes
describe. That supply reaches the top grid only through the slice's own M8
and M9 straps, and the router's grid check warns that the monitors' pins
join the grid only through the pins of the copies.

Checks
------

The rule prints every check with PASS or FAIL as it goes, and exits non-zero
on a FAIL, a missing view or a tool error.

====================  ========================================================  ======
Check                 Figure                                                    Result
====================  ========================================================  ======
Views                 one abstract and one Liberty file per corner for all      PASS
                      four copies (sha256 ``1c5b0368f65dfcd0`` for
                      ``lmf.lef``, ``b5342a4a6b24c633`` slow,
                      ``7efcd31b858c6d49`` typical, ``e126fbfc6d5b9005``
                      fast). Every copy is master ``lmf`` of the one
                      abstract and cell ``lmf`` of the one Liberty file.
Monitors              each in its copy's keep-out, with its corridor free of    PASS
                      obstructions on M1 to M7
Supply landing        16 of 16 monitor supply pins on the copies' M8 pins       PASS
Supply connectivity   ``check_power_grid`` on VDD and VSS: every shape and      PASS
                      supply pin reached from the top's Pad pins
Global routing        3,980 signal nets, overflow 0 tracks                      PASS
Detailed routing      0 violations                                              PASS
Opens                 3,980 of 3,980 nets join all their pins in the            PASS
                      extracted wiring
Port timing           every port path of every copy, setup and hold, at SS,     PASS
                      TT and FF (table below)
Input limits          0 slew or load limits broken at the copies' inputs        PASS
====================  ========================================================  ======

Port timing
-----------

Each corner is timed in a session of its own with the copies' Liberty views
and the extracted top wiring. Every copy has its own clock pins, so each
copy's launch and capture edges are placed at that copy's mean register
arrival. The mean is taken midway between the earliest and latest register
of the view's clock tree arcs, on top of the top's own clock wiring. The
trial first times each top pin with a delay of 0, to find what its driver
and wiring take, and then gives the pin its budget less that delay. Every
copy pin therefore sees exactly its budget from the mean arrival for setup,
and 0 for hold. The budgets are 560 ps (AXI), 500 ps (input stream), 440 ps
(match stream) and 5 ns (register port), with 40 ps of setup and 8 ps of
hold uncertainty. The card's drivers are BUFx4 and its loads 10 fF.

The top's wiring takes the 5% derates. The copies take none, because the
router writes its timing views with the derates of the session in them (on
a three-cell netlist a late derate of 1.5 moved the written setup arc, where
OpenROAD's writer left it unchanged). Of each copy's ports, 100 have no arc
in the views and are not timed: the constant AXI fields, ``axi_bid`` and
``match_data[127:87]``.

Worst slack in ps. The card side is the longest delay of a top pin's driver
and wiring on that interface, which the card's own register must fit beside
within the budget.

======  =============  =================================  =============================  ============
Corner  Interface      Setup, copies 0 / 1 / 2 / 3        Hold, copies 0 / 1 / 2 / 3     Card side
======  =============  =================================  =============================  ============
SS      AXI            131.6 / 131.6 / 131.6 / 131.6      70.9 / 71.0 / 70.9 / 71.0      10.1 of 560
SS      Input stream   237.8 / 232.3 / 230.6 / 232.2      47.0 / 56.7 / 57.0 / 54.7      101.6 of 500
SS      Match stream   180.5 / 172.6 / 180.2 / 195.7      114.9 / 116.4 / 113.4 / 97.8   52.9 of 440
SS      Register port  4270.3 / 4270.3 / 4270.3 / 4270.3  195.1 / 195.1 / 195.1 / 195.1  52.9 of 5000
TT      AXI            290.2 / 290.2 / 290.2 / 290.2      44.5 / 44.5 / 44.5 / 44.5      6.6 of 560
TT      Input stream   376.3 / 371.3 / 368.4 / 371.2      31.4 / 37.6 / 37.8 / 37.4      81.5 of 500
TT      Match stream   365.9 / 358.0 / 365.8 / 380.1      72.5 / 73.2 / 71.9 / 58.9      52.5 of 440
TT      Register port  4508.9 / 4508.9 / 4508.9 / 4508.9  139.7 / 139.7 / 139.7 / 139.7  34.0 of 5000
FF      AXI            374.3 / 374.3 / 374.3 / 374.3      30.3 / 30.4 / 30.3 / 30.4      4.9 of 560
FF      Input stream   444.7 / 440.0 / 437.2 / 440.0      20.0 / 25.0 / 25.1 / 24.9      72.5 of 500
FF      Match stream   464.8 / 459.0 / 464.9 / 476.8      47.6 / 47.7 / 47.5 / 39.7      51.4 of 440
FF      Register port  4641.3 / 4641.3 / 4641.3 / 4641.3  103.9 / 103.9 / 103.9 / 103.9  24.1 of 5000
======  =============  =================================  =============================  ============

The copies differ only through the top wiring. The input stream of copies 1
to 3 runs about 80 um down a channel, which costs up to 55 ps more than the
west-edge pins of copy 0 and a few ps of setup through the slower slew at
the copy pin. No net needed a buffer.

The midpoint is not the slice's mean, which the views do not carry. At SS
the trial placed the edges 330.0 ps after each copy's clock pin (343.4 ps
less 13.4 ps of top clock wiring). The sign-off clocks check put the mean at
323.1 ps (record ``eco-01``), counted before the slice's own BUFx4 clock
driver, which takes about as long as the top's 11.6 ps. The midpoint is
therefore about 18 ps late. That flatters input hold
and output setup by as much and costs input setup and output hold the same.
Every slack at SS is larger than 18 ps. FF has the smallest hold slack
(20.0 ps) but also the narrowest spread of the clock tree arcs (51 ps against
115 ps at SS), and the offset there was not measured.

Findings
--------

The recommended arrangement works: every check passed with all four copies
unmirrored in one row. The trial found these points for the views and the
integration notes.

* The card can reach the slice's M9 supply pins only from above, by V9 from
  Pad, because the abstract blocks all of M9 around them. The integration
  notes say to connect the supply through the M9 pins but not from where.
* Four register-port outputs (``reg_rdata[20]``, ``[21]``, ``[27]`` and
  ``[7]``) leave the slice with a slew above the view's own 320 ps limit at
  every corner, and at SS three more (``reg_rdata[15]``, ``[16]`` and
  ``scan_out[2]``) at the specification's 10 fF. ``reg_rdata[20]`` reaches
  638 ps at SS, and 411 ps already with no load beyond its own 53.8 fF pin
  wire. The card cannot mend these. Their paths meet the register port's
  budget by more than 4 ns, but the limit is broken in the views.
* The monitor's supply joins the card's grid only inside the slice, as
  intended. A check of the merged layout would see it through the slice's
  own straps.
* A copy mirrored about its vertical axis moves its keep-out to two thirds
  of the width, and one mirrored about its horizontal axis keeps the monitor
  in the keep-out but turns the corridor away from its pins. The trial fails
  both before it routes (below).

Seen to fail
------------

The fault planted for the release run (``tests/faults/four_copy_mirrored.patch``)
mirrors copy 1 about its vertical axis. The trial stops after 0.7 s::

    four-copy: copies placed in orientations R0 MY R0 R0
    four-copy: monitor of copy 0 in the keep-out, corridor open PASS
    four-copy: monitor of copy 1 lies on 7 obstructions of its copy, corridor on 7 FAIL
    four-copy: layout stopped after placing the monitors, 1 checks FAIL

Every other check was also seen to fail once on a bad input, each run by
hand on a changed copy of its script or input.

=====================  ====================================================  ================================================================
Check                  Bad input                                             Printed
=====================  ====================================================  ================================================================
Missing view           ``lmf_typ.lib`` moved away                            ``view build/flow/views/lmf_typ.lib is missing FAIL``
Monitors               copy 1 mirrored about its horizontal axis (MX)        ``monitor of copy 1 lies on 0 obstructions of its copy, corridor
                                                                             on 7 FAIL``
Supply landing and     the abstract of the release, without M8 pins in the   ``0 of 16 monitor supply pins landed ... FAIL`` and
connectivity           keep-out                                              ``supply VDD joins ... FAIL`` (PSM-0069, unconnected M7 shapes)
Global routing         the capacity of M2 to M7 cut by 97%                   ``global route of 3980 signal nets, overflow 23827 tracks FAIL``
Detailed routing       one router iteration, with the signal layers then     ``detailed route leaves 1 violations FAIL``
                       M4 to M7
Opens                  one resistor of ``c0_axi_araddr[13]`` taken out of    ``1 nets open: c0_axi_araddr[13]``, ``3979 of 3980 ... FAIL``
                       the SPEF
Port timing            match stream budget of 700 ps at SS                   setup -79.5 / -87.4 / -79.8 / -64.3 ps, ``4 checks FAIL``
Card side              input stream budget of 40 ps at SS                    ``card side 47.0 of 40 ps FAIL`` on copy 0, and on all others
=====================  ====================================================  ================================================================

Run time
--------

The clean trial takes 16 to 19 s of wall time on four threads: about 14 s
for the layout and under a second for each corner's timing. ``make
four-copy-picture`` draws the two pictures with OpenROAD, because the
router's tool draws none.

Left unchecked
--------------

* The slice's GDS is not merged with the top, so there is no DRC or LVS of
  the whole card, and no DRC deck beyond the router's. Pad's density rules
  (20% to 80%) have no step in the router and were not checked.
* The SRAMs have typical views only, so every figure through them, inside
  the slice's views, is an estimate.
* The monitor is a stub. Its 16 wires are routed but not timed, and its
  placement offset suits this stub only.
* Scan and reset ports are routed but not timed at the top. The plan
  budgets scan in mode ``shift`` only, and the resets carry their maximum
  delay inside the slice.
* One set of extraction rules serves all three corners, as for the slice's
  views. The drop of the top's grid was not analysed.
* Each top output pin carries the full 10 fF, so with its wire the load on
  a copy output is a little above the specification's 10 fF. This is
  pessimistic for the copies' timing.
* Each copy has its own clock pins. A shared card clock tree was not built.

The output slews are fixed and judged in record ``four-copy-02``.
