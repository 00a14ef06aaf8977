signoff-09: release 1.1
=======================

A fresh clone of ``9a0b842`` beside the specification's lock, with an empty
build folder, ran ``make signoff SIGNOFF_ARGS=--release``: synthesis, the
flow and the clock ECO (6 minutes), the views (3 minutes), the whole
sign-off run with the release bars (23 minutes) and the own checks, 36
minutes in all, and the command ended with status 0. The final DEF and
netlist are byte for byte those of the recorded run signoff-08. The
verdict::

    PASS  faults       11 of 11 items passed, 27 s
    PASS  record       18 of 18 items passed, 0 s
    figures: bench_bytes_per_cycle=8 bench_hit_latency_cycles=8 synth_cells=62668 die_area_um2=50655 core_area_um2=48675 cell_area_um2=12772 wire_length_um=8.7113e+05 power_mw=131.17 period_ns=1.25 setup_slack_ns=0.088117 hold_slack_ns=0.008414 timed_endpoints=75542 exceptions=14 excepted_endpoints=668 max_delays_ns=1.25 logic_power_mw=7.7523
    SIGNOFF PASS lmf: 31 passed; not applicable: frozen, antenna, levels

Every goal passed (logic power 7.7523 mW, at most 8.1), and every recorded
figure equalled the one of signoff-08 within the record's bounds. The two
faults that only a release plants were caught by the four-copy trial::

    faults pass four_copy_mirrored | the command exited with 2 and printed 'monitor of copy 1 lies on'
    faults pass four_copy_m4_closed | the command exited with 2 and printed 'corridor of copy 0 obstructed on M4'

The project's own checks passed as in signoff-08, and ``make
check-recovery`` again printed FAIL on the inverter row and OPEN, with the
miss listed in ``signoff/pending``::

    recovery: inverters behind a flop output 5109 (at most 1500; of 17641 flops) FAIL, open in signoff/pending as recovery-inverters
    recovery: OPEN, 1 miss listed

Release 1.1 is therefore commit ``9a0b842`` with this run, and its figures
are those of ``runs/signoff-08.rst``. What it leaves open is the inverter
target and the estimates and samples listed there.
