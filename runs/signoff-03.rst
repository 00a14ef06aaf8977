signoff-03: ``make signoff`` from a clean checkout
===================================================

A fresh clone of commit ``11598a8`` (the RTL of freeze with the eight-entry
write buffer, the flow of ``3eb4354`` with the clock ECO, and the run
records), with an empty build folder, ran::

    make signoff SIGNOFF_ARGS=--record

It synthesized, laid out the slice to GDS, ran the clock ECO, then the whole
``signoff run signoff/lmf.toml -j 8 --record`` and the project's own checks
and the hand-off views check. It took 66 minutes in all: about 10 for
synthesis, the flow and the ECO, 53 for the sign-off run (a local CI run
shared the machine for its first 20 minutes) and 3 for the own checks and
the views. The run's ``runs/signoff.csv`` is the one committed with this
record.

The clone did not lie beside the specification's lock, so its lock check
said N/A; ``signoff run signoff/lmf.toml --only lock`` in the project's
own checkout passed (2 of 2) on the same limits.

Verdict
-------

::

    PASS  structure    7 of 7 items passed, 94 s
    PASS  equiv        6 of 6 items passed, 476 s
    PASS  coverage     3 of 3 items passed, 497 s
    PASS  lvs          7 of 7 items passed, 541 s
    PASS  slack        36 of 36 items passed, 611 s
    PASS  gatesim      20 of 20 items passed, 1817 s
    PASS  rtl          7 of 7 items passed, 1926 s
    PASS  power        4 of 4 items passed, 2176 s
    PASS  ir           2 of 2 items passed, 2488 s
    PASS  drc          3 of 3 items passed, 2794 s
    PASS  mutants      2 of 2 items passed, 2954 s
    PASS  clocks       16 of 16 items passed, 3174 s
    SIGNOFF PASS lmf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The other passing checks were design, bench, size, crossings, placement,
macros, grid, routing, corners, parasitics, electrical, sdc, constrained,
exceptions and goals. Not applicable: frozen (nothing is frozen), antenna
(the kit has no antenna rules), rebuilt (no rebuilt view is listed), levels
(no hardened block), faults (no fault is listed) and record (the figures
were written, not compared).

Timing
------

Worst slack of each mode and corner (``slack`` items; TNS is 0 wherever the
worst slack is positive)::

    setup/func/SS   0.084185 ns  u_cache.b_start[0]$_DFF_P_/QN to u_cache.cand_start[47]$_DFF_P_/D
    setup/func/TT   0.27355 ns   axi_rvalid to u_axi.reads_outstanding[6]$_DFF_P_/D
    setup/func/FF   0.36183 ns   axi_rvalid to u_axi.reads_outstanding[6]$_DFF_P_/D
    hold/func/FF    0.008189 ns  u_cache.gen_miss[14].tag_register[0]$_DFF_P_/QN to u_cache.gen_miss[13].tag_register[0]$_DFF_P_/SI
    setup/shift/SS  0.32638 ns   u_regs.command_address[3]$_DFF_P_/QN to u_regs.rdata_hold[0]$_DFF_P_/D
    hold/shift/FF   0.008189 ns  (the same scan path)

=====================  ==========  ==========  ==========
Worst slack (ps)       SS          TT          FF
=====================  ==========  ==========  ==========
Setup, func            +84.2       +273.6      +361.8
Hold, func             +19.3       +15.3       +8.2
Setup, shift           +326.4      +616.1      +776.0
Hold, shift            +19.3       +15.3       +8.2
Output setup, func     +340.6      +449.4      +503.4
Output hold, func      +121.6      +80.3       +53.5
=====================  ==========  ==========  ==========

Clocks::

    port_skew/func/SS/clk : 0.03892 ns (at most 0.0625), u_input.beat_data[37]$_DFF_P_/CLK at 0.362, mean 0.323; 0 of 1368 port registers over
    port_skew/func/SS/clk_reg : 0.0011688 ns (at most 0.5), ...; 0 of 75 port registers over
    slew/func/TT : 34.57 ps (at most 60), u_cache.b_copy_row[12]$_DFF_P_/CLK; 0 of 17641 pins over

