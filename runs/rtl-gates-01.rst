rtl-gates-01: clock gates on the write-once register banks
==========================================================

Logic power at SS on the sign-off workload was 8.38 mW in run signoff-07,
against the 1.1 target of 8.1 mW. Read per flip-flop, that run's power report
has 3,100 flip-flops on the free clock, which draw 2.56 mW (about 770 nW each
for an RVT ``SDFHx1``). A flip-flop behind a mostly closed clock gate draws
about 60 nW, and an ``ICGx1`` on the free clock about 265 nW. Of the flip-flops
on the free clock, 1,423 belong to registers with a load condition, which
synthesis builds with an enable multiplexer (kind ``$_DFFE_PP_``). They draw
1.08 mW while their data pins hardly toggle.

Change
------

The banks below now take their clock from an ``lmf_clock_gate``. The gate's
enable is the register's load condition as written before, with a
synchronous reset ORed in where the register has one, and the reset stays in
the register's body. Names and next-state functions are unchanged once the
gate is read as an enable. Arrays that are written at one index per cycle get
one gate per entry, enabled by the write and the index match.

=================================================  =====  =====  =========================================
Register bank                                       Bits  Gates  Enable
=================================================  =====  =====  =========================================
``u_cache.pending_bucket``                           320     16  ``writeback_send``, index match
``u_cache.fill_order``                               160     32  ``fill_accept``, index match
``u_cache.write_set``, ``write_way``                  80      8  ``!reset && write_allocate[index]``
``u_cache.fill_addr``, ``fill_request_entry``         40      1  ``fill_advance``
``u_axi.axi_awaddr``                                  40      0  ``write_taken`` (the write-data gate)
``u_axi.fill_address``                                35      1  ``fill_taken``
``u_input.beats_taken``, ``beat_number``              75      1  ``reset | restart | beat_taken``
``u_scorer.best_source``                              40      1  ``select_valid``
``u_scorer.best_length``                               7      1  ``reset | select_valid``
``u_regs.mask``                                       12      1  ``reset | write_mask``
Total                                                809     62
=================================================  =====  =====  =========================================

``lmf_input`` gained a ``scan_en`` port for its gate. The top's ports are
unchanged.

These banks were left on the free clock:

* ``u_axi.axi_araddr`` and ``u_fetch.second_page``. Their enable comes from
  ``history_request_valid``, which the fetch table chooses through its
  16-entry issue multiplexer, and from the AR ready port. The enable is timed
  at the gate's clock pin, ahead of the flip-flops, and setup at SS has about
  10 ps above its goal.
* ``u_cache.fill_staged_set``, ``fill_staged_tag`` and ``fill_staged_entry``,
  whose enable ``fill_choose`` is a search over four flags of all 32 miss
  entries.
* ``u_cache.write_mask`` and ``write_row_write``, whose merge condition
  compares set and way of the update with every entry.
* ``u_cache.gen_miss[].way_register`` (2 bits per entry, enabled through a
  20-bit set and tag compare), ``u_fetch.entry_age`` (2 bits per entry),
  ``u_cache.pending_valid`` and the eight ``u_cache.miss_*`` flag banks, whose
  bits each have a load condition of their own. A gate for 1 or 2 bits saves
  less than it adds on the free clock.
* ``u_regs.table_size`` (5 bits), whose enable contains the legality check
  of the written size, and the smaller banks of the list, each under 8 uW.

Figures
-------

Synthesis (``make synth``), before on the unchanged RTL and after on the
gated one. The gated registers and clock gates are counted from the register
record (``registers.tsv``) and the netlist.

================================  ============  ============
Figure                            Before        After
================================  ============  ============
Instances                         64,197        62,690
Standard cells                    64,175        62,668
SLVT cells                        2,514 (3.9%)  2,305 (3.7%)
Registers behind a clock gate     14,532        15,341
Clock gates (``ICGx1``)           111           173
Registers of kind ``$_DFFE_PP_``  1,479         710
Estimated slack at 1,250 ps       +5 ps         +1 ps
================================  ============  ============

The latest path of the synthesis estimate after the change runs from
``u_scorer/header_anchor[1]`` to ``u_scorer/test_arrived``. No gate enable is
among its reported paths.

