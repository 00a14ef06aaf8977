Layout runs
===========

The ``lmf`` slice is laid out on ASAP7 by the flow in ``flow/``. Each layout
run that decided something, failed ones included, has a short record beside
this file, with report lines, the cause, the fix and the figures before and
after.

You build a run from the project root::

    make place        # synthesis, floorplan, power grid, scan and placement
    make timing       # slack by unit at a saved stage (TIMING_STAGE=3_place)
    make route        # clock tree, global and detailed routing
    make final        # fill, final DEF, netlist and GDS, then the clock ECO
    make eco          # the clock ECO alone, on the routed database
    make views        # the hand-off views (abstract, Liberty, SPEF, SDC)
    make picture      # runs/placed.png from the placed DEF
    make four-copy    # four copies of the views at a trial top, routed and timed

Every stage writes a DEF beside its database in
``build/flow/results/asap7/lmf/base``. The flow redoes only the stages whose
inputs changed, and the hook scripts of ``flow/`` count as inputs.

Figures
-------

Timing is read at the slow corner (SS) in functional mode with scan flops and
clock gates in place, 5% derates and 40 ps of setup uncertainty. Before the
clock tree the clocks are ideal and the wires are estimated from placement.
Hold is read at the fast corner. From the clock tree on, clocks are
propagated and the figures are those that the flow's own repair ends with.
Overflow counts tracks of global routing beyond the reserve. Area is the
placed utilization of the core (cells, taps and SRAMs), and the netlist column
gives the instance count of synthesis. Runs up to signoff-09 are timed at
the 800 MHz grade's period of 1,250 ps. Runs named grade900 and those that
say so in their record are timed at the 900 MHz grade's 1,111 ps
(``make ... GRADE=900``, build folder ``build/grade900``).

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
cts-01        62,728    clock tree    +16.8      0          +10.0     n/a       n/a    57.4%
route-01      62,728    global route  -173.9     -98.9      n/a       3,518     n/a    n/a
route-02      62,728    global route  -194.1     -114.2     +2.4      318       n/a    n/a
route-05      62,728    global route  -98.6      -34.9      +7.9      6         n/a    n/a
route-06      62,728    global route  -11.7      -0.1       n/a       7         n/a    n/a
route-07      62,728    global route  -81.9      -38.3      +1.5      405       n/a    n/a
route-08      62,728    routed        n/a        n/a        n/a       7         1,416  n/a
route-09      62,920    final         -906.5     -584.7     -26.6     35        0      60%
route-11      62,920    routed        -371.2     -182.1     -84.8     14        0      n/a
route-12      62,920    final         +51.7      0          +6.6      7         0      58%
final-01      62,920    final         +51.7      0          +6.6      7         0      58%
final-02      62,920    final         +87.5      0          +6.8      46        0      58%
final-03      62,920    final         -30.1      -0.03      +3.1      30        0      n/a
signoff-01    62,898    sign-off      +97.6      0          +6.4      n/a       0      57.8%
signoff-02    64,175    sign-off      +90.5      0          +5.8      n/a       0      58.6%
eco-01        64,175    clock ECO     +80.3      0          +10.1     n/a       0      n/a
signoff-03    64,175    sign-off      +84.2      0          +8.2      n/a       0      58.6%
signoff-04    64,175    sign-off      +84.2      0          +8.2      n/a       0      58.6%
four-copy-01  64,175    four copies   +131.6     0          +20.0     0         0      n/a
eco-02        64,175    clock ECO     +80.3      0          +10.1     n/a       0      n/a
four-copy-02  64,175    four copies   +131.6     0          +20.0     0         0      n/a
signoff-05    64,175    sign-off      +84.2      0          +8.2      n/a       0      58.6%
signoff-06    64,175    release       +84.2      0          +8.2      n/a       0      58.6%
layout-11a    64,175    clock ECO     +52.1      0          +10.3     n/a       0      n/a
layout-11b    64,175    clock ECO     +55.2      0          +10.1     n/a       0      n/a
layout-11c    64,175    clock ECO     +119.2     0          +10.1     n/a       0      56.9%
eco-03        64,175    clock ECO     +96.4      0          +10.1     n/a       0      56.9%
signoff-07    64,175    sign-off      +94.5      0          +9.4      n/a       0      56.9%
power-02      64,175    routed        +114.4     0          +6.7      n/a       n/a    n/a
power-03      64,175    sign-off      +88.7      0          +9.4      n/a       0      n/a
power-04      62,690    sign-off      +88.2      0          +8.4      n/a       0      n/a
signoff-08    62,668    sign-off      +88.1      0          +8.4      n/a       0      56.8%
four-copy-05  62,668    four copies   +94.1      0          +13.3     0         0      n/a
signoff-09    62,668    release       +88.1      0          +8.4      n/a       0      56.8%
grade900-01   62,668    sign-off      -45.7      -40.2      +8.4      n/a       n/a    56.8%
grade900-02a  62,847    clock ECO     +25.1      0          +10.3     n/a       0      n/a
grade900-02b  62,847    sign-off      +24.1      0          +10.5     n/a       0      n/a
grade900-02c  62,847    sign-off      +19.7      0          +10.5     n/a       0      n/a
four-copy-06  62,668    four copies   +94.1      0          +13.3     0         0      n/a
four-copy-06  62,825    four copies   +24.5      0          +14.8     0         0      n/a
signoff-10    62,825    sign-off      +24.1      0          +10.5     n/a       0      56.6%
signoff-11    62,668    release       +88.1      0          +8.4      n/a       0      56.8%
signoff-12    62,825    release       +24.1      0          +10.5     n/a       0      56.6%
eco1-01k      63,392    ECO 1         +89.2      0          +10.5     0         0      n/a
eco1-01k      63,137    ECO 1         +24.7      0          +10.4     0         0      n/a
four-copy-07  63,392    four copies   +120.7     0          +13.6     0         0      n/a
four-copy-07  63,137    four copies   +49.0      0          +15.0     0         0      n/a
signoff-13    63,392    sign-off      +88.1      0          +8.5      n/a       0      56.8%
signoff-14    63,137    sign-off      +25.4      0          +10.4     n/a       0      56.7%
signoff-15    63,392    release       +88.1      0          +8.5      n/a       0      56.8%
signoff-16    63,137    release       +25.4      0          +10.4     n/a       0      56.7%
signoff-17    62,668    release       +88.1      0          +8.4      n/a       0      56.8%
signoff-18    62,825    release       +24.1      0          +10.5     n/a       0      56.6%
eco1-02-4     63,392    ECO 1         +88.3      0          +10.5     0         0      n/a
eco1-02-4     63,137    ECO 1         +22.5      0          +10.4     0         0      n/a
four-copy-08  63,392    four copies   +93.2      0          +13.6     0         0      n/a
four-copy-08  63,137    four copies   +24.6      0          +15.0     0         0      n/a
signoff-19    63,392    sign-off      +86.6      0          +8.5      n/a       0      56.8%
signoff-20    63,137    sign-off      +25.0      0          +10.4     n/a       0      56.7%
signoff-21    63,137    sign-off      +25.0      0          +10.4     n/a       0      56.7%
signoff-22    63,392    release       +86.6      0          +8.5      n/a       0      56.8%
signoff-23    63,137    release       +25.0      0          +10.4     n/a       0      56.7%
signoff-24    62,668    release       +88.1      0          +8.4      n/a       0      56.8%
signoff-25    62,825    release       +24.1      0          +10.5     n/a       0      56.6%
layout-14b    62,613    clock ECO     +77.8      0          +11.0     n/a       0      n/a
layout-14b    65,018    clock ECO     +25.2      0          +10.5     n/a       0      n/a
layout-14c    63,340    clock ECO     +1.4       0          +10.4     n/a       0      n/a
signoff-26    62,613    sign-off      +86.4      0          +9.4      n/a       0      57.1%
signoff-27    62,613    sign-off      +86.4      0          +9.4      n/a       0      57.1%
layout-14d    62,352    clock ECO     +89.0      0          +10.1     n/a       0      n/a
layout-14d    62,797    clock ECO     +21.6      0          +10.5     n/a       0      n/a
four-copy-09  62,352    four copies   +88.2      0          +12.2     0         0      n/a
four-copy-09  62,797    four copies   +8.2       0          +15.2     0         0      n/a
signoff-28    62,352    sign-off      +93.9      0          +8.4      n/a       0      56.7%
signoff-29    62,797    sign-off      +25.5      0          +9.3      n/a       0      56.9%
signoff-30    63,308    sign-off      +69.0      0          +8.9      n/a       0      56.7%
signoff-31    62,956    sign-off      +30.4      0          +9.3      n/a       0      57.0%
eco1-03       63,308    ECO 1         +76.9      0          +13.1     0         0      n/a
eco1-03       62,956    ECO 1         +21.3      0          +13.4     0         0      n/a
four-copy-10  63,308    four copies   +87.9      0          +15.2     0         0      n/a
four-copy-10  62,956    four copies   +7.8       0          +18.7     0         0      n/a
signoff-32    63,308    sign-off      +90.2      0          +10.4     n/a       0      56.7%
signoff-33    62,956    sign-off      +25.5      0          +11.9     n/a       0      57.0%
============  ========  ============  =========  =========  ========  ========  =====  ============

