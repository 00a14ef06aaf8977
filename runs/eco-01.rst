eco-01: clock ECO for the port skew
===================================

signoff-02 failed the clocks check on six input-stream registers on the west
edge, clocked 79.2 ps after the mean arrival at SS against the 62.5 ps that
port registers may have::

    FAIL  clocks       fail port_skew/func/SS/clk: 0.079189 ns (at most 0.0625),
                       u_input.beat_data[27]$_DFF_P_/CLK at 0.4023, mean 0.3231; 6 of 1368 port registers over

The clock path of ``u_input.beat_data[27]`` showed the cause. One stage of
the tree, ``clkbuf_6_26_0_clk``, was a BUFx2 that drove 16.3 fF with a
131 ps output slew at SS. It took 78 ps, and the slow edge cost the next
buffer another 57 ps. Every other stage of that path took 33 to 47 ps. The
next port registers stood 38.8 ps after the mean, so this one branch was
the whole miss.

Fix
---

``make eco`` now runs after the flow's final stage, on the routed database
(``tools/eco.tcl``, aims in ``flow/config.mk``). It extracts the routed
wires, finds the port registers of ``clk`` from the ports' fan-in and
fan-out, and walks the clock path of each register that is more than 45 ps
late. Each tree buffer on the path with an output slew over 60 ps gets the
smallest stronger buffer that brings it under 60 ps. The change is then
placed and routed, hold is repaired at the ends that miss the margin, and
the stage fails if a port register is still over 45 ps, a routing violation
is left or any slack is negative.

On the layout of ``bb1a68c`` it changed ``clkbuf_6_26_0_clk`` from BUFx2 to
BUFx6f (output slew 137.5 ps to 52.3 ps at SS). The branch's 22 registers
now launch about 45 ps earlier, which cut hold on a scan path from
``u_input.beat_data[12]`` into the write buffer.

=========================================  ==========  ==========  ==========
Figure (router's extraction unless noted)  Before      ECO, 5 ps   ECO, 10 ps
=========================================  ==========  ==========  ==========
Latest port register after the mean, SS    +80.0 ps    +38.6 ps    +38.6 ps
Setup, SS                                  +80.3 ps    +80.3 ps    +80.3 ps
Hold, FF                                   +6.0 ps     +5.7 ps     +10.1 ps
Hold buffers added                                     1           54
Port skew, sign-off clocks check           79.2 ps     38.9 ps     38.9 ps
Hold, FF, sign-off slack check             +5.8 ps     +3.7 ps     +8.2 ps
=========================================  ==========  ==========  ==========

The first version padded hold to 5 ps, the router's worst hold before the
ECO. Sign-off's clocks and slack checks on that layout passed port skew and
setup (+84.2 ps), but read hold 2 ps below the router, at +3.7 ps. The ECO
now pads to the flow's margin of 10 ps, and only at the ends below it
(54 buffers). Padding every end near the margin, the repair's default,
added 2,412 to 2,839 buffers and 9,300 rerouted nets, so that was not kept.

The stage takes about 35 seconds on four threads, and a minute with the
final report and the GDS merge. With the aim set to 20 ps it resized six
buffers, reached +26.5 ps and stopped as it must::

    Latest port register +26.5 ps from the mean (aim 20 ps), 0 routing violations
    Error: eco.tcl, 165 Clock ECO missed its aim
