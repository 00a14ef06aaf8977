place-05: setup repair at placement
===================================

The stock placement stage only repairs slew and capacitance, so place-01 left
235 failing ends. This run adds a setup repair after detailed placement, on the
placement wire estimate with ideal clocks, followed by a second legalization
(``flow/post_detail_place.tcl``). The clock tree stage repairs again on real
clock arrivals.

Report lines of the repair::

    [INFO RSZ-0059] Removed 1571 buffers.
    [INFO RSZ-0040] Inserted 774 buffers.
    [INFO RSZ-0051] Resized 34490 instances: 9003 up, 0 up match, 12171 down, 13316 VT

Most of the resizing is between RVT and LVT, and the share of SLVT cells
stayed at 0.8%. With the margin of 60 ps that the repair later aims at
(route-05c), the placed design of final-02 holds 10.1% SLVT cells, because the
placement stage does not repeat the bar on them. The later repairs, which
bar them, bring the final layout to 3.7%, against a limit of 35%.

==================  ==========  =========  =========  ===========
Netlist             Run         WNS (ps)   TNS (ns)   Run time
==================  ==========  =========  =========  ===========
58,670 instances    place-01    -429.4     -30.5      90 s
58,670 instances    place-05    +92.2      0          110 s
58,632 instances    place-06    +46.9      0          110 s
62,728 instances    place-07    +60.2      0          110 s
==================  ==========  =========  =========  ===========

place-04 with the same repair reached +52.6 ps, so the regions of place-04 are
not worth their upkeep.

Before repair, place-07 (a later netlist) shows the classes that the RTL
should shorten, because they set how much repair has to do::

    u_cache  u_cache SRAM  170  -35825.9  -316.6  u_cache.write_set[57] -> u_cache.u_slot3.u_way1.u_macro/addr_in[4]
    u_cache  u_cache       986 -114796.7  -278.2  u_cache.write_set[1] -> u_cache.b_copy_data[246]
    u_scorer u_scorer        1    -227.1  -227.1  u_scorer.header_anchor[0] -> u_scorer.test_arrived

After repair the scan chains were no longer a bare chain of flops: repair put
hold cells (``HB1xp67``) and inverter pairs between some flops and the next
scan input. The floorplan check now follows buffers, hold cells and inverters,
and fails when an odd number of inverters lies ahead of a scan input. It was
seen to fail on two damaged copies of the placed DEF::

    FAIL keepout cells: 1 instances inside ['u_anchor.anchor_window[0]$_DFF_P_']
    FAIL scan chains: chain 7: chain stops at net _00001_ after 453 flops; 981 scan flops in no chain
    FAIL scan chains: chain 7: an odd number of inverters lies ahead of u_axi.axi_wdata[147]$_DFF_P_/SI; 981 scan flops in no chain

The early sign-off run (constraints and taps) passed on the placed DEF of
place-06, and so did the equivalence check of the placed netlist against the
RTL with ``scan_en`` held at 0 (28 s).

Not checked: hold before the clock tree is read with ideal clocks and means
little, and the placement estimate of the wires around the corridor has not yet
been compared with global routing.
