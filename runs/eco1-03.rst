eco1-03: ECO 1 on the 1.4 layouts, its record tap, its error and read-back paths, and the nets its repair rerouted
==================================================================================================================

signoff-30 (800 MHz) failed the ECO's setup goal at +69.0 ps against
+84 ps, and signoff-31 (900 MHz) failed its functional checks (a record of
length 32 under MIN_LENGTH 64, 264 record-slot registers unlike synthesis)
and rerouted 2,355 nets against the goal of 1,000. This record traces the
three causes and gives the changes that were made. Every run below ran the
ECO stage (``make eco1 ECO=1``, ``GRADE=900`` for the second grade) in the
build folder of ``/work/main`` on four threads, on the released 1.4
databases rebuilt there (their DEFs equal those of signoff-28 and
signoff-29 net for net). Net counts compare the released DEF with the DEF
of the step net by net: a net counts when its routing text differs, and
added and removed nets count too, as sign-off's ``nets_rerouted`` does
(signoff-30: 233 changed, 143 added and 1 removed, 377 in sign-off).
Slacks marked "stage" are the router's; the others are sign-off's
``--only timing`` or ``--only slack`` runs on the same layouts.

The record tap at 900 MHz
-------------------------

``eco/find_taps.py`` found two nets that carry ``record_push`` in the
900 MHz netlist: ``u_scorer._03504_`` (inverted, driven by ``remap16478``,
three loads) and ``u_scorer._03503_`` (driven by ``u_scorer._08985_``, one
load). Both are driven from the same inputs, so neither drives the other,
and the script replaced only the second. The first kept the released rule
of 32 and pushed records into the queue. The 800 MHz netlist holds one
root net and two copies behind it, so its ECO was right.

Change: the script looks at the cones of every register and clock gate of
the record queue, replaces every net that carries ``record_push`` and that
no other such net drives, and removes the cells that drive those nets
alone (at 900 MHz ``remap16478``, ``u_scorer._07839_`` and
``u_scorer._08985_``). ``eco/edits.tcl`` gives each such net its own
compare gate in its own polarity.

The error and read-back paths at 800 MHz
----------------------------------------

signoff-30's worst path ran from ``u_fingerprint.fp_valid`` through the
idle tree and the configuration write rule into ``u_regs.err_hold``, at
+69.0 ps; the release had +121.8 ps on it (signoff-28). The ECO had put an
AO22 behind the released inverter ``u_regs._3670_`` that drove the error
register, and three new loads on the write rule's net. Three changes:

* The error multiplexer is an OAI22 on the inverter's input, and the
  inverter goes (800 MHz ``u_regs._3670_``, 900 MHz ``u_regs._3754_``).
* The write rule's net gets one new load, a BUFx2, which drives the new
  logic and an inverter (2.7 fF of new pins became 0.53 fF). The table
  base gate's enable then read +102.5 ps against +85.3 in signoff-30.
* The gate that gives the multiplexer the accepted write was placed beside
  the command register (10.2, 136.4 um), 100 um from the multiplexer, and
  added 73 ps; it now stands beside the multiplexer.

With these the error path read +88.8 ps, and the read-back of bit 3 became
the worst at +81.4 ps: its released value came through a BUFx2 with a
75 um wire, and the ECO's AO21 stood behind it at the flop. The read-back
is now an OR of the released value and the stored bit (a NOR2 of the
index decode and the flop's inverted output); where a buffer drives the
released value into the register alone, the OR takes the buffer's place
(800 MHz ``rebuffer10576``). Sign-off then read +92.5 ps at 800 MHz, worst
at ``u_regs.rdata_hold[1]``.

The rerouted nets
-----------------

With the tap fixed, the 900 MHz stage gave, step by step:

==================================  ==================================
Step                                Nets that differ from the step
                                    before
==================================  ==================================
Edits, placement and hookup         108 added, 2 removed, none changed
Routing of the changed nets         91 changed
Repair, three rounds                2,416 changed, 30 added
==================================  ==================================

A copy of the stage's repair, run on the routed database outside the
repository, gave 30 changed nets after one round, 4,209 after two and
4,310 after three. A second one-round call after a first one changed
2,148 nets when it kept a round that added 4 buffers, 2,195 with
threshold swaps left out, and none with buffering left out, whose round
gained too little and was taken back. A global route and a detailed route of the
same database with no edit changed no net. The nets that move lie all over
the die, most in the cache, each by a track or so: the buffers that the
setup repair tries and takes back cost the wires of the nets around them,
and a kept round routes them again. The same happened at 800 MHz once the
second round buffered: 1,380 changed nets.

Change: the ECO's setup repair sizes cells and adds no buffers
(``tools/eco1.tcl``); slew, capacitance and hold repair still add
buffers.

Hold at the register port
-------------------------

The first layout with all the changes read hold at FF +7.9 ps at
``u_regs.command_address[1]`` from ``reg_addr[1]``, against the ECO's goal
of +8 ps, where the stage read +10.2 ps (the stage's hold aim was 10 ps).
Sign-off times these inputs from the clock at their reference register.
The stage now pads hold to 13 ps (``LMF_ECO_HOLD_MARGIN``).

With that, the 900 MHz layout read setup +17.3 ps at
``u_regs.min_length[3]``, against the goal of +20 ps: the gate that
applies the reset to the written value stood beside the command register
(13, 82 um) and drove a 9 fF wire to its multiplexer by the flop
(151 ps). It now stands by the multiplexer, and the write data, which
stays still while the slice is idle, has the wire. The stage's first
reading after routing went from -251 to -8 ps.

Result
------

=================  ======================  ======================
                   800 MHz                 900 MHz
=================  ======================  ======================
Setup, stage       +78.0 ps, one round     +21.3 ps, one round
Hold FF, stage     +13.1 ps                +13.4 ps
Cells added        109 and repair          110 and repair
Cells removed      4                       4
Nets rerouted      226                     220
=================  ======================  ======================

The sign-off figures of these layouts are in the signoff records that
follow this one.
