=======================
LMF slice design review
=======================

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each finding came with
a failing case, and the plan was changed for every one (R1 to R10). The
changed plan was reviewed again, which gave cases 1 to 6. The fixes are part
of the LMF slice plan and the LMF slice interface.

The last column names the run or check that covers each item, not its
result. Bench runs are named by their plusarg (``+test=NAME``), and sign-off
checks as the sign-off command names them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A window starting at byte offset 31 mod 32 got a two-beat aligned
       read that held only 33 of its bytes, so a 64-byte match was reported
       as 33. An aligned read at 4,064 mod 4,096 crossed a 4 KB boundary,
       which AXI4 forbids.
     - high
     - Read the 64 bytes from the window start, in three beats when
       unaligned, split into two bursts at a 4 KB boundary and never past
       address 2^40 - 1. Realign the beats into two return-buffer rows.
     - ``+test=history`` (all 32 offsets, 4 KB boundaries, top of the
       address space, no AR burst across 4 KB)
   * - R2
     - An anchor with four matching entries sent them to AR at edges 8, 9,
       10 and 11, and an anchor in the next beat then reached AR at its own
       edge 11.
     - high
     - Fingerprint in one cycle, capture the set at edge 2, register the
       data at edge 3, compare at edge 4 and present on AR at edges 5 to 8
       ahead of fills. A candidate not on AR by edge 8 is dropped and
       counted.
     - ``+test=latency`` (``FIGURE hit_latency_cycles``), sign-off goals
   * - R3
     - With anchors on one bucket at beats 0 and 2, the first update was
       written to the macro after the second anchor had read it, and the
       second anchor overwrote it. Two fills to one set picked the same
       victim, and two clean hits to different ways of one set cleared each
       other's dirty bit.
     - high
     - Every write stays visible to forwarding until every lookup that read
       before it has passed edge 4, and tag rows are forwarded whole by set.
       Each install reads its victim and writes the new bucket as one
       operation, installs of one set are serialized, and a miss entry
       retires only when its install is visible.
     - Murphi pipeline model (``make model``), ``+test=latency`` (anchors
       on one bucket one, two and three beats apart), ``+test=misses``
       (anchor during an install, two fills to one set)
   * - R4
     - An anchor on every beat (MASK = 0, or data with an 8-byte or 16-byte
       period) filled the write buffer by edge 10, lost the inserts of the
       beats in flight and halved the throughput.
     - high
     - An anchor whose bucket is in the forwarding set skips its read, and
       updates of one row coalesce. Each anchor takes a write-buffer credit
       at edge 2 and is dropped and counted without one. The input is never
       stalled.
     - ``+test=dense`` (one bucket), ``+test=tables`` (many buckets)
   * - R5
     - With ``match_ready`` low for 600 cycles, or a fill waiting about 570
       cycles for a write-back's B response, the scorer compared history
       with input from 4 KB later and sent a wrong record.
     - high
     - Each fetch entry carries its anchor's beat number. A candidate whose
       input has left the lookahead is dropped and counted before the
       compare. The compare waits for bytes not yet arrived unless the
       slice is disabled.
     - ``+test=stalls`` (match stream stalled 600 cycles, R held back 400
       cycles)
   * - R6
     - A core reset in mid-traffic restored MASK and the bases and restarted
       traffic, so fills and write-backs went to the reset TABLE_BASE, the
       same address in all four slices. A base written as a low word
       (accepted) and a high word (refused) took a mixed value.
     - high
     - ENABLE is cleared by a core reset and holds ``in_ready`` low. The
       bases and size can be written only while disabled, idle and flushed,
       and a 40-bit value takes effect with its high word.
     - ``+test=resets``, ``+test=control``
   * - R7
     - At the workload with a large table, where nearly every anchor misses,
       24 miss entries dropped about 12% of anchors.
     - medium
     - 32 miss entries, which drop about 2% at a 100% miss rate.
     - ``+test=workload`` (drop counters beside ``FIGURE bytes_per_cycle``)
   * - R8
     - The IR budget was taken as 3% of 0.7 V (21 mV). The targets are at
       SS and 0.63 V, where 3% is 18.9 mV, so a grid built for 21 mV fails.
     - medium
     - Judge the drop at SS and size the grid for about 240 mA a rail
       against 18.9 mV. The card's drop above the slice's pins is the
       card's own budget.
     - Sign-off ir
   * - R9
     - The register inputs were sampled by ``clk`` flip-flops, so the 5 ns
       budget on ``clk_reg`` had no path to time.
     - medium
     - Register the port on ``clk_reg`` and cross by the handshake with
       held data.
     - Sign-off sdc, slack and crossings
   * - R10
     - An anchor in the first 31 bytes after enable had a window that
       started before stream byte 0, so its fetch read below HISTORY_BASE.
     - low
     - No anchor until 32 bytes have arrived after enable.
     - ``+test=control`` (first anchors at positions 31, 32 and 40)
   * - Case 1
     - The plan applied a missed anchor's insert at the install but never
       compared the anchor with the filled entries. An anchor that missed
       gave no candidate, and with a large table that is nearly every
       anchor.
     - high
     - After the install, the waiting anchors are taken in order against
       the bucket as it then stands. Their candidates carry no edge-8
       deadline and their records follow the fill.
     - Murphi pipeline model, ``+test=misses``
   * - Case 2
     - An entry left from an earlier stream can hold a start at or after a
       new anchor's window start. The distance a - start then wraps to a
       large value and passes the 4,096-byte test, and the fetch reads
       bytes that the stream has not reached.
     - high
     - Positions restart at 0 on enable, a flush writes back and
       invalidates every line, and software zeroes the table before each
       stream. An entry whose start is not below the anchor's is never a
       candidate.
     - ``+test=control`` (a stream restarting at position 0 without a
       flush), ``+test=misses`` (an entry starting after every anchor)
   * - Case 3
     - With forwarding by set, way and slot, an anchor skipped its read when
       only one slot of its bucket was in the forwarding set, and compared
       against three entries and a tag row that it had never read.
     - high
     - Forwarding holds whole buckets with a write mask per slot. A read is
       skipped only when the whole bucket and its tag row are in the
       forwarding set.
     - Murphi pipeline model, ``+test=latency``, ``+test=dense``
   * - Case 4
     - The plan did not say which fingerprint bits form the set index. With
       the set taken from the low bits that MASK forces to zero, six mask
       bits leave only 4 of the 256 sets in use.
     - medium
     - The bucket is fp[31:12] truncated to TABLE_SIZE bits, the set is
       fp[19:12], and MASK covers only fp[11:0].
     - ``+test=workload``, ``+test=tables`` (TABLE_SIZE 14 and 16, fill
       addresses and the DRAM table against the reference model)
   * - Case 5
     - A core reset while a register request was in the core left the
       register side waiting for an acknowledge that never came. After the
       reset the core could also carry out the request, still raised, a
       second time.
     - medium
     - The register side completes the request with ``reg_err`` = 1. After
       reset the core takes a request only once it has seen the request
       level low.
     - ``+test=resets``
   * - Case 6
     - The keep-out holds the card's monitor, but the slice's cells and M1
       to M7 wiring surrounded it, so the card had no way to wire the
       monitor.
     - high
     - A corridor 4 um wide runs from the keep-out's west side to the west
       edge, level with the keep-out's south edge. It has no cells or slice
       signal wiring on M1 to M7 and is left open in the abstract. The
       ``in_*`` pins stay below it.
     - Floorplan check in CI (keep-out and corridor empty, pin sides)

