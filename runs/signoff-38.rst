signoff-38: release 1.4 at 900 MHz, SIGNOFF PASS
================================================

The clone of signoff-37 at ``65aa21f`` ran ``signoff run
signoff/lmf_900.toml -j 14 --release`` next, 30 minutes. It ended in
SIGNOFF PASS (31 passed; faults 9 of 9, record 18 of 18; not applicable:
frozen, antenna, levels). It judged the released 900 MHz layout whose
clock ECO pads hold to 13 ps: setup at SS, TT and FF +25.5, +195.7 and
+288.0 ps, hold +29.5, +21.8 and +11.9 ps, port skew 39.0 ps, logic power
8.60 mW, 62,775 synthesized and 76,552 placed cells. Every recorded
figure lay within the record of signoff-29. The own checks of this layout
were not run again.
