polarity-01: inverters behind the flip-flops
============================================

Release 1.0 has 5,711 inverters whose input is a flip-flop's output (5,663 in
the synthesized netlist). Every flip-flop of the kit that has a scan twin
(``DFFHQNx1`` to ``x3``, ``SDFHx1`` to ``x4``) has only an inverted output,
so each register whose true value is read gets an inverter behind it. The
1.1 target is at most 1,500, by storing the complement in the flip-flop
wherever the equivalence proofs still close. Three attempts were made on
the frozen RTL, each judged on the synthesized netlist. None of them is in
the build.

Attempts
--------

1. Synthesis without its same-polarity rule, keeping every register by
   name. The netlist came out byte for byte the same, and the register
   record gave every one of the 17,641 kept registers its own polarity.
   Under that register policy synthesis pairs each flip-flop with its RTL
   register and never stores the complement.

2. Synthesis with the free register policy, which may store the complement.
   With every register kept it gave 63,907 cells and 5,707 inverters behind
   flip-flops. Without kept registers it gave 63,540 cells, 17,619 registers
   and 6,010 inverters, and without kept hierarchy 63,929 cells and 5,707
   inverters. In no build did a register store its complement.

3. A fold on the synthesized netlist, written for this trial and not
   committed. A flip-flop whose output is read only through inverters takes
   the complement of its data, either by swapping the gate before it for the
   gate of the complementary function with the same pins (found from the
   Liberty truth tables, 336 of 420 cells have one) or by taking out the
   inverter before it. Its readers then take the flip-flop's output
   directly.

   =========================================  ==========
   Flip-flops with an inverter behind them         5,663
   Folded, data gate complemented                    939
   Folded, data inverter taken out                   372
   Not folded, read in both polarities             3,976
   Not folded, data gate shared or no complement     375
   Inverters taken out                             1,500
   Inverters behind flip-flops after the fold      4,192
   Cells                                 64,175 to 62,675
   =========================================  ==========

   The fold did not close the proofs. The equivalence check of the folded
   netlist against the RTL ended without an answer after 1,120 s (no
   relation between the registers found). Sign-off's RTL comparison pairs
   registers by name at equal polarity, and it failed on the 1.0 layout with
   one flip-flop folded by hand (``u_cache.a_check[0]``): "2 of 17641
   registers' next states differ from the RTL: u_cache.a_check[0],
   u_cache.b_check[0]". Under the names ``u_cache.a_check[0]$not`` and
   ``u_cache.a_check_inverted[0]`` it found no partner for the register and
   still failed on ``u_cache.b_check[0]``, which reads it.

Result
------

No flip-flop stores the complement in 1.1, so the synthesis list of such
flip-flops is empty and every complement mark of the scan chain description
reads ``no``. Even where both proofs would close, the fold leaves 4,192
inverters, because 3,976 registers are read in both polarities and the kit has no
flip-flop with both outputs. The target of
1,500 is open in ``signoff/pending`` with the figure of the final layout.
