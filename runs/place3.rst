place3: baseline at placement
=============================

Repository at 31cd375, 8 threads, 64 s from synthesis to the placement check
and the picture. The netlist is that of ``place2``; only the outline changed.
Placement held 47,513 cells, 5.1% SLVT, at 58.2% of a 123.444 x 185.760 um
core.

Result
------

All setup paths meet at placement, by 15.4 ps. The closest are in the recall
buffer's SEC-DED stage and at the ready flops::

    u_recall_buffer.stage1_data[403] -> u_recall_buffer.stage2_uncorrectable   15.4 ps
    u_recall_buffer.stage1_data[454] -> u_recall_buffer.stage2_check[61]       19.3 ps
    l2_rcl_ready -> u_recall_buffer.rcl_ready                                  25.9 ps
    u_replay_tracker.l1_d_fill_cancel -> l1_i_miss_ready                       44.0 ps

These are RTL depths, not placement: the SEC-DED path has 19 gates and
692 ps of logic in 88 um of wire, and the miss readies count the tracked
misses in one cycle. After the clock tree the skew comes out of these margins,
so they are the first candidates for the RTL, with the ``rst_n`` bypass of
``place1``.

The trial global route leaves 49 gcell edges over capacity after its
repairs, 23 on M4 and 17 on M6, with the tightest spot at (55.9, 78.7) um,
107% of what detailed routing can fill, below the D tag pair. 0.3% of the die
is above capacity.

=============================== ==========
figure                          place3
=============================== ==========
setup WNS                       15.4 ps
setup TNS                       0.0 ps
hold WNS before repair          -6.7 ps
hold TNS before repair          -280.1 ps
placer's final overflow         0.0989
edges over capacity             49
placed cells (without taps)     47,513
SLVT share                      5.1%
utilization                     58.2%
=============================== ==========

Not checked: clock tree, hold repair, routing, DRC, IR drop.