The figures of final-02, the flow as it stands, run with ``make final`` on the
netlist of RTL freeze, stage by stage:

=====================  ====================================================
Stage                  Result
=====================  ====================================================
Floorplan              die 284.688 x 177.930 um, 51.9% at the start
Placement              +119.6 ps after repair (-289.0 ps before it)
Clock tree             latency 315 to 347 ps and skew 32 ps, then
                       +64.5 ps setup and +10.0 ps hold with 7,025 hold
                       buffers
Global routing         +63.7 ps after repair, 46 tracks beyond the reserve
                       and none beyond the tracks
Detailed routing       0 violations in one call, 889 mm of wire
Final                  +87.5 ps setup (SS) and +6.8 ps hold (FF),
                       extracted, with a static drop of 7.5 mV on VDD
=====================  ====================================================

Since eco-01, ``make final`` ends with the clock ECO on the routed database.
On the layout of signoff-03 it resized one tree buffer and added 54 hold
buffers: setup +80.3 ps (SS) and hold +10.1 ps (FF) by the router's
extraction, and the latest port register 38.6 ps after the mean arrival.

The whole flow takes about 4.5 minutes on four threads, and 8 minutes from an
empty build folder; the ECO, its final report and GDS merge add about 1.5.

Records:

* ``place-01.rst``: first placement of the full netlist, and the monitor
  corridor as a wall for the west third.
