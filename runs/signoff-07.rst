signoff-07: release 1.1, recorded
=================================

A fresh clone of ``ed07088`` beside the specification's lock, with an empty
build folder, ran ``make signoff SIGNOFF_ARGS=--record``: synthesis, the
flow and the clock ECO with its threshold recovery (18 minutes), the
views, the whole sign-off run (68 minutes) and the own checks, 101 minutes
in all. Its final
DEF is byte for byte that of ``eco-03``. The verdict::

    OPEN  goals        7 of 8 items passed, 0 s
    PASS  faults       9 of 9 items passed, 70 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN lmf (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, levels, record

Every check passed but one goal, the logic power, which ``signoff/pending``
lists::

    logic_power_mw fail 8.3766 (at most 8.1)

The other goals passed: 76,601 placed cells (at most 82,000), 12,824 um2 of
cell area (at most 13,250), setup +94.5 ps at SS (at least +84) and hold
+9.4 ps (at least +8), with the die, throughput and hit latency of 1.0. The
new faults were caught (``corridor_via``, ``scan_description_complement``),
as were the seven of 1.0. The project's own checks passed, and ``make
check-recovery`` printed its open item::

    recovery: hold-repair cells 1693 (at most 2500; 854 BUFx2, 255 BUFx4, 215 HB1xp67, 99 HB2xp67, 62 HB3xp67, 208 HB4xp67) pass
    recovery: inverters behind a flop output 5678 (at most 1500; of 17641 flops) FAIL, open in signoff/pending as recovery-inverters
    recovery: row-less core outside the corridor 16.7 (at most 100.0; um2, from 3221 rows) pass

Before and after
----------------

=================================  ===================  ===================
Figure                             signoff-05 (1.0)     signoff-07 (1.1)
=================================  ===================  ===================
Setup WNS, func, SS / TT / FF      +84.2 / +275.3 /     +94.5 / +266.4 /
                                   +361.5 ps            +353.3 ps
Setup WNS, shift, SS               +326.4 ps            +228.1 ps
Hold WNS, SS / TT / FF             +19.3 / +15.3 /      +24.7 / +16.4 /
                                   +8.2 ps              +9.4 ps
Port skew, clock skew, latency     38.9, 78.4, 323.0    29.4, 73.5, 334.1
at SS                              ps                   ps
Clock slew (TT)                    34.9 ps              32.4 ps
Placed cells                       88,277               76,601
Hold-repair cells                  13,098               1,693
Inverters behind flip-flops        5,711                5,678
Cell area                          13,726 um2           12,824 um2
Utilization, final                 58.6%                56.9%
Core without rows, outside the     5,105 um2            16.7 um2
corridor
SLVT share                         3.3%                 2.6%
Wire                               892 mm               873 mm
Static IR drop, VDD / VSS          1.63% / 1.68%        1.63% / 1.68%
DRC (judged) / LVS                 0 / pass             0 / pass
Power, workload, SS                132.35 mW            131.81 mW
Clock tree                         2.20 mW              2.23 mW
Registers                          3.79 mW              3.70 mW
Combinational                      2.74 mW              2.45 mW
SRAMs (specification's figures)    123.62 mW            123.43 mW
Logic (all but the SRAMs)          8.73 mW              8.38 mW
=================================  ===================  ===================

Coverage (99.8% of lines, 99.4% of branches), mutants (30 of 30, 18 of 20)
and the bench figures (8.00 bytes per cycle, hit latency 8) are those of
1.0, because the RTL and the bench did not change.

Power
-----

By group the combinational logic gave 0.29 mW, mostly through the
threshold recovery, and the registers 0.09 mW. The clock tree draws 0.03 mW
more, through the buffers that the tree stage strengthens ahead of port
registers and the longer tree into the north-west. The 11,405 hold-repair
cells that went had drawn only 0.09 mW, because they sat on scan inputs,
which do not switch in the workload beyond their flip-flop's own output.
The goal of 8.1 mW rests on the plan's estimate of 0.8 to 1.0 mW for them,
and is open after the three attempts of ``layout-11.rst`` and ``eco-03.rst``.

Open and unchecked
------------------

- Logic power 8.38 mW against 8.1, and 5,678 inverters behind flip-flops
  against 1,500, both in ``signoff/pending`` with their causes. With these
  open, a run with the release bars can't pass, so release 1.1 is not made.
- The estimates and samples of 1.0 stand: typical-only SRAM views, 302 of
  55,613 RTL compare points that rest on 20,000 random cycles (304 in 1.0),
  the DRC deck's sample of 105 of the die's 522 windows with the SRAMs as
  black boxes, and surviving mutants 93 and 97.
- The record check wrote ``runs/signoff.csv`` and compared nothing; the
  next whole run compares with it.
- No run with the release bars was made, so the two faults that only such
  a run plants were not judged by sign-off. By hand on the 1.1 views both
  stop the four-copy trial before it routes: ``corridor of copy 0
  obstructed on M4 over 334.4 of 334.4 um2, closed on 14 other layers FAIL``
  (``four_copy_m4_closed``) and ``monitor of copy 1 lies on 7 obstructions
  of its copy, corridor on 1 FAIL`` (``four_copy_mirrored``).
