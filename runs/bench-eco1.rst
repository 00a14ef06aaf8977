bench-eco1: the patched testbench of ECO 1
==========================================

``eco/tb.patch`` changes the locked testbench for ECO 1, ``eco/model.patch``
the reference model, and ``eco/cases/`` adds the cases at MIN_LENGTH 32, 48
and 64 with their generator (``eco/cases/min_length.py``, run in the copy
with the patched model). ``make eco-copy`` applies them to the copy in
``build/eco1/copy``, and the ECO configurations run the bench from there.

Changes to the locked testbench
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Change
     - Reason
   * - ``MIN_LENGTH`` (index 9), the case flag ``SET_MIN_LENGTH`` (bit 6) and
       case word 17
     - The new register and the new cases. No check of the locked bench
       reads them.
   * - The case folder is the copy's ``tests/cases`` (``+cases=`` overrides
       it)
     - Sign-off runs the bench from the project root, where ``tests/cases``
       lacks the new cases. The copy holds the locked cases byte for byte.
   * - ``check_record`` also fails a record shorter than the MIN_LENGTH in
       effect
     - The 32 to 64 check stays. The value is 32 in every locked run, so
       those runs check what they did before.
   * - ``load_case`` and ``configure_case`` write MIN_LENGTH and read it
       back only for a case with word 17
     - The locked cases have no word 17, so their register traffic is
       unchanged.
   * - The loop over unlisted indices starts at 10, not 9
     - Index 9 is listed now. ``register_checks`` reads it as 32 among the
       reset values, writes all ones to it, expects the refusal, and reads 32
       again.
   * - ``case_settings`` holds records at the end of ``min_length_48``, as
       of ``restart_a``; ``probe_busy`` adds two refused writes and a
       read-back for MIN_LENGTH cases; a ``min_length`` branch in the
       mid-stream events
     - Additions that only the new test reaches.
   * - New test ``+test=min_length`` (tasks ``min_length_registers`` and
       ``min_length_run``)
     - The ECO's cases, below.

The new test covers the reset value (32, ``reg_err`` 0, PARAMS unchanged);
31, 65, 127, 0, 160, 0x80000030 and all ones refused and the value kept
(160 and 0x80000030 have bits [6:0] in range); 64, 32, 63, 48, 40, 56 and 33
taken and read back; refusals while ENABLE = 1 (idle and mid-stream), while
draining, with IDLE = 1 and FLUSHED = 0, during a flush, and during a flush
started from FLUSHED = 1 (which only IDLE refuses); streams at 64, 32 and 48
with every record, RECORDS, the drop counters and the flushed table checked
against the patched model; a core reset alone from 64 (back to 32, the 32
case then runs at the reset value); register-port resets alone, quiet and
mid-stream (value kept); and an access in the first cycle after each reset.

Runs
----

On the copy's RTL, sign-off's bench group (``signoff run
signoff/lmf_eco1.toml --only bench``) passed 15 of 15 items in 21 s, every
one of the 11 runs, with 8 bytes per cycle and a hit latency of 8 in the
workload run. The simulator passed the new test with seeds 1 to 3 and at
1.111 ns. The locked bench on the patched RTL gave the 1.2 logs line for
line in 9 of its 10 runs; the tenth, ``control``, failed only on ``read of
unused index 9 gave 00000020, reg_err 0``, which is the change. The ECO
netlists run the same bench in sign-off's ``gatesim`` check of each ECO
configuration.

Wrong RTL seen to fail
----------------------

Each variant below was applied to a scratch copy and made ``+test=min_length``
fail, with the first error shown. The first is kept as the sign-off fault of
both ECO configurations (``tests/faults/eco1_compare_32.patch``, which
changes ``eco/rtl.patch``).

======================================  ======================================================
Variant                                 First error
======================================  ======================================================
Scorer compares with 32                 record at 8096 has length 32, below MIN_LENGTH 64
Reset value 33                          register 9 reads 00000021, reg_err 0, expected 00000020
Write accepted while enabled            register 9 reads 00000028 ... expected 00000030
Only ``reg_err`` wrong while enabled    write 00000028 to register 9 gave reg_err 0
Upper limit 65                          write 00000041 ... gave reg_err 0
Lower limit 31                          write 0000001f ... gave reg_err 0
Range judged on [6:0] only              write 000000a0 ... gave reg_err 0
FLUSHED term dropped                    write 00000028 ... gave reg_err 0
IDLE term dropped                       min_length_48: write 00000028 to register 9 gave reg_err 0
Better-candidate choice ignored         11 records, model 12
``>`` in place of ``>=``                0 records, model 3
Register-port reset clears the value    reads 00000020 ... expected 00000038
``reg_err`` on reads                    reads 00000020, reg_err 1
======================================  ======================================================

Not covered
-----------

* The scorer's copy of MIN_LENGTH, its cycle of delay and its reset, can't
  be seen at the ports, as the interface says. The equivalence checks of the
  ECO netlists cover its logic.
* The IDLE-only refusal rests on STATUS showing FLUSHING = 1 and IDLE = 0
  during a flush started with nothing dirty, which the interface implies but
  does not state.
* The proof from reset that the ECO RTL equals the 1.2 RTL when index 9 is
  never accessed ends without a verdict (``make equiv-eco1``, see
  ``signoff/pending``).