Review of the signed-off slice
==============================

The signed-off layout, constraints and records of run signoff-04 were read
again before hand-off, without running the flow. Items H1 to H5 came from
that reading, and H6 and H7 from the first four-copy trial of the views.
Each was fixed at its cause.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - The abstract blocked M8 and M9 over the whole slice, and the hole and
       corridor were open only on M1 to M7. A monitor placed in the hole
       could take its supply only through the 4 um corridor, beside its
       signals.
     - high
     - The M8 straps that cross the keep-out (two of each rail, joined to
       M9 by V8 arrays inside it) are VDD and VSS pins on M8 in the
       abstract, and the M8 obstruction leaves them open. The card lands
       the monitor's supply on them with V7 vias, at up to 5 mA a rail. The
       hole and corridor are also cut out of the implant layers. The
       layout is unchanged.
     - ``make check-views`` (M8 pins of both rails across the keep-out,
       not covered), sign-off fault ``monitor_supply_pins``, floorplan
       check in CI (an M8 strap of each rail across the keep-out with a V8
       via), sign-off grid, ir and lvs
   * - H2
     - The integration notes said that the GDS had its macros merged. The
       kit ships no SRAM layout, and the flow merges them as empty cells.
     - low
     - The notes say that the GDS holds the 22 SRAMs as empty cells with
       their names and origins, which checks ran with the SRAMs as black
       boxes, and what that leaves unchecked.
     - LMF slice integration, section Hand-off views
   * - H3
     - The plan still gave 50,000 cells as the planned size, while the
       slice synthesizes to 64,175.
     - low
     - The plan's size section gives the measured counts at 16, 24 and 32
       fetch entries and at freeze, the cells by unit, and where the cells
       beyond 50,000 go. Nothing is padded or cut.
     - LMF slice plan, section Cell count (``units.txt`` of ``make synth``)
   * - H4
     - Of the project's own checks, only check-views, the clock ECO and the
       floorplan check had been seen to fail on a bad input.
     - medium
     - Each own check has a named bad input on which it was seen to fail,
       and the make targets among them have a sign-off fault that plants
       that input in every whole run.
     - Sign-off faults check, table in ``tools/README.rst``
   * - H5
     - The tool notes and equivalence jobs described unknown reads past
       entry 24 of the fetch table, which has 16 entries.
     - low
     - The wording matches the 16-entry design.
     - ``tools/README.rst``, section Equivalence
   * - H6
     - Seven register-port and scan outputs left the slice with a slew over
       the Liberty views' own 320 ps limit at SS with 10 fF
       (``reg_rdata[20]`` at 638 ps), because their wires run round the
       keep-out for up to 330 um from drivers below the corridor. Sign-off
       passed, since no limit applies to a port.
     - medium
     - The clock ECO holds every switching output to 250 ps at SS and fails
       above it. It buffered 30 nets, and setup and hold are unchanged.
     - ``make eco`` (``runs/eco-02.rst``), ``make four-copy`` (copy output
       slews against the views' limits, ``runs/four-copy-02.rst``)
   * - H7
     - The integration notes said to connect the supply through the M9
       pins, but the abstract blocks M9 around them, so the card could not
       reach them on M9. A top that drew M9 straps onto the pins left 208
       router shorts.
     - low
     - The notes say to reach the M9 pins from above with V9 vias from Pad
       straps, as the trial's top grid does.
     - ``make four-copy`` (supply connectivity), LMF slice integration,
       section Placing the copies

Review of release 1.1
=====================

The plan's changes for release 1.1 (the corridor on M4 alone, scan order
after the tree, hold repair with delay cells and flip-flop polarity) were
reviewed the same way before design work, which gave P1 to P5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The 15 rows under the 4 um monitor corridor touch no rail outside it,
       so with M4 reserved for the card their rails would float, and
       without the reservation about 400 supply pads on M4 would lie where
       the abstract lets the card route.
     - high
     - The corridor keeps no rows, and no slice shape on M2, M4 or M6 and
       no V3 or V4 cut lies in it. Rows with a rail within 0.1 um of it go
       too, because the router keeps M4 pads 72 nm from the blockage.
     - ``make check-floorplan`` and ``make check-final`` (seen to fail on
       an M4 wire and a V4 via in the corridor, planted as fault
       ``corridor_via``), grid and lvs
   * - P2
     - Taking out every hold buffer and every inverter behind a flip-flop
       saves 760 um2, less than a 12,750 um2 target needs, and the plan's
       own ceilings give about 81,300 cells against an 80,000 target.
     - high
     - Targets derived from the changes: 82,000 placed cells, 13,250 um2
       of cell area and 8.1 mW of logic power, with the derivation in the
       plan, section Release 1.1.
     - goals of the whole sign-off run, ``make check-recovery``, and the
       before-and-after table of its record
   * - P3
     - The four-copy trial counted obstructions on M1 to M7 between the
       monitor's pins and the west edge, so every copy of the 1.1 abstract
       would fail before routing.
     - medium
     - The trial requires M4 open and every other layer obstructed in each
       copy's corridor, keeps the top's wires on M4 there, and keeps the
       mirrored-copy fault.
     - ``make four-copy`` on the 1.1 views, planted fault
       ``four_copy_m4_closed``
   * - P4
     - A flip-flop that stores the complement of its register holds 1
       after reset where the RTL holds 0, and a chain description that
       marks only the inversions along the chain hides it.
     - medium
     - The chain description marks each flip-flop that stores the
       complement, from synthesis's register record. The shift check
       unloads the chains after reset and compares every reset flip-flop
       with its register in a run of the RTL. In 1.1 no flip-flop stores
       the complement (``runs/polarity-01.rst``).
     - ``make scan-shift``, planted fault ``scan_description_complement``
   * - P5
     - With slice routing allowed in the corridor, M2 and M6 wires could
       run beside a monitor wire for up to 77 um, about 4,000 times the
       overlap of one crossing.
     - medium
     - The slice crosses the corridor only on vertical layers. The
       integration notes give the number of crossings and an estimate of
       their coupling.
     - ``make check-final`` (no horizontal slice wire in the corridor, and
       the crossings by layer), LMF slice integration

