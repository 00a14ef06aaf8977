eco-02: output slews of the register port
=========================================

The first four-copy trial (``runs/four-copy-01.rst``) timed the slice's
Liberty views at a trial top and found seven outputs that left the slice
with a slew over the views' own 320 ps limit at SS with the 10 fF load of
the constraints: ``reg_rdata[20]``, ``[21]``, ``[27]``, ``[7]``, ``[15]``,
``[16]`` and ``scan_out[2]``. ``reg_rdata[20]`` reached 638 ps. Sign-off
passed, because neither Liberty nor the SDC puts a slew limit on a port.

The nets showed the cause. Each was driven from the row just south of the
monitor corridor (BUFx8 or BUFx3 at y = 72 to 76 um) to its pin on the
north edge at x = 25 to 61 um. The corridor and keep-out block M1 to M7
from x = 0 to 107.6 um, and no row lies north of them in the north-west,
so each wire ran east round the keep-out and back, 197 to 326 um. At about
20 Ohm and 0.18 fF a micron on M4 and M5, ``reg_rdata[20]`` carried 54 fF
behind 6 kOhm, and no driver at its start could bring the far end under
the limit.

Fix
---

The clock ECO (``tools/eco.tcl``) now sets the output slew aim of
``flow/config.mk`` (250 ps, under the card's 320 ps) as a limit on every
switching output, before its hold repair on the routed database. The
repair then buffers the long port nets on the way round the keep-out and
routes them again, and the stage fails if an output is still over the aim.
Outputs driven by tie cells are left out, because they never switch.

The ECO on the routed database of the current flow (the same as in
signoff-04) resized the same clock buffer as before, then inserted 33
buffers in 30 nets and resized 21 cells, and routed to 0 violations. The
figures are the ECO's own, from its log::

    Worst output slew before the ECO: reg_rdata[20] 559.8 ps (aim 250 ps)
    Corner slow after the ECO: setup 80.3 ps, hold 19.2 ps
    Corner fast after the ECO: setup 358.8 ps, hold 10.1 ps
    Worst output slew reg_rdata[14] 239.8 ps (aim 250 ps)
    Latest port register +38.6 ps from the mean (aim 45 ps), 0 routing violations

======================================  =============  ==============
Figure (router's extraction, SS)        signoff-04     eco-02
======================================  =============  ==============
Worst switching output slew             559.8 ps       239.8 ps
Setup, SS / FF                          +80.3 / +358.8 +80.3 / +358.8
Hold, SS / FF                           +19.2 / +10.1  +19.2 / +10.1
Latest port register after the mean     +38.6 ps       +38.6 ps
======================================  =============  ==============

A partial sign-off run on this layout (``signoff run --only
placement,routing,electrical,slack,clocks``) passed placement, routing,
electrical and slack. Its clocks check was stopped after 40 minutes,
because the whole run of the next record covers it. The four-copy trial on
the rebuilt views (``runs/four-copy-02.rst``) found every copy output
within its limit at SS, TT and FF, the worst at 263.0 ps at SS, where the
trial adds its own wiring to the 10 fF load. The abstract is unchanged,
because the buffers add no pin or obstruction.
