=====================
LMF slice integration
=====================

The card's top places four copies of the slice ``lmf``, all from the same
hand-off views. Each copy has its own AXI4 manager port, input stream,
match stream and register port, and every figure of the slice holds for
each copy unchanged. The outline, pin edges and port budgets are derived in
the LMF slice plan, and the port behaviour is specified in the LMF slice
interface.

Hand-off views
==============

The slice comes in two speed grades, 800 MHz and 900 MHz, with one
abstract, one set of pins and one cycle behaviour at every port. A card
takes either grade without a floorplan change. ``make views`` writes the
800 MHz grade's views into ``build/flow/views``, and ``make views
GRADE=900`` the 900 MHz grade's into ``build/grade900/flow/views``. ``make
check-views`` (with the same ``GRADE``) checks them. ``views/`` holds the
abstract and the Liberty views of both grades, the 900 MHz ones as
``lmf_900_slow.lib``, ``lmf_900_typ.lib`` and ``lmf_900_fast.lib``. The
cell in every Liberty view is ``lmf``, and each grade's SDC sets its own
period and port budgets.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - View
     - File
     - Contents
   * - GDS
     - ``lmf.gds``
     - The routed slice with its standard cells merged. The 22 SRAMs are
       empty cells that carry only their names, origins and orientations.
   * - LEF abstract
     - ``lmf.lef``
     - Outline, pins and obstructions. The keep-out is a hole. The
       monitor corridor is open on M4 and obstructed on every other layer.
       The supply pins are the M9 straps and, inside the keep-out, the M8
       straps for the monitor.
   * - Liberty
     - ``lmf_slow.lib``, ``lmf_typ.lib``, ``lmf_fast.lib``
     - One timing view per sign-off corner: slow (SS, 0.63 V, 100 C),
       typical (TT, 0.70 V, 25 C) and fast (FF, 0.77 V, 0 C)
   * - Netlist
     - ``lmf.v``
     - Scan-inserted, with the chains stitched
   * - SPEF
     - ``lmf_slow.spef``, ``lmf_typ.spef``, ``lmf_fast.spef``
     - Parasitics of the routed slice, one file per corner
   * - SDC
     - ``lmf_func.sdc``, ``lmf_shift.sdc``
     - Constraints of modes ``func`` and ``shift``, with the port budgets'
       reference flip-flops written in, so that they source no other file
   * - Scan chains
     - ``lmf_scan.txt``, ``lmf_scan.json``
     - Ports, shift clock, flop order, inversions and complement marks of
       every chain, traced from the netlist view

The Makefile builds every view from the project's own checkout. The SRAM
macros have only a typical timing view, which the constraints derate, so
every timing figure that passes through a macro is an estimate.

The kit ships no layout for the SRAMs, so the flow merges them as empty
cells (``fakeram_256x64``, ``fakeram7_64x256`` and ``fakeregfile_128x64``),
placed where the layout placed each instance. You must merge the SRAM
release's layout into those cells before your own DRC and LVS. The slice's
DRC and LVS ran on this GDS with the SRAMs as black boxes that have only
their LEF pins. DRC therefore checked the slice's cells and wiring,
including the wiring over and beside the SRAMs against their LEF
obstructions, but not the SRAMs' own layout nor its spacing to the slice's
wiring. LVS traced the slice's metal and vias to the SRAM pins, but not the
connections inside the SRAMs. The kit has no device-level LVS deck, so no
device of the slice was extracted either.

Each Liberty view is written with only its own corner's libraries and
parasitics loaded, because with both corners loaded the fast view can take
the slow clock-to-output and hide hold misses at your level. The views are
written from the ``func`` constraints without the input driver and with a
clock source latency of 0, so their arcs hold the slice's clock tree and
nothing of your clock or driver. M8 and M9 are blocked over the abstract,
except for the monitor's M8 supply pins in the keep-out, and you connect
the slice's supply through its M9 pins.

Every port budget counts from the mean clock arrival at the slice's
flip-flops. The constraints in the views name, for each clock, the
flip-flop clocked nearest that mean at SS as the budgets' reference pin, so
they source no other file and any timing set-up with the views and the kit
can read them. ``make views`` finds these flip-flops in a plain OpenSTA
session on the final netlist and SS parasitics, and ``make check-views``
times the views' constraints against the project's own at SS.