Review of the logic power work
==============================

The first 1.1 layouts met every target but logic power and the inverters
behind flip-flops. Both misses came from faults in the derivation, found by
measurement (P6 and P7), and the plan's section on logic power was reviewed
before the work on it, which gave L1 to L5.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P6
     - The plan took 0.8 to 1.0 mW for the 1.0 hold cells, but they sat on
       scan inputs, which the workload doesn't toggle, and removing 11,405
       of them saved 0.09 mW (8.73 to 8.38 mW with the threshold recovery).
     - high
     - Logic power was read again by group, threshold, size, module and
       clock level. The registers on the free clock drew 2.56 mW, and three
       directions followed from that: the tree (not kept), flops back to
       x1 and RVT (-0.07 mW) and clock gates on the banks that load under
       a condition (-0.55 mW), to 7.76 mW.
     - runs power-01 to power-04, and the logic power goal of the whole
       run signoff-08 (7.75 mW)
   * - P7
     - 3,976 registers are read in both polarities, so each keeps one
       inverter whatever it stores, and the kit has no scan flip-flop with
       a true output. The floor is near 4,000, not 1,500.
     - medium
     - Not pursued. The target stays listed in ``signoff/pending`` as the
       project's own row with its best figure.
     - ``make check-recovery``, which ends OPEN on the listed miss, and the
       README's open items
   * - L1
     - A gate pulled up the tree, or an RTL gate whose enable is timed at
       its own clock pin, loses common clock path and can take the 10 ps
       that setup at SS had above the +84 ps goal.
     - high
     - Each direction was judged by sign-off's power and slack checks on
       the routed database after the ECO and its recovery. New gates were
       put only where the load condition comes from a few registers.
     - runs power-02 to power-04 (setup at SS +88.2 ps at the end), and
       the setup goal of the whole run signoff-08 (+88.1 ps)
   * - L2
     - Both skew repairs only strengthen a slow buffer, so a tree sized to
       the slew limit leaves a late port register with nothing to
       strengthen.
     - high
     - The slower tree was tried with the port-register branches kept at
       the libraries' slew, and it still left a port register 81 ps late,
       so it was not kept. Both repairs now follow a clock gate up to the
       trunk and may strengthen every buffer that the tree uses, which a
       late port register behind a gate needed in power-04.
     - runs power-01 and power-02 (tree slew at SS), and the
       port-register skew of the whole run signoff-08 (32.1 ps of 62.5)
   * - L3
     - The recovery's margin rested on one sample of the gap between the
       router's slack and sign-off's, which had changed sign between 1.0
       and 1.1.
     - medium
     - The gap was measured on a recovered layout with sign-off's slack
       check: 3.6 ps at a margin of 92 ps, so the margin became 88 ps and
       the recovery was run again. On the final layout the gap was 1.1 ps.
     - ``--only slack`` runs of power-03 and power-04
   * - L4
     - Both equivalence checks compare a netlist with the RTL it was built
       from, so a clock gate with a wrong enable passes them, and mutants
       in such logic change nothing at the ports of the sustained workload.
     - medium
     - Every new gate's enable is the register's existing load condition.
       ``make equiv-rtl10`` proves the synthesized netlist of the new RTL
       equal to the 1.0 RTL from reset, with clock gates taken as enables
       and ``scan_en`` at 0, and ``make equiv-synth`` proves that netlist
       equal to the new RTL. Registers are not paired by name in the first
       proof, because the 1.0 fetch table reads x in states that reset
       never reaches and a paired proof does not take that x as free.
       Unit by unit, the 1.0 AXI unit passed a paired proof against its own
       netlist, but the gated unit did not close against the 1.0 RTL,
       because the added gate has no partner there.
     - ``make equiv-rtl10`` in CI, seen to fail on two wrong enables (run
       rtl-gates-01)
   * - L5
     - The card balances its tree against the slice's clock insertion in
       the Liberty views, and any tree change moves it.
     - medium
     - The integration notes give the new insertion at SS, TT and FF as a
       change on the card's side, and the four-copy trial was run again on
       the new views.
     - ``make four-copy`` on the final views (run four-copy-04), LMF slice
       integration

