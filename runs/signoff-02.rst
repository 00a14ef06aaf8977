signoff-01 and signoff-02: whole sign-off runs
==============================================

Both runs are the whole ``signoff run signoff/lmf.toml`` (``-j 8``) on a
layout that ``make final`` built from an empty build folder. signoff-01 judged
the layout of the frozen RTL at 0a69e95, signoff-02 the layout of bb1a68c
(eight write-buffer entries, the tie net renamed). signoff-02 was run with
``--record``, which wrote ``runs/signoff.csv``. Each took 33 minutes.

signoff-01
----------

Twenty-three checks passed. The failures::

    FAIL  structure    fail constant_output: 39 constant outputs not listed ...
                       fail drivers: 1 nets with drivers that can fight ...: axi_awid
    FAIL  equiv        fail outputs: 60 of 566 outputs differ from the synthesised netlist
    FAIL  rtl          fail outputs: 60 of 566 outputs differ from the RTL
    FAIL  gatesim      fail final/test=history: fails from seed2: ... drops: credit 1
    FAIL  clocks       fail port_skew/func/SS/clk: 0.090865 ns (at most 0.0625)

The RTL ties ``scan_out`` low, and synthesis joins every constant-0 output on
one net named ``scan_out[0]``. The scan stitch moved the port to its chain's
buffer but left the net's name, so the written netlist tied the constant AXI
fields to the port ``scan_out[0]``. The stitch now renames that net
(``tie_low_0``). The constant AXI fields and ``axi_bid`` are listed under
``[[allow]]`` with their reason.

From random seed 2 the history run dropped one anchor for lack of a
write-buffer credit in a case that must have none. Seven entries pass from
seed 1 only; eight pass from seeds 1 to 8, so the cache now has eight.

signoff-02
----------

Twenty-six checks passed, including equiv, rtl, gatesim (20 of 20), slack,
electrical, drc, lvs, ir, power, coverage and mutants::

    PASS  slack        36 of 36 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    FAIL  structure    fail constant_output: 41 constant outputs not listed ...: match_data[100] ...
    FAIL  clocks       fail port_skew/func/SS/clk: 0.079189 ns (at most 0.0625),
                       u_input.beat_data[27]$_DFF_P_/CLK at 0.4023, mean 0.3231; 6 of 1368 port registers over
    SIGNOFF FAIL lmf (not signed off): 26 passed; failed: structure, clocks

The record's reserved bits 127 to 87 are constant zero and are now listed.
The port skew stays open: the input-stream registers on the west edge are
the last leaves of the tree from the south pin.

==========================  ============  ============
Figure                      signoff-01    signoff-02
==========================  ============  ============
Synthesized cells           62,898        64,175
Placed cells                84,835        88,190
Setup slack, func, SS       +97.6 ps      +90.5 ps
Hold slack, FF              +6.4 ps       +5.8 ps
Port skew                   90.9 ps       79.2 ps
Clock skew                  112.6 ps      103.7 ps
IR drop                     1.68%         1.68%
Power                       132.6 mW      132.4 mW
DRC markers judged          0             0
Utilization                 57.8%         58.6%
==========================  ============  ============

Power and IR drop are estimates, because the SRAMs have typical views only
and their power is the specification's figure.
