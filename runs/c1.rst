c1: the compact block from synthesis to GDS
===========================================

``make compact-place COMPACT_VARIANT=c1`` synthesized the release 1.1 copy of
``make eco-src`` against the 1.0 constraints and placed it in the slot of
120 x 175 um, on 8 threads. ``flow/floorplan.py --slot 120.0 175.0`` gave a
core of 115.668 x 170.64 um at 63.5% starting utilization, and the 1.0
macro, pin and grid scripts ran unchanged with the slot's bump map. The
placement was judged by the placement report and its trial global route
(``make flow-place-report``), the placement picture, the early sign-off and
the target check. ``make compact-flow COMPACT_VARIANT=c1`` then took the same
placement through the tree, routing and the ECO stage, and published variant
``c1_eco`` as ``build/gully_stag_compact``. The whole sign-off command judged
it (run ``c1``, 8 jobs), and again with ``--record`` (run ``c1r``), which
added the level's row to ``runs/signoff.csv``. The settings were those of
commit bb36a8f.

Placement
---------

Placement met the clock with room (worst setup +83.1 ps with ideal clocks,
at ``u_tag_side_d.check_pairs[14]``). The rows held 7,059.9 um2 of cells,
68.4% of the core with taps and macros. The trial global route ended with
91 tracks over the reserve on 86 gcell edges, all with free tracks, against
17 to 49 edges for the 1.0 placements. M6 (44.5%) and M4 (40.6%) were the
busiest layers, as in 1.0.

.. image:: c1/congestion_place.png
   :width: 240

The map shows the gcells of the trial route that exceed the reserve
(yellow by one track, orange by two, red by three or more) over the macros,
drawn by ``scripts/congestion_map.py`` from the route's congestion report.
The hot spot lies below the backs of the two tag pair columns, at x = 30 to
35 um and y = 66 to 78 um, where the tightest gcell read 107% of what
detailed routing can fill. That is the mouth of the tag channels into the
L1 control and tracker area, which 1.0 also had, now with 15 um less height
below it. The overlap band beside the recall column (x = 67.9 to 84.6 um,
y = 85 to 100 um), which the review named in finding A2, has no gcell over
the reserve, so no blockage was added.

Routing
-------

The global route after the tree left one edge over its reserve by one
track, as 1.0 and the grade did. That edge still had free tracks below the
raw capacity, so detailed routing went ahead from it rather than from zero
overflow, with its tightest gcell over the check-bit macro (119%,
as in 1.0). Detailed routing left no marker. The ECO stage found 59 hold
ends under its 12 ps margin on the extracted wires, inserted 47 hold
buffers and routed their nets again.

.. image:: c1/layout.png
   :width: 240

======================= ================ ================ ======================
figure                  1.1 (rel1.1)     ``c1``           source
======================= ================ ================ ======================
die                     129.33 x 190.08  120.00 x 175.00  um
die area                24,583 um2       21,000 um2       sign-off ``goals``
setup at SS             +40.1 ps         +67.6 ps         sign-off ``slack``
hold at FF              +9.3 ps          +9.3 ps          sign-off ``slack``
clock-pin slew at TT    24.8 ps          27.4 ps          sign-off ``clocks``
port register skew, SS  14.7 ps          13.9 ps          sign-off ``clocks``
placed cells            50,490           50,454           flow report
cell area, utilization  7,848.7, 61.6%   7,826.0, 72.3%   flow report
full-load power         54.33 mW         54.25 mW         sign-off ``power``
drop, VDD and VSS       2.17%            2.25%, 1.33%     sign-off ``ir``
SLVT share              1.0%             1.8%             own check
idle, snoop-only        3.03%, 15.17%    2.68%, 13.74%    own check
======================= ================ ================ ======================

The worst setup path at sign-off runs through the SEC-DED stage of the
recall buffer (+67.6 ps), and the worst hold end is an L1 miss address
input into the replay tracker (+9.3 ps):

.. code-block:: text

   setup/func/SS  0.067597 ns (at least 0), u_recall_buffer.stage1_data[509]$_DFFE_PP_/QN to u_recall_buffer.corrected_event$_SDFF_PP0_/D
   hold/func/FF   0.009261 ns (at least 0), l1_d_miss_addr[36] to u_replay_tracker.miss_in_line[1][30]$_DFFE_PP_/D
   drop/VDD       2.2477 % (at most 2.4), 15.7 mV at u_recall_buffer.u_check_bits.u_regfile (65.386, 16.08)
   die_area_um2   21000 (at most 21000)

Setup came out 27.5 ps better than in 1.1. The shorter wires are the
likely cause, but the paths of the two blocks were not compared one by one.
The drop rose by 0.08 points. The check-bit
register file is again the worst point, and its nearest VDD bump now lies
44.8 um away (40.1 um in 1.0), while the cells around it sit denser. The
grid was left as in 1.0 because the drop stays within the 2.4% limit.

Sign-off
--------

Run ``c1`` passed every check but ``record``, which has no row for a new
level until one run records it::

    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for gully_stag_compact: run once with --record, and commit it
    SIGNOFF FAIL gully_stag_compact (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, levels

The project's own checks on the same block: targets 19 of 19 (die in the
slot, taller than wide, 63.5% at the floorplan), scan shift through all 16
chains, the four-state reset simulation 4 of 4, idle 2.68% and snoop-only
13.74% of full load, SLVT 1.8%, and the SRAM-enable test 8 of 8. The power
ratios first stopped on the 636 unused sum outputs of full adders, which
have no net and so no parasitics. The check now accepts an open output of a
known cell (commit 99f6849).

Not tried: another macro arrangement, a changed grid and a changed pin plan,
since the first layout closed.