In mode ``shift`` ``scan_en`` holds the test enable of every clock gate at
1, and OpenSTA then passes no rising edge through the gates, so it leaves
the flip-flops behind them unclocked. The shift constraints therefore name
flip-flops outside the gates, nearest the mean of the flip-flops that
OpenSTA clocks there. On the layout of release 1.1 (run signoff-08) these
are clocked at SS 1.5 ps (``clk``) and 0.5 ps (``clk_reg``) later than the
mean of all flip-flops, taking each one's clock as the midpoint of the
early and late arrival that ``make views`` prints for it.

Abstract
========

The keep-out is a 24 x 24 um hole in the abstract, centred one third of the
width from the west edge at mid-height. It spans x = 82.896 to 106.896 um
and y = 76.965 to 100.965 um from the slice's origin, around the centre
(94.896, 88.965) um. It holds the card's process and thermal monitor, which
the card places at the same spot in all four copies. The
slice puts no cells there and no wiring on M1 to M7.

The monitor corridor, 4 um wide, runs from the keep-out's west side to the
west edge along the keep-out's south edge (y = 76.965 to 80.965 um). M4 in
the corridor is yours, for the monitor's wires (at most 16, of about 83 M4
tracks). The slice keeps M2, M4 and M6 and every V3 and V4 cut out of it
and crosses it on M1, M3, M5 and M7, so the abstract obstructs every layer
but M4 there. Route the monitor's wires on M4 alone inside the corridor.
The slice's ``in_*`` pins lie below it, and the slice's M8 and M9 power
straps pass over it.

Each slice wire that crosses the corridor on M3 or M5 crosses every
monitor wire once, at right angles, and no slice wire runs beside one. The
final layout of release 1.1 (run signoff-08) has 239 signal wires across
the corridor on M3, 244 on M5 and 171 on M7 (none on M1), and supply straps
on M5 (60) and M7 (16), as ``make check-final`` counts them.
One crossing couples about 2.6 aF (M3) or 3.0 aF (M5) to the monitor wire,
an estimate from the platform's extraction rules for wires of the kit's
minimum width, so a monitor wire along the whole corridor sees about 1.4
fF from the M3 and M5 crossings together. The M7 crossings lie three
layers above M4, and their coupling is left out of the estimate.

Monitor supply
--------------

The monitor takes its supply from the slice's M8 straps that cross the
keep-out. The abstract gives their parts inside the keep-out as pins of
``VDD`` and ``VSS`` on M8, and you connect the monitor's supply to them with
V7 vias from your M7 inside the hole. Nothing of the supply needs to pass
through the corridor.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Net
     - M8 strap inside the keep-out (y of its centre, 1.6 um wide)
     - V8 arrays to M9 inside the keep-out
   * - ``VDD``
     - 85.16 um and 95.96 um
     - 6
   * - ``VSS``
     - 79.76 um and 90.56 um, and a 0.405 um sliver of the strap at
       101.36 um along the keep-out's north edge
     - 4

The monitor may draw up to 5 mA from each rail. Its supply pins see three
drops in series: your grid's from the bumps to the slice's M9 pins, the
slice's own from M9 down to the M8 straps in the keep-out, and the
monitor's own current along M8 to its V7 landing point. The slice's part is
measured in sign-off's IR analysis of each grade, as the worst drop across
the V8 vias inside the keep-out at one cut's resistance (``make
keepout-drop``), and is small, because the slice's worst drop lies about
170 um away by the lookahead SRAMs. The monitor's own part is a hand
calculation: at 5 mA the M8 between your worst V7 landing point (halfway
between two V8 arrays) and the nearer V8 array adds at most 5.9 mV, or
6.9 mV with the sign-off command's M8 resistance (LMF slice plan, section
Monitor supply).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Drop at SS, of the 18.9 mV (3%)
     - 800 MHz grade (signoff-08)
     - 900 MHz grade (signoff-10)
   * - Slice, M9 to the keep-out's M8, worst rail
     - 0.38 mV (``VDD``)
     - 0.42 mV (``VDD``)
   * - Monitor's own 5 mA along M8
     - 6.9 mV
     - 6.9 mV
   * - Monitor supply pins, both together
     - 7.3 mV (1.16%)
     - 7.3 mV (1.16%)
   * - Left to your grid at the monitor
     - 11.6 mV (1.84%)
     - 11.6 mV (1.84%)
   * - Slice's worst point (section Power and IR drop)
     - 10.6 mV (1.68%)
     - 11.9 mV (1.88%)
   * - Left to your grid above the slice
     - 8.3 mV (1.32%)
     - 7.0 mV (1.12%)

