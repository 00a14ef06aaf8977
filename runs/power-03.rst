power-03: flops back to x1 and RVT in the ECO
==============================================

Cause
-----

In run signoff-07 every flop above x1 (1,538) and every LVT or SLVT flop
(391) had 92 ps or more of setup slack at SS on both its data input and its
output (run power-01). The ECO's threshold recovery judged a cell by its
output alone, went by slack alone, so logic cells with more slack on the same
paths took it first, and no step turned sizes back. Above x1 the registers
drew 0.73 mW, and an LVT or SLVT flop draws 1.2 to 3 times an RVT one.

Change
------

* The threshold recovery judges a flop on its data input as well as its
  output, and takes flops first, then the other cells by slack.
* A new step ahead of it turns each flop above x1 to x1 of its threshold
  where both sides keep the margin, and turns back the flops on paths left
  under it. The x1 cell is narrower, so it fits in place, and the router
  places and routes the changed cells again before the threshold swaps.
* The margin is 92 ps, the goal's 84 ps and the 5.8 ps by which the router's
  slack moved against sign-off's between 1.0 and 1.1, rounded up.

The ECO was run again on the routed database of signoff-07.

With the margin at 92 ps the step turned 1,526 of 1,538 flops to x1 and the
threshold recovery turned 14,496 cells (16,046 in signoff-07). Sign-off's
slack check then read +88.9 ps at SS where the router read +92.5 ps, a gap
of 3.6 ps, so the margin went to 88 ps (84 and 3.6, rounded up) and the
recovery was run once more from the same database. That turned 1,528 flops
and 14,534 cells, and sign-off read +88.7 ps against the router's +89.7 ps.

Result
------

Sign-off's power check (``--only power``) and slack check (``--only
slack``) on each layout. A clocks check of the 88 ps layout was stopped
before it ended, so port skew and clock slew are the router's: the latest
port register stayed at +28.9 ps from the mean, as in signoff-07.

=======================  =============  =============  =============
Figure                   signoff-07     92 ps          88 ps
=======================  =============  =============  =============
Logic power at SS        8.377 mW       8.308 mW       8.305 mW
Registers                3.695 mW       3.572 mW       3.570 mW
Clock                    2.233 mW       2.229 mW       2.229 mW
Combinational            2.448 mW       2.506 mW       2.506 mW
Setup, SS                +94.5 ps       +88.9 ps       +88.7 ps
Hold, SS / TT / FF (ps)  24.7/16.4/9.4  24.7/16.4/9.4  24.7/16.4/9.4
LVT flops                326            84             76
SLVT flops               65             12             8
Flops above x1           1,538          12             10
=======================  =============  =============  =============

The registers gave 0.12 mW, but the combinational cells took back 0.06 mW,
because the resized flops used slack that the threshold recovery had spent
on logic cells before, and 0.07 mW came off in all. Lowering the margin by
4 ps changed almost nothing: the paths at the margin are few and the cells
on them are already RVT. This direction falls short of the 0.28 mW that the
target needs, and it is kept, because it costs neither area nor a check.
