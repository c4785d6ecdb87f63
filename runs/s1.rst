s1: the compact block with spare cells
======================================

``make compact-place COMPACT_VARIANT=s1`` and ``make compact-flow
COMPACT_VARIANT=s1`` built the compact block again from the release 1.1
copy on 8 threads, with the two additions of release 1.4: synthesis kept the
register block's eight decoded selects as named nets, and the last step of
global placement placed 27 spare clusters of 13 cells (Gully-STAG floorplan,
section Spare cells). Everything else, the floorplan, macros, pins, bumps,
grid, clock tree and hold settings, is that of run ``c1``. The block was
published as ``build/gully_stag_compact`` (variant ``s1_eco``) and judged by
the whole sign-off command (run ``s1``, 8 jobs) and the project's own checks.
The settings are those of commit c9ed4d3.

The spare-cell step wrote ``spare_grid: 27 sites, worst reach 25.0 um at
(51.7, 52.7)`` and ``spare_cells: 27 clusters of 13 cells``. The target
check found three clusters in each tag channel and one in the recall
channel, and no cluster in a mouth. Two clusters, 25 and 26, lie just
south of the mouth band, at (40.6, 74.9) and (24.7, 68.7) um, near run
``c1``'s hot spot. Each takes 4.16 um of one row.

.. image:: s1/layout.png
   :width: 240

The picture shows the placed cells (grey) with the spare clusters
highlighted (green), wires hidden.

Detailed placement read 7,073.7 um2 of movable cells (7,059.9 um2 in
``c1``), 68.9% of the core with the fixed cells. Global placement's own
timing estimate was +81 ps. The global route after the tree left one gcell
edge one track over its reserve, as in ``c1``, and detailed routing left
no marker. The flow's ECO stage added or resized 200 hold and repair
cells and routed 399 nets again.

Sign-off (run ``s1``) passed every check, the record among them, since no
main figure moved by more than 2% (a slack by 2% of the period)::

    PASS  record       37 of 37 items passed, 0 s
    SIGNOFF PASS gully_stag_compact: 31 passed; not applicable: antenna, rebuilt, levels

======================= ================ ================ ======================
figure                  ``c1``           ``s1``           source
======================= ================ ================ ======================
setup, SS               +67.6 ps         +74.0 ps         sign-off ``slack``
hold, FF                +9.3 ps          +7.3 ps          sign-off ``slack``
clock-pin slew          27.4 ps          26.6 ps          sign-off ``electrical``
port-register skew      13.9 ps          19.1 ps          sign-off ``timing``
full-load power         54.25 mW         54.22 mW         sign-off ``power``
drop VDD / VSS          2.25 / 1.33%     2.25 / 1.39%     sign-off ``ir``
placed cells            50,454           51,011           sign-off ``placement``
cell area               7,826.0 um2      7,882.6 um2      sign-off ``placement``
global-route overflow   1 edge           1 edge           flow, after the tree
router markers          0                0                sign-off ``routing``
idle / full load        2.68%            3.47%            own power ratios
snoop-only / full load  13.74%           15.66%           own power ratios
SLVT share              1.8%             1.2%             own SLVT count
======================= ================ ================ ======================

The 557 more placed cells are the 351 spares and some 200 more hold and
repair cells. The two ratios rose by 0.8 and 1.9 points; the own power
simulation read 50.77 mW at full load, 2.00 mW idle and 25.64 mW snoop-only,
and the spare cells switch nothing, so the rise comes from the changed
placement of the logic. Both stay far under their limits of 15% and 35%.
The own checks all passed: targets 20 of 20 with the spare grid, scan shift
through 16 chains, the four-state reset simulation 4 of 4 and the
SRAM-enable test 8 of 8.

The drop is unchanged at the check-bit register file, 2.25% of the 2.4%
limit, and the margin stays small.

The placement digest of this block is ``signoff/gully_stag_compact.placement.txt``
(99,434 instances, fill included), written by ``make compact-digest``.

``signoff run signoff/gully_stag_compact.toml --release`` on the same block
(run ``s1rel``, 6 jobs) passed the release bars::

    SIGNOFF PASS gully_stag_compact: 31 passed; not applicable: antenna, rebuilt, levels