Your grid above the slice is therefore bound by the slice's worst point,
not by the monitor, in either grade. Land your vias as near the V8 arrays
as your layout allows.

Placing the copies
==================

Place all four copies unmirrored (R0). Only then does every copy keep its
keep-out, corridor and monitor supply pins where the card's monitor sits in
each of them. The keep-out is centred at mid-height, but the corridor and
the M8 straps are not symmetric, so a mirrored copy moves one or the
other.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Orientation
     - Keep-out, corridor and monitor supply
   * - R0
     - All three as in the abstract. Recommended for every copy.
   * - MX (mirrored about the horizontal axis)
     - The keep-out stays in place. The corridor moves to the keep-out's
       north side (y = 96.965 to 100.965 um), where the monitor's signal pins no longer
       face it, and the M8 supply straps move to other heights under the
       monitor.
   * - MY (mirrored about the vertical axis)
     - The keep-out and corridor move to two thirds of the width from the
       west edge, and the corridor then leads to the east edge.
   * - R180
     - As MY, with the corridor also on the keep-out's north side.

The four-copy trial (``make four-copy``, record ``runs/four-copy-01.rst``)
places four R0 copies side by side in one row, with 17.7 um channels
between them, each AXI edge facing the top's south edge and each register
edge its north edge. A placeholder monitor sits in every keep-out, and a
24 um square at the card's monitor spot of each copy must touch none of the
copy's obstructions. The trial routes every port and monitor signal, lands
every monitor's supply on the M8 pins, and times every port path of every
copy against its budget at SS, TT and FF. It fails when a copy is mirrored about either axis.

The abstract blocks M9 over the whole slice, with the M9 supply pins inside
that obstruction, so you reach the pins from above, with V9 vias from your
Pad straps onto every M9 strap of each copy. The trial's top grid does so
with Pad straps 2 um wide at a 10.8 um pitch.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Pin
     - What the card supplies
   * - ``clk``
     - The 1:4 DFI clock of the DDR controllers, the same clock as the
       slice's port on the DRAM interconnect: 800 MHz with DDR5-6400, or
       900 MHz with DDR5-7200 for the 900 MHz grade. The slice divides
       nothing.
   * - ``clk_reg``
     - The 100 MHz register clock, asynchronous to ``clk``
   * - ``rst_n``
     - Core reset, active low, asynchronous. It must also reset the slice's
       port on the DRAM interconnect, so that no AXI response is
       outstanding when the core leaves reset.
   * - ``rst_reg_n``
     - Register-port reset, active low, asynchronous

In mode ``shift`` both clocks run at 10 ns.

The register port's request crosses into ``clk`` through a two-flop
synchronizer (``u_regs.u_request_sync``), whose first stage has one core
period less the second stage's setup time to resolve. At SS that is
1,250 - 41.7 = 1,208 ps at 800 MHz and 1,111 - 37.3 = 1,074 ps at
900 MHz, and the path between the two stages keeps 1,033 ps and 916 ps of
slack after the first stage's own clock-to-output and wire. The
acknowledge and busy levels cross into ``clk_reg`` and have 10 ns less
42 ps in either grade. The figures come from a plain OpenSTA session on
each grade's views (netlist and SS parasitics) with its constraints.

Every flip-flop of the slice resets synchronously behind a two-flop
synchronizer. Keep the clock running while a reset is low, and hold each
reset low for at least two cycles of its own clock. After ``rst_n`` rises,
the core initializes for 256 cycles. A register request made meanwhile
waits, so software can start its set-up at once.

A reset of either domain alone is allowed at any time. What it does at the
ports is given in the LMF slice interface, section Resets.

Port timing
===========

The port budgets of the LMF slice plan, section Port budgets, are the
card's share of each path, counted from the mean clock arrival at the
slice's port registers. Your launch and capture registers and wiring must
fit within them. The Liberty views give the slice's side with its clock
tree. The drivers assumed at the slice's inputs and the loads assumed at its
outputs are set in the constraints, and the card's drivers and loads must be
no weaker and no larger. The reset inputs are asynchronous and carry a
maximum delay in the constraints. Scan ports have their budgets in mode
``shift``, and in mode ``func`` the constraints still bound them (500 ps for
chains 0 to 15 on ``clk``, 5 ns for chain 16 on ``clk_reg``).

