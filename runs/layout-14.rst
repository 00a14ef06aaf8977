layout-14: release 1.4, the fixed scorer and the centred keep-out
=================================================================

Release 1.4 lays out both grades anew, because two of its three changes
reach every stage: the scorer fixes of ``fixes/scorer.patch`` change the
netlist, and the keep-out moves 0.696 um west to one third of the die's
width, which moves the tag macro, the four slot clusters and the corridor.
Every run below is ``make final`` (and ``make final GRADE=900``) from an
empty build folder at four threads, judged by the clock ECO's own figures
and, where noted, by ``signoff run ... --only slack``.

Run a: a late scan chain tail
-----------------------------

The 900 MHz layout passed the ECO. The 800 MHz one stopped on its own
check::

    Latest port register +46.6 ps from the mean (aim 45 ps), 0 routing violations
    Error: eco.tcl, 233 Clock ECO missed its aim

The register was ``u_lookahead.read_rotation[0]``, a port register only
because it is the last flop of chain 14 and drives ``scan_out[14]``. The
tree stage's port skew step had strengthened six buffers ahead of it
(+195.9 to +85.6 ps), and the ECO found no tree buffer over its slew aim.
The tree stage already swapped late chain heads with a flop near the mean
(grade900-02), but not tails.

Fix: ``flow/scan_heads.tcl`` swaps a late tail the same way, and moves the
scan output's repeater path to the new tail. On this layout it swapped
``read_rotation[0]`` with ``u_scorer.history_high[227]`` (-1.6 ps, 13.3 um
away), and the latest port register ended at +29.5 ps.

Run b: flop size recovery and the router's exact pricing
--------------------------------------------------------

The 800 MHz ECO then ended at +72.8 ps by the router's estimate, against
+94.7 ps before its power recovery. The worst path runs from
``u_cache.cand_start[125]`` through the fetch table's address adder into
``u_fetch.g_entry[11].stored[42]``. Its cells were the same before and
after, and its clock arrivals too (365.2 ps launch, 307.2 ps capture), but
its net delays had grown by up to 7.6 ps a stage:

====================  ==========  ==========
Net driver            Before      After
====================  ==========  ==========
``u_fetch._3071_``    13.7 ps     18.9 ps
``u_fetch._3448_``    38.5 ps     46.1 ps
``remap16398``        27.6 ps     33.7 ps
Path slack            +113.0 ps   +72.8 ps
====================  ==========  ==========

The router's extraction prices exactly only the nets that can decide
timing and reads the rest with their couplings to ground, so a path that
becomes critical is also priced more strictly. Two changes were judged on
this layout: resized flops within 10 um of a path under the margin go back
after the flops are routed (418 flops, +80.4 to +87.3 ps), and the ECO was
kept otherwise as it was. The path still read +77.9 ps after the ECO, and
sign-off's slack check read +86.4 ps at SS on the same layout.

Run c: the scorer variant with a free history port
--------------------------------------------------

A variant of the scorer fix took the entry one cycle earlier (the test
from the fetch table's head in the load cycle) and read the history rows
in any two of the three lookahead cycles. On the testbench's 32-entry pace
case it turned the fetch table in 194.2 cycles against 194.7, because the
rest of the turn is the wait before AR and the spacing of the case's
anchors. Its 900 MHz layout ended the routing stage at -29.7 ps on a path
from ``u_cache.tag_read_register[50]`` to a write-back clock gate, and the
ECO at +1.4 ps, below the grade's aim of +20 ps. The fix went back to the
sequence of runs a and b, whose layouts are rebuilt byte for byte.

Run d: the second lookahead group tested again
----------------------------------------------

A review of the fix found that the scorer's second lookahead group, which
waits for the history port while returning rows are written, could be
read after the lookahead had overwritten it (bench case lookahead_wait).
The fix now tests that group again; synthesis gave 62,352 cells at
800 MHz and 62,797 at 900 MHz. Both grades were laid out in a clean clone
of the project (``/work/fx``):

=========================  ==============  ==============
Figure (router, SS)        800 MHz         900 MHz
=========================  ==============  ==============
Setup before the ECO       +106.5 ps       +52.2 ps
Setup after the ECO        +89.0 ps        +21.6 ps
Hold after the ECO (FF)    +10.1 ps        +10.5 ps
Latest port register       +33.4 ps        +37.3 ps
Routing violations         0               0
=========================  ==============  ==============

No tail was late on these layouts; two heads were swapped at 800 MHz. The
flop size recovery left no path under its margin, and at 900 MHz the ECO
gave two delay cells at ``axi_araddr[6]`` and ``axi_araddr[9]`` their
buffers back. These are the layouts of release 1.4; the sign-off runs are
signoff-28 onwards.

Result of runs a and b
----------------------

=========================  ==============  ==============
Figure (router, SS)        800 MHz         900 MHz
=========================  ==============  ==============
Synthesized cells          62,613          65,018
Setup before the ECO       +94.8 ps        +47.7 ps
Setup after the ECO        +77.9 ps        +25.2 ps
Hold after the ECO (FF)    +11.0 ps        +10.5 ps
Latest port register       +29.5 ps        +30.3 ps
Routing violations         0               0
Setup, sign-off's check    +86.4 ps        +25.9 ps
=========================  ==============  ==============

The router's estimate of the 800 MHz grade lies under the release goal of
+84 ps, and sign-off's check over it (signoff-27). Run d supersedes these
layouts.
