signoff-04: ``make signoff`` with the bench that catches mutants 19 and 27
=========================================================================

Two directed cases joined the dense run at commit ``b96b5ef``:
``revisits`` (runs of anchors on every beat that revisit warm buckets three
beats apart, in each way) and ``held_entry`` (an installed bucket drained
from the seventh write-buffer entry while a miss of its set passes). Both
allow no drop. Mutant 19 reads a macro where the plan says the anchor skips
its read, so the write buffer finds no cycle to drain and the way-1 run drops
8 anchors for lack of a credit. Mutant 27 keeps a row write pending for
entry 6 after the miss has passed, so the entry stays and the eighth hit of
``held_entry`` is dropped.

A fresh clone of ``b96b5ef`` with an empty build folder then ran
``make signoff SIGNOFF_ARGS=--record`` in 60 minutes (a local CI run shared
the machine for the first 17). The RTL and the flow are those of
signoff-03, and the layout and every one of the 15 recorded figures came out
the same: ``runs/signoff.csv`` is unchanged. The verdict and the checks that
the new cases touch::

    PASS  bench        14 of 14 items passed, 210 s
    PASS  coverage     3 of 3 items passed, 303 s
    PASS  gatesim      20 of 20 items passed, 2073 s
    SIGNOFF PASS lmf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

    mutants all 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 2 set aside)
    mutants control 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    note survivor 93 (control): rtl/lmf_scorer.sv:182: u_scorer.look_start inverted as the condition of 'available <= test_arrived ? 7'd64 : test_available;'
    note survivor 97 (control): rtl/lmf_scorer.sv:401: u_scorer.slot_valid[2] stuck at 1 in 'record_pop & slot_valid[slot]'

The own checks and the views check passed as in signoff-03 (scan shift 17 of
17 chains, no unknown after reset, SLVT 3.3%, utilization 51.9% at the start
and 58.6% final, no withdrawn shape, views pass).

Mutants that survive
--------------------

* 93 loads ``available`` one cycle later with the same value. The load
  starts only once the 64 bytes of lookahead have arrived or the input has
  stopped, arrival cannot reverse within a stream, and ``available`` is read
  only at the third lookahead capture.
* 97 reloads slot 2 of the record queue only while it is empty. The queue
  stays packed at the front, so the stale value reaches ``match_data`` only
  while ``match_valid`` is low, when the interface leaves it undefined.

Neither changes what a port or register shows, so no bench case can catch
them. ``held_entry`` is timed to the dense run's read latency of 180 cycles
and needs exactly eight credits: a change of that run's DRAM timing can make
it fail on the RTL or stop catching mutant 27.
