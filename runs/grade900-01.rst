grade900-01: the release 1.1 layout timed at 1,111 ps
======================================================

The layout of signoff-08 (rebuilt byte for byte by signoff-09) was timed
under the 900 MHz grade's constraints, before any change for that grade.
Two runs read it:

* ``signoff run signoff/lmf_900.toml --only timing -D
  results=build/flow/results``, sign-off's own extraction and slack check,
  with the core clock at 1,111 ps and the port budgets of 498, 445 and
  392 ps.
* ``make grade-paths GRADE=900 GRADE_PATHS_RUN=<that run>
  GRADE_PATHS_NETLIST=build/flow/results/6_final.v GRADE_PATHS_LIMIT=60``,
  which times the same netlist with sign-off's SS parasitics in sta and
  splits every endpoint under 60 ps by class, unit, cell and wire delay and
  threshold (``scripts/grade_paths.tcl`` and ``grade_paths.py``).

Sign-off
--------

Only setup at SS fails. Hold, the shift mode, the clocks (port skew 32.1 ps
against 55.5 ps) and the electrical checks pass::

    FAIL  slack        35 of 36 items passed
          fail setup/func/SS: -0.045726 ns (at least 0), u_fingerprint.fp_value[226]$_DFF_P_/QN
          to u_cache.credit_count[3]$_DFF_P_/D; 1663 of 37287 endpoints miss, by 40.22 ns in all
    PASS  clocks       16 of 16 items passed

==========  =========  =========  =========
Corner      func       shift      hold
==========  =========  =========  =========
SS          -45.7 ps   +23.4 ps   +31.1 ps
TT          +185.8 ps  +353.2 ps  +14.4 ps
FF          +279.9 ps  +532.3 ps  +8.4 ps
==========  =========  =========  =========

The exceptions check also failed, naming exceptions at line numbers of an
earlier text of the SDCs, which were rewritten in their form (not in their
values) while the run went on. That check was not judged here. It passed on
the 900 MHz layouts that follow.

Endpoints by class
------------------

The sta session counts 1,661 failing endpoints (sign-off 1,663, whose flop
views differ slightly) and 2,117 under the aim of +20 ps:

=====================  =======  =========  ==========
Class                  Failing  Under aim  Worst
=====================  =======  =========  ==========
SRAM to register       0        0          over +60
Register to SRAM       190      318        -43.2 ps
Register to register   1,432    1,751      -45.7 ps
Port                   0        2          +10.4 ps
Clock-gate enable      39       46         -38.5 ps
Crossing bound         0        0          +23.4 ps
=====================  =======  =========  ==========

=============  =======  =========
Unit           Failing  Under aim
=============  =======  =========
u_cache        1,302    1,523
u_fetch        216      272
u_fingerprint  42       71
u_scorer       37       135
u_return       22       43
u_axi          22       36
u_regs         17       27
u_anchor       2        9
u_lookahead    1        1
=============  =======  =========

Slack histogram at SS::

    -50 to   -40     21
    -40 to   -30    565
    -30 to   -20    525
    -20 to   -10    363
    -10 to     0    187
      0 to    10    269
     10 to    20    187
     20 to    30    176
     30 to    40    210
     40 to    50    286
     50 to    60    292

Worst path of each class, with the share of the data path in cells and
wires and the share of the cell delay by threshold:

=====================  ========  ================================================  =====  =====  ====  ====  =====
Class                  Slack     Path                                              Cells  Wires  RVT   LVT   SLVT
=====================  ========  ================================================  =====  =====  ====  ====  =====
Register to SRAM       -43.2 ps  ``u_fingerprint.fp_value[226]`` to the tag SRAM   94%    6%     19%   12%   69%
                                 address
Register to register   -45.7 ps  ``u_fingerprint.fp_value[226]`` to                95%    5%     7%    13%   80%
                                 ``u_cache.credit_count[3]``
Port                   +10.4 ps  ``axi_bvalid`` to ``u_axi.writes_outstanding``    98%    2%     50%   33%   17%
Clock-gate enable      -38.5 ps  ``u_cache.b_tag[8]`` to a miss entry's gate       90%    10%    39%   30%   32%
Crossing bound         +23.4 ps  ``u_regs.command_address[1]`` to                 86%    14%    RVT only
                                 ``u_regs.rdata_hold[1]``
=====================  ========  ================================================  =====  =====  ====  ====  =====

Over all 2,117 endpoints under the aim, cells take 95% of the data path and
wires 5%. Of the cell delay, 43% is in RVT cells, 20% in LVT and 36% in SLVT.

Diagnosis and choice
--------------------

The misses sit where the plan put the pressure: the hit path from the
fingerprint into the cache's tag lookup, the bucket forwarding and the
credit count of ``u_cache``, and the entry address of ``u_fetch``. They are
cell delay, not wire, so the floorplan direction is not indicated. The worst
paths already run mostly in SLVT, because the 1.1 flow repaired them to
+88 ps at 1,250 ps, but the paths just under the aim are mostly RVT and LVT
left by the power recovery, which sized every cell with slack over 88 ps
down. The port paths hold (``axi_bvalid`` at +10.4 ps, close to the
plan's estimate of +6 ps) and the crossing bounds of one core period hold.

The first attempt is therefore the flow's: synthesis at 1,111 ps, repair to
the grade's own aim, and power recovery only down to that aim
(``grade900-02.rst``). The RTL direction is kept for paths that the flow
can't close.
