signoff-20: ECO 1 at 900 MHz, recorded after the leaf change, FAIL on a stale pending row
========================================================================================

In the clone of signoff-19 (``/work/rel-14`` at ``d32fb19``), after it,
``make signoff ECO=1 GRADE=900 SIGNOFF_ARGS=--record`` ran the whole
``signoff run signoff/lmf_900_eco1.toml -j 8 --record`` and the own checks.
The ECO's DEF (md5 ``0f7da32e``) was that of the rebuild in ``/work/main``
whose rerouted nets run eco1-02 counted.

Every check passed but one item of the goals::

    FAIL  goals        9 of 10 items passed, 0 s
            fail pending/nets_rerouted: nothing fails under the pending row lmf_900_eco1:goals:nets_rerouted: remove the row
    PASS  faults       6 of 6 items passed, 126 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL lmf_900_eco1 (not signed off): 30 passed; failed: goals; not applicable: antenna, levels, record

The goal itself passed: 306 nets rerouted against at most 1,000. The row
that listed its miss of signoff-14 was still in ``signoff/pending``, and
sign-off fails a listed item that no longer fails. The row is taken out,
and the record is run again (signoff-21). The figures of this run are
those of signoff-21's table; the CSV rows that it wrote were kept.
