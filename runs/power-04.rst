power-04: clock gates on the banks that load under a condition
==============================================================

Cause
-----

After power-02 and power-03 logic power stood at 8.31 mW against 8.1 mW.
The registers on the free clock are what is left: 3,100 flops drew 2.56 mW
in signoff-07, about 780 nW each, against about 70 nW behind a clock gate
that is mostly closed, and they load the free trunk of the tree, which drew
1.9 mW (run power-01). 1,423 of them belong to registers that load only
under a condition, through an enable multiplexer, and their data inputs
toggle in under 3% of the cycles.

Change
------

The RTL puts 809 of these flops behind 62 new clock gates, each enabled by
the register's own load condition, with the synchronous reset ORed in where
the register has one (run rtl-gates-01 lists them by bank). The banks whose
condition is deep (a search over the 32 miss entries, the fetch table's
issue multiplexer, the AR ready port) or covers one or two bits stay on the
free clock, because a gate's enable is timed at its own clock pin, earlier
than the flops.

The new RTL was proved equal to the 1.0 RTL (``make equiv-rtl10``): the
synthesized netlist against the reference of the 1.0 sources from reset,
the clock gates taken as enables and ``scan_en`` held at 0, in about two
minutes. Registers are not paired by name in that proof, because the 1.0
fetch table gives x in states that reset never reaches and a paired job
does not take x as free. ``make equiv-synth`` proves the new netlist equal
to the new RTL as before.

The layout was built from synthesis with the ECO of power-03 (margin
88 ps). The tree put ``u_regs.rdata_hold[5]``, a scan chain end behind the
response-hold gate, 73.5 ps after the mean at SS, behind a BUFx2 with a
108 ps edge on the trunk ahead of the gate. Neither skew repair went past a
clock gate, so the first ECO stopped with the register at +60.1 ps
(aim 45 ps). Both repairs now follow a gate up to the trunk, and their list
of buffers takes in BUFx4, BUFx5, BUFx12 and BUFx24. Run again from the
tree, the tree stage strengthened four buffers and brought the register to
+40.0 ps, and the ECO ended at +30.9 ps.

Result
------

Sign-off's power, slack and clocks checks (``--only``) on the final layout,
against signoff-07 and the register direction alone:

=======================  =============  ==============  =============
Figure                   signoff-07     power-03        power-04
=======================  =============  ==============  =============
Logic power at SS        8.377 mW       8.305 mW        7.756 mW
Registers                3.695 mW       3.570 mW        3.047 mW
Clock                    2.233 mW       2.229 mW        2.122 mW
Combinational            2.448 mW       2.506 mW        2.588 mW
Setup, SS                +94.5 ps       +88.7 ps        +88.2 ps
Hold, SS / TT / FF (ps)  24.7/16.4/9.4  24.7/16.4/9.4   31.1/14.4/8.4
Port-register skew, SS   29.4 ps        +28.9 (router)  31.9 ps
Clock slew, TT           32.4 ps        n/a             34.1 ps
Flops on the free clock  3,100          3,100           2,291
LVT / SLVT flops         326 / 65       76 / 8          130 / 30
Flops above x1           1,538          10              42
Clock gates              111            111             173
=======================  =============  ==============  =============

The gates took 0.52 mW from the registers and 0.11 mW from the tree, whose
free trunk lost 809 loads. The combinational cells drew 0.08 mW more than in
power-03 and more LVT and SLVT flops stayed, because the new netlist has
less slack to give: the recovery turned 1,916 flops to x1 and 13,826 cells
to slower thresholds, against 1,528 and 14,534 on the netlist of
signoff-07.

Skew over all registers rose from 73.5 to 94.3 ps at SS, because the tree
balances the 62 new gated branches only coarsely. The specification bounds
only the port registers, at 62.5 ps, and they read 31.9 ps.

The router read +89.3 ps of setup at SS after the ECO, 1.1 ps over
sign-off, so the margin of 88 ps covers the goal and this gap with 2.9 ps
to spare. The recovery was not repeated at 86 ps: going from 92 to 88 ps
took 0.003 mW (run power-03).