* ``place-02-04.rst``: placement regions tried against the wall, and dropped.
* ``place-05.rst``: setup repair at placement, taken into the flow.
* ``cts-01.rst``: SRAM clocks hung on the register tree.
* ``route-01.rst``: pin shapes, congestion round the keep-out, and timing at
  global routing.
* ``route-08.rst``: detailed routing, and the rows north of the corridor wall
  left without cells.
* ``final-01.rst``: sign-off timing of the final layout, and a second repair
  of slew after global routing.
* ``signoff-02.rst``: the two whole sign-off runs, the tie net that took
  the constant AXI fields to a scan port, and the open port skew.
* ``eco-01.rst``: the clock ECO on the routed database that fixed the port
  skew.
* ``signoff-03.rst``: ``make signoff`` from a clean checkout; SIGNOFF PASS.
* ``signoff-04.rst``: the same from a clean checkout with two more bench
  cases, which catch mutants 19 and 27; SIGNOFF PASS.
* ``four-copy-01.rst``: four unmirrored copies of the abstract at a trial
  top with their monitors, routed without violation. Its WNS and hold are
  the worst port-path slacks against the port budgets, at SS and FF.
* ``eco-02.rst``: the output slews of the register port, held by the clock
  ECO to 250 ps after the first trial found seven outputs over the views'
  limit.
