four-copy-02: copy output slews after the output slew ECO
=========================================================

The second run of ``make four-copy`` times the same trial top,
``lmf_card_trial``, with four unmirrored copies of the slice, on the views
committed in ``81a10a9``. Those views were rebuilt after the clock ECO
(``make eco``) had held every switching output of the slice to the output
slew aim (``LMF_OUTPUT_SLEW_AIM``, 250 ps with 10 fF at the slow corner). In
the first run (record ``four-copy-01``) up to seven outputs of every copy were
over their Liberty limit of 320 ps. In this run every switching output of
every copy is within its limit at SS, TT and FF, and the trial now fails a
corner when one is not.

The abstract is the same file as in the first run (sha256
``1c5b0368f65dfcd0``). Only the Liberty views changed (``4154968a8cd8f979``
slow, ``eb2210b42e0aaee3`` typical, ``ce15f7667b8871f2`` fast).

Cause and fix
-------------

The register port and scan outputs leave by the north edge, but their
drivers lie south of the corridor wall, and their wires inside the slice run
round it for up to 330 um. The view's output tables start at that pin wire
(53.8 fF for ``reg_rdata[20]``), so the card could not mend the slew. The
clock ECO now buffers every output that is over the aim with the 10 fF of
the constraints. It buffered 26 nets, with setup and hold of the slice
unchanged, and ``make views`` wrote the views of this run from that layout.

Copy output slew
----------------

Until now the trial only listed the copy outputs over their limit. Now
the slew of every switching output of every copy, with the top wiring and the
card's 10 fF, is compared with the ``max_transition`` of that pin in the
corner's Liberty view (the pin's own, else its bus's, else the library's
default). A slew over the limit fails the corner. So does a switching output
with no limit in the view or no slew in the timer, and a copy output among
the violators of the timer's own limit report. The 99 outputs of each copy without an arc
in the views (the constant AXI fields and ``match_data[127:87]``) are left
out and counted, as before.

Worst output slew in ps, in a run on the views of ``b8e3307`` (those of the
first run) against this run. The limit is 320 ps on every output.

======  ===========================  ===============  ===========================  ===============
Corner  Worst, views of b8e3307      Outputs over     Worst, this run              Outputs over
======  ===========================  ===============  ===========================  ===============
SS      637.8 (``reg_rdata[20]``)    7 of each copy   263.0 (``reg_rdata[14]``)    0
TT      612.0 (``reg_rdata[20]``)    4 of each copy   213.5 (``reg_rdata[14]``)    0
FF      598.3 (``reg_rdata[20]``)    4 of each copy   199.2 (``reg_rdata[2]``)     0
======  ===========================  ===============  ===========================  ===============

The seven outputs of the first run, worst of the four copies in ps. These
were read in a separate timer session on the same routed top, views and
constraints.

=================  ==============  ==============  ==============
Output             SS, before      TT, before      FF, before
                   and after       and after       and after
=================  ==============  ==============  ==============
``reg_rdata[20]``  637.8 / 162.3   612.0 / 137.6   598.3 / 126.1
``reg_rdata[7]``   618.8 / 190.6   595.6 / 167.8   583.3 / 156.5
``reg_rdata[21]``  581.4 / 155.5   559.5 / 115.3   547.9 / 97.2
``reg_rdata[27]``  525.8 / 213.4   502.7 / 145.1   490.5 / 111.6
``reg_rdata[15]``  346.6 / 238.4   301.1 / 166.3   278.8 / 132.2
``reg_rdata[16]``  346.3 / 218.1   295.6 / 146.5   271.6 / 111.1
``scan_out[2]``    337.9 / 125.5   300.9 / 100.8   282.3 / 88.8
=================  ==============  ==============  ==============

The worst output of this run, ``reg_rdata[14]``, is unchanged by the ECO and
263.0 ps at SS in both runs. That is 57 ps under the limit but 13 ps over
the ECO's aim. The ECO holds its aim with the 10 fF of the constraints on
the slice's own wiring, whereas the trial adds 0.8 fF of top wiring, and the
timer reports the slew of the driver's waveform into that wiring. At the
effective load of 33.0 fF the view's table gives 248.6 ps and that waveform
263.0 ps.

At SS the run prints::

    four-copy: slow: 0 slew or load limits broken at copy outputs, on 0 ports of each copy PASS
    four-copy: slow: 0 of 1936 switching copy outputs over their Liberty max_transition, worst reg_rdata[14] of copy 2 at 263.0 of 320.0 ps, 396 outputs without an arc left out PASS

Port timing
-----------

Every other check of the first run passed with the same figures for the top:
3,980 signal nets with 0 tracks of overflow, 0 router violations and no
opens, 106.3 mm of signal wire and 10,036 vias. The method and budgets are
those of ``four-copy-01``. Worst slack in ps, with the card side as the
longest delay of a top pin's driver and wiring on that interface.

