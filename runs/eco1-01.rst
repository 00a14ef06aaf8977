eco1-01: the ECO stage on both released layouts
==============================================

The ECO stage (``make eco1-layout``, with ``GRADE=900`` for the 900 MHz
grade) was developed on the released databases of signoff-08 and
signoff-10, rebuilt in the build folder of ``/work/main``, on four threads.
Each try ran the whole stage, about four minutes, and was judged by the
router's slack after the repair and by the cells that the repair added.
The figures below are the router's, not sign-off's.

Netlist names
-------------

The first sign-off read of the ECO netlist stopped in every check that reads
it::

    ERROR: Cannot add cell `\u_regs.eco1_command_write' because a signal
    with the same name was already created

A cell and its output net had the same name, which a Verilog netlist can't
hold. The new nets now take the edit's name with ``_net`` added. The scan
chain check of ``make check-final`` also failed (``clk chains from 1097 to
1105 flops``), because both groups of seven flops had gone on chains near
them: see the plan's section ECO flow for the spread that the ECO now
keeps, one chain per group.

Taps that cost released paths
-----------------------------

With the edits in place and the repair aimed at the flow's recovery margin
(88 ps at 800 MHz), the 800 MHz layout ended the first repair round at
+77.7 ps, below its goal of +84 ps, on ends of the cache that had +92.7 ps
in the release::

    Startpoint: u_core_reset.reset$_DFF_P_
    Endpoint: u_cache.wb_addr[38]$_DFF_P_
      2    6.9  117.7  137.1  497.9 ^ u_core_reset.reset$_DFF_P_/QN
                             77.2   slack (MET)

The reset of the new flops had been taken from the reset-tree net nearest
them, and its two new loads slowed every reset path through that net. The
reset now comes from the nearest tree net whose paths keep 50 ps over the
aim. The next try ended at +73.6 ps on the history base gate::

    u_regs.u_history_base_gate.u_icg/ENA (ICGx1_ASAP7_75t_R) 1360.03 1286.40   73.64 (MET)

The configuration write rule, loaded with three new pins, also enables the
base registers' clock gates, whose enables are timed at the gate's clock
pin. A buffer and an inverter beside its driver now take the new loads, and
the rule enters the last gate of each MIN_LENGTH bit. At 900 MHz the same
rule, behind a buffer and two more gates, left ``u_regs.min_length[5]`` at
-9.7 ps; with the rule in the last gate it met at the first repair round.

Repair that buffers the die
---------------------------

In the runs between, the repair's buffering pass met the aim by buffering
the die::

    4b |  0 |   300 |  2150 |  0 |  0 | +0.7% |  22.079 | -0.9 | 3 | u_cache.cand_start\[59\]$_DFF_P_/D
    [INFO RSZ-0040] Inserted 2151 buffers.

Every such run added 1,900 to 2,500 buffers for about 10 ps, against the
ECO's goal of 300 added cells. The repair without buffering stopped at
+76.3 ps (800 MHz) and -13.8 ps (900 MHz). The released layouts sit within
4 ps of their aims, so the repair now aims at the ECO's setup goal plus
2 ps, since the router read the released worst register path 0.2 ps
(800 MHz) and 1.1 ps (900 MHz) from sign-off's slack, and changes a few
cells at a time.

Result
------

===============================  ====================  ====================
Figure, router, after the ECO    800 MHz               900 MHz
===============================  ====================  ====================
Setup at SS, before              +88.3 ps              +25.2 ps (registers)
Setup at SS, after routing       +57.6 ps              -115.2 ps
Setup at SS, after repair        +89.2 ps              +24.7 ps
Hold at FF, before / after       +10.1 / +10.5 ps      +9.0 / +10.4 ps
Cells added / removed            128 / 2               152 / 1
Buffers of the setup repair      3                     12
Start cells moved                0                     0
DRT-1231 retries                 0                     0
===============================  ====================  ====================

The 900 MHz figure before is that of register paths. The router's worst
end there is ``scan_out[9]`` at +9.5 ps, against an output delay that
sign-off replaces with its own scan-port budget. The slack after routing is
that of the new cells at their first sizes, before any repair. The cells
added count the 109 cells of the edits, the repair's setup buffers (3 and
12), hold cells (3 and 6) and slew buffers (13 and 22), and at 900 MHz
three more repair cells on the lookahead SRAMs' nets. Sign-off's figures of
the same layouts are in the records of their recorded runs.
