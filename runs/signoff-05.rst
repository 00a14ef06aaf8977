signoff-05: closure under the frozen outline
============================================

The locked limits now hold the outline fixed at RTL freeze as a goal
(``die_area_um2`` at most 50,655 um2). Since signoff-04 the abstract gives
the monitor's supply pins on M8 in the keep-out, the committed views in
``views/`` are held to the rebuilt ones, every own check has a planted bad
input, and the clock ECO holds the switching outputs to 250 ps
(``eco-02.rst``).

A fresh clone of ``4d1f01b`` beside the specification's lock, with an empty
build folder, ran ``make signoff SIGNOFF_ARGS=--record`` in 67 minutes. The
flow and ECO took 12 minutes, the whole sign-off run 52, and the own checks
and the views check 3. The verdict, with the checks that judge the new
items::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  rebuilt      4 of 4 items passed, 6 s
    PASS  goals        3 of 3 items passed, 0 s
            die_area_um2 : 50655 (at most 50655)
    PASS  faults       7 of 7 items passed, 29 s
            note: 1 faults are planted only at a release
    SIGNOFF PASS lmf: 30 passed; not applicable: frozen, antenna, levels, record

The other passing checks were design, bench, size, crossings, placement,
macros, grid, routing, corners, parasitics, electrical, slack, clocks, sdc,
constrained, exceptions, power, ir, drc, lvs, coverage, mutants, equiv, rtl,
gatesim and structure. Not applicable: frozen (nothing is frozen), antenna
(the kit has no antenna rules), levels (no hardened block) and record (the
figures were written, not compared). Every fault was caught, each after its
command had passed on a clean copy::

    unknown_after_reset        printed 'axi_rready unknown'
    slvt_over_limit            printed '(35.1%, at most 35%)'
    withdrawn_sram             printed 'names the withdrawn SRAM'
    kit_keeps_withdrawn        printed 'still names the withdrawn shape'
    monitor_supply_pins        printed 'FAIL lef monitor supply VDD'
    scan_description_inversion printed 'chain 5: FAIL, lmf_scan.txt gives'
    scan_chain_cut             printed 'FAIL, netlist cut'

The own checks passed after it: scan shift 17 of 17 chains, with both chain
descriptions in agreement, no unknown after reset, SLVT 3.3% (2,904 of
88,277 cells), the final layout against the floorplan (including the M8
straps of both rails across the keep-out), no withdrawn shape, and the
views.

Timing
------

Worst slack of each mode and corner (``slack`` items; TNS is 0 wherever the
worst slack is positive)::

    setup/func/SS   0.084185 ns  u_cache.b_start[0]$_DFF_P_/QN to u_cache.cand_start[47]$_DFF_P_/D
    setup/func/TT   0.27528 ns   axi_rvalid to u_axi.reads_outstanding[6]$_DFF_P_/D
    setup/func/FF   0.3615 ns    axi_rvalid to u_axi.reads_outstanding[6]$_DFF_P_/D
    hold/func/SS    0.01926 ns   u_cache.writeback_valid[1]$_DFFE_PP_/QN to u_regs.g_counter[5].count[25]$_DFF_P_/SI
    hold/func/TT    0.015318 ns  u_cache.gen_miss[10].start_register[10]$_DFF_P_/QN to u_cache.gen_miss[11].start_register[5]$_DFF_P_/SI
    hold/func/FF    0.008189 ns  u_cache.gen_miss[14].tag_register[0]$_DFF_P_/QN to u_cache.gen_miss[13].tag_register[0]$_DFF_P_/SI
    setup/shift/SS  0.32637 ns   u_regs.command_address[3]$_DFF_P_/QN to u_regs.rdata_hold[0]$_DFF_P_/D
    setup/shift/TT  0.61607 ns   u_regs.command_address[3]$_DFF_P_/QN to u_regs.mask[4]$_DFFE_PP_/D
    setup/shift/FF  0.776 ns     u_regs.command_address[3]$_DFF_P_/QN to u_regs.mask[4]$_DFFE_PP_/D
    hold/shift      the same paths as hold/func at each corner

Clocks, IR and DRC::

    port_skew/func/SS/clk : 0.038908 ns (at most 0.0625), u_input.beat_data[37]$_DFF_P_/CLK at 0.362, mean 0.323; 0 of 1368 port registers over
    slew/func/TT : 34.857 ps (at most 60), u_cache.b_copy_row[12]$_DFF_P_/CLK; 0 of 17641 pins over
    drop/VDD : 1.6267 % (at most 3), 10.2 mV at u_lookahead.u_bank1.u_macro (278.338, 157.344)
    drop/VSS : 1.6781 % (at most 3), 10.6 mV at u_lookahead.u_bank1.u_macro (278.338, 156.96)
    drc deck : ran 258 rules; 0 judged markers; the deck ran on 105 of the die's 522 windows
    lvs opens : 0 of 91817 nets open; 0 shorts; 0 of 981 ports lack their label

Against signoff-04
------------------

The flow up to the routed database is that of signoff-04, so only the ECO's
33 output buffers and the nets they touch differ.

==================================  ==============  ==============
Figure                              signoff-04      signoff-05
==================================  ==============  ==============
Setup, func, SS / TT / FF           +84.2 / +273.6  +84.2 / +275.3
                                    / +361.8 ps     / +361.5 ps
Hold, func and shift, SS / TT / FF  +19.3 / +15.3   +19.3 / +15.3
                                    / +8.2 ps       / +8.2 ps
Setup, shift, SS / TT / FF          +326.4 / +616.1 +326.4 / +616.1
                                    / +776.0 ps     / +776.0 ps
Output setup, func, SS              +340.6 ps       +343.5 ps
Output hold, func, FF               +53.5 ps        +53.8 ps
Port skew, SS                       38.9 ps         38.9 ps
Clock skew / latency / slew         78.4 / 323.0 /  78.4 / 323.0 /
                                    34.6 ps         34.9 ps
IR drop, VDD / VSS                  1.63 / 1.68%    1.63 / 1.68%
Power, SS (estimate)                132.4 mW        132.4 mW
Placed cells                        88,244          88,277
Cell area                           13,724.1 um2    13,726.1 um2
Wire length                         891,251 um      891,778 um
Die area (goal)                     50,655 um2      50,655 um2, judged
Lock, rebuilt, faults               not applicable  pass
==================================  ==============  ==============

``runs/signoff.csv`` was written by this run. Of its 15 figures, cell area,
power and wire length moved, all by under 0.1%.

Open and unchecked
------------------

As in signoff-04: the SRAM views are typical only, so power, IR drop and
every path through an SRAM are estimates; 304 of 55,613 RTL compare points
rest on 20,000 random cycles; the DRC deck ran on the command's sample of
105 of 522 windows; mutants 93 and 97 survive (reasons in
``signoff-04.rst``). The four-copy trial's fault is planted only at a
release run, and so was not run here.