Each grade has its own budgets (LMF slice plan, section Release 1.2):

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Interface
     - 800 MHz grade
     - 900 MHz grade
   * - ``clk`` period
     - 1,250 ps
     - 1,111 ps
   * - ``axi_*``
     - 560 ps
     - 498 ps
   * - ``in_*``, and scan chains 0 to 15 in ``func``
     - 500 ps
     - 445 ps
   * - ``match_*``
     - 440 ps
     - 392 ps
   * - ``reg_*`` on ``clk_reg``
     - 5 ns
     - 5 ns

The figures below come from ``make port-timing`` (with ``GRADE=900`` for
the 900 MHz grade), which times mode ``func`` on the final netlist and
parasitics with one corner loaded at a time, the budgets counted from each
corner's own mean. The 800 MHz figures are those of the layout of run
signoff-08 (releases 1.1 and 1.2), and the 900 MHz ones those of the layout
of run signoff-10 (release 1.2). Clock insertion delay is the arrival at
the flip-flops, midway between early and late, in ps:

.. list-table::
   :header-rows: 1
   :widths: 12 10 39 39

   * - Grade
     - Corner
     - ``clk``: mean (min to max)
     - ``clk_reg``: mean (min to max)
   * - 800 MHz
     - SS
     - 331.7 (312.7 to 404.6)
     - 145.8 (144.6 to 146.8)
   * -
     - TT
     - 230.9 (216.2 to 276.6)
     - 101.7 (100.0 to 102.9)
   * -
     - FF
     - 174.8 (159.4 to 205.5)
     - 77.2 (74.3 to 78.4)
   * - 900 MHz
     - SS
     - 324.8 (301.1 to 400.9)
     - 176.2 (172.1 to 177.7)
   * -
     - TT
     - 226.5 (211.6 to 273.3)
     - 121.4 (118.9 to 122.8)
   * -
     - FF
     - 171.9 (160.6 to 202.5)
     - 90.9 (88.9 to 92.7)

The two grades have trees of their own, so balance your tree against the
grade that you place, whose Liberty views carry its insertion. Against the
800 MHz grade, the 900 MHz grade's ``clk`` arrives 6.9 ps earlier at SS and
its ``clk_reg`` 30.4 ps later. Against release 1.0, release 1.1 moved the
mean of ``clk`` 7.3 ps later at SS, 2.8 ps at TT and 0.3 ps at FF, and the
mean of ``clk_reg`` 128.8 ps, 96.1 ps and 77.5 ps earlier, since the
register port's tree was built anew with the first 1.1 layouts.

The worst slack of the paths from the slice's inputs and to its outputs,
the resets aside, in ps and at the port named:

.. list-table::
   :header-rows: 1
   :widths: 12 10 20 20 19 19

   * - Grade
     - Corner
     - Setup, inputs
     - Setup, outputs
     - Hold, inputs
     - Hold, outputs
   * - 800 MHz
     - SS
     - 83.1 (``axi_bvalid``)
     - 252.1 (``axi_araddr[39]``)
     - 32.3 (``reg_wdata[30]``)
     - 125.4 (``scan_out[3]``)
   * -
     - TT
     - 260.6 (``axi_bvalid``)
     - 396.0 (``axi_araddr[39]``)
     - 14.6 (``reg_wdata[30]``)
     - 83.4 (``axi_wdata[79]``)
   * -
     - FF
     - 355.3 (``axi_bvalid``)
     - 475.5 (``axi_araddr[39]``)
     - 8.7 (``reg_we``)
     - 56.8 (``axi_wdata[79]``)
   * - 900 MHz
     - SS
     - 27.7 (``axi_rvalid``)
     - 58.1 (``scan_out[9]``)
     - 27.0 (``reg_wdata[20]``)
     - 127.0 (``axi_awaddr[1]``)
   * -
     - TT
     - 196.1 (``axi_rvalid``)
     - 239.5 (``scan_out[9]``)
     - 14.5 (``reg_wdata[20]``)
     - 83.0 (``axi_wdata[14]``)
   * -
     - FF
     - 285.7 (``axi_rvalid``)
     - 341.4 (``scan_out[9]``)
     - 10.2 (``reg_wdata[20]``)
     - 55.4 (``axi_wdata[14]``)