Review of the 900 MHz grade
===========================

The plan's section on the 900 MHz speed grade was reviewed before the work
on it, which gave S1 to S4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The setup aim of +20 ps at SS was said to cover the router-to-sign-off
       gap and the record check's 2% of the period, but 2% of 1,111 ps is
       22.2 ps, and the record check compares reruns, which repeat exactly.
       The port-register skew bound, 5% of 1,111 ps or 55.55 ps, was given
       as 55.6 ps, rounded the loose way.
     - medium
     - The recovery margin is the +20 ps aim plus the gap measured on the
       900 MHz layout with sign-off's slack check. The gap was 1.1 ps after
       a recovery to 24 ps and 3.7 ps after one to 22 ps, so the margin
       takes the larger and stays at 24 ps. The skew bound is given as
       55.5 ps, and the flow's own aims (35 ps at the tree, 45 ps in the
       ECO) stay below it.
     - ``--only slack`` runs of grade900-02, and the clocks check of the
       whole 900 MHz run
   * - S2
     - The card must make every stream byte readable in DRAM within 508
       beats of entering the slice, about 635 ns at 800 MHz. At 900 MHz
       508 beats are 564 ns, so a card whose history write lands after
       600 ns meets the 800 MHz note, while at 900 MHz the fetch at beat
       508 reads stale DRAM and the scorer compares wrong bytes, with no
       counter to show it.
     - high
     - The plan and the integration notes give the deadline in time for
       each grade.
     - LMF slice integration, section History writes, read at release
   * - S3
     - The notes promised the card at most 2.8% on the monitor supply: the
       slice's worst drop (10.6 mV) plus 6.9 mV of M8. Frequency alone makes
       the slice's drop about 11.9 mV at 900 MHz, so the sum reaches 18.8 of
       18.9 mV, and the levels that share the 3% leave the card nothing.
     - high
     - The figure is derived from the drop measured at the keep-out's M8
       straps in sign-off's IR analysis (``make keepout-drop``), not from
       the slice's worst point, which lies about 170 um away. The notes give
       the card's share of the 3% for each grade.
     - The IR runs of both grades, and LMF slice integration, section
       Monitor supply
   * - S4
     - The commits of releases 1.0 and 1.1 differ from the new lock by the
       900 MHz limits alone, so ``make signoff SIGNOFF_ARGS=--release`` on
       ``9a0b842`` ends in SIGNOFF FAIL on the lock. If the 900 MHz grade
       closed by the flow alone, no commit would show SIGNOFF PASS for the
       800 MHz grade beside today's lock, and the grade variable changes
       flow files that the 800 MHz build uses.
     - high
     - Release 1.2 runs ``--release`` for both configurations from one
       clean clone of one commit, and the README names that commit for
       both grades. The 800 MHz build of that commit gives the DEF and
       netlist of signoff-08 byte for byte.
     - The two release records of release 1.2