* ``signoff-05.rst``: ``make signoff`` from a clean checkout beside the
  lock, with the outline goal, the committed views and every fault judged;
  SIGNOFF PASS.
* ``signoff-06.rst``: release 1.0, ``make signoff`` from a clean checkout
  with the release bars; SIGNOFF PASS, every recorded figure the same.
* ``four-copy-02.rst``: the same trial on the views rebuilt after the
  output slew ECO. Every switching copy output is within its Liberty slew
  limit at every corner, which the trial now judges.
* ``polarity-01.rst``: three attempts to store the complement in the
  flip-flops behind which an inverter stands; none closed, and the target
  is open.
* ``layout-11.rst``: the first layouts of release 1.1, the port registers
  on slowed tree branches, and the setup margin raised from 60 to 80 ps.
* ``eco-03.rst``: power recovery in the clock ECO, by thresholds alone.
* ``four-copy-03.rst``: the four-copy trial on the 1.1 views, with the
  corridor open on M4 alone.
* ``signoff-07.rst``: ``make signoff SIGNOFF_ARGS=--record`` on release
  1.1 from a clean checkout beside the lock; SIGNOFF OPEN, with the logic
  power goal open.

* ``power-01.rst``: where the logic power of signoff-07 goes, by group,
  threshold, size, module and clock level, with each flop's slack.
* ``power-02.rst``: the clock tree aimed at a slower edge; a deeper tree
  and a late port register, not kept.
* ``power-03.rst``: flops back to x1 and RVT in the ECO, and the recovery's
  margin from the router-to-sign-off gap.
* ``rtl-gates-01.rst``: 809 flops behind 62 new clock gates, proved equal
  to the 1.0 RTL.
* ``power-04.rst``: the layout with the new clock gates, and the skew
  repairs that follow a clock gate up to the trunk.
* ``four-copy-04.rst``: the four-copy trial on the views of that layout.
* ``signoff-08.rst``: ``make signoff SIGNOFF_ARGS=--record`` on release
  1.1 with the power work from a clean clone beside the lock; a first run
  with one scan enable pin over its slew limit, its fix, and the recorded
  run, SIGNOFF PASS with every goal met.
* ``four-copy-05.rst``: the four-copy trial on the views of that run.
* ``signoff-09.rst``: release 1.1, ``make signoff`` from a clean clone with
  the release bars; SIGNOFF PASS, every recorded figure the same.
* ``grade900-01.rst``: the layout of release 1.1 timed under the 900 MHz
  grade's constraints (1,111 ps), failing endpoints by class and unit.
* ``grade900-02.rst``: the flow at 1,111 ps, a late scan chain head and its
  swap, and the recovery margin from the router-to-sign-off gap.
* ``four-copy-06.rst``: the four-copy trial on each grade's views with the
  card clock at that grade's period (first row 800 MHz, second 900 MHz).
* ``signoff-10.rst``: ``make signoff GRADE=900 SIGNOFF_ARGS=--record`` from
  a clean clone; SIGNOFF PASS, and one own check that could not read its
  report at 1,111 ps, mended.
* ``signoff-11.rst`` and ``signoff-12.rst``: release 1.2, ``make signoff``
  with the release bars for each grade from one clean clone of ``30a9747``;
  SIGNOFF PASS in both, every recorded figure the same.
* ``eco1-01.rst``: the ECO 1 stage on both released layouts (router figures
  of the stage as it stands, run k; first row 800 MHz, second 900 MHz),
  the taps that cost released paths and the repair that buffered the die.