With the per-flop figures above, the 809 flip-flops save about
809 x (770 - 60) nW = 574 uW, and the 62 new gates cost about 16 uW, which
leaves about 0.56 mW. Taken from the bank figures of signoff-07 (610 uW for
these banks), the saving is about 0.55 mW. Both assume that every gate is
mostly closed on the workload. ``select_valid`` and ``beat_taken`` may be open
more often, so the saving there can be smaller. This is an estimate. The power
of a layout has not been measured.

Proof against release 1.0
-------------------------

``make equiv-rtl10`` takes the 1.0 sources from commit 3dd89fe with
``git archive``, writes their synthesis reference, and proves the synthesized
netlist equal to it. Together with ``make equiv-synth`` (the netlist against
the new RTL), this shows the gated RTL equal to the 1.0 RTL from reset, with
``scan_en`` held at 0 and the clock gates read as enables. ``scan_en`` must be
held because in scan shift a new gate opens the clock where the 1.0 enable
multiplexer still holds the register.

The job was first written with registers paired by name. On the unchanged
netlist it ended without an answer after 12.8 minutes (exit 2), with 33,236
register bits left without a partner. A paired job also tries states that
reset never reaches. The fetch table, proved alone against its own reference
in the same way, ended without an answer on a difference at
``history_request_address[0]`` that rests on an unknown value of the
reference. The 1.0 fetch table reads past the end of its 16 entries with a
5-bit pointer, and a paired job cannot take that unknown as don't-care. The
rule therefore compares from reset with free registers, as ``equiv-synth``
does. The exact verdict lines are in the tools README.

=======================================  ========================  ==========
Netlist                                  Verdict                   Check time
=======================================  ========================  ==========
Unchanged RTL (HEAD of main)             EQUIVALENT (exit 0)       31 s
Gated RTL                                EQUIVALENT (exit 0)       121 s
Gated RTL, one enable wrong (1)          INCONCLUSIVE (exit 2)     1,019 s
Gated RTL, one enable wrong (2)          INCONCLUSIVE (exit 2)     1,200 s
=======================================  ========================  ==========

``equiv-synth`` on the gated netlist passed in 40 s. The whole
``make equiv-rtl10`` took 2 minutes 3 seconds on the gated netlist.

Seen to fail
------------

Both faults were made on copies of the RTL in the build folder, synthesized
with ``make synth SYNTH_DIR=... RTL_FILES=...`` and proved with
``make equiv-rtl10 SYNTH_DIR=... -o .../lmf.v``.

1. The gate of ``pending_bucket`` entry 3 lost its index match
   (``writeback_send && (pending_tail == 4'(index) || index == 3)``). The rule
   exited 2 after 17 minutes, with no answer when the search for a relation
   between the registers used up its budget at 1,016 s.
   The fault shows at the ports only through a later lookup of the
   overwritten bucket.

2. The write gate of ``u_axi`` took a stray term
   (``write_taken | axi_awready``). The rule exited 2, with no answer when the
   wall budget of 1,200 s ran out.

Neither fault was shown as a difference (exit 1), because each needs a long
sequence from reset before a port differs. The rule fails on both, since
only exit 0 passes.

Tests
-----

=======================================================  ==================================
Command                                                  Result
=======================================================  ==================================
``make synth``                                           62,668 cells, SLVT 3.7%
``make equiv-synth``                                     EQUIVALENT (exit 0)
``make equiv-rtl10``                                     EQUIVALENT (exit 0)
``make test-model``                                      22 passed
``make xcheck``                                          XCHECK PASS, 0 unknowns
``signoff run ... --only design,bench -j 4``             design 14 of 14, bench 14 of 14
``signoff run ... --only mutants -j 4``                  mutants 2 of 2 (497 s)
=======================================================  ==================================

``make test-model`` ran with pytest from a virtual environment in the build
folder, as CI installs it.

Not run
-------

No layout, timing, power or scan run was made of the gated netlist, so the
gate enables' setup at SS, the clock tree with 62 more gates and the power
saving are open until a layout run. ``make bench-check`` was not run as such,
because it asks for six cores. Its groups design, bench and mutants were run
on four, and lock and coverage were not run. The whole sign-off was not run.
