Layout runs
===========

This folder records the layout runs of the ``lmf`` slice that decided
something, including the ones that failed. Each run that changed the flow or
the floorplan has a short record beside this file, with report lines, the
cause, the fix and the figures before and after.

You build a run from the project root::

    make place        # synthesis, floorplan, power grid, scan and placement
    make timing       # slack by unit at a saved stage (TIMING_STAGE=3_place)
    make route        # clock tree, global and detailed routing
    make final        # fill, final DEF, netlist and GDS
    make picture      # runs/placed.png from the placed DEF

Every stage writes a DEF beside its database in
``build/flow/results/asap7/lmf/base``. The flow redoes only the stages whose
inputs changed, and the hook scripts of ``flow/`` count as inputs.

Figures
-------

Timing is read at the slow corner (SS) in functional mode with scan flops and
clock gates in place, 5% derates and 40 ps of setup uncertainty. Before the
clock tree the clocks are ideal and the wires are estimated from placement.
Hold is read at the fast corner. Area is the placed utilization of the core
(cells, taps and SRAMs), and the netlist column gives the instance count of
synthesis.

============  ========  ============  =========  =========  ========  ========  =====  ============
Run           Netlist   Stage         WNS (ps)   TNS (ns)   Hold      Overflow  DRC    Area
============  ========  ============  =========  =========  ========  ========  =====  ============
place-01      58,670    placement     -429.4     -30.5      -3.4      n/a       n/a    55.8%
place-02      58,670    placement     -408.4     -108.0     -9.8      n/a       n/a    55.9%
place-03      58,670    placement     -605.9     -320.0     -10.4     n/a       n/a    n/a
place-04      58,670    placement     -335.5     -90.8      -4.2      n/a       n/a    n/a
place-05      58,670    placement     +92.2      0          -3.4      n/a       n/a    55.0%
place-06      58,632    placement     +46.9      0          -3.5      n/a       n/a    55.0%
place-07      62,728    placement     +60.2      0          -5.2      n/a       n/a    55.4%
============  ========  ============  =========  =========  ========  ========  =====  ============

Records:

* ``place-01.rst``: first placement of the full netlist, and the monitor
  corridor as a wall for the west third.
* ``place-02-04.rst``: placement regions tried against the wall, and dropped.
* ``place-05.rst``: setup repair at placement, taken into the flow.
