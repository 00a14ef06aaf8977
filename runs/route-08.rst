route-08 to route-12: detailed routing and the empty rows north of the wall
===========================================================================

These runs took the design through detailed routing: route-08 on the
netlist of 62,728 instances, route-09 to route-12 on the netlist of RTL
freeze (62,920 instances). The
router reports violations after each call, and its last words name the
places where they are left. Timing is read with extracted parasitics and
propagated clocks (``make timing TIMING_STAGE=6_final``).

==========  ===============================================  ==========  ===========  ===========
Run         Change                                           Violations  Setup (ps)   Hold (ps)
==========  ===============================================  ==========  ===========  ===========
route-08    route-06 through detailed routing                1,416       not read     not read
route-09    lookahead banks unmirrored, halo of 4.32 um,     405, then   -906.5       -26.6
            a second routing call                            0
route-09b   as route-09, on a fresh run                      876, then   not read     not read
                                                             876
route-10    as route-09, global routing reserve raised       311         not read     not read
            round the keep-out
route-11    as route-09, no repair at global routing         0           -371.2       -84.8
route-12    as route-09, no cells north of the corridor      0           +51.7        +6.6
            wall
==========  ===============================================  ==========  ===========  ===========

route-08
--------

The router gave up after four rounds::

    [WARNING DRT-9910] 1416 violations are left after 4 rounds; this layout does not close.
      31 at ( 265.41 146.93 ) - ( 265.51 148.26 ): pins or wires hemmed in by obstructions or supply wires
      33 at ( 106.55 76.32 ) - ( 108.00 77.74 ): an obstruction takes the tracks

About 980 of the violations lay on the pin edge of the two mirrored lookahead
banks (x = 265.5 um), and about 300 at the keep-out's south-east corner.
The lookahead banks are now all unmirrored, so that one column's pins face
west and the other's face the channel between the columns, and the halo
round the keep-out is 4.32 um.

route-09 and route-09b
----------------------

With those changes the first call left 405 violations, and a second call,
started from the wires already laid, closed the route. On a fresh run of the
same settings the first call left 876 and a second call with the same seed
left exactly as many, so ``flow/post_detail_route.tcl`` now routes again up
to four times, each time with a new seed.

The extracted timing of route-09 was far off:

::

    corner slow
    setup_wns_ps -906.5
    u_cache  u_cache  1619  -415816.2  -906.5  u_cache.update_way[0] -> u_cache.write_mask[22]

Single loads of 50 to 59 fF sat on that path. Its cells lay at
y = 74 um and y = 82 to 85 um, on both sides of the corridor, and the path
crossed the wall five times. The cells that repair adds at global routing
were placed beside their neighbours, on whichever side, and each crossing
became a wire round the keep-out. route-10 gave the routes round the
keep-out more room, which moved the violations onto M6 over slot 1 and left
1,483 tracks of overflow. route-11 left out the repair at global routing: the
route closed, but the cones were already split at placement.

route-12
--------

The rows north of the corridor and west of the keep-out's east edge
(x < 107.6 um, y > 80.95 um) now get no cells, with the rows cut there
(``empty`` in the floorplan). That area reaches the rest of the die only
round the keep-out. Slot 0's SRAMs and the tag SRAM stay where they are, and
their pins are reached over the SRAMs on M5 to M7. The cells move to the
rows south and east of the wall, where utilization stays below 60%.

================  ==============  ==============
Stage             route-09        route-12
================  ==============  ==============
placement WNS     not read        +119.6 ps
clock tree        -38.8 / +4.8    +64.5 / +10.0
global routing    -114.4 ps       +63.7 ps
overflow          35 tracks       7 tracks
router calls      2               1
routed WNS (SS)   -906.5 ps       +51.7 ps
routed hold (FF)  -26.6 ps        +6.6 ps
================  ==============  ==============

The figures at the clock tree are setup and hold in picoseconds after the
repair there. The empty rows are the flow's choice.