The port skew that failed signoff-02 (79.2 ps) is 38.9 ps after the clock
ECO (``eco-01.rst``). The figures give a clock latency of 323 ps at SS and a
skew of 78.4 ps.

Layout, power and function
--------------------------

::

    drc     deck : ran 258 rules; 0 judged markers
            note: the deck ran on 105 of the die's 522 windows; --seed draws others
            note: 108351 markers lie in 15 rules that stock blocks break too, and are not judged
    lvs     opens : 0 of 91784 nets open; shorts : 0 shorts; ports : 0 of 981 ports lack their label
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    ir      drop/VDD : 1.6267 % (at most 3), 10.2 mV at u_lookahead.u_bank1.u_macro
            drop/VSS : 1.6781 % (at most 3), 10.6 mV at u_lookahead.u_bank1.u_macro
    power   total : 132.4 mW on the run test=workload, mode func, corner SS
    size    cells : 63863 cells (at most 1.5e+05), buffers and ties aside
    coverage lines : 99.845 % (at least 90); branches : 99.355 % (at least 90)
    mutants all : 93.333 % (at least 85), 28 of 30 caught; control : 90 % (at least 70), 18 of 20 caught
    rtl     note: not a full proof: 304 of 55613 compare points rest on 20000 random cycles
    structure note: constant outputs that are listed: 99; unread inputs that are listed: 1
              listed : 0 [[allow]] names that match no finding

Of the 132.4 mW, 123.6 mW is the SRAMs', only what their Liberty views and
the specification's figures state, so power and IR drop are estimates; so is every path that touches an SRAM,
whose timing view is typical only. The DRC deck ran on 105 of the die's
522 windows, the command's sample; another seed draws others. The
equivalence of RTL and final netlist is a proof except for 304 compare
points in the anchor's check value, which rest on 20,000 random cycles.

Every entry of the ``[[allow]]`` lists matched a finding, so the
structure check confirmed the list as it stands.

Mutants that survive
--------------------

Four mutants survive; the bars are met. None changes what the interface
shows within the bench's bounds:

* 19, ``anchor_skip`` inverted on a same-bucket update: an anchor then reads
  the macro that it would have skipped, and the update register's
  forwarding overrides the data read, so only drain cycles change.
* 27, ``update_valid`` stuck at 1 in the write-row merge: a drained
  write-buffer entry rewrites the same newest tag row, which costs drain
  cycles only.
* 93, ``look_start`` inverted in the scorer's ``available`` load: the same
  value is loaded one cycle later.
* 97, ``slot_valid[2]`` stuck at 1 in ``slot_load``: slot 2 is loaded again
  only while it is empty, and ``match_data`` then changes only while
  ``match_valid`` is low.

The project's own checks
------------------------

``make signoff`` ran them on the final netlist and DEF after the command::

    xcheck: 1381 clk and 173 clk_reg cycles checked, 0 unknowns
    scan-shift: 17 of 17 chains pass   (16 chains of 1,097 or 1,098 flops on clk, one of 81 on clk_reg)
    synth-flavors: 88244 cells, RVT 68514, LVT 16846, SLVT 2884 (3.3%, at most 35%)
    PASS utilization at start: 51.9% of the core from the synthesized netlist, target 52%
    INFO placed utilization 58.6% (28520 um2 on 48675 um2)
    withdrawn: PASS
    views: PASS

Flow figures
------------

The router's own reports on the way, for comparison with sign-off:

==============================  ===========================================
Stage                           Figure
==============================  ===========================================
Before the ECO (final)          setup +80.3 ps SS, hold +6.0 ps FF
After the ECO                   setup +80.3 ps SS, hold +10.1 ps FF
Sign-off                        setup +84.2 ps SS, hold +8.2 ps FF
==============================  ===========================================

These equal the figures of ``eco-01.rst``, so the flow repeated exactly at
four threads.

Release bars
------------

On the same layout, ``signoff run signoff/lmf.toml --release -j 8`` (no
item may be open) also ended in a pass, and its record check compared the
figures with the ``runs/signoff.csv`` of this run::

    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS lmf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Every figure came out the same, so the sign-off run also repeats exactly.
