Run lp1: a clock tree for power
================================

Run ``lp0`` found most of release 1.1's clock power in two places. The tree
builder puts its ``-root_buf`` at the head of every clock gate's branch, so
942 of the 1,134 synthesis gates drove one BUFx24 each, and each BUFx24
drove five to seven flops. The upper tree was built of BUFx12f and larger
cells for a 32.6 ps slew aim at the registers, which came from the
libraries' pace. Both were judged here on one placement before anything was
routed.

The placement is variant ``lpx``: the release 1.1 copy (``make lp-src``
without ``eco/lp_rtl.patch``) synthesized and placed at 1.0 GHz in the 1.0
outline by ``make lp-place`` at commit ff48d3d plus the level's make targets.
Each trial copied that placement into a variant of its own and ran only the
tree stage with its own ``CTS_ARGS`` (about 15 seconds). Power was priced by
``make flow-power-estimate`` on the tree stage with placement parasitics, at
the typical corner, with the pin activity of the recall window of release
1.1's sign-off run (``release1.4``). Only cells that synthesis named take
that activity, and the tree's nets take the activity of the clock or gate
that drives them. On ``lpx``, whose netlist is that of release 1.1, the
estimate read 17.61 mW against sign-off's 17.56 mW on the routed 1.1 block.

Trials
------

All trials kept ``-max_skew 30`` and the macro clock groups (BUFx12f at each
group and macro, 50 ps ahead of the registers). Tree figures are from the
tree stage's log, power in mW from the estimate. The figures of ``lpc7``
are from a first version of the estimate, which read the activity by
another route and priced logic lower; its clock figure compares with the
others only roughly, and the tree failed the slew limit anyway.

======== =================== ========= ======== ======== ========== ======= ======= ======= ======
trial    buffers (root)      slew aim  buffers  latency  skew       wire    clock   regs    logic
                                                (ps)     (ps)       (um)
======== =================== ========= ======== ======== ========== ======= ======= ======= ======
lpx      x8 to x24 (x24)     32.6 ps   1,539    312-326  14.5       22,520  7.76    4.60    5.25
lpc1     x8 to x24 (x24)     45 ps     1,426    323-339  16.0       22,369  7.64    4.59    5.25
lpc2     x4 to x12f (x24)    32.6 ps   2,184    291-309  17.9       22,770  6.68    4.60    5.22
lpc3     x4 to x12f (x12f)   45 ps     1,391    279-295  16.5       22,481  6.52    4.61    5.17
lpc4     x4 to x12f (x4)     32.6 ps   1,566    317-333  16.1       22,230  6.08    4.61    5.18
lpc5     x2 to x12f (x2)     32.6 ps   1,985    368-387  19.2       24,272  6.16    4.60    5.28
lpc6     x4 to x12f (x4)     45 ps     1,494    332-349  17.0       22,156  5.81    4.59    5.26
lpc7     lpc6, gates leaves  45 ps     446      317-346  29.5       23,241  5.03    4.56    2.71
lpc10    lpc6, ICGx3 gates   45 ps     1,051    286-303  16.9       28,185  -       -       -
======== =================== ========= ======== ======== ========== ======= ======= ======= ======

The root buffer decides most. With BUFx4 as root (``lpc4``, ``lpc6``) every
gate's branch starts with a BUFx4 in place of a BUFx24, which took 1.7 mW.
The 45 ps aim took another 0.27 mW, since the upper levels then drive more
load each. BUFx2 as root (``lpc5``) needed more levels and more wire and
saved less.

Two trials failed. In ``lpc7`` the synthesis gates were marked as leaves of
the tree (``set_cts_config -leaf_gates``), so that each ICGx1 drove its flops
with no buffer. The estimate fell to 5.03 mW, but 2,492 register clock pins
had a slew over 45 ps and the worst 357 ps, far over the 60 ps limit, because
an ICGx1 is too weak for seven flops. A first try that marked every ICG,
the six unit gates too, built a tree of 115 levels and was stopped. With
ICGx2 and ICGx3 gates (``lpc8``, ``lpc9``) leaves still reached 292 and 240
ps, and skew 64 ps. Leaf gates were dropped.

Gates of three times the drive
------------------------------

Synthesis sizes its gate sets by the gate's drive. With ICGx3 as the clock
gate cell (variant ``lps3``) it made 568 synthesis gates of about 13 flops
each in place of 1,134 of about 6, so the tree has half as many gated
branches to reach. With ``lpc6``'s settings the tree (``lpc10``) had 1,051
buffers, 16.9 ps of skew and a 45.2 ps worst slew. Its netlist is not that of
release 1.1, so the names of its gates and logic cells do not match the
activity file, and the estimate cannot price it. It was routed instead, as
run ``lp2``. ICGx2 gates (``lps2``, 595 gates) were tried only with leaf
gates.

Result
------

The level takes ``lpc10``'s settings: ICGx3 as the synthesis clock gate
(``SYNTH_CLOCK_GATE`` in the level's make variables) and, in the level's
flow settings, ``-root_buf BUFx4_ASAP7_75t_L -buf_list {BUFx4 BUFx6f BUFx8
BUFx12f} -max_skew 30 -max_slew 45``. The macro clock groups keep their
BUFx12f, since hold at the macro inputs leans on their early clock (Gully-STAG
design review, finding L10). Setup, hold and port-register skew after the
tree stage were not judged here, since the stage reports slack from before
its own repair; they were judged on the routed block.