At 900 MHz the worst functional output is ``axi_araddr[16]`` at +239.6 ps
at SS, and ``scan_out[9]`` is bounded to the input stream's share of the
period in mode ``func`` only. Hold is met at every corner with the budgets'
minimum delay of 0, so your paths to and from the slice need no minimum
delay. The views' constraints name one flip-flop for every corner. At
800 MHz it is clocked at TT and FF 6.3 ps and 9.1 ps after that corner's
mean arrival of ``clk``, and at 900 MHz 1.3 ps and 1.9 ps. Timed with the
800 MHz views' constraints at FF (``make port-timing
PORT_TIMING_SDC=build/flow/views/lmf_func.sdc
PORT_TIMING_DIR=build/flow/reports/port_timing_handoff``), hold slack is
7.2 ps at the inputs (``reg_we``) and 48.5 ps at the outputs, and setup
slack 345.4 ps and 485.4 ps.

Every switching output leaves the slice within 250 ps at SS with the 10 fF
load of the constraints, the aim of the slice's last ECO, so the Liberty
views keep every output within its own 320 ps limit, in either grade. The
four-copy trial (``runs/four-copy-06.rst``) read at most 305.1 ps at SS
with its top wiring added at 800 MHz and 248.6 ps at 900 MHz, on
``match_valid``.

Scan
====

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - Chains
     - Ports
     - Shift clock
   * - 0 to 15
     - ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to
       ``scan_out[15]``
     - ``clk``
   * - 16
     - ``scan_in[16]``, ``scan_out[16]``
     - ``clk_reg``

``scan_en`` selects shift and is also the test enable of every clock gate.
It must be 0 in functional operation.

The chains are balanced in length and follow the clock tree: once the tree
is built, each chain takes the flops of one clock leaf after another, so
that shift hold needs few delay cells. No chain ends on the first stage of
a synchronizer. The scan flip-flop (SDFH) shifts
through its inverting QN output, so the pattern at a chain's output carries
the inversions of that chain. The order and inversions are those of the
scan-inserted netlist. The RTL ties ``scan_out`` to 0, so you need the
scan-inserted netlist for any test pattern work.

``lmf_scan.txt`` describes each chain for your pattern tools, and
``lmf_scan.json`` holds the same in JSON. A chain's entry gives its ports,
shift clock and length, then its flops from ``scan_in`` to ``scan_out`` by
instance name. Each flop is marked where the bit at its ``SI`` pin is the
complement of the bit applied at ``scan_in``, and the entry says whether
``scan_out`` returns the bits inverted. A second mark says where the flop
stores the complement of its RTL register; synthesis keeps every
register's polarity, so no flop carries it. To load a value into a flop,
you apply it at ``scan_in`` inverted where the flop is marked, and
inverted once more where it stores the complement. Both files are
generated from ``lmf.v`` by ``make views``, and ``make scan-shift`` checks
them against the netlist and a shift simulation of it. That check also
unloads the chains after both resets and compares every flop that the RTL
resets with its register in a run of the RTL through the same reset.

Power and IR drop
=================

The slice holds its static IR drop within the whole 3% of the SS supply
(18.9 mV), counted from its M9 supply pins with those pins taken as ideal
supplies. The figures are estimates, because the SRAM power comes from the
specification's figures, scaled by 900/800 for the 900 MHz grade:

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 42

   * - Rail
     - 800 MHz (signoff-08)
     - 900 MHz (signoff-10)
     - Worst point, both grades
   * - ``VDD``
     - 10.2 mV (1.63%)
     - 11.5 mV (1.83%)
     - ``u_lookahead.u_bank1.u_macro`` at (278.3, 157.3) um
   * - ``VSS``
     - 10.6 mV (1.68%)
     - 11.9 mV (1.88%)
     - ``u_lookahead.u_bank1.u_macro`` at (278.3, 157.0) um

The drop of your grid from its bumps to the M9 pins adds to these, so plan
your own grid for the rest of the 3% (Monitor supply gives the share for
each grade) or whatever share your budget gives the slice. One copy draws
about 131 mW at 800 MHz and 147 mW at 900 MHz at SS on the workload
(estimates), about 210 mA and 235 mA a rail at 0.63 V, of which the logic
draws 7.75 mW and 8.56 mW. Connect every M9 supply strap of each copy (26
of each rail), from above as described in Placing the copies. A monitor in
the keep-out adds its own current through the slice's M8 straps (Monitor
supply).

