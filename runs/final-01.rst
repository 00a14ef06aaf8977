final-01 to final-03: sign-off timing of the final layout
========================================================

final-01 ran ``make final`` from an empty build folder with the settings of
route-12 and gave the same layout. Its timing groups were read by the
sign-off tool (``--only slack,electrical,clocks``)::

    PASS  slack        36 of 36 items passed, 563 s
    FAIL  electrical   11 of 13 items passed, 561 s
            fail slew/func/SS: 12 pins over; worst hold34295/Y 0.4483 ns (at most 0.32), hold34252/Y 0.4451 ns (at most 0.32)

Cause
-----

The twelve pins are outputs of hold buffers that the repair at global
routing put on the inputs of slot 0's SRAMs. With no cells north of the
corridor, these buffers stand south of it (``hold34295`` at x = 64.8 um,
y = 76.1 um), and their wires run round the keep-out to the SRAM pins. The
stock flow repairs slew at global routing before it repairs hold, and not
after.

Fix
---

``flow/post_global_route.tcl`` repairs slew and load once more after the
hold repair, inside an incremental global route, and legalizes the cells it
sized or added::

    [INFO RSZ-0034] Found 17 slew violations.
    [INFO RSZ-0039] Resized 28 instances.
    [INFO RSZ-0038] Inserted 44 buffers in 37 nets.

==========================  ===========  ===========
Figure                      final-01     final-02
==========================  ===========  ===========
setup WNS, SS, extracted    +51.7 ps     +87.5 ps
hold WNS, FF, extracted     +6.6 ps      +6.8 ps
global routing overflow     7 tracks     46 tracks
router violations           0            0
slew over the limit (SS)    12 pins      none
==========================  ===========  ===========

The overflow of final-02 is counted against the reserve of global routing.
Every edge concerned has free tracks, and detailed routing closed in one
call.

The sign-off timing groups on final-02::

    PASS  electrical   13 of 13 items passed, 665 s
    PASS  slack        36 of 36 items passed, 666 s

The worst slew at SS is now 0.251 ns against the limit of 0.32 ns
(``hold34258/Y``). Paths through the SRAMs are timed on their typical views,
with the 10% derate of the constraints.

final-03
--------

final-03 barred SLVT cells in the repair after detailed placement too, as the
later stages do. The placed design then held 0.2% SLVT cells against 10.1%,
and placement closed at +43.3 ps instead of +119.6 ps. The clock tree ended
at -34.0 ps, global routing at -20.3 ps, and the final layout at -30.1 ps on
one end, the scorer's ``header_anchor`` to ``test_arrived``. The repair after
placement keeps its access to SLVT cells, and final-02's layout is the
flow's. Its final share of SLVT cells is 3.7%, against 3.5% in the netlist
and a limit of 35%.
