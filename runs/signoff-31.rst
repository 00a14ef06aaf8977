signoff-31: release 1.4 at 900 MHz after ECO 1, failed
=======================================================

``make signoff ECO=1 GRADE=900 SIGNOFF_ARGS=--record`` ran in the clean
clone ``/work/fx`` at ``9d4a8bb`` on the ECO 1 layout built on the 900 MHz
layout of layout-14's run d, 36 minutes. It ended in SIGNOFF FAIL on four
checks::

    FAIL  equiv        5 of 6 items passed, 778 s
            fail registers: 264 of 17658 registers' next states differ from the synthesised netlist: u_scorer.g_record_slot[0].stored[0], ...
    FAIL  gatesim      21 of 22 items passed, 1363 s
            fail final/test=min_length: ... ERROR 9256000 min_length_64: record at 8096 has length 32, below MIN_LENGTH 64
    FAIL  rtl          4 of 6 items passed, 1680 s
            fail outputs: 1 of 566 outputs differ from the RTL: match_valid
    FAIL  goals        8 of 9 items passed, 0 s
            fail nets_rerouted: 2355 (at most 1000)
    SIGNOFF FAIL lmf_900_eco1 (not signed off): 27 passed; failed: gatesim, equiv, rtl, goals; not applicable: antenna, levels, record

The ECO netlist does not do what the ECO RTL does: a record below
MIN_LENGTH leaves the slice, and the record slots differ from the copy's
synthesis. The edits replace the logic that drives ``record_push``, found
by the tap finder on the released netlist; on this layout it found a
non-inverted ``record_push`` net with one cell to remove
(``u_scorer._08985_``), and the 800 MHz ECO, whose edits passed every
functional check (signoff-30), found two. Which tap is wrong was not
traced in this session. The ECO stage also rerouted 2,355 nets against the
goal of 1,000. Timing met: setup +30.4 ps at SS, hold +9.3 ps at FF, port
skew 38.8 ps. The four failures are listed in ``signoff/pending``; this
configuration is not signed off.