======  =============  =================================  =============================  ============
Corner  Interface      Setup, copies 0 / 1 / 2 / 3        Hold, copies 0 / 1 / 2 / 3     Card side
======  =============  =================================  =============================  ============
SS      AXI            131.6 / 131.6 / 131.6 / 131.6      70.9 / 71.0 / 70.9 / 71.0      10.1 of 560
SS      Input stream   237.8 / 232.3 / 230.6 / 232.2      47.0 / 56.7 / 57.0 / 54.7      101.6 of 500
SS      Match stream   180.5 / 172.6 / 180.2 / 195.7      114.9 / 116.4 / 113.4 / 97.8   52.9 of 440
SS      Register port  4133.5 / 4133.4 / 4133.4 / 4133.4  195.1 / 195.1 / 195.1 / 195.1  52.9 of 5000
TT      AXI            290.2 / 290.2 / 290.2 / 290.2      44.5 / 44.5 / 44.5 / 44.5      6.6 of 560
TT      Input stream   376.3 / 371.3 / 368.4 / 371.2      31.3 / 37.6 / 37.8 / 37.4      81.5 of 500
TT      Match stream   365.9 / 358.0 / 365.8 / 380.1      72.5 / 73.2 / 71.9 / 58.9      52.5 of 440
TT      Register port  4403.0 / 4403.0 / 4403.0 / 4403.0  139.7 / 139.7 / 139.7 / 139.7  34.0 of 5000
FF      AXI            374.3 / 374.3 / 374.3 / 374.3      30.3 / 30.4 / 30.3 / 30.4      4.9 of 560
FF      Input stream   444.7 / 440.0 / 437.2 / 439.9      20.0 / 25.0 / 25.1 / 24.9      72.5 of 500
FF      Match stream   464.8 / 459.0 / 464.9 / 476.8      47.6 / 47.7 / 47.5 / 39.7      51.4 of 440
FF      Register port  4541.2 / 4541.2 / 4541.2 / 4541.2  103.9 / 103.9 / 103.9 / 103.9  24.1 of 5000
======  =============  =================================  =============================  ============

Only the register port moved. The output buffers cost its setup 136.8 ps at
SS, 105.9 ps at TT and 100.1 ps at FF. Copy 0's worst register path at SS
now ends at ``reg_rdata[16]``, where it started at ``reg_wdata[26]`` before.
The other slacks changed by 0.1 ps at most, and the register clock's
arrivals by 0.2 ps.

Seen to fail
------------

You run the trial on other views by giving all four from one folder, with a
work folder of its own::

    make four-copy FOUR_COPY_VIEW_DIR=DIR FOUR_COPY_WORK=build/four_copy_old

On a folder holding ``lmf.lef`` and the three Liberty views of ``b8e3307``
(``git show b8e3307:views/FILE``), the new check failed at every corner and
make exited with an error after 23 s. At SS it printed::

    four-copy: slow: 28 slew or load limits broken at copy outputs, on 7 ports of each copy (reg_rdata[15], reg_rdata[16], reg_rdata[20], reg_rdata[21], reg_rdata[27], reg_rdata[7], scan_out[2]) FAIL
    four-copy: slow: 28 of 1936 switching copy outputs over their Liberty max_transition, worst reg_rdata[20] of copy 0 at 637.8 of 320.0 ps, 396 outputs without an arc left out FAIL
    four-copy: slow: reg_rdata[20] at 637.8 / 637.8 / 637.8 / 637.8 ps on 4 copies, over its 320.0 ps
    four-copy: slow: 2 checks FAIL

TT and FF each printed ``16 of 1936 switching copy outputs over`` and
``FAIL``. The port timing of that run matched the table of
``four-copy-01`` exactly.

On the current views with every ``max_transition`` line taken out of the
slow view, the limit report found nothing to break and passed. The new check
stopped the corner with the error ``four-copy: no max_transition for
axi_araddr[0] in build/scratch/views-nolimit/lmf_slow.lib``::

    four-copy: slow: 0 slew or load limits broken at copy outputs, on 0 ports of each copy PASS
    four-copy: timing_slow ended with exit code 1 FAIL

Run time and pictures
---------------------

The run took 23 s of wall time on four threads (66 s of CPU): 20 s for the
layout, of which detailed routing took 17, and about a second for each
corner's timing. A second run took 27 s on the shared machine.

The pictures of ``four-copy-01`` still show this top, so they were not
redrawn. The abstract, the monitor and the trial's layout scripts are those
of the first run, and the top's DEF from the views of this run is identical
byte for byte to the one from the views of ``b8e3307``.

Left unchecked
--------------

* The slice's GDS is not merged with the top, so there is no DRC or LVS of
  the whole card, and no DRC deck beyond the router's. Pad's density rules
  (20% to 80%) have no step in the router and were not checked.
* The SRAMs have typical views only, so every figure through them, inside
  the slice's views, is an estimate.
* The monitor is a stub. Its 16 wires are routed but not timed, and its
  placement offset suits this stub only.
* Scan and reset ports are routed but not timed at the top. The plan
  budgets scan in mode ``shift`` only, and the resets carry their maximum
  delay inside the slice. The slew of the scan outputs is now judged.
* One set of extraction rules serves all three corners, as for the slice's
  views. The drop of the top's grid was not analysed.
* Each top output pin carries the full 10 fF, so with its wire the load on
  a copy output is a little above the specification's 10 fF. This is
  pessimistic for the copies' timing and their output slew.
* Each copy has its own clock pins. A shared card clock tree was not built.
* The slew is judged at the copy's pin. The top's output pin, where the
  card's input cell would sit, has no limit of its own in the trial.