* ``bench-eco1.rst``: the patched testbench of ECO 1, every change to the
  locked one, and the wrong RTL seen to fail.
* ``four-copy-07.rst``: the four-copy trial on the ECO views of each grade.
* ``signoff-13.rst`` and ``signoff-14.rst``: ``make signoff ECO=1
  SIGNOFF_ARGS=--record`` for each grade from a clean clone; SIGNOFF FAIL on
  a fault entry's command (800 MHz) and on the rerouted-net goal and a full
  disk (900 MHz), every other check passed.
* ``signoff-15.rst`` to ``signoff-18.rst``: the release runs of the four
  configurations from one clean clone at ``8986b00``: ``lmf_eco1`` SIGNOFF
  PASS; ``lmf_900_eco1`` FAIL on its listed goal; ``lmf`` and ``lmf_900``
  FAIL on one fault patch that had lost its context, since mended.
* ``eco1-02.rst``: where the 900 MHz ECO rerouted its nets (the second
  repair round), six tries, and the clock leaf of the new flops that the
  stage now takes (try 4; first row 800 MHz, second 900 MHz).
* ``four-copy-08.rst``: the four-copy trial on the ECO views after that
  change, back within 1 ps of the 1.2 views.
* ``signoff-19.rst``: ``make signoff ECO=1 SIGNOFF_ARGS=--record`` from a
  clean clone of ``d32fb19``; SIGNOFF PASS.
* ``signoff-20.rst``: the same for ``GRADE=900`` in that clone; every
  check passed but the goals, which failed on the pending row of the
  rerouted-net miss that no longer failed (306 nets); the row is removed.
* ``signoff-21.rst``: ``make signoff ECO=1 GRADE=900 SIGNOFF_ARGS=--record``
  in that clone at ``f00a14b``; SIGNOFF PASS, 306 rerouted nets.
* ``signoff-22.rst`` and ``signoff-23.rst``: release 1.3, ``make signoff
  ECO=1 SIGNOFF_ARGS=--release`` for each grade in that clone at
  ``f00a14b``; SIGNOFF PASS in both.
* ``signoff-24.rst`` and ``signoff-25.rst``: release 1.3, ``make signoff
  SIGNOFF_ARGS=--release`` for the two 1.2 configurations in that clone at
  ``f00a14b``; the layouts of signoff-08 and signoff-10 byte for byte.
* ``layout-14.rst``: the release 1.4 layouts of both grades (runs a to d).
* ``four-copy-09.rst``: the four-copy trial on the views of layout-14 run d,
  all four configurations.
* ``signoff-26.rst`` to ``signoff-31.rst``: the recorded sign-off runs of
  the 1.4 layouts; signoff-30 and signoff-31 (ECO 1) failed.
* ``eco1-03.rst``: ECO 1 on the 1.4 layouts: the two copies of the record
  tap at 900 MHz, the error and read-back paths at 800 MHz, the nets that
  the repair's buffering rerouted, and the hold at the register port
  (stage figures; first row 800 MHz, second 900 MHz).
* ``four-copy-10.rst``: the four-copy trial on the views of those ECO
  layouts (first row 800 MHz, second 900 MHz).
* ``signoff-32.rst`` and ``signoff-33.rst``: ``make signoff ECO=1
  SIGNOFF_ARGS=--record`` for each grade from a clean clone of
  ``736e411``; SIGNOFF PASS in both.
* ``signoff-34.rst`` to ``signoff-36.rst``: release 1.4 runs (``signoff
  run --release``) from that clone at ``f96682b``: both ECO 1
  configurations SIGNOFF PASS; ``lmf`` FAIL on two scan-description faults
  that the clone's stale built views hid.
* ``signoff-37.rst`` and ``signoff-38.rst``: release 1.4 runs of ``lmf``
  and ``lmf_900`` at ``65aa21f``, after the views were rebuilt; SIGNOFF
  PASS in both.
