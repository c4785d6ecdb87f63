cts5: macro clocks and hold on the place4 placement
===================================================

Trials of the tree stage on copies of the ``place4`` placement (repository at
be1d8f7), 4 threads each, 30 to 60 s a trial from the placed database to the
repaired tree. They chose how the macros are clocked, the hold margin, the
cells that hold repair may use and the tree's buffers, before any of it went
into the flow.

Cause
-----

With the stock tree and the hook of ``cts3``, repair after the tree inserted
6,324 hold buffers. Before repair, 4,043 ends were below the 15 ps margin:

============================= ========================= =====
end                           slack before repair        ends
============================= ========================= =====
``SI``, shift paths           0 to 15 ps                 2,839
``SI``, shift paths           below 0                      212
``D`` from an input port      below -20 ps                 530
``D``, other                  below 0                      461
============================= ========================= =====

No macro input missed hold. The tree builder had put the macros on a branch
of their own, 92 to 160 ps ahead of registers whose latency ran from 297 to
329 ps, so the 171 ps skew of the step's report was the macros' lead and not
skew between registers (32 ps). The input ports miss because their delays
count from the early latency of a register at the mean, while the register
that captures them is timed with the late latency: the 5% derates alone open
a gap of about 30 ps at 300 ps of latency, and the uncertainty and the flop's
hold time add 17 ps.

Trials
------

=============================================== ======= =========== ========
macros, margin, cells                           hold    register    setup
                                                cells   skew (SS)   (ps)
=============================================== ======= =========== ========
stock tree, 15 ps, BUF only                     6,324   32 ps       +17.6
tap per macro at mid-tree, 5 ps, BUF only       5,942   111 ps      +57.3
tap per macro at mid-tree, 5 ps, HB free        2,616   111 ps      +1.6
branch per unit, 5 ps, HB free                  2,227   33 ps       +42.8
branch per unit, ``-max_skew 20``               2,256   23 ps       +15.1
branch per unit, BUFx8 to BUFx24 tree           2,172   26 ps       +39.0
branch per unit, clusters of 24 within 30 um    2,221   37 ps       +39.8
=============================================== ======= =========== ========

A buffer on a mid-tree net for each macro loaded that net with a long wire
and put the registers below it up to 85 ps late. A single group buffer for
each unit, beside the tap, with a buffer at each macro, left the register
tree as it was. The HB delay cells, which the platform bars with every
``xp`` cell, halved the count: one HB3 or HB4 does what two or three BUFx2
did at the ports.

Fix
---

The flow takes the macros off the clock nets before the tree, hangs each
unit's macros on its tree through a group branch after it, frees the HB cells,
repairs hold to a 5 ps margin and builds the tree from BUFx8 to BUFx24 with a
30 ps bound. The remaining hold cells sit mostly at the input ports (about
900 ends) and on shift paths (about 450).

Not checked here: routing, the shift mode's slack, sign-off.
