release1.5.1: the release run at commit 81dab05
===============================================

Commit 81dab05 holds every change of release 1.5.1 that the build reads:
the bench with the served-work figures and the new race, the rows renewed
by ``bench2r_*``, the own power check over all four windows, the proofs and
the parallel ``make check``. It was cloned into a new folder with an empty
build folder, and ``make signoff SIGNOFF_JOBS=8 SIGNOFF_THREADS=8`` was run
there from 05:37 UTC on 2026-12-25 (run ``release1.5.1``). The ``--release``
runs of the release 1.1 ECO (``release1.5.1re``) and of the low-power level
(``release1.5.1rl``) ran in the same clone with ``-j 6``, each started once
the release run no longer rewrote that level's inputs: the ECO's after the
compact block's synthesis had begun, since the grade and the compact block
copy the 1.1 sources again, and the low-power level's once its block was
published.

Verdicts
--------

``make signoff``::

    SIGNOFF PASS gully_stag: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_8533: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_compact: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_compact_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_lp: 31 passed; not applicable: antenna, rebuilt, levels

The run ended at 09:01 UTC, after 3 hours 24 minutes.

``--release``::

    SIGNOFF PASS gully_stag_eco1: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS gully_stag_lp: 31 passed; not applicable: antenna, rebuilt, levels

The ECO's ran from 07:21 to 07:44 and the low-power level's from 08:23 to
08:47.

Every level passed ``record`` against its row (47 of 47 items, 48 at the
low-power level), the ten figures of release 1.5.1 included, so no figure
moved. Since no layout input changed, timing,
power, drop and area equal those of release 1.5.

Own checks
----------

================ ====== ====== ====== ======= ========= =========
check            1.0    1.1    grade  compact comp. ECO low-power
================ ====== ====== ====== ======= ========= =========
targets          18/18  18/18  18/18  20/20   20/20     18/18
scan shift       16     16     16     16      16        16
reset simulation 4/4    4/4    4/4    4/4     4/4       4/4
idle ratio       2.92%  3.03%  2.85%  3.47%   3.47%     3.73%
snoop-only ratio 14.95% 15.17% 14.11% 15.66%  15.66%    15.28%
SLVT share       1.0%   1.0%   0.8%   1.2%    1.2%      0.9%
SRAM enables     8/8    8/8    8/8    8/8     8/8       8/8
hand-off files   29     29     29     29      32        29
================ ====== ====== ====== ======= ========= =========

The own power check of the low-power level measured release 1.1's block of
the same run again and passed with the figures of run ``lp3``, now with the
work served held equal in all four windows (all 20 figures equal)::

    window            level          from ns    to ns  clock network  registers  combinational  standard cells    ratio            bound  verdict
    full_load_recall  release 1.1     6747.0   7947.0          7.892      4.639          5.336          17.867  table 17.867 mW, +0.00%
                      low-power       6747.0   7947.0          4.180      3.967          5.188          13.334   74.63%    85%, 15.18 mW  PASS
    full_load         release 1.1     1547.0   5547.0          7.777      4.088          5.050          16.914  table 16.914 mW, +0.00%
                      low-power       1547.0   5547.0          4.193      3.300          4.925          12.418   73.42%    85%, 14.37 mW  PASS
    snoop_only        release 1.1      958.0   3358.0          1.568      0.447          0.551           2.566  table 2.566 mW, +0.01%
                      low-power        958.0   3358.0          1.038      0.317          0.543           1.897   73.94%     85%, 2.18 mW  PASS
    idle              release 1.1      958.0   3358.0          0.370      0.092          0.050           0.512  table 0.512 mW, -0.01%
                      low-power        958.0   3358.0          0.336      0.079          0.048           0.463   90.50%   100%, 0.512 mW  PASS
    lp power check: PASS, build/ownchecks/lp_power/lp/power_report.json against build/ownchecks/lp_power/eco1/power_report.json

The compact ECO's planner again found one changed register of 8,276, and
the GDS comparison 12 layers changed, all metal or via.

Two builds compared
-------------------

``scripts/compare_builds.py`` read each level's published DEF, netlist and
bump file byte for byte, and its GDS with the header dates left out, in the
clone and in the working tree's build::

    compare_builds: PASS, 4 files of build/gully_stag and /work/rel151/build/gully_stag
    compare_builds: PASS, 4 files of build/gully_stag_eco1 and /work/rel151/build/gully_stag_eco1
    compare_builds: PASS, 4 files of build/gully_stag_8533 and /work/rel151/build/gully_stag_8533
    compare_builds: PASS, 4 files of build/gully_stag_compact and /work/rel151/build/gully_stag_compact
    compare_builds: PASS, 4 files of build/gully_stag_compact_eco1 and /work/rel151/build/gully_stag_compact_eco1
    compare_builds: PASS, 4 files of build/gully_stag_lp and /work/rel151/build/gully_stag_lp

``make compare-builds OTHER_BUILD=/work/rel151/build`` printed these lines,
so the blocks on which every sign-off of release 1.5 passed were rebuilt
exactly.

``git status`` of the clone was clean after the run, so no generated file
that the repository holds (the bump tables, the ECO's frozen table, the
placement digest) changed. The two ``--release`` runs shared the machine
with the release run, each at six cores.