Review of ECO 1
===============

The plan's section on ECO 1 and its two limits files were reviewed before
the work on them, which gave E1 to E4.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The released 800 MHz layout has +8.4 ps of hold at FF against the
       +8 ps goal and +88.1 ps of setup against +84, and the 900 MHz one
       +24.1 against +20. Seven new clock pins delay their leaf and cut
       hold on every path into its flops, and rerouting moves neighbours
       by a few ps. A repair of the new nets alone leaves an untouched
       end under its aim, and no release run of 1.3 can pass the goals.
     - high
     - The ECO's last repair takes every end under the flow's aims (setup
       at SS, hold at FF and SS), and its cells count in the ECO's cell
       goal. The new flops' leaf is the nearby one whose registers have
       the most hold slack, among true leaves whose registers keep the
       setup aim plus 25 ps on the paths that they launch (run eco1-02).
     - The timing goals of both ECO configurations, and the before and
       after tables of the ECO run records
   * - E2
     - MIN_LENGTH lives in the register unit in the north-west and the
       compare in the scorer at the east edge, about 200 um apart.
       Wherever seven flops go, that wire lands on the compare into the
       record slots, on the load from ``command_wdata`` or on the read-back
       into ``rdata_hold``.
     - medium
     - The register stays in the register unit and a copy loaded every
       cycle sits by the scorer, so that the long wire is a flop-to-flop
       path with a whole period. The value changes only while the slice
       is idle.
     - The setup goal at 900 MHz and the slack check in both modes
   * - E3
     - No clock gate of the register unit opens on both a core reset and
       the new write. The response-hold gate misses the reset, so a core
       reset after writing 48 would keep 48, and adding the write to the
       mask gate's enable would load MASK with the MIN_LENGTH word.
     - medium
     - The register is built as ``table_size`` is, with an enable
       multiplexer and a synchronous reset on a free leaf of ``clk``.
     - The core reset and write tests of the patched testbench, on the
       RTL and on both ECO netlists
   * - E4
     - Destroying the touched nets' wires and routing in detail is the ECO
       route that stopped after ten minutes with DRT-1231 on untouched
       nets on this kit. Rerouting every wire, the other cure seen, changes
       nearly all of some 80,000 nets against the goal of 1,000.
     - medium
     - The ECO routes only the nets that changed. If the detailed router
       stops on a pin without an access point, the wires of the nets that
       it names are taken out too and the route runs again, never every
       wire.
     - The ``nets_rerouted`` goal of both ECO configurations, and the ECO
       run records

Review of the release 1.4 scorer fix
====================================

The scorer fix of release 1.4 was reviewed after its first layouts, which
gave F1.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 32 20

   * - Item
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The second lookahead group waits for the history port, whose writes
       of returning rows go first. An anchor at byte 4880 with one
       candidate (true match 64), followed six beats later by an anchor
       whose four line-aligned candidates return back to back, keeps the
       second group waiting for eight cycles at the lookahead's edge with
       the input at full rate. With history latencies of 491 to 495 cycles
       the group is read after beat a/8 + 516 has overwritten beat a/8 + 4,
       and the record carries length 32 with no DROP_OVERRUN.
     - high
     - The second group is tested again while it waits: dropped at a lag
       of 517 or more, or 516 with a beat written in its read cycle. The
       third group is read in the next cycle and stays within the
       lookahead.
     - Bench case ``lookahead_wait`` (latencies 488 to 498), which fails
       on the fix without the second test
