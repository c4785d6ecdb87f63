place2: the outline's tap estimate
==================================

Repository at 5834f84, 8 threads. The RTL had changed since ``place1``:
41,557 cells (5,932 um2), 7,653 flip-flops, 354 clock gates, 1.8% SLVT at
synthesis. Placement held 47,447 cells, 4.5% SLVT, at 58.1%.

Cause
-----

``floorplan.py`` estimated 140.2 um2 of tap cells for an outline of
123.822 x 185.760 um, and the floorplan placed 107.7 um2 (2,856 end cells and
838 taps), so the starting utilization came to 53.85% rather than 54%. The
estimate had taken seven tap cells a row, where rows beside the macros end in
more pieces and the taps between the ends stand one per 74 um of free row.
Rounding the width from the area and then the height to its 2.16 um step also
made the core taller than asked.

The ``rst_n`` paths through the reset synchronizer's bypass now met, with
177.8 ps to spare after repair, while the bypass itself was unchanged. The
worst path was a SEC-DED check in the recall buffer::

    u_recall_buffer.stage1_data[437] -> u_recall_buffer.stage2_uncorrectable
    slack -3.1 ps, 19 gates, logic 692.0 ps, wire 131.4 ps, 88 um

It computes the syndrome of a word, compares it with every column and ORs
the flags of the eight words in one cycle.

Fix
---

The tap estimate now counts two end cells for each row piece and one tap for
each 74 um of free row, and the outline takes the height step first and the
width from the area. For the same netlist the core became 123.444 x 185.760 um
at 54.0% (``place3``).

=============================== ============ ==============
figure                          place2       with the fix
=============================== ============ ==============
tap area, estimated             140.2 um2    106.6 um2
tap area, placed                107.7 um2    107.7 um2
core                            123.822 um   123.444 um wide
starting utilization            53.85%       54.02%
=============================== ============ ==============