Four copies
===========

Every copy resets to the same configuration, with TABLE_BASE and
HISTORY_BASE at 0. Software must therefore give each copy its own DRAM
regions before enabling it:

* a bucket table of 2^TABLE_SIZE buckets of 32 bytes at TABLE_BASE, zeroed
  before each stream
* a history region at HISTORY_BASE that holds the copy's input stream, with
  stream byte p at HISTORY_BASE + p

Enabling a copy leaves its cache as it is. When a stream must start from an
empty table, flush the copy before you zero its table, or the last stream's
entries stay visible and its dirty lines are written back over the zeroed
table (LMF slice interface, section Enable, disable and flush).

The slice reads history but never writes it. The card writes each copy's
input stream into its history region. A candidate lies at least 4,096
bytes behind its anchor, so the last history byte that a fetch reads was
taken at least 508 beats before the fetch is sent. Every stream byte must
therefore be readable in DRAM within 508 beats of passing into the slice.
The DRAM does not get faster with the clock, so the deadline in time is
shorter in the faster grade:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Grade
     - ``clk`` period
     - History write deadline at the full rate
   * - 800 MHz
     - 1,250 ps
     - 635 ns
   * - 900 MHz
     - 1,111 ps
     - 564 ns

A card that meets the 800 MHz deadline does not meet the 900 MHz one by
that alone. A late write makes the scorer compare stale bytes, and no
counter of the slice shows it.

ECO 1 (releases 1.3 and 1.4)
============================

ECO 1 adds the register MIN_LENGTH at index 9 (see the LMF slice interface,
section MIN_LENGTH). It changes the slice's logic, not its outline, pins,
keep-out, corridor, supply pins or floorplan, so the abstract
``views/lmf.lef`` is the release's, byte for byte, for both grades.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - What
     - Change for the card
   * - Driver
     - Write MIN_LENGTH (32 to 64) while ENABLE = 0, IDLE = 1 and
       FLUSHED = 1, as for TABLE_SIZE. At its reset value of 32 the slice
       behaves as the release without ECO 1. A core reset sets 32 again, a
       register-port reset alone keeps the value. A read of index 9 tells
       them apart: a slice without ECO 1 answers with ``reg_err`` = 1.
   * - Liberty views
     - Take ``views/eco1/lmf_CORNER.lib`` (800 MHz) or
       ``views/eco1/lmf_900_CORNER.lib`` (900 MHz) in place of the
       release's views. The cell is still ``lmf``.
   * - Netlist, SPEF, GDS, scan chains
     - ``make views ECO=1`` (with ``GRADE=900`` for the 900 MHz grade)
       writes them into ``build/eco1/flow/views`` or
       ``build/grade900/eco1/flow/views``. Two chains of ``clk`` are seven
       flops longer (1,105 flops), and ``lmf_scan.txt`` gives the new order.
   * - Abstract, pins, floorplan, SDC
     - Unchanged. The SDC of each mode is the grade's own, as without
       ECO 1.

Each group of seven new flops hangs on a free leaf near it that clocks only
registers and whose registers keep the setup aim plus 25 ps on the paths
that they launch, the one among these with the most hold slack. The
registers of ``clk`` of copy 0 in the four-copy trial (the top's clock
wiring and the Liberty views' clock tree arcs) see the clock, in ps, on
the release 1.4 views and on its ECO 1 views:

.. list-table::
   :header-rows: 1
   :widths: 16 12 36 36

   * - Grade
     - Corner
     - 1.4: earliest to latest
     - 1.4 after ECO 1
   * - 800 MHz
     - SS
     - 291.9 to 405.8
     - 291.9 to 405.8
   * -
     - TT
     - 206.2 to 282.6
     - 206.2 to 282.6
   * -
     - FF
     - 157.4 to 216.4
     - 157.4 to 216.4
   * - 900 MHz
     - SS
     - 300.7 to 459.1
     - 301.8 to 459.2
   * -
     - TT
     - 211.0 to 314.3
     - 211.7 to 314.4
   * -
     - FF
     - 158.5 to 233.2
     - 158.6 to 233.2

The trial on the ECO views of release 1.4 (four-copy-10) meets every port
budget at SS, TT and FF: worst +87.9 ps setup and +15.2 ps hold at
800 MHz, +7.8 ps and +18.7 ps at 900 MHz, with 0 router violations.
