place-02 to place-04: placement regions against the corridor wall
=================================================================

These runs tried to keep cells that belong together on one side of the
monitor corridor with placement regions, on the netlist of place-01. Each was
judged at placement before timing repair, against place-01 at -429.4 ps.

========  ====================================================  =========  =========
Run       Regions                                               WNS (ps)   TNS (ns)
========  ====================================================  =========  =========
place-01  none                                                  -429.4     -30.5
place-02  north-west pocket exclusive to slot 0, south-west     -408.4     -108.0
          exclusive to the front end (input, fingerprint,
          anchor)
place-03  north-west pocket exclusive to slot 0, everything     -605.9     -320.0
          but the front end held east of the keep-out
          (inclusive)
place-04  north-west pocket exclusive to slot 0                 -335.5     -90.8
========  ====================================================  =========  =========

place-02 removed the counter split, but the glue cells between units and the
buffers that repair adds belong to no region, so they were placed outside the
fenced front end. One flop output drove 25 fF at 404 ps of slew through such
a cell::

    u_input   u_fingerprint  306  -46893.5  -408.4  u_input.beat_data[22] -> u_fingerprint.older_share[9]
    u_fingerprint u_cache SRAM 170 -44329.7 -368.4  u_fingerprint.fp_value[134] -> u_cache.u_slot3.u_way3.u_macro/addr_in[1]

The fingerprint also drives the address of every cache SRAM directly, so
holding it in the south-west lengthened its paths to slots 1 to 3.

place-03 spread every member of the large region evenly over its boxes, and
paths inside the scorer and the fetch side grew by 300 to 500 ps.

place-04 kept the register block out of the pocket, so the counter no longer
crossed the corridor, but the cache logic fed by slot 0 moved just below the
corridor instead, and the read path grew to -335.5 ps.

Decision
--------

No placement regions are used. The wall is left to the wire estimate, which
routes around it, and to timing repair at placement (place-05). The regions
would also have to be kept up to date for every buffer that repair, the clock
tree and hold fixing add, which the flow does not do.

The wall came back at detailed routing, where split cones cost several
hundred picoseconds, and the rows north of it were then left without cells
(route-12).
