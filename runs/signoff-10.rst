signoff-10: the 900 MHz grade, recorded
=======================================

A fresh clone of ``4991ca8`` beside the specification's lock, with an empty
build folder, ran ``make signoff GRADE=900 SIGNOFF_ARGS=--record``:
synthesis at 1,111 ps, the flow and the clock ECO in ``build/grade900``,
the views, the whole ``signoff run signoff/lmf_900.toml -j 8`` (25 minutes)
and the project's own checks. The final DEF was byte for byte that of run
grade900-02b. The verdict::

    PASS  bench        14 of 14 items passed, 271 s
    PASS  slack        36 of 36 items passed, 296 s
    PASS  ir           2 of 2 items passed, 966 s
    PASS  drc          3 of 3 items passed, 1357 s
    PASS  mutants      2 of 2 items passed, 1452 s
    PASS  exceptions   3 of 3 items passed, 1507 s
    PASS  clocks       16 of 16 items passed, 1507 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       6 of 6 items passed, 31 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS lmf_900: 30 passed; not applicable: frozen, antenna, levels, record

The bench ran every test with ``clk`` at 1.112 ns (the period of
``design_900.json``, which the simulator rounds to its 1 ps step) and gave
8 bytes per cycle and a hit latency of 8 cycles, on the RTL and on both
netlists. The six faults of the grade's own layout and views were caught;
the faults of the RTL-level check, of synthesis and of the technology
set-up, which both grades share, are planted by ``signoff/lmf.toml``. The
two four-copy faults are planted only at a release.

The command itself ended in SIGNOFF PASS, but ``make signoff`` ended with
status 2, because one own check could not read its report::

    FAIL func setup report: 37880 and 37880 endpoints read, 1 lines unread ['Warning 1010: No common period was found between clocks clk and clk_reg.']
    check-handoff-sdc: FAIL (2 failed)

At 1,111 ps sta finds no common period of ``clk`` (1,111 ps) and
``clk_reg`` (10 ns), and its warning went into the endpoint reports that
``make check-handoff-sdc`` parses line by line, which rightly stopped the
check. The paths between the two clocks are bounded by ``set_max_delay
-ignore_clock_latency``, so the common period does not matter, and the
check's timing sessions now suppress that one message
(``scripts/sdc_timing.tcl``). ``make check-views GRADE=900`` on the same
build folder then passed (``PASS func setup report``, ``views: PASS``). The
release runs repeat every own check from a clean clone.

Apart from that check, the project's own checks passed (``xcheck``: 1,381
``clk`` and 173 ``clk_reg`` cycles, 0 unknowns; ``scan-shift``: 17 of 17 chains, 17,641
flops; ``slvt-share``: 4.6%; ``check-final``: 56.6% placed utilization;
``check-withdrawn``; ``check-views``), and ``make check-recovery`` printed
its listed miss::

    recovery: hold-repair cells 1723 (at most 2500; 789 BUFx2, 127 BUFx4, 382 HB1xp67, 119 HB2xp67, 46 HB3xp67, 260 HB4xp67) pass
    recovery: inverters behind a flop output 5321 (at most 1500; of 17641 flops) FAIL, open in signoff/pending as recovery-inverters
    recovery: row-less core outside the corridor 16.7 (at most 100.0; um2, from 3221 rows) pass
    recovery: OPEN, 1 miss listed

Against signoff-08
------------------

The 800 MHz grade's recorded run, the same RTL, with the figures of
``runs/signoff.csv``:

==============================  ========================  =======================
Figure                          signoff-08 (800 MHz)      signoff-10 (900 MHz)
==============================  ========================  =======================
Period of ``clk``               1,250 ps                  1,111 ps
Setup, func, SS / TT / FF       +88.1 / +262.8 / +356.9   +24.1 / +196.2 / +284.6
Setup, shift, SS / TT / FF      +162.4 / +492.2 / +671.3  +51.5 / +380.5 / +567.7
Hold, SS / TT / FF              +31.1 / +14.4 / +8.4      +26.6 / +16.7 / +10.5
Failing endpoints               0                         0
Port skew, SS (bound)           32.1 ps (62.5)            20.4 ps (55.5)
Clock skew, latency, slew       94.1, 330.8, 34.1 ps      100.0, 323.2, 28.4 ps
Synthesized cells               62,668                    62,825
Placed cells                    75,944                    75,476
Cell area                       12,772 um2                12,708 um2
Placed utilization              56.8%                     56.6%
SLVT share                      3.0%                      4.6%
Hold-repair cells               1,987                     1,723
Inverters behind a flop         5,109                     5,321
Logic power, SS, workload       7.75 mW                   8.56 mW
Clock tree / registers / logic  2.12 / 3.04 / 2.59 mW     2.37 / 3.38 / 2.82 mW
SRAM power (scaled for IR)      123.42 mW                 138.46 mW
Total power                     131.17 mW                 147.02 mW
Static IR drop, VDD / VSS       10.2 / 10.6 mV            11.5 / 11.9 mV
Keep-out M8 drop, VDD / VSS     0.38 / 0.03 mV            0.42 / 0.03 mV
DRC, LVS                        0 judged, pass            0 judged, pass
Mutants, all / control          30 of 30, 18 of 20        30 of 30, 18 of 20
==============================  ========================  =======================

Logic power rises by 10.5%, less than the 12.5% of the frequency alone,
and the SRAMs' power by 12.2%, near the 900/800 by which their figures for
IR are scaled. The keep-out figures are the worst V8 branch drop
inside the keep-out at one cut's resistance (``make keepout-drop``). The
worst IR point is the same SRAM, ``u_lookahead.u_bank1.u_macro``, in both
grades.

``runs/grade900-layout.png`` is that layout without its signal wires,
drawn by ``PICTURE_WIRES=0 make picture GRADE=900
PICTURE_DEF=build/grade900/flow/results/6_final.def
PICTURE_PNG=runs/grade900-layout.png``. The SRAMs, keep-out and corridor
lie where they lie in the 800 MHz layout (``doc/layout.png``).
