eco1-02: where the 900 MHz ECO rerouted its nets, and the clock leaf of the new flops
===================================================================================

signoff-14 and signoff-16 counted 1,533 rerouted nets in the 900 MHz
layout after ECO 1, against the ECO's goal of 1,000 (800 MHz: 365). This
record splits that count by step and gives the change that took it to 306.

Every try below ran the ECO stage of ``tools/eco1.tcl`` on the released
900 MHz database rebuilt in the build folder of ``/work/main`` (DEF md5
652e6321 as in release 1.2), on four threads, from a copy of the stage's
script outside the repository that also wrote the database after routing
and after repair. Each database was written out as DEF and compared with
the released DEF net by net: a net counts when its routing text differs,
and added and removed nets count too. That count gave 1,533 on the layout
of signoff-16, as sign-off's ``nets_rerouted`` did. The slacks are the
router's.

Where the nets moved
--------------------

=================================  ===========================
Step of the stage                  Nets that differ from the
                                   step before
=================================  ===========================
Edits, placement and hookup        108 added, no wire changed
Routing of the changed nets        131, 76 of them rewired
Repair, two rounds                 1,290, 30 of them rewired
Fill, database and DEF written     0
=================================  ===========================

A detailed route of the routed database with no edit changed no net.
The first repair round left the router's worst register end at +3.7 ps
(``u_fetch.occupancy[5]``), which had over +27 ps in the release, and the
second round took it to +24.9 ps with 12 buffers. That round moved 1,260
nets whose connections did not change, 582 of them more than 5 um from any
net of the round's new or reconnected cells, most in the cache, each by a
track or so. A run whose repair stopped after one round moved 276 nets in
all; one whose setup aim was lowered to 8 ps, so that the second round had
nothing to do, moved 282. The second round, not the ECO's own routing,
moves the nets, and it runs because the first one leaves an end short.

Why the first round left an end short
-------------------------------------

The late end was launched from ``u_scorer.slot_valid[0]``, whose clock
came through ``clknet_leaf_74_clk``::

     5   21.16   52.25   50.46  243.41 ^ clkbuf_5_4__f_clk/Y (BUFx8_ASAP7_75t_R)
    11   12.33   68.01   70.15  313.55 ^ clkbuf_leaf_74_clk/Y (BUFx3_ASAP7_75t_R)
    14    9.12   36.99   62.76  376.32 ^ clkbuf_leaf_153_clk/Y (BUFx5_ASAP7_75t_R)
                             3.42   slack (MET)

The hookup had put the scorer's seven copy flops on that net, as the
leaf within 25 um with the most hold slack at FF (+137.6 ps). The net is
named a leaf by the tree builder but also drives further tree buffers, so
the new loads delayed the whole branch below it and every path that its
registers launch. The 800 MHz layout had the same case (``clknet_leaf_32_clk``,
+144.0 ps), where setup had room: it is the early leaf that the ECO views'
earliest register showed.

Tries
-----

=====  ==========================================================  =========  ===========  ============
Try    Change to the stage                                          Nets       Router setup  Router hold
                                                                    rerouted   at SS         at FF
=====  ==========================================================  =========  ===========  ============
0      as in signoff-16                                             1,533      +24.7 ps      +10.4 ps
1      only nets whose loads are all register clock pins count     1,885      +23.3 ps      +10.4 ps
       as leaves (most hold slack among them)
2      as 1, router without timing in the repair's routes           2,125      +21.0 ps      +10.3 ps
3      as 1, one repair round                                       272        +9.0 ps       +9.9 ps
4      as 1, and the leaf must keep the setup aim plus 25 ps        306        +22.5 ps      +10.4 ps
       on the paths that its registers launch
5      as 4, with the error multiplexer one size larger             1,749      +23.4 ps      +10.4 ps
=====  ==========================================================  =========  ===========  ============

In try 1 the chosen leaf near ``u_regs`` (``clknet_leaf_194_clk``) launched
``u_cache.miss_installed[20]``, and ``u_cache.credit_count[3]`` fell from
+25.2 to +14.1 ps under it: three rounds. Try 4 kept only leaves whose
registers launch paths with 47 ps or more at 900 MHz (the aim of 22 ps plus
25): ``clknet_leaf_198_clk`` (8.2 um away, +47.6 ps hold, +63.4 ps setup
from it) near ``u_regs`` and ``clknet_leaf_154_clk`` (22.1 um, +39.2 ps,
+718.5 ps) near the scorer. Its first round met the aim, and its second
round only padded one hold end and mended one slew. Try 5 led the repair
into a second setup round, so the multiplexer keeps its size. At 800 MHz
try 4 chose ``clknet_leaf_139_clk`` (26.9 um, the nearest true leaf) and
``clknet_leaf_172_clk`` (2.8 um) and moved 315 nets, with the router's setup
+88.3 ps and hold +10.5 ps.

Try 4 is the stage now (``eco/hookup.tcl``). Sign-off's figures of the two
layouts that it makes are in the records of their recorded runs.

A port read apart
-----------------

The router's worst end of the released 900 MHz layout is ``scan_out[9]``
at +9.5 ps, in the stage's session with the slow and fast corners loaded,
where sign-off's run of the ECO layout (signoff-16) read +137.0 ps for the
same path from ``u_cache.b_start[13]``. The session's port budget counts
from ``u_cache.gen_fill[1].data_register[101]`` and sign-off's from
``u_cache.gen_miss[0].check_register[8]``; reading the constraints again
after the parasitics moved the session's figure by 4.4 ps only. The cause
of the rest was not traced. With the new leaves that end stayed above the
aim in the session and drew no repair.
