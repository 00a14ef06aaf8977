signoff-08: release 1.1 with the power work, recorded
======================================================

First run: one scan enable pin over its slew limit
--------------------------------------------------

A fresh clone of ``2425d33`` beside the specification's lock, with an empty
build folder, ran ``make signoff SIGNOFF_ARGS=--record`` (a first call with
``--record --release`` together was refused by sign-off, which wants the
record written in a run of its own). The layout's final DEF was byte for
byte that of run power-04. Every check passed but one::

    FAIL  electrical   11 of 13 items passed, 773 s
            fail slew/func/SS: 1 pins over; worst u_regs.u_mask_gate.u_icg/SE 0.3369 ns (at most 0.32)
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       9 of 9 items passed, 76 s
    SIGNOFF FAIL lmf (not signed off): 29 passed; failed: electrical; not applicable: frozen, antenna, levels, record

The scan enable tree is built after global placement and kept from repair,
and the clock tree builder moves clock gates to places of its own. The new
gate ``u_regs.u_mask_gate`` ended 130 um from the leaf buffer (a BUFx4 with
32 pins) that drives its test enable, which put 75 fF on the leaf. 69 scan
enable pins, all of them clock gates, lay more than 40 um from their leaf,
against a 99th percentile of 9.6 um. The router's own session read the
worst of them at 146 ps, so a repair by its slew figure would not have
caught it.

The ECO now moves each scan enable pin more than 40 um from its leaf
buffer to the nearest leaf (``flow/scan_enable.tcl``), before the other
edits are placed and routed. On the same routed database it moved the 69
pins with no routing violation, and sign-off's ``--only electrical`` and
``--only slack`` then passed (13 of 13 and 36 of 36, setup +88.1 ps at SS,
hold +8.4 ps at FF). A second whole run from ``634f7ff`` failed the rebuilt
check at once, because the views had not been built again after the fix,
and was stopped. The views were rebuilt and committed (``c2b5a37``).

Recorded run: SIGNOFF PASS
--------------------------

A fresh clone of ``fbf21b9`` (the views of ``c2b5a37`` and the documents
after them) beside the specification's lock, with an empty build folder,
ran ``make signoff SIGNOFF_ARGS=--record``: synthesis, the flow and the
clock ECO with its recovery (8 minutes), the views (3 minutes), the whole
sign-off run (26 minutes) and the own checks, 40 minutes in all, and the
command ended with status 0. The final DEF gave the same picture and the
same corridor counts as the mended layout of the first run. The verdict::

    PASS  electrical   13 of 13 items passed, 304 s
    PASS  slack        36 of 36 items passed, 307 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       9 of 9 items passed, 31 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lmf: 30 passed; not applicable: frozen, antenna, levels, record

Every goal passed, the logic power among them::

    goals pass logic_power_mw | 7.7523 (at most 8.1)
    goals pass placed_cells | 75944 (at most 82000)
    goals pass cell_area_um2 | 12772 (at most 13250)
    goals pass setup_slack_func_SS_ns | 0.088117 (at least 0.084)
    goals pass hold_slack_ns | 0.008414 (at least 0.008)

The nine faults of the run were caught; the two that only a release plants
(``four_copy_m4_closed``, ``four_copy_mirrored``) were not. The project's
own checks passed (``xcheck``: 1,381 ``clk`` and 173 ``clk_reg`` cycles, 0
unknowns; ``scan-shift``: 17 of 17 chains; ``slvt-share``; ``check-final``;
``check-withdrawn``; ``check-views``), and ``make check-recovery`` printed
its listed miss, FAIL on the inverter row and OPEN as a whole::

    recovery: hold-repair cells 1987 (at most 2500; 960 BUFx2, 354 BUFx4, 222 HB1xp67, 138 HB2xp67, 101 HB3xp67, 212 HB4xp67) pass
    recovery: inverters behind a flop output 5109 (at most 1500; of 17641 flops) FAIL, open in signoff/pending as recovery-inverters
    recovery: row-less core outside the corridor 16.7 (at most 100.0; um2, from 3221 rows) pass
    recovery: OPEN, 1 miss listed

