route-01 to route-07: global routing round the keep-out
=======================================================

These runs took the placed and clock-tree design of the 62,728-instance
netlist to global routing and judged each change there. The reserve of
routing tracks counts against the capacity that global routing reports, so
overflow below means tracks used beyond what the reserve leaves.

Pin access
----------

The first try stopped before routing::

    [ERROR DRT-0073] No access point for PIN/in_data[0]. 196 pins have none.

Every port had the shape 0.024 x 0.192 um, which suits the vertical M5 of
the north and south edges. On the west and east edges the pins are on M4,
which runs horizontally, so the shape crossed the tracks instead of lying on
one. Pins now take their shape from the direction of their layer.

Congestion
----------

==========  ============================================  ============  =======================
Run         Change                                        Overflow      Worst spot
==========  ============================================  ============  =======================
route-01    stock reserve (a quarter of every layer)      3,518 tracks  139% at (108, 99)
route-02    reserve of 0.10 on M4 to M7                   318 tracks    134% at (113, 103)
route-03    as route-02, slot 0 fenced alone west of the  14,556,       routing stopped,
            keep-out, register pins over the tag SRAM     GRT-0232      GRT-0232
route-04    as route-02, slots 1 to 3 moved 5 um east     1,160 tracks  129% at (108, 75)
route-05    as route-02, no cells within 2.7 um of the    6 tracks      123% at (113, 113)
            keep-out
route-06    as route-05, reserve of 0.20 on M2 and M3     7 tracks      122% at (113, 102)
            and 0.05 on M4 to M7
route-07    as route-06, slot 0 fenced alone west of the  405 tracks    147% at (113, 99)
            keep-out, register pins over slot 2
==========  ============================================  ============  =======================

The overflow sat on the keep-out's edges and corners. The keep-out and the
monitor corridor close M1 to M7 from the west edge to x = 107.6 um, so every
wire between the rows north of the keep-out and the logic south of it turns
the keep-out's east corners. The placer had put cells right against the
keep-out, and the routing cells on its boundary lose the tracks that the
blockage covers, so both corners were short of tracks. A placement halo of
2.7 um round the keep-out (``keepout_halo`` in the floorplan) took the
overflow from 318 tracks to 6. route-03, route-04 and route-07 moved more
wires through the same corners and were dropped. route-07 also read -82 ps
after repair at global routing, so emptying the north-west pocket does not
pay for the wires that then have to reach slot 0 from outside it.

In route-06 every remaining overflow lies where the reserve was counted, and
the router reports free tracks on each of those seven edges::

    [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 7 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (112.9, 101.5) (115.1, 103.7) um: 122% of what detailed routing can fill; 3.3% of the die is above 100%.

The reserve is set before global routing (``flow/pre_global_route.tcl``)
and not at the floorplan, so that placement still spreads the cells by the
platform's reserve.

Timing at global routing
------------------------

Global routes read much slower than the placement estimate. The repair at
placement and after the tree left +63.5 ps, and global routing opened at
-194 ps. Part of it is the clock: flops in the north-west pocket get their
clock round the keep-out, which the tree builder's estimate leaves out::

    Clock clk
     781.00 source latency u_regs.g_counter[7].count[2]$_DFF_P_/CLK ^
    -370.85 target latency u_regs.rdata_hold[2]$_DFF_P_/CLK ^

Repair before routing now aims 60 ps past the period (``LMF_SETUP_MARGIN``).
The repair at global routing then ended far apart on the same placement,
depending on how crowded the routes were:

==========  ===================  ============  ============  ================
Run         Reserve M2-M3/M4-M7  Margin (ps)   Overflow      WNS after repair
==========  ===================  ============  ============  ================
route-01    0.25 / 0.25          0             3,518 tracks  -173.9 ps
route-02    0.25 / 0.10          0             318 tracks    -194.1 ps
route-05    0.25 / 0.10          0             6 tracks      -98.6 ps
route-05b   0.25 / 0.05          0             3 tracks      -71.0 ps
route-05c   0.25 / 0.05          60            14 tracks     -80.6 ps
route-06    0.20 / 0.05          60            7 tracks      -11.7 ps
route-06b   0.15 / 0.05          60            10 tracks     -31.9 ps
route-07    0.20 / 0.05          60            405 tracks    -81.9 ps
==========  ===================  ============  ============  ================

route-06's settings are the flow's, and route-06 was run twice with the same
result. The worst path after repair is the scorer's ``header_anchor`` to
``test_arrived``, which has stood out since place-01 and belongs to the RTL.
Hold after the repair at global routing was +6 to +8 ps against the 10 ps
margin, at the fast corner.
