Runs
====

Each row is one run of the flow from synthesis through placement, or on from
a placement. Slack is that of the functional mode, with scan flops, clock
gates, 5% derates and the clock uncertainty in: setup at the slow corner and
hold at the fast one. At placement the clocks are ideal and hold is not yet
repaired; after the tree they propagate. Overflow counts the gcell edges
over capacity after a trial global route, with the placer's final overflow in
parentheses. No run has reached detailed routing, so no DRC count exists yet.
Area is the standard-cell area without taps, with the utilization of cells,
taps and macros over the core.

======== ============= ============== ============== ============== ============= ======== =====================
run      commit        stage reached  WNS (ps)       TNS (ps)       hold (ps)     DRC      area
======== ============= ============== ============== ============== ============= ======== =====================
place1   7f07f76       placement      -21.6          -260.1         -5.5          not run  6,964.9 um2, 58.1%
place2   5834f84       placement      -3.1           -3.1           -6.1          not run  6,903.7 um2, 58.1%
place3   31cd375       placement      15.4           0.0            -6.7          not run  6,902.5 um2, 58.2%
cts3     78e92ec       clock tree     41.8           0.0            14.8          not run  7,368.5 um2, 60.3%
place4   be1d8f7       placement      3.8            0.0            -10.2         not run  6,806.1 um2, 58.5%
cts4     be1d8f7       clock tree     26.6           0.0            15.0          not run  7,421.5 um2, 61.2%
======== ============= ============== ============== ============== ============= ======== =====================

======== ===================== ======================= ============
run      overflow              outline (die, um)       SLVT share
======== ===================== ======================= ============
place1   17 edges (0.0999)     128.574 x 190.080       5.6%
place2   30 edges (0.0991)     128.142 x 190.080       4.5%
place3   49 edges (0.0989)     127.764 x 190.080       5.1%
cts3     46 edges              127.764 x 190.080       1.3%
place4   29 edges (0.0985)     127.872 x 187.920       6.0%
cts4     35 edges              127.872 x 187.920       5.3%
======== ===================== ======================= ============

Each run has a record of its own in this folder, named after it, with the
cause and the fix behind it. The figures come from ``make flow-place-report``
and ``make flow-place-check``, and every run passed the placement check in
both modes and the early sign-off check on its DEF.