The check exits with status 0 when its only misses are rows of
``signoff/pending``, which is why the whole command ended with status 0.

Before and after
----------------

=================================  ================  ================  ================
Figure                             signoff-05 (1.0)  signoff-07        signoff-08 (1.1)
=================================  ================  ================  ================
Setup WNS, func, SS / TT / FF      +84.2 / +275.3 /  +94.5 / +266.4 /  +88.1 / +262.8 /
                                   +361.5 ps         +353.3 ps         +356.9 ps
Setup WNS, shift, SS / TT / FF     +326.4 ps (SS)    +228.1 ps (SS)    +162.4 / +492.2 /
                                                                       +671.3 ps
Hold WNS, SS / TT / FF             +19.3 / +15.3 /   +24.7 / +16.4 /   +31.1 / +14.4 /
                                   +8.2 ps           +9.4 ps           +8.4 ps
Port skew, clock skew, latency     38.9, 78.4,       29.4, 73.5,       32.1, 94.1,
at SS                              323.0 ps          334.1 ps          330.8 ps
Clock slew (TT)                    34.9 ps           32.4 ps           34.1 ps
Placed cells                       88,277            76,601            75,944
Synthesized cells                  64,175            64,175            62,668
Hold-repair cells                  13,098            1,693             1,987
Inverters behind flip-flops        5,711             5,678             5,109
Cell area                          13,726 um2        12,824 um2        12,772 um2
Utilization, final                 58.6%             56.9%             56.8%
Core without rows, outside the     5,105 um2         16.7 um2          16.7 um2
corridor
SLVT share                         3.3%              2.6%              3.0% (2,265)
Wire                               892 mm            873 mm            871 mm
Static IR drop, VDD / VSS          1.63% / 1.68%     1.63% / 1.68%     1.63% / 1.68%
DRC (judged) / LVS                 0 / pass          0 / pass          0 / pass
Power, workload, SS                132.35 mW         131.81 mW         131.17 mW
Clock tree                         2.20 mW           2.23 mW           2.12 mW
Registers                          3.79 mW           3.70 mW           3.04 mW
Combinational                      2.74 mW           2.45 mW           2.59 mW
SRAMs (specification's figures)    123.62 mW         123.43 mW         123.42 mW
Logic (all but the SRAMs)          8.73 mW           8.38 mW           7.75 mW
Coverage, lines / branches         99.8% / 99.4%     99.8% / 99.4%     99.8% / 99.3%
Mutants, all / control             30 of 30,         30 of 30,         30 of 30,
                                   18 of 20          18 of 20          18 of 20
=================================  ================  ================  ================

The logic power fell by 0.62 mW from signoff-07, as the plan's section
Release 1.1: logic power derives: the 62 new clock gates took most of it
out of the registers and the tree, and the flop recovery the rest, while
the combinational cells gave back 0.14 mW because the recovery had less
slack to spend on them. Setup at SS fell from +94.5 to +88.1 ps, 4.1 ps
over the goal, as the recovery's margin aims. The worst hold is still at
FF, 0.4 ps over its goal. The clock skew rose from 73.5 to 94.1 ps with the
clock gates' branches; the port skew, which the specification bounds,
stayed under half its limit. The RTL gained the clock gates, so coverage
and mutants were measured again: 2 of 1,292 lines and 3 of 451 branches are
not reached, and mutants 93 and 96 of the run's draw survive (signoff-07:
93 and 97).

Open and unchecked
------------------

- 5,109 inverters behind flip-flops against 1,500, the listed miss of
  ``make check-recovery``, not pursued (plan, section Release 1.1).
- The estimates and samples of 1.0 stand: typical-only SRAM views, 299 of
  55,613 RTL compare points that rest on 20,000 random cycles, the DRC
  deck's sample of 105 of the die's 522 windows with the SRAMs as black
  boxes.
- The record check wrote ``runs/signoff.csv`` and compared nothing; the run
  with the release bars compares with it.
- The two faults that only a release plants were not judged here.
